Run 44: the port register's credit in the egress read
======================================================

A line that followed its context's one-beat packet with no idle cycle
between could idle one cycle after its header. In the case that shows it,
context 4 holds MAX_PACKET 2 and exactly 2 egress credits, a frame start is
sampled at edge 0, a line header with n = 1 at edge 1, its pixel beat at
edge 2, and the ISP returns one credit at edge 6. The frame start left after
edge 8 and the header after edge 9, counting the credit of edge 6 behind a
one-beat packet (FRC interface, Egress credits). ``m_axis_tvalid`` was then
low after edge 10 and the pixel beat left after edge 11, although its word
was visible and both of the line's credits had been counted. The interface
allows no gap of the egress's own inside a packet (FRC interface, Egress).

Cause and fix
-------------

The frame start's read issues at edge 5 and the line header is read ahead
at edge 6 with the context's last counted credit, so the counter is 0. The
credit sampled at edge 6 sits in the credit port register until edge 7.
The pixel's read, due at edge 7, tested only the counter (``current_credit``
was ``credits != 0``), so it waited until the header's length came back and
the continuation issued it at edge 8. The counter already takes the port
register's credit in the same cycle, so commit e6c10f6 lets the current
packet's next read and its closing beat count it too (``port_credit`` in
rtl/frc_egress_sched.sv). The counter cannot go below zero: a read that uses
the port register's credit leaves the counter where it was. No register was
added. Review row L10 and the plan's egress section state the rule.

The same commit leaves every credit edge of the interface in place. A probe
bench (not kept) sent two frame starts of context 1 four edges apart under
MAX_PACKET 1 with one credit held, and returned the second credit at edges
2 to 10. The second frame start left after edges 12, 12, 12, 12, 12, 14,
15, 16 and 17, the same on the scheduler of 4eb6d79 and on the head. With
the credit at edge 6 that header leaves after t+6 behind a one-beat packet
with three idle cycles between, which the interface gave as t+7; commit
cc5d65b corrects the paragraph.

The test
--------

``test=credits`` now ends with the case above, judged at its exact edges,
and 1,056 neighbouring pairs: a first packet of 1 to 3 beats, a second of 2
or 3, MAX_PACKET the longer or one more, 0 to 7 edges between them and the
credit 1 to 11 edges after the first packet. Every beat after a header must
leave one cycle after the one before, or 8 cycles after its sample if that
is later (tb/README.rst, Packet behind a packet of its context). The run
takes about 0.2 s longer at N = 6.

=========================================  =============================  =============================
bench ``+test=credits +seed=1``            scheduler of 4eb6d79           head (e6c10f6)
=========================================  =============================  =============================
N = 6                                      BENCH FAIL, 2 errors           BENCH PASS, 1,057 cases
N = 12                                     BENCH FAIL, 2 errors           BENCH PASS
FRC-W                                      BENCH FAIL, 2 errors           BENCH PASS
=========================================  =============================  =============================

