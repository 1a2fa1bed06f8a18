Run 33: FRC-W, first synthesis and the floorplan trials
=======================================================

FRC-W keeps release 2.2's function and puts each bank's 288-bit word in one
fakeram7_256x256 (33.25 x 84 um) and one fakeram7_256x32 (8.36 x 42 um).
This record covers its first synthesis, the outline, the four macro
arrangements that were placed and globally routed, and the choice. Every
trial ran at four threads on commit 32648fa's files (with the trial
settings given), from one synthesized netlist; the chosen arrangement is
the default of ``make w256-*`` (FRC_W_ARRANGEMENT=over).

First synthesis
---------------

The first synthesis read the 256x256 macro's view ahead of the cell
libraries. That view is in ns, the first library read sets the time unit,
and the constraints' 1000 (ps) became a 1000 ns clock. Synthesis then met
everything by 400 ns and mapped the bucket adders as ripple chains of FAx1,
and placement read -1,719.9 ps on a 32-bit chain. The derivative's script
(tools/synth_w256.tcl) now reads the macros last, as the block's does::

    before  Note: [FLOW-040] 29130 cells, ... the clock of 10000.00 ns is met with 1000.00 ns to spare, at ref_clk
    after   Note: [FLOW-040] 30696 cells, 8163 of them registers, area 16970.2; the clock of 1000 ps is met with 4 ps to spare

=========================  ===============  ==========================
                           FRC-W (1.0 GHz)  release 2.1 (0.909 ns)
=========================  ===============  ==========================
synthesized cells          30,696           31,732
registers                  8,163            8,163
macros                     8                20
area with macros, um2      16,970.2         17,037.9
macro area (LEF), um2      12,576.5         12,640.3
=========================  ===============  ==========================

Outline
-------

The floorplan takes 52% starting utilization and 1.6:1 as for the block:
cells 4,586.7 um2 (the netlist with its port buffers) and macros
12,576.5 um2 give a core of 230.26 x 143.10 um at 52.09% and a die of
232.42 x 145.26 um, 33,761 um2, inside the 34,300 um2 of the
specification. A data macro takes 84 of the 143.1 um, so one row of macros
stands along the north edge and the logic band below it is 59.1 um tall,
about the block's centre band. The keep-out starts 207.42 um from the die's
west edge.

Channels are derived from the pins (flow/w256_floorplan.tcl). A pair of
256x256 macros has 1,046 signal pins. In a channel the free vertical tracks
on M3, M5 and M7 give 62.5 a um, over a macro only M5 and M7 are open
(34.7 a um). At the 55% routing share the channel rule alone asks for
30.46 um; when the strip of each data macro next to its pin edge counts,
16 um wide (about half the macro), the channel is 12.64 um. A parity pair
(150 pins) takes 4.37 um.

The row must end west of the keep-out, and the script stops before
placement when it does not. With a 14 um strip the data channels are
14.9 um and the row ends inside the keep-out (``make w256-floorplan-bad``)::

    floorplan: north row 208.24 um long, ends at 209.32 um, keep-out from 207.42 um
    Error: w256_floorplan.tcl, 113 floorplan: the north macro row ends at 209.32 um, inside the keep-out from 207.42 um

With the 16 um strip the row is 203.70 um long and ends at 204.78 um.

Trials
------

==========  ===========================================================================
trial       arrangement
==========  ===========================================================================
over        data pairs R180/MX with 12.64 um channels, pins leaving over the macros on
            M5 and M7; the two parity pairs in the row between the data pairs
south       data pairs R180/MX with the channel rule's 30.46 um; the parity pairs out of
            the row, at the south edge under their data channels (MY/R0)
channel     as over, with each bank's 288 read registers (hold_word) held in the lower
            42 um of its data channel
flip        as over, with the data macros MY/R0, so that their read pins face the band
            and their control and clock pins sit 80 to 84 um up the channel
==========  ===========================================================================

Each went through the clock tree, its repair and global routing with repair.
Timing is the flow's own at SS in func, with scan flops, clock gates, OCV,
aging and uncertainty; the placed figures are before the tree (ideal
clocks), the later ones with the built tree. Overflow is counted against the
capacity that the 0.25 layer adjustment leaves; no edge of any trial was
over its real capacity (``GRT-9010 ... all have free tracks``). Read-net
slew is the worst slew at a load of any of the 1,152 macro output nets, on
the global routes at SS (``make w256-read-nets``), against the 60 ps limit.

=============================  =========  =========  =========  =========  ============
figure                         over       south      channel    flip       release 2.1
=============================  =========  =========  =========  =========  ============
placed WNS, ps (ideal clock)   -168.1     -226.8     -201.5     -333.1     -234.4
placed TNS, ns                 -25.8      -52.7      -18.6      -36.2      -25.2
after the tree and repair      +0.3       +50.0      -295.3     -48.3      -5.7
global route WNS, ps           **+31.9**  -87.7      -289.4     +30.5      -31.0
global route TNS, ns           0          -2.75      -0.29      0          --
global route hold, ps          +10.3      -1.1       +9.9       +10.0      +3.1
over adjusted capacity, first  244        688        437        221        27
over adjusted capacity, final  218        1,227      380        1,505      0
tiles over capacity (picture)  0          34         10         19         --
wirelength, um (first route)   575,488    633,153    665,509    632,962    528,400
cell and macro area, um2       20,232     20,519     20,582     20,592     --
worst read-net slew, ps        22.7       26.8       23.8       24.4       --
=============================  =========  =========  =========  =========  ============

Release 2.1's column is its build at 909 ps (run 31's logs), for scale only.
Pictures: r33_congestion_over.png, _south.png, _channel.png and _flip.png
(``make w256-congestion``, the macros outlined).

What each showed
~~~~~~~~~~~~~~~~

- south: every parity word crosses the band from the south edge to the read
  and write logic under the data channels, and the band centre is the
  busiest part of the picture (34 tiles over capacity, M6 452 tracks over
  in the first route). Repair could not recover it: -87.7 ps and hold
  misses at global route.
- channel: the read registers took the lower half of the channel, which is
  where an R180 or MX macro has its write pins (7.5 to 44.6 um above the
  macro's foot). The write data went round them: the worst path reaches
  ``u_bank_1.u_sram.u_data/wd_in[155]`` through 25 buffers (-289.4 ps).
- flip: timing as good as over, but the write data and the control pins now
  sit 40 to 84 um up the channels, the band under the inner macros is the
  hot spot, and the repaired routes ended 1,505 tracks over the adjusted
  capacity with 10% more wire.
- over: the only trial that met setup and hold at global route with the
  least wire and repair, and its congestion sits over the inner data macros
  on the open M5 to M7 tracks.

The read nets were the concern of finding K5 (about 61 ps on M3 for a
95 um net). On the global routes every trial kept them far below the
limit, 22.7 ps worst in over, because the router takes them on M5 to M7
over the macros and repair stands a buffer near the pin where a net runs to
the far end of the band (reach up to 123 um). The routed layout is checked
again by sign-off's electrical group.

Choice
------

over is the floorplan of FRC-W. Its global route meets setup by 31.9 ps and
hold by 10.3 ps before detailed routing, with no edge over its real
capacity, so detailed routing went ahead (run 34).
