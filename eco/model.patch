diff --git a/model/meerkat_model.py b/model/meerkat_model.py
index e56cd5e..02ae937 100644
--- a/model/meerkat_model.py
+++ b/model/meerkat_model.py
@@ -2,7 +2,9 @@
 
 It takes a cycle-by-cycle sample stream and a register set and gives the
 cleaned samples with their exact latencies, the lanes' dump sums for all 154
-phases and the chip-timing loop's rates and tracking reports.
+phases and the chip-timing loop's rates and tracking reports. Of the
+registers it keeps the configuration and the BUILD word. The dwell sequence
+(held and dropped dwells) and the STATUS flags are left to the testbench.
 """
 
 import math
@@ -29,6 +31,9 @@ REPORT_EN = 1 << 5
 
 NCO_RATE_RESET = 0x083126E9
 
+# BUILD bits 23:16
+VERSION = 2
+
 # Symbol and lag rule limits
 MAX_SYMBOL = 4080
 PIPELINE = 5
@@ -59,6 +64,12 @@ PHASE_LENGTH = np.array([CODE_LENGTHS[c] for c in PHASE_CODE])
 CODE_SIGNS = [np.array([1 if ch == "1" else -1 for ch in code], dtype=np.int64) for code in CODES]
 
 
+def build_word(lanes):
+    """BUILD: LANES in bits 7:0, DWELLS in 15:8 and the version in 23:16."""
+    dwells = -(-PHASES // lanes)
+    return (VERSION << 16) | (dwells << 8) | lanes
+
+
 def sat(value, bits):
     top = (1 << (bits - 1)) - 1
     return max(-top - 1, min(top, value))
diff --git a/tests/test_model.py b/tests/test_model.py
index 3708fa1..c6531d8 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -182,3 +182,9 @@ def test_tap_definition():
             tap = p - model.FIRST_PHASE[code]
             assert signs[row, p] == model.tap_chip(code, tap, h)
     assert model.tap_chip(0, 2, 0) == model.chip(0, -1) == -1
+
+
+def test_build_word():
+    assert model.build_word(154) == 0x0002_019A
+    assert model.build_word(114) == 0x0002_0272
+    assert model.build_word(52) == 0x0002_0334
