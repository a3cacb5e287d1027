diff -ru a/rtl/acq_sequencer.sv b/rtl/acq_sequencer.sv
--- a/rtl/acq_sequencer.sv
+++ b/rtl/acq_sequencer.sv
@@ -3,6 +3,8 @@
 // At a dwell's last dump it either moves on to the next dwell, when the packet of the one before has
 // been read out, or holds the phases and bank and extends the dwell by one more dump.
 // Clearing ACQ_EN ends the acquisition after the current dump, and an unfinished dwell is dropped.
+// A dwell that the stopping dump finishes while the packet before is still out is dropped too, and
+// ev_drop marks that cycle.
 module acq_sequencer #(
   parameter int LANES = 154
 ) (
@@ -29,6 +31,7 @@
   output logic [63:0] dump_header,
 
   output logic        ev_held,
+  output logic        ev_drop,
   output logic [7:0]  dwell_readback,
   output logic [7:0]  dumps_readback
 );
@@ -71,6 +74,7 @@
   assign dump_first = (dumps_done == 8'd0);
   assign dump_final = dump_now & dwell_complete & ~readout_busy;
   assign hold = dump_now & dwell_complete & readout_busy & ~stopping;
+  assign ev_drop = dump_now & dwell_complete & readout_busy & stopping;
 
   // Header events, counting this cycle's
   logic        long_now;
diff -ru a/rtl/meerkat_trr.sv b/rtl/meerkat_trr.sv
--- a/rtl/meerkat_trr.sv
+++ b/rtl/meerkat_trr.sv
@@ -144,6 +144,7 @@
   logic        dump_final;
   logic [63:0] dump_header;
   logic        ev_held;
+  logic        ev_drop;
   logic [7:0]  dwell_readback;
   logic [7:0]  dumps_readback;
 
@@ -167,6 +168,7 @@
     .dump_final      (dump_final),
     .dump_header     (dump_header),
     .ev_held         (ev_held),
+    .ev_drop         (ev_drop),
     .dwell_readback  (dwell_readback),
     .dumps_readback  (dumps_readback)
   );
@@ -312,6 +314,7 @@
     .ev_capture_drop (ev_capture_drop),
     .ev_report_drop  (ev_report_drop),
     .ev_held         (ev_held),
+    .ev_drop         (ev_drop),
     .nco_rate        (nco_rate),
     .code_phase      (code_phase),
     .amp_i           (amp_i),
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -44,6 +44,7 @@
   input  logic        ev_capture_drop,
   input  logic        ev_report_drop,
   input  logic        ev_held,
+  input  logic        ev_drop,
 
   // Read-back
   input  logic [31:0] nco_rate,
@@ -55,7 +56,7 @@
 );
 
   localparam int DWELLS = (154 + LANES - 1) / LANES;
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
 
   // Register addresses
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -279,12 +280,12 @@
 
   // Sticky status flags
   // An event in the same cycle as a write of 1 leaves its flag set.
-  logic [5:1] status;
-  logic [5:1] status_events;
-  logic [5:1] status_clear;
+  logic [5:0] status;
+  logic [5:0] status_events;
+  logic [5:0] status_clear;
 
-  assign status_events = {ev_held, ev_report_drop, ev_capture_drop, ev_long, ev_skip};
-  assign status_clear = write_select[ADDR_STATUS[4:0]] ? access_data[5:1] : 5'd0;
+  assign status_events = {ev_held, ev_report_drop, ev_capture_drop, ev_long, ev_skip, ev_drop};
+  assign status_clear = write_select[ADDR_STATUS[4:0]] ? access_data[5:0] : 6'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -358,7 +359,7 @@
       ADDR_NCO_NOMINAL: read_value = nco_nominal;
       ADDR_LOOP_GAIN: read_value = {19'd0, ki_shift, 3'd0, kp_shift};
       ADDR_AMP_SHIFT: read_value = {28'd0, amp_shift};
-      ADDR_STATUS: read_value = {26'd0, status, 1'b0};
+      ADDR_STATUS: read_value = {26'd0, status};
       ADDR_SKIPPED: read_value = skipped;
       ADDR_LONG_SYMBOLS: read_value = long_symbols;
       ADDR_SYMBOLS: read_value = symbols;
