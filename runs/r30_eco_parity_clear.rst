Run 30: release 2.2, the parity alarm clear on the spare cells
==============================================================

Release 2.2 clears ``parity_error`` by a config write to PARITY_ERRORS
(0x26) of any context, as an ECO in the metal and via layers alone on
release 2.1's layout (commit 806d735's build, run 29). The ECO is
``make eco-route`` and the steps after it (tools/eco.mk), on the map
eco/parity_clear.tsv. This record covers the placement reading, the three
mappings tried, the estimates against the extracted layout, the tests and
the sign-off groups run on the result before the release run.

Where things sit
----------------

Read from release 2.1's DEF and netlist before any edit:

- The alarm register ``u_egress.parity_error`` is at (211.0, 54.5) um. Its
  next state is one AO21x1 (``_56751_``, (A1 and A2) or B), with A1 the
  alarm from an INVx3 on its QN, A2 the inverted reset and B the egress
  mismatch, which already carries the reset.
- ``beat_config_write`` is at (142.8, 80.5) um and its loads, the six
  configuration clock-gate enables, at x = 159 to 162 um.
- The CSR read mux decodes address 0x26 once (an AND2 at (175.4, 74.8)) and
  sends the inverted decode east through a buffer tree. Its branch
  ``net133248`` ends at (205, 70) um, 21 um from the alarm. The address
  flops' own loads all sit at x = 173 to 176 um, so tapping the decode
  replaces an 8-bit compare of 5 to 6 spare cells.
- Spare groups near12 (160.5, 74.4), near4 (182.0, 65.6) and near14
  (208.3, 54.2) lie along the way; near14 is 3 um from the AO21.

So the long net is the configuration write, about 66 um, and it crosses in
two BUFx4 hops. scripts/eco_spares.py first proves each tapped net's
function from its registers over every register state (the write, the
decode over 256 addresses, the alarm) and that the AO21 drives the alarm's
D pin. It was seen failing on a map whose decode check names 0x27 and on a
map with one 66 um hop (77 ps estimated), in ``make eco-spares-bad``.

The mapping
-----------

=============  ======================  ==========================================
group          cell                    function
=============  ======================  ==========================================
near12         BUFx4                   beat_config_write, tapped 3 um from its BUFx3
near4          BUFx4                   second hop
near14         AOI211x1 (A1, A2)       write inverted, B and C left on the tie
near14         OR4x1 (A, B)            clear_n = not write or not decode
near14         AND4x1 (A to D)         alarm and clear_n, into the AO21's A1
=============  ======================  ==========================================

The reset still joins at the AO21's A2 and the mismatch at its B, so reset
wins over everything and a mismatch over a clear.

Three mappings were tried, each routed and checked:

1. NOR4 as the inverter, OR4a and AND4 in near14, the decode tapped on
   net141108 (whose wiring reaches M4), the new wires allowed on M2 to M4,
   and the nets that lost pins (three tie nets and the alarm's net) routed
   anew. It routed clean, and sign-off's frozen, equiv, rtl, structure,
   slack, electrical, routing and parasitics groups passed on it at
   0.909 ns. Seven layers differed from release 2.1's GDS (M1 to M4, V1 to
   V3): the rerouted tie nets lost M4 shapes, and the router put new wires
   on M4 whatever layers the nets were given.
2. The nets that lose pins keep their wiring, cut back to the pins they
   keep (scripts/eco_trim.py, seen failing on a net that lost no pin); the
   three tie nets are whole after the cut and are held as they are; the
   decode is tapped on net133248, wired on M1 to M3 alone; signal layers
   M2 and M3. Five layers differed (M1, V1, M2, V2, M3). The first try left
   dead ends and M2 minimum-area faults where a via patch held up a via
   whose pin had gone; pieces are now dropped when an end meets only a
   patch, and the route is clean. The ECO's spare reach then failed: with
   the NOR4, an OR4 and the AND4 used, near14 no longer held a whole
   all-ones detect, and context 3's PARITY_ERRORS had none within 10 um.
