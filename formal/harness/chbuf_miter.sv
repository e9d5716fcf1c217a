// Channel buffer against its write address outside writes

module miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [1:0]   wr_rxport,
  input  logic [7:0]   wr_addr,
  input  logic [7:0]   idle_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  input  logic [38:0]  rd_ctx,
  input  logic         h_ready
);

  logic         gold_rd_ready, gate_rd_ready;
  logic         gold_h_valid, gate_h_valid;
  logic [511:0] gold_h_data, gate_h_data;
  logic [38:0]  gold_h_ctx, gate_h_ctx;

  // The second copy sees any address in cycles without a write.
  formal_gold gold (
    .clk(clk), .rst(rst), .scan_en(scan_en), .wr_valid(wr_valid), .wr_rxport(wr_rxport),
    .wr_addr(wr_addr), .wr_data(wr_data), .rd_valid(rd_valid), .rd_ready(gold_rd_ready),
    .rd_addr(rd_addr), .rd_ctx(rd_ctx), .h_valid(gold_h_valid), .h_ready(h_ready),
    .h_data(gold_h_data), .h_ctx(gold_h_ctx)
  );

  formal_gate gate (
    .clk(clk), .rst(rst), .scan_en(scan_en), .wr_valid(wr_valid), .wr_rxport(wr_rxport),
    .wr_addr(wr_valid ? wr_addr : idle_addr), .wr_data(wr_data), .rd_valid(rd_valid), .rd_ready(gate_rd_ready),
    .rd_addr(rd_addr), .rd_ctx(rd_ctx), .h_valid(gate_h_valid), .h_ready(h_ready),
    .h_data(gate_h_data), .h_ctx(gate_h_ctx)
  );

  // compare every output in every cycle
  always @* begin
    assert (gold_rd_ready == gate_rd_ready);
    assert (gold_h_valid == gate_h_valid);
    assert (gold_h_data == gate_h_data);
    assert (gold_h_ctx == gate_h_ctx);
  end

endmodule
