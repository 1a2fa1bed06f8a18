--- a/tb/frc_tb.sv
+++ b/tb/frc_tb.sv
@@ -369,6 +369,31 @@
   // parity_error tracking
   int first_mismatch;
   int first_perr;
+  int last_mismatch;
+  bit perr_before;
+  bit mismatch_before;
+
+  // A write to PARITY_ERRORS whose header is sampled at edge t clears parity_error at edge t+3,
+  // unless a mismatching beat is on the egress ports after edge t+2.
+  localparam int CLEAR_DELAY = 3;
+  int clear_due [$];
+  int clear_write_edge = -1;
+  int clears_met = 0;
+
+  // accepted config writes by edge, for the report of a fall
+  int write_edge_at [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
+  int write_addr_at [8];
+
+  // beats shaped as a write to PARITY_ERRORS that the ingress does not take, by edge
+  localparam int R_DEST = 0;
+  localparam int R_CREDIT = 1;
+  localparam int R_CHECK = 2;
+  localparam int R_EARLY = 3;
+  localparam int R_INSIDE = 4;
+  int refused_edge_at [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
+  int refused_why_at [8];
+  int refused_ctx_at [8];
+  int refused_last = -1;
 
   // liveness tracking
   int stall_limit = STALL_LIMIT;
@@ -648,6 +673,10 @@
     half_user = '0;
     first_mismatch = -1;
     first_perr = -1;
+    last_mismatch = -100;
+    perr_before = 1'b0;
+    mismatch_before = 1'b0;
+    clear_due.delete();
     stall_run = 0;
     no_grant_run = 0;
     cur.delete();
@@ -1015,6 +1044,8 @@
 
   task automatic config_write(int c, int addr, logic [31:0] v, int e);
     longint value = longint'(v);
+    write_edge_at[e & 7] = e;
+    write_addr_at[e & 7] = addr;
     case (addr)
       A_CONTROL: enable[c] = v[0];
       A_RATE: begin
@@ -1040,6 +1071,10 @@
         else hwm[c] = int'(value);
       end
       A_LOW: low_mark[c] = (value > RING) ? RING : int'(value);
+      A_PERR: begin
+        clear_due.push_back(e + CLEAR_DELAY);
+        clear_write_edge = e;
+      end
       A_MAXPKT: begin
         mp_prev[c] = mp_min(c);
         mp_edge[c] = e;
@@ -1092,6 +1127,27 @@
     mark_done(pkt_id, e);
   endtask
 
+  function automatic void note_refused(int c, int e, int why);
+    refused_edge_at[e & 7] = e;
+    refused_why_at[e & 7] = why;
+    refused_ctx_at[e & 7] = c;
+    refused_last = e;
+  endfunction
+
+  function automatic string refused_text(int why, int c);
+    case (why)
+      R_DEST: return $sformatf("tdest %0d, not below N", c);
+      R_CREDIT: return $sformatf("context %0d holds no ingress credit", c);
+      R_CHECK: return "a failed byte check";
+      R_EARLY: return $sformatf("context %0d awaits its early end on the egress", c);
+      default: return $sformatf("a beat inside a packet of context %0d, not a header", c);
+    endcase
+  endfunction
+
+  function automatic bit shaped_as_clear(logic [255:0] d);
+    return d[7:0] == T_WR && d[15:8] == 8'(A_PERR);
+  endfunction
+
   task automatic ingest_beat(int e, logic [255:0] d, logic [31:0] u, int dest, bit last, int tag, bit mark);
     bit charged;
     int c;
@@ -1122,6 +1178,12 @@
       bad = (c >= N) || !charged || (parity_of(d) != u) || typ == 8'h00 || typ >= T_ST ||
             (typ == T_LINE && d[47:32] > MAX_COUNT);
       if (c < N) bad = bad || awaiting[c];
+      if (bad && shaped_as_clear(d)) begin
+        if (c >= N) note_refused(c, e, R_DEST);
+        else if (!charged) note_refused(c, e, R_CREDIT);
+        else if (parity_of(d) != u) note_refused(c, e, R_CHECK);
+        else note_refused(c, e, R_EARLY);
+      end
       if (bad) begin
         pkt_drop = 1'b1;
         drop_charged(charged, c, e);
@@ -1241,6 +1303,7 @@
     charged = (c < N) && held[c] > 0;
     if (charged) held[c]--;
     pkt_k++;
+    if (shaped_as_clear(d)) note_refused(c, e, R_INSIDE);
     if (pkt_drop || pkt_type != T_LINE || pkt_k > pkt_n || dest != c || !charged) begin
       bit half_held = !pkt_drop && pkt_type == T_LINE && pkt_binned && pkt_written % 2 == 1;
 
@@ -1464,6 +1527,7 @@
     mismatch = (parity_of(m_data) ^ m_user) != 0;
     if (mismatch) begin
       perr_cum[c]++;
+      last_mismatch = t;
       if (first_mismatch < 0) first_mismatch = t;
     end
     if (w.tag > 0 && w.tag < 8) begin
@@ -1557,10 +1621,49 @@
   endtask
 
   task automatic check_parity_flag(int t);
+    bit clear_edge;
+    bit met;
+    int w = t - CLEAR_DELAY;
+
+    // clear edges (FRC interface, Clearing the parity alarm)
+    while (clear_due.size() > 0 && clear_due[0] < t) void'(clear_due.pop_front());
+    clear_edge = clear_due.size() > 0 && clear_due[0] == t;
+    if (clear_edge) void'(clear_due.pop_front());
+    met = clear_edge && mismatch_before;
+    if (clear_edge && perr_before) begin
+      if (met) begin
+        clears_met++;
+        if (!parity_error) begin
+          fail($sformatf("parity_error cleared at edge %0d by the write at edge %0d, but a mismatching egress beat left after edge %0d",
+                         t, t - CLEAR_DELAY, t - 1));
+          first_perr = -1;
+          first_mismatch = t - 1;
+        end
+      end else if (parity_error) begin
+        fail($sformatf("parity_error still high after edge %0d, the clear edge of the write to PARITY_ERRORS at edge %0d",
+                       t, t - CLEAR_DELAY));
+      end else begin
+        first_perr = -1;
+        first_mismatch = (last_mismatch == t) ? t : -1;
+      end
+    end
+    perr_before = parity_error;
+    mismatch_before = last_mismatch == t;
+
     if (parity_error && first_perr < 0) first_perr = t;
     if (first_perr >= 0 && !parity_error) begin
-      fail("parity_error fell without a core reset");
+      int r = (w >= 0 && refused_edge_at[w & 7] == w) ? w : -1;
+      for (int e = t - 1; e >= t - 6 && r < 0; e--) if (e >= 0 && refused_edge_at[e & 7] == e) r = e;
+      if (r >= 0)
+        fail($sformatf("parity_error fell after edge %0d, %0d edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept (edge %0d, %s)",
+                       t, t - r, r, refused_text(refused_why_at[r & 7], refused_ctx_at[r & 7])));
+      else if (w >= 0 && write_edge_at[w & 7] == w)
+        fail($sformatf("parity_error fell without a core reset or a clear edge of a write to PARITY_ERRORS (the config write at edge %0d was to %02h)",
+                       w, write_addr_at[w & 7]));
+      else
+        fail($sformatf("parity_error fell without a core reset or a clear edge of a write to PARITY_ERRORS (no config write at edge %0d)", w));
       first_perr = -1;
+      first_mismatch = (last_mismatch == t) ? t : -1;
     end
     if (first_perr >= 0 && t >= first_perr + 2 && (first_mismatch < 0 || first_mismatch > first_perr + 2)) begin
       fail($sformatf("parity_error rose after edge %0d with no mismatching egress beat", first_perr));
@@ -2509,6 +2612,271 @@
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // clearing the parity alarm
+  // ------------------------------------------------------------------
+
+  // PARITY_ERRORS of context c, read on a quiet egress, where the snapshot is exact
+  task automatic parity_count(int c, output int count);
+    drain(2000);
+    perr_answers.delete();
+    cfg_read(c, A_PERR);
+    drain(500);
+    count = (perr_answers.size() == 1) ? perr_answers[0] : -1;
+    if (count != saturated(perr_cum[c]))
+      fail($sformatf("PARITY_ERRORS of context %0d read %0d on a quiet egress, expected %0d", c, count, saturated(perr_cum[c])));
+  endtask
+
+  // A write to PARITY_ERRORS from context c, its header sampled at edge t. parity_error keeps the
+  // level it had before edge t up to edge t+2, and after edge t+3 it is high exactly when a
+  // mismatching beat left the egress after edge t+2. Callers keep the egress free of faulty words
+  // around a write made with the alarm down.
+  task automatic write_parity_errors(int c, logic [31:0] value);
+    int previous = clear_write_edge;
+    int n = 0;
+    int t;
+    bit level;
+    bit met;
+    string cause;
+    cfg_write(c, A_PERR, value);
+    while (clear_write_edge == previous && n < 400) begin
+      level = parity_error;
+      step();
+      n++;
+    end
+    if (clear_write_edge == previous) begin
+      fail($sformatf("bench: the write to PARITY_ERRORS of context %0d was not taken within %0d cycles", c, n));
+      return;
+    end
+    t = clear_write_edge;
+    for (int e = t; e < t + CLEAR_DELAY; e++) begin
+      if (e > t) step();
+      if (parity_error !== level)
+        fail($sformatf("parity_error %0d after edge %0d, expected %0d up to edge %0d (write to PARITY_ERRORS of context %0d at edge %0d)",
+                       parity_error, edge_count, level, t + CLEAR_DELAY - 1, c, t));
+    end
+    met = last_mismatch == t + CLEAR_DELAY - 1;
+    cause = met ? "a mismatching egress beat after the edge before" : "no mismatching egress beat after the edge before";
+    step();
+    if (parity_error !== met)
+      fail($sformatf("parity_error %0d after edge %0d, expected %0d (write to PARITY_ERRORS of context %0d at edge %0d, alarm %0d before it, %s)",
+                     parity_error, edge_count, met, c, t, level, cause));
+    $display("write to PARITY_ERRORS of context %0d at edge %0d: parity_error %0d after edge %0d, %0d after edge %0d",
+             c, t, level, t + CLEAR_DELAY - 1, parity_error, t + CLEAR_DELAY);
+  endtask
+
+  // The alarm stays as it is over a read of PARITY_ERRORS, writes to 0x27, BAD_BEATS and CONTROL,
+  // and writes to PARITY_ERRORS that the ingress drops (a failed byte check, a tdest of N).
+  task automatic other_accesses(int c);
+    bit level = parity_error;
+    cfg_read(c, A_PERR);
+    cfg_write(c, 'h27, 32'hffff_ffff);
+    cfg_write(c, A_BAD, 32'hffff_ffff);
+    cfg_write(c, A_CONTROL, enable[c]);
+    build_write(c, A_PERR, 32'h0);
+    flip_user(0, 9);
+    commit(-1);
+    build_write(N, A_PERR, 32'h0);
+    commit(-1, M_FORCE);
+    drain(500);
+    steps(2 * CLEAR_DELAY);
+    if (parity_error !== level)
+      fail($sformatf("parity_error went from %0d to %0d over a read of PARITY_ERRORS, writes to 0x27, BAD_BEATS and CONTROL and dropped writes to PARITY_ERRORS of context %0d",
+                     level, parity_error, c));
+  endtask
+
+  // A queued beat shaped as a write to PARITY_ERRORS that the ingress must not accept, for the
+  // reason given. The alarm is high before it and stays high past the edge at which an accepted
+  // write would have cleared it.
+  task automatic refused_write(int c, int why, output int t);
+    int previous = refused_last;
+    int n = 0;
+    bit armed = parity_error;
+    t = -1;
+    if (!armed) fail("bench: parity_error low before a beat shaped as a write to PARITY_ERRORS that the ingress does not accept");
+    while (refused_last == previous && n < 600) begin
+      step();
+      n++;
+    end
+    if (refused_last == previous) begin
+      fail($sformatf("bench: no beat shaped as a write to PARITY_ERRORS refused for %s within %0d cycles", refused_text(why, c), n));
+      return;
+    end
+    t = refused_last;
+    if (refused_why_at[t & 7] != why || refused_ctx_at[t & 7] != c)
+      fail($sformatf("bench: the beat shaped as a write to PARITY_ERRORS at edge %0d was refused for %s, not for %s",
+                     t, refused_text(refused_why_at[t & 7], refused_ctx_at[t & 7]), refused_text(why, c)));
+    while (edge_count < t + CLEAR_DELAY + 2) step();
+    if (armed && !parity_error)
+      fail($sformatf("parity_error low after edge %0d, past the clear edge of a beat shaped as a write to PARITY_ERRORS at edge %0d that the ingress does not accept (%s)",
+                     edge_count, t, refused_text(why, c)));
+    $display("beat shaped as a write to 0x26 at edge %0d refused (%s): parity_error %0d after edge %0d",
+             t, refused_text(why, c), parity_error, edge_count);
+  endtask
+
+  // The ISP of context c stops returning credits, and a long line spends all but a few of those
+  // the egress holds, so the context's next packet waits in its ring below MAX_PACKET credits.
+  task automatic stall_egress(int c);
+    int n = 0;
+    drain(2000);
+    while (isp_owed[c] > 0 && n < 4 * RING) begin
+      step();
+      n++;
+    end
+    isp_paused[c] = 1'b1;
+    build_line(c, LONG_LINE, 30);
+    commit(-1);
+    wait_sent(2 * RING);
+    while (eq[c].size() > 0 && n < 8 * RING) begin
+      step();
+      n++;
+    end
+    steps(20);
+    if (eq[c].size() > 0 || isp_cum[c] - sent_cum[c] >= max_packet[c])
+      fail($sformatf("bench: the egress of context %0d holds %0d credits with %0d words waiting, MAX_PACKET %0d",
+                     c, isp_cum[c] - sent_cum[c], eq[c].size(), max_packet[c]));
+  endtask
+
+  task automatic release_egress(int c);
+    isp_paused[c] = 1'b0;
+    drain(6 * RING);
+  endtask
+
+  // Header not charged: behind the stalled egress a line of 4R words fills the ring to
+  // HIGH_WATERMARK, so the sender holds no credit when the write comes. The write counts in
+  // BAD_BEATS and nowhere else.
+  task automatic write_without_credit(int c);
+    int bad_before;
+    int dropped_before;
+    int t;
+    stall_egress(c);
+    build_line(c, MAX_COUNT, 31);
+    commit(-1);
+    wait_sent(2 * RING);
+    steps(20);
+    if (held[c] != 0 || ingest_cum[c] - sent_cum[c] != hwm[c])
+      fail($sformatf("bench: context %0d holds %0d ingress credits with %0d words in its ring, HIGH_WATERMARK %0d",
+                     c, held[c], ingest_cum[c] - sent_cum[c], hwm[c]));
+    bad_before = bad_beats;
+    dropped_before = dropped[c];
+    build_write(c, A_PERR, 32'h0);
+    commit(-1, M_FORCE);
+    refused_write(c, R_CREDIT, t);
+    if (bad_beats != bad_before + 1 || dropped[c] != dropped_before)
+      fail($sformatf("bench: the write to PARITY_ERRORS of context %0d without a credit counted %0d in BAD_BEATS and %0d in BEATS_DROPPED",
+                     c, bad_beats - bad_before, dropped[c] - dropped_before));
+    cfg_read((c + 1) % N, A_BAD);
+    release_egress(c);
+    cfg_read(c, A_BAD);
+    cfg_read(c, A_DROPPED);
+    drain(500);
+  endtask
+
+  // Headers while the context awaits its early end on the egress: one on the edge after the tlast
+  // beat, while the end is still on its way to the egress, and one long after. Both hold a credit,
+  // so only the pending end drops them, and each counts in BEATS_DROPPED.
+  task automatic write_awaiting_early_end(int c);
+    int bad_before;
+    int dropped_before;
+    int tlast_edge;
+    int t;
+    stall_egress(c);
+    bad_before = bad_beats;
+    dropped_before = dropped[c];
+    build_line(c, 10, 32);
+    cut_at(3);
+    commit(-1);
+    build_write(c, A_PERR, 32'h0);
+    commit(-1, M_AWAIT);
+    refused_write(c, R_EARLY, t);
+    tlast_edge = done_edge(await_pkt[c]);
+    if (t >= 0 && t != tlast_edge + 1)
+      fail($sformatf("bench: the write to PARITY_ERRORS of context %0d came at edge %0d, not right after its tlast beat at edge %0d",
+                     c, t, tlast_edge));
+    steps(30);
+    build_write(c, A_PERR, 32'hffff_ffff);
+    commit(-1, M_AWAIT);
+    refused_write(c, R_EARLY, t);
+    if (dropped[c] != dropped_before + 2 || bad_beats != bad_before)
+      fail($sformatf("bench: the writes to PARITY_ERRORS of context %0d behind its early end counted %0d in BEATS_DROPPED and %0d in BAD_BEATS",
+                     c, dropped[c] - dropped_before, bad_beats - bad_before));
+    release_egress(c);
+    cfg_read(c, A_DROPPED);
+    drain(500);
+  endtask
+
+  // Beats inside a line that carry the type and address of a write to PARITY_ERRORS: the first is
+  // written as pixel data, the second lies beyond the count and is dropped.
+  task automatic write_shaped_pixels(int c);
+    int t;
+    build_header(c, T_LINE, 8'h00, 16'd33, 32'd1, 1'b0);
+    add_beat(32'h2604, c, 1'b0);
+    add_beat(32'h2604, c, 1'b1);
+    commit(-1);
+    refused_write(c, R_INSIDE, t);
+    drain(500);
+    steps(2 * CLEAR_DELAY);
+    if (!parity_error) fail($sformatf("parity_error low after a line of context %0d with pixel beats shaped as writes to PARITY_ERRORS", c));
+    cfg_read(c, A_DROPPED);
+  endtask
+
+  // Contexts 0 and 1 carry the faults, contexts 2 and 3 write PARITY_ERRORS, and the last two
+  // contexts send the writes that the ingress refuses.
+  task automatic parity_clears();
+    int count_before [2];
+    int count_after [2];
+
+    // one beat charged to nothing, so that BAD_BEATS has a count to keep
+    build_marker(N, T_FS, 0);
+    commit(-1, M_FORCE);
+
+    // alarm up: other accesses and refused writes keep it, a write to PARITY_ERRORS clears it,
+    // counts stay
+    for (int c = 0; c < 2; c++) parity_count(c, count_before[c]);
+    other_accesses(2);
+    write_without_credit(N - 2);
+    write_awaiting_early_end(N - 1);
+    write_shaped_pixels(N - 2);
+    write_parity_errors(2, 32'h0000_0000);
+    for (int c = 0; c < 2; c++) begin
+      parity_count(c, count_after[c]);
+      if (count_before[c] == 0 || count_after[c] != count_before[c])
+        fail($sformatf("PARITY_ERRORS of context %0d read %0d before the clear and %0d after it", c, count_before[c], count_after[c]));
+    end
+    cfg_read(2, A_BAD);
+    drain(500);
+    if (bad_beats == 0) fail("bench: BAD_BEATS was zero at the clear");
+
+    // alarm down: the same accesses and a write to PARITY_ERRORS leave it down
+    write_parity_errors(3, 32'hffff_ffff);
+    other_accesses(3);
+
+    // A new fault on context 1 raises the alarm. A second line, faulty in every pixel beat, waits
+    // in the ring until the ISP has given back the credits of the first.
+    isp_paused[1] = 1'b1;
+    build_line(1, LONG_LINE, 20);
+    flip_data(LONG_LINE / 2, 77);
+    commit(-1);
+    build_line(1, LONG_LINE, 21);
+    for (int k = 1; k <= LONG_LINE; k++) flip_user(k, k % 32);
+    commit(-1);
+    wait_sent(1000);
+    steps(20);
+    if (!parity_error) fail("parity_error low after a new fault on context 1");
+
+    // a clear edge in the middle of the faulty line: the set wins
+    isp_paused[1] = 1'b0;
+    wait_started(1, 2 * RING + 100);
+    steps(LONG_LINE / 4);
+    write_parity_errors(2, rnd());
+    if (clears_met == 0) fail("bench: no clear edge of a write to PARITY_ERRORS met a mismatching egress beat");
+    drain(2000);
+
+    // with the faulty words gone, a clear takes the alarm down again
+    write_parity_errors(3, 32'h0000_0001);
+    $display("parity alarm: %0d clear edges met a mismatching egress beat", clears_met);
+  endtask
+
   task automatic run_binning();
     int sizes [8] = '{LONG_LINE, LONG_LINE - 1, 1, 0, 2, 3, 7, LONG_LINE};
     max_edges = 6000 + 800 * N;
@@ -2580,6 +2948,7 @@
     cfg_read(1, A_PERR);
     cfg_read(0, A_MERGED);
     cfg_read(2, A_DROPPED);
+    parity_clears();
 
     held_half_cuts(1'b0);
     final_reads();
