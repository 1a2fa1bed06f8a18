FRC integration
===============

FRC is the frame-rate arbiter that sits between the camera ingress and one
image signal processor (ISP). It takes one 256-bit credit-controlled stream
from the sensor contexts, decides per frame whether each frame passes, is
decimated or is skipped, spills the admitted words into four banks of SRAM
macros (20 macros in all), and sends them on to the ISP on a second stream
of the same format. It is built at six contexts on ASAP7 for automotive
grade, and one layout serves two speed grades at the slow corner: 1.1 GHz
and 1.0 GHz. Port behaviour is specified in the FRC
interface, and the reasons behind the floorplan, clocks and power are given
in the FRC design plan.

Figures below name the run they come from. Runs 24 and 25 built release
2.0's layout with ``make signoff`` from clean checkouts, byte for byte the
same layout. The same make writes the hand-off views of both grades and runs
the hand-off check and the own clock checks at every corner, and the figures
read from the views or the clock tree come from those checks.

Two instances
-------------

The chip carries two instances, one in front of each ISP. They share nothing,
and each needs the following of the chip:

* its own branch of the core clock, balanced to the instance's insertion
  delay (Clocks), and a 100 MHz ``ref_clk``, which may come from a source
  shared by both instances because the block treats it as asynchronous,
* its own ``rst_n``, asserted together with the reset of its own sender and
  ISP, and its own ``ref_rst_n`` (Resets),
* its 16 scan chains wired to the chip's test controller, and its test
  controls held low in functional mode (Test),
* one supply pair connected to its M9 straps (Power),
* the keep-out at its northeast corner kept free of chip routing above M4
  (Keep-out).

The instances may be clocked and reset separately. The keep-out belongs to
the block's outline and turns with the instance's orientation.

Outline and pins
----------------

The outline and pin positions of run 24 sit in this one table, and the
abstract (``frc.lef``) of the same run gives every pin's exact shape. The
outline follows release 2.0's synthesized netlist, so it and the pins moved
from release 1.x by up to half a micron in the die and by about a micron
along the edges. Pin positions are the centres of the pin shapes.

==========================================  =================================
item (run 24)                               value
==========================================  =================================
die                                         233.28 x 145.80 um
core                                        231.12 x 143.64 um, 1.08 um in
                                            from the die edge
keep-out, northeast corner                  x 208.28 to 233.28 um,
                                            y 120.80 to 145.80 um
west, scan_in, scan_mode, scan_en           y 1.60 to 21.04 um
west, s_axis_tdata, s_axis_tuser            y 50.70 to 96.49 um
west, clk, ref_clk, ref_rst_n, rst_n        y 73.45 to 73.88 um
west, s_axis_credit_dest and _valid         y 75.18 to 75.90 um
west, s_axis_tdest, s_axis_tlast            y 93.61 to 94.19 um
west, s_axis_tvalid                         y 96.64 um
west, scan_out                              y 124.86 to 127.02 um
east, m_axis_*, m_axis_credit_*,            y 51.56 to 96.35 um
parity_error
M9 supply straps, first VSS and VDD         x 4.28 and 7.48 um, 1.6 um wide,
                                            every 21.6 um, y 1.071 to
                                            144.729 um
==========================================  =================================

Every signal pin is a 0.084 x 0.024 um shape on M4 at the die edge, at
every third track. The west edge carries 337 signal pins and the east edge
300, and nothing is pinned on the north or south edge. The macro rows run
along the north and south edges, and the stream pins face the centre band
between them.

Ports and budgets
-----------------

Each budget is the external delay in ps that the chip may spend on the port.
Budgets count from the mean clock arrival at the block's registers (macros
and clock gates left out), and the hand-off SDC names the register nearest
that mean as its reference pin. Every input is assumed to be driven by a
BUFx2_ASAP7_75t_R and every output to see 10 fF. Setup uncertainty is 30 ps
and hold uncertainty 10 ps on both clocks.

