FRC integration
===============

The FRC block sits between the camera ingress and one image signal processor
(ISP). It takes one 256-bit credit-controlled stream from up to twelve camera
contexts, decides per frame whether each frame passes, is decimated or is
skipped, spills the admitted words into four banks of SRAM macros (20 macros
in all), and sends them on to the ISP on a second stream of the same format.
It runs at 1.0 GHz on ASAP7 for automotive grade. The chip carries two
instances, one in front of each ISP. Port behaviour is specified in the FRC
interface, and the reasons behind the floorplan, clocks and power are given in
the FRC design plan.

Hand-off views
--------------

``make handoff`` writes every view into build/handoff/ from the filled layout
and then checks that each one is present and sane. A single view is rebuilt by
naming its file, for example ``make build/handoff/frc_tt.lib``. The layout
itself is built by ``make gds``, and ``make signoff`` runs the whole release
with the hand-off as its last step.

==============  =================  ===============================================
view            file               notes
==============  =================  ===============================================
GDS             frc.gds            final layout merged with the kit's cell layouts
LEF abstract    frc.lef            written by the SS session, open over the
                                   keep-out below M5
Liberty SS      frc_ss.lib         late cell derate 1.09 (5% OCV and 4% aging)
Liberty TT      frc_tt.lib         OCV 5% early and late
Liberty FF      frc_ff.lib         OCV 5% early and late
Liberty shift   frc_shift_ss.lib,  scan shift mode at each corner, with the
                frc_shift_tt.lib,  same derates
                frc_shift_ff.lib
netlist         frc.v              scan chains stitched, no fillers or taps
SPEF            frc_ss.spef,       one per corner
                frc_tt.spef,
                frc_ff.spef
SDC             frc_func.sdc,      the block's constraints per mode, as the final
                frc_shift.sdc      layout reads them
==============  =================  ===============================================

Each Liberty view comes from a session with one corner and one mode loaded.
The functional views hold the test controls low, so their scan ports have no
arcs. The shift views hold ``scan_mode`` and ``scan_en`` high and carry the
scan arcs (setup and hold of ``scan_in`` and clock to ``scan_out``, about
784 ps at SS in run 09), but no functional port budget. The views are timed without an
input driving cell to avoid counting the chip's own drivers twice. The SRAM
views are typical only and carry a 10% derate at every corner, which makes
every macro path inside an estimate. The platform has one set of extraction
rules, and the three SPEF files hold the same parasitics.

Outline and pins
----------------

Run 09 (the signed-off layout, six contexts) has a die of 241.92 x 152.01 um
with a core of 239.76 x 149.85 um, the same as every earlier run. The
width is set by the north macro row and the keep-out rather than by
utilization. Banks 0 and 1 form a macro row along the north edge and banks 2
and 3 one along the south edge, and the logic sits in the centre band between
them.

Every signal pin is on M4, on the west or east edge at every fourth track.
Nothing is pinned on the north or south edge. The abstract gives the exact
positions.

====  ============================  ============================================
edge  place                         ports
====  ============================  ============================================
west  middle of the centre band     clk, rst_n, ref_clk, ref_rst_n
west  centre band, below the        s_axis_tdata[127:0], s_axis_tuser[15:0]
      clocks
west  centre band, above the        s_axis_tdata[255:128], s_axis_tuser[31:16],
      clocks                        s_axis_tdest, s_axis_tvalid, s_axis_tlast,
                                    s_axis_credit_valid, s_axis_credit_dest
west  lowest 20 um of the core      scan_in, scan_en, scan_mode
west  highest 20 um of the core     scan_out
east  centre band, below the        m_axis_tvalid, m_axis_tdata, m_axis_tuser,
      keep-out                      m_axis_tdest, m_axis_tlast,
                                    m_axis_credit_valid, m_axis_credit_dest,
                                    parity_error
====  ============================  ============================================

Keep-out
~~~~~~~~

A 25 x 25 um square at the northeast corner of the die is reserved for the
chip's process monitor and thermal sensor. With the die above it spans
x 216.92 to 241.92 um and y 127.01 to 152.01 um. The block places no cells
there and routes nothing on M1 to M4, so the chip can place the monitor there
and wire it on M1 to M4. The keep-out belongs to the block's outline and turns
with the instance's orientation.

The block's power grid is not cut back over the keep-out. Its M5 and M6
straps, M7 risers and the M8 and M9 mesh all cross it, and the monitor's
wiring must stay below M5 or avoid them. The abstract is written with occupied
layers bloated, which makes each layer one obstruction over the whole outline.
``make handoff`` then cuts the keep-out out of the obstructions on M1 to M4
and on the threshold-voltage layers, and checks that no pin lies there, so
the chip's placer and router see the opening. M5 and above stay obstructed
over the whole outline.

Routing layers
~~~~~~~~~~~~~~

Signals stay on M1 to M7 inside the block. M8 and M9 carry the block's power
mesh, and chip signals must not cross the block on any layer outside the
keep-out.

Power
-----

