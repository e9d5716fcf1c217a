// Score register file

module tpmi_rf_64x64 #(
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              ren,
  input  logic [5:0]        raddr,
  output logic [DATA_W-1:0] rdata,
  input  logic              wen,
  input  logic [5:0]        waddr,
  input  logic [DATA_W-1:0] wdata,
  output logic              busy
);

  logic ren_q;
  logic wen_q;
  logic read_pending;
  logic [5:0] raddr_q;
  logic [5:0] waddr_q;
  logic [DATA_W-1:0] wdata_q;
  logic [63:0] macro_rdata;

  // register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ren_q <= 1'b0;
      wen_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      ren_q <= ren;
      wen_q <= wen;
      read_pending <= ren_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ren) begin
      raddr_q <= raddr;
    end
    if (wen) begin
      waddr_q <= waddr;
      wdata_q <= wdata;
    end
  end

  // Both clock pins take the unit's gated clock. The word is written with
  // its DATA_W low bits enabled and the rest masked off.
  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .rdata_out(macro_rdata),
    .wen_in(wen_q),
    .ren_in(ren_q),
    .raddr_in(raddr_q),
    .waddr_in(waddr_q),
    .wdata_in(64'(wdata_q)),
    .wmask_in(64'({DATA_W{1'b1}}))
  );

  // register the read data
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata[DATA_W-1:0];
    end
  end

  assign busy = ren_q | wen_q | read_pending;

endmodule
