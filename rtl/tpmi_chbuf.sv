// Channel buffer

module tpmi_chbuf import tpmi_pkg::*; (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [1:0]   wr_rxport,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [7:0]   rd_addr,
  input  ctx_t         rd_ctx,
  output logic         h_valid,
  input  logic         h_ready,
  output logic [511:0] h_data,
  output ctx_t         h_ctx
);

  logic         rst_tap;
  logic         rst_tap_q;
  logic         gate_enable;
  logic         gclk;
  logic         write_valid;
  logic [1:0]   write_rxport;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         read_take;
  logic         write_pin_valid;
  logic         request_valid;
  logic         macro_valid;
  logic         hold_valid;
  logic         hold_move;
  logic         slot_free;
  logic [511:0] hold_data;
  logic [7:0]   sram_addr;
  ctx_t         ctx_slot [2];
  logic         ctx_write_ptr;
  logic         ctx_read_ptr;

  // tap the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // open the gate for estimator writes, scheduler reads and requests in flight
  assign gate_enable = wr_valid | write_valid | write_pin_valid | rd_valid | request_valid | macro_valid | hold_valid | h_valid | rst_tap | rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // write stage
  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      write_valid <= 1'b0;
      write_pin_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      write_pin_valid <= write_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (wr_valid) begin
      write_rxport <= wr_rxport;
      write_addr <= wr_addr;
      write_data <= wr_data;
    end
  end

  // Accept a read only while no write is staged and at most one read is in
  // flight or held, because the SRAM read pipeline has no stall.
  assign slot_free = (3'(request_valid) + 3'(macro_valid) + 3'(hold_valid) + 3'(h_valid)) < 3'd2;
  assign rd_ready = !write_valid & slot_free;
  assign read_take = rd_valid & rd_ready;

  // the four memories
  assign sram_addr = write_valid ? write_addr : rd_addr;

  for (genvar r = 0; r < 4; r++) begin : g_sram
    tpmi_sram_256x128 u_sram (
      .clk(gclk),
      .rst(rst_tap),
      .read(read_take),
      .write(write_valid && write_rxport == 2'(r)),
      .addr(sram_addr),
      .wdata(write_data),
      .rdata(hold_data[128*r +: 128])
    );
  end

  // track reads through the pins, the macro and the pin-side data register
  assign hold_move = hold_valid & (!h_valid | h_ready);

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
      hold_valid <= 1'b0;
      h_valid <= 1'b0;
      ctx_write_ptr <= 1'b0;
      ctx_read_ptr <= 1'b0;
    end else begin
      request_valid <= read_take;
      macro_valid <= request_valid;
      hold_valid <= macro_valid | (hold_valid & !hold_move);
      h_valid <= hold_move | (h_valid & !h_ready);
      ctx_write_ptr <= ctx_write_ptr ^ read_take;
      ctx_read_ptr <= ctx_read_ptr ^ hold_move;
    end
  end

  // keep the context of each read in flight
  always_ff @(posedge gclk) begin
    if (read_take) begin
      ctx_slot[ctx_write_ptr] <= rd_ctx;
    end
  end

  // output register next to the Gram unit
  always_ff @(posedge gclk) begin
    if (hold_move) begin
      h_data <= hold_data;
      h_ctx <= ctx_slot[ctx_read_ptr];
    end
  end

endmodule
