// Estimator unit testbench

`timescale 1ps / 1ps

module tb;
  import tpmi_pkg::*;

  localparam int MAX_REPORTS = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [2:0]   in_carrier = '0;
  logic [3:0]   in_user = '0;
  logic [1:0]   in_rxport = '0;
  logic [31:0]  in_re = '0;

  logic [2:0]          cfg_carrier = '0;
  logic [15:0]         cfg_user_en = '0;
  logic [16*11-1:0]    cfg_zc_root = '0;
  logic [16*11-1:0]    cfg_zc_len = '0;
  logic [16*24-1:0]    cfg_zc_recip = '0;
  logic [16*4-1:0]     cfg_ncs = '0;
  logic [15:0]         cfg_comb4 = '0;
  logic [16*4-1:0]     cfg_groups_m1 = '0;
  logic [16*8-1:0]     cfg_res_per_group = '0;
  logic [16*24-1:0]    cfg_noise = '0;
  logic [16*2-1:0]     cfg_coherence = '0;
  logic [15:0]         busy_users = '0;

  logic                wr_valid;
  logic [1:0]          wr_rxport;
  logic [7:0]          wr_addr;
  logic [127:0]        wr_data;
  logic                occ_done;
  logic [3:0]          occ_user;
  logic [3:0]          param_user = '0;
  logic [3:0]          param_groups_m1;
  logic [1:0]          param_coherence;
  logic [NOISE_W-1:0]  param_noise;
  logic [2:0]          param_carrier;
  logic [1:0]          run_drops;
  logic [1:0]          occ_drops;

  tpmi_est dut (.*);

  always #500 clk = !clk;

  // results
  int passed = 0;
  int failed = 0;
  int reports = 0;
  int cycle = 0;
  int stim_file;
  int expect_file;
  int run_total = 0;
  int occ_total = 0;
  int writes_seen = 0;
  int done_seen = 0;

  // occasions waiting for the scheduler model
  int done_cycle [16];
  bit done_waiting [16];

  // parameter check after a complete occasion
  bit          param_check = 1'b0;
  logic [3:0]  check_user;
  logic [3:0]  check_groups_m1;
  logic [1:0]  check_coherence;
  logic [23:0] check_noise;
  logic [2:0]  check_carrier;

  task automatic fail(input string message);
    failed++;
    if (reports < MAX_REPORTS)
      $display("FAIL cycle %0d: %s", cycle, message);
    reports++;
  endtask

  // read the next expected event
  task automatic next_event(output int op, output logic [127:0] fields [5]);
    string line;
    int count;
    op = -1;
    for (int i = 0; i < 5; i++)
      fields[i] = '0;
    while (!$feof(expect_file)) begin
      line = "";
      count = $fgets(line, expect_file);
      if (count > 1) begin
        count = $sscanf(line, "%d %h %h %h %h %h", op, fields[0], fields[1], fields[2], fields[3], fields[4]);
        return;
      end
    end
  endtask

  // compare writes and complete occasions in order
  always @(posedge clk) begin
    int op;
    logic [127:0] fields [5];
    cycle++;
    if (!rst) begin
      if ($isunknown({wr_valid, occ_done, run_drops, occ_drops}))
        fail("unknown control output");
      run_total += int'(run_drops);
      occ_total += int'(occ_drops);
    end
    if (wr_valid) begin
      writes_seen++;
      next_event(op, fields);
      if (op != 0)
        fail($sformatf("write port %0d addr %02h with event %0d expected", wr_rxport, wr_addr, op));
      else if (wr_rxport !== fields[0][1:0] || wr_addr !== fields[1][7:0] || wr_data !== fields[2])
        fail($sformatf("write port %0d addr %02h data %032h, expected port %0d addr %02h data %032h",
                       wr_rxport, wr_addr, wr_data, fields[0][1:0], fields[1][7:0], fields[2]));
      else
        passed++;
    end
    if (occ_done) begin
      done_seen++;
      next_event(op, fields);
      if (op != 1 || occ_user !== fields[0][3:0]) begin
        fail($sformatf("occasion done for user %0d, expected event %0d user %0d", occ_user, op, fields[0][3:0]));
      end else begin
        passed++;
        done_cycle[occ_user] = cycle;
        done_waiting[occ_user] = 1'b1;
        param_check = 1'b1;
        check_user = occ_user;
        check_groups_m1 = fields[1][3:0];
        check_coherence = fields[2][1:0];
        check_noise = fields[3][23:0];
        check_carrier = fields[4][2:0];
      end
    end
  end

  task automatic compare_params(input logic [3:0] user, input logic [3:0] groups_m1, input logic [1:0] coherence,
                                input logic [23:0] noise, input logic [2:0] carrier);
    param_user = user;
    #1;
    if (param_groups_m1 !== groups_m1 || param_coherence !== coherence || param_noise !== noise ||
        param_carrier !== carrier)
      fail($sformatf("user %0d parameters %0d %0d %06h %0d, expected %0d %0d %06h %0d", user, param_groups_m1,
                     param_coherence, param_noise, param_carrier, groups_m1, coherence, noise, carrier));
    else
      passed++;
  endtask

  // play the stimulus, one STREAM record per cycle
  initial begin
    string stim_name;
    string expect_name;
    string line;
    int count;
    int op;
    int done;
    logic [31:0] field [7];
    int op_next;
    logic [127:0] event_fields [5];

    for (int user = 0; user < 16; user++) begin
      done_waiting[user] = 1'b0;
      done_cycle[user] = 0;
    end
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("expect=%s", expect_name)) begin
      $display("FAIL: +stim= and +expect= are needed");
      $display("0 passed, 1 failed");
      $finish;
    end
    stim_file = $fopen(stim_name, "r");
    expect_file = $fopen(expect_name, "r");
    if (stim_file == 0 || expect_file == 0) begin
      $display("FAIL: cannot open %s or %s", stim_name, expect_name);
      $display("0 passed, 1 failed");
      $finish;
    end

    done = 0;
    @(negedge clk);
    while (!done) begin
      line = "";
      count = $fgets(line, stim_file);
      if (count <= 1) begin
        if ($feof(stim_file)) begin
          fail("stimulus ended without its END record");
          done = 1;
        end
        continue;
      end
      for (int i = 0; i < 7; i++)
        field[i] = '0;
      count = $sscanf(line, "%d %h %h %h %h %h %h %h", op, field[0], field[1], field[2], field[3], field[4],
                      field[5], field[6]);
      case (op)
        0: begin
          in_valid = field[0][0];
          in_sop = field[1][0];
          in_eop = field[2][0];
          in_carrier = field[3][2:0];
          in_user = field[4][3:0];
          in_rxport = field[5][1:0];
          in_re = field[6];
          @(negedge clk);
          in_valid = 1'b0;

          // release the parameter check and set busy two cycles after each complete occasion
          if (param_check) begin
            param_check = 1'b0;
            compare_params(check_user, check_groups_m1, check_coherence, check_noise, check_carrier);
          end
          for (int user = 0; user < 16; user++) begin
            if (done_waiting[user] && cycle >= done_cycle[user] + 2) begin
              done_waiting[user] = 1'b0;
              busy_users[user] = 1'b1;
            end
          end
        end
        1: begin
          cfg_zc_root[field[0]*11 +: 11] = field[1][10:0];
          cfg_zc_len[field[0]*11 +: 11] = field[1][26:16];
          cfg_zc_recip[field[0]*24 +: 24] = field[2][23:0];
          cfg_ncs[field[0]*4 +: 4] = field[3][3:0];
          cfg_comb4[field[0]] = field[3][8];
          cfg_groups_m1[field[0]*4 +: 4] = field[3][19:16];
          cfg_res_per_group[field[0]*8 +: 8] = field[3][31:24];
          cfg_noise[field[0]*24 +: 24] = field[4][23:0];
          cfg_coherence[field[0]*2 +: 2] = field[5][1:0];
        end
        2: cfg_user_en = field[0][15:0];
        3: cfg_carrier = field[0][2:0];
        4: begin
          if (!busy_users[field[0][3:0]]) begin
            fail($sformatf("release of user %0d, which is not busy", field[0][3:0]));
          end
          busy_users[field[0][3:0]] = 1'b0;
        end
        5: begin
          next_event(op_next, event_fields);
          if (op_next != 2 || event_fields[0][31:0] != field[2])
            fail($sformatf("checkpoint %0d reached with event %0d pending", field[2], op_next));
          else
            passed++;
          if (run_total[15:0] != field[0][15:0] || occ_total[15:0] != field[1][15:0])
            fail($sformatf("checkpoint %0d: run drops %0d occasion drops %0d, expected %0d %0d", field[2],
                           run_total, occ_total, field[0], field[1]));
          else
            passed++;
          $display("checkpoint %0d: cycle %0d, run drops %0d, occasion drops %0d, writes %0d, occasions %0d",
                   field[2], cycle, run_total, occ_total, writes_seen, done_seen);
        end
        6: begin
          rst = 1'b1;
          busy_users = '0;
          for (int user = 0; user < 16; user++)
            done_waiting[user] = 1'b0;
          repeat (field[0]) @(negedge clk);
          rst = 1'b0;
          run_total = 0;
          occ_total = 0;
        end
        7: compare_params(field[0][3:0], field[1][3:0], field[2][1:0], field[3][23:0], field[4][2:0]);
        8: done = 1;
        default: begin
          fail($sformatf("unknown stimulus record %0d", op));
          done = 1;
        end
      endcase
    end

    repeat (20) @(negedge clk);
    next_event(op_next, event_fields);
    if (op_next != -1)
      fail($sformatf("event %0d still expected at the end", op_next));
    $display("%0d writes, %0d complete occasions, %0d cycles", writes_seen, done_seen, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #(64'd2000000000);
    fail("time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