====  ====================================  ===  ==============  ===========
edge  ports                                 dir  func max / min  shift max /
                                                                 min
====  ====================================  ===  ==============  ===========
west  clk                                   in   909 ps period   10,000 ps
                                                 (1,000 ps at    period
                                                 1.0 GHz)
west  ref_clk                               in   10,000 ps       ignored
                                                 period
west  rst_n                                 in   period less     2,000 / 0
                                                 100 ps / 100
                                                 ps to the
                                                 synchronizer
west  ref_rst_n                             in   one period      2,000 / 0
                                                 to the
                                                 synchronizer,
                                                 no hold
west  s_axis_tvalid, s_axis_tdata,          in   400 / 0         2,000 / 0
      s_axis_tuser, s_axis_tdest,
      s_axis_tlast
west  s_axis_credit_valid,                  out  450 / 0         2,000 / 0
      s_axis_credit_dest
west  scan_in[15:0], scan_en, scan_mode     in   held low        2,000 / 0
west  scan_out[15:0]                        out  one period      2,000 / 0
                                                 from the
                                                 chain ends,
                                                 no hold
east  m_axis_tvalid, m_axis_tdata,          out  500 / 0         2,000 / 0
      m_axis_tuser, m_axis_tdest,
      m_axis_tlast, parity_error
east  m_axis_credit_valid,                  in   400 / 0         2,000 / 0
      m_axis_credit_dest
====  ====================================  ===  ==============  ===========

In shift mode ``scan_en`` and ``scan_mode`` are held high. The budgets above
are those of the hand-off SDC files of run 24, the same at both grades
apart from the period and the one-period bounds, and the Liberty views give
the block's side of every budget. The hand-off check of run 24 reads the
largest entry of each view's clock-to-output tables, which lies at the
heaviest load the tables cover. It is 642.2 ps to ``m_axis_tvalid`` at SS,
476.5 ps at TT and 384.9 ps at FF, and 848.9, 637.7 and 538.9 ps to
``scan_out[0]`` in shift. At the 10 fF of the constraints the delays are
shorter.

Clocks
------

=======  =========  =======================================================
clock    frequency  domain
=======  =========  =======================================================
clk      1.1 GHz    every other register and all 20 macros (1.0 GHz in the
                    standard grade, on the same layout)
ref_clk  100 MHz    8-bit Gray time-base counter and its reset synchronizer
=======  =========  =======================================================

The two clocks are asynchronous. Their only crossing is the Gray bus into a
two-stage synchronizer, which the block bounds internally, so the chip has
nothing to constrain between them. In test mode the time base runs on clk
through a clock mux, and ``ref_clk`` reaches no register.

The chip's tree must treat each instance's clk pin as a sink with the
block's own insertion delay, so that the block's register mean sees the
clock at the same time as the registers of the sender and the ISP. The port
budgets above hold only with that balance. The Liberty views carry the
insertion as the clock tree path of clk, and the own clock check measures it
from the port to every sink, with the constraints' BUFx2 driving the port.

======  ======================  ========  ========  ==========  ========
corner  Liberty clock tree      earliest  register  latest      skew
        path at 40 ps slew      sink      mean      sink
======  ======================  ========  ========  ==========  ========
SS      219.1 to 299.6 ps       250.5 ps  291.1 ps  307.3 ps    56.8 ps
TT      176.1 to 234.8 ps       192.4 ps  222.0 ps  234.7 ps    42.3 ps
FF      153.2 to 200.9 ps       165.9 ps  190.5 ps  201.8 ps    35.9 ps
======  ======================  ========  ========  ==========  ========

