// Reset pipeline

module tpmi_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic pin_rst;

  // register the pin, then once more
  always_ff @(posedge clk) begin
    pin_rst <= !rst_n;
    rst <= pin_rst;
  end

endmodule
