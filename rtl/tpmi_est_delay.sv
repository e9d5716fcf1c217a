// Estimator delay line

module tpmi_est_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             active
);

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];

  // shift the valid bits
  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[DEPTH-2:0], in_valid};
  end

  // move each word with its valid
  always_ff @(posedge clk) begin
    if (in_valid)
      data[0] <= in_data;
  end

  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (valid[stage-1])
        data[stage] <= data[stage-1];
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data = data[DEPTH-1];
  assign active = |valid;

endmodule
