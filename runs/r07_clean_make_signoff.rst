Run 07: make signoff from a clean checkout
==========================================

``make signoff`` ran on a fresh checkout of commit 0604a1a with an empty
build folder. It rebuilt the kit views, synthesis and every layout stage to
GDS, ran ``signoff run signoff/frc.toml`` whole, and then the project's own
scripts. Every step passed:

::

  PASS  mutants      2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_sim: 16 chains, longest 510, 1084 shift cycles, 9197 bits checked, 0 mismatches, 215 s
  XCHECK PASS
  clock_slew: func slow, extracted parasitics, 9565 pins, worst 35.2 ps (limit 40)
  clock_skew: skew 65.6 ps (limit 80), insertion 303.7 ps (limit 350)
  PASS: 0 failures                       (floorplan and scan targets)
  check_handoff: PASS
  signoff: every step passed

The rebuild gave the same layout as run 06: setup +26.4 ps at SS, hold
+9.7 ps at FF, 68,883 placed cells, 132.0 mW, IR drop 1.70%, coverage
99.0% of lines and 97.3% of branches, mutants 90.0%. The record check
compared these figures with runs/signoff.csv from run 06 and found them
within 2%. The commits after 0604a1a change documents and the name of the
equivalence target only, and CI (``.ci/run``) passed on the last of them
(09e91a7).
