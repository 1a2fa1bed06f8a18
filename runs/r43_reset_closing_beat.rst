Run 43: a core reset while a line's closing beat is in the ingress
====================================================================

An RTL copy in which the ingress's close register (``beat_close`` in
rtl/frc_ingress.sv) kept its value through the core reset, its reset
assignment removed, passed every run of the bench. The close register
carries a dropped tlast beat that ends a line early (a closing beat) from
the ingress to the binning stage. No run reset the core while a closing
beat was there, so no run saw the register's reset value matter. Commit
0e90497 adds that case to the bench's reset sweep. No RTL changed, and both
layouts were built again from the committed files, unchanged since run 42.

What the fault does at the ports
--------------------------------

A close that outlives the reset leaves the ingress at the first edge after
the release. It goes out with the context register's reset value, 0, so
the ring of context 0 records an early end at the word before its write
pointer. No word of context 0 is written after it, so nothing clears it.
While an early end is pending every header of that context is dropped
(FRC interface, Ingress checks: a header while the context's previous
packet awaits its early end on the egress), and its credit comes back.
From then on context 0 takes no packet at all, configuration reads
included, until a core reset falls while no close is in flight. The
interface requires every register of the core to reset (FRC interface,
Resets), and the bench takes the strictest reading of it, that a packet in
flight at the reset leaves no trace.

The test
--------

Each reset run (``test=reset``, seeds 1 and 2) ends with a sweep of core
resets, k = 0 to 9 edges after a sample, on context (kind + k) mod N. The fourth kind of the sweep, added in 0e90497, is a line of
3 pixel beats whose tlast comes on its first pixel beat, 20 idle edges
after the header, with a ``tdest`` of the next context (even k) or 15 (odd
k). That beat is dropped and only closes the line, and k counts from the
edge that sampled it. After each reset the bench reads every register of
every context and expects each answer, then sends a line and a frame of
its own (tb/README.rst, Reset with a packet in flight). The sweep now holds
40 resets in place of 30.

Before and after
----------------

The RTL copy was made from the head's rtl/ by removing the reset
assignment of the close register, and the bench was built against it with
the same command as ``make bench``'s build::

    cp -r rtl $P/rtl
    sed -i '229s/beat_close <= 1.b0;/;/' $P/rtl/frc_ingress.sv
    verilator --binary --timing -Wno-fatal --top-module frc_tb -I$P/rtl -Mdir $P/obj \
      $P/rtl/frc_pkg.sv <the other files of $P/rtl, sorted> sim/fakeram_256x64.v \
      sim/fakeram7_256x32.v build/tb/kit_cells.v tb/frc_tb.sv

=========================  ===============================  ===============================
bench                      the head's RTL                   the RTL copy
=========================  ===============================  ===============================
12c725b (before the kind)  23 of 23 runs pass (run 42)      23 of 23 runs pass
0e90497 (with the kind)    23 of 23 runs pass (make bench)  test=reset fails at seeds 1
                                                            and 2, 25 errors each
=========================  ===============================  ===============================

A probe copy of the bench that printed each sweep step showed both seeds
failing at the reset 2 edges after the closing beat was sampled (kind 3,
k = 2, context 5). The first error of seed 1::

    ERROR edge 59623: ingress credit for context 0 beyond its watermark: used 168, HIGH_WATERMARK 168
    ERROR edge 59624: egress idle for 5 cycles with a packet ready (open 0, context 0, header from
    edge 58616, 168 credits, MAX_PACKET 168)

The reset fell at edge 58607, and the header at edge 58616 is the first of
context 0's register reads after it. The block dropped it and gave its
credit back, while the bench's model holds the read in the ring, so the
next credits of context 0 pass HIGH_WATERMARK in the model's count. The
answer would have left once the ISP had returned MAX_PACKET credits to
context 0, about 1,000 edges after the release, which is where the bench
reports the idle egress. Seed 2 fails the same way at edge 59562.

``make bench-sizes`` passes every run of the new bench at N = 6, 8, 10 and
12 (0 runs missed). The copy was tried at N = 6 only.

The whole sign-off
------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_1100_RECORD=--record
W256_SIGNOFF_RECORD=--record`` ran on commit 0e90497 in the working
checkout at eight threads in 2 h 6 min (05:36 to 07:42). Both layouts had
just been built from the committed files (``make gds``, ``make w256-gds``),
and the layout steps found them up to date. Commit a1e9851, made during
the run, changed only the bench notes, which no step reads. Sign-off passed
at every level, the record was written, and every own step passed::

    SIGNOFF PASS frc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed

The record rewrote runs/signoff.csv with the same values as run 42 in
every row, so git shows no change there. Sign-off's coverage (99.7% of
lines, 99.4% of branches; 99.7% and 98.5% by the design's own bench alone)
and mutants (96.7% of all, 29 of 30 with one more proved equivalent, 100%
of control; 86.7% by the design's own bench alone) are also run 42's at
every level. Its draw of 31 mutants holds no change to the close
register's reset, and its one survivor is again the reset value of the
ingress port_last register, which ``make proofs`` shows equivalent. The own
steps printed run 42's lines: clock skew 57.9 ps and insertion 315.5 ps on
the block (shift slow), 63.7 and 332.3 ps on FRC-W, slew 35.6 and 36.4 ps,
trunk 99.30% and 99.48%, SLVT 16.27% and 11.88%, removal from a release at
the edge itself -81.46 ps (block) and -79.08 ps (FRC-W) at SS in the own
rst_n release check, scan shift 9,219 bits with
0 mismatches, and the bench's 23 runs passing on the block's RTL and on
FRC-W's. The pictures in runs/ are run 42's; they were not drawn again.

CI
--

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of commit
a1e9851 with an empty HOME, alone on the machine, in 20 min 9 s; each of
its three lanes printed "every step passed", and its bench step passed the
23 runs of the new bench. Its sign-off runs printed the lock check as not
applicable, since a clean clone has no lock beside it; the lock check
passed in the make signoff above.

Not run here: a release run with the release bars, and the RTL copy at
gate level or at N other than 6.
