// SRS run and occasion checks

module tpmi_est_check (
  input  logic              clk,
  input  logic              rst,

  // filtered stream
  input  logic              in_valid,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic [3:0]        in_user,
  input  logic [1:0]        in_rxport,
  input  logic [31:0]       in_re,

  // user state
  input  logic [15:0]       cfg_user_en,
  input  logic [15:0]       busy,

  // shape for a sop, chosen a stage ahead
  input  logic [3:0]        shape_groups_m1,
  input  logic [7:0]        shape_res_per_group,
  input  logic              first_last,
  input  logic              first_over,
  input  logic              first_used,
  input  logic [3:0]        first_after_group,
  input  logic [7:0]        first_after_left,
  input  logic              first_after_last,
  output logic              capture,

  // reference control, in the cycle before the RE
  output logic              ref_start,
  output logic              ref_step,

  // accepted RE with its block and group tags
  output logic              re_valid,
  output logic              re_first,
  output logic [1:0]        re_phase,
  output logic              re_used,
  output logic              re_group_start,
  output logic [3:0]        re_group,
  output logic              re_final,
  output logic              re_complete,
  output logic [3:0]        re_user,
  output logic [1:0]        re_rxport,
  output logic [31:0]       re_data,

  // counter events
  output logic [1:0]        run_drops,
  output logic [1:0]        occ_drops,
  output logic              active
);

  // open run
  logic        run_active;
  logic        run_skip;
  logic [3:0]  run_user;
  logic [1:0]  run_rxport;
  logic [3:0]  run_groups_m1;
  logic [7:0]  run_res_per_group;

  // position of the next RE of the open run
  logic [3:0]  next_group;
  logic [7:0]  next_left;
  logic [1:0]  next_phase;
  logic        next_last;
  logic        next_over;
  logic [3:0]  block_group;
  logic        block_used;

  // occasion of each user
  logic [15:0] open;
  logic [1:0]  expected_port [16];
  logic [15:0] pending;

  // decision
  logic        start;
  logic        accept;
  logic        final_re;
  logic        complete;
  logic [3:0]  this_user;
  logic [1:0]  this_rxport;
  logic        this_last;
  logic        this_over;
  logic [1:0]  run_count;
  logic [1:0]  occ_count;
  logic [15:0] open_next;
  logic [1:0]  expected_next [16];
  logic [15:0] pending_next;
  logic        run_active_next;
  logic        run_skip_next;

  // position of this RE and of the one after it
  logic [1:0]  this_phase;
  logic        this_used;
  logic        this_group_start;
  logic [3:0]  this_block_group;
  logic [3:0]  after_group;
  logic [7:0]  after_left;
  logic        after_last;

  // apply the run and occasion rules to one RE
  // A sop first drops the run that it cuts, then is judged against the
  // occasions as that drop left them.
  always_comb begin
    open_next = open;
    expected_next = expected_port;
    pending_next = pending & ~busy;
    run_active_next = run_active;
    run_skip_next = run_skip;
    run_count = 2'd0;
    occ_count = 2'd0;
    start = 1'b0;
    accept = 1'b0;
    final_re = 1'b0;
    complete = 1'b0;
    capture = 1'b0;

    if (in_valid && in_sop) begin
      // cut a run that had no eop
      if (run_active) begin
        run_count += 2'd1;
        if (open_next[run_user])
          occ_count += 2'd1;
        open_next[run_user] = 1'b0;
      end
      run_active_next = 1'b0;
      run_skip_next = !in_eop;

      // open, continue or drop an occasion
      if (in_rxport == 2'd0) begin
        if (open_next[in_user])
          occ_count += 2'd1;
        open_next[in_user] = 1'b0;
        if (cfg_user_en[in_user]) begin
          if (busy[in_user] || pending[in_user]) begin
            run_count += 2'd1;
            occ_count += 2'd1;
          end else begin
            open_next[in_user] = 1'b1;
            expected_next[in_user] = 2'd0;
            start = 1'b1;
            capture = 1'b1;
          end
        end
      end else if (!open_next[in_user]) begin
        if (cfg_user_en[in_user])
          run_count += 2'd1;
      end else if (expected_port[in_user] != in_rxport) begin
        run_count += 2'd1;
        occ_count += 2'd1;
        open_next[in_user] = 1'b0;
      end else begin
        start = 1'b1;
      end
    end else if (in_valid && run_skip) begin
      run_skip_next = !in_eop;
    end else if (in_valid && !run_active && in_eop) begin
      // an eop without a run
      run_count += 2'd1;
      if (open_next[in_user])
        occ_count += 2'd1;
      open_next[in_user] = 1'b0;
    end

    // count the RE within its run
    if (in_valid && (in_sop ? start : run_active)) begin
      if (this_over) begin
        run_count += 2'd1;
        if (open_next[this_user])
          occ_count += 2'd1;
        open_next[this_user] = 1'b0;
        run_active_next = 1'b0;
        run_skip_next = !in_eop;
      end else begin
        accept = 1'b1;
        run_active_next = !in_eop;
        run_skip_next = 1'b0;
        if (in_eop && this_last) begin
          final_re = 1'b1;
          if (this_rxport == 2'd3) begin
            complete = 1'b1;
            open_next[this_user] = 1'b0;
            pending_next[this_user] = 1'b1;
          end else begin
            expected_next[this_user] = this_rxport + 2'd1;
          end
        end else if (in_eop) begin
          run_count += 2'd1;
          if (open_next[this_user])
            occ_count += 2'd1;
          open_next[this_user] = 1'b0;
        end
      end
    end
  end

  // judge a sop by its own shape and user
  assign this_user = in_sop ? in_user : run_user;
  assign this_rxport = in_sop ? in_rxport : run_rxport;
  assign this_last = in_sop ? first_last : next_last;
  assign this_over = in_sop ? first_over : next_over;

  // place the RE in its block and group
  // A block belongs to the group of its first RE, and only full blocks are
  // used. Legal shapes have at least 8 REs per group, so a block is full
  // unless it starts within 3 REs of the end of the last group.
  always_comb begin
    if (in_sop) begin
      this_phase = 2'd0;
      this_used = first_used;
      this_group_start = 1'b0;
      this_block_group = 4'd0;
      after_group = first_after_group;
      after_left = first_after_left;
      after_last = first_after_last;
    end else begin
      this_phase = next_phase;
      if (next_phase == 2'd0) begin
        this_used = next_group != run_groups_m1 || next_left >= 8'd3;
        this_group_start = next_group != block_group;
        this_block_group = next_group;
      end else begin
        this_used = block_used;
        this_group_start = 1'b0;
        this_block_group = block_group;
      end
      if (next_left == 8'd0) begin
        after_group = next_group + 4'd1;
        after_left = run_res_per_group - 8'd1;
      end else begin
        after_group = next_group;
        after_left = next_left - 8'd1;
      end
      after_last = (next_left == 8'd1 && next_group == run_groups_m1) ||
                   (next_left == 8'd0 && run_res_per_group == 8'd1 && next_group + 4'd1 == run_groups_m1);
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      run_skip <= 1'b0;
      open <= '0;
      pending <= '0;
      run_drops <= 2'd0;
      occ_drops <= 2'd0;
      re_valid <= 1'b0;
    end else begin
      run_active <= run_active_next;
      run_skip <= run_skip_next;
      open <= open_next;
      pending <= pending_next;
      run_drops <= run_count;
      occ_drops <= occ_count;
      re_valid <= accept;
    end
  end

  // next expected port of each user
  always_ff @(posedge clk) begin
    if (rst)
      expected_port <= '{default: 2'd0};
    else
      expected_port <= expected_next;
  end

  // shape and user of the open run
  // These load at every sop, because a sop that is dropped leaves no open run.
  always_ff @(posedge clk) begin
    if (in_valid && in_sop) begin
      run_user <= in_user;
      run_rxport <= in_rxport;
      run_groups_m1 <= shape_groups_m1;
      run_res_per_group <= shape_res_per_group;
    end
  end

  // step the position
  always_ff @(posedge clk) begin
    if (in_valid && (in_sop || run_active)) begin
      next_group <= after_group;
      next_left <= after_left;
      next_phase <= this_phase + 2'd1;
      next_last <= after_last;
      next_over <= this_last;
      block_group <= this_block_group;
      block_used <= this_used;
    end
  end

  // pass the RE on, valid where it was accepted
  always_ff @(posedge clk) begin
    if (in_valid) begin
      re_first <= in_sop;
      re_phase <= this_phase;
      re_used <= this_used;
      re_group_start <= this_group_start;
      re_group <= this_block_group;
      re_final <= final_re;
      re_complete <= complete;
      re_user <= this_user;
      re_rxport <= this_rxport;
      re_data <= in_re;
    end
  end

  // restart the reference at every sop, and step it with each later RE
  assign ref_start = in_valid && in_sop;
  assign ref_step = in_valid && !in_sop && run_active && !next_over;
  assign active = re_valid || run_drops != 2'd0 || occ_drops != 2'd0 || pending != '0;

endmodule
