Run 01: first full synthesis and placement, eight contexts
==========================================================

The whole RTL at ``NUM_CONTEXTS`` = 8 went through synthesis, the floorplan,
the grid, scan swap and stitch, and placement with repair (commit 5cd103f,
``make place``). Timing is at SS in func with ideal clocks, scan flops,
clock gates, OCV, the aging derate and uncertainty in.

==========================  ===================================
item                        value
==========================  ===================================
synthesized cells           34,030 (8,920 registers), 20 macros
synthesized cell area       4,788 um2 (17,428 um2 with macros)
die, core                   241.92 x 152.01 um, 239.76 x 149.85 um
utilization                 49.2% at the floorplan, 58% placed
placed cells after repair   63,415 without taps (5,198 taps)
SLVT share                  9.1%
WNS, TNS (func, SS)         +2.0 ps, 0
hold before the tree        -8.1 ps func, -36.9 ps shift
global route estimate       3 tracks over on 3 edges, M4 32% used
==========================  ===================================

The placer's timing-driven buffering added 38.8% to the cell area (the
log line ``Total timing-driven delta area: 2207.86 (+38.77%)``), nearly all
of it buffers for the 60 ps transition limit. That is why the placed count
is almost twice the synthesized one, against the plan's allowance of about
8,700 added cells.

The worst endpoints were the egress scheduler's ISP credit counters
(``credits[5][10]`` at +2.0 ps), reached from ``credits[4][0]`` through about
40 cells of compare and add logic.

The utilization at the floorplan is under the specification's 52% because
the north macro row (about 215 um) and the 25 um keep-out fix the minimum
core width, and a 1.6:1 outline then gives more area than 52% needs.
