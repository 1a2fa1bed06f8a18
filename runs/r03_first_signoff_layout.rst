Run 03: first sign-off of a routed layout, eight contexts
=========================================================

The flow of commit 1dfa5e5 took the eight-context design to GDS (clock
tree, post-tree repair at both corners, routing, one ECO round per mode,
fill), and sign-off ran its logic, timing, layout and deck groups on it
(``signoff run signoff/frc.toml --only logic,timing,layout,decks``). The
bench, coverage and mutants were not run, since the testbench was not in
place yet.

Eighteen checks passed, among them slack (setup +26.0 ps, hold +10.4 ps
over both modes and all three corners), clocks, sdc, constrained,
exceptions, crossings, equiv, rtl, routing, drc and lvs. Three failed:

::

  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 107 pins over; worst _37301_/B1 0.2959 ns (at most 0.06)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ref_rst_n
  ERROR power        error run: make exited with 2: c++: fatal error: Terminated signal
  ERROR ir           (the same)

All 107 slew misses lie on the nets of ``scan_mode``, ``scan_en`` and the
synchronizers' neighbours. Both modes hold these ports constant, and a
constant net is never repaired, so after placement only the first repair
round (which lifted the case analysis on ``scan_en`` alone) had buffered
them. The flow now lifts the case analysis on every test control for each
``repair_design`` and for its own limit reports, and puts a buffer behind
the ``ref_rst_n`` port, which reaches its synchronizer's set pins directly.

The power and IR checks build the final netlist with the workload bench,
and the compile was stopped by the check's time-out. The configuration
now sets ``patience = 4``.

=======================  =================
figure                   value
=======================  =================
setup slack              +26.0 ps
hold slack               +10.4 ps
cell area                9,395 um2
die area                 36,774 um2
signal wire length       483,710 um
DRC markers judged       0
router violations        0
=======================  =================
