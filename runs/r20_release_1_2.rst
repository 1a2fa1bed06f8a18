Run 20: release 1.2 from a clean checkout
=========================================

Run 20 is ``make signoff SIGNOFF_RECORD=--release`` at eight threads on a
fresh clone of commit 0ead738, the release 1.2 candidate, with build/
linked to an empty cache folder. The make rebuilt release 1.1's layout
from the RTL, then the ECO of release 1.2 on it, and ran both levels'
sign-off and the own checks on both layouts.

Layouts
-------

Release 1.1's synthesized netlist, final DEF and final netlist came out
byte for byte those of run 18, and the ECO's final DEF and netlist byte for
byte those of run 19. So ``make`` in this checkout still builds release
1.1, and run 19's figures stand for release 1.2.

Sign-off
--------

Release 1.1's level took the release bars and passed, record included:

::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level ran without the release bars, which allow nothing open, and
left only the metal-only miss that signoff/pending lists:

::

  OPEN  frozen       18 of 19 items passed, 222 s
        fail base_layers: 333 changes: FILLER_191_3922 (FILLER_ASAP7_75t_SL gone from 212.868 52.65 MX), ...
  PASS  equiv        6 of 6 items passed, 304 s
  PASS  gatesim      24 of 24 items passed, 1344 s
  PASS  record       23 of 23 items passed, 0 s
  figures: ... cell_area_um2=7541.5 power_mw=132.38 setup_slack_ns=0.027577 hold_slack_ns=0.013806 ...
  SIGNOFF OPEN frc_eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

Before it, the ECO steps passed: the edited netlist proved against the
patched RTL (``Verdict: EQUIVALENT (exit 0) ... mode reset``), the wiring
check, the mask list (the same 24 layers as run 19), and the patched
bench's fifteen runs.

Own checks
----------

Every own check passed on both layouts. On the ECO layout:

::

  clock_slew: func slow, extracted parasitics, 9577 pins, worst 39.2 ps at clk_gates_2_0/A (limit 40)
  clock_skew: skew 51.3 ps (limit 80), insertion 307.9 ps (limit 350)
  trunk_layers: 16 nets, 946.8 um of wire, 99.32% on M6 and M7 (least 95%)
  cell_share: SLVT 4580 cells, 9.53% (most 28%)
  scan_sim: 16 chains, longest 510, 1084 shift cycles, 9193 bits checked, 0 mismatches, 267 s
  XCHECK PASS
  check_handoff: PASS
  PASS: 0 failures
  signoff: every step passed

The whole make took 75 minutes at eight threads.

CI
--

``.ci/run`` with an empty HOME and four threads passed on commit 0ead738 in
933 s, alongside this run on the same machine:

::

  == ci: eco-ci
  SIGNOFF PARTIAL frc_eco1 (not signed off): 2 passed; ...
  SIGNOFF PARTIAL frc_eco1 (not signed off): 3 passed; open: exceptions; ...
  ci: every step passed

The open item of the early run is the row early/frc_eco1:exceptions:paths
of signoff/pending: the patched RTL's synthesized netlist has no scan
chains, so the two scan_out exceptions match no path there.
