Run 14: release 1.0
===================

Release 1.0 is commit 9e8657f. It holds the RTL, constraints and flow of
run 13 (commit 1de4e9b), the floorplan check at the floorplan stage, the
figures of run 13 in runs/signoff.csv, the mutant proofs brought to the F3
count, and documents. Commits after it change only the README and this
record.

What ran
--------

A fresh checkout of commit 9e8657f, with an empty build folder, ran
``make signoff SIGNOFF_RECORD=--release`` at eight threads. That is the
whole ``make signoff`` with sign-off's release bars on its sign-off step
(``signoff run signoff/frc.toml -j 8 --release``), so one run gives both
the clean-checkout sign-off and the release verdict. It rebuilt the kit
views, synthesis and every layout stage to GDS, then ran the scan shift
simulation, the four-state check, the clock, trunk and cell checks, the
floorplan check (now at the floorplan and at placement) and
``make handoff``. Every step passed:

::

  PASS  slack        45 of 45 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_sim: 16 chains, longest 510, 1084 shift cycles, 9193 bits checked, 0 mismatches, 267 s
  XCHECK PASS
  clock_slew: func slow, extracted parasitics, 9649 pins, worst 38.8 ps at clk_gates_2_1/A (limit 40)
  clock_skew: skew 56.6 ps (limit 80), insertion 316.4 ps (limit 350)
  PASS utilization: 52.10% of a 230.69 x 143.37 um core, target 52% within 0.11
  PASS outline: die 232.85 x 145.53 um, 33886 um2, 1.6000:1, target 1.6:1 within 0.0033
  check_handoff: PASS
  signoff: every step passed

The report marks the run as a release run. Its record check compared every
main figure with runs/signoff.csv from run 13 and found them equal, and the
final DEF, the final netlist and the synthesized netlist are byte for byte
those of run 13.

At a release the extra bench runs (``long_frame``, ``counters``,
``held_half``) do not count for coverage and mutants. The design's own
twelve runs gave 99.7% of lines and 99.0% of branches, and caught 28 of the
30 drawn mutants (93.3%, the bar is 85%) and all 20 in control logic. The
two survivors are the reset value of the ingress port_last register, which
``make proofs`` shows equivalent, and an inverted bit in the saturation
test of the tracker's 18-bit line counter of context 3, which only the
extra ``long_frame`` run drives to saturation.

CI
--

``.ci/run`` ran on a fresh checkout of commit 1460428, with an empty HOME
and an empty build folder, and passed in 628 s (``ci: every step passed``).
Commits 1460428 to 9e8657f change only doc/integration.rst and
doc/plan.rst, so its build files are those of the release.

Hand-off views
--------------

``make handoff`` built these in build/handoff/ and scripts/check_handoff.py
passed on all of them against the layout:

======================  =====================================================
file                    content
======================  =====================================================
frc.gds                 the layout, 87.8 MB
frc.lef                 abstract, 639 pins, open over the keep-out below M5
frc.v                   final netlist
frc_ss/tt/ff.lib        timing models in functional mode, one session a
                        corner, SS with the 9% late derate
frc_shift_ss/tt/ff.lib  the same in scan shift mode
frc_ss/tt/ff.spef       parasitics, one extraction (one set of RC rules)
frc_func.sdc,           constraints by mode
frc_shift.sdc
frc_scan.json           16 chains, 8,151 flops, ports, order and polarity
frc_kit.txt,            kit-tightening summary and its script
tighten.py
frc_trunk_layers.rpt,   trunk share, 99.26% on M6 and M7, and its script
trunk_layers.py
======================  =====================================================

::

  check_handoff: func clock to m_axis_tvalid (ps) SS 863.8, TT 632.8, FF 523.3
  check_handoff: func clk insertion at 40 ps slew (ps) SS 227.6 to 309.9, TT 182.2 to 241.3, FF 157.9 to 205.6
  check_handoff: frc_scan.json 16 chains, 8151 flops, 509 to 510 long, every link found in frc.v
  check_handoff: clock trunk 99.26% on M6 and M7 over 16 nets

What stays open
---------------

The placed count, 55,634 against the requirements' about 48,000, stays in
signoff/pending (``placed_cells``). It is a row of the project's own, which
sign-off does not judge, so the release run passed with it listed. The
known weaknesses are listed in the README. Not run for this release:
``make model``, ``make bench-sizes`` and ``make proofs``, which are outside
``make signoff``; run 11 and the commit after run 13 give them on this RTL.
