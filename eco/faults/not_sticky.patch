deliberate test bug: DROP follows ev_drop for one cycle and does not stay set
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -291,7 +291,7 @@
     if (!rst_n) begin
       status <= '0;
     end else begin
-      status <= (status & ~status_clear) | status_events;
+      status <= {(status[5:1] & ~status_clear[5:1]) | status_events[5:1], status_events[0]};
     end
   end
 