The Liberty columns are those that the hand-off check of run 24 read from
its views, the same at both grades. The other columns come from the own
clock check of run 24, which
``make signoff`` runs at all three corners in both modes on the extraction
of the final layout, the one the hand-off SPEF files carry. The table gives
the functional mode, and shift mode differs by at most 0.1 ps. The earliest
sinks are macro clock pins, which are tapped early on purpose to open the
macros' input hold. The macros' mean arrival is 19.2 ps ahead of the
registers' mean at SS, 14.1 ps at TT and 12.1 ps at FF. The ``ref_clk``
tree is 105.4 to 126.8 ps at SS, 81.3 to 98.1 ps at TT and 68.0 to 82.8 ps
at FF in the same views. Release 2.0 is a new layout, and its register mean
moved by about 2 ps against release 1.2's, and the ``ref_clk`` tree by
about 20 ps, so a chip balanced to release 1.2 must be balanced again.

Resets
------

Both resets assert asynchronously into their synchronizers; the other
registers, the port registers included, take the reset at each rising edge
of clk while ``rst_n`` is low, so clk runs during the reset. Both resets
release through a two-stage synchronizer in their own clock domain. They
may be asserted together or apart, in any order.

=========  ===================  ================================================
reset      held low at least    first use after release
=========  ===================  ================================================
rst_n      4 cycles of clk      beats and ISP credits sampled at edge 4, first
                                ingress credit on the ports after edge 4
ref_rst_n  4 cycles of ref_clk  Gray counter from zero, tokens again from the
                                next successor code that the core samples
=========  ===================  ================================================

Edge 1 is the first rising edge of clk at least 100 ps after ``rst_n`` rises.
Beats and ISP credits sampled before edge 4 are ignored. A release within
100 ps of an edge, before or after it, may be taken at that edge, and every
edge number is then one lower, so the ISP must present no credit before
edge 4. A core reset clears every credit count in both directions, so the
chip must reset the sender and the ISP together with the block.

The block times ``rst_n`` against clk from the ports' reference: recovery at
the synchronizer's first stage from a release 100 ps before an edge, and
removal from one 100 ps after it. The second stage takes a 1 at the first
edge after a release whether or not it has seen its own release, so its
recovery is bounded by two periods. ``ref_rst_n`` is only bounded by one clk
period, since its domain has no port to accept.

Test
----

In functional mode the chip must hold ``scan_mode`` and ``scan_en`` low and
tie every ``scan_in`` bit low, because the block's functional timing takes
all three as constant. The functional views give ``scan_in`` no arcs.

Test mode is entered and left as follows:

1. Assert ``rst_n`` and ``ref_rst_n``.
2. Change ``scan_mode`` while both are low. ``ref_clk`` may keep running.
3. Hold ``rst_n`` low for at least 4 cycles of clk in test mode too.
4. With ``scan_mode`` high, raise ``scan_en`` to shift. Both resets then act
   directly from their ports.

Shift runs at up to 100 MHz on clk alone, and the chains need no lockup
latches. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Run 24 has
8,151 scan flops in chains of 509 or 510 flops, ordered by leaf clock net
once the tree stands, so the order differs from every earlier release's.
The only flops outside the chains are the four reset synchronizer flops,
the eight first stages of the Gray synchronizer and the 98 spare flops,
which hold 0. The kit's SDFH scan flop has only an inverted output,
so the data inverts from stage to stage, and 9 of the 16 chains invert end
to end. ``frc_scan.json`` describes every chain (Hand-off files).

Keep-out
--------

A 25 x 25 um square at the northeast corner of the die is reserved for the
chip's process monitor and thermal sensor. The block places no cells there
and routes no signal through it on any layer (run 24), so the chip can place
the monitor there and wire it on M1 to M4, coming in across the block's
north or east edge.

The block's power grid is not cut back over the keep-out. Its M5 and M6
straps, M7 risers and M8 and M9 mesh all cross it, among them one VSS and
one VDD strap on M9 (x 220.28 to 225.08 um in run 24). The chip must
therefore route nothing over the keep-out on M5 or above. The abstract is
open over the keep-out on M1 to M4 and on the threshold-voltage layers and
obstructed on M5 and above, and no pin lies in the keep-out.

