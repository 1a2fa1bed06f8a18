Run 06: whole sign-off passes
=============================

The flow of commit 9f96d3a (the port buffer behind ``ref_rst_n`` kept
through repair) rebuilt the six-context layout, and ``make signoff`` ran the
project's own scripts on it. Sign-off then ran whole on commit a79513a,
whose bench checks the complete-first rule and the early ends on more
contexts (``make signoff-run SIGNOFF_RECORD=--record``):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutation score rose from 73.3% to 90.0% (27 of 30), and control logic
stayed at 95.0%. runs/signoff.csv holds the run's figures.

The project's own scripts ran on the same layout in the ``make signoff``
just before. The four-state check failed there for lack of traffic, since
MAX_PACKET resets to 168 credits at six contexts and its ISP had returned
them only after 669 of its 600 cycles. It was fixed (commit 45b88af) and
passed on the same RTL with 121 egress beats. No ``make signoff`` from a
clean checkout has run the build, the whole sign-off and the scripts in one
go on the final commit.

=============================  ======================  ======================
figure                         run 05                  run 06
=============================  ======================  ======================
setup slack, func SS           +30.9 ps                +26.4 ps
hold slack, FF                 +10.2 ps                +9.7 ps
shift setup, SS                +7,092 ps               +6,960 ps
clock latency, skew            266.4 ps, 25.1 ps       263.6 ps, 25.4 ps
clock slew (sign-off)          22.0 ps                 21.3 ps
placed cells                   68,621                  68,883
power, macros                  132.1 mW, 109.5 mW      132.0 mW, 109.5 mW
IR drop                        1.70%                   1.70% (11.9 mV)
line, branch coverage          99.0%, 97.3%            99.0%, 97.3%
mutants, all / control         73.3% / 95.0%           90.0% / 95.0%
electrical                     failed (port buffer)    passed
=============================  ======================  ======================

The project's own scripts on this layout:

::

  scan_sim: 16 chains, longest 510, 1084 shift cycles, 9197 bits checked, 0 mismatches, 236 s
  clock_slew: func slow, extracted parasitics, 9565 pins, worst 35.2 ps (limit 40)
  clock_skew: skew 65.6 ps (limit 80), insertion 303.7 ps (limit 350)
  clock_skew: register mean 282.5 ps, macro mean 264.2 ps, macros early by 18.3 ps
  trunk_layers: 16 nets, 1011.2 um of wire, 99.38% on M6 and M7 (least 95%)
  cell_share: SLVT 5042 cells, 7.32% (most 28%)
  check_handoff: clock to m_axis_tvalid (ps) SS 636.1, TT 449.3, FF 348.0
  XCHECK PASS  (after commit 45b88af)

The skew of the project's script (65.6 ps) counts every sink of clk, the
macro clock pins and the time-base registers in shift included, with the
extremes of the whole tree. Sign-off's own clock_skew figure (25.4 ps) is
taken over its own set of paths and is not the same measure.
