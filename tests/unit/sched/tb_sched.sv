// Scheduler, channel buffer and Gram testbench

module tb;
  import tpmi_pkg::*;

  localparam int MAX_OCC = 128;
  localparam int FIELDS = 8;
  localparam int RESET_AFTER = 5;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int REPORT_EVERY = 100;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // estimator side
  logic         wr_valid = 1'b0;
  logic [1:0]   wr_rxport = '0;
  logic [7:0]   wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic         occ_done = 1'b0;
  logic [3:0]   occ_user = '0;
  logic [3:0]   param_user;
  logic [3:0]   param_groups_m1;
  logic [1:0]   param_coherence;
  logic [23:0]  param_noise;
  logic [2:0]   param_carrier;
  logic [15:0]  busy_users;
  logic         status_busy;

  // scheduler to channel buffer to Gram
  logic         rd_valid;
  logic         rd_ready;
  logic [7:0]   rd_addr;
  ctx_t         rd_ctx;
  logic         h_valid;
  logic         h_ready;
  logic [511:0] h_data;
  ctx_t         h_ctx;

  // Gram to the projection stand-in, scorer stand-in
  logic             g_valid;
  logic             g_ready = 1'b0;
  logic [4*G_W-1:0] g_diag;
  logic [6*G_W-1:0] g_off_re;
  logic [6*G_W-1:0] g_off_im;
  ctx_t             g_ctx;
  logic             done_valid = 1'b0;
  logic             done_bank = 1'b0;
  logic [3:0]       done_user = '0;

  tpmi_sched u_sched (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .occ_done(occ_done),
    .occ_user(occ_user),
    .param_user(param_user),
    .param_groups_m1(param_groups_m1),
    .param_coherence(param_coherence),
    .param_noise(param_noise),
    .param_carrier(param_carrier),
    .busy_users(busy_users),
    .status_busy(status_busy),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_ctx(rd_ctx),
    .done_valid(done_valid),
    .done_bank(done_bank),
    .done_user(done_user)
  );

  tpmi_chbuf u_chbuf (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_rxport(wr_rxport),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .rd_ctx(rd_ctx),
    .h_valid(h_valid),
    .h_ready(h_ready),
    .h_data(h_data),
    .h_ctx(h_ctx)
  );

  tpmi_gram u_gram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .h_valid(h_valid),
    .h_ready(h_ready),
    .h_data(h_data),
    .h_ctx(h_ctx),
    .g_valid(g_valid),
    .g_ready(g_ready),
    .g_diag(g_diag),
    .g_off_re(g_off_re),
    .g_off_im(g_off_im),
    .g_ctx(g_ctx)
  );

  // generated cases
  logic [31:0]  meta [3];
  logic [31:0]  occasion [MAX_OCC*FIELDS];
  logic [127:0] words [MAX_OCC*64];
  logic [431:0] expected [MAX_OCC*16];

  // captured parameters of each user, looked up through two registers
  logic [3:0]  table_groups_m1 [16];
  logic [1:0]  table_coherence [16];
  logic [23:0] table_noise [16];
  logic [2:0]  table_carrier [16];
  logic [3:0]  lookup_user;

  always_ff @(posedge clk) begin
    lookup_user <= param_user;
    param_groups_m1 <= table_groups_m1[lookup_user];
    param_coherence <= table_coherence[lookup_user];
    param_noise <= table_noise[lookup_user];
    param_carrier <= table_carrier[lookup_user];
  end

  // results
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int reported = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // models, updated once a cycle just before the edge
  logic [15:0] model_busy = '0;
  logic [15:0] model_queued = '0;
  logic [1:0]  model_bank_busy = '0;
  logic [3:0]  model_bank_user [2];
  logic        model_next_bank = 1'b0;
  int          current_occ [16];
  int          user_bank [16];
  int          next_read_group [16];
  int          next_g_group [16];
  int          groups_seen [MAX_OCC];
  bit          in_reset = 1'b1;
  bit          abort = 1'b0;

  // coverage and running error counts
  int busy_errors = 0;
  int gate_errors = 0;
  int status_errors = 0;
  int hold_errors = 0;
  int write_read_errors = 0;
  int waits_on_write = 0;
  int waits_on_slots = 0;
  int h_stalls = 0;
  int g_stalls = 0;
  int bank_waits = 0;
  int starts = 0;
  int reads = 0;
  int transfers = 0;
  int phase_transfers = 0;

  // previous-cycle values for the hold checks
  bit           last_wr_valid = 1'b0;
  bit           last_rd_stall = 1'b0;
  logic [7:0]   last_rd_addr;
  ctx_t         last_rd_ctx;
  bit           last_h_stall = 1'b0;
  logic [511:0] last_h_data;
  ctx_t         last_h_ctx;
  bit           last_g_stall = 1'b0;
  logic [431:0] last_g_value;
  ctx_t         last_g_ctx;

  function automatic int lowest(input logic [15:0] mask);
    for (int u = 0; u < 16; u++) begin
      if (mask[u]) begin
        return u;
      end
    end
    return -1;
  endfunction

  // check reads, results, busy users and holds once a cycle
  initial forever begin
    @(negedge clk);
    #4;
    cycle++;
    if (in_reset) begin
      model_busy = '0;
      model_queued = '0;
      model_bank_busy = '0;
      model_next_bank = 1'b0;
      last_wr_valid = 1'b0;
      last_rd_stall = 1'b0;
      last_h_stall = 1'b0;
      last_g_stall = 1'b0;
      continue;
    end

    // every request at the macro pins gets its clock edge
    if ((u_chbuf.g_sram[0].u_sram.pin_enable || u_chbuf.g_sram[1].u_sram.pin_enable
         || u_chbuf.g_sram[2].u_sram.pin_enable || u_chbuf.g_sram[3].u_sram.pin_enable) && !u_chbuf.gate_enable) begin
      gate_errors++;
    end

    // busy users and scorer status after the last edge
    if (busy_users !== model_busy) begin
      busy_errors++;
      if (busy_errors <= 5) begin
        $display("busy_users %h, expected %h at cycle %0d", busy_users, model_busy, cycle);
      end
    end
    if (status_busy !== (|model_bank_busy)) begin
      status_errors++;
    end

    // user starts, lowest index first, banks alternating
    if (u_sched.start) begin
      int user;
      user = lowest(model_queued);
      starts++;
      check(int'(u_sched.pick_user) == user && user >= 0, $sformatf("start picks user %0d, expected %0d", u_sched.pick_user, user));
      check(!model_bank_busy[model_next_bank], $sformatf("user %0d starts on busy bank %0d", user, model_next_bank));
      model_queued[u_sched.pick_user] = 1'b0;
      model_bank_busy[model_next_bank] = 1'b1;
      model_bank_user[model_next_bank] = u_sched.pick_user;
      user_bank[u_sched.pick_user] = int'(model_next_bank);
      next_read_group[u_sched.pick_user] = 0;
      model_next_bank = !model_next_bank;
    end else if (model_queued != '0 && !u_sched.issuing) begin
      bank_waits++;
    end

    // read requests
    if (rd_valid && !rd_ready) begin
      if (last_wr_valid) begin
        waits_on_write++;
      end else begin
        waits_on_slots++;
      end
    end
    if (last_wr_valid && rd_ready) begin
      write_read_errors++;
    end
    if (last_rd_stall && !(rd_valid && rd_addr == last_rd_addr && rd_ctx == last_rd_ctx)) begin
      hold_errors++;
    end
    if (rd_valid && rd_ready) begin
      int user;
      int occ;
      int group;
      user = int'(rd_ctx.user);
      occ = current_occ[user];
      group = next_read_group[user];
      reads++;
      check(rd_addr == {rd_ctx.user, rd_ctx.group}
            && int'(rd_ctx.group) == group
            && rd_ctx.last == (group == int'(occasion[occ*FIELDS+1]))
            && int'(rd_ctx.bank) == user_bank[user]
            && rd_ctx.coherence == occasion[occ*FIELDS+2][1:0]
            && rd_ctx.carrier == occasion[occ*FIELDS+3][2:0]
            && rd_ctx.noise == occasion[occ*FIELDS+4][23:0],
            $sformatf("read of user %0d group %0d (expected group %0d, bank %0d)", user, rd_ctx.group, group, user_bank[user]));
      next_read_group[user] = group + 1;
    end
    last_wr_valid = wr_valid;
    last_rd_stall = rd_valid && !rd_ready;
    last_rd_addr = rd_addr;
    last_rd_ctx = rd_ctx;

    // channel-buffer output held while the Gram unit reads it
    if (last_h_stall && !(h_valid && h_data == last_h_data && h_ctx == last_h_ctx)) begin
      hold_errors++;
    end
    if (h_valid && !h_ready) begin
      h_stalls++;
    end
    last_h_stall = h_valid && !h_ready;
    last_h_data = h_data;
    last_h_ctx = h_ctx;

    // Gram results against the model
    if (last_g_stall && !(g_valid && {g_off_im, g_off_re, g_diag} == last_g_value && g_ctx == last_g_ctx)) begin
      hold_errors++;
    end
    if (g_valid && !g_ready) begin
      g_stalls++;
    end
    if (g_valid && g_ready) begin
      int user;
      int occ;
      int group;
      logic [431:0] value;
      user = int'(g_ctx.user);
      occ = current_occ[user];
      group = next_g_group[user];
      value = {g_off_im, g_off_re, g_diag};
      transfers++;
      phase_transfers++;
      groups_seen[occ]++;
      check(value == expected[occ*16+group]
            && int'(g_ctx.group) == group
            && g_ctx.last == (group == int'(occasion[occ*FIELDS+1]))
            && int'(g_ctx.bank) == user_bank[user]
            && g_ctx.noise == occasion[occ*FIELDS+4][23:0],
            $sformatf("G of user %0d group %0d (occasion %0d): got %h, expected %h", user, g_ctx.group, occ, value, expected[occ*16+group]));
      next_g_group[user] = group + 1;
      if (transfers % REPORT_EVERY == 0) begin
        $display("cycle %0d: %0d groups checked, %0d passed, %0d failed", cycle, transfers, passed, failed);
      end
    end
    last_g_stall = g_valid && !g_ready;
    last_g_value = {g_off_im, g_off_re, g_diag};
    last_g_ctx = g_ctx;

    // occasions and done pulses sampled at the coming edge
    if (done_valid) begin
      check(model_bank_busy[done_bank] && model_bank_user[done_bank] == done_user, $sformatf("done for user %0d on bank %0d", done_user, done_bank));
      model_bank_busy[done_bank] = 1'b0;
      model_busy[done_user] = 1'b0;
    end
    if (occ_done) begin
      model_busy[occ_user] = 1'b1;
      model_queued[occ_user] = 1'b1;
    end
  end

  // projection stand-in: takes a result, then works on it for a while
  int work = 0;
  int due [$];
  logic [4:0] due_report [$];

  function automatic int work_cycles();
    int roll;
    roll = int'($urandom_range(99));
    if (roll < 20) begin
      return int'($urandom_range(8));
    end
    if (roll < 90) begin
      return int'($urandom_range(300, 150));
    end
    return int'($urandom_range(900, 300));
  endfunction

  function automatic int scan_cycles();
    int roll;
    roll = int'($urandom_range(99));
    if (roll < 80) begin
      return int'($urandom_range(120, 2));
    end
    return int'($urandom_range(1500, 400));
  endfunction

  always begin
    @(negedge clk);
    if (in_reset) begin
      g_ready = 1'b0;
      work = 0;
      due.delete();
      due_report.delete();
    end else begin
      if (work > 0) begin
        work--;
        g_ready = 1'b0;
      end else begin
        g_ready = $urandom_range(7) != 0;
      end
      if (g_valid && g_ready) begin
        work = work_cycles();
        if (g_ctx.last) begin
          due.push_back(cycle + scan_cycles());
          due_report.push_back({g_ctx.bank, g_ctx.user});
        end
      end
    end
  end

  // scorer stand-in: pulses done once the scan of a user is over
  always begin
    @(negedge clk);
    done_valid = 1'b0;
    if (!in_reset && due.size() > 0 && due[0] <= cycle) begin
      done_valid = 1'b1;
      {done_bank, done_user} = due_report[0];
      void'(due.pop_front());
      void'(due_report.pop_front());
    end
  end

  // estimator stand-in: words of one occasion, then its pulse
  task automatic write_word(input int user, input int group, input int port, input logic [127:0] data);
    wr_valid = 1'b1;
    wr_rxport = 2'(port);
    wr_addr = {4'(user), 4'(group)};
    wr_data = data;
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic run_occasion(input int occ);
    int user;
    int groups;
    int spacing;
    user = int'(occasion[occ*FIELDS]);
    groups = int'(occasion[occ*FIELDS+1]) + 1;
    spacing = int'(occasion[occ*FIELDS+6]);
    repeat (int'(occasion[occ*FIELDS+5])) begin
      @(negedge clk);
    end
    while (model_busy[user] && !abort) begin
      @(negedge clk);
    end
    if (abort) begin
      return;
    end
    table_groups_m1[user] = occasion[occ*FIELDS+1][3:0];
    table_coherence[user] = occasion[occ*FIELDS+2][1:0];
    table_carrier[user] = occasion[occ*FIELDS+3][2:0];
    table_noise[user] = occasion[occ*FIELDS+4][23:0];
    for (int port = 0; port < 4; port++) begin
      for (int group = 0; group < groups; group++) begin
        int idle;
        if (abort) begin
          return;
        end
        write_word(user, group, port, words[occ*64+group*4+port]);
        idle = spacing == 0 ? 0 : int'($urandom_range(spacing));
        repeat (idle) begin
          int other;
          other = int'($urandom_range(15));
          if (!model_busy[other] && other != user && $urandom_range(2) == 0) begin
            write_word(other, int'($urandom_range(15)), int'($urandom_range(3)), {$urandom, $urandom, $urandom, $urandom});
          end else begin
            @(negedge clk);
          end
        end
      end
    end
    current_occ[user] = occ;
    next_g_group[user] = 0;
    occ_done = 1'b1;
    occ_user = 4'(user);
    @(negedge clk);
    occ_done = 1'b0;
  endtask

  task automatic wait_idle();
    while (model_busy != '0 || due.size() > 0 || g_valid) begin
      @(negedge clk);
    end
    repeat (10) begin
      @(negedge clk);
    end
  endtask

  // watchdog
  always begin
    @(negedge clk);
    if (cycle > CYCLE_LIMIT) begin
      check(1'b0, "time-out");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  initial begin
    int first;
    int expected_groups;
    $readmemh("meta.hex", meta);
    $readmemh("occasions.hex", occasion);
    $readmemh("words.hex", words);
    $readmemh("expected.hex", expected);
    void'($urandom(7));
    for (int u = 0; u < 16; u++) begin
      table_groups_m1[u] = '0;
      table_coherence[u] = '0;
      table_noise[u] = '0;
      table_carrier[u] = '0;
      current_occ[u] = 0;
      user_bank[u] = 0;
      next_read_group[u] = 0;
      next_g_group[u] = 0;
    end
    for (int o = 0; o < MAX_OCC; o++) begin
      groups_seen[o] = 0;
    end

    // reset from an unknown state
    repeat (6) begin
      @(negedge clk);
    end
    rst = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    in_reset = 1'b0;
    check(busy_users == '0 && !status_busy && !rd_valid && !h_valid && !g_valid, "outputs idle after the first reset");

    // main traffic
    $display("phase 1: %0d occasions", meta[0]);
    for (int o = 0; o < int'(meta[0]); o++) begin
      run_occasion(o);
    end
    wait_idle();
    $display("phase 1 done at cycle %0d: %0d starts, %0d reads, %0d groups", cycle, starts, reads, transfers);

    // traffic cut by a reset
    first = int'(meta[0]);
    phase_transfers = 0;
    $display("phase 2: %0d occasions, reset after %0d groups", meta[1], RESET_AFTER);
    fork
      begin
        for (int o = first; o < first + int'(meta[1]); o++) begin
          run_occasion(o);
        end
      end
      begin
        while (phase_transfers < RESET_AFTER) begin
          @(negedge clk);
        end
        abort = 1'b1;
        in_reset = 1'b1;
        rst = 1'b1;
        repeat (4) begin
          @(negedge clk);
        end
        rst = 1'b0;
      end
    join
    occ_done = 1'b0;
    wr_valid = 1'b0;
    repeat (2) begin
      @(negedge clk);
    end
    check(busy_users == '0 && !status_busy && !rd_valid && !h_valid && !h_ready && !g_valid, "outputs idle after a reset in mid-traffic");
    check(!u_sched.gate_enable && !u_chbuf.gate_enable && !u_gram.gate_enable, "unit gates closed after a reset in mid-traffic");
    abort = 1'b0;
    in_reset = 1'b0;

    // traffic after the reset
    first = int'(meta[0] + meta[1]);
    $display("phase 3: %0d occasions", meta[2]);
    for (int o = first; o < first + int'(meta[2]); o++) begin
      run_occasion(o);
    end
    wait_idle();
    $display("phase 3 done at cycle %0d: %0d starts, %0d reads, %0d groups", cycle, starts, reads, transfers);

    // every occasion outside the reset phase complete
    expected_groups = 0;
    for (int o = 0; o < int'(meta[0] + meta[1] + meta[2]); o++) begin
      if (o < int'(meta[0]) || o >= int'(meta[0] + meta[1])) begin
        check(groups_seen[o] == int'(occasion[o*FIELDS+1]) + 1, $sformatf("occasion %0d delivered %0d groups", o, groups_seen[o]));
        expected_groups += int'(occasion[o*FIELDS+1]) + 1;
      end
    end
    $display("%0d groups expected outside the reset phase", expected_groups);

    // running checks and coverage
    check(busy_errors == 0, $sformatf("busy_users mismatched in %0d cycles", busy_errors));
    check(status_errors == 0, $sformatf("status_busy mismatched in %0d cycles", status_errors));
    check(gate_errors == 0, $sformatf("%0d macro requests behind a closed gate", gate_errors));
    check(hold_errors == 0, $sformatf("%0d valid/ready hold violations", hold_errors));
    check(write_read_errors == 0, $sformatf("%0d reads taken behind a write", write_read_errors));
    check(waits_on_write > 0, "no read waited on a write");
    check(waits_on_slots > 0, "no read waited on a full channel buffer");
    check(h_stalls > 0 && g_stalls > 0, "no back-pressure seen");
    check(bank_waits > 0, "no user waited for a free bank");
    check(busy_users == '0 && !status_busy, "no user busy at the end");
    check(!u_sched.gate_enable && !u_chbuf.gate_enable && !u_gram.gate_enable, "unit gates closed at the end");
    $display("coverage: %0d waits on writes, %0d on slots, %0d h stalls, %0d g stalls, %0d bank waits",
             waits_on_write, waits_on_slots, h_stalls, g_stalls, bank_waits);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
