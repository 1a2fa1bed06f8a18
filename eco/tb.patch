--- a/tb/frc_tb.sv
+++ b/tb/frc_tb.sv
@@ -977,6 +977,11 @@
     end
   endfunction
 
+  // PARITY_ERRORS and BAD_BEATS hold at their top until a core reset.
+  function automatic int saturated(int count);
+    return (count > 'hffff) ? 'hffff : count;
+  endfunction
+
   function automatic int register_value(int c, int addr);
     case (addr)
       A_CONTROL: return enable[c];
@@ -994,7 +999,7 @@
       A_FSKIP: return frames[c][SKIPPED] & 16'hffff;
       A_DROPPED: return dropped[c] & 16'hffff;
       A_MERGED: return merged[c] & 16'hffff;
-      A_BAD: return bad_beats & 16'hffff;
+      A_BAD: return saturated(bad_beats);
       default: return 0;
     endcase
   endfunction
@@ -1313,8 +1318,8 @@
           b = isp_at(c, u) - sent_at(c, u - SNAP_SKEW);
         end
         default: begin
-          a = perr_at(c, u - SNAP_SKEW);
-          b = perr_at(c, u + SNAP_SKEW);
+          a = saturated(perr_at(c, u - SNAP_SKEW));
+          b = saturated(perr_at(c, u + SNAP_SKEW));
         end
       endcase
       if (a < 0) a = 0;
@@ -1332,10 +1337,7 @@
         snap_ready[i] = 1'b1;
       end
       if (!snap_ready[i] || !snap_seen[i]) continue;
-      if (snap_addr[i] == A_PERR)
-        ok = snap_hi[i] - snap_lo[i] >= 'hffff || ((snap_value[i] - snap_lo[i]) & 'hffff) <= snap_hi[i] - snap_lo[i];
-      else
-        ok = snap_value[i] >= snap_lo[i] && snap_value[i] <= snap_hi[i];
+      ok = snap_value[i] >= snap_lo[i] && snap_value[i] <= snap_hi[i];
       if (!ok)
         fail($sformatf("status of context %0d address %02h read at edge %0d: %0d, expected %0d..%0d",
                        snap_ctx[i], snap_addr[i], snap_edge[i], snap_value[i], snap_lo[i], snap_hi[i]));
@@ -3736,14 +3738,18 @@
   // counters through their top bits
   // ------------------------------------------------------------------
 
-  // Every per-context counter goes just past bit 15, and those of the last context and BAD_BEATS
-  // go once round their top as well.
-  localparam int COUNT_HIGH = 'h8001;
+  // BAD_BEATS and PARITY_ERRORS of every context run two events past their saturation, and the
+  // six wrapping counters of the last context go once round their top.
   localparam int COUNT_ROUND = 'h10001;
 
-  // reads every 4096 counts, on both sides of bit 15 and of the wrap, and at the end
+  // reads every 4096 counts, on both sides of bit 15 and of the top, and at the end
   function automatic bit count_milestone(int n, int last);
