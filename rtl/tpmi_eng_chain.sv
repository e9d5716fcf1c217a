// Engine delay chain

module tpmi_eng_chain #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 1
) (
  input  logic                        clk,
  input  logic [DEPTH-1:0]            load,
  input  logic [WIDTH-1:0]            head,
  output logic [DEPTH-1:0][WIDTH-1:0] tap
);

  always_ff @(posedge clk) begin
    if (load[0]) begin
      tap[0] <= head;
    end
    for (int j = 1; j < DEPTH; j++) begin
      if (load[j]) begin
        tap[j] <= tap[j-1];
      end
    end
  end

endmodule
