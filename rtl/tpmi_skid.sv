// Two-entry skid buffer

module tpmi_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             rst_tap;
  logic             accept;
  logic             advance;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  // tap the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
  end

  assign accept = in_valid & in_ready;
  assign advance = out_ready | !out_valid;

  // park the accepted word while the output is stalled
  assign skid_valid_next = !advance & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst_tap) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= !advance | skid_valid | accept;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // refill the output, parked word first
  always_ff @(posedge clk) begin
    if (advance && skid_valid)
      out_data <= skid_data;
    else if (advance && accept)
      out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!advance && accept)
      skid_data <= in_data;
  end

endmodule
