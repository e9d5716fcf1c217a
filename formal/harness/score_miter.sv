// Scorer miter

module miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  res_valid,
  input  logic [11:0] res_index,
  input  logic [29:0] res_score,
  input  logic [77:0] res_ctx,
`ifdef MAX_RANK
  input  logic [3:0]  bank_limit,
`endif
  input  logic        loc_ready
);

  logic        gold_loc_valid, gate_loc_valid;
  logic [63:0] gold_loc_data, gate_loc_data;
  logic        gold_done_valid, gate_done_valid;
  logic        gold_done_bank, gate_done_bank;
  logic [3:0]  gold_done_user, gate_done_user;
  logic        gold_report_event, gate_report_event;
  logic        gold_rst_tap, gate_rst_tap;

  formal_gold gold (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .res_valid(res_valid), .res_index(res_index), .res_score(res_score), .res_ctx(res_ctx),
    .loc_valid(gold_loc_valid), .loc_ready(loc_ready), .loc_data(gold_loc_data),
    .done_valid(gold_done_valid), .done_bank(gold_done_bank), .done_user(gold_done_user),
`ifdef MAX_RANK
    .bank_limit(bank_limit),
`endif
`ifdef POWER_UP_RESET
    .rst_tap(gold_rst_tap),
`endif
    .report_event(gold_report_event)
  );

  formal_gate gate (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .res_valid(res_valid), .res_index(res_index), .res_score(res_score), .res_ctx(res_ctx),
    .loc_valid(gate_loc_valid), .loc_ready(loc_ready), .loc_data(gate_loc_data),
    .done_valid(gate_done_valid), .done_bank(gate_done_bank), .done_user(gate_done_user),
`ifdef MAX_RANK
    .bank_limit(bank_limit),
`endif
`ifdef POWER_UP_RESET
    .rst_tap(gate_rst_tap),
`endif
    .report_event(gate_report_event)
  );

`ifdef POWER_UP_RESET
  // start at the first edge of the power-up reset in the unit
  always @* begin
    if ($initstate) assume (gold_rst_tap);
  end
`endif

  // compare every output in every cycle
  always @* begin
    assert (gold_loc_valid == gate_loc_valid);
    assert (gold_loc_data == gate_loc_data);
    assert (gold_done_valid == gate_done_valid);
    assert (gold_done_bank == gate_done_bank);
    assert (gold_done_user == gate_done_user);
    assert (gold_report_event == gate_report_event);
  end

endmodule