Outside the keep-out the abstract obstructs every layer over the whole
outline. Signals stay on M2 to M7 inside the block and M8 and M9 carry its
power mesh, so chip signals must not cross the block.

Power
-----

The block has one supply pair, VDD and VSS. The grid as built has M1 and M2
rails under the rows, M5 and M6 straps every 5.4 um, M7 risers and M8 straps
every 21.6 um, and vertical M9 straps. The M9 straps are the block's supply
pins: 11 for each net, 1.6 um wide with 1.6 um between a VSS and a VDD
strap, each net repeating every 21.6 um. The chip's grid connects to these
straps along their length.

The static IR budget is 3% per rail inside the block, from the M9 straps
down to the cells. At 1.1 GHz sign-off measured 1.78% (runs 24 and 25),
so the block uses about 60% of its own budget, with every macro active at
6.6 mW per 256x64 and 3.3 mW per 256x32 macro, the 1.0 GHz figures scaled
with the clock. At 1.0 GHz, with 6 and 3 mW, it is 1.63%. In the chip the drops
add, and the chip's own grid down to the M9 straps must be budgeted on top
of the block's 3%. A chip that allowed 5% from its supply to any cell, for
example, would have 2% left for its own grid over each instance.

On the bench workload at TT the block draws 145.5 mW at 1.1 GHz, of which
119.7 mW is in the macros, and 133.0 mW at 1.0 GHz, 109.5 mW of it in the
macros (runs 24 and 25, estimates from the macros' typical views and the
specified macro power). The two instances together draw about 291 mW at
1.1 GHz. The
block's decaps (about 80 pF) have no Liberty view, so their leakage is not
in that figure.

Spare cells
-----------

The block's base layers hold spare cells named ``spare_*`` in groups of 13:
five OR4, a NOR4, an AND4, an AOI211, an OAI211, a BUFx4, a tie cell and two
scan flops. Groups sit beside every status counter and token bucket and on
a grid over the rest of the logic band, inputs tied low through each
group's own tie cell, outputs open, the flops on clk and on no chain. They
let a later functional fix be made in the metal layers alone (FRC design
plan, Spare cells and decaps). They are in the netlist and the views, and
the chip needs to do nothing for them.

Releases 1.2 to 2.2
-------------------

Release 1.2 changed one register behaviour: PARITY_ERRORS (each context)
and BAD_BEATS stop at 0xFFFF and stay there until the core reset, where
release 1.1 wraps them to 0 (FRC interface, Registers). Software that reads
these two counts as differences between samples must treat 0xFFFF as "at
least 65,535". Release 1.2 was an ECO on release 1.1's layout, with the
same pins and outline, and respun the base layers and M1 to M4.

Release 2.0 has release 1.2's function exactly and a new layout, so every
mask is new, and the outline, pin positions and clock arrivals above moved
slightly. It serves the 1.1 GHz grade and the 1.0 GHz grade with one
layout and one set of views apart from the SDC files.

Release 2.1 is release 2.0's layout byte for byte, so its views are release
2.0's. The 1.1 GHz grade is signed off from release 2.1 on. At release 2.0
only the 1.0 GHz grade was signed off, because the testbench of the time
could not run its reset run at 0.909 ns. Nothing changes for the chip.

Release 2.2 changes the alarm. In releases 1.0 to 2.1 ``parity_error`` stays
high from the first mismatching egress beat until the next core reset, and
a core reset drops every context's traffic. From release 2.2 a config write
to PARITY_ERRORS (address 0x26) of any context clears it: with the write's
header sampled at the ingress at edge t, the output is low after edge t+3,
unless a mismatching beat is on the egress ports after edge t+2, which
keeps it high. The written value is ignored, and the PARITY_ERRORS counts
and BAD_BEATS stay as they are until a core reset. Software that re-arms
the alarm should read the counts first, write 0x26 of any context, and read
``parity_error`` a few cycles later. A word corrupted before the clear that
leaves afterwards raises the alarm again. On releases up to 2.1 the same
write is ignored like any write to a read-only register, so software can
write it unconditionally and must treat a high alarm after the write as
either a new fault or an older release.

