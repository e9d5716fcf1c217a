// Faience-TPMI top-level testbench

module tpmi_tb;

  // command words
  localparam logic [3:0] OP_INFO = 4'h0;
  localparam logic [3:0] OP_SRS = 4'h1;
  localparam logic [3:0] OP_IDLE = 4'h2;
  localparam logic [3:0] OP_ALIGN = 4'h3;
  localparam logic [3:0] OP_WAIT_REPORTS = 4'h4;
  localparam logic [3:0] OP_WAIT_AXI = 4'h5;
  localparam logic [3:0] OP_WRITE = 4'h6;
  localparam logic [3:0] OP_READ = 4'h7;
  localparam logic [3:0] OP_WRITE_READ = 4'h8;
  localparam logic [3:0] OP_SET = 4'h9;
  localparam logic [3:0] OP_UPSTREAM = 4'hA;
  localparam logic [3:0] OP_ORDER = 4'hB;
  localparam logic [3:0] OP_FIGURE = 4'hC;
  localparam logic [3:0] OP_PRINT = 4'hD;
  localparam logic [3:0] OP_END = 4'hF;

  localparam logic [11:0] INFO_MAGIC = 12'h7B5;

  // items of OP_SET
  localparam int SET_CORE_RESET = 0;
  localparam int SET_AXI_RESET = 1;
  localparam int SET_RPT_READY = 2;
  localparam int SET_BREADY = 3;
  localparam int SET_RREADY = 4;
  localparam int SET_QUIET = 5;

  // figures of OP_FIGURE
  localparam int FIGURE_GROUP_CYCLES = 0;
  localparam int FIGURE_USER_CYCLES = 1;
  localparam int FIGURE_LATENCY = 2;
  localparam int FIGURE_LOAD_START = 3;
  localparam int FIGURE_LOAD_END = 4;
  localparam int FIGURE_IDLE_START = 5;
  localparam int FIGURE_IDLE_END = 6;

  localparam int MAX_COMMANDS = 1 << 17;
  localparam int MAX_REPORTS = 4096;
  localparam int MAX_AXI = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int CHAIN_DEPTH = 6;
  localparam longint FAR = 64'sh3FFF_FFFF_FFFF_FFFF;

  // clocks
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  longint core_edge = 0;
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      update_flags();
      core_clk = 1'b1;
      axi_clk = (core_edge % 2) == 0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // design pins
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic srs_in_valid = 1'b0;
  logic srs_in_sop = 1'b0;
  logic srs_in_eop = 1'b0;
  logic [2:0] srs_in_carrier = '0;
  logic [3:0] srs_in_user = '0;
  logic [1:0] srs_in_rxport = '0;
  logic [31:0] srs_in_re = '0;
  logic srs_out_valid;
  logic srs_out_sop;
  logic srs_out_eop;
  logic [2:0] srs_out_carrier;
  logic [3:0] srs_out_user;
  logic [1:0] srs_out_rxport;
  logic [31:0] srs_out_re;
  logic rpt_in_valid = 1'b0;
  logic [63:0] rpt_in_data = '0;
  logic rpt_in_ready;
  logic rpt_out_valid;
  logic [63:0] rpt_out_data;
  logic rpt_out_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tpmi dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .srs_in_valid(srs_in_valid),
    .srs_in_sop(srs_in_sop),
    .srs_in_eop(srs_in_eop),
    .srs_in_carrier(srs_in_carrier),
    .srs_in_user(srs_in_user),
    .srs_in_rxport(srs_in_rxport),
    .srs_in_re(srs_in_re),
    .srs_out_valid(srs_out_valid),
    .srs_out_sop(srs_out_sop),
    .srs_out_eop(srs_out_eop),
    .srs_out_carrier(srs_out_carrier),
    .srs_out_user(srs_out_user),
    .srs_out_rxport(srs_out_rxport),
    .srs_out_re(srs_out_re),
    .rpt_in_valid(rpt_in_valid),
    .rpt_in_data(rpt_in_data),
    .rpt_in_ready(rpt_in_ready),
    .rpt_out_valid(rpt_out_valid),
    .rpt_out_data(rpt_out_data),
    .rpt_out_ready(rpt_out_ready),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  logic [63:0] commands [0:MAX_COMMANDS-1];
  logic [63:0] expected_words [0:MAX_REPORTS-1];
  int command_count = 0;
  int expected_count = 0;
  longint watchdog_cycles = 0;
  int error_count = 0;
  bit finished = 1'b0;
  bit quiet = 1'b0;
  bit verbose = 1'b0;

  // report a failed check, and stop once the errors pile up
  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("ERROR cycle %0d (%s): %s", core_edge, test_name, message);
    if (error_count >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s: %s", core_edge, test_name, message);
  endfunction

  // core reset edges, from the pin as each edge sampled it
  bit core_reset_history [0:7];
  longint core_reset_e = -FAR;
  longint core_reset_r = -FAR;
  bit core_reset_last = 1'b1;
  bit core_armed = 1'b0;
  longint core_armed_edge = FAR;

  // AXI reset edges, numbered in axi_clk edges
  longint axi_edge = 0;
  longint axi_reset_e = -FAR;
  longint axi_reset_r = -FAR;
  bit axi_reset_last = 1'b1;
  bit axi_armed = 1'b0;
  longint axi_armed_edge = FAR;

  // a word sampled from edge E+1 up to edge R+2 is neither used nor forwarded
  function automatic bit core_dropped(longint sample_edge);
    return sample_edge >= core_reset_e + 1 && sample_edge <= core_reset_r + 2;
  endfunction

  // outputs after edges E+3 up to R+2 are 0
  function automatic bit core_quiet(longint after_edge);
    return core_armed && after_edge >= core_reset_e + 3 && after_edge <= core_reset_r + 2;
  endfunction

  function automatic bit axi_quiet(longint after_edge);
    return axi_armed && after_edge >= axi_reset_e + 3 && after_edge <= axi_reset_r + 2;
  endfunction

  // SRS words by the edge that samples them: {re, rxport, user, carrier, eop, sop, valid}
  logic [43:0] srs_history [0:7];
  logic [42:0] srs_out_last = '0;
  longint srs_forwarded = 0;
  longint mark_edge = -1;

  // report chain
  int ready_chance = 256;
  bit ready_history [0:15];
  logic [63:0] upstream_queue_data [$];
  int upstream_queue_gap [$];
  bit upstream_queue_first [$];
  bit upstream_offer = 1'b0;
  logic [63:0] upstream_offer_data = '0;
  bit upstream_offer_first = 1'b0;
  longint upstream_offer_edge = 0;
  int upstream_gap = 0;
  bit upstream_gap_loaded = 1'b0;
  logic [63:0] flight_data [$];
  longint flight_edge [$];
  longint upstream_accepted = 0;
  longint upstream_delivered = 0;
  longint upstream_lost = 0;
  longint ready_run = 0;

  // snapshot of the chain pins before the coming edge
  bit before_in_valid = 1'b0;
  bit before_in_ready = 1'b0;
  logic [63:0] before_in_data = '0;
  bit before_out_valid = 1'b0;
  bit before_out_ready = 1'b0;
  logic [63:0] before_out_data = '0;

  // local reports
  logic [63:0] expected_by_user [16][$];
  longint local_received = 0;
  longint local_edge [0:MAX_REPORTS-1];
  logic [3:0] local_user [0:MAX_REPORTS-1];

  // AXI master: writes and reads in order, each channel on its own
  logic [11:0] write_addr [0:MAX_AXI-1];
  logic [31:0] write_data [0:MAX_AXI-1];
  logic [3:0] write_strb [0:MAX_AXI-1];
  int write_order [0:MAX_AXI-1];
  int write_delay [0:MAX_AXI-1];
  bit write_first [0:MAX_AXI-1];
  longint write_aw_edge [0:MAX_AXI-1];
  longint write_w_edge [0:MAX_AXI-1];
  int write_count = 0;
  int aw_next = 0;
  int w_next = 0;
  int b_next = 0;
  logic [11:0] read_addr [0:MAX_AXI-1];
  logic [31:0] read_expect [0:MAX_AXI-1];
  logic [31:0] read_after [0:MAX_AXI-1];
  logic [31:0] read_mask [0:MAX_AXI-1];
  bit read_first [0:MAX_AXI-1];
  int read_pair [0:MAX_AXI-1];
  longint read_ar_edge [0:MAX_AXI-1];
  int read_count = 0;
  int ar_next = 0;
  int r_next = 0;
  bit aw_on = 1'b0;
  bit w_on = 1'b0;
  bit ar_on = 1'b0;
  int bready_chance = 256;
  int rready_chance = 256;

  // snapshot of the AXI pins before the coming axi_clk edge
  bit before_axi_reset = 1'b0;
  bit before_awvalid = 1'b0;
  bit before_awready = 1'b0;
  bit before_wvalid = 1'b0;
  bit before_wready = 1'b0;
  bit before_bvalid = 1'b0;
  bit before_bready = 1'b0;
  logic [1:0] before_bresp = '0;
  bit before_arvalid = 1'b0;
  bit before_arready = 1'b0;
  bit before_rvalid = 1'b0;
  bit before_rready = 1'b0;
  logic [31:0] before_rdata = '0;
  logic [1:0] before_rresp = '0;

  function automatic bit chance(int value);
    return ($urandom % 256) < value;
  endfunction

  function automatic bit axi_idle();
    return aw_next == write_count && w_next == write_count && b_next == write_count
        && ar_next == read_count && r_next == read_count;
  endfunction

  function automatic bit upstream_idle();
    return upstream_queue_data.size() == 0 && !upstream_offer && flight_data.size() == 0;
  endfunction

  // SRS forwarding, three edges from pin to pin
  logic [43:0] srs_due = '0;
  bit srs_due_valid = 1'b0;
  bit core_quiet_now = 1'b0;
  bit axi_quiet_now = 1'b0;

  // set the flags that the assertions sample at the following negedge
  function automatic void update_flags();
    if (!core_armed && core_reset_e > -FAR && core_edge >= core_reset_e + 3) begin
      core_armed = 1'b1;
      core_armed_edge = core_edge;
    end
    if (!axi_armed && axi_reset_e > -FAR && core_edge / 2 >= axi_reset_e + 3) begin
      axi_armed = 1'b1;
      axi_armed_edge = core_edge / 2;
    end
    srs_due = srs_history[(core_edge - 2) & 7];
    srs_due_valid = core_armed && srs_due[0] && !core_dropped(core_edge - 2);
    core_quiet_now = core_quiet(core_edge);
    axi_quiet_now = axi_quiet(core_edge / 2);
  endfunction

  // check forwarded words
  assert property (@(negedge core_clk) srs_due_valid |-> srs_out_valid
                   && {srs_out_re, srs_out_rxport, srs_out_user, srs_out_carrier, srs_out_eop, srs_out_sop} == srs_due[43:1])
    else fail($sformatf("SRS word sampled at edge %0d is not on srs_out after edge %0d unchanged (want %h, see valid %b %h)",
                        core_edge - 2, core_edge, srs_due[43:1], srs_out_valid,
                        {srs_out_re, srs_out_rxport, srs_out_user, srs_out_carrier, srs_out_eop, srs_out_sop}));

  // check that no other word comes out
  assert property (@(negedge core_clk) core_armed && !srs_due_valid |-> !srs_out_valid)
    else fail($sformatf("srs_out_valid after edge %0d without a word sampled at edge %0d to forward", core_edge, core_edge - 2));

  // check the core reset window
  assert property (@(negedge core_clk) core_quiet_now |-> !srs_out_valid && !rpt_out_valid && !rpt_in_ready)
    else fail($sformatf("core reset E=%0d R=%0d: srs_out_valid %b rpt_out_valid %b rpt_in_ready %b after edge %0d",
                        core_reset_e, core_reset_r, srs_out_valid, rpt_out_valid, rpt_in_ready, core_edge));

  // check the AXI reset window
  assert property (@(negedge core_clk) axi_quiet_now |-> !s_axi_awready && !s_axi_wready && !s_axi_bvalid
                   && !s_axi_arready && !s_axi_rvalid)
    else fail($sformatf("AXI reset E=%0d R=%0d: ready or valid output set after axi edge %0d",
                        axi_reset_e, axi_reset_r, core_edge / 2));

  // core side, after each core_clk edge
  function automatic void observe_core();
    longint k;
    bit sampled;
    logic [63:0] word;
    logic [42:0] pins;
    longint accepted;
    int user;
    bit defined;
    k = core_edge;

    // follow the core reset
    sampled = core_reset_history[k & 7];
    if (core_reset_last && !sampled) begin
      core_reset_e = k;
      core_reset_r = FAR;
      note($sformatf("core_rst_n sampled low, E = %0d", k));
    end
    if (!core_reset_last && sampled) begin
      core_reset_r = k;
      note($sformatf("core_rst_n sampled high, R = %0d", k));
    end
    core_reset_last = sampled;
    if (!core_armed) return;

    // Take no handshake at edge E+3 of the first reset. The outputs are
    // defined only after that edge, so the pins it samples still hold the
    // start state.
    defined = k > core_armed_edge;

    // hold the data pins while srs_out_valid is 0
    pins = {srs_out_re, srs_out_rxport, srs_out_user, srs_out_carrier, srs_out_eop, srs_out_sop};
    if (srs_out_valid) srs_forwarded = srs_forwarded + 1;
    if (!srs_out_valid && !(k >= core_reset_e + 3 && k <= core_reset_r + 3)) begin
      assert (pins == srs_out_last)
        else fail($sformatf("srs_out data pins changed from %h to %h while srs_out_valid is 0", srs_out_last, pins));
    end
    srs_out_last = pins;

    // take words in from the west
    if (defined && before_in_valid && before_in_ready) begin
      assert (upstream_offer)
        else fail("rpt_in transfer without a word offered");
      flight_data.push_back(before_in_data);
      flight_edge.push_back(k);
      upstream_accepted = upstream_accepted + 1;
      if (upstream_offer_first) begin
        assert (k == upstream_offer_edge)
          else fail($sformatf("upstream word offered for edge %0d accepted at edge %0d", upstream_offer_edge, k));
        note($sformatf("upstream word accepted at edge %0d, R + %0d", k, k - core_reset_r));
      end
      upstream_offer = 1'b0;
      upstream_offer_first = 1'b0;
    end

    // words leaving to the east
    if (defined && before_out_valid && before_out_ready) begin
      word = before_out_data;
      if (word[63]) begin
        if (flight_data.size() == 0) begin
          fail($sformatf("upstream word %h leaves that was never accepted", word));
        end else begin
          accepted = flight_edge.pop_front();
          assert (word == flight_data[0])
            else fail($sformatf("upstream word %h leaves in place of %h (accepted at edge %0d)", word, flight_data[0], accepted));
          void'(flight_data.pop_front());
          assert (k >= accepted + 3)
            else fail($sformatf("upstream word accepted at edge %0d leaves at edge %0d, before 3 cycles", accepted, k));
          upstream_delivered = upstream_delivered + 1;
        end
      end else begin
        user = int'(word[6:3]);
        if (local_received < MAX_REPORTS) begin
          local_edge[local_received] = k;
          local_user[local_received] = word[6:3];
        end
        local_received = local_received + 1;
        if (expected_by_user[user].size() == 0) begin
          fail($sformatf("unexpected report %h for user %0d", word, user));
        end else begin
          assert (word == expected_by_user[user][0])
            else fail($sformatf("report mismatch for user %0d: got %h, expected %h", user, word, expected_by_user[user][0]));
          void'(expected_by_user[user].pop_front());
        end
        note($sformatf("report %0d: user %0d index %0d score %0d", local_received, user, word[19:14], word[38:20]));
      end
    end

    // an upstream word with a free chain leaves exactly 3 cycles after it was accepted
    if (flight_data.size() != 0 && flight_edge[0] + 3 == k && !(k >= core_reset_e && k <= core_reset_r + 4)) begin
      assert (!ready_window(flight_edge[0] - 3, k))
        else fail($sformatf("upstream word accepted at edge %0d did not leave at edge %0d with rpt_out_ready high",
                            flight_edge[0], k));
    end

    // a word on offer stays until it is taken
    if (before_out_valid && !before_out_ready && !(k >= core_reset_e + 3 && k <= core_reset_r + 3)) begin
      assert (rpt_out_valid && rpt_out_data == before_out_data)
        else fail($sformatf("rpt_out word %h withdrawn or changed without a transfer", before_out_data));
    end

    // bounded chain, and an empty chain with a free east side takes words
    assert (flight_data.size() <= CHAIN_DEPTH)
      else fail($sformatf("%0d upstream words accepted and not delivered, more than the chain holds", flight_data.size()));
    if (ready_history[k & 15]) ready_run = ready_run + 1;
    else ready_run = 0;
    if (flight_data.size() == 0 && ready_run >= 8 && !core_quiet(k) && k > core_reset_r + 3) begin
      assert (rpt_in_ready)
        else fail("rpt_in_ready low with an empty chain and rpt_out_ready high for 8 cycles");
    end

    // lose what the chain held at edge E+3
    if (k == core_reset_e + 3) begin
      if (flight_data.size() != 0) note($sformatf("%0d upstream words lost in the core reset", flight_data.size()));
      upstream_lost = upstream_lost + flight_data.size() + (upstream_offer ? 1 : 0) + upstream_queue_data.size();
      flight_data.delete();
      flight_edge.delete();
      upstream_offer = 1'b0;
      upstream_offer_first = 1'b0;
      upstream_queue_data.delete();
      upstream_queue_gap.delete();
      upstream_queue_first.delete();
      upstream_gap_loaded = 1'b0;
    end
  endfunction

  function automatic bit ready_window(longint first, longint last);
    for (longint edge_number = first; edge_number <= last; edge_number++) begin
      if (!ready_history[edge_number & 15]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // AXI side, after each axi_clk edge
  function automatic void observe_axi();
    longint m;
    bit sampled;
    longint write_edge;
    bit defined;
    m = axi_edge;

    // follow the AXI reset
    sampled = before_axi_reset;
    if (axi_reset_last && !sampled) begin
      axi_reset_e = m;
      axi_reset_r = FAR;
      note($sformatf("axi_rst_n sampled low, E = %0d (axi edges)", m));
    end
    if (!axi_reset_last && sampled) begin
      axi_reset_r = m;
      note($sformatf("axi_rst_n sampled high, R = %0d (axi edges)", m));
    end
    axi_reset_last = sampled;
    if (!axi_armed) return;

    // take no handshake at axi edge E+3 of the first reset, for the same reason
    defined = m > axi_armed_edge;

    // address and data handshakes
    if (defined && before_awvalid && before_awready) begin
      if (verbose) note($sformatf("axi edge %0d: write address %h", m, write_addr[aw_next]));
      write_aw_edge[aw_next] = m;
      if (write_first[aw_next]) begin
        assert (m == axi_reset_r + 4)
          else fail($sformatf("first write address after the AXI reset taken at axi edge %0d, R + %0d", m, m - axi_reset_r));
        note($sformatf("first write address taken at axi edge R + %0d", m - axi_reset_r));
      end
      aw_next = aw_next + 1;
      aw_on = 1'b0;
    end
    if (defined && before_wvalid && before_wready) begin
      if (verbose) note($sformatf("axi edge %0d: write data %h strobe %b", m, write_data[w_next], write_strb[w_next]));
      write_w_edge[w_next] = m;
      if (write_first[w_next]) begin
        assert (m == axi_reset_r + 4)
          else fail($sformatf("first write data after the AXI reset taken at axi edge %0d, R + %0d", m, m - axi_reset_r));
      end
      w_next = w_next + 1;
      w_on = 1'b0;
    end
    if (defined && before_arvalid && before_arready) begin
      if (verbose) note($sformatf("axi edge %0d: read address %h", m, read_addr[ar_next]));
      read_ar_edge[ar_next] = m;
      if (read_first[ar_next]) begin
        assert (m == axi_reset_r + 4)
          else fail($sformatf("first read address after the AXI reset taken at axi edge %0d, R + %0d", m, m - axi_reset_r));
        note($sformatf("first read address taken at axi edge R + %0d", m - axi_reset_r));
      end
      ar_next = ar_next + 1;
      ar_on = 1'b0;
    end

    // write responses
    if (defined && before_bvalid && before_bready) begin
      if (verbose) note($sformatf("axi edge %0d: write response %b", m, before_bresp));
      if (b_next >= aw_next || b_next >= w_next) begin
        fail("write response without a write taken");
      end else begin
        assert (write_aw_edge[b_next] < m && write_w_edge[b_next] < m)
          else fail($sformatf("write response at axi edge %0d before both handshakes", m));
        assert (before_bresp == 2'b00)
          else fail($sformatf("write to %h answered %b, not OKAY", write_addr[b_next], before_bresp));
        b_next = b_next + 1;
      end
    end

    // read responses
    if (defined && before_rvalid && before_rready) begin
      if (verbose) note($sformatf("axi edge %0d: read data %h", m, before_rdata));
      if (r_next >= ar_next) begin
        fail("read response without a read taken");
      end else begin
        assert (before_rresp == 2'b00)
          else fail($sformatf("read of %h answered %b, not OKAY", read_addr[r_next], before_rresp));
        if (read_pair[r_next] >= 0) begin
          write_edge = write_aw_edge[read_pair[r_next]] > write_w_edge[read_pair[r_next]]
                     ? write_aw_edge[read_pair[r_next]] : write_w_edge[read_pair[r_next]];
          if (read_ar_edge[r_next] <= write_edge) begin
            assert (before_rdata == read_expect[r_next])
              else fail($sformatf("read of %h at the edge of its write returned %h, expected the old value %h",
                                  read_addr[r_next], before_rdata, read_expect[r_next]));
            note($sformatf("write and read of %h at axi edge %0d, read %h", read_addr[r_next], write_edge, before_rdata));
          end else begin
            assert (before_rdata == read_expect[r_next] || before_rdata == read_after[r_next])
              else fail($sformatf("read of %h after its write returned %h, expected %h or %h",
                                  read_addr[r_next], before_rdata, read_expect[r_next], read_after[r_next]));
            note($sformatf("read of %h taken after its write (axi edges %0d, %0d)", read_addr[r_next],
                           read_ar_edge[r_next], write_edge));
          end
        end else begin
          assert ((before_rdata & read_mask[r_next]) == (read_expect[r_next] & read_mask[r_next]))
            else fail($sformatf("read of %h returned %h, expected %h (mask %h)", read_addr[r_next], before_rdata,
                                read_expect[r_next], read_mask[r_next]));
        end
        r_next = r_next + 1;
      end
    end

    // a response on offer stays until it is taken
    if (before_bvalid && !before_bready && !axi_quiet(m)) begin
      assert (s_axi_bvalid && s_axi_bresp == before_bresp)
        else fail("write response withdrawn or changed before bready");
    end
    if (before_rvalid && !before_rready && !axi_quiet(m)) begin
      assert (s_axi_rvalid && s_axi_rdata == before_rdata && s_axi_rresp == before_rresp)
        else fail("read response withdrawn or changed before rready");
    end

    // lose every transfer that was not answered by edge E+3
    if (m == axi_reset_e + 3) begin
      if (!axi_idle()) note("AXI transfers lost in the AXI reset");
      aw_next = write_count;
      w_next = write_count;
      b_next = write_count;
      ar_next = read_count;
      r_next = read_count;
      aw_on = 1'b0;
      w_on = 1'b0;
      ar_on = 1'b0;
    end
  endfunction

  // AXI pins for the coming axi_clk edge
  function automatic void drive_axi();
    bit allowed;
    allowed = axi_rst_n && axi_reset_last;

    if (allowed && !aw_on && aw_next < write_count) begin
      if (write_order[aw_next] != 2) aw_on = 1'b1;
      else if (w_next > aw_next && axi_edge >= write_w_edge[aw_next] + write_delay[aw_next]) aw_on = 1'b1;
    end
    if (allowed && !w_on && w_next < write_count) begin
      if (write_order[w_next] != 1) w_on = 1'b1;
      else if (aw_next > w_next && axi_edge >= write_aw_edge[w_next] + write_delay[w_next]) w_on = 1'b1;
    end
    if (allowed && !ar_on && ar_next < read_count) ar_on = 1'b1;
    if (!allowed) begin
      aw_on = 1'b0;
      w_on = 1'b0;
      ar_on = 1'b0;
    end

    // idle address and data pins carry noise unless the run keeps them quiet
    s_axi_awvalid = aw_on;
    if (aw_on) s_axi_awaddr = write_addr[aw_next];
    else if (!quiet) s_axi_awaddr = 12'($urandom);
    s_axi_wvalid = w_on;
    if (w_on) s_axi_wdata = write_data[w_next];
    else if (!quiet) s_axi_wdata = $urandom;
    if (w_on) s_axi_wstrb = write_strb[w_next];
    else if (!quiet) s_axi_wstrb = 4'($urandom);
    s_axi_arvalid = ar_on;
    if (ar_on) s_axi_araddr = read_addr[ar_next];
    else if (!quiet) s_axi_araddr = 12'($urandom);
    s_axi_bready = chance(bready_chance);
    s_axi_rready = chance(rready_chance);
  endfunction

  // report chain pins for the coming core_clk edge
  function automatic void drive_chain();
    bit neighbour_in_reset;
    bit ready;
    neighbour_in_reset = core_reset_e > -FAR && core_edge >= core_reset_e + 3 && core_edge < core_reset_r + 3;

    if (!upstream_offer && !neighbour_in_reset && upstream_queue_data.size() != 0) begin
      if (!upstream_gap_loaded) begin
        upstream_gap = upstream_queue_gap[0];
        upstream_gap_loaded = 1'b1;
      end
      if (upstream_gap > 0) begin
        upstream_gap = upstream_gap - 1;
      end else begin
        upstream_offer = 1'b1;
        upstream_offer_data = upstream_queue_data.pop_front();
        upstream_offer_first = upstream_queue_first.pop_front();
        void'(upstream_queue_gap.pop_front());
        upstream_offer_edge = core_edge + 1;
        upstream_gap_loaded = 1'b0;
      end
    end

    rpt_in_valid = upstream_offer;
    if (upstream_offer) rpt_in_data = upstream_offer_data;
    else if (!quiet) rpt_in_data = {$urandom, $urandom};
    ready = chance(ready_chance);
    rpt_out_ready = ready;
    ready_history[(core_edge + 1) & 15] = ready;
  endfunction

  // one core_clk cycle with the SRS word given
  task automatic cycle(logic [43:0] word, bit mark);
    logic [43:0] driven;
    driven = word;
    if (!word[0] && quiet) driven = {srs_in_re, srs_in_rxport, srs_in_user, srs_in_carrier, srs_in_eop, srs_in_sop, 1'b0};
    else if (!word[0]) driven = {$urandom, 12'($urandom)} & 44'hFFF_FFFF_FFFE;
    srs_in_valid = driven[0];
    srs_in_sop = driven[1];
    srs_in_eop = driven[2];
    srs_in_carrier = driven[5:3];
    srs_in_user = driven[9:6];
    srs_in_rxport = driven[11:10];
    srs_in_re = driven[43:12];
    srs_history[(core_edge + 1) & 7] = driven;
    core_reset_history[(core_edge + 1) & 7] = core_rst_n;
    if (mark) mark_edge = core_edge + 1;
    if (!quiet) scan_in = 8'($urandom);

    drive_chain();
    if (core_edge % 2 == 0) drive_axi();

    // let the drives settle, then take the pins that the coming edge samples
    #(period_ns / 4.0);
    before_in_valid = rpt_in_valid;
    before_in_ready = rpt_in_ready;
    before_in_data = rpt_in_data;
    before_out_valid = rpt_out_valid;
    before_out_ready = rpt_out_ready;
    before_out_data = rpt_out_data;
    if (core_edge % 2 == 1) begin
      before_axi_reset = axi_rst_n;
      before_awvalid = s_axi_awvalid;
      before_awready = s_axi_awready;
      before_wvalid = s_axi_wvalid;
      before_wready = s_axi_wready;
      before_bvalid = s_axi_bvalid;
      before_bready = s_axi_bready;
      before_bresp = s_axi_bresp;
      before_arvalid = s_axi_arvalid;
      before_arready = s_axi_arready;
      before_rvalid = s_axi_rvalid;
      before_rready = s_axi_rready;
      before_rdata = s_axi_rdata;
      before_rresp = s_axi_rresp;
    end

    @(posedge core_clk);
    @(negedge core_clk);
    observe_core();
    if (core_edge % 2 == 0) begin
      axi_edge = core_edge / 2;
      observe_axi();
    end
    if (watchdog_cycles > 0 && core_edge > watchdog_cycles && !finished) begin
      finished = 1'b1;
      $display("ERROR cycle %0d (%s): watchdog, the run took more than %0d cycles", core_edge, test_name, watchdog_cycles);
      $display("BENCH FAIL: watchdog in %s", test_name);
      $finish;
    end
  endtask

  task automatic idle_cycle();
    cycle(44'd0, 1'b0);
  endtask

  // wait for all AXI transfers to finish
  task automatic wait_axi(longint timeout);
    longint start;
    start = core_edge;
    while (!axi_idle()) begin
      if (core_edge - start > timeout) begin
        fail($sformatf("AXI transfers not done after %0d cycles (aw %0d w %0d b %0d of %0d, ar %0d r %0d of %0d)", timeout,
                       aw_next, w_next, b_next, write_count, ar_next, r_next, read_count));
        return;
      end
      idle_cycle();
    end
  endtask

  function automatic void add_write(logic [63:0] command, bit first);
    if (write_count >= MAX_AXI) begin
      fail("too many AXI writes in one run");
      return;
    end
    write_addr[write_count] = command[43:32];
    write_data[write_count] = command[31:0];
    write_strb[write_count] = command[47:44];
    write_order[write_count] = int'(command[49:48]);
    write_delay[write_count] = int'(command[53:50]);
    write_first[write_count] = first;
    write_aw_edge[write_count] = FAR;
    write_w_edge[write_count] = FAR;
    write_count = write_count + 1;
  endfunction

  function automatic void add_read(logic [11:0] addr, logic [31:0] expect_value, logic [31:0] after, logic [31:0] mask,
                                   bit first, int pair);
    if (read_count >= MAX_AXI) begin
      fail("too many AXI reads in one run");
      return;
    end
    read_addr[read_count] = addr;
    read_expect[read_count] = expect_value;
    read_after[read_count] = after;
    read_mask[read_count] = mask;
    read_first[read_count] = first;
    read_pair[read_count] = pair;
    read_ar_edge[read_count] = FAR;
    read_count = read_count + 1;
  endfunction

  // print a figure and hold it to its limit, if it has one
  function automatic void check_figure(string name, longint value, longint limit);
    $display("FIGURE %s %0d", name, value);
    if (limit > 0 && value > limit) fail($sformatf("%s of %0d cycles is over its limit of %0d", name, value, limit));
  endfunction

  function automatic longint largest_interval(int first, int count);
    longint largest;
    largest = 0;
    for (int index = first + 1; index < first + count; index++) begin
      if (local_edge[index] - local_edge[index - 1] > largest) largest = local_edge[index] - local_edge[index - 1];
    end
    return largest;
  endfunction

  // run the command list
  task automatic run_commands();
    int pc;
    logic [63:0] command;
    logic [63:0] second;
    longint start;
    longint timeout;
    longint count;
    string text;
    bit done;
    pc = 1;
    done = 1'b0;
    while (!done && !finished) begin
      if (pc >= command_count) begin
        fail("command list ends without an end command");
        return;
      end
      command = commands[pc];
      second = (pc + 1 < MAX_COMMANDS) ? commands[pc + 1] : 64'd0;
      pc = pc + 1;
      case (command[63:60])
        OP_SRS: begin
          cycle(command[43:0], command[59]);
        end
        OP_IDLE: begin
          for (longint index = 0; index < longint'(command[31:0]); index++) idle_cycle();
        end
        OP_ALIGN: begin
          while (((core_edge + 1) % 2) != longint'(command[0])) idle_cycle();
        end
        OP_WAIT_REPORTS: begin
          start = core_edge;
          count = longint'(command[15:0]);
          timeout = longint'(command[47:16]);
          while (local_received < count || (command[48] && !upstream_idle())) begin
            if (core_edge - start > timeout) begin
              fail($sformatf("%0d reports after %0d cycles, expected %0d (upstream words in the chain: %0d)",
                             local_received, timeout, count, flight_data.size()));
              break;
            end
            idle_cycle();
          end
          note($sformatf("%0d reports so far, waited %0d cycles", local_received, core_edge - start));
        end
        OP_WAIT_AXI: begin
          wait_axi(longint'(command[31:0]));
        end
        OP_WRITE: begin
          add_write(command, command[54]);
        end
        OP_READ: begin
          add_read(command[43:32], command[31:0], command[31:0], second[31:0], command[54], -1);
          pc = pc + 1;
        end
        OP_WRITE_READ: begin
          wait_axi(1000);
          add_write({command[63:50], 2'd0, command[47:0]}, 1'b0);
          add_read(command[43:32], second[31:0], second[63:32], 32'hFFFF_FFFF, 1'b0, write_count - 1);
          pc = pc + 1;
        end
        OP_SET: begin
          case (int'(command[59:56]))
            SET_CORE_RESET: core_rst_n = command[0];
            SET_AXI_RESET: axi_rst_n = command[0];
            SET_RPT_READY: ready_chance = int'(command[8:0]);
            SET_BREADY: bready_chance = int'(command[8:0]);
            SET_RREADY: rready_chance = int'(command[8:0]);
            SET_QUIET: quiet = command[0];
            default: fail($sformatf("unknown setting in command %h", command));
          endcase
        end
        OP_UPSTREAM: begin
          upstream_queue_data.push_back(second);
          upstream_queue_gap.push_back(int'(command[15:0]));
          upstream_queue_first.push_back(command[16]);
          pc = pc + 1;
        end
        OP_ORDER: begin
          for (int index = 0; index < int'(command[20:16]); index++) begin
            count = longint'(command[15:0]) + index;
            if (count >= local_received) begin
              fail($sformatf("order check: report %0d has not arrived", count));
            end else begin
              assert (local_user[count] == second[4*index +: 4])
                else fail($sformatf("report %0d is from user %0d, expected user %0d (lowest queued user first)", count,
                                    local_user[count], second[4*index +: 4]));
            end
          end
          pc = pc + 1;
        end
        OP_FIGURE: begin
          case (int'(command[3:0]))
            FIGURE_GROUP_CYCLES: check_figure("group_cycles", largest_interval(int'(command[23:8]), int'(command[39:24])),
                                              longint'(command[59:40]));
            FIGURE_USER_CYCLES: check_figure("user_cycles", largest_interval(int'(command[23:8]), int'(command[39:24])),
                                             longint'(command[59:40]));
            FIGURE_LATENCY: begin
              count = longint'(command[23:8]);
              if (mark_edge < 0 || count >= local_received) fail("latency figure without its report");
              else check_figure("report_latency_cycles", local_edge[count] - mark_edge, longint'(command[59:40]));
            end
            FIGURE_LOAD_START: $display("FIGURE load_start_ns %0d", longint'($realtime));
            FIGURE_LOAD_END: $display("FIGURE load_end_ns %0d", longint'($realtime));
            FIGURE_IDLE_START: $display("FIGURE idle_start_ns %0d", longint'($realtime));
            FIGURE_IDLE_END: $display("FIGURE idle_end_ns %0d", longint'($realtime));
            default: fail($sformatf("unknown figure in command %h", command));
          endcase
        end
        OP_PRINT: begin
          text = "";
          for (int index = 0; index < int'(command[7:0]); index++) begin
            for (int place = 7; place >= 0; place--) begin
              if (commands[pc + index][8*place +: 8] != 8'd0) text = $sformatf("%s%c", text, commands[pc + index][8*place +: 8]);
            end
          end
          pc = pc + int'(command[7:0]);
          note(text);
        end
        OP_END: begin
          done = 1'b1;
        end
        default: begin
          fail($sformatf("unknown command %h at line %0d", command, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // load the run, drive it and judge it
  initial begin
    logic [63:0] info;
    int missing;
    for (int index = 0; index < MAX_COMMANDS; index++) commands[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int index = 0; index < MAX_REPORTS; index++) expected_words[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int index = 0; index < 8; index++) begin
      srs_history[index] = '0;
      core_reset_history[index] = 1'b0;
    end
    for (int index = 0; index < 16; index++) ready_history[index] = 1'b0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".cmd"}, commands);
    $readmemh({"tests/cases/", test_name, ".rpt"}, expected_words);

    // check the files
    info = commands[0];
    if (info[63:60] != OP_INFO || info[59:48] != INFO_MAGIC) begin
      $display("ERROR: tests/cases/%s.cmd is missing or has no header", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    command_count = 0;
    while (command_count < MAX_COMMANDS && commands[command_count] != 64'hFFFF_FFFF_FFFF_FFFF) command_count++;
    while (expected_count < MAX_REPORTS && expected_words[expected_count] != 64'hFFFF_FFFF_FFFF_FFFF) expected_count++;
    if (expected_count != int'(info[47:32])) begin
      $display("ERROR: tests/cases/%s.rpt holds %0d reports, the header says %0d", test_name, expected_count, info[47:32]);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_cycles = longint'(info[31:0]);
    for (int index = 0; index < expected_count; index++) expected_by_user[expected_words[index][6:3]].push_back(expected_words[index]);
    $display("tpmi_tb: run %s, %0d commands, %0d expected reports, core_clk %0.3f ns", test_name, command_count, expected_count,
             period_ns);

    run_commands();

    // drain and judge
    if (!finished) begin
      wait_axi(2000);
      for (int index = 0; index < 64; index++) idle_cycle();
      missing = 0;
      for (int user = 0; user < 16; user++) begin
        if (expected_by_user[user].size() != 0) begin
          fail($sformatf("%0d reports of user %0d missing, first %h", expected_by_user[user].size(), user,
                         expected_by_user[user][0]));
          missing = missing + expected_by_user[user].size();
        end
      end
      if (flight_data.size() != 0 || upstream_queue_data.size() != 0 || upstream_offer)
        fail($sformatf("%0d upstream words not delivered", flight_data.size() + upstream_queue_data.size()));
      $display("tpmi_tb: %s: %0d cycles, %0d reports of %0d, %0d upstream words accepted and %0d delivered (%0d lost in resets), %0d SRS words forwarded, %0d AXI writes, %0d reads",
               test_name, core_edge, local_received, expected_count, upstream_accepted, upstream_delivered, upstream_lost, srs_forwarded,
               write_count, read_count);
      finished = 1'b1;
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
      $finish;
    end
  end

  // stop a run whose clock stops counting
  initial begin
    wait (watchdog_cycles > 0);
    #(period_ns * (watchdog_cycles + 10000));
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR: watchdog, no end after %0d cycles of simulated time", watchdog_cycles + 10000);
      $display("BENCH FAIL: watchdog in %s", test_name);
      $finish;
    end
  end

endmodule
