diff -ruN a/rtl/tpmi.sv b/rtl/tpmi.sv
--- a/rtl/tpmi.sv
+++ b/rtl/tpmi.sv
@@ -74,6 +74,7 @@
   logic [N_USERS*8-1:0]    cfg_res_per_group;
   logic [N_USERS*24-1:0]   cfg_noise;
   logic [N_USERS*2-1:0]    cfg_coherence;
+  logic [N_USERS*2-1:0]    cfg_max_rank;
 
   // counters and status
   logic        clear;
@@ -99,6 +100,8 @@
   logic [1:0]         param_coherence;
   logic [NOISE_W-1:0] param_noise;
   logic [2:0]         param_carrier;
+  logic [1:0]         param_max_rank;
+  logic [3:0]         bank_limit;
 
   // group reads
   logic         rd_valid;
@@ -235,7 +238,8 @@
     .cfg_groups_m1(cfg_groups_m1),
     .cfg_res_per_group(cfg_res_per_group),
     .cfg_noise(cfg_noise),
-    .cfg_coherence(cfg_coherence)
+    .cfg_coherence(cfg_coherence),
+    .cfg_max_rank(cfg_max_rank)
   );
 
   // core counters and status
@@ -277,6 +281,7 @@
     .cfg_res_per_group(cfg_res_per_group),
     .cfg_noise(cfg_noise),
     .cfg_coherence(cfg_coherence),
+    .cfg_max_rank(cfg_max_rank),
     .busy_users(busy_users),
     .wr_valid(wr_valid),
     .wr_rxport(wr_rxport),
@@ -289,6 +294,7 @@
     .param_coherence(param_coherence),
     .param_noise(param_noise),
     .param_carrier(param_carrier),
+    .param_max_rank(param_max_rank),
     .run_drops(run_drops),
     .occ_drops(occ_drops)
   );
@@ -305,6 +311,8 @@
     .param_coherence(param_coherence),
     .param_noise(param_noise),
     .param_carrier(param_carrier),
+    .param_max_rank(param_max_rank),
+    .bank_limit(bank_limit),
     .busy_users(busy_users),
     .status_busy(status_busy),
     .rd_valid(rd_valid),
@@ -411,6 +419,7 @@
     .done_valid(done_valid),
     .done_bank(done_bank),
     .done_user(done_user),
+    .bank_limit(bank_limit),
     .report_event(report_event)
   );
 
diff -ruN a/rtl/tpmi_est.sv b/rtl/tpmi_est.sv
--- a/rtl/tpmi_est.sv
+++ b/rtl/tpmi_est.sv
@@ -28,6 +28,7 @@
   input  logic [16*8-1:0]   cfg_res_per_group,
   input  logic [16*24-1:0]  cfg_noise,
   input  logic [16*2-1:0]   cfg_coherence,
+  input  logic [16*2-1:0]   cfg_max_rank,
 
   // users queued or being scored
   input  logic [15:0]       busy_users,
@@ -46,6 +47,7 @@
   input  logic [3:0]        param_user,
   output logic [3:0]        param_groups_m1,
   output logic [1:0]        param_coherence,
+  output logic [1:0]        param_max_rank,
   output logic [NOISE_W-1:0] param_noise,
   output logic [2:0]        param_carrier,
 
@@ -94,6 +96,7 @@
   logic [7:0]          shape_res_per_group;
   logic [23:0]         shape_noise;
   logic [1:0]          shape_coherence;
+  logic [1:0]          shape_max_rank;
   logic                first_last;
   logic                first_over;
   logic                first_used;
@@ -243,6 +246,7 @@
     .cfg_res_per_group(cfg_res_per_group),
     .cfg_noise(cfg_noise),
     .cfg_coherence(cfg_coherence),
+    .cfg_max_rank(cfg_max_rank),
     .table_root(table_root),
     .table_length(table_length),
     .table_recip(table_recip),
@@ -259,6 +263,7 @@
     .res_per_group(shape_res_per_group),
     .noise(shape_noise),
     .coherence(shape_coherence),
+    .max_rank(shape_max_rank),
     .first_last(first_last),
     .first_over(first_over),
     .first_used(first_used),
@@ -320,6 +325,7 @@
     .write_res_per_group(shape_res_per_group),
     .write_noise(shape_noise),
     .write_coherence(shape_coherence),
+    .write_max_rank(shape_max_rank),
     .write_carrier(stage_carrier),
     .run_user(stage_1_user),
     .run_root(table_root),
@@ -332,6 +338,7 @@
     .param_user(param_user),
     .param_groups_m1(param_groups_m1),
     .param_coherence(param_coherence),
+    .param_max_rank(param_max_rank),
     .param_noise(param_noise),
     .param_carrier(param_carrier)
   );
