// Report chain

module tpmi_rpt_chain (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        loc_valid,
  output logic        loc_ready,
  input  logic [63:0] loc_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  logic        west_valid;
  logic        west_ready;
  logic [63:0] west_data;
  logic        centre_valid;
  logic        centre_ready;
  logic [63:0] centre_data;
  logic        east_valid;
  logic        east_ready;
  logic [63:0] east_data;

  // west stage at the pins
  tpmi_skid #(
    .WIDTH(64)
  ) u_west (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(west_valid),
    .out_ready(west_ready),
    .out_data(west_data)
  );

  // centre stage
  tpmi_skid #(
    .WIDTH(64)
  ) u_centre (
    .clk(clk),
    .rst(rst),
    .in_valid(west_valid),
    .in_ready(west_ready),
    .in_data(west_data),
    .out_valid(centre_valid),
    .out_ready(centre_ready),
    .out_data(centre_data)
  );

  // merge the local report into a free east slot
  // The local word is offered only while the centre stage holds nothing, so an
  // upstream word never waits behind it when the output is not stalled.
  assign east_valid = centre_valid | loc_valid;
  assign east_data = centre_valid ? centre_data : loc_data;
  assign centre_ready = east_ready;
  assign loc_ready = east_ready & !centre_valid;

  // east stage at the pins
  tpmi_skid #(
    .WIDTH(64)
  ) u_east (
    .clk(clk),
    .rst(rst),
    .in_valid(east_valid),
    .in_ready(east_ready),
    .in_data(east_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
