--- a/model/frc_model.py
+++ b/model/frc_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""FRC reference model: admission, binning with parity, ring credits and egress framing."""
+"""FRC reference model: admission, binning with parity, ring credits, egress framing and counters."""
 
 import argparse
 import sys
@@ -201,6 +201,18 @@
     return beats
 
 
+# counters
+
+COUNTER_TOP = 0xFFFF
+
+
+def count_event(count, saturating):
+    """One event of a 16-bit counter. PARITY_ERRORS and BAD_BEATS saturate, the others wrap."""
+    if saturating:
+        return min(count + 1, COUNTER_TOP)
+    return (count + 1) & COUNTER_TOP
+
+
 # self-test
 
 def line_header(count, flags=0, line=0):
@@ -315,6 +327,13 @@
     marker = MARKER_START | 7 << 16
     check("one-beat packet", egress_frame([(marker, parity_bits(marker))])[0][2], True, results)
 
+    # counters through bit 15 and the top
+    check("wrapping counter into bit 15", count_event(0x7FFF, False), 0x8000, results)
+    check("saturating counter into bit 15", count_event(0x7FFF, True), 0x8000, results)
+    check("wrapping counter at the top", count_event(0xFFFF, False), 0, results)
+    check("saturating counter reaches the top", count_event(0xFFFE, True), 0xFFFF, results)
+    check("saturating counter holds at the top", count_event(0xFFFF, True), 0xFFFF, results)
+
     if wrong_expectation:
         check("deliberately wrong: binned pixel 1", data & 0xFFFF0000, 26 << 16, results)
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -159,8 +159,9 @@
 holds the token bucket (16 fraction bits, cap, floor, the three-input sum of
 a tick and a frame end), the Gray time base, the decisions, 2:1 binning with
 parity carried through the input byte checks, the ring placement, the used
-count with its clamps, and the egress framing with early ends and the
-closing beat. ``python3 model/frc_model.py --self-test`` runs 36 hand-worked
-checks and ends with a ``N passed, N failed`` line. The option
-``--wrong-expectation`` adds one check with a wrong expected value, which
-must fail.
+count with its clamps, the egress framing with early ends and the closing
+beat, and one event of a 16-bit counter, saturating for PARITY_ERRORS and
+BAD_BEATS and wrapping for the others. ``python3 model/frc_model.py
+--self-test`` runs 41 hand-worked checks and ends with a ``N passed, N
+failed`` line. The option ``--wrong-expectation`` adds one check with a wrong
+expected value, which must fail.