3. The AOI211 inverts in place of the NOR4, so near14 keeps four OR4 and
   the NOR4. Spare reach passes for all 49 registers, with the same five
   layers. This is the release.

Estimates and the extracted layout
----------------------------------

Estimates at SS, input slew 40 ps, every wire at M2's 46.2 ohm/um and
0.185 fF/um, Elmore to the farthest new pin; extracted figures from the ECO
layout's SPEF at SS (``make eco-report``). Loads in fF, slews and slacks in
ps at 909 ps; "60 ps load" is the driver's own load at 60 ps.

==================  ======  ==========  ==========  =========  =========  =========  ==========  ==========  ============  ===========
net                 kind    driver      60 ps load  est. load  branch um  est. slew  extr. load  extr. slew  slack before  slack after
==================  ======  ==========  ==========  =========  =========  =========  ==========  ==========  ============  ===========
eco_alarm_hold      new     AND4x1_R    3.4         1.14       3.4        29.0       1.26        31.0        --            307.0
eco_clear_n         new     OR4x1_R     3.9         1.12       0.4        26.6       1.09        25.9        --            307.0
eco_config_write_0  new     BUFx4_R     14.2        6.11       30.3       33.8       6.64        38.8        --            327.9
eco_config_write_1  new     BUFx4_R     14.2        8.55       37.6       44.9       8.98        51.3        --            327.9
eco_config_write_n  new     AOI211x1_R  2.0         0.65       0.5        34.8       0.61        37.1        --            327.9
net128251           tapped  BUFx3_R     11.4        5.94       3.1        34.6       5.97        35.7        146.9         143.5
net129545           tapped  INVx3_SL    15.6        4.34       4.2        26.3       4.39        25.8        225.6         221.4
net133248           tapped  BUFx4f_SL   22.1        11.07      19.2       33.1       10.52       32.0        40.2          34.5
==================  ======  ==========  ==========  =========  =========  =========  ==========  ==========  ============  ===========

The worst new net is the second hop, 51.3 ps extracted against 44.9 ps
estimated: its route on M2 and M3, with its vias and jogs, carries more
resistance than the estimate's straight M2 wire of 37.6 um. The decode
tap costs its own read-mux path 5.7 ps (40.2 to 34.5 ps); sign-off's worst
setup path is elsewhere and unchanged at +21.3 ps. The clear strobe from
the write register to the alarm's D pin has +327.9 ps at 909 ps and
+418.9 ps at 1.0 ns:

::

    u_ingress.beat_config_write$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)    413.92
    load_slew128251/Y (BUFx3_ASAP7_75t_R)                               483.08
    spare_near12_buf/Y (BUFx4_ASAP7_75t_R)                              539.65
    spare_near4_buf/Y (BUFx4_ASAP7_75t_R)                               604.85
    spare_near14_aoi211/Y (AOI211x1_ASAP7_75t_R)                        657.10
    spare_near14_or4d/Y (OR4x1_ASAP7_75t_R)                             722.10
    spare_near14_and4/Y (AND4x1_ASAP7_75t_R)                            759.18
    _56751_/Y (AO21x1_ASAP7_75t_R)                                      794.68
    u_egress.parity_error$_SDFFE_PP0P_/D                                794.73
    327.87   slack (MET)

Layout checks
-------------

``make eco-wiring``: 285,393 components, none different; 51,872 unchanged
nets identical; the 11 changed nets each one connected group with no piece
reaching no pin; the ECO route's and the final check's DRC reports empty.
Sign-off's frozen check on frc_eco2_1100: cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 11; ports, pins, pin order,
outline, placement, clock tree and base layers unchanged, and V3 and M4 to
Pad unchanged (21 of 21).

The masks (``make eco-masks``, release 2.1's GDS against the ECO's):

======  =====  ============  ==============
layer   GDS    shapes added  shapes removed
======  =====  ============  ==============
M1      19/0   13            8
V1      21/0   13            8
M2      20/0   148           20
V2      25/0   81            3
M3      30/0   124           4
======  =====  ============  ==============

