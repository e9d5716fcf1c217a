// Macro boxes for the proofs

(* blackbox *)
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  output wire [63:0] rdata_out,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output wire [127:0] rd_out
);
endmodule
