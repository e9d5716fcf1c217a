// Channel-buffer SRAM wrapper

module tpmi_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         pin_enable;
  logic         pin_write;
  logic [7:0]   pin_addr;
  logic [127:0] pin_wdata;
  logic         macro_read;
  logic [127:0] macro_rdata;

  // register the request at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      pin_enable <= read | write;
      pin_write <= write;
      macro_read <= pin_enable & !pin_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read || write) begin
      pin_addr <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      pin_wdata <= wdata;
    end
  end

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(pin_enable),
    .we_in(pin_write),
    .addr_in(pin_addr),
    .wd_in(pin_wdata),
    .rd_out(macro_rdata)
  );

  // register the read data at the pins and hold it until the next read
  always_ff @(posedge clk) begin
    if (macro_read) begin
      rdata <= macro_rdata;
    end
  end

endmodule
