--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -39,7 +39,7 @@
 m_axis_tlast            out  1      last beat of an egress packet
 m_axis_credit_valid     in   1      one egress credit returned by the ISP
 m_axis_credit_dest      in   4      context of that credit
-parity_error            out  1      sticky, set by any parity mismatch seen at the egress
+parity_error            out  1      set by any parity mismatch seen at the egress, cleared by a write to PARITY_ERRORS
 scan_en                 in   1      scan shift enable
 scan_mode               in   1      test mode: ref_clk's logic runs on clk, resets bypass
 scan_in                 in   16     scan chain inputs
@@ -288,8 +288,9 @@
 ``m_axis_tlast`` is set on the header of a one-beat packet, on pixel beat n
 of a line (n as the header, after any rewrite, says), or at a recorded early
 end. Every beat's parity is checked at the egress. A mismatch in any byte
-sets ``parity_error`` until the next core reset, counts in PARITY_ERRORS of
-the beat's context, and the beat is still sent unchanged.
+sets ``parity_error``, counts in PARITY_ERRORS of the beat's context, and
+the beat is still sent unchanged. ``parity_error`` stays high until a write
+to PARITY_ERRORS or the next core reset (see Clearing the parity alarm).
 
 A packet of one or two beats costs the egress up to two idle cycles, because
 the scheduler reads ahead in the same context before it knows the packet's
@@ -319,8 +320,9 @@
 
 Configuration packets address the registers of their own context (the
 packet's ``tdest``). The value is bytes 4-7 (``tdata[63:32]``). A write to a
-read-only or unknown address is ignored, and a read of an unknown address
-returns zero. Fields narrower than 32 bits read back zero-extended (BUCKET is
+read-only or unknown address is ignored, except that a write to
+PARITY_ERRORS clears ``parity_error`` (below), and a read of an unknown
+address returns zero. Fields narrower than 32 bits read back zero-extended (BUCKET is
 sign-extended).
 
 =======  ================  ====  ======  ============================================
@@ -344,7 +346,7 @@
 0x23     FRAMES_SKIPPED    16    0
 0x24     BEATS_DROPPED     16    0
 0x25     BEATS_MERGED      16    0
-0x26     PARITY_ERRORS     16    0       counter, saturating at 0xFFFF (read only)
+0x26     PARITY_ERRORS     16    0       counter, saturating at 0xFFFF (read only; a write clears ``parity_error``)
 0x28     BAD_BEATS         16    0       beats charged to no context, saturating at
                                          0xFFFF (any context reads it)
 =======  ================  ====  ======  ============================================
@@ -355,8 +357,8 @@
 faults, and they saturate: an event at 0xFFFF leaves the count at 0xFFFF,
 and only a core reset clears it. A wrapping error count would read a small
 number, or zero, while faults go on, and a reader that samples once per
-fault-tolerant interval could not tell 1 fault from 65,537. The sticky
-``parity_error`` output is not affected. A core reset clears a saturated
+fault-tolerant interval could not tell 1 fault from 65,537. Saturation
+does not affect ``parity_error``. A core reset clears a saturated
 count like any other: an event in the cycle in which ``rst_n`` falls is lost
 with the reset, and an event on the first beat accepted after the reset
 (edge 4 below) counts as 1.
@@ -364,6 +366,30 @@
 Releases 1.0 and 1.1 wrap PARITY_ERRORS and BAD_BEATS like the other
 counters (an event at 0xFFFF gives 0). They saturate from release 1.2 on.
 
+Clearing the parity alarm
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+A config write to PARITY_ERRORS (0x26) of any context clears
+``parity_error``, so a safety manager can re-arm the alarm after a transient
+fault while the other contexts keep streaming. Its value is ignored. The
+write is accepted as every config write is (context below N, charged, good
+byte check, no early end pending; see the table of ingress outcomes). If its
+header is sampled at the ingress at edge t, ``parity_error`` is low after
+edge t+3, the edge at which a write to RATE would load that register. The
+PARITY_ERRORS counts and BAD_BEATS are not changed and clear only at a core
+reset, since they are the record of the faults.
+
+A mismatching egress beat on the ports after edge t+2 sets ``parity_error``
+at edge t+3 as usual: the set wins over the clear, so no fault is lost. A
+word that was corrupted before the clear and leaves the egress after it sets
+``parity_error`` again. A read of 0x26, a write to any other address and a
+write while ``parity_error`` is low change nothing. Writes to the other
+read-only addresses stay ignored.
+
+Releases 2.1 and earlier have no clear: ``parity_error`` stays high until the
+next core reset, and a write to 0x26 is ignored like any write to a
+read-only register.
+
 Writes are clamped as they are stored. MAX_PACKET is clamped to 1..4R.
 HIGH_WATERMARK is clamped to MAX_PACKET..4R, and a write of MAX_PACKET above
 the stored HIGH_WATERMARK raises HIGH_WATERMARK to it, so a context can
@@ -408,6 +434,8 @@
 read of a word still in a write queue             returns the queued word (newest match)
 egress send and a credit grant of one context     both applied; the used count moves by their sum
 in one cycle
+write to PARITY_ERRORS and a mismatching egress   ``parity_error`` stays high (the set wins)
+beat in the cycle before the write's clear edge
 ================================================  ===============================================
 
 Resets