Release 2.2 is an ECO on release 2.1's layout in the metal and via layers
alone: pins, outline, cells and their places, the clock tree, and M4 and
above are release 2.1's. ``make eco-handoff`` and ``make eco-handoff-1000``
write its views from the ECO layout into build/handoff_eco2/ and
build/handoff_eco2_1000/. The masks that respin are listed in the README.

``make compare-views`` compares release 2.2's views with release 2.1's at
both grades, entry by entry, and lists every value that moves by more than
0.5 ps or 0.5 fF. On the views of the release run (run 31, compared in
run 32) only the clock-to-output arcs of ``parity_error`` differ, because
the alarm register now also drives the clear logic:

======  ================================  ===============================
corner  late arc (cell rise and fall)     early arc
======  ================================  ===============================
SS      +3.3 to +3.9 ps                   +2.8 to +3.2 ps
TT      +2.4 to +2.7 ps                   +2.1 to +2.2 ps
FF      +1.6 to +1.9 ps                   about +1.5 ps
======  ================================  ===============================

The shift views repeat the functional ones. No pin capacitance changed,
every other arc and every setup, hold and recovery table agrees within
0.43 ps, and the two grades give the same result. The LEF abstract is equal
layer by layer (size, 637 pins and every obstruction), the netlist's port
list is equal name by name, and both SDC files are equal line by line.

A chip that takes release 2.2 in place of release 2.1 therefore re-times
the paths that start at ``parity_error`` with the new views (the port's
500 ps output budget still holds at both grades, sign-off slack in
run 31), and merges release 2.2's GDS, whose M1, V1, M2, V2 and M3 changed,
before its own DRC and LVS. Floorplan, power grid, routing and the clock
and port timing of every other pin need not be redone: the abstract, pins,
clock arrivals and budgets are release 2.1's.

After release 3.0
-----------------

The head changes the egress scheduler's turns and the timing of ``rst_n``,
on new layouts of the block and of FRC-W (run 44); it is not a release.

The context that the egress has just served now takes part with its next
packet while its current one ends, with the credits that it holds, also
while an early end of a later packet of its own is pending. A complete next
packet of that context is no longer passed over for another context's
packet that is still arriving, and a context whose short packet has just
lost the turn takes part in the next arbitration with the credits given
back. A packet of three or more beats is followed by the next one without
an idle cycle. A context chosen while its read waits for a full write queue
keeps its turn. The ISP sees packets in a different order in these cases,
and never a beat without a credit. A returned credit counts for a following
packet from the edges that the interface gives (FRC interface, Egress
credits).

``rst_n`` now has a budget (Ports and budgets): its release is timed against
clk from the ports' reference, so edge 1 is exact for a release at least
100 ps from every clk edge at the block's pins. A release within 100 ps of an
edge may be taken one edge early, and the ISP must present no credit before
edge 4 (Resets).

Both layouts are new. The outline, pins, clock arrivals and views in the
tables above (runs 24 and 34) are those of the releases, and ``make
handoff``, ``make handoff-1000`` and ``make w256-handoff`` write the head's.
The block's die is 234.58 x 146.61 um (34,391 um2) and FRC-W's 234.14 x
146.34 um (34,265 um2),
so a chip that takes the head redoes its floorplan,
grid, routing and timing as for any new layout.

FRC-W, the wide-macro derivative
--------------------------------

FRC-W (level ``frc_w256``, release 3.0, commit 273fc52, signed off by run 38) is
release 2.2's block at its ports on a layout of its own, with 8 macros in
place of 20 and the 1.0 GHz grade only. ``make w256-handoff`` writes its
views into build/handoff_w256/ and checks them as for the block. Compared
with release 2.2's 1.0 GHz views (``scripts/compare_views.py``, on the
views of runs 31 and 34):

