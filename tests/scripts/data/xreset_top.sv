// Small top with the tpmi ports and reset control outputs

module tpmi (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        srs_in_valid,
  input  logic        srs_in_sop,
  input  logic        srs_in_eop,
  input  logic [2:0]  srs_in_carrier,
  input  logic [3:0]  srs_in_user,
  input  logic [1:0]  srs_in_rxport,
  input  logic [31:0] srs_in_re,
  output logic        srs_out_valid,
  output logic        srs_out_sop,
  output logic        srs_out_eop,
  output logic [2:0]  srs_out_carrier,
  output logic [3:0]  srs_out_user,
  output logic [1:0]  srs_out_rxport,
  output logic [31:0] srs_out_re,
  input  logic        rpt_in_valid,
  input  logic [63:0] rpt_in_data,
  output logic        rpt_in_ready,
  output logic        rpt_out_valid,
  output logic [63:0] rpt_out_data,
  input  logic        rpt_out_ready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst;
  logic axi_rst;
  logic report_held;

  // register the resets
  always_ff @(posedge core_clk) core_rst <= !core_rst_n;
  always_ff @(posedge axi_clk) axi_rst <= !axi_rst_n;

  // pass the SRS stream and the report chain, one stage each
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      srs_out_valid <= 1'b0;
      rpt_in_ready <= 1'b0;
    end else begin
      srs_out_valid <= srs_in_valid;
      rpt_in_ready <= 1'b1;
    end
    srs_out_sop <= srs_in_sop;
    srs_out_eop <= srs_in_eop;
    srs_out_carrier <= srs_in_carrier;
    srs_out_user <= srs_in_user;
    srs_out_rxport <= srs_in_rxport;
    srs_out_re <= srs_in_re;
    rpt_out_data <= rpt_in_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) report_held <= 1'b0;
    else report_held <= rpt_in_valid || report_held && !rpt_out_ready;
  end
  assign rpt_out_valid = report_held;

  // answer every AXI request at once with zero data
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= 1'b1;
      s_axi_wready <= 1'b1;
      s_axi_arready <= 1'b1;
      s_axi_bvalid <= s_axi_awvalid && s_axi_awready || s_axi_bvalid && !s_axi_bready;
      s_axi_rvalid <= s_axi_arvalid && s_axi_arready || s_axi_rvalid && !s_axi_rready;
    end
  end
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = '0;
  assign scan_out = '0;

endmodule
