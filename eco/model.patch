--- a/model/frc_model.py
+++ b/model/frc_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""FRC reference model: admission, binning with parity, ring credits, egress framing and counters."""
+"""FRC reference model: admission, binning with parity, ring credits, egress framing, counters, parity alarm."""
 
 import argparse
 import sys
@@ -13,6 +13,9 @@
 
 MARKER_START, MARKER_END = 0x02, 0x03
 TYPE_LINE = 0x01
+CONFIG_WRITE, CONFIG_READ = 0x04, 0x05
+
+CONTROL, PARITY_ERRORS, BAD_BEATS = 0x00, 0x26, 0x28
 
 
 # parity helpers
@@ -29,6 +32,29 @@
     return byte_parity(data >> (8 * index)) ^ ((parity >> index) & 1)
 
 
+# ingress checks
+
+def header_drop(tdest, contexts, credits_held, checks_good, kind, count=0, ring_words=0, awaiting_early_end=False):
+    """Why the ingress drops a header's packet to its tlast, or None when it takes the header.
+
+    The reasons are tried in the order of the table of ingress outcomes, and the first that holds
+    is returned. A header of a tdest of N or above is charged to nothing, whatever credits_held says.
+    """
+    if tdest >= contexts:
+        return "tdest"
+    if credits_held == 0:
+        return "credit"
+    if not checks_good:
+        return "check"
+    if kind not in (TYPE_LINE, MARKER_START, MARKER_END, CONFIG_WRITE, CONFIG_READ):
+        return "type"
+    if kind == TYPE_LINE and count > ring_words - 1:
+        return "count"
+    if awaiting_early_end:
+        return "early end"
+    return None
+
+
 # admission
 
 class Bucket:
@@ -213,6 +239,73 @@
     return (count + 1) & COUNTER_TOP
 
 
+# parity alarm
+
+# edges from the ingress sample of a write's header to the edge that clears parity_error
+CLEAR_DELAY = 3
+
+
+def alarm_next(alarm, mismatch=False, clear=False, reset=False):
+    """parity_error after one edge.
+
+    mismatch: a mismatching egress beat on the ports in the cycle before the edge. clear: the edge
+    is the clear edge of an accepted write to PARITY_ERRORS. The set wins over the clear.
+    """
+    if reset:
+        return False
+    if mismatch:
+        return True
+    return alarm and not clear
+
+
+def clears_alarm(kind, address, accepted):
+    """Whether a header sampled at the ingress clears parity_error CLEAR_DELAY edges later."""
+    return accepted and kind == CONFIG_WRITE and address == PARITY_ERRORS
+
+
+class ParityAlarm:
+    """parity_error and the PARITY_ERRORS counts of every context, edge by edge."""
+
+    def __init__(self, contexts):
+        self.contexts = contexts
+        self.edge = 0
+        self.reset()
+
+    def reset(self):
+        self.alarm = False
+        self.counts = [0] * self.contexts
+        self.clear_edges = set()
+
+    def step(self, header=None, mismatch_context=None, reset=False):
+        """One edge, returning parity_error after it.
+
+        header: (type, address, accepted) of a header sampled at this edge. mismatch_context: the
+        context of a mismatching egress beat on the ports in the cycle before the edge.
+        """
+        self.edge += 1
+        if reset:
+            self.reset()
+            return self.alarm
+        clear = self.edge in self.clear_edges
+        self.clear_edges.discard(self.edge)
+        mismatch = mismatch_context is not None
+        if mismatch:
+            self.counts[mismatch_context] = count_event(self.counts[mismatch_context], True)
+        self.alarm = alarm_next(self.alarm, mismatch, clear)
+        if header is not None and clears_alarm(*header):
+            self.clear_edges.add(self.edge + CLEAR_DELAY)
+        return self.alarm
+
+    def run(self, edges, header=None, mismatch_edges=(), mismatch_context=0):
+        """Several edges, counted from 1, with header sampled at the first and a mismatching beat
+        before each edge in mismatch_edges. Returns parity_error after each edge."""
+        levels = []
+        for k in range(1, edges + 1):
+            levels.append(self.step(header if k == 1 else None,
+                                    mismatch_context if k in mismatch_edges else None))
+        return levels
+
+
 # self-test
 
 def line_header(count, flags=0, line=0):
@@ -334,6 +427,76 @@
     check("saturating counter reaches the top", count_event(0xFFFE, True), 0xFFFF, results)
     check("saturating counter holds at the top", count_event(0xFFFF, True), 0xFFFF, results)
 
+    # parity alarm, next state
+    check("mismatch sets the alarm", alarm_next(False, mismatch=True), True, results)
+    check("alarm holds", alarm_next(True), True, results)
+    check("clear takes the alarm down", alarm_next(True, clear=True), False, results)
+    check("set wins over a clear", alarm_next(True, mismatch=True, clear=True), True, results)
+    check("set wins over a clear of a low alarm", alarm_next(False, mismatch=True, clear=True), True, results)
+    check("clear of a low alarm", alarm_next(False, clear=True), False, results)
+    check("reset clears a set alarm", alarm_next(True, mismatch=True, reset=True), False, results)
+
+    # which headers clear it
+    check("accepted write to PARITY_ERRORS clears", clears_alarm(CONFIG_WRITE, PARITY_ERRORS, True), True, results)
+    check("write to PARITY_ERRORS not accepted", clears_alarm(CONFIG_WRITE, PARITY_ERRORS, False), False, results)
+    check("read of PARITY_ERRORS", clears_alarm(CONFIG_READ, PARITY_ERRORS, True), False, results)
+    check("writes to 0x27, BAD_BEATS and CONTROL",
+          [clears_alarm(CONFIG_WRITE, address, True) for address in (0x27, BAD_BEATS, CONTROL)],
+          [False, False, False], results)
+
+    # writes to PARITY_ERRORS that the ingress drops, one reason each
+    taken = dict(tdest=2, contexts=6, credits_held=1, checks_good=True, kind=CONFIG_WRITE)
+    refused = {
+        "tdest": dict(taken, tdest=6, credits_held=0),
+        "credit": dict(taken, credits_held=0),
+        "check": dict(taken, checks_good=False),
+        "early end": dict(taken, awaiting_early_end=True),
+    }
+    check("write with a credit, good checks and no early end pending is taken", header_drop(**taken), None, results)
+    check("each dropped write for its own reason",
+          {reason: header_drop(**fields) for reason, fields in refused.items()}, {reason: reason for reason in refused},
+          results)
+    check("dropped writes to PARITY_ERRORS do not clear",
+          [clears_alarm(CONFIG_WRITE, PARITY_ERRORS, header_drop(**fields) is None) for fields in refused.values()],
+          [False] * len(refused), results)
+    check("types 0, 0x06 and 0xFF are unknown",
+          [header_drop(**dict(taken, kind=kind)) for kind in (0x00, 0x06, 0xFF)], ["type"] * 3, results)
+    check("line counts 4R-1 and 4R",
+          [header_drop(**dict(taken, kind=TYPE_LINE, count=count, ring_words=168)) for count in (167, 168)],
+          [None, "count"], results)
+
+    # The write's header is sampled at edge t, here the first edge of each run.
+    alarm = ParityAlarm(contexts=6)
+    check("fault on context 0 raises the alarm", alarm.run(2, mismatch_edges=(1,)), [True, True], results)
+    counts = list(alarm.counts)
+    write = (CONFIG_WRITE, PARITY_ERRORS, True)
+    check("clear from context 2: high after t to t+2, low after t+3",
+          alarm.run(4, header=write), [True, True, True, False], results)
+    check("PARITY_ERRORS counts stay at the clear", list(alarm.counts), counts, results)
+    check("read of 0x26 and other writes leave the alarm low",
+          [alarm.run(4, header=(kind, address, True))
+           for kind, address in ((CONFIG_READ, PARITY_ERRORS), (CONFIG_WRITE, 0x27),
+                                 (CONFIG_WRITE, BAD_BEATS), (CONFIG_WRITE, CONTROL))],
+          [[False] * 4] * 4, results)
+    check("write while low changes nothing", alarm.run(4, header=write), [False] * 4, results)
+    check("new fault raises it again", alarm.run(1, mismatch_edges=(1,), mismatch_context=1), [True], results)
+    check("new fault counts on its context", alarm.counts[:2], [counts[0], 1], results)
+    check("read of 0x26 and other writes leave the alarm high",
+          [alarm.run(4, header=(kind, address, True))
+           for kind, address in ((CONFIG_READ, PARITY_ERRORS), (CONFIG_WRITE, 0x27),
+                                 (CONFIG_WRITE, BAD_BEATS), (CONFIG_WRITE, CONTROL))],
+          [[True] * 4] * 4, results)
+    check("write not accepted leaves the alarm high",
+          alarm.run(4, header=(CONFIG_WRITE, PARITY_ERRORS, False)), [True] * 4, results)
+    check("mismatching beat after edge t+2 wins over the clear at t+3",
+          alarm.run(4, header=write, mismatch_edges=(4,)), [True] * 4, results)
+    check("beat after edge t+3 raises it again at t+4",
+          alarm.run(5, header=write, mismatch_edges=(5,)), [True, True, True, False, True], results)
+    check("beat after edge t+1 does not stop the clear at t+3",
+          alarm.run(4, header=write, mismatch_edges=(3,)), [True, True, True, False], results)
+    alarm.step(reset=True)
+    check("core reset clears the alarm and the counts", (alarm.alarm, sum(alarm.counts)), (False, 0), results)
+
     if wrong_expectation:
         check("deliberately wrong: binned pixel 1", data & 0xFFFF0000, 26 << 16, results)
 
