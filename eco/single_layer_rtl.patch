diff --git a/rtl/tpmi.sv b/rtl/tpmi.sv
--- a/rtl/tpmi.sv
+++ b/rtl/tpmi.sv
@@ -64,6 +64,7 @@ module tpmi
 
   // register file to the core
   logic [2:0]              cfg_carrier;
+  logic                    cfg_single_layer;
   logic [N_USERS-1:0]      cfg_user_en;
   logic [N_USERS*11-1:0]   cfg_zc_root;
   logic [N_USERS*11-1:0]   cfg_zc_len;
@@ -229,6 +230,7 @@ module tpmi
     .status(status),
     .clear(clear),
     .cfg_carrier(cfg_carrier),
+    .cfg_single_layer(cfg_single_layer),
     .cfg_user_en(cfg_user_en),
     .cfg_zc_root(cfg_zc_root),
     .cfg_zc_len(cfg_zc_len),
@@ -271,6 +273,7 @@ module tpmi
     .in_rxport(west_rxport),
     .in_re(west_re),
     .cfg_carrier(cfg_carrier),
+    .cfg_single_layer(cfg_single_layer),
     .cfg_user_en(cfg_user_en),
     .cfg_zc_root(cfg_zc_root),
     .cfg_zc_len(cfg_zc_len),
diff --git a/rtl/tpmi_est.sv b/rtl/tpmi_est.sv
--- a/rtl/tpmi_est.sv
+++ b/rtl/tpmi_est.sv
@@ -18,6 +18,7 @@ module tpmi_est
 
   // live register values
   input  logic [2:0]        cfg_carrier,
+  input  logic              cfg_single_layer,
   input  logic [15:0]       cfg_user_en,
   input  logic [16*11-1:0]  cfg_zc_root,
   input  logic [16*11-1:0]  cfg_zc_len,
@@ -247,6 +248,7 @@ module tpmi_est
     .cfg_noise(cfg_noise),
     .cfg_coherence(cfg_coherence),
     .cfg_max_rank(cfg_max_rank),
+    .cfg_single_layer(cfg_single_layer),
     .table_root(table_root),
     .table_length(table_length),
     .table_recip(table_recip),
diff --git a/rtl/tpmi_est_shape.sv b/rtl/tpmi_est_shape.sv
--- a/rtl/tpmi_est_shape.sv
+++ b/rtl/tpmi_est_shape.sv
@@ -26,6 +26,7 @@ module tpmi_est_shape (
   input  logic [16*24-1:0]  cfg_noise,
   input  logic [16*2-1:0]   cfg_coherence,
   input  logic [16*2-1:0]   cfg_max_rank,
+  input  logic              cfg_single_layer,
 
   // captured shape of first_user
   input  logic [10:0]       table_root,
@@ -91,7 +92,7 @@ module tpmi_est_shape (
         comb4 <= cfg_comb4[first_user];
         noise <= cfg_noise[first_user*24 +: 24];
         coherence <= cfg_coherence[first_user*2 +: 2];
-        max_rank <= cfg_max_rank[first_user*2 +: 2];
+        max_rank <= cfg_single_layer ? 2'd1 : cfg_max_rank[first_user*2 +: 2];
       end else if (!ahead) begin
         root <= table_root;
         length <= table_length;
diff --git a/rtl/tpmi_regs.sv b/rtl/tpmi_regs.sv
--- a/rtl/tpmi_regs.sv
+++ b/rtl/tpmi_regs.sv
@@ -29,6 +29,7 @@ module tpmi_regs
   input  logic [16:0]             status,
   output logic                    clear,
   output logic [2:0]              cfg_carrier,
+  output logic                    cfg_single_layer,
   output logic [N_USERS-1:0]      cfg_user_en,
   output logic [N_USERS*11-1:0]   cfg_zc_root,
   output logic [N_USERS*11-1:0]   cfg_zc_len,
@@ -96,6 +97,7 @@ module tpmi_regs
   logic [16:0] status_view;
 
   logic [2:0]         carrier;
+  logic               single_layer;
   logic [N_USERS-1:0] user_en;
   logic [10:0]        zc_root [N_USERS];
   logic [10:0]        zc_len [N_USERS];
@@ -203,10 +205,13 @@ module tpmi_regs
   always_ff @(posedge write_clk) begin
     if (rst_tap) begin
       carrier <= 3'd0;
+      single_layer <= 1'b0;
       user_en <= '0;
     end else if (commit) begin
-      if (write_word == CTRL_WORD && write_strb[0])
+      if (write_word == CTRL_WORD && write_strb[0]) begin
         carrier <= write_data[2:0];
+        single_layer <= write_data[4];
+      end
       if (write_word == USER_EN_WORD && write_strb[0])
         user_en[7:0] <= write_data[7:0];
       if (write_word == USER_EN_WORD && write_strb[1])
@@ -267,6 +272,7 @@ module tpmi_regs
 
   // drive the configuration to the core
   assign cfg_carrier = carrier;
+  assign cfg_single_layer = single_layer;
   assign cfg_user_en = user_en;
 
   for (genvar u = 0; u < N_USERS; u++) begin : g_user
@@ -302,7 +308,7 @@ module tpmi_regs
     end else begin
       case (read_word)
         ID_WORD: read_value = ID_VALUE;
-        CTRL_WORD: read_value = {29'd0, carrier};
+        CTRL_WORD: read_value = {27'd0, single_layer, 1'b0, carrier};
         USER_EN_WORD: read_value = {16'd0, user_en};
         RUN_DROPS_WORD: read_value = {16'd0, run_drop_view};
         OCC_DROPS_WORD: read_value = {16'd0, occ_drop_view};