diff -ruN a/rtl/tpmi_est_shape.sv b/rtl/tpmi_est_shape.sv
--- a/rtl/tpmi_est_shape.sv
+++ b/rtl/tpmi_est_shape.sv
@@ -25,6 +25,7 @@
   input  logic [16*8-1:0]   cfg_res_per_group,
   input  logic [16*24-1:0]  cfg_noise,
   input  logic [16*2-1:0]   cfg_coherence,
+  input  logic [16*2-1:0]   cfg_max_rank,
 
   // captured shape of first_user
   input  logic [10:0]       table_root,
@@ -45,6 +46,7 @@
   output logic [7:0]        res_per_group,
   output logic [23:0]       noise,
   output logic [1:0]        coherence,
+  output logic [1:0]        max_rank,
 
   // where the run stands after its first RE
   output logic              first_last,
@@ -89,6 +91,7 @@
         comb4 <= cfg_comb4[first_user];
         noise <= cfg_noise[first_user*24 +: 24];
         coherence <= cfg_coherence[first_user*2 +: 2];
+        max_rank <= cfg_max_rank[first_user*2 +: 2];
       end else if (!ahead) begin
         root <= table_root;
         length <= table_length;
diff -ruN a/rtl/tpmi_est_table.sv b/rtl/tpmi_est_table.sv
--- a/rtl/tpmi_est_table.sv
+++ b/rtl/tpmi_est_table.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]        write_res_per_group,
   input  logic [23:0]       write_noise,
   input  logic [1:0]        write_coherence,
+  input  logic [1:0]        write_max_rank,
   input  logic [2:0]        write_carrier,
   input  logic [3:0]        run_user,
   output logic [10:0]       run_root,
@@ -25,6 +26,7 @@
   input  logic [3:0]        param_user,
   output logic [3:0]        param_groups_m1,
   output logic [1:0]        param_coherence,
+  output logic [1:0]        param_max_rank,
   output logic [23:0]       param_noise,
   output logic [2:0]        param_carrier
 );
@@ -38,6 +40,7 @@
   logic [7:0]  res_per_group [16];
   logic [23:0] noise [16];
   logic [1:0]  coherence [16];
+  logic [1:0]  max_rank [16];
   logic [2:0]  carrier [16];
 
   // capture one user's shape at its opening sop
@@ -53,6 +56,7 @@
         res_per_group[user] <= write_res_per_group;
         noise[user] <= write_noise;
         coherence[user] <= write_coherence;
+        max_rank[user] <= write_max_rank;
         carrier[user] <= write_carrier;
       end
     end
@@ -70,6 +74,7 @@
   // read the scheduler's user
   assign param_groups_m1 = groups_m1[param_user];
   assign param_coherence = coherence[param_user];
+  assign param_max_rank = max_rank[param_user];
   assign param_noise = noise[param_user];
   assign param_carrier = carrier[param_user];
 
diff -ruN a/rtl/tpmi_regs.sv b/rtl/tpmi_regs.sv
--- a/rtl/tpmi_regs.sv
+++ b/rtl/tpmi_regs.sv
@@ -38,7 +38,8 @@
   output logic [N_USERS*4-1:0]    cfg_groups_m1,
   output logic [N_USERS*8-1:0]    cfg_res_per_group,
   output logic [N_USERS*24-1:0]   cfg_noise,
-  output logic [N_USERS*2-1:0]    cfg_coherence
+  output logic [N_USERS*2-1:0]    cfg_coherence,
+  output logic [N_USERS*2-1:0]    cfg_max_rank
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5450_4D49;
@@ -105,6 +106,7 @@
   logic [7:0]         res_per_group [N_USERS];
   logic [23:0]        noise [N_USERS];
   logic [1:0]         coherence [N_USERS];
+  logic [1:0]         max_rank [N_USERS];
 
   // tap the reset
   always_ff @(posedge clk) begin
@@ -225,6 +227,7 @@
         res_per_group[u] <= 8'd0;
         noise[u] <= 24'd0;
         coherence[u] <= 2'd0;