-    return (n & 'hfff) == 0 || n == 'h7fff || n == 'hffff || n == last;
+    return (n & 'hfff) == 0 || n == 'h7fff || n == 'hfffe || n == 'hffff || n == last;
+  endfunction
+
+  // exact PARITY_ERRORS reads
+  function automatic bit parity_milestone(int n);
+    return n == 'h7fff || n == 'h8000 || n == 'hfffe || n == 'hffff || n == 'h10000 || n == COUNT_ROUND;
   endfunction
 
   function automatic int next_milestone(int n, int last);
@@ -3762,6 +3768,34 @@
     steps(40);
   endtask
 
+  // PARITY_ERRORS is read once the egress is quiet, where its snapshot is exact.
+  task automatic check_parity_count(int c, int expected);
+    settle_context(c);
+    perr_answers.delete();
+    build_read(c, A_PERR);
+    commit(c);
+    settle_context(c);
+    if (perr_answers.size() != 1 || perr_answers[0] != expected)
+      fail($sformatf("PARITY_ERRORS of context %0d after %0d faulty words: %0d answers, first %0d, expected %0d",
+                     c, perr_cum[c], perr_answers.size(), (perr_answers.size() > 0) ? perr_answers[0] : -1, expected));
+  endtask
+
+  // A line with a byte fault in every pixel beat adds one to PARITY_ERRORS per beat. Half-ring
+  // lines let the sender collect the credits for the next line while the last one streams.
+  task automatic count_parity(int c, int last);
+    int total = 0;
+    while (total < last) begin
+      int m = next_milestone(total, last) - total;
+      if (m > RING / 2 - 1) m = RING / 2 - 1;
+      stream_room(c);
+      build_line(c, m, total);
+      for (int k = 1; k <= m; k++) flip_user(k, k % 32);
+      commit(c);
+      total += m;
+      if (parity_milestone(total)) check_parity_count(c, saturated(total));
+    end
+  endtask
+
   task automatic count_bad();
     for (int i = 1; i <= COUNT_ROUND; i++) begin
       stream_room(-1);
@@ -3810,8 +3844,7 @@
   endtask
 
   // Every binned pair carries one byte fault, so it adds one to BEATS_MERGED at the ingress and one
-  // to PARITY_ERRORS at the egress. PARITY_ERRORS is read once the egress is quiet, where its
-  // snapshot is exact.
+  // to PARITY_ERRORS at the egress.
   task automatic count_decimated(int c, int last);
     int pairs = MAX_COUNT / 2;
     int total = 0;
@@ -3836,16 +3869,7 @@
           build_read(c, A_MERGED);
           commit(c);
         end
-        if (total == 'h7fff || total == 'h8000 || total == 'hffff || total == 'h10000 || total == last) begin
-          settle_context(c);
-          perr_answers.delete();
-          build_read(c, A_PERR);
-          commit(c);
-          settle_context(c);
-          if (perr_answers.size() != 1 || perr_answers[0] != (total & 'hffff))
-            fail($sformatf("PARITY_ERRORS of context %0d after %0d faulty binned words: %0d answers, first %0d",
-                           c, total, perr_answers.size(), (perr_answers.size() > 0) ? perr_answers[0] : -1));
-        end
+        if (parity_milestone(total)) check_parity_count(c, saturated(total));
       end
     end
   endtask
@@ -3880,26 +3904,83 @@
     settle_context(c);
   endtask
 
+  // Core reset with BAD_BEATS and every PARITY_ERRORS saturated. rst_n falls after the first edge
+  // that samples a beat charged to nothing while a faulty word of context 0 leaves the egress, so
+  // both counters have an event in flight. The beat at the accept edge finds no credit yet, so
+  // BAD_BEATS must read 1 at the first read that can follow it.
+  task automatic reset_saturated(real offset);
+    int c = 0;
+    int n = 0;
+    int bad;
+    bit caught = 1'b0;
+    drain(4000);
+    steps(20);
+    build_line(c, 40, 0);
+    for (int k = 1; k <= 40; k++) flip_user(k, k % 32);
+    commit(-1);
+    for (int i = 0; i < 40; i++) begin
+      build_marker(N + i % (DESTS - N), T_FS, i);
+      commit(-1, M_FORCE);
+    end
+    while (!caught && n < 2000) begin
+      bad = bad_beats;
+      step();
+      n++;
+      caught = bad_beats > bad && m_valid && int'(m_dest) == c && (parity_of(m_data) ^ m_user) != 0;
+    end
+    if (!caught) fail("bench: no edge with a faulty egress word and a beat charged to nothing");
+    $display("counters: core reset after edge %0d, BAD_BEATS driven to %0d, PARITY_ERRORS of context %0d to %0d",
+             edge_count, bad_beats, c, perr_cum[c]);
+
+    for (int d = 0; d < contexts; d++) cq[d].delete();
+    oq.delete();
+    in_tag_first[7] = -1;
+    build_marker(c, T_FS, 0);
+    commit(-1, M_FORCE, 7);
+    core_reset(4, offset, -1);
+    for (int d = 0; d < contexts; d++) begin
+      isp_auto[d] = 1'b1;
+      isp_owed[d] = RING;
+    end
+    steps(4);
+    if (in_tag_first[7] != accept_edge || bad_beats != 1)
+      fail($sformatf("bench: the beat at accept edge %0d came at edge %0d and left BAD_BEATS at %0d",
+                     accept_edge, in_tag_first[7], bad_beats));
+
+    // every register at its reset value but BAD_BEATS, then one fault on context 0
+    read_all_registers();
+    drain(4000);
+    check_parity_count(c, 0);
+    build_line(c, 3, 1);
+    flip_user(2, 9);
+    commit(c);
+    check_parity_count(c, 1);
+  endtask
+
   task automatic run_counters();
     int start;
-    max_edges = 3 * COUNT_ROUND + 7 * (COUNT_ROUND - COUNT_HIGH) + (7 * COUNT_HIGH + 3000) * N;
+    max_edges = (N + 10) * COUNT_ROUND;
     power_on();
     for (int c = 0; c < contexts; c++) isp_owed[c] = 3 * RING;
     start = edge_count;
     count_bad();
     for (int c = 0; c < contexts; c++) begin
-      int last = (c == N - 1) ? COUNT_ROUND : COUNT_HIGH;
-      count_passed(c, last);
-      count_skipped(c, last);
-      count_decimated(c, last);
-      count_buffered(c, last);
+      bit wraps = c == N - 1;
+      int last = wraps ? COUNT_ROUND : 0;
+      if (wraps) begin
+        count_passed(c, last);
+        count_skipped(c, last);
+        count_decimated(c, last);
+        count_buffered(c, last);
+      end else count_parity(c, COUNT_ROUND);
       $display("counters: context %0d at edge %0d: passed %0d, buffered %0d, decimated %0d, skipped %0d, dropped %0d, merged %0d, parity errors %0d",
                c, edge_count, frames[c][PASS], frames[c][BUFFERED], frames[c][DECIMATED], frames[c][SKIPPED],
                dropped[c], merged[c], perr_cum[c]);
       if (frames[c][PASS] != last || frames[c][BUFFERED] != last || frames[c][DECIMATED] != last ||
-          frames[c][SKIPPED] != last || dropped[c] != last || merged[c] != last || perr_cum[c] != last)
-        fail($sformatf("bench: the counters of context %0d were not all driven to %0d", c, last));
+          frames[c][SKIPPED] != last || dropped[c] != last || merged[c] != last || perr_cum[c] != COUNT_ROUND)
+        fail($sformatf("bench: the counters of context %0d were not all driven to their targets", c));
     end
+    reset_saturated(0.3);
     $display("FIGURE counter_cycles %0d", edge_count - start);
     final_reads();
   endtask
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,8 +28,8 @@
 the time base counts again after its reset). A frame start is only sent once
 all timings still in play agree on its decision, and BUCKET answers prune them.
 Registers that the egress side moves (OCCUPANCY, ISP_CREDITS, PARITY_ERRORS)
-are checked against their range over a window around the read, and
-PARITY_ERRORS is compared modulo 2^16, since it wraps. A bucket that
+are checked against their range over a window around the read. The expected
+PARITY_ERRORS and BAD_BEATS stop at 0xFFFF, as the block's do. A bucket that
 cannot move is left out of the hypotheses. That holds for a bucket whose
 RATE, DEPTH and frame debits have been zero since reset, and for one with a
 RATE of zero, inside its cap, once every hypothesis has applied its last
@@ -53,7 +53,7 @@
 Each run is chosen by ``+test=NAME`` and, where it draws random numbers, a
 fixed ``+seed=N``. The twelve runs that sign-off lists in the design
 description take about two seconds together once built. ``test=long_frame``
-and ``test=counters`` (9 to 16 s each) are much longer, so sign-off runs them
+and ``test=counters`` (7 to 16 s each) are much longer, so sign-off runs them
 as an extra bench of ``frc_tb`` with the short ``test=held_half``, and the
 gate-level simulation does not repeat them. At N = 6 the fifteen runs took
 22.9 s and 30.4 s in the last two ``make bench-sizes`` runs of run 11, which
@@ -121,8 +121,9 @@
 ``test=long_frame``          one passed frame of more than 262,144 line words on
                              every context, interleaved line by line, with BUCKET
                              checked against a saturated frame count
-``test=counters``            every per-context counter past 2^15, those of the last
-                             context and BAD_BEATS once round their top
+``test=counters``            PARITY_ERRORS of every context and BAD_BEATS past their
+                             saturation, the wrapping counters of the last context
+                             once round their top, a core reset with both saturated
 ===========================  ===========================================================  =========
 
 Test mode
@@ -460,14 +461,20 @@
 Counters
 ~~~~~~~~
 
-``test=counters`` drives every per-context counter of every context past 2^15
-and reads it back exactly. The counters wrap at 16 bits (FRC interface,
-Registers). Each event reaches its counter through one ingress beat, except
-PARITY_ERRORS, which counts egress beats, and the ingress takes one beat a
-cycle. The run is therefore bound by the number of events, about seven beats
-for each count of a context. Contexts are taken one at a time, so that the
-packets of one context stream without costing the egress any cycles. Every
-bucket stays at exactly zero, so the decisions follow from the levels alone.
+``test=counters`` takes BAD_BEATS and the PARITY_ERRORS of every context two
+events past 0xFFFF, and the six wrapping counters of the last context once
+round their top. The two error counts saturate at 0xFFFF and the others wrap
+at 16 bits (FRC interface, Registers). Each event reaches its counter through
+one ingress beat, except PARITY_ERRORS, which counts egress beats, and the
+ingress takes one beat a cycle. The run is therefore bound by the number of
+events. Contexts are taken one at a time, so that the packets of one context
+stream without costing the egress any cycles. Every bucket stays at exactly
+zero, so the decisions follow from the levels alone.
+
+BAD_BEATS goes first, with one-beat packets to ``tdest`` N to 15. Contexts 0
+to N-2 then send passed lines of up to 2R-1 pixel beats with a byte fault in
+every pixel beat, so each beat adds one to PARITY_ERRORS. The last context
+takes its counters through four phases.
 
 =========  ==========================  ===============================  ===========================
 phase      settings                    each step                        counters
@@ -485,25 +492,45 @@
 
 For the buffered phase the ISP stops until the context's credits are spent and
 a backlog has built up, and then returns one credit for each beat sent, which
-holds the backlog steady. BAD_BEATS goes first, with one-beat packets to
-``tdest`` N to 15.
+holds the backlog steady.
 
-Reads fall every 4,096 counts, at 0x7FFF (bits 14:0 set), 0x8000 and at the
-end, 0x8001. For the last context and BAD_BEATS the run goes on through
-0xFFFF, 0x10000 (read as zero) and 0x10001. A configuration read includes
-every earlier ingress beat, so these answers are exact wherever they fall in
-the stream. PARITY_ERRORS is read at 0x7FFF, 0x8000 and the end, and around the
-wrap for the last context, once the context's egress has gone quiet, where its
-snapshot is exact. The run compares those answers itself as well. At N = 6 the
-run takes 1,704,546 cycles.
-
-On contexts 0 to N-2 every bit of every counter is set and cleared, but bit 15
-is never cleared by a carry. A counter there that saturated at 0xFFFF or lost
-the carry out of bit 15 would go unseen. Taking those 35 counters round as well
-would add about 1.2 million cycles, about 10 s, which does not fit the time
-the extra bench is given. Bench copies with BEATS_DROPPED of context 5 stuck
-at zero in bit 11, and with a BAD_BEATS that saturates, failed at the reads of
-0x7FFF and 0xFFFF and at the read of 0x10000.
+BAD_BEATS and the wrapping counters are read every 4,096 counts and at 0x7FFF
+(bits 14:0 set), 0xFFFE, 0xFFFF and 0x10001. At 0x10000 and 0x10001 the
+wrapping counters read 0 and 1, and BAD_BEATS reads 0xFFFF. A configuration
+read includes every earlier ingress beat, so these answers are exact wherever
+they fall in the stream. PARITY_ERRORS is read at 0x7FFF, 0x8000, 0xFFFE,
+0xFFFF, 0x10000 and 0x10001 once the context's egress has gone quiet, where
+its snapshot is exact, and the run compares those answers itself as well.
+
+The run ends with a core reset while BAD_BEATS and every PARITY_ERRORS stand
+at 0xFFFF. Context 0 sends a line of 40 pixel beats, each with a byte fault,
+followed by one-beat packets to ``tdest`` N and above. ``rst_n`` falls half a
+cycle after the first edge that samples one of those packets while a faulty
+word of the line is on ``m_axis``, so both counters have an event in the cycle
+of the fall. A frame start of context 0 waits for the accept edge (edge 4),
+where it finds no credit yet and counts in BAD_BEATS. Every register of every
+context is then read, and every counter must read 0 except BAD_BEATS, which
+must read 1. PARITY_ERRORS of context 0 must then read 1 after a line with one
+faulty pixel beat. No read can come before the beat at edge 4, because a read
+needs a credit, so BAD_BEATS is never seen at 0 after the reset.
+
+At N = 6 the run takes 873,689 cycles and 7.3 s, against 1,704,546 cycles for
+the release 1.1 run, which took every counter of contexts 0 to N-2 past 2^15.
+Those wrapping counters now stay at zero in this run. Release 1.2 changes only
+the two error counts, and taking the others along would add about a million
+cycles.
+
+Release 1.1's RTL, which wraps both error counts, fails the run at the first
+read past 0xFFFF:
+
+.. code-block:: text
+
+   ERROR edge 65596: status of context 0 address 28 (read at ingress edge 65588): 0, expected 65535
+
+RTL copies whose PARITY_ERRORS stopped at 0x7FFF, and whose saturated
+BAD_BEATS or PARITY_ERRORS ignored the core reset because the saturation gate
+enclosed the reset term, failed at the read of 0x8000 on context 0 and at the
+reads after the reset.
 
 Reset with a packet in flight
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -712,6 +739,9 @@
   two mismatching bytes in one egress beat, which counts once.
 * A core reset leaves no trace of a packet whose header is inside the block
   when ``rst_n`` falls, and the next frame starts from the reset state exactly.
+* An event in the cycle in which ``rst_n`` falls is a beat sampled at the last
+  rising edge before the fall, or an egress word that left after that edge.
+  The first PARITY_ERRORS event after a reset is the first faulty egress word.
 * A buffered frame needs the ISP to be behind. ``test=counters`` makes it so by
   occupancy above a LOW_WATERMARK of zero, never by a context without egress
   credits, since such a context stops its own egress.
