Run 26: the testbench at any clock period
=========================================

Release 2.0's 1.1 GHz level stopped in the locked bench's reset run, so its
bench, coverage, mutant and gate-level checks never judged the design. We
found two faults of the bench's timing, both about the period. The reset
release waited half a period less a fixed 0.5, 0.3 or 0.12 ns after a
falling edge of clk, which is -45.5 ps at 0.909 ns, and the simulator
stopped ("Missed a time slot"). And on the bench's 1 ps time grid the
454.5 ps half period ran as 455 ps: sign-off's own logs of release 2.0 read
"SIGNOFF clock clk 0.910000" in all 11 runs that got that far, while the
bench's tick prediction placed edges at multiples of 0.909 ns and fell 1 ps
behind per cycle.

The correction is tb/frc_tb_period.patch, against the locked bench. The
bench runs on a 1 fs grid, so that 454.5 ps and the quarter period are
exact, and every time that stands for a place in clk's cycle is a fraction
of the period: the reset leads 0.5, 0.3 and 0.12 (reset_saturated's 0.3
and power-on's release at the falling edge among them) and the sweep's
0.35 phase. At 0.909 ns the releases fall on the falling edge and 272.7 ps
and 109.1 ps ahead of the rising edge. Times in ref_clk's domain (its
phase, the ref resets' delays and lengths, the 47.3 ns power-on release)
stay in ns. A new check compares the time at every falling edge of clk
with the edge count times the period, within 0.5 ps. No other check,
count, time-out or expected value changes. Sign-off refuses an open lock
item, and CI and both levels need tb/frc_tb.sv equal to the lock, so the
bench stays the locked copy and the patch is tried in a copy of the tree.

`make bench-period` (commit a095b00, its check step mended in f6fcf10)
did this on run 25's layout: it unpacked the committed tree, applied the
patch, took the 1.1 GHz grade's five pending rows out of the copy, and ran
sign-off's bench, coverage, mutant and gate-level groups of both levels
with their own --out and without --record, then the line comparison and
the period check below (about 35 minutes at eight threads).

=========================  ===========================  ===========================
group                      1.1 GHz (frc_1100), patched  1.0 GHz (frc), patched
=========================  ===========================  ===========================
bench                      16 of 16, every run passes   16 of 16
clk as the runs applied    0.909000 ns (108 logs)       1.000000 ns (108 logs)
coverage                   99.7% lines, 99.3% branches  99.7% lines, 99.3% branches
mutants, all               96.7% (29 of 30, 1 proved)   96.7% (29 of 30, 1 proved)
mutants, control           100% (20 of 20)              100% (20 of 20)
gate level                 24 of 24                     24 of 24
=========================  ===========================  ===========================

The 1.0 GHz figures equal release 2.0's (run 24). At 1.1 GHz the mutant
draw is the same 51 mutants (30 of all, one more in place of the one
proved equivalent, and 20 of control) with the same verdicts; only the
first run to catch five of them differs. The one survivor at both grades is release
1.1's port_last reset value (rtl/frc_ingress.sv line 73), which `make
proofs` shows equivalent at every port. No new survivor, so no new test.
By the design's own bench alone, which is what binds at a release, both
grades read 99.7% of lines, 99.0% of branches and 93.3% of all mutants:
mutant 24 (the context 3 tracker count's all-ones detect) is caught only by
the extra long_frame run, as at release 2.0. Sign-off's bench figures are
the same at both grades (cut-through 8 cycles, 1,000 beats per kcycle in
and out, bench_cycles 5,936); the admission run decimates 9 frames of
context 1 at 0.909 ns against 8 at 1.0 ns, since each cycle sees more of the
time base.

::

    frc_1100:
    PASS  bench        16 of 16 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 384 s
            note: lines: 99.7% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 690 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 5 (all): rtl/frc_ingress.sv:73: bit 0 of a constant inverted in
            'if (reset) begin', in the logic of u_ingress.port_last
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL frc_1100 (not signed off): 4 passed; not run: lock, design, size, ...

    frc:
    PASS  bench        16 of 16 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 576 s
            note: survivor 5 (all): rtl/frc_ingress.sv:73: ... u_ingress.port_last
    SIGNOFF PARTIAL frc (not signed off): 4 passed; not run: lock, design, size, ...

    run reset seed 1 period 0.909 ns
    test mode, ref_clk running: first ingress credit after edge 2 of the release
    test mode, ref_clk running: BUCKET of context 0 rose by 395 over 395 cycles at RATE 1.0
    test mode, ref_clk stopped: first ingress credit after edge 2 of the release
    test mode, ref_clk stopped: BUCKET of context 0 rose by 395 over 395 cycles at RATE 1.0
    FIGURE longest_ready_idle_cycles 4
    BENCH PASS
    SIGNOFF clock clk 0.909000 55994

Equal at 1.0 ns
---------------

`make bench-period-lines` built the locked bench with sign-off (`--only
bench`) and ran both sign-off builds, locked and patched, for every run of
the 1.0 GHz level: the design file's 12 and the 3 extra runs.
scripts/bench_lines.py keeps each log's lines from the bench's "run" line
to its verdict and the simulation's SIGNOFF lines (placement, clocks and
reset), leaves out the simulator's report lines ("- ..."), and fails on any
other line, a missing log or a missing clock line. Run against sign-off's
own logs of run 25, its replay of the locked build gave the same lines for
all 12 design-file runs.

::

    same  test=workload: 13 lines
    same  test=cut_through: 9 lines
    same  test=admission,seed=1: 9 lines
    same  test=binning: 7 lines
    same  test=banks: 9 lines
    same  test=credits: 7 lines
    same  test=config: 7 lines
    same  test=protocol: 7 lines
    same  test=reset,seed=1: 11 lines
    same  test=counters: 15 lines
    same  test=isp_limit: 7 lines
    same  test=mixed,seed=3: 7 lines
    same  test=reset,seed=2: 11 lines
    same  test=long_frame: 19 lines
    same  test=held_half: 7 lines
    15 runs, 0 differ or could not be read

Seen failing on a bad input: the same comparison of the locked runs at
1.0 ns against the patched runs at 0.909 ns.

::

    DIFF  test=workload: line 1 of 13 / 13
          < run workload seed 1 period 1.000 ns
          > run workload seed 1 period 0.909 ns
    ...
    15 runs, 15 differ or could not be read

The period check on the locked bench
------------------------------------

`make bench-period-check` applied the patch's three check hunks alone to
the locked bench (scripts/patch_hunks.py) and ran sign-off's bench group of
the 1.1 GHz level: every run failed from edge 1, the reset run among them,
before its negative wait.

::

    FAIL  bench        0 of 12 items passed, 82 s
            fail run/test=workload: BENCH FAIL 25 errors in workload, after: ERROR edge 1:
            bench: clk fell at 0.9100 ns, but 1 periods of 0.9090 ns end at 0.9090 ns
    ERROR edge 2: bench: clk fell at 1.8200 ns, but 2 periods of 0.9090 ns end at 1.8180 ns
    ERROR edge 3: bench: clk fell at 2.7300 ns, but 3 periods of 0.9090 ns end at 2.7270 ns

No log of the corrected bench holds "clk fell": none of sign-off's bench,
gate-level and mutant run logs at either grade, nor its 30 line runs. The
check alone on the locked bench at 1.0 ns printed the locked bench's lines
in all 15 runs; that was run on a direct build of the bench outside
sign-off, not through the make targets.

CI (`.ci/run`, empty HOME, four threads) passed on 9859679, with the
locked bench and the new step that checks that the patch still applies,
in 14 min 55 s.

What was not run, and what is weak
----------------------------------

Only the four groups above ran on the patched copy; the layout, timing,
power and DRC checks are run 25's, on the same layout. The four-state
check and the scan shift simulation do not use this bench and were not
run again. The patched bench ran at seed 1 (sign-off's) only, and at no
period but 1.0 and 0.909 ns.

- At 0.909 ns a ref_clk edge (3.37 ns + 10k ns) can fall exactly on a
  falling edge of clk, first at edge 2,930 (2,663.370 ns). The bench's
  one-edge tick prediction is made at that falling edge and counts only ref
  edges after it, while the time-base model may not yet have seen the
  coincident edge, so that prediction can be one tick short. A probe copy of
  the bench saw it in every run that passes edge 2,931. No run failed on it:
  a short prediction can only make the bench expect a different decision
  for a frame start near a level, which fails the run. On the 1 ps grid the
  same kind of coincidence exists at 0.910 ns. At 1.0 ns ref_clk's edges
  stay 130 ps or more from clk's. Mending it changes the bench's model, so
  it is left to a later change of the lock.
- The 0.12 lead is 109.1 ps at 0.909 ns, 9 ps beyond the 100 ps of the
  interface's edge-1 rule (FRC interface, Resets); below about 0.834 ns it
  would break the rule.
- The 1 fs grid holds every period written with up to six decimals in ns,
  not a true reciprocal such as 1/1.1 ns; the new check fails such a run
  (from edge 551, seen on a direct build).
- The bench's process exits 0 on BENCH FAIL, as before. Sign-off reads the
  verdict line.

The patch
---------

::

    This patch runs the bench on a 1 fs time grid so that clk keeps the exact period of the model, takes every reset lead and phase within clk's cycle as a fraction of the period, and fails the run when a falling edge of clk leaves the model's grid.
    diff --git a/tb/frc_tb.sv b/tb/frc_tb.sv
    index f8bddaf..e3ad767 100644
    --- a/tb/frc_tb.sv
    +++ b/tb/frc_tb.sv
    @@ -1,4 +1,6 @@
    -`timescale 1ns/1ps
    +// The 1 fs precision keeps half and quarter periods and the reset leads exact at 0.909 ns. On a
    +// 1 ps grid the 454.5 ps half period ran as 455 ps, and clk drifted off the model's edges.
    +`timescale 1ns/1fs
     // FRC top-level testbench with its own reference model
     module frc_tb;
     
    @@ -42,6 +44,9 @@ module frc_tb;
       localparam real REF_PHASE = 3.37;
       localparam real REF_PERIOD = 10.0;
     
    +  // largest distance in ns between a falling edge of clk and the model's grid
    +  localparam real GRID_TOLERANCE = 0.0005;
    +
       // packet types
       localparam logic [7:0] T_LINE = 8'h01;
       localparam logic [7:0] T_FS = 8'h02;
    @@ -1571,6 +1576,14 @@ module frc_tb;
       // one clock edge
       // ------------------------------------------------------------------
     
    +  // The tick prediction and every delay assume that clk falls at whole multiples of period.
    +  task automatic check_clock_grid();
    +    real expected = real'(edge_count) * period;
    +    if ($realtime > expected + GRID_TOLERANCE || $realtime < expected - GRID_TOLERANCE)
    +      fail($sformatf("bench: clk fell at %0.4f ns, but %0d periods of %0.4f ns end at %0.4f ns",
    +                     $realtime, edge_count, period, expected));
    +  endtask
    +
       task automatic process_edge();
         int t = edge_count;
         bit accepting = !in_reset && t >= accept_edge;
    @@ -1762,6 +1775,7 @@ module frc_tb;
       event edge_done;
     
       always @(negedge clk) begin
    +    check_clock_grid();
         process_edge();
         -> edge_done;
         #(period / 4.0);
    @@ -2100,8 +2114,9 @@ module frc_tb;
     
       // In test mode rst_n bypasses its synchronizer, so the core may accept from edge 2. Ports stay
       // idle up to edge 4 either way, and the first credit is expected by the functional deadline.
    -  task automatic release_core(real offset);
    -    #(period / 2.0 - offset);
    +  // The lead is a fraction of the clk period, so a lead of 0.5 releases on the falling edge.
    +  task automatic release_core(real lead);
    +    #(period * (0.5 - lead));
         rst_n = 1'b1;
         rel_edge = edge_count + 1;
         accept_edge = rel_edge + (scan_mode ? 1 : 3);
    @@ -2122,15 +2137,15 @@ module frc_tb;
         for (int c = 0; c < contexts; c++) isp_owed[c] = 0;
       endtask
     
    -  // assert at this negedge, hold low for low_cycles, release offset before the next rising edge
    -  task automatic core_reset(int low_cycles, real offset, int credit_dest);
    +  // assert at this negedge, hold low for low_cycles, release lead periods before the next rising edge
    +  task automatic core_reset(int low_cycles, real lead, int credit_dest);
         hold_core();
         steps(low_cycles);
         if (credit_dest >= 0) begin
           force_credit_dest = credit_dest;
           force_credit_edges = 4;
         end
    -    release_core(offset);
    +    release_core(lead);
       endtask
     
       // ref reset: asserted delay_assert ns from now, held for low_ns
    @@ -2165,7 +2180,7 @@ module frc_tb;
         steps(2);
         judge = 1'b1;
         steps(28);
    -    release_core(period / 2.0);
    +    release_core(0.5);
       endtask
     
       task automatic stream_frame(int c, int where, int frame_number, int lines, int n, int tag_base);
    @@ -3324,14 +3339,14 @@ module frc_tb;
       endtask
     
       // core reset with an access at the first accepted edge and ISP credits at edges 1 to 4
    -  task automatic reset_with_access(int low_cycles, real offset);
    +  task automatic reset_with_access(int low_cycles, real lead);
         int credit_dest = rnd_range(0, N - 1);
         int beat_dest = rnd_range(0, N - 1);
         for (int c = 0; c < contexts; c++) cq[c].delete();
         oq.delete();
         build_marker(beat_dest, T_FS, 0);
         commit(-1, M_FORCE);
    -    core_reset(low_cycles, offset, credit_dest);
    +    core_reset(low_cycles, lead, credit_dest);
         reset_checks(credit_dest);
       endtask
     
    @@ -3349,7 +3364,7 @@ module frc_tb;
       endtask
     
       // Both resets are held while scan_mode changes.
    -  task automatic switch_mode(bit test, bit ref_running, real offset);
    +  task automatic switch_mode(bit test, bit ref_running, real lead);
         for (int c = 0; c < contexts; c++) cq[c].delete();
         oq.delete();
         ref_rst_n = 1'b0;
    @@ -3362,7 +3377,7 @@ module frc_tb;
         steps(48);
         ref_rst_n = 1'b1;
         steps(8);
    -    release_core(offset);
    +    release_core(lead);
         for (int c = 0; c < contexts; c++) begin
           isp_auto[c] = 1'b1;
           isp_owed[c] = RING;
    @@ -3375,14 +3390,14 @@ module frc_tb;
       // ref_clk misses the clk edges that fall while ref_clk is high, and one left on ref_clk gains
       // nothing while ref_clk stands still. Both BUCKET reads take the same path through the block,
       // and the rise between them must equal the cycles between them exactly.
    -  task automatic test_mode_phase(real offset, bit ref_running);
    +  task automatic test_mode_phase(real lead, bit ref_running);
         string label = ref_running ? "ref_clk running" : "ref_clk stopped";
         int first = -1;
         int second = -1;
         int rise;
         int span;
         drain(3000);
    -    switch_mode(1'b1, ref_running, offset);
    +    switch_mode(1'b1, ref_running, lead);
     
         // RATE of one word a tick, levels that only a tick per cycle reaches in time
         cfg_write(0, A_DEPTH, 4000);
    @@ -3425,7 +3440,7 @@ module frc_tb;
         drain(2000);
     
         // back to functional mode
    -    switch_mode(1'b0, 1'b1, offset);
    +    switch_mode(1'b0, 1'b1, lead);
       endtask
     
       // A core reset falls in each cycle from the edge that samples a header until its word has left
    @@ -3435,7 +3450,7 @@ module frc_tb;
       // exactly zero and its end debits exactly its own words.
       localparam int SWEEP_EDGES = 10;
     
    -  task automatic reset_in_flight(int kind, int k, real phase, real offset);
    +  task automatic reset_in_flight(int kind, int k, real phase, real lead);
         int c = (kind + k) % N;
         int n = 0;
     
    @@ -3464,11 +3479,12 @@ module frc_tb;
         if (in_tag_first[6] < 0) fail("bench: the header for the reset sweep was never sent");
         steps(k);
     
    -    // Asserted part way into the cycle, the reset is held a cycle longer to keep its minimum.
    -    if (phase > 0.0) #(phase);
    +    // Asserted phase periods after the falling edge, the reset is held a cycle longer to keep its
    +    // minimum.
    +    if (phase > 0.0) #(phase * period);
         for (int d = 0; d < contexts; d++) cq[d].delete();
         oq.delete();
    -    core_reset((phase > 0.0) ? 5 : 4, offset, -1);
    +    core_reset((phase > 0.0) ? 5 : 4, lead, -1);
         for (int d = 0; d < contexts; d++) begin
           isp_auto[d] = 1'b1;
           isp_owed[d] = RING;
    @@ -3502,19 +3518,19 @@ module frc_tb;
           fail($sformatf("reset %0d edges after a header of kind %0d: context %0d did not decimate and then skip", k, kind, c));
       endtask
     
    -  task automatic reset_sweep(real phase, real offset);
    +  task automatic reset_sweep(real phase, real lead);
         drain(3000);
    -    core_reset(4, offset, -1);
    +    core_reset(4, lead, -1);
         for (int d = 0; d < contexts; d++) begin
           isp_auto[d] = 1'b1;
           isp_owed[d] = RING;
         end
         for (int kind = 0; kind < 3; kind++)
    -      for (int k = 0; k < SWEEP_EDGES; k++) reset_in_flight(kind, k, phase, offset);
    +      for (int k = 0; k < SWEEP_EDGES; k++) reset_in_flight(kind, k, phase, lead);
       endtask
     
       task automatic run_reset();
    -    real offsets [3] = '{0.5, 0.3, 0.12};
    +    real leads [3] = '{0.5, 0.3, 0.12};
         real phases [6] = '{0.05, 0.31, 0.62, 1.3, 2.9, 6.4};
         // Each sweep step reads back the registers of all N contexts, so the budget grows with N.
         max_edges = 16000 + 3 * SWEEP_EDGES * (900 + 100 * N);
    @@ -3525,7 +3541,7 @@ module frc_tb;
         // traffic with a parity fault, then a core reset alone
         traffic_burst(20);
         steps(rnd_range(150, 300));
    -    reset_with_access(4, offsets[seed % 3]);
    +    reset_with_access(4, leads[seed % 3]);
         if (parity_error) fail("parity_error still high after a core reset");
         reset_bucket_config();
     
    @@ -3543,7 +3559,7 @@ module frc_tb;
         traffic_burst(12);
         steps(rnd_range(40, 90));
         ref_reset(0.2, 41.0);
    -    reset_with_access(4, offsets[(seed + 1) % 3]);
    +    reset_with_access(4, leads[(seed + 1) % 3]);
         reset_bucket_config();
         steps(100);
         bucket_probe();
    @@ -3553,14 +3569,14 @@ module frc_tb;
         commit(-1);
         for (int i = 0; i < 2500 && (cur.size() < 20 || cur.size() > 80); i++) step();
         if (cur.size() < 20 || cur.size() > 80) fail("bench: the long line never started");
    -    reset_with_access(4 + seed % 3, offsets[(seed + 2) % 3]);
    +    reset_with_access(4 + seed % 3, leads[(seed + 2) % 3]);
         reset_bucket_config();
         traffic_burst(10);
         drain(3000);
     
         // test mode with ref_clk running and then stopped, then functional traffic again
    -    test_mode_phase(offsets[seed % 3], 1'b1);
    -    test_mode_phase(offsets[seed % 3], 1'b0);
    +    test_mode_phase(leads[seed % 3], 1'b1);
    +    test_mode_phase(leads[seed % 3], 1'b0);
         reset_bucket_config();
         traffic_burst(10);
         steps(100);
    @@ -3579,7 +3595,7 @@ module frc_tb;
         end
     
         // core resets with a header in flight, at the falling clock edge or just before the rising one
    -    reset_sweep((seed % 2) ? 0.0 : 0.35 * period, offsets[(seed + 1) % 3]);
    +    reset_sweep((seed % 2) ? 0.0 : 0.35, leads[(seed + 1) % 3]);
         final_reads();
       endtask
     
    @@ -3908,7 +3924,7 @@ module frc_tb;
       // that samples a beat charged to nothing while a faulty word of context 0 leaves the egress, so
       // both counters have an event in flight. The beat at the accept edge finds no credit yet, so
       // BAD_BEATS must read 1 at the first read that can follow it.
    -  task automatic reset_saturated(real offset);
    +  task automatic reset_saturated(real lead);
         int c = 0;
         int n = 0;
         int bad;
    @@ -3937,7 +3953,7 @@ module frc_tb;
         in_tag_first[7] = -1;
         build_marker(c, T_FS, 0);
         commit(-1, M_FORCE, 7);
    -    core_reset(4, offset, -1);
    +    core_reset(4, lead, -1);
         for (int d = 0; d < contexts; d++) begin
           isp_auto[d] = 1'b1;
           isp_owed[d] = RING;
