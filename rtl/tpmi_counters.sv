// Core event counters and status

module tpmi_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  run_drops,
  input  logic [1:0]  occ_drops,
  input  logic        report_event,
  input  logic        status_busy,
  input  logic [15:0] busy_users,
  input  logic        clear,
  output logic [15:0] run_drop_count,
  output logic [15:0] occ_drop_count,
  output logic [15:0] report_count,
  output logic [16:0] status
);

  logic       rst_tap;
  logic [1:0] run_drops_q;
  logic [1:0] occ_drops_q;
  logic       report_event_q;
  logic       clear_sample;
  logic       clear_prev;
  logic       clear_pulse;

  // tap the reset
  always_ff @(posedge clk) begin
    rst_tap <= rst;
  end

  // register the events, the status and the clear level
  always_ff @(posedge clk) begin
    if (rst_tap) begin
      run_drops_q <= 2'd0;
      occ_drops_q <= 2'd0;
      report_event_q <= 1'b0;
      status <= 17'd0;
      clear_sample <= 1'b0;
      clear_prev <= 1'b0;
    end else begin
      run_drops_q <= run_drops;
      occ_drops_q <= occ_drops;
      report_event_q <= report_event;
      status <= {status_busy, busy_users};
      clear_sample <= clear;
      clear_prev <= clear_sample;
    end
  end

  // take the rising edge of the clear level
  // The level is written on axi_clk and lasts two core_clk cycles.
  assign clear_pulse = clear_sample & !clear_prev;

  // count, clear first
  always_ff @(posedge clk) begin
    if (rst_tap || clear_pulse)
      run_drop_count <= 16'd0;
    else if (run_drops_q != 2'd0)
      run_drop_count <= run_drop_count + 16'(run_drops_q);
  end

  always_ff @(posedge clk) begin
    if (rst_tap || clear_pulse)
      occ_drop_count <= 16'd0;
    else if (occ_drops_q != 2'd0)
      occ_drop_count <= occ_drop_count + 16'(occ_drops_q);
  end

  always_ff @(posedge clk) begin
    if (rst_tap || clear_pulse)
      report_count <= 16'd0;
    else if (report_event_q)
      report_count <= report_count + 16'd1;
  end

endmodule
