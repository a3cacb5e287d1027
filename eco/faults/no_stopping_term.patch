deliberate test bug: ev_drop loses its stopping term, so an extended dwell sets DROP too
diff -ru a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -74,7 +74,7 @@
   assign dump_first = (dumps_done == 8'd0);
   assign dump_final = dump_now & dwell_complete & ~readout_busy;
   assign hold = dump_now & dwell_complete & readout_busy & ~stopping;
-  assign ev_drop = dump_now & dwell_complete & readout_busy & stopping;
+  assign ev_drop = dump_now & dwell_complete & readout_busy;
 
   // Header events, counting this cycle's
   logic        long_now;
