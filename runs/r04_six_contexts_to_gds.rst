Run 04: six contexts to GDS
===========================

The design at six contexts, with the egress continuation of short packets,
went from RTL to GDS with the flow of commit 99b4b2e (``make gds``, then
``make report-final`` and ``make checks``). Two clock fixes came out of the
runs just before it, on the same RTL.

The first tree at six contexts missed insertion and shift skew:

::

  clock_skew: skew 99.1 ps (limit 80), insertion 349.2 ps (limit 350)
  clock_skew: FAIL skew over the limit                     (shift, SS)

The gated branches of banks 0 and 2 started at gates that the placer had
left beside their enable logic, about 115 um from their registers, and took
four or five levels to come back. The balance loop then padded every other
branch to match. Each gate now moves to the centre of its registers before
the tree is built. The time-base registers, which scan mode puts on clk
through the clock mux, took their clock from a quarter net 175 ps into the
tree and arrived 80 ps early in shift. The mux now hangs on the nearest
tap's branch at the depth that lands it near the register mean.

With the gates at their registers, one driver for each quadrant's gates
left the farthest gates with up to 43.9 ps of clock slew at SS
(``u_bank_1.g_slot[1].u_gate.u_icg/CLK``). The gates now hang on a driver
for each column a quarter of the core wide.

========================  ==========  ==========  ==========
figure                    before      gates       columns
========================  ==========  ==========  ==========
skew func SS (ps)         55.4        53.1        65.4
skew shift SS (ps)        99.1        53.1        65.4
insertion SS (ps)         349.2       305.7       305.0
worst clock slew (ps)     35.2        43.9        34.8
setup func SS (ps)        +31.9       +27.8       +23.4
hold func FF (ps)         +10.3       +10.8       +10.6
========================  ==========  ==========  ==========

The "before" column is the layout of the first six-context build, and the
"gates" column the build with the new RTL before the column drivers.

Final figures of this run, from the project's own reports on extracted
parasitics (one corner per session):

==========================  =============================
figure                      value
==========================  =============================
synthesized cells           31,184 (8,159 registers)
placed cells after repair   68,621 without taps (5,198 taps)
utilization                 48.0% at the floorplan, 58.5% final
setup, func SS / FF         +23.4 ps / +279.0 ps, TNS 0
hold, func SS / FF          +32.5 ps / +10.6 ps
hold, shift SS / FF         +32.5 ps / +10.6 ps
slew and capacitance        no miss in either mode at SS or FF
clock skew SS / TT / FF     65.4 / 47.4 / 38.8 ps
insertion SS                305.0 ps
clock slew, worst           34.8 ps at SS
macros early of the mean    18.3 ps at SS, 11.4 ps at FF
trunk on M6 and M7          99.42% of 1,007 um
SLVT share                  7.62%
global route overflow       2 tracks on 2 gcell edges
router violations           0
==========================  =============================

The floorplan's utilization is below the specification's 52% because the
macro rows need 239.72 um of core width against 230.26 um from the area
(``floorplan: the macro rows set the width``). That stays open.
