// Chain and register block testbench

module tb;

  timeunit 1ps;
  timeprecision 1ps;

  // clocks and edge numbers
  logic core_clk;
  logic axi_clk;
  int   now;
  int   axi_now;

  // resets
  logic core_rst_n;
  logic axi_rst_n;
  logic core_rst;
  logic axi_rst;

  // SRS stream
  logic        srs_in_valid;
  logic        srs_in_sop;
  logic        srs_in_eop;
  logic [2:0]  srs_in_carrier;
  logic [3:0]  srs_in_user;
  logic [1:0]  srs_in_rxport;
  logic [31:0] srs_in_re;
  logic        west_valid;
  logic        west_sop;
  logic        west_eop;
  logic [2:0]  west_carrier;
  logic [3:0]  west_user;
  logic [1:0]  west_rxport;
  logic [31:0] west_re;
  logic        srs_out_valid;
  logic        srs_out_sop;
  logic        srs_out_eop;
  logic [2:0]  srs_out_carrier;
  logic [3:0]  srs_out_user;
  logic [1:0]  srs_out_rxport;
  logic [31:0] srs_out_re;

  // report chain
  logic        rpt_in_valid;
  logic        rpt_in_ready;
  logic [63:0] rpt_in_data;
  logic        loc_valid;
  logic        loc_ready;
  logic [63:0] loc_data;
  logic        rpt_out_valid;
  logic        rpt_out_ready;
  logic [63:0] rpt_out_data;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;

  // counters and configuration
  logic [1:0]   run_drops;
  logic [1:0]   occ_drops;
  logic         report_event;
  logic         status_busy;
  logic [15:0]  busy_users;
  logic         clear;
  logic [15:0]  run_drop_count;
  logic [15:0]  occ_drop_count;
  logic [15:0]  report_count;
  logic [16:0]  status;
  logic [2:0]   cfg_carrier;
  logic [15:0]  cfg_user_en;
  logic [175:0] cfg_zc_root;
  logic [175:0] cfg_zc_len;
  logic [383:0] cfg_zc_recip;
  logic [63:0]  cfg_ncs;
  logic [15:0]  cfg_comb4;
  logic [63:0]  cfg_groups_m1;
  logic [127:0] cfg_res_per_group;
  logic [383:0] cfg_noise;
  logic [31:0]  cfg_coherence;

  tpmi_reset u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst(core_rst)
  );

  tpmi_reset u_axi_reset (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .rst(axi_rst)
  );

  tpmi_srs_chain u_srs_chain (
    .clk(core_clk),
    .rst(core_rst),
    .in_valid(srs_in_valid),
    .in_sop(srs_in_sop),
    .in_eop(srs_in_eop),
    .in_carrier(srs_in_carrier),
    .in_user(srs_in_user),
    .in_rxport(srs_in_rxport),
    .in_re(srs_in_re),
    .west_valid(west_valid),
    .west_sop(west_sop),
    .west_eop(west_eop),
    .west_carrier(west_carrier),
    .west_user(west_user),
    .west_rxport(west_rxport),
    .west_re(west_re),
    .out_valid(srs_out_valid),
    .out_sop(srs_out_sop),
    .out_eop(srs_out_eop),
    .out_carrier(srs_out_carrier),
    .out_user(srs_out_user),
    .out_rxport(srs_out_rxport),
    .out_re(srs_out_re)
  );

  tpmi_rpt_chain u_rpt_chain (
    .clk(core_clk),
    .rst(core_rst),
    .in_valid(rpt_in_valid),
    .in_ready(rpt_in_ready),
    .in_data(rpt_in_data),
    .loc_valid(loc_valid),
    .loc_ready(loc_ready),
    .loc_data(loc_data),
    .out_valid(rpt_out_valid),
    .out_ready(rpt_out_ready),
    .out_data(rpt_out_data)
  );

  tpmi_regs u_regs (
    .clk(axi_clk),
    .rst(axi_rst),
    .scan_en(scan_en),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .run_drop_count(run_drop_count),
    .occ_drop_count(occ_drop_count),
    .report_count(report_count),
    .status(status),
    .clear(clear),
    .cfg_carrier(cfg_carrier),
    .cfg_user_en(cfg_user_en),
    .cfg_zc_root(cfg_zc_root),
    .cfg_zc_len(cfg_zc_len),
    .cfg_zc_recip(cfg_zc_recip),
    .cfg_ncs(cfg_ncs),
    .cfg_comb4(cfg_comb4),
    .cfg_groups_m1(cfg_groups_m1),
    .cfg_res_per_group(cfg_res_per_group),
    .cfg_noise(cfg_noise),
    .cfg_coherence(cfg_coherence)
  );

  tpmi_counters u_counters (
    .clk(core_clk),
    .rst(core_rst),
    .run_drops(run_drops),
    .occ_drops(occ_drops),
    .report_event(report_event),
    .status_busy(status_busy),
    .busy_users(busy_users),
    .clear(clear),
    .run_drop_count(run_drop_count),
    .occ_drop_count(occ_drop_count),
    .report_count(report_count),
    .status(status)
  );

  // generate both clocks from one process so that their edges coincide
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    now = 0;
    axi_now = 0;
    forever begin
      #500;
      now = now + 1;
      if (!axi_clk)
        axi_now = axi_now + 1;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #500;
      core_clk = 1'b0;
    end
  end

  // results

  int    errors;
  int    passed;
  int    failed;
  int    test_start_errors;
  string test_name;
  bit    checks_on;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 400)
      $display("  error at core edge %0d: %s", now, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_start_errors = errors;
    $display("test %s (core edge %0d)", name, now);
  endtask

  task automatic end_test();
    if (errors == test_start_errors) begin
      passed = passed + 1;
      $display("  pass %s", test_name);
    end else begin
      failed = failed + 1;
      $display("  FAIL %s: %0d errors", test_name, errors - test_start_errors);
    end
  endtask

  // reset windows, counted in edges of each clock

  localparam int NEVER = 1 << 30;

  int core_reset_start[$];
  int core_reset_end[$];
  int axi_reset_start[$];
  int axi_reset_end[$];

  // registers are held in reset after edges E+3 to R+2
  function automatic bit core_held(int edge_number);
    foreach (core_reset_start[i]) begin
      if (edge_number >= core_reset_start[i] + 3 && edge_number <= core_reset_end[i] + 2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // SRS words sampled at E+1 to R+2 are not forwarded
  function automatic bit srs_lost(int edge_number);
    foreach (core_reset_start[i]) begin
      if (edge_number >= core_reset_start[i] + 1 && edge_number <= core_reset_end[i] + 2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit axi_held(int edge_number);
    foreach (axi_reset_start[i]) begin
      if (edge_number >= axi_reset_start[i] + 3 && edge_number <= axi_reset_end[i] + 2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // stepping: the main thread acts 10 ps after each falling core_clk edge,
  // after the checkers, so the values it drives are the ones sampled next

  task automatic cycle();
    @(negedge core_clk);
    #10;
  endtask

  task automatic cycles(int count);
    repeat (count) cycle();
  endtask

  // stop where the next core_clk edge is also an axi_clk edge
  task automatic axi_align();
    while (now % 2 != 0)
      cycle();
  endtask

  task automatic axi_step();
    cycle();
    while (now % 2 != 0)
      cycle();
  endtask

  // SRS stream: drive, then check the west stage and the east pins

  int          srs_percent;
  logic        srs_hist_valid [16];
  logic [42:0] srs_hist_word [16];
  logic [42:0] srs_last_out;
  bit          srs_out_seen;
  int          srs_forwarded;

  function automatic logic [42:0] west_word();
    return {west_sop, west_eop, west_carrier, west_user, west_rxport, west_re};
  endfunction

  function automatic logic [42:0] out_word();
    return {srs_out_sop, srs_out_eop, srs_out_carrier, srs_out_user, srs_out_rxport, srs_out_re};
  endfunction

  task automatic srs_check();
    logic expect_west;
    logic expect_out;
    int   k;

    expect_west = srs_hist_valid[now & 15] && !core_held(now);
    if (west_valid !== expect_west)
      fail($sformatf("west_valid %b, expected %b", west_valid, expect_west));
    else if (expect_west && west_word() !== srs_hist_word[now & 15])
      fail("west stage word differs from the word sampled at the pins");

    k = now - 2;
    expect_out = srs_hist_valid[k & 15] && !srs_lost(k);
    if (srs_out_valid !== expect_out)
      fail($sformatf("srs_out_valid %b, expected %b for the word sampled at edge %0d", srs_out_valid, expect_out, k));
    else if (expect_out && out_word() !== srs_hist_word[k & 15])
      fail($sformatf("srs_out word differs from the word sampled at edge %0d", k));
    else if (!srs_out_valid && srs_out_seen && out_word() !== srs_last_out)
      fail("srs_out data pins changed while srs_out_valid is 0");
    if (expect_out)
      srs_forwarded = srs_forwarded + 1;
  endtask

  task automatic srs_note_out();
    if (srs_out_valid) begin
      srs_last_out = out_word();
      srs_out_seen = 1'b1;
    end
  endtask

  task automatic srs_drive();
    logic [42:0] word;

    word = 43'({$urandom(), $urandom()});
    srs_in_valid = ($urandom_range(99) < srs_percent);
    {srs_in_sop, srs_in_eop, srs_in_carrier, srs_in_user, srs_in_rxport, srs_in_re} = word;
    srs_hist_valid[(now + 1) & 15] = srs_in_valid;
    srs_hist_word[(now + 1) & 15] = word;
  endtask

  // report chain: upstream and local sources, a sink, and a scoreboard

  localparam logic [1:0] TAG_UP = 2'b01;
  localparam logic [1:0] TAG_LOCAL = 2'b10;

  int          up_percent;
  int          loc_percent;
  int          ready_percent;
  bit          rpt_manual;
  bit          no_stall;
  bit          up_taken;
  bit          loc_taken;
  int          up_sequence;
  int          loc_sequence;
  logic [63:0] up_queue [$];
  int          up_edge_queue [$];
  logic [63:0] loc_queue [$];
  logic [63:0] out_log [$];
  int          up_delivered;
  int          loc_delivered;
  int          up_lost;
  bit          hold_expected;
  logic [63:0] hold_data;
  bit          check_in_ready_high;

  function automatic logic [63:0] new_word(logic [1:0] tag, int number);
    logic [29:0] noise;
    noise = 30'($urandom());
    return {tag, noise, 32'(number)};
  endfunction

  task automatic rpt_drive();
    if (!rpt_manual) begin
      if (up_taken || !rpt_in_valid) begin
        rpt_in_valid = ($urandom_range(99) < up_percent);
        if (rpt_in_valid) begin
          rpt_in_data = new_word(TAG_UP, up_sequence);
          up_sequence = up_sequence + 1;
        end
      end
      if (loc_taken || !loc_valid) begin
        loc_valid = ($urandom_range(99) < loc_percent);
        if (loc_valid) begin
          loc_data = new_word(TAG_LOCAL, loc_sequence);
          loc_sequence = loc_sequence + 1;
        end
      end
      rpt_out_ready = ($urandom_range(99) < ready_percent);
    end
  endtask

  task automatic rpt_check();
    if (!checks_on)
      return;
    if (core_held(now) && (rpt_out_valid || rpt_in_ready || loc_ready))
      fail($sformatf("report chain handshake outputs not 0 in reset: out_valid %b in_ready %b loc_ready %b", rpt_out_valid, rpt_in_ready, loc_ready));
    if (hold_expected && !core_held(now)) begin
      if (!rpt_out_valid || rpt_out_data !== hold_data)
        fail("rpt_out word withdrawn or changed before its transfer");
    end
    if (check_in_ready_high && !core_held(now) && !rpt_in_ready)
      fail("rpt_in_ready fell without a stall");
  endtask

  // take the handshakes of the edge that has just been sampled
  task automatic rpt_edge();
    logic [63:0] expected;
    int          latency;

    up_taken = rpt_in_valid && rpt_in_ready;
    loc_taken = loc_valid && loc_ready;
    if (up_taken) begin
      up_queue.push_back(rpt_in_data);
      up_edge_queue.push_back(now);
    end
    if (loc_taken)
      loc_queue.push_back(loc_data);

    if (rpt_out_valid && rpt_out_ready) begin
      out_log.push_back(rpt_out_data);
      if (rpt_out_data[63:62] == TAG_UP) begin
        if (up_queue.size() == 0) begin
          fail($sformatf("unexpected upstream word %h", rpt_out_data));
        end else begin
          expected = up_queue.pop_front();
          latency = now - up_edge_queue.pop_front();
          if (rpt_out_data !== expected)
            fail($sformatf("upstream word %h out of order, expected %h", rpt_out_data, expected));
          else if (no_stall && latency != 3)
            fail($sformatf("upstream word %h took %0d cycles", rpt_out_data, latency));
          up_delivered = up_delivered + 1;
        end
      end else if (rpt_out_data[63:62] == TAG_LOCAL) begin
        if (loc_queue.size() == 0) begin
          fail($sformatf("unexpected local word %h", rpt_out_data));
        end else begin
          expected = loc_queue.pop_front();
          if (rpt_out_data !== expected)
            fail($sformatf("local word %h out of order, expected %h", rpt_out_data, expected));
          loc_delivered = loc_delivered + 1;
        end
      end else begin
        fail($sformatf("report word %h was never sent", rpt_out_data));
      end
    end
    hold_expected = rpt_out_valid && !rpt_out_ready;
    hold_data = rpt_out_data;

    // drop what the reset at edge E+3 threw away
    foreach (core_reset_start[i]) begin
      if (now == core_reset_start[i] + 3) begin
        foreach (up_edge_queue[j]) begin
          if (no_stall && up_edge_queue[j] <= core_reset_start[i])
            fail($sformatf("upstream word accepted at edge %0d lost in reset", up_edge_queue[j]));
        end
        up_lost = up_lost + up_queue.size();
        up_queue.delete();
        up_edge_queue.delete();
        loc_queue.delete();
        hold_expected = 1'b0;
      end
    end
  endtask

  // counters: a model of the count at every core_clk edge

  logic [1:0]  drive_run_drops;
  logic [1:0]  drive_occ_drops;
  logic        drive_report_event;
  logic [1:0]  event_run [16];
  logic [1:0]  event_occ [16];
  logic        event_report [16];
  logic        clear_level [16];
  logic [16:0] status_sampled [16];
  logic [15:0] model_run;
  logic [15:0] model_occ;
  logic [15:0] model_report;
  logic [16:0] model_status;
  logic [15:0] model_run_hist [16];
  logic [15:0] model_occ_hist [16];
  logic [15:0] model_report_hist [16];
  logic [16:0] model_status_hist [16];
  int          clear_edges [$];

  task automatic counter_edge();
    int  m;
    bit  pulse;

    m = now;
    pulse = clear_level[(m - 2) & 15] && !clear_level[(m - 3) & 15] && !core_held(m - 1) && !core_held(m - 2);
    if (clear_level[(m - 2) & 15] && !clear_level[(m - 3) & 15])
      clear_edges.push_back(m - 2);
    if (core_held(m)) begin
      model_run = 16'd0;
      model_occ = 16'd0;
      model_report = 16'd0;
      model_status = 17'd0;
    end else begin
      if (pulse) begin
        model_run = 16'd0;
        model_occ = 16'd0;
        model_report = 16'd0;
      end else if (!core_held(m - 1)) begin
        model_run = model_run + 16'(event_run[(m - 1) & 15]);
        model_occ = model_occ + 16'(event_occ[(m - 1) & 15]);
        model_report = model_report + 16'(event_report[(m - 1) & 15]);
      end
      model_status = {status_busy, busy_users};
    end
    event_run[m & 15] = run_drops;
    event_occ[m & 15] = occ_drops;
    event_report[m & 15] = report_event;
    clear_level[(m - 1) & 15] = clear;
    model_run_hist[m & 15] = model_run;
    model_occ_hist[m & 15] = model_occ;
    model_report_hist[m & 15] = model_report;
    model_status_hist[m & 15] = model_status;
  endtask

  task automatic counter_check();
    if (!checks_on)
      return;
    if (run_drop_count !== model_run)
      fail($sformatf("RUN_DROPS counter %0d, model %0d", run_drop_count, model_run));
    if (occ_drop_count !== model_occ)
      fail($sformatf("OCC_DROPS counter %0d, model %0d", occ_drop_count, model_occ));
    if (report_count !== model_report)
      fail($sformatf("REPORTS counter %0d, model %0d", report_count, model_report));
    if (status !== model_status)
      fail($sformatf("STATUS %h, model %h", status, model_status));
  endtask

  // schedule of event pulses by core edge
  logic [1:0] planned_run [int];
  logic [1:0] planned_occ [int];
  logic       planned_report [int];
  bit         events_random;

  task automatic counter_drive();
    int next;
    next = now + 1;
    run_drops = 2'd0;
    occ_drops = 2'd0;
    report_event = 1'b0;
    if (events_random) begin
      run_drops = 2'($urandom_range(3));
      occ_drops = 2'($urandom_range(3));
      report_event = 1'($urandom_range(1));
    end
    if (planned_run.exists(next))
      run_drops = planned_run[next];
    if (planned_occ.exists(next))
      occ_drops = planned_occ[next];
    if (planned_report.exists(next))
      report_event = planned_report[next];
  endtask

  // AXI reset window: every ready and valid output stays 0

  task automatic axi_check();
    if (!checks_on)
      return;
    if (axi_held(axi_now) && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI handshake outputs not 0 after axi edge %0d in reset", axi_now));
    if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
      fail("response is not OKAY");
  endtask

  // checkers run on both clock edges

  always @(posedge core_clk) begin
    rpt_edge();
    counter_edge();
  end

  always @(negedge core_clk) begin
    if (checks_on)
      srs_check();
    srs_note_out();
    rpt_check();
    counter_check();
    axi_check();
    reset_drive();
    srs_drive();
    rpt_drive();
    counter_drive();
  end

  // AXI master

  int bready_percent;
  int rready_percent;

  task automatic axi_access(
    input  bit          do_write,
    input  logic [11:0] write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strb,
    input  int          aw_delay,
    input  int          w_delay,
    input  bit          do_read,
    input  logic [11:0] read_addr,
    input  int          ar_delay,
    output logic [31:0] read_data,
    output int          aw_edge,
    output int          w_edge,
    output int          ar_edge,
    output int          ar_core_edge
  );
    bit          aw_done;
    bit          w_done;
    bit          b_done;
    bit          ar_done;
    bit          r_done;
    bit          aw_hit;
    bit          w_hit;
    bit          b_hit;
    bit          ar_hit;
    bit          r_hit;
    bit          r_waiting;
    logic [31:0] r_held;
    int          step;

    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    r_waiting = 1'b0;
    read_data = 32'd0;
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    ar_core_edge = -1;
    step = 0;
    axi_align();
    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      if (!aw_done && step >= aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = write_addr;
      end
      if (!w_done && step >= w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strb;
      end
      if (!ar_done && step >= ar_delay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_addr;
      end
      s_axi_bready = ($urandom_range(99) < bready_percent);
      s_axi_rready = ($urandom_range(99) < rready_percent);

      if (s_axi_bvalid && !(aw_done && w_done))
        fail("bvalid before the address and data were taken");
      if (s_axi_rvalid && !ar_done)
        fail("rvalid before the read address was taken");
      if (r_waiting && (!s_axi_rvalid || s_axi_rdata !== r_held))
        fail("read response withdrawn or changed while rready was 0");

      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      ar_hit = s_axi_arvalid && s_axi_arready;
      b_hit = s_axi_bvalid && s_axi_bready && !b_done;
      r_hit = s_axi_rvalid && s_axi_rready && !r_done;
      r_waiting = s_axi_rvalid && !s_axi_rready && !r_done;
      r_held = s_axi_rdata;
      if (r_hit)
        read_data = s_axi_rdata;
      if (ar_hit)
        ar_core_edge = now + 1;

      axi_step();
      step = step + 1;
      if (step > 200) begin
        fail("AXI access timed out");
        break;
      end

      if (aw_hit) begin
        aw_done = 1'b1;
        aw_edge = axi_now;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'($urandom());
      end
      if (w_hit) begin
        w_done = 1'b1;
        w_edge = axi_now;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom();
      end
      if (ar_hit) begin
        ar_done = 1'b1;
        ar_edge = axi_now;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'($urandom());
      end
      if (b_hit)
        b_done = 1'b1;
      if (r_hit)
        r_done = 1'b1;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int aw_delay = 0, int w_delay = 0);
    logic [31:0] unused_data;
    int          aw_edge;
    int          w_edge;
    int          ar_edge;
    int          ar_core_edge;
    axi_access(1'b1, addr, data, strb, aw_delay, w_delay, 1'b0, 12'd0, 0, unused_data, aw_edge, w_edge, ar_edge, ar_core_edge);
    shadow_write(addr, data, strb);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output int ar_core_edge);
    int aw_edge;
    int w_edge;
    int ar_edge;
    axi_access(1'b0, 12'd0, 32'd0, 4'd0, 0, 0, 1'b1, addr, 0, data, aw_edge, w_edge, ar_edge, ar_core_edge);
  endtask

  // register model

  localparam logic [31:0] ID_VALUE = 32'h5450_4D49;

  logic [31:0] common_mask [8];
  logic [31:0] user_mask [5];
  logic [31:0] shadow_common [8];
  logic [31:0] shadow_user [16][5];

  function automatic bit user_space(logic [11:0] addr);
    return addr >= 12'h100 && addr < 12'h300 && addr[4:2] < 3'd5;
  endfunction

  function automatic int user_of(logic [11:0] addr);
    return (int'(addr) - 'h100) / 'h20;
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  task automatic shadow_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask;
    int          u;
    int          offset;

    offset = int'(addr[4:2]);
    if (user_space(addr)) begin
      u = user_of(addr);
      mask = byte_mask(strb) & user_mask[offset];
      shadow_user[u][offset] = (shadow_user[u][offset] & ~mask) | (data & mask);
    end else if (addr < 12'h020) begin
      mask = byte_mask(strb) & common_mask[int'(addr[4:2])];
      shadow_common[int'(addr[4:2])] = (shadow_common[int'(addr[4:2])] & ~mask) | (data & mask);
    end
  endtask

  task automatic shadow_reset();
    for (int i = 0; i < 8; i++)
      shadow_common[i] = 32'd0;
    for (int u = 0; u < 16; u++) begin
      for (int r = 0; r < 5; r++)
        shadow_user[u][r] = 32'd0;
    end
  endtask

  // expected read value, with the core levels seen at the read's address edge
  function automatic logic [31:0] expected_read(logic [11:0] addr, int ar_core_edge);
    int word;
    int taken;
    word = int'(addr[11:2]);
    taken = (ar_core_edge - 1) & 15;
    if (user_space(addr))
      return shadow_user[user_of(addr)][int'(addr[4:2])];
    case (word)
      0: return ID_VALUE;
      1: return shadow_common[1];
      2: return shadow_common[2];
      4: return {16'd0, model_run_hist[taken]};
      5: return {16'd0, model_occ_hist[taken]};
      6: return {16'd0, model_report_hist[taken]};
      7: return {15'd0, model_status_hist[taken]};
      default: return 32'd0;
    endcase
  endfunction

  task automatic read_check(logic [11:0] addr, string what = "");
    logic [31:0] value;
    logic [31:0] expected;
    int          ar_core_edge;
    axi_read(addr, value, ar_core_edge);
    expected = expected_read(addr, ar_core_edge);
    if (value !== expected)
      fail($sformatf("read %s 0x%03h = %h, expected %h", what, addr, value, expected));
  endtask

  task automatic check_cfg();
    if (cfg_carrier !== shadow_common[1][2:0])
      fail("cfg_carrier differs from CTRL");
    if (cfg_user_en !== shadow_common[2][15:0])
      fail("cfg_user_en differs from USER_EN");
    for (int u = 0; u < 16; u++) begin
      if (cfg_zc_root[u*11 +: 11] !== shadow_user[u][0][10:0])
        fail($sformatf("cfg_zc_root of user %0d", u));
      if (cfg_zc_len[u*11 +: 11] !== shadow_user[u][0][26:16])
        fail($sformatf("cfg_zc_len of user %0d", u));
      if (cfg_zc_recip[u*24 +: 24] !== shadow_user[u][1][23:0])
        fail($sformatf("cfg_zc_recip of user %0d", u));
      if (cfg_ncs[u*4 +: 4] !== shadow_user[u][2][3:0])
        fail($sformatf("cfg_ncs of user %0d", u));
      if (cfg_comb4[u] !== shadow_user[u][2][8])
        fail($sformatf("cfg_comb4 of user %0d", u));
      if (cfg_groups_m1[u*4 +: 4] !== shadow_user[u][2][19:16])
        fail($sformatf("cfg_groups_m1 of user %0d", u));
      if (cfg_res_per_group[u*8 +: 8] !== shadow_user[u][2][31:24])
        fail($sformatf("cfg_res_per_group of user %0d", u));
      if (cfg_noise[u*24 +: 24] !== shadow_user[u][3][23:0])
        fail($sformatf("cfg_noise of user %0d", u));
      if (cfg_coherence[u*2 +: 2] !== shadow_user[u][4][1:0])
        fail($sformatf("cfg_coherence of user %0d", u));
    end
  endtask

  task automatic read_all(string what);
    for (int word = 0; word < 8; word++)
      read_check(12'(word * 4), what);
    for (int u = 0; u < 16; u++) begin
      for (int r = 0; r < 5; r++)
        read_check(12'('h100 + 'h20 * u + 4 * r), what);
    end
  endtask

  // resets

  // schedule a reset pulse: the pin is sampled low from edge E for hold edges
  task automatic schedule_core_reset(int hold);
    core_reset_start.push_back(now + 2);
    core_reset_end.push_back(now + 2 + hold);
  endtask

  task automatic schedule_axi_reset(int hold);
    axi_reset_start.push_back(axi_now + 2);
    axi_reset_end.push_back(axi_now + 2 + hold);
  endtask

  task automatic reset_drive();
    core_rst_n = 1'b1;
    foreach (core_reset_start[i]) begin
      if (now + 1 >= core_reset_start[i] && now + 1 < core_reset_end[i])
        core_rst_n = 1'b0;
    end
    if ((now + 1) % 2 == 1) begin
      axi_rst_n = 1'b1;
      foreach (axi_reset_start[i]) begin
        if (axi_now + 1 >= axi_reset_start[i] && axi_now + 1 < axi_reset_end[i])
          axi_rst_n = 1'b0;
      end
    end
  endtask

  // wait until both sources have stopped and the chain is empty
  task automatic rpt_drain();
    up_percent = 0;
    loc_percent = 0;
    ready_percent = 100;
    cycles(40);
    if (up_queue.size() != 0 || loc_queue.size() != 0)
      fail($sformatf("%0d upstream and %0d local words never left", up_queue.size(), loc_queue.size()));
  endtask

  // tests

  task automatic test_initial_reset();
    begin_test("initial reset and idle registers");
    if (rpt_out_valid || rpt_in_ready !== 1'b1 || loc_ready !== 1'b1)
      fail("chain handshakes after reset");
    if (!s_axi_awready || !s_axi_wready || !s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("AXI handshakes after reset");
    read_all("after reset");
    check_cfg();
    end_test();
  endtask

  task automatic test_srs();
    int forwarded_before;
    begin_test("SRS pass-through, 3 cycles");
    forwarded_before = srs_forwarded;
    srs_percent = 60;
    cycles(400);
    srs_percent = 100;
    cycles(100);
    srs_percent = 5;
    cycles(100);
    $display("  %0d SRS words forwarded", srs_forwarded - forwarded_before);
    if (srs_forwarded - forwarded_before < 300)
      fail("too few SRS words forwarded");
    end_test();
  endtask

  task automatic test_rpt_no_stall();
    int up_before;
    int loc_before;
    begin_test("report chain without stalls, local words colliding");
    up_before = up_delivered;
    loc_before = loc_delivered;
    ready_percent = 100;
    cycles(10);
    no_stall = 1'b1;
    check_in_ready_high = 1'b1;
    up_percent = 70;
    loc_percent = 60;
    cycles(1500);
    up_percent = 100;
    loc_percent = 100;
    cycles(300);
    up_percent = 30;
    loc_percent = 90;
    cycles(500);
    rpt_drain();
    check_in_ready_high = 1'b0;
    no_stall = 1'b0;
    $display("  %0d upstream and %0d local words delivered", up_delivered - up_before, loc_delivered - loc_before);
    if (up_delivered - up_before < 1000 || loc_delivered - loc_before < 300)
      fail("too few report words");
    end_test();
  endtask

  task automatic test_rpt_stall();
    int up_before;
    int loc_before;
    begin_test("report chain with rpt_out_ready stalls");
    up_before = up_delivered;
    loc_before = loc_delivered;
    up_percent = 60;
    loc_percent = 40;
    ready_percent = 60;
    cycles(1500);
    ready_percent = 20;
    up_percent = 80;
    loc_percent = 80;
    cycles(1000);
    ready_percent = 90;
    cycles(500);
    rpt_drain();
    $display("  %0d upstream and %0d local words delivered", up_delivered - up_before, loc_delivered - loc_before);
    if (up_delivered - up_before < 800 || loc_delivered - loc_before < 100)
      fail("too few report words");
    end_test();
  endtask

  // a local word parked behind a stall is passed by upstream words that
  // reach the centre stage before it can enter
  task automatic test_rpt_wait_order();
    logic [63:0] local_words [3];
    logic [63:0] up_words [4];
    logic [63:0] expected [$];
    int          first;
    int          sent;

    begin_test("report order when both sources wait");
    rpt_manual = 1'b1;
    rpt_in_valid = 1'b0;
    loc_valid = 1'b0;
    rpt_out_ready = 1'b0;
    cycle();
    first = out_log.size();
    for (int i = 0; i < 3; i++)
      local_words[i] = new_word(TAG_LOCAL, loc_sequence + i);
    for (int i = 0; i < 4; i++)
      up_words[i] = new_word(TAG_UP, up_sequence + i);
    loc_sequence = loc_sequence + 3;
    up_sequence = up_sequence + 4;

    // two local words enter the stalled east stage
    sent = 0;
    while (sent < 2) begin
      loc_valid = 1'b1;
      loc_data = local_words[sent];
      cycle();
      if (loc_taken)
        sent = sent + 1;
    end
    loc_valid = 1'b0;

    // four upstream words fill the west and centre stages
    sent = 0;
    while (sent < 4) begin
      rpt_in_valid = 1'b1;
      rpt_in_data = up_words[sent];
      cycle();
      if (up_taken)
        sent = sent + 1;
    end
    rpt_in_valid = 1'b0;

    // the third local word waits, then the output opens
    loc_valid = 1'b1;
    loc_data = local_words[2];
    cycles(3);
    if (loc_taken)
      fail("local word entered while the centre stage held upstream words");
    rpt_out_ready = 1'b1;
    while (!loc_taken)
      cycle();
    loc_valid = 1'b0;
    cycles(10);
    rpt_manual = 1'b0;

    expected = '{local_words[0], local_words[1], up_words[0], up_words[1], up_words[2], up_words[3], local_words[2]};
    if (out_log.size() - first != 7) begin
      fail($sformatf("%0d words left, expected 7", out_log.size() - first));
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (out_log[first + i] !== expected[i])
          fail($sformatf("word %0d out is %h, expected %h", i, out_log[first + i], expected[i]));
      end
    end
    end_test();
  endtask

  task automatic test_register_walk();
    logic [11:0] unmapped [14];
    logic [31:0] value;

    begin_test("register write and read of every register");
    for (int u = 0; u < 16; u++) begin
      for (int r = 0; r < 5; r++)
        axi_write(12'('h100 + 'h20 * u + 4 * r), $urandom());
    end
    axi_write(12'h004, $urandom());
    axi_write(12'h008, $urandom());
    check_cfg();
    read_all("walk");

    // read-only and unmapped addresses ignore writes and read 0
    unmapped = '{12'h020, 12'h024, 12'h0fc, 12'h114, 12'h118, 12'h11c, 12'h2f4, 12'h2fc,
                 12'h300, 12'h304, 12'h400, 12'h800, 12'hffc, 12'h0f0};
    foreach (unmapped[i]) begin
      value = $urandom();
      axi_write(unmapped[i], value);
      read_check(unmapped[i], "unmapped");
    end
    axi_write(12'h000, 32'hffff_ffff);
    axi_write(12'h010, 32'hffff_ffff);
    axi_write(12'h01c, 32'hffff_ffff);
    read_check(12'h000, "ID");
    read_check(12'h00c, "CLEAR");
    read_all("after unmapped writes");
    check_cfg();

    // address bits [1:0] select nothing
    axi_write(12'h107, 32'h0123_0456);
    read_check(12'h100, "ZC(0)");
    read_check(12'h102, "ZC(0) unaligned");
    end_test();
  endtask

  task automatic test_strobes();
    logic [11:0] addr;
    begin_test("byte strobes");
    for (int strb = 0; strb < 16; strb++) begin
      for (int r = 0; r < 5; r++) begin
        addr = 12'('h100 + 'h20 * (strb % 16) + 4 * r);
        axi_write(addr, 32'hffff_ffff);
        axi_write(addr, $urandom(), 4'(strb));
        read_check(addr, $sformatf("strobe %b", 4'(strb)));
      end
      axi_write(12'h008, 32'h0000_ffff);
      axi_write(12'h008, $urandom(), 4'(strb));
      read_check(12'h008, "USER_EN");
      axi_write(12'h004, 32'h0000_0007);
      axi_write(12'h004, $urandom(), 4'(strb));
      read_check(12'h004, "CTRL");
    end
    check_cfg();
    end_test();
  endtask

  task automatic test_channel_orders();
    int          delays [6][2];
    logic [11:0] addr;
    begin_test("address before data, data before address, response stalls");
    delays = '{'{0, 0}, '{0, 1}, '{1, 0}, '{0, 4}, '{3, 0}, '{2, 2}};
    bready_percent = 30;
    rready_percent = 30;
    for (int pass = 0; pass < 4; pass++) begin
      foreach (delays[i]) begin
        addr = 12'('h100 + 'h20 * $urandom_range(15) + 4 * $urandom_range(4));
        axi_write(addr, $urandom(), 4'hF, delays[i][0], delays[i][1]);
        read_check(addr, "after write");
      end
    end
    bready_percent = 100;
    rready_percent = 100;
    check_cfg();
    end_test();
  endtask

  task automatic same_edge(logic [11:0] addr, int aw_delay, int w_delay, int ar_delay, bit expect_new);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          aw_edge;
    int          w_edge;
    int          ar_edge;
    int          ar_core_edge;
    int          last_write_edge;

    old_value = expected_read(addr, 0);
    new_value = old_value ^ 32'hffff_ffff;
    axi_access(1'b1, addr, new_value, 4'hF, aw_delay, w_delay, 1'b1, addr, ar_delay, value, aw_edge, w_edge, ar_edge, ar_core_edge);
    shadow_write(addr, new_value, 4'hF);
    last_write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
    if (!expect_new && ar_edge != last_write_edge)
      fail($sformatf("read address at axi edge %0d, write completed at %0d", ar_edge, last_write_edge));
    if (expect_new && ar_edge != last_write_edge + 1)
      fail($sformatf("read address at axi edge %0d, write completed at %0d", ar_edge, last_write_edge));
    if (!expect_new && value !== old_value)
      fail($sformatf("read at the write's edge gave %h, old value %h", value, old_value));
    if (expect_new && value !== expected_read(addr, 0))
      fail($sformatf("read one edge after the write gave %h, new value %h", value, expected_read(addr, 0)));
    read_check(addr, "after same-edge access");
  endtask

  task automatic test_same_edge();
    begin_test("write and read of one register at the same edge");
    same_edge(12'h004, 0, 0, 0, 1'b0);
    same_edge(12'h008, 0, 0, 0, 1'b0);
    same_edge(12'h128, 0, 0, 0, 1'b0);
    same_edge(12'h2ec, 0, 2, 2, 1'b0);
    same_edge(12'h1a4, 3, 0, 3, 1'b0);
    same_edge(12'h1a4, 0, 2, 3, 1'b1);
    same_edge(12'h2e0, 1, 1, 2, 1'b1);
    check_cfg();
    end_test();
  endtask

  task automatic clear_counters();
    axi_write(12'h00c, 32'h1, 4'h1);
    cycles(6);
  endtask

  task automatic test_both_phases();
    int start;
    begin_test("counter events on both axi_clk phases");
    clear_counters();
    axi_align();
    start = now + 3;
    for (int i = 0; i < 12; i++) begin
      planned_run[start + i] = 2'(1 + i % 3);
      planned_occ[start + i] = 2'(i % 2 + 1);
      planned_report[start + i] = 1'b1;
    end
    cycles(20);
    if (run_drop_count != 16'd24 || occ_drop_count != 16'd18 || report_count != 16'd12)
      fail($sformatf("counts %0d %0d %0d after 12 events on consecutive edges", run_drop_count, occ_drop_count, report_count));
    read_check(12'h010, "RUN_DROPS");
    read_check(12'h014, "OCC_DROPS");
    read_check(12'h018, "REPORTS");

    // single events on odd and even core edges
    for (int i = 0; i < 8; i++) begin
      planned_run[now + 2 + 3 * i] = 2'd1;
      planned_report[now + 3 + 3 * i] = 1'b1;
    end
    cycles(30);
    if (run_drop_count != 16'd32 || report_count != 16'd20)
      fail($sformatf("counts %0d %0d after single events", run_drop_count, report_count));
    read_check(12'h010, "RUN_DROPS");
    read_check(12'h018, "REPORTS");

    // random events with reads in between
    events_random = 1'b1;
    for (int i = 0; i < 20; i++) begin
      read_check(12'h010, "RUN_DROPS");
      read_check(12'h014, "OCC_DROPS");
      read_check(12'h018, "REPORTS");
    end
    events_random = 1'b0;
    cycles(4);
    read_check(12'h010, "RUN_DROPS");
    end_test();
  endtask

  // the clear level rises at the write's commit edge c and the counters
  // take it at c+2, so an event sampled at c+1 is the one that is lost
  task automatic test_clear_phases();
    int          handshake;
    int          commit;
    int          event_edge;
    int          expected;
    int          clear_count;

    begin_test("CLEAR at every core phase around an event");
    for (int offset = -5; offset <= 6; offset++) begin
      clear_counters();
      planned_run[now + 2] = 2'd3;
      planned_occ[now + 2] = 2'd2;
      planned_report[now + 3] = 1'b1;
      cycles(4);
      axi_align();
      handshake = now + 1 + 10;
      commit = handshake + 2;
      event_edge = commit + offset;
      planned_run[event_edge] = 2'd1;
      planned_occ[event_edge] = 2'd1;
      planned_report[event_edge] = 1'b1;
      while (now + 1 < handshake)
        cycle();
      clear_count = clear_edges.size();
      axi_write(12'h00c, 32'h1, 4'h1);
      cycles(8);
      if (clear_edges.size() != clear_count + 1 || clear_edges[clear_edges.size() - 1] != commit)
        fail($sformatf("clear level did not rise once at edge %0d", commit));
      expected = (event_edge >= commit + 2) ? 1 : 0;
      if (run_drop_count != 16'(expected) || occ_drop_count != 16'(expected) || report_count != 16'(expected))
        fail($sformatf("event at clear edge offset %0d: counts %0d %0d %0d, expected %0d", offset, run_drop_count, occ_drop_count, report_count, expected));
      read_check(12'h010, "RUN_DROPS");
    end

    // no clear without bit 0 or its strobe
    clear_counters();
    planned_run[now + 2] = 2'd2;
    cycles(4);
    axi_write(12'h00c, 32'hffff_fffe);
    axi_write(12'h00c, 32'h0000_0001, 4'he);
    cycles(6);
    if (run_drop_count != 16'd2)
      fail("CLEAR acted without bit 0 written");
    end_test();
  endtask

  task automatic test_wrap();
    begin_test("counters wrap at 16 bits");
    clear_counters();
    for (int i = 0; i < 21846; i++) begin
      planned_run[now + 2 + i] = 2'd3;
      planned_occ[now + 2 + i] = 2'd3;
      planned_report[now + 2 + i] = 1'b1;
    end
    cycles(21860);
    if (run_drop_count != 16'd2 || occ_drop_count != 16'd2 || report_count != 16'd21846)
      fail($sformatf("counts %0d %0d %0d after wrapping", run_drop_count, occ_drop_count, report_count));
    read_check(12'h010, "RUN_DROPS");
    read_check(12'h018, "REPORTS");
    planned_run.delete();
    planned_occ.delete();
    planned_report.delete();
    end_test();
  endtask

  task automatic test_status();
    begin_test("STATUS levels");
    for (int i = 0; i < 12; i++) begin
      status_busy = 1'($urandom());
      busy_users = 16'($urandom());
      cycles($urandom_range(1, 3));
      read_check(12'h01c, "STATUS");
    end
    status_busy = 1'b1;
    busy_users = 16'hffff;
    cycles(3);
    read_check(12'h01c, "STATUS");
    end_test();
  endtask

  task automatic test_core_reset(int hold, bit read_during);
    int start;
    int release_edge;
    int lost_before;
    int first_accept;

    begin_test($sformatf("core reset alone in mid-traffic, held %0d edges", hold));
    axi_write(12'h004, 32'h5);
    axi_write(12'h008, 32'h1234);
    srs_percent = 100;
    up_percent = 100;
    loc_percent = 50;
    ready_percent = 100;
    status_busy = 1'b1;
    busy_users = 16'h00f0;
    events_random = 1'b1;
    cycles(20);
    no_stall = 1'b1;
    cycles(20);
    lost_before = up_lost;

    // reset, with the AXI side reading the core levels meanwhile
    schedule_core_reset(hold);
    start = core_reset_start[core_reset_start.size() - 1];
    release_edge = core_reset_end[core_reset_end.size() - 1];
    planned_run[release_edge + 3] = 2'd1;
    if (read_during) begin
      while (now + 12 < release_edge) begin
        case (now % 3)
          0: read_check(12'h010, "RUN_DROPS in core reset");
          1: read_check(12'h01c, "STATUS in core reset");
          default: read_check(12'h004, "CTRL in core reset");
        endcase
      end
    end
    while (now < start + 4)
      cycle();
    if (up_lost - lost_before != 3)
      fail($sformatf("%0d upstream words lost, expected those accepted at E+1 to E+3", up_lost - lost_before));
    while (now + 1 < release_edge)
      cycle();
    events_random = 1'b0;
    $display("  E = %0d, R = %0d", start, release_edge);

    // first cycles after the reset ends
    first_accept = -1;
    while (now < release_edge + 8) begin
      cycle();
      if (up_taken && first_accept < 0)
        first_accept = now;
      if (now == release_edge + 3 && !rpt_in_ready)
        fail("rpt_in_ready not 1 after edge R+3");
      if (now == release_edge + 4 && srs_out_valid)
        fail("word sampled at R+2 was forwarded");
      if (now == release_edge + 5 && !srs_out_valid)
        fail("word sampled at R+3 was not forwarded");
      if (now == release_edge + 6 && !(rpt_out_valid && rpt_out_data[63:62] == TAG_UP))
        fail("first upstream word not on rpt_out after R+6");
      if (now == release_edge + 5 && run_drop_count != 16'd1)
        fail("event sampled at R+3 not counted");
    end
    if (first_accept != release_edge + 4)
      fail($sformatf("first upstream word accepted at edge %0d, expected R+4", first_accept));
    read_check(12'h004, "CTRL after core reset");
    read_check(12'h008, "USER_EN after core reset");
    check_cfg();
    rpt_drain();
    no_stall = 1'b0;
    srs_percent = 40;
    status_busy = 1'b0;
    busy_users = 16'd0;
    end_test();
  endtask

  task automatic test_axi_reset(int hold);
    logic [31:0] value;
    int          start;
    int          release_edge;
    bit          aw_hit;
    bit          w_hit;
    bit          ar_hit;
    bit          r_hit;
    int          aw_edge;
    int          w_edge;
    int          ar_edge;

    begin_test($sformatf("AXI reset alone in mid-traffic, held %0d edges", hold));
    axi_write(12'h004, 32'h6);
    axi_write(12'h008, 32'hbeef);
    axi_write(12'h1e8, 32'h0f0f_0f0f);
    srs_percent = 50;
    up_percent = 60;
    loc_percent = 40;
    ready_percent = 80;
    events_random = 1'b1;
    cycles(10);

    // a write whose data never comes and a read whose response is not taken
    axi_align();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h004;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h008;
    s_axi_rready = 1'b0;
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_step();
    if (!s_axi_rvalid)
      fail("read response not pending before the reset");

    // reset, and offer a write and a read once the slave is held
    schedule_axi_reset(hold);
    start = axi_reset_start[axi_reset_start.size() - 1];
    release_edge = axi_reset_end[axi_reset_end.size() - 1];
    while (axi_now < start + 3)
      axi_step();
    shadow_reset();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h008;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0000_00a5;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h008;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    $display("  axi E = %0d, R = %0d", start, release_edge);

    // the first handshakes must come at R+4
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    value = 32'hdead_beef;
    while (axi_now < release_edge + 10) begin
      aw_hit = s_axi_awvalid && s_axi_awready;
      w_hit = s_axi_wvalid && s_axi_wready;
      ar_hit = s_axi_arvalid && s_axi_arready;
      r_hit = s_axi_rvalid && s_axi_rready;
      if (r_hit && ar_edge < 0)
        fail("stale read response after the reset");
      if (r_hit)
        value = s_axi_rdata;
      axi_step();
      if (aw_hit) begin
        aw_edge = axi_now;
        s_axi_awvalid = 1'b0;
      end
      if (w_hit) begin
        w_edge = axi_now;
        s_axi_wvalid = 1'b0;
      end
      if (ar_hit) begin
        ar_edge = axi_now;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (aw_edge != release_edge + 4 || w_edge != release_edge + 4 || ar_edge != release_edge + 4)
      fail($sformatf("first handshakes at axi edges %0d %0d %0d, expected %0d", aw_edge, w_edge, ar_edge, release_edge + 4));
    if (value !== 32'd0)
      fail($sformatf("read at the first write's edge gave %h, expected the reset value", value));
    shadow_write(12'h008, 32'h0000_00a5, 4'hF);
    read_all("after AXI reset");
    check_cfg();
    events_random = 1'b0;
    rpt_drain();
    end_test();
  endtask

  // run the tests
  initial begin
    errors = 0;
    passed = 0;
    failed = 0;
    checks_on = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    srs_percent = 30;
    up_percent = 0;
    loc_percent = 0;
    ready_percent = 100;
    rpt_manual = 1'b0;
    no_stall = 1'b0;
    check_in_ready_high = 1'b0;
    rpt_in_valid = 1'b0;
    rpt_in_data = 64'd0;
    loc_valid = 1'b0;
    loc_data = 64'd0;
    rpt_out_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b0;
    bready_percent = 100;
    rready_percent = 100;
    status_busy = 1'b0;
    busy_users = 16'd0;
    events_random = 1'b0;
    up_taken = 1'b0;
    loc_taken = 1'b0;
    for (int i = 0; i < 16; i++) begin
      srs_hist_valid[i] = 1'b0;
      srs_hist_word[i] = 43'd0;
      clear_level[i] = 1'b0;
      event_run[i] = 2'd0;
      event_occ[i] = 2'd0;
      event_report[i] = 1'b0;
    end
    common_mask = '{32'h0, 32'h7, 32'hffff, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    user_mask = '{32'h07ff_07ff, 32'h00ff_ffff, 32'hff0f_010f, 32'h00ff_ffff, 32'h3};
    shadow_reset();
    model_run = 16'd0;
    model_occ = 16'd0;
    model_report = 16'd0;
    model_status = 17'd0;

    // hold both resets from the first edge
    core_reset_start.push_back(1);
    core_reset_end.push_back(11);
    axi_reset_start.push_back(1);
    axi_reset_end.push_back(6);
    cycles(22);
    checks_on = 1'b1;

    test_initial_reset();
    test_srs();
    test_rpt_no_stall();
    test_rpt_stall();
    test_rpt_wait_order();
    test_register_walk();
    test_strobes();
    test_channel_orders();
    test_same_edge();
    test_both_phases();
    test_clear_phases();
    test_wrap();
    test_status();
    test_core_reset(30, 1'b1);
    test_core_reset(6, 1'b0);
    test_core_reset(4, 1'b0);
    test_axi_reset(5);
    test_axi_reset(4);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
