--- a/rtl/tpmi_sched.sv
+++ b/rtl/tpmi_sched.sv
@@ -118,16 +118,17 @@
       bank_busy <= '0;
       next_bank <= 1'b0;
       busy_users <= '0;
-      status_busy <= 1'b0;
     end else begin
       queued <= queued_next;
       bank_busy <= bank_busy_next;
       next_bank <= next_bank ^ start;
       busy_users <= busy_next;
-      status_busy <= |bank_busy_next;
     end
   end
 
+  // any user queued or being scored, from the same register as the users
+  assign status_busy = |busy_users;
+
   always_ff @(posedge gclk) begin
     if (start) begin
       bank_user[next_bank] <= pick_user;