The two errors are the directed case and its copy in the sweep, whose
first line reads::

    ERROR edge 3691: credits pair (first packet 1 beat, second 2 beats, MAX_PACKET 2,
    second header 0 edges after the first packet's last beat, credit 6 edges after it; ...):
    beats left after edges 8, 9, 11; pixel beat 1 of the second packet, sampled at edge 2,
    left after edge 11 with m_axis_tvalid low after edge 10, expected after edge 10 ...

No other pair of the sweep fails on the old scheduler, so the sweep adds no
detection of this fault beyond the directed case. The other 22 runs of the
bench pass on the head's RTL at N = 6 and 12 and on FRC-W; N = 8 and 10
were not run with the new bench outside ``make signoff``, which builds
N = 6 only. ``make proofs`` passes every proof with every bad input
failing, once its generated list of port_last readers named the
scheduler's unchanged reader at its new line (commit 713f611).

Layouts
-------

The block was built again from the committed files (``make gds``, eight
threads) with no flow or constraint change. FRC-W took three layouts,
each from the committed files of its time at eight threads:

1. On e6c10f6 as it stood, synthesis drew a netlist of 33,916 cells and
   17,278 um2 with the macros, against 32,614 cells and 17,211 um2 for the
   RTL of 4eb6d79 (synthesized again here, with run 43's cell count). The cell mix changed throughout (OA332 +1,059,
   inverters +1,817, AO21 -558, AO32 -532, OAI22 -476), not at the
   scheduler. The floorplan's core went up one row to 232.42 x 144.45 um,
   and the die to 34,391 um2, past FRC-W's goal of 34,300. In ``make
   signoff`` FRC-W failed sign-off on that goal alone (27 passed), and the
   own floorplan-bad case failed too, since its 14 um strips now fit west
   of the keep-out on the wider core.
2. A single area-directed build gave 17,265 um2, still a row too tall.
   Four draws keeping the best by synthesis's estimate (commit 6bff8c8)
   gave 32,989 cells and 17,206 um2 with a worst synthesis slack of -96 ps
   (run 43's netlist had -84 ps), and the core of run 43, 231.98 x
   144.18 um, die 34,265 um2. Sign-off's slack passed (+2.5 ps), but the
   flow's slew pass ended with limits broken: two clock-gate group drivers
   of bank 3, 65 um east of their feed buffer on a net with a third, saw
   46.4 and 45.2 ps of clock slew at SS (limit 40). The ECO repairs no
   clock net.
3. Commit d65a6db holds each group driver within 40 um of its feed buffer
   (FRC-W only, 5422a95). A trial from the placed database met every clock
   limit: 34.8 ps of slew, 41.4 ps of skew and 300.2 ps of insertion at SS.
   This is the layout that FRC-W's sign-off below judged.

Sign-off's figures, against run 43:

====================================  ================  ================
figure                                run 43            run 44
====================================  ================  ================
block, rst_n recovery at 909 ps       +11.8 ps          +10.8 ps
block, between registers at 909 ps    +32.6 ps          +25.4 ps
block, hold at FF                     +12.7 ps          +12.0 ps
block, global route overflow          2                 17
block cell area                       7,986.5 um2       7,800.8 um2
block placed cells                    53,999            51,774
FRC-W, rst_n recovery at 1.0 ns       +5.0 ps           +3.5 ps
FRC-W, between registers at 1.0 ns    +31.1 ps          +24.9 ps
FRC-W, hold at FF                     +12.9 ps          +12.3 ps
FRC-W, global route overflow          318               1,370
FRC-W cell area                       7,953 um2         7,948 um2
FRC-W die                             34,265 um2        34,265 um2
====================================  ================  ================

The block's synthesized netlist has 32,698 cells against 32,745, and the
layout holds 2,225 fewer placed cells; which stage the difference came
from was not traced. The worst block path between registers is no longer
the scheduler's credit flag but the binning stage's ring write word
(``u_binning.ring_write_word``), at 25.4 ps.

The whole sign-off
------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_1100_RECORD=--record
W256_SIGNOFF_RECORD=--record`` ran on commit 6947896 at eight threads in
1 h 56 min (15:24 to 17:21). ``frc_1100`` and ``frc`` gave SIGNOFF PASS
(28 passed each), and every block step passed: the bench's 23 runs, scan
shift (9,219 bits, 0 mismatches), both four-state checks, clock slew
35.8 ps, skew 57.4 ps and insertion 317.4 ps (SS), trunk 99.24%, SLVT
15.05%, the rst_n release check and its failing case, the floorplan,
spares and both hand-offs. FRC-W failed there on its die goal (layout 1
above), and so did its floorplan-bad case.

Commit d65a6db's change to the tree script left the block's tree database
byte for byte as before, so the stages after it were not run again and the
block's final DEF, GDS and netlist at the head are those signed off
(checked by rebuilding in a second checkout of 87104c3 and comparing
SHA-256 sums).

FRC-W's steps of ``make signoff`` (its sign-off with ``--record``, bench,
macro power and its failing case, own checks and floorplan-bad case) then
ran again on commit 5422a95 with layout 3, from 18:18 to 19:17, and every
one passed::

    SIGNOFF PASS frc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed

Coverage (99.7% of lines, 99.4% of branches; 99.7% and 98.5% by the
design's own bench alone) and mutants (96.7% of all with one proved
equivalent, 100% of control; 86.7% by the own bench alone, survivor
port_last's reset value) are run 43's at every level. runs/signoff.csv
holds this run's rows. The own rst_n release check reads removal from a
release at the edge itself as -88.9 ps (SS) and -48.8 ps (FF) on the block
and -64.8 and -35.9 ps on FRC-W, the pending row's case.

CI (``.ci/run``) passed on a clean clone of commit 87104c3 with an empty
HOME, alone on the machine, in 17 min 38 s; each of its three lanes printed
"every step passed", and its bench step passed the 23 runs.

Not run here: a release run with the release bars, ``make bench-sizes``
with the new bench (N = 12 ran by hand, N = 8 and 10 did not), and the old
scheduler at gate level. FRC-W's global route overflow rose to 1,370
against the adjusted capacity; detailed routing and sign-off's routing
check show no violation, and the cause was not traced.
