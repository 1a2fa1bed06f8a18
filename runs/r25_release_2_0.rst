Run 25: release 2.0
====================

A clean clone of commit 935d9c7, with build/ a link to an empty cache
folder, ran `make signoff SIGNOFF_RECORD=--release` at eight threads, and
every step passed (60 min 23 s). The flow rebuilt run 24's layout byte for
byte: the synthesized netlist and the placed, routed and final DEFs and
netlist are the same files, and the GDS differs only in the time stamps of
its library and structure records.

===========================  ============================  ============================
check                        1.1 GHz (frc_1100)            1.0 GHz (frc, release bars)
===========================  ============================  ============================
verdict                      SIGNOFF OPEN, 25 passed       SIGNOFF PASS, 29 passed
setup, func SS               +21.3 ps at 909 ps            +112.3 ps at 1.0 ns
hold, FF                     +13.2 ps                      +13.2 ps
power on the workload, TT    145.5 mW (119.7 in macros)    133.0 mW (109.5 in macros)
static IR drop               1.78%                         1.63%
record                       23 of 23 within 2%            23 of 23 within 2%
===========================  ============================  ============================

The 1.1 GHz level is open on the items that signoff/pending lists, all from
the locked bench's reset run, which waits a negative time at 0.909 ns: the
bench's reset run of seed 1, coverage and the mutant draw (both need every
run to pass first), and the gate-level reset run on the synthesized and
final netlists. Every other check passed, its record included. The
1.0 GHz level passed every check with the release bars, among them the
reset runs, coverage (99.7% of lines, 99.3% of branches) and the mutant
draw (96.7% of all, 100% of control, one survivor: the ingress port_last
reset value).

Every own check passed on the layout, as in run 24: scan shift through
all 16 chains (9,193 bits), the four-state checks on the RTL and the final
netlist, clock slew 36.8 ps, skew 56.8 ps and insertion 307.3 ps at SS,
the trunk at 99.27% on M6 and M7, SLVT 9.70%, the floorplan at 52.10% and
1.6000:1, the spare reach, and the hand-off views of both grades.

CI (`.ci/run`, empty HOME, four threads, beside this run) passed on
935d9c7 in 15 min 28 s.

In the same checkout afterwards, `make handoff-bad` rejected every bad
hand-off folder with its expected message, and `make census` on the
release's post-tree database listed 14 endpoints in 8 classes below
+45 ps. One endpoint, ingress beat_select to the binning's ring write
word, was at -5.7 ps behind the tree's repair; global routing's repair
closed it, and sign-off reads +21.3 ps on the routed layout.

Sign-off excerpt, 1.1 GHz:

::

    PASS  slack        45 of 45 items passed, 266 s
    PASS  electrical   13 of 13 items passed, 262 s
    OPEN  bench        15 of 16 items passed, 1024 s
            fail run/test=reset,seed=1: %Error: .../verilated_timing.cpp:76: %Error:
            Encountered process that should've been resumed at an earlier simulation
            time. Missed a time slot?
    OPEN  coverage     1 of 2 items passed, 652 s
    OPEN  mutants      0 of 1 items passed, 1203 s
    OPEN  gatesim      22 of 24 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 1409 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN frc_1100 (not signed off): 25 passed; open: bench, coverage, mutants,
    gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off excerpt, 1.0 GHz:

::

    PASS  slack        45 of 45 items passed, 229 s
    PASS  bench        16 of 16 items passed, 678 s
    PASS  coverage     3 of 3 items passed, 873 s
    PASS  gatesim      24 of 24 items passed, 1261 s
    PASS  drc          3 of 3 items passed, 1325 s
    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
