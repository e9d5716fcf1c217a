// Candidate scorer

module tpmi_score
  import tpmi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [N_ENG-1:0]         res_valid,
  input  logic [N_ENG*6-1:0]       res_index,
  input  logic [N_ENG*SCORE_W-1:0] res_score,
  input  logic [N_ENG*CTX_W-1:0]   res_ctx,
  output logic                     loc_valid,
  input  logic                     loc_ready,
  output logic [63:0]              loc_data,
  output logic                     done_valid,
  output logic                     done_bank,
  output logic [3:0]               done_user,
  output logic                     report_event
);

  typedef struct packed {
    logic [5:0] index;
    logic [SCORE_W-1:0] score;
    logic bank;
    logic first;
    logic last;
    logic [3:0] group;
    logic [3:0] user;
    logic [2:0] carrier;
    logic [1:0] coherence;
  } result_t;

  logic rst_tap;
  logic rst_tap_q;
  logic gate_enable;
  logic gclk;
  logic busy;

  // take the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // unit gate
  assign gate_enable = (|res_valid) | busy | rst_tap | rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // register files
  logic [1:0] rf_ren;
  logic [5:0] rf_raddr [2];
  logic [SUM_W-1:0] rf_rdata [2];
  logic [1:0] rf_wen;
  logic [5:0] rf_waddr;
  logic [SUM_W-1:0] rf_wdata;
  logic [1:0] rf_busy;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tpmi_rf_64x64 #(
      .DATA_W(SUM_W)
    ) u_rf (
      .clk(gclk),
      .rst(rst_tap),
      .ren(rf_ren[b]),
      .raddr(rf_raddr[b]),
      .rdata(rf_rdata[b]),
      .wen(rf_wen[b]),
      .waddr(rf_waddr),
      .wdata(rf_wdata),
      .busy(rf_busy[b])
    );
  end

  // result queue
  localparam int DEPTH = 2 * N_ENG;

  result_t arriving [N_ENG];
  result_t queue [DEPTH];
  result_t head;
  logic [DEPTH-1:0] queue_valid;
  logic [DEPTH-1:0] queue_next;
  logic [DEPTH-1:0] queue_write;
  logic [DEPTH-1:0] queue_shift;
  int queue_source [DEPTH];
  logic overflow;
  logic issue;
  logic hazard;

  always_comb begin
    for (int k = 0; k < N_ENG; k++) begin
      ctx_t result_context;
      result_context = res_ctx[k*CTX_W +: CTX_W];
      arriving[k].index = res_index[k*6 +: 6];
      arriving[k].score = res_score[k*SCORE_W +: SCORE_W];
      arriving[k].bank = result_context.bank;
      arriving[k].first = result_context.group == 4'd0;
      arriving[k].last = result_context.last;
      arriving[k].group = result_context.group;
      arriving[k].user = result_context.user;
      arriving[k].carrier = result_context.carrier;
      arriving[k].coherence = result_context.coherence;
    end
  end

  // Results queue in arrival order, the lower engine first within a cycle,
  // so the groups of one candidate are added in order. Engines cannot be
  // stalled, but each gives at most one result in 6 cycles, and the queue
  // drains one a cycle except while it waits on a write. The slots are
  // worked out for both outcomes of the issue, which comes late, and picked
  // by it at the end.
  always_comb begin
    int fill;
    logic [DEPTH-1:0] write_hold;
    logic [DEPTH-1:0] write_pop;
    logic overflow_hold;
    logic overflow_pop;
    int source_hold [DEPTH];
    int source_pop [DEPTH];
    fill = 0;
    for (int i = 0; i < DEPTH; i++) begin
      fill = fill + int'(queue_valid[i]);
      source_hold[i] = 0;
      source_pop[i] = 0;
    end
    write_hold = '0;
    write_pop = '0;
    overflow_hold = 1'b0;
    overflow_pop = 1'b0;
    for (int k = 0; k < N_ENG; k++) begin
      if (res_valid[k]) begin
        if (fill < DEPTH) begin
          write_hold[fill] = 1'b1;
          source_hold[fill] = k;
        end else begin
          overflow_hold = 1'b1;
        end
        if (fill > 0 && fill <= DEPTH) begin
          write_pop[fill - 1] = 1'b1;
          source_pop[fill - 1] = k;
        end else if (fill > DEPTH) begin
          overflow_pop = 1'b1;
        end
        fill = fill + 1;
      end
    end
    overflow = issue ? overflow_pop : overflow_hold;
    queue_write = issue ? write_pop : write_hold;
    queue_shift = issue ? queue_valid >> 1 : '0;
    queue_next = (issue ? queue_valid >> 1 : queue_valid) | queue_write;
    for (int i = 0; i < DEPTH; i++) begin
      queue_source[i] = issue ? source_pop[i] : source_hold[i];
    end
  end

  // synthesis translate_off
  // Check only once a reset held for two edges has acted. Every flop starts
  // at a random value, the reset taps included, and a tap that starts at 1
  // resets one unit alone.
  logic reset_held = 1'b0;
  logic reset_acted = 1'b0;

  always_ff @(posedge gclk) begin
    reset_held <= rst_tap;
    if (rst_tap && reset_held)
      reset_acted <= 1'b1;
  end

  assert property (@(posedge gclk) disable iff (rst_tap || !reset_acted) !overflow);
  // synthesis translate_on

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_write[i]) begin
        queue[i] <= arriving[queue_source[i]];
      end else if (queue_shift[i] && i + 1 < DEPTH) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  // read-modify-write of the sums
  logic i1_valid;
  logic i2_valid;
  logic i3_valid;
  result_t i1_result;
  result_t i2_result;
  result_t i3_result;

  assign head = queue[0];

  // A read issued now reaches the macro at the next edge, and a sum leaves
  // stage 3 for the macro one edge later, so a candidate with its sum in
  // stages 1 to 3 waits.
  assign hazard = (i1_valid && i1_result.bank == head.bank && i1_result.index == head.index)
                | (i2_valid && i2_result.bank == head.bank && i2_result.index == head.index)
                | (i3_valid && i3_result.bank == head.bank && i3_result.index == head.index);
  assign issue = queue_valid[0] & !hazard;

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
      i3_valid <= 1'b0;
    end else begin
      i1_valid <= issue;
      i2_valid <= i1_valid;
      i3_valid <= i2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      i1_result <= head;
    end
    if (i1_valid) begin
      i2_result <= i1_result;
    end
    if (i2_valid) begin
      i3_result <= i2_result;
    end
  end

  // add to the stored sum, or write group 0
  logic [SUM_W-1:0] stored;
  logic [SUM_W-1:0] sum;

  assign stored = i3_result.first ? '0 : rf_rdata[i3_result.bank];
  assign sum = stored + SUM_W'(i3_result.score);
  assign rf_waddr = i3_result.index;
  assign rf_wdata = sum;
  assign rf_wen[0] = i3_valid & !i3_result.bank;
  assign rf_wen[1] = i3_valid & i3_result.bank;

  // last-group count and bank state
  logic [5:0] written [2];
  logic [1:0] pending;
  logic [1:0] pending_set;
  logic [1:0] pending_clear;
  logic [5:0] subset_last;
  logic [3:0] bank_user [2];
  logic [2:0] bank_carrier [2];
  logic [1:0] bank_coherence [2];
  logic [3:0] bank_groups_m1 [2];

  always_comb begin
    case (i3_result.coherence)
      2'd0: subset_last = 6'd11;
      2'd1: subset_last = 6'd31;
      default: subset_last = 6'd61;
    endcase
  end

  always_comb begin
    pending_set = '0;
    if (i3_valid && i3_result.last && written[i3_result.bank] == subset_last) begin
      pending_set[i3_result.bank] = 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      written[0] <= '0;
      written[1] <= '0;
      pending <= '0;
    end else begin
      if (i3_valid && i3_result.last) begin
        written[i3_result.bank] <= pending_set[i3_result.bank] ? '0 : written[i3_result.bank] + 6'd1;
      end
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  always_ff @(posedge gclk) begin
    if (i3_valid && i3_result.last) begin
      bank_user[i3_result.bank] <= i3_result.user;
      bank_carrier[i3_result.bank] <= i3_result.carrier;
      bank_coherence[i3_result.bank] <= i3_result.coherence;
      bank_groups_m1[i3_result.bank] <= i3_result.group;
    end
  end

  // scan of a finished bank
  logic scan_busy;
  logic scan_reading;
  logic scan_start;
  logic scan_bank;
  logic [1:0] scan_coherence;
  logic [5:0] scan_address;
  logic [5:0] scan_next;
  logic scan_final;
  logic [2:0] scan_valid;
  logic [2:0] scan_first;
  logic [2:0] scan_last;
  logic [5:0] scan_index [3];
  logic [SUM_W-1:0] scan_data;
  logic [SUM_W-1:0] best_sum;
  logic [5:0] best_index;
  logic scan_finished;
  logic push;

  assign scan_start = !scan_busy & (|pending);

  // next candidate of the subset
  always_comb begin
    scan_next = scan_address + 6'd1;
    scan_final = 1'b0;
    case (scan_coherence)
      2'd0: begin
        case (scan_address)
          6'd3: scan_next = 6'd28;
          6'd33: scan_next = 6'd50;
          6'd50: scan_next = 6'd57;
          6'd57: scan_final = 1'b1;
          default: ;
        endcase
      end
      2'd1: begin
        case (scan_address)
          6'd11: scan_next = 6'd28;
          6'd41: scan_next = 6'd50;
          6'd52: scan_next = 6'd57;
          6'd59: scan_final = 1'b1;
          default: ;
        endcase
      end
      default: begin
        scan_final = scan_address == 6'd61;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      scan_busy <= 1'b0;
      scan_reading <= 1'b0;
      scan_bank <= 1'b0;
      scan_coherence <= '0;
      scan_address <= '0;
      scan_valid <= '0;
      scan_finished <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_busy <= 1'b1;
        scan_reading <= 1'b1;
        scan_bank <= !pending[0];
        scan_coherence <= pending[0] ? bank_coherence[0] : bank_coherence[1];
        scan_address <= '0;
      end else begin
        if (push) begin
          scan_busy <= 1'b0;
        end
        if (scan_reading) begin
          scan_reading <= !scan_final;
          scan_address <= scan_next;
        end
      end
      scan_valid <= {scan_valid[1:0], scan_reading};
      scan_finished <= (scan_valid[2] & scan_last[2]) | (scan_finished & !push);
    end
  end

  always_ff @(posedge gclk) begin
    if (scan_reading) begin
      scan_index[0] <= scan_address;
      scan_first[0] <= scan_address == 6'd0;
      scan_last[0] <= scan_final;
    end
    for (int k = 1; k < 3; k++) begin
      if (scan_valid[k-1]) begin
        scan_index[k] <= scan_index[k-1];
        scan_first[k] <= scan_first[k-1];
        scan_last[k] <= scan_last[k-1];
      end
    end
  end

  // keep the largest sum, the lowest index on ties
  assign scan_data = rf_rdata[scan_bank];

  always_ff @(posedge gclk) begin
    if (scan_valid[2] && (scan_first[2] || scan_data > best_sum)) begin
      best_sum <= scan_data;
      best_index <= scan_index[2];
    end
  end

  // read ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rf_ren[b] = 1'b0;
      rf_raddr[b] = head.index;
      if (scan_reading && scan_bank == 1'(b)) begin
        rf_ren[b] = 1'b1;
        rf_raddr[b] = scan_address;
      end
      if (issue && !head.first && head.bank == 1'(b)) begin
        rf_ren[b] = 1'b1;
      end
    end
  end

  // The scheduler never gives a bank to a new user before its scan is done,
  // so the scan and the sums never read the same register file.
  // synthesis translate_off
  assert property (@(posedge gclk) disable iff (rst_tap || !reset_acted) !(scan_reading && issue && !head.first && head.bank == scan_bank));
  // synthesis translate_on

  // report word and queue
  logic [1:0] rank_m1;
  logic [4:0] tpmi;
  logic [44:0] word;
  logic queue_one;
  logic queue_two;
  logic [44:0] report_head;
  logic [44:0] report_tail;
  logic pop;

  always_comb begin
    if (best_index < 6'd28) begin
      rank_m1 = 2'd0;
      tpmi = 5'(best_index);
    end else if (best_index < 6'd50) begin
      rank_m1 = 2'd1;
      tpmi = 5'(best_index - 6'd28);
    end else if (best_index < 6'd57) begin
      rank_m1 = 2'd2;
      tpmi = 5'(best_index - 6'd50);
    end else begin
      rank_m1 = 2'd3;
      tpmi = 5'(best_index - 6'd57);
    end
  end

  assign word = {bank_coherence[scan_bank], bank_groups_m1[scan_bank], best_sum, best_index, tpmi, rank_m1,
                 bank_user[scan_bank], bank_carrier[scan_bank]};

  assign push = scan_finished & !queue_two;
  assign pop = queue_one & loc_ready;
  assign pending_clear = push ? (scan_bank ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge gclk) begin
    if (rst_tap) begin
      queue_one <= 1'b0;
      queue_two <= 1'b0;
      done_valid <= 1'b0;
      done_bank <= 1'b0;
      done_user <= '0;
      report_event <= 1'b0;
    end else begin
      queue_one <= push | queue_two | (queue_one & !pop);
      queue_two <= queue_one & (push ? (queue_two | !pop) : (queue_two & !pop));
      done_valid <= push;
      done_bank <= scan_bank;
      done_user <= bank_user[scan_bank];
      report_event <= push;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop && queue_two) begin
      report_head <= report_tail;
    end else if (push && (!queue_one || pop)) begin
      report_head <= word;
    end
    if (push && queue_one && (queue_two || !pop)) begin
      report_tail <= word;
    end
  end

  assign loc_valid = queue_one;
  assign loc_data = {19'd0, report_head};

  assign busy = queue_valid[0] | i1_valid | i2_valid | i3_valid | (|rf_busy) | (|pending) | scan_busy
              | queue_one | done_valid | report_event;

endmodule
