// AXI4-Lite slave and register file

module tpmi_regs
  import tpmi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [11:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [11:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,
  input  logic [15:0]             run_drop_count,
  input  logic [15:0]             occ_drop_count,
  input  logic [15:0]             report_count,
  input  logic [16:0]             status,
  output logic                    clear,
  output logic [2:0]              cfg_carrier,
  output logic [N_USERS-1:0]      cfg_user_en,
  output logic [N_USERS*11-1:0]   cfg_zc_root,
  output logic [N_USERS*11-1:0]   cfg_zc_len,
  output logic [N_USERS*24-1:0]   cfg_zc_recip,
  output logic [N_USERS*4-1:0]    cfg_ncs,
  output logic [N_USERS-1:0]      cfg_comb4,
  output logic [N_USERS*4-1:0]    cfg_groups_m1,
  output logic [N_USERS*8-1:0]    cfg_res_per_group,
  output logic [N_USERS*24-1:0]   cfg_noise,
  output logic [N_USERS*2-1:0]    cfg_coherence
);

  localparam logic [31:0] ID_VALUE = 32'h5450_4D49;

  // word addresses of the common registers
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] USER_EN_WORD = 10'h002;
  localparam logic [9:0] CLEAR_WORD = 10'h003;
  localparam logic [9:0] RUN_DROPS_WORD = 10'h004;
  localparam logic [9:0] OCC_DROPS_WORD = 10'h005;
  localparam logic [9:0] REPORTS_WORD = 10'h006;
  localparam logic [9:0] STATUS_WORD = 10'h007;

  // offsets within a user's block
  localparam logic [2:0] ZC_OFFSET = 3'd0;
  localparam logic [2:0] ZC_RECIP_OFFSET = 3'd1;
  localparam logic [2:0] SHAPE_OFFSET = 3'd2;
  localparam logic [2:0] NOISE_OFFSET = 3'd3;
  localparam logic [2:0] MODE_OFFSET = 3'd4;

  logic        rst_tap;
  logic        rst_tap_q;
  logic        write_enable;
  logic        write_clk;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        commit;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_valid_next;
  logic        r_valid_next;

  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_user_space;
  logic [3:0]  write_user;
  logic [2:0]  write_offset;

  logic [9:0]  read_word;
  logic        read_user_space;
  logic [3:0]  read_user;
  logic [2:0]  read_offset;
  logic [31:0] read_value;
  logic [15:0] run_drop_view;
  logic [15:0] occ_drop_view;
  logic [15:0] report_view;
  logic [16:0] status_view;

  logic [2:0]         carrier;
  logic [N_USERS-1:0] user_en;
  logic [10:0]        zc_root [N_USERS];
  logic [10:0]        zc_len [N_USERS];
  logic [23:0]        zc_recip [N_USERS];
  logic [3:0]         ncs [N_USERS];
  logic               comb4 [N_USERS];
  logic [3:0]         groups_m1 [N_USERS];
  logic [7:0]         res_per_group [N_USERS];
  logic [23:0]        noise [N_USERS];
  logic [1:0]         coherence [N_USERS];

  // tap the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
    rst_tap_q <= rst_tap;
  end

  // handshakes
  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign ar_accept = s_axi_arvalid & s_axi_arready;

  // write once address and data are both held
  assign commit = aw_full & w_full;
  assign aw_full_next = !commit & (aw_full | aw_accept);
  assign w_full_next = !commit & (w_full | w_accept);
  assign b_valid_next = commit | (s_axi_bvalid & !s_axi_bready);

  // answer a read one cycle after its address
  assign r_valid_next = ar_full | (s_axi_rvalid & !s_axi_rready);

  // slave control
  // These registers stay on the ungated clock, because a request can arrive at
  // any edge and the write gate opens only from registered state.
  always_ff @(posedge clk) begin
    if (rst_tap) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      clear <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_accept;
      s_axi_awready <= !aw_full_next & !b_valid_next;
      s_axi_wready <= !w_full_next & !b_valid_next;
      s_axi_bvalid <= b_valid_next;
      s_axi_arready <= !ar_accept & !r_valid_next;
      s_axi_rvalid <= r_valid_next;
      clear <= commit & (write_word == CLEAR_WORD) & write_strb[0] & write_data[0];
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // hold the write address and data
  always_ff @(posedge clk) begin
    if (aw_accept)
      write_word <= s_axi_awaddr[11:2];
  end

  always_ff @(posedge clk) begin
    if (w_accept) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  // hold the read address and take the core levels with it
  // Sampling the core_clk levels here keeps the read multiplexer on a full
  // axi_clk cycle instead of the one core_clk cycle after an odd edge.
  always_ff @(posedge clk) begin
    if (ar_accept) begin
      read_word <= s_axi_araddr[11:2];
      run_drop_view <= run_drop_count;
      occ_drop_view <= occ_drop_count;
      report_view <= report_count;
      status_view <= status;
    end
  end

  // decode the write
  assign write_user_space = (write_word[9:8] == 2'b00) & (write_word[7] ^ write_word[6]);
  assign write_user = {!write_word[6], write_word[5:3]};
  assign write_offset = write_word[2:0];

  // open the write path for a write and around reset
  assign write_enable = commit | rst_tap | rst_tap_q;

  tpmi_clkgate u_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  // common registers
  always_ff @(posedge write_clk) begin
    if (rst_tap) begin
      carrier <= 3'd0;
      user_en <= '0;
    end else if (commit) begin
      if (write_word == CTRL_WORD && write_strb[0])
        carrier <= write_data[2:0];
      if (write_word == USER_EN_WORD && write_strb[0])
        user_en[7:0] <= write_data[7:0];
      if (write_word == USER_EN_WORD && write_strb[1])
        user_en[15:8] <= write_data[15:8];
    end
  end

  // user registers, one byte lane at a time
  always_ff @(posedge write_clk) begin
    for (int u = 0; u < N_USERS; u++) begin
      if (rst_tap) begin
        zc_root[u] <= 11'd0;
        zc_len[u] <= 11'd0;
        zc_recip[u] <= 24'd0;
        ncs[u] <= 4'd0;
        comb4[u] <= 1'b0;
        groups_m1[u] <= 4'd0;
        res_per_group[u] <= 8'd0;
        noise[u] <= 24'd0;
        coherence[u] <= 2'd0;
      end else if (commit && write_user_space && write_user == 4'(u)) begin
        if (write_offset == ZC_OFFSET && write_strb[0])
          zc_root[u][7:0] <= write_data[7:0];
        if (write_offset == ZC_OFFSET && write_strb[1])
          zc_root[u][10:8] <= write_data[10:8];
        if (write_offset == ZC_OFFSET && write_strb[2])
          zc_len[u][7:0] <= write_data[23:16];
        if (write_offset == ZC_OFFSET && write_strb[3])
          zc_len[u][10:8] <= write_data[26:24];
        if (write_offset == ZC_RECIP_OFFSET && write_strb[0])
          zc_recip[u][7:0] <= write_data[7:0];
        if (write_offset == ZC_RECIP_OFFSET && write_strb[1])
          zc_recip[u][15:8] <= write_data[15:8];
        if (write_offset == ZC_RECIP_OFFSET && write_strb[2])
          zc_recip[u][23:16] <= write_data[23:16];
        if (write_offset == SHAPE_OFFSET && write_strb[0])
          ncs[u] <= write_data[3:0];
        if (write_offset == SHAPE_OFFSET && write_strb[1])
          comb4[u] <= write_data[8];
        if (write_offset == SHAPE_OFFSET && write_strb[2])
          groups_m1[u] <= write_data[19:16];
        if (write_offset == SHAPE_OFFSET && write_strb[3])
          res_per_group[u] <= write_data[31:24];
        if (write_offset == NOISE_OFFSET && write_strb[0])
          noise[u][7:0] <= write_data[7:0];
        if (write_offset == NOISE_OFFSET && write_strb[1])
          noise[u][15:8] <= write_data[15:8];
        if (write_offset == NOISE_OFFSET && write_strb[2])
          noise[u][23:16] <= write_data[23:16];
        if (write_offset == MODE_OFFSET && write_strb[0])
          coherence[u] <= write_data[1:0];
      end
    end
  end

  // drive the configuration to the core
  assign cfg_carrier = carrier;
  assign cfg_user_en = user_en;

  for (genvar u = 0; u < N_USERS; u++) begin : g_user
    assign cfg_zc_root[u*11 +: 11] = zc_root[u];
    assign cfg_zc_len[u*11 +: 11] = zc_len[u];
    assign cfg_zc_recip[u*24 +: 24] = zc_recip[u];
    assign cfg_ncs[u*4 +: 4] = ncs[u];
    assign cfg_comb4[u] = comb4[u];
    assign cfg_groups_m1[u*4 +: 4] = groups_m1[u];
    assign cfg_res_per_group[u*8 +: 8] = res_per_group[u];
    assign cfg_noise[u*24 +: 24] = noise[u];
    assign cfg_coherence[u*2 +: 2] = coherence[u];
  end

  // decode the read
  assign read_user_space = (read_word[9:8] == 2'b00) & (read_word[7] ^ read_word[6]);
  assign read_user = {!read_word[6], read_word[5:3]};
  assign read_offset = read_word[2:0];

  // select the read word, zero where nothing is mapped
  always_comb begin
    read_value = 32'd0;
    if (read_user_space) begin
      case (read_offset)
        ZC_OFFSET: read_value = {5'd0, zc_len[read_user], 5'd0, zc_root[read_user]};
        ZC_RECIP_OFFSET: read_value = {8'd0, zc_recip[read_user]};
        SHAPE_OFFSET: read_value = {res_per_group[read_user], 4'd0, groups_m1[read_user], 7'd0, comb4[read_user], 4'd0, ncs[read_user]};
        NOISE_OFFSET: read_value = {8'd0, noise[read_user]};
        MODE_OFFSET: read_value = {30'd0, coherence[read_user]};
        default: read_value = 32'd0;
      endcase
    end else begin
      case (read_word)
        ID_WORD: read_value = ID_VALUE;
        CTRL_WORD: read_value = {29'd0, carrier};
        USER_EN_WORD: read_value = {16'd0, user_en};
        RUN_DROPS_WORD: read_value = {16'd0, run_drop_view};
        OCC_DROPS_WORD: read_value = {16'd0, occ_drop_view};
        REPORTS_WORD: read_value = {16'd0, report_view};
        STATUS_WORD: read_value = {15'd0, status_view};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ar_full)
      s_axi_rdata <= read_value;
  end

endmodule
