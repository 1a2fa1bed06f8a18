Run 29: release 2.1, a clean checkout with the release bars at both grades
==========================================================================

A clean clone of commit 806d735, with build/ a link to an empty cache
folder, ran `make signoff SIGNOFF_RECORD=--release
SIGNOFF_1100_RECORD=--release` once at eight threads (75 min). Every step
passed: both levels gave SIGNOFF PASS with the release bars and every own
script passed.

::

    SIGNOFF PASS frc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    scan_sim: 16 chains, longest 510, 1084 shift cycles, 9193 bits checked, 0 mismatches, 280 s
    clock_slew: func slow, extracted parasitics, 9621 pins, worst 36.8 ps at clkbuf_leaf_0_clk_tap_3_1_out/A (limit 40)
    clock_skew: skew 56.8 ps (limit 80), insertion 307.3 ps (limit 350)
    trunk_layers: 16 nets, 955.1 um of wire, 99.27% on M6 and M7 (least 95%)
    PASS: 49 registers, each with a group within 10 um, and 7 saturating counters with a group each
    check_handoff: PASS
    signoff: every step passed

===========================  ============================  ============================
check                        1.1 GHz (frc_1100)            1.0 GHz (frc)
===========================  ============================  ============================
verdict, release bars        SIGNOFF PASS, 29 passed       SIGNOFF PASS, 29 passed
bench, gate level            16 of 16, 24 of 24            16 of 16, 24 of 24
coverage, lines / branches   99.7% / 99.3%                 99.7% / 99.3%
mutants, all / control       96.7% / 100%                  96.7% / 100%
setup, func SS               +21.3 ps                      +112.3 ps
hold, FF                     +13.2 ps                      +13.2 ps
power on the workload, TT    145.5 mW                      133.0 mW
IR drop                      1.78%                         1.63%
record                       23 of 23                      23 of 23
===========================  ============================  ============================

The own steps were scan shift through all 16 chains, the four-state checks
on the RTL and the final netlist, clock slew, skew and insertion at every
corner and mode, trunk and SLVT shares, the floorplan checks, spare reach
and the hand-off views of both grades with their check. The synthesized
netlist, the placed, routed and final DEFs and the final netlist are run
27's files byte for byte, so release 2.1's layout is release 2.0's. The
GDS files differ as files, but scripts/gds_layer_diff.py finds the same
cells, placements and vias and "0 of 41 layers differ" against run 27's.

CI (`.ci/run`, empty HOME, four threads) passed on 806d735 in 1,043 s,
while this run used the other cores.
