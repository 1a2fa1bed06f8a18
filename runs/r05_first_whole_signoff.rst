Run 05: first whole sign-off at six contexts
============================================

``make signoff`` on commit 99b4b2e rebuilt the six-context layout of run 04
and ran ``signoff run signoff/frc.toml`` whole with ``--record``. It wrote
the first runs/signoff.csv. Twenty-six checks passed and two failed:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: ref_rst_n
  FAIL  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL frc (not signed off): 26 passed; failed: mutants, electrical

The buffer that the placement stage puts behind ``ref_rst_n`` was removed by
post-tree repair. Its dont_touch mark named the buffer as given, but the
tool appends a number to the name, so the mark matched nothing. The flow
now marks ``ref_rst_n_buffer*`` (commit 9f96d3a).

Eight mutants survived. Four of them (an early-end record stored under the
wrong context, a stuck count of complete packets, a count that never
drops, and a lost preference for complete packets) break the rule that
complete packets are served first, or the early-end rules on contexts the
bench did not use. One (the binning clock gate held open) corrupts a
binned line when a foreign beat falls between the halves of a pair. The
bench now checks the complete-first rule at the ports and drives those
cases (commit c2d35e6). Hand-made copies of the design with each of these
five faults fail a run. The other three are a reset value seen only in a
cycle without a beat, a clock-mux fault seen only in test mode, and the
saturation of the 18-bit frame counter, which needs a frame of over
262,000 words.

Figures of this run (report.json):

=========================  ======================
figure                     value
=========================  ======================
setup slack, func SS       +30.9 ps
hold slack, func FF        +10.2 ps
clock latency, skew        266.4 ps, 25.1 ps
clock slew (sign-off)      22.0 ps
port skew                  16.4 ps
placed cells               68,621
utilization                58.5%
power (workload, TT)       132.1 mW, 109.5 mW in the macros
IR drop                    1.70% (11.9 mV)
DRC violations, router     0, 0
line, branch coverage      99.0%, 97.3%
mutants, all / control     73.3% / 95.0%
=========================  ======================

The IR drop is fed from the block's M9 supply pins (sign-off's note:
"static, with ideal supplies: VDD over its 11 pin shapes on M9"), so the
chip's own grid drop comes on top. The SRAM power is the Liberty power plus
the specification's additions, so power and IR are estimates.
