Run 24: release 2.0 candidate from a clean checkout, and the record
===================================================================

A clean clone of commit 21b5b83, with build/ a link to an empty cache
folder, ran `make signoff` at eight threads. The flow rebuilt trial 23c's
layout byte for byte (synthesized netlist, placed, post-tree and routed
DEFs, final DEF and netlist), and every own check passed on it:

==============================  ==============================================
own check                       result
==============================  ==============================================
scan shift                      16 chains of 509 and 510 flops, 9,193 bits,
                                0 mismatches
four-state, RTL and netlist     XCHECK PASS on both
clock slew                      36.8 ps at SS at a leaf buffer's input
                                (limit 40)
skew, insertion (SS)            56.8 ps, 307.3 ps (limits 80, 350)
trunk on M6 and M7              99.27% of 955.1 um (least 95%)
SLVT share                      9.70% of 50,487 cells (most 28%)
floorplan                       52.10%, 233.28 x 145.80 um, 1.6000:1,
                                34,012 um2
spare reach                     49 registers within 10 um of a group, 7
                                saturating counters a group each
hand-off views                  both grades, every file checked
==============================  ==============================================

The hand-off folders of the two grades differ only in frc_func.sdc (clk
period and the one-period bounds, 909 against 1000 ps); the six Liberty
views, abstract, netlist, GDS and SPEF files are the same bytes.

Sign-off of the 1.1 GHz level, with `--record`, gave SIGNOFF OPEN: 24
checks passed and the bench, coverage, mutant and gate-level checks stopped
on the locked bench's reset run at 0.909 ns, as listed in signoff/pending.
Setup +21.3 ps (func SS), hold +13.2 ps (FF), 145.5 mW on the workload,
1.78% IR drop. It wrote its 21 figures to runs/signoff.csv.

The 1.0 GHz level was started with `--release --record`, which sign-off
refuses ("CI and releases compare figures with the record; write it in a run
of your own"), so make's sign-off step failed. The make targets now take
the two flags apart, and `signoff run signoff/frc.toml --record` on the
same layout wrote the 1.0 GHz level's figures. That run gave SIGNOFF PASS
with 28 checks: setup +112.3 ps at 1.0 ns, hold +13.2 ps, 133.0 mW, 1.63%
IR drop, line and branch coverage 99.7% and 99.3%, and mutants 96.7% of
all (29 of 30 caught, one proved equivalent, one survivor) and 100% of the
control draw. The survivor is the reset value of the ingress port_last
register, the same one that release 1.1's draws left. `make proofs` showed
it equivalent at every port in release 1.1, and frc_ingress has not changed
since; the proofs were not run again here.

The record of both levels is committed, and run 25 repeats the release
from a clean checkout with the release bars on the 1.0 GHz level.

CI (`.ci/run`, empty HOME, four threads, beside this run) passed on
21b5b83 in 18 min 6 s.