The block has one supply pair, VDD and VSS. The grid uses M1 and M2 rails
under the rows, M5 and M6 straps, M7 risers and an M8 and M9 mesh. The
vertical M9 straps are the block's supply pins. They are 1.6 um wide with
1.6 um between a VDD and a VSS strap, and each net repeats every 21.6 um. The
chip's grid connects to these straps.

The static IR budget is 3% per rail inside the block, from its supply pins
down to the cells. It assumes every macro active at 6 mW per 256x64 and 3 mW
per 256x32 macro, which is 108 mW for the 16 large and 4 small macros. The
logic's power comes from the workload run, and the run record gives it. In
the chip the drops of the levels add, and the chip's own grid drop down to the
block's M9 straps must be budgeted on top of the block's 3%. For example, a
chip that allowed 5% from its supply to any cell would have 2% left for its
own grid over each FRC instance.

Clocks
------

=======  =========  =======================================================
clock    frequency  domain
=======  =========  =======================================================
clk      1.0 GHz    every other register and all 20 macros
ref_clk  100 MHz    8-bit Gray time-base counter and its reset synchronizer
=======  =========  =======================================================

The two clocks are asynchronous. Their only crossing is the Gray bus into a
two-stage synchronizer, which the block bounds internally, and the chip has
nothing to constrain between them. The ref_clk domain is tiny and reaches its
registers through a clock mux that selects clk when scan_mode is high.

The block's tree is limited to 350 ps of insertion at SS and 80 ps of skew
over every sink, with 40 ps clock slew. The measured insertion delay at each
corner is given by the run record, and the Liberty views carry it as the clock
tree path of clk. The chip's clock tree must balance to that insertion delay,
to bring the mean arrival at the block's registers in line with the sender's
and the ISP's registers. The port budgets below hold only with that balance.

Resets
------

Both resets assert asynchronously and release through a two-stage
synchronizer in their own clock domain. They may be asserted together or
apart, in any order.

=========  ===================  ================================================
reset      held low at least    first use after release
=========  ===================  ================================================
rst_n      4 cycles of clk      beats and ISP credits sampled at edge 4, first
                                ingress credit on the ports after edge 4
ref_rst_n  4 cycles of ref_clk  Gray counter from zero, tokens again from the
                                next successor code that the core samples
=========  ===================  ================================================

Edge 1 is the first rising edge of clk at least 100 ps after rst_n rises.
Beats and ISP credits sampled before edge 4 are ignored. A core reset clears
every credit count in both directions, and the chip must therefore reset the
sender and the ISP together with the block. Removal is not checked from the
reset ports.

Port timing
-----------

Each budget is the external delay in ps that the chip may spend on the port,
with 30 ps of setup and 10 ps of hold uncertainty on every clock. Budgets count
from the mean clock arrival at the block's registers (macros and clock gates
left out), and the hand-off SDC names the register nearest that mean as its
reference pin. Every input is assumed to be driven by a BUFx2_ASAP7_75t_R and
every output to see 10 fF.

Functional mode, with clk at 1000 ps:

===  ========  ========  ====================================================
dir  max (ps)  min (ps)  ports
===  ========  ========  ====================================================
in   400       0         s_axis_tvalid, s_axis_tdata, s_axis_tuser,
                         s_axis_tdest, s_axis_tlast
in   400       0         m_axis_credit_valid, m_axis_credit_dest
out  450       0         s_axis_credit_valid, s_axis_credit_dest
out  500       0         m_axis_tvalid, m_axis_tdata, m_axis_tuser,
                         m_axis_tdest, m_axis_tlast, parity_error
===  ========  ========  ====================================================

In functional mode the resets are bounded to 1000 ps from their ports to their
synchronizers, and scan_out to 1000 ps from the chain ends, with no hold check
on either. scan_mode, scan_en and every scan_in bit are held low.

In shift mode clk runs at 10,000 ps, and every input other than the clocks and
every output has a budget of 2000 ps with a minimum of 0 ps.

Test
----

In functional mode the chip must hold scan_mode and scan_en low and tie
scan_in low, because the block's functional timing takes all three as
constant. With scan_mode high, the time base runs on clk through the clock mux
and both resets act directly from their ports. The tester must change
scan_mode only while rst_n and ref_rst_n are both low, and may leave ref_clk
running. With scan_en high every scan flop shifts. Shift runs at up to 100 MHz on clk alone, and the chains need no
lockup latches.

There are 16 chains, chain k running from scan_in[k] to scan_out[k]. Every
flop is a scan flop except the reset synchronizers and the first stage of each
data synchronizer. The kit's SDFH scan flop has only an inverted output, and
the data therefore inverts from stage to stage along a chain. The scan stage's
report (build/frc/reports/6_scan_chains.rpt) lists each chain's flops in order
with their load and unload inversions. It is rewritten by every layout run and
is not among the hand-off views, and it must be taken from the same run as the
netlist. ``make scan-sim`` shifts every chain of the final netlist against it.

Two instances
-------------

The two instances share nothing. Each has its own ports, resets, scan chains,
keep-out and ref_clk synchronizer, and they can be clocked and reset
separately. A core reset of one instance must still take its own sender and
ISP with it.

Open items
----------

Known open items are not repeated here. The pending lists kept with the
testbench and with the sign-off configuration hold them.
