Run 09: make signoff from a clean checkout, with the new flow and bench
=======================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh checkout of commit
1cf0332 with an empty build folder. It rebuilt the kit views, synthesis
and every layout stage to GDS with the flow of run 08, ran
``signoff run signoff/frc.toml`` whole with the bench of commit da5e88c,
and then the project's own scripts. Every step passed:

::

  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan_sim: 16 chains, longest 510, 1084 shift cycles, 9197 bits checked, 0 mismatches, 216 s
  XCHECK PASS
  clock_slew: func slow, extracted parasitics, 9491 pins, worst 35.7 ps at clkbuf_leaf_0__09326_/A (limit 40)
  clock_skew: skew 64.2 ps (limit 80), insertion 305.2 ps (limit 350)
  trunk_layers: 15 nets, 996.9 um of wire, 99.48% on M6 and M7 (least 95%)
  cell_share: SLVT 5140 cells, 9.18% (most 28%)
  check_handoff: keep-out 216.92 127.01 241.92 152.01 um open on 10 layers of the abstract
  check_handoff: PASS
  signoff: every step passed

The record check was not applicable, because ``--record`` wrote this run's
figures to runs/signoff.csv in place of comparing them. The final DEF and
netlist are byte for byte those of run 08, and KLayout's layout comparison
found the two GDS files equal (their headers carry the time of writing).
Sign-off's DRC on four more draws of 80 windows (``--seed 2`` to 5), run on
run 08's GDS, therefore holds for this layout too.

=============================  ================  ================
figure                         run 07            run 09
=============================  ================  ================
setup slack, func SS           +26.4 ps          +32.9 ps
hold slack, worst (FF)         +9.7 ps           +11.9 ps
placed cells                   68,883            55,991
cell area                      8,243 um2         7,919 um2
utilization, final             58.5%             57.6%
power on the workload, TT      132.0 mW          132.4 mW
IR drop                        1.70%             1.70%
clock skew, insertion (own)    65.6, 303.7 ps    64.2, 305.2 ps
clock slew (own, worst)        35.2 ps           35.7 ps
SLVT share (own)               7.32%             9.18%
line, branch coverage          99.0%, 97.3%      99.0%, 98.0%
mutants, all / control         90.0% / 95.0%     96.7% / 100%
=============================  ================  ================

The one surviving mutant of sign-off's draw resets the ingress port_last
register to 1. Sign-off could not decide it within its time limit, and
``make proofs`` proves it equivalent at every port.

The hand-off views now include Liberty in scan shift mode at all three
corners and an abstract that is open over the keep-out below M5. Their
clock to ``m_axis_tvalid`` is 706.7 ps at SS, 506.2 at TT and 395.7 at FF,
and to ``scan_out[0]`` in shift 784.2, 606.0 and 522.8 ps.

The commits after 1cf0332 change documents, the mutant proofs and the
interface text on test-mode entry only.
