// Small bench with a load window and an idle window

module tpmi_tb;

  logic core_clk = 1'b0;
  logic scan_en = 1'b0;
  logic run = 1'b0;
  logic busy;
  bit idle_runs = 1'b0;
  int window_ns = 100;

  always #0.5 core_clk = !core_clk;

  tpmi dut (.*);

  // load for a window, 100 ns unless given, then idle for as long
  initial begin
    idle_runs = $test$plusargs("idle_runs");
    void'($value$plusargs("window_ns=%d", window_ns));
    #10.25;
    run = 1'b1;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    #(window_ns);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    run = idle_runs;
    #10;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(window_ns);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    #5;
    $display("BENCH PASS");
    $finish;
  end

endmodule