=====================  ==========================================================
view                   FRC-W against release 2.2
=====================  ==========================================================
ports                  the same 23 ports and 637 bits, by name, direction, width
                       and order
pins in the LEF        the same 637 signal pins on M4, on the same edges (west:
                       ingress, clocks, resets and scan; east: egress and
                       ``parity_error``), 623 of them at other positions
outline                232.416 x 145.26 um (release 2.2: 233.28 x 145.80 um),
                       the same 25 x 25 um keep-out at the northeast corner
Liberty                the same pins and arcs in every view; delays, constraints
                       and pin capacitances are FRC-W's own
SDC                    the same constraints and port budgets; each budget's
                       reference register differs by name
=====================  ==========================================================

A chip that places FRC-W in place of FRC therefore redoes the block's
placement, power hookup, routing to its pins and timing with the new views,
and keeps its logic, software and port budgets. The IR figures assume
24 mW in each fakeram7_256x256 and 3 mW in each fakeram7_256x32, all active
(the specification's power per bit); FRC-W's static drop is 1.95% on its
own grid with ideal M9 supplies (run 34), against 1.62% for the block's
layout closed at 1.0 GHz (run 36). Its macros are fakeram7_256x256 and fakeram7_256x32 with the
kit's typical views, so paths through them are estimates as for the block.

FRC-W's worst hold is +5.2 ps, in shift mode at FF, on the path from the
port ``scan_in[4]`` to the first flop of its chain, against the input
budget that follows the tree; its worst register-to-register hold is
+13.9 ps in both modes (runs 34 and 38). The chip's own scan-in driver and
wire decide the port path, so the chip times its scan_in nets into FRC-W
at FF in shift mode with the block's netlist and parasitics, not from the
views' budget alone. Flat timing of a top can read hold inside a block a
few picoseconds worse than the block's own timing; the register paths keep
13.9 ps for that.

Derates in the views
--------------------

Every Liberty view is timed with the block's derates folded into its arcs,
so the chip must not derate the block's arcs again.

======  =============  ===========  ===========  ==================
corner  cell, late     cell, early  net          SRAM macros
======  =============  ===========  ===========  ==================
SS      1.09           0.95         1.05 / 0.95  1.14 / 0.90
TT      1.05           0.95         1.05 / 0.95  1.10 / 0.90
FF      1.05           0.95         1.05 / 0.95  1.10 / 0.90
======  =============  ===========  ===========  ==================

The SS late derate is 5% OCV plus 4% aging for the 15-year mission profile.
It applies to clock and data cells alike, because the launch clock ages as
well. Hold is checked on fresh silicon at FF, and the SS hold check carries
the aged capture clock, which is pessimistic. The macros have a typical view
only, and their 10% derate covers the corners, with the 4% aging on top at
SS. Views of releases 1.0 to 1.2 carry 1.10 on the macros at SS; no port
arc passes through a macro. ``frc_kit.txt`` lists these values as the kit
tightening wrote them.

Hand-off files
--------------

``make handoff`` writes every file into build/handoff/ from the filled layout
for the 1.1 GHz grade and then checks each one against that layout.
``make handoff-1000`` writes and checks the same set for the 1.0 GHz grade
in build/handoff_1000/. The two sets differ only in the SDC files, whose
clk period and one-period bounds follow the grade. Every other file, the
six Liberty views included, came out byte for byte the same at both grades
(run 24), since the views' arcs do not depend on the period. One file is rebuilt by naming
it, for example ``make build/handoff/frc_tt.lib``. ``make handoff-bad`` runs
the same check on seven bad copies of the folder (a pin removed, a pin moved
to another layer, the keep-out closed, SS and FF swapped, a port budget
changed, two scan flops swapped, a summary missing) and fails unless each is
rejected. The hand-off check of run 24 passed on all 19 files below, at both grades.

=========================  ===================================================
file                       content
=========================  ===================================================
frc.gds                    final layout merged with the kit's cell layouts
frc.lef                    abstract, open over the keep-out below M5
frc_ss.lib, frc_tt.lib,    functional mode at each corner, scan controls
frc_ff.lib                 held low
frc_shift_ss.lib,          scan shift mode at each corner, with the setup
frc_shift_tt.lib,          and hold of every scan_in and the clock to every
frc_shift_ff.lib           scan_out
frc.v                      netlist with the chains stitched and the spare
                           cells, without fillers, taps or decaps
frc_ss.spef, frc_tt.spef,  parasitics of the netlist (one extraction)
frc_ff.spef
frc_func.sdc,              the block's constraints per mode, as the final
frc_shift.sdc              layout reads them
frc_scan.json              scan chain description, generated from the chain
                           order written behind the clock tree and checked
                           link by link against frc.v
frc_kit.txt                what the kit tightening changed, by library, and
                           the derates
tighten.py                 the kit tightening script that made it
frc_trunk_layers.rpt       clock trunk wire by layer, 99.27% on M6 and M7 in
                           run 24
trunk_layers.py            the script that measured it
=========================  ===================================================

Each Liberty view comes from a session with one corner and one mode loaded,
timed without an input driving cell so that the chip's own drivers are not
counted twice. The cell area in the views (20,146.2 um2 in run 24) is the sum
of the cell and macro areas, and the outline is that of the abstract. The
check compares the abstract's, the netlist's, every Liberty view's and every
SPEF file's pins with the layout's (names, directions, sides, layers), the
corners' operating points and their order from SS to FF, each mode's clocks,
budgets and constants, and the scan description with the netlist.

The scan description is one JSON object. ``shift`` gives the clock, the
enable and the test-mode port with their active value, and ``chains`` lists
the 16 chains in order with these fields:

==============  ===============================================================
field           meaning
==============  ===============================================================
chain           chain number k
scan_in         the chain's input port, ``scan_in[k]``
scan_out        the chain's output port, ``scan_out[k]``
length          number of flops
inverting       true when a bit shifted in at scan_in leaves scan_out inverted
flops           the flops from scan_in to scan_out, each with its instance
                name as in frc.v, its cell, and ``load_inverted``, true when
                the flop holds the inverse of the bit shifted in at scan_in
==============  ===============================================================

A chain link runs from a flop's QN to the next flop's SI through buffers
and, on some links, inverters, which the inversion fields count. As an
example, the first flop of every chain holds the bit as shifted in, the
second its inverse, and a chain of 509 flops inverts end to end.

Weaknesses at chip level
------------------------

* The SRAM views are typical only, so paths through the macros, and power
  and IR drop, are estimates.
* Reset release against a 909 ps clock is not simulated at the ports: the
  locked bench's reset run cannot run below a 1.0 ns period. The reset
  synchronizers are timed at both grades, and the reset runs pass at
  1.0 ns on the same layout.
* The platform has no aged cell libraries. The SS view models aging as the
  4% derate above, not as characterized aged cells.
* The platform has one set of extraction rules, so the three SPEF files
  hold one extraction. They differ only in the rounding of a few values.
* Both SDC files are written at SS and carry the SS derates. Timing the
  netlist at TT or FF needs the late cell derate of 1.05.
* The SDC budgets count from a register clock pin inside the block, so they
  apply with the netlist and its parasitics, not with the Liberty model.
* The block's power grid covers the keep-out from M5 up, so the monitor's
  wiring must stay on M1 to M4.
* A read can wait behind a full write queue for up to about N-2 cycles
  (4 at six contexts). Bursts of one-word packets from several contexts can
  therefore open short gaps on the egress, which the ISP must tolerate.
