// SRS pass-through chain

module tpmi_srs_chain (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [2:0]  in_carrier,
  input  logic [3:0]  in_user,
  input  logic [1:0]  in_rxport,
  input  logic [31:0] in_re,
  output logic        west_valid,
  output logic        west_sop,
  output logic        west_eop,
  output logic [2:0]  west_carrier,
  output logic [3:0]  west_user,
  output logic [1:0]  west_rxport,
  output logic [31:0] west_re,
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  output logic [2:0]  out_carrier,
  output logic [3:0]  out_user,
  output logic [1:0]  out_rxport,
  output logic [31:0] out_re
);

  localparam int WORD_W = 43;

  logic              west_rst;
  logic              centre_rst;
  logic              east_rst;
  logic [WORD_W-1:0] in_word;
  logic [WORD_W-1:0] west_word;
  logic              centre_valid;
  logic [WORD_W-1:0] centre_word;
  logic [WORD_W-1:0] east_word;

  // tap the reset beside each stage
  always_ff @(posedge clk) begin
    west_rst <= rst;
    centre_rst <= rst;
    east_rst <= rst;
  end

  assign in_word = {in_sop, in_eop, in_carrier, in_user, in_rxport, in_re};

  // west stage at the pins
  always_ff @(posedge clk) begin
    west_valid <= in_valid & !west_rst;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      west_word <= in_word;
  end

  assign {west_sop, west_eop, west_carrier, west_user, west_rxport, west_re} = west_word;

  // centre stage
  always_ff @(posedge clk) begin
    centre_valid <= west_valid & !centre_rst;
  end

  always_ff @(posedge clk) begin
    if (west_valid)
      centre_word <= west_word;
  end

  // east stage at the pins
  always_ff @(posedge clk) begin
    out_valid <= centre_valid & !east_rst;
  end

  // keep the pins still while out_valid is 0, also at the edge that resets it
  always_ff @(posedge clk) begin
    if (centre_valid && !east_rst)
      east_word <= centre_word;
  end

  assign {out_sop, out_eop, out_carrier, out_user, out_rxport, out_re} = east_word;

endmodule