runs/frc_eco2_wiring.png (``make eco-picture``) draws the added shapes in
red and the removed ones in blue from x = 155 to 215 um and y = 50 to 82 um:
182 shapes added and 15 removed in that window. The script fails when
nothing was added, as it did when given release 2.1's GDS twice.

M3 is the highest layer, because every new net needs a vertical leg and M2
runs horizontally only; M1 carries pin access alone. V1 and M1 change where
the spare inputs leave their tie nets and join the new nets.

Own checks on the ECO layout (``make eco-checks``) passed: clock slew
36.8 ps, skew 56.8 ps and insertion 307.3 ps at SS, trunk 99.27% on M6 and
M7, SLVT 9.70%, scan shift through all 16 chains (9,193 bits, 0
mismatches), the four-state check on the ECO netlist, the floorplan check,
spare reach (49 of 49) and the hand-off views of both grades with their
check. The LEF abstract differs from release 2.1's in its low-layer
obstructions; the Liberty views were rebuilt and not compared arc by arc.

Tests
-----

The patched bench (eco/tb.patch) folds the clear cases into the binning
run, the design file's run that already raises the alarm: a read of 0x26
and writes to 0x27, 0x28 and 0x00 (and two writes to 0x26 that the ingress
drops) leave the alarm high; a write to 0x26 from context 2 at edge 2084
takes it low after edge 2087 and not before; the PARITY_ERRORS counts and
BAD_BEATS read the same after it; a write with the alarm low changes
nothing; a new fault raises it; a write that lands while a line of 161
faulty beats leaves the egress keeps it high (the bench fails the run if
that meeting never happens). The global monitor accepts a fall only at the
clear edge of an accepted write. On release 2.1's RTL the binning run fails
and the other 14 pass (``make eco-bench-old``)::

    ERROR edge 2087: parity_error still high after edge 2087, the clear edge of the write to PARITY_ERRORS at edge 2084

It also failed on four faulty copies of the patched RTL (a clear on any
write, a clear that beats a mismatch, a clear one edge late, dropped writes
clearing). The patched model's self-test gains 24 checks (65 pass), and its
wrong expectation fails (``make eco-model-test``).

Sign-off groups run before the release run (``--only``, own --out, with
``--record`` to write the ECO levels' rows of runs/signoff.csv):

======================  ==========================================  ============
level                   groups                                      result
======================  ==========================================  ============
frc_eco2_1100           lock, design, bench, coverage, mutants,     all passed
                        gatesim
frc_eco2_1100           every other group                           all passed but goals,
                                                                    which needs the bench's
                                                                    figures of the other part
frc_eco2                lock, design, bench, coverage, mutants,     all passed
                        gatesim
frc_eco2                every other group                           all passed but goals,
                                                                    as above
======================  ==========================================  ============

At both grades the bench passed 16 of 16 items and the gate level 24 of
24, so the clear cases ran on the synthesized and on the ECO's routed
netlist. Coverage of the patched RTL is 99.7% of lines (703 of 705) and
99.3% of branches (298 of 300); the two lines left are release 2.1's. The
mutant draw over the patched RTL caught 29 of 30 over all modules and 20 of
20 in control logic, one of them in the new logic (mutant 12, bit 4 of the
0x26 compare, caught by the binning run). The one survivor is release
2.1's, the reset value of port_last, proved equivalent by ``make proofs``.

At 909 ps the ECO level's figures equal release 2.1's: setup +21.3 ps,
hold +13.2 ps, power 145.55 mW against 145.54 mW, IR drop 1.78%, 50,487
placed cells in sign-off's count, 442,130 um of wire against 442,028 um.
At 1.0 ns the ECO level's figures equal release 2.1's at that grade:
setup +112.3 ps, hold +13.2 ps, power 132.96 mW, and the same coverage and
mutant verdicts as at 909 ps.

Not run here: whole sign-off runs of the ECO levels with the release bars
(the release run of the next commit does that), and an arc-by-arc
comparison of the ECO's Liberty views with release 2.1's.
