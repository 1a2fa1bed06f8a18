Run 38: release 3.0, a clean checkout with the release bars at all five levels
==============================================================================

A clean clone of commit 273fc52, with build/ a link to an empty cache
folder, ran ``make signoff SIGNOFF_RECORD=--release
SIGNOFF_1100_RECORD=--release ECO_SIGNOFF_RECORD=--release
ECO_SIGNOFF_1100_RECORD=--release W256_SIGNOFF_RECORD=--release`` once at
eight threads (211 min, nothing else heavy on the machine beyond the
one-thread benches of run 39). It rebuilt release 2.1's layout from RTL,
judged it at both grades, built release 2.2's ECO on it and judged that at
both grades, then built FRC-W's layout from its RTL and judged it at
1.0 GHz. The last line of the log is ``signoff: every step passed``.

::

    SIGNOFF PASS frc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS frc_eco2_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS frc_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       21 of 21 items passed, 315 s      (frc_eco2_1100)
    PASS  frozen       21 of 21 items passed, 274 s      (frc_eco2)
    PASS  record       23 of 23 items passed, 0 s        (each of the five levels)
    signoff: every step passed

Every report says ``"release": true``.

==============================  ============  ===========  =============  ===========  ===========
figure (sign-off)               frc_1100      frc          frc_eco2_1100  frc_eco2     frc_w256
==============================  ============  ===========  =============  ===========  ===========
verdict, release bars           PASS, 29      PASS, 29     PASS, 30       PASS, 30     PASS, 29
setup, func SS                  +21.3 ps      +112.3 ps    +21.3 ps       +112.3 ps    +47.2 ps
hold, func FF / shift FF        +13.2/+13.2   +13.2/+13.2  +13.2/+13.2    +13.2/+13.2  +13.9/+5.2
bench, gate level               16/16, 24/24  same         same           same         same
coverage by the own bench       99.7 / 99.0%  same         99.7 / 99.0%   same         99.7 / 99.0%
mutants by the own bench        93.3 / 100%   same         same           same         same
cut-through                     8 cycles      8            8              8            8
power on the workload, TT       145.54 mW     132.96 mW    145.55 mW      132.96 mW    132.16 mW
static IR drop                  1.78%         1.63%        1.78%          1.63%        1.95%
die                             34,012 um2    34,012 um2   34,012 um2     34,012 um2   33,761 um2
placed cells                    50,487        50,487       50,487         50,487       49,441
frozen                          --            --           21 of 21       21 of 21     --
==============================  ============  ===========  =============  ===========  ===========

The frozen check of both ECO levels: cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 11. At a release the coverage
and mutant bars bind on the design's own bench alone; the survivors are
release 2.1's (port_last's reset value, proved equivalent by ``make
proofs``, and the context 3 tracker count's all-ones detect), as in run 31.

FRC-W's worst hold, +5.2 ps in shift mode at FF, is the path from the port
``scan_in[4]`` to the first flop of its chain, whose input budget follows
the tree (sign-off's shift FF hold report)::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_ingress.decode_data[33]$_DFF_P_
    ...
                                            0.0052   slack (MET)

The worst register-to-register hold in shift mode at FF is +13.9 ps
(``u_ingress.beat_data[55]`` to ``beat_data[62]``), as in func mode.

Release 2.2 rebuilt byte for byte
---------------------------------

The final DEF and netlist of this run against release 2.2's (run 31, sums
from a clean checkout of a29d2db)::

    1a0cca6f19ee815db7401bf305c6aabca260507bcc85bb4f00a72c56fd61e845  frc/final.def       equal
    559bf287215fdc2201c44540328c40235c311a54a6979b287842f300a1c0772c  frc/final.v         equal
    b410bc7d80bde2a045523e5ecad8dc18f9ea6ea2fa08c0ef2b7d152cfe9337f6  frc_eco2/final.def  equal
    dcfa8183a46e215c259942c9f926bcf7add493f0cb67ebf04bc304940aa62274  frc_eco2/final.v    equal

Their GDS files against run 31's, layer by layer (scripts/gds_layer_diff.py
with the kit's layer names; the header carries the write time)::

    frc:      cell library identical (291 cells), cell placements identical,
              via placements identical, 0 of 41 layers differ
    frc_eco2: cell library identical (291 cells), cell placements identical,
              via placements identical, 0 of 41 layers differ

FRC-W's final DEF and netlist are run 34's byte for byte
(bd674280e3dba63b..., 4ed97278027e0060...), its GDS differs from run 34's
in no layer (0 of 41), and the layout picture drawn again from this run's
DEF by the picture script is runs/frc_w256_layout.png byte for byte.

Own steps
---------

Every step of ``make signoff`` passed. Excerpts:

::

    scan_sim: 16 chains, longest 510, 1084 shift cycles, 9193 bits checked, 0 mismatches      (block, ECO, FRC-W)
    XCHECK PASS                                   (5 times: RTL and final netlist of the block and of FRC-W, the ECO's final netlist)
    check_handoff: PASS                           (5 times: both grades of the block and of the ECO, FRC-W)
    eco-bench-old: the binning run fails on release 2.1's RTL and the other 14 pass
    eco-bench-faults: the binning run fails on each of the 3 faulty copies with its own message
    eco_wiring_check: PASS
    gds_layer_diff: 5 of 41 layers differ          (frc against frc_eco2: M1, V1, M2, V2, M3)
    eco_report: clear strobe to the alarm register at 909 ps, slack 327.9 ps
    compare_views: every file read, 44 differences beyond tolerance   (parity_error's arcs, as run 32)
    compare_views_bad: every case caught (6)
    macro_power: 8 macros, 0 outside 10% of the assumed power
    macro_power: 8 macros, 4 outside 10% of the assumed power          (the failing case, 6 mW asked)
    clock_slew: func slow, extracted parasitics, 9559 pins, worst 37.5 ps (limit 40)
    clock_skew: skew 68.2 ps (limit 80), insertion 320.1 ps (limit 350)
    trunk_layers: 14 nets, 906.5 um of wire, 99.41% on M6 and M7 (least 95%)
    cell_share: SLVT 4289 cells, 8.67% (most 28%)
    PASS macros: 4 fakeram7_256x256 and 4 fakeram7_256x32 placed of 8
    PASS utilization: 52.09% of a 230.26 x 143.10 um core, target 52% within 0.11
    PASS outline: die 232.42 x 145.26 um, 33761 um2, 1.6000:1, target 1.6:1 within 0.0033
    PASS: 49 registers, each with a group within 10 um, and 7 saturating counters with a group each
    Error: w256_floorplan.tcl, 113 floorplan: the north macro row ends at 209.32 um, inside the keep-out from 207.42 um   (the failing case)

FRC-W's macro power before the IR figure (``make w256-macro-power``, from
sign-off's per-instance list of the static IR run)::

    u_bank_0.u_sram.u_data    fakeram7_256x256  24.267 mW  assumed 24.00  ok
    u_bank_0.u_sram.u_parity  fakeram7_256x32    3.151 mW  assumed  3.00  ok
    ... (the other three banks 24.257 to 24.329 and 3.148 to 3.153 mW)

CI
--

CI (.ci/run, empty HOME, three lanes at four threads each) passed on
273fc52 in 15 min 28 s, and on dc19a53 (this record and the documents
naming release 3.0) in 11 min 42 s on a clean clone, alone on the machine.

What this run did not do: it ran no comparison against the baseline (run
36 did), and the hand-off views of FRC-W were written and checked but not
compared again with release 2.2's (run 34 did, on the same layout).