+        max_rank[u] <= 2'd0;
       end else if (commit && write_user_space && write_user == 4'(u)) begin
         if (write_offset == ZC_OFFSET && write_strb[0])
           zc_root[u][7:0] <= write_data[7:0];
@@ -256,6 +259,8 @@
           noise[u][23:16] <= write_data[23:16];
         if (write_offset == MODE_OFFSET && write_strb[0])
           coherence[u] <= write_data[1:0];
+        if (write_offset == MODE_OFFSET && write_strb[0])
+          max_rank[u] <= write_data[5:4];
       end
     end
   end
@@ -274,6 +279,7 @@
     assign cfg_res_per_group[u*8 +: 8] = res_per_group[u];
     assign cfg_noise[u*24 +: 24] = noise[u];
     assign cfg_coherence[u*2 +: 2] = coherence[u];
+    assign cfg_max_rank[u*2 +: 2] = max_rank[u];
   end
 
   // decode the read
@@ -290,7 +296,7 @@
         ZC_RECIP_OFFSET: read_value = {8'd0, zc_recip[read_user]};
         SHAPE_OFFSET: read_value = {res_per_group[read_user], 4'd0, groups_m1[read_user], 7'd0, comb4[read_user], 4'd0, ncs[read_user]};
         NOISE_OFFSET: read_value = {8'd0, noise[read_user]};
-        MODE_OFFSET: read_value = {30'd0, coherence[read_user]};
+        MODE_OFFSET: read_value = {26'd0, max_rank[read_user], 2'd0, coherence[read_user]};
         default: read_value = 32'd0;
       endcase
     end else begin
diff -ruN a/rtl/tpmi_sched.sv b/rtl/tpmi_sched.sv
--- a/rtl/tpmi_sched.sv
+++ b/rtl/tpmi_sched.sv
@@ -11,6 +11,8 @@
   input  logic [1:0]  param_coherence,
   input  logic [23:0] param_noise,
   input  logic [2:0]  param_carrier,
+  input  logic [1:0]  param_max_rank,
+  output logic [3:0]  bank_limit,
   output logic [15:0] busy_users,
   output logic        status_busy,
   output logic        rd_valid,
@@ -176,6 +178,18 @@
     end
   end
 
+  // hold the rank limit of each bank's user for the scorer's scan
+  // It is looked up with the user's other parameters, and a bank is given to
+  // a new user only after its scan is done.
+  always_ff @(posedge gclk) begin
+    if (lookup_count == 2'd1 && !bank) begin
+      bank_limit[1:0] <= param_max_rank;
+    end
+    if (lookup_count == 2'd1 && bank) begin
+      bank_limit[3:2] <= param_max_rank;
+    end
+  end
+
   always_ff @(posedge gclk) begin
     if (lookup_count == 2'd1) begin
       groups_m1 <= param_groups_m1;
diff -ruN a/rtl/tpmi_score.sv b/rtl/tpmi_score.sv
--- a/rtl/tpmi_score.sv
+++ b/rtl/tpmi_score.sv
@@ -16,6 +16,7 @@
   output logic                     done_valid,
   output logic                     done_bank,
   output logic [3:0]               done_user,
+  input  logic [3:0]               bank_limit,
   output logic                     report_event
 );
 
@@ -300,6 +301,8 @@
   logic scan_start;
   logic scan_bank;
   logic [1:0] scan_coherence;
+  logic [1:0] scan_limit;
+  logic scan_allowed;
   logic [5:0] scan_address;
   logic [5:0] scan_next;
   logic scan_final;
@@ -350,6 +353,7 @@
       scan_reading <= 1'b0;
       scan_bank <= 1'b0;
       scan_coherence <= '0;
+      scan_limit <= '0;
       scan_address <= '0;
       scan_valid <= '0;
       scan_finished <= 1'b0;
@@ -359,6 +363,7 @@
         scan_reading <= 1'b1;
         scan_bank <= !pending[0];
         scan_coherence <= pending[0] ? bank_coherence[0] : bank_coherence[1];
+        scan_limit <= pending[0] ? bank_limit[1:0] : bank_limit[3:2];
         scan_address <= '0;
       end else begin
         if (push) begin
@@ -389,11 +394,21 @@
     end
   end
 
-  // keep the largest sum, the lowest index on ties
+  // keep the largest sum among the candidates within the rank limit, the
+  // lowest index on ties; candidate 0 has rank 1 and is always within it
   assign scan_data = rf_rdata[scan_bank];
 
+  always_comb begin
+    case (scan_limit)
+      2'd1: scan_allowed = scan_index[2] < 6'd28;
+      2'd2: scan_allowed = scan_index[2] < 6'd50;
+      2'd3: scan_allowed = scan_index[2] < 6'd57;
+      default: scan_allowed = 1'b1;
+    endcase
+  end
+
   always_ff @(posedge gclk) begin
-    if (scan_valid[2] && (scan_first[2] || scan_data > best_sum)) begin
+    if (scan_valid[2] && (scan_first[2] || (scan_allowed && scan_data > best_sum))) begin
       best_sum <= scan_data;
       best_index <= scan_index[2];
     end
@@ -450,6 +465,11 @@
                  bank_user[scan_bank], bank_carrier[scan_bank]};
 
   assign push = scan_finished & !queue_two;
+
+  // a report never exceeds its bank's rank limit
+  // synthesis translate_off
+  assert property (@(posedge gclk) disable iff (rst_tap || !reset_acted) !(push && scan_limit != 2'd0 && rank_m1 >= scan_limit));
+  // synthesis translate_on
   assign pop = queue_one & loc_ready;
   assign pending_clear = push ? (scan_bank ? 2'b10 : 2'b01) : 2'b00;
 
