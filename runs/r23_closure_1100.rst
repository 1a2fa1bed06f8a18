Run 23: closing the layout at 1.1 GHz
======================================

Run 23 built the merged RTL at 909 ps with release 1.1's flow, the new
spare groups (49 groups, 637 cells, every status counter and bucket within
7.9 um of a group) and the constraints of the 1.1 GHz grade. Synthesis and
the floorplan were run 22's, byte for byte. Sign-off's whole run of the
1.1 GHz level on it passed every layout and timing check:

=================================  ===========
sign-off, frc_1100, run 23         value
=================================  ===========
setup, func SS, 909 ps             +29.0 ps
hold, FF                           +13.8 ps
power on the workload, TT          145.5 mW
static IR drop                     1.78%
placed cells (spares included)     50,302
cell area                          7,790 um2
=================================  ===========

Its bench, coverage, mutant and gate-level checks stopped on the locked
bench's reset run, which cannot run at 0.909 ns (signoff/pending), and its
record had no row yet. Two of the own checks failed, and each was fixed at
its cause in the flow, judged on a trial of its own from run 23's
placement or floorplan:

==========  =====================  =========  ======  =========  ======================
trial       change                 clock      skew    flow       sign-off
                                   slew, SS   SS      setup
==========  =====================  =========  ======  =========  ======================
23          as above               40.2 ps    53.4    +19.8 ps   slack, electrical pass
23a         gate drivers by the    36.8 ps    71.8    +19.8 ps   electrical fails
            trunk line
23b         and macro pads         36.8 ps    50.4    +20.6 ps   not run
23c         and port buffers       36.8 ps    56.8    +13.6 ps   slack, electrical pass
==========  =====================  =========  ======  =========  ======================

Clock slew. The worst pin of run 23 was the input of clk_gates_2_0, the
clock-gate driver of the east half's lower west column, at 40.2 ps against
the 40 ps limit. The flow placed each group driver at the middle of its
clock gates, 17 um below the half net's trunk line, and the half net's
farthest loads (quarter2 at 38.2, clk_gates_2_1 at 38.6 ps) were all on
that side. The drivers now stand 2.7 um off the trunk line, between their
half's two quarter buffers. The gate driver's input fell to 30.6 ps at TT,
and the worst clock pin is now a leaf buffer at 36.8 ps at SS.

Skew. Trial 23a moved the leaf trees' padding, and one macro of bank 3
found no net late enough in its tap's branch, so it was fed from the tap
itself and saw the clock at 237.6 ps, 55 ps ahead of the registers' mean.
A macro buffer that lands early by more than one pad now gets pad buffers
in front of it, one at a time (two in 23b, one in 23c).

Port buffers. Trial 23a failed sign-off's port_buffers item: the four
m_axis_credit_dest inputs met logic directly. In run 23 a hold buffer had
happened to sit there, and in release 1.1 a slew buffer. The flow now puts
a held BUFx2 behind every switching port that meets logic after placement
repair. That took 269 ports, nearly all ingress data and parity, where
hold repair used to insert its own buffer later. The flow's setup fell
from +20.6 to +13.6 ps, and sign-off's slack and electrical checks pass.

Not run on the trials: sign-off's whole run and the hand-off views. The
release run (run 24) builds the last trial's flow from a clean checkout.
