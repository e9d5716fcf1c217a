// Four-state reset bench

module x_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;
  localparam int MAX_SHOWN = 10;

  // clocks: axi_clk rises on every second core_clk rising edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  int core_edge = 0;

  initial begin
    forever begin
      #0.5;
      core_edge = core_edge + 1;
      core_clk = 1'b1;
      axi_clk = (core_edge % 2) == 0;
      #0.5;
      core_clk = 1'b0;
    end
  end

  // pins, X until driven
  logic core_rst_n;
  logic axi_rst_n;
  logic srs_in_valid;
  logic srs_in_sop;
  logic srs_in_eop;
  logic [2:0] srs_in_carrier;
  logic [3:0] srs_in_user;
  logic [1:0] srs_in_rxport;
  logic [31:0] srs_in_re;
  logic srs_out_valid;
  logic srs_out_sop;
  logic srs_out_eop;
  logic [2:0] srs_out_carrier;
  logic [3:0] srs_out_user;
  logic [1:0] srs_out_rxport;
  logic [31:0] srs_out_re;
  logic rpt_in_valid;
  logic [63:0] rpt_in_data;
  logic rpt_in_ready;
  logic rpt_out_valid;
  logic [63:0] rpt_out_data;
  logic rpt_out_ready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  tpmi dut (.*);

  // control outputs
  string names [16] = '{"srs_out_valid", "rpt_out_valid", "rpt_in_ready", "s_axi_awready", "s_axi_wready",
                        "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "scan_out[0]", "scan_out[1]",
                        "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  logic [15:0] controls;
  assign controls = {scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                     rpt_in_ready, rpt_out_valid, srs_out_valid};

  // watch the control outputs at every falling edge once watching starts
  bit watching = 1'b0;
  string phase = "power-up";
  int phase_cycles = 0;
  int phase_unknown = 0;
  int total_unknown = 0;
  int output_unknown [16] = '{default: 0};
  int shown = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      phase_cycles = phase_cycles + 1;
      for (int index = 0; index < 16; index++) begin
        if ($isunknown(controls[index])) begin
          phase_unknown = phase_unknown + 1;
          total_unknown = total_unknown + 1;
          output_unknown[index] = output_unknown[index] + 1;
          if (shown < MAX_SHOWN) begin
            $display("XCHECK unknown %s at core edge %0d (%s)", names[index], core_edge, phase);
            shown = shown + 1;
          end
        end
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic end_phase();
    $display("XCHECK phase %s cycles %0d unknown %0d", phase, phase_cycles, phase_unknown);
    phase_cycles = 0;
    phase_unknown = 0;
  endtask

  // data pins carry X whenever their valid is low
  task automatic data_unknown();
    srs_in_sop = 1'bx;
    srs_in_eop = 1'bx;
    srs_in_carrier = 'x;
    srs_in_user = 'x;
    srs_in_rxport = 'x;
    srs_in_re = 'x;
    rpt_in_data = 'x;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    scan_in = 'x;
  endtask

  task automatic core_controls(logic value);
    srs_in_valid = value;
    rpt_in_valid = value;
    rpt_out_ready = value;
  endtask

  task automatic axi_controls(logic value);
    s_axi_awvalid = value;
    s_axi_wvalid = value;
    s_axi_bready = value;
    s_axi_arvalid = value;
    s_axi_rready = value;
  endtask

  // step to the falling edge just before the next axi_clk rising edge
  task automatic axi_step();
    @(negedge core_clk);
    while (axi_clk) @(negedge core_clk);
  endtask

  // one AXI write, then one read of the same register
  task automatic axi_write_read(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [31:0] read_data;
    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    repeat (20) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      axi_step();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (response_taken) break;
    end
    if (!response_taken) $display("XCHECK note: no write response from address %h", address);
    axi_controls(1'b0);
    data_unknown();
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    repeat (20) begin
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      response_taken = s_axi_rvalid === 1'b1;
      read_data = s_axi_rdata;
      axi_step();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
      if (response_taken) break;
    end
    if (!response_taken) $display("XCHECK note: no read response from address %h", address);
    else $display("XCHECK read %h from address %h", read_data, address);
    axi_controls(1'b0);
    data_unknown();
  endtask

  // release a reset with every control input low
  initial begin
    $assertoff(0);
    scan_en = 1'b0;
    data_unknown();
    cycles(4);

    // both resets from power-up, control inputs unknown while they are held
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_controls(1'b0);
    axi_controls(1'b0);
    cycles(SETTLE_CYCLES);
    $asserton(0);
    phase = "after both resets";
    watching = 1'b1;
    cycles(WATCH_CYCLES);
    axi_write_read(12'h004, 32'h0000_0005);
    cycles(WATCH_CYCLES);
    end_phase();

    // core reset alone, its control inputs unknown from the edge after E
    phase = "core reset";
    core_rst_n = 1'b0;
    cycles(1);
    core_controls(1'bx);
    cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    core_controls(1'b0);
    cycles(WATCH_CYCLES);
    end_phase();

    // AXI reset alone. Its control inputs are unknown from axi_clk edge E+3,
    // because a transfer offered at E+1 or E+2 can still be accepted.
    phase = "axi reset";
    axi_step();
    axi_rst_n = 1'b0;
    cycles(6);
    axi_controls(1'bx);
    cycles(RESET_CYCLES);
    axi_rst_n = 1'b1;
    axi_controls(1'b0);
    cycles(WATCH_CYCLES);
    axi_write_read(12'h008, 32'h0000_0003);
    cycles(WATCH_CYCLES);
    end_phase();

    for (int index = 0; index < 16; index++) begin
      if (output_unknown[index] > 0) $display("XCHECK output %s unknown %0d", names[index], output_unknown[index]);
    end
    $display("XCHECK done, %0d unknown control samples", total_unknown);
    $finish;
  end

endmodule
