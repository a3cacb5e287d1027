deliberate test bug: a clear of DROP in the cycle of a drop wins over the event
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -291,7 +291,7 @@
     if (!rst_n) begin
       status <= '0;
     end else begin
-      status <= (status & ~status_clear) | status_events;
+      status <= {(status[5:1] & ~status_clear[5:1]) | status_events[5:1], (status[0] | status_events[0]) & ~status_clear[0]};
     end
   end
 
