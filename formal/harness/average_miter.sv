// Group averaging miter

module miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         group_valid,
  input  logic [199:0] group_sums,
  input  logic [5:0]   group_blocks,
  input  logic [3:0]   group_user,
  input  logic [1:0]   group_rxport,
  input  logic [3:0]   group_index,
  input  logic         group_complete
);

  logic         gold_wr_valid, gate_wr_valid;
  logic [1:0]   gold_wr_rxport, gate_wr_rxport;
  logic [7:0]   gold_wr_addr, gate_wr_addr;
  logic [127:0] gold_wr_data, gate_wr_data;
  logic         gold_occ_done, gate_occ_done;
  logic [3:0]   gold_occ_user, gate_occ_user;
  logic         gold_active, gate_active;

  formal_gold gold (
    .clk(clk), .rst(rst), .group_valid(group_valid), .group_sums(group_sums), .group_blocks(group_blocks),
    .group_user(group_user), .group_rxport(group_rxport), .group_index(group_index),
    .group_complete(group_complete), .wr_valid(gold_wr_valid), .wr_rxport(gold_wr_rxport),
    .wr_addr(gold_wr_addr), .wr_data(gold_wr_data), .occ_done(gold_occ_done), .occ_user(gold_occ_user),
    .active(gold_active)
  );

  formal_gate gate (
    .clk(clk), .rst(rst), .group_valid(group_valid), .group_sums(group_sums), .group_blocks(group_blocks),
    .group_user(group_user), .group_rxport(group_rxport), .group_index(group_index),
    .group_complete(group_complete), .wr_valid(gate_wr_valid), .wr_rxport(gate_wr_rxport),
    .wr_addr(gate_wr_addr), .wr_data(gate_wr_data), .occ_done(gate_occ_done), .occ_user(gate_occ_user),
    .active(gate_active)
  );

  // start at the edge of the power-up reset
  always @* begin
    if ($initstate) assume (rst);
  end

  // The channel buffer reads wr_addr only with wr_valid (assumption A,
  // proved by chbuf_address), so the address is compared only then.
  always @* begin
    assert (gold_wr_valid == gate_wr_valid);
    assert (gold_wr_rxport == gate_wr_rxport);
    if (gold_wr_valid) assert (gold_wr_addr == gate_wr_addr);
    assert (gold_wr_data == gate_wr_data);
    assert (gold_occ_done == gate_occ_done);
    assert (gold_occ_user == gate_occ_user);
    assert (gold_active == gate_active);
  end

endmodule
