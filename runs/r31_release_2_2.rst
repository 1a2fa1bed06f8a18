Run 31: release 2.2, a clean checkout with the release bars at all four levels
==============================================================================

A clean clone of commit a29d2db, with build/ a link to an empty cache
folder, ran `make signoff SIGNOFF_RECORD=--release
SIGNOFF_1100_RECORD=--release ECO_SIGNOFF_RECORD=--release
ECO_SIGNOFF_1100_RECORD=--release` once at eight threads (158 min). It
rebuilt release 2.1's layout from RTL, judged it at both grades, then built
release 2.2's ECO on it and judged that at both grades.

::

    SIGNOFF PASS frc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frc_eco2_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       21 of 21 items passed, 265 s
    eco-bench-old: the binning run fails on release 2.1's RTL and the other 14 pass
    eco_wiring_check: PASS
    eco_report: clear strobe to the alarm register at 909 ps, slack 327.9 ps
    gds_layer_diff: 5 of 41 layers differ

==============================  =============  ==========  =============  =============
figure                          frc_1100       frc         frc_eco2_1100  frc_eco2
==============================  =============  ==========  =============  =============
verdict, release bars           PASS, 29      PASS, 29    PASS, 30       PASS, 30
setup, func SS                  +21.3 ps       +112.3 ps   +21.3 ps       +112.3 ps
hold, FF                        +13.2 ps       +13.2 ps    +13.2 ps       +13.2 ps
bench, gate level               16/16, 24/24   same        same           same
coverage by the own bench       99.7% / 99.0%  same        99.7% / 99.0%  same
mutants by the own bench        93.3% / 100%   same        93.3% / 100%   same
frozen                          --             --          21 of 21       21 of 21
record                          23 of 23       23 of 23    23 of 23       23 of 23
==============================  =============  ==========  =============  =============

The frozen check of both ECO levels: cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 11, and ports, pins, pin
order, outline, placement, clock tree, base_layers, V3 and M4 to Pad
unchanged. At a release the coverage and mutant bars bind on the design's
own bench alone: the survivors are release 2.1's, the reset value of
port_last (proved equivalent by ``make proofs``) and the context 3 tracker
count's all-ones detect (caught only by the extra long_frame run), both
listed in the README.

The masks that respin, from ``make eco-masks`` in this run:

======  =====  ============  ==============
layer   GDS    shapes added  shapes removed
======  =====  ============  ==============
M1      19/0   13            8
V1      21/0   13            8
M2      20/0   148           20
V2      25/0   81            3
M3      30/0   124           4
======  =====  ============  ==============

Release 2.1's final DEF of this run is run 29's byte for byte, and the ECO's
final DEF and netlist are run 30's byte for byte.

Every own step passed (``signoff: every step passed``): on release 2.1's
layout as in run 29, and on the ECO layout the bench on release 2.1's RTL
(binning fails alone), the patched model's self-test (65 pass, the wrong
expectation fails), the map check seen failing on two bad maps, the wiring
comparison, the masks, the slew and strobe report, and ``make eco-checks``:

::

    clock_slew: func slow, extracted parasitics, 9621 pins, worst 36.8 ps at clkbuf_leaf_0_clk_tap_3_1_out/A (limit 40)
    clock_skew: skew 56.8 ps (limit 80), insertion 307.3 ps (limit 350)
    trunk_layers: 16 nets, 955.1 um of wire, 99.27% on M6 and M7 (least 95%)
    scan_sim: 16 chains, longest 510, 1084 shift cycles, 9193 bits checked, 0 mismatches, 234 s
    XCHECK PASS
    PASS: 49 registers, each with a group within 10 um, and 7 saturating counters with a group each
    check_handoff: PASS

CI (`.ci/run`, empty HOME, four threads) passed on a29d2db in 1,448 s
(24 min 8 s), while this run used eight of the cores; the ECO levels'
lock, design and bench ran side by side in about 2 min of it.
