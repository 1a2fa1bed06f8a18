Run 13: make signoff on the 52% floorplan, from a clean checkout
=================================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh checkout of commit
1de4e9b with an empty build folder, at eight threads. It rebuilt the kit
views, synthesis and every layout stage to GDS with the floorplan of run 12
and the RTL that offsets each context's stripe (review F2) and counts
BEATS_MERGED as the interface now states (review F3), ran
``signoff run signoff/frc.toml`` whole, and then the project's own
scripts. Every step passed:

::

  PASS  slack        45 of 45 items passed
  PASS  goals        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan_sim: 16 chains, longest 510, 1084 shift cycles, 9193 bits checked, 0 mismatches, 202 s
  XCHECK PASS
  clock_slew: func slow, extracted parasitics, 9649 pins, worst 38.8 ps at clk_gates_2_1/A (limit 40)
  clock_skew: skew 56.6 ps (limit 80), insertion 316.4 ps (limit 350)
  trunk_layers: 16 nets, 936.8 um of wire, 99.26% on M6 and M7 (least 95%)
  cell_share: SLVT 4765 cells, 8.56% (most 28%)
  PASS outline: die 232.85 x 145.53 um, 33886 um2, 1.6000:1, target 1.6:1 within 0.0033
  check_handoff: PASS
  signoff: every step passed

The record check was not applicable, because ``--record`` wrote the run's
figures to runs/signoff.csv in place of comparing them. A whole sign-off of
the same layout in a working folder, before this run, gave the same figures
and failed only its record and goals checks, on run 09's figures and on the
die-area row that the new floorplan had closed. The floorplan check at the
floorplan stage (52.10% by its own count, 52.06% by the floorplan's) was run
by hand on this layout, and ``make check-floorplan`` runs it from the next
commit on.

Global routing left 6 tracks of overflow on 6 gcell edges after its
rerouting passes, and 4 edges after the repair's incremental routes, where
trial b of run 12 had left none on the netlist of run 09. Detailed routing
finished with no violation and sign-off's routing and DRC checks passed, so
the overflow was local. The congestion picture (runs/frc_congestion.png)
shows the same hot spot as the trials, in the east half of the band.

Worst paths
-----------

==================  ==========  ==================================================
check               slack       path
==================  ==========  ==================================================
setup, func SS      +14.0 ps    ``u_admission.g_context[4].bucket[2]`` to
                                ``bucket[31]``, the bucket loop
output, func SS     +136.9 ps   ``u_egress.m_axis_tdata[79]`` to its port
hold, func FF       +11.3 ps    ``u_ingress.port_data[142]`` to
                                ``decode_data[245]/SI``, a chain link
hold, func SS       +32.5 ps    ``u_ingress.decode_data[82]`` to
                                ``decode_data[81]/SI``, a chain link
setup, shift SS     +6,965 ps   ``rst_n`` to ``u_egress.m_axis_tdata[224]``
==================  ==========  ==================================================

The bucket loop is the path that review B2 planned for: the three-input
sum of bucket, refill and debit with its cap and floor, in one cycle. It
sets the setup margin, as it did in run 09 (+32.9 ps), and the smaller band
took 19 ps of it.

Figures
-------

=============================  ================  ================
figure                         run 09            run 13
=============================  ================  ================
die                            241.92 x 152.01   232.85 x 145.53
die area                       36,774 um2        33,886 um2
starting utilization           48.0%             52.06%
setup, func SS                 +32.9 ps          +14.0 ps
hold, worst (FF)               +11.9 ps          +11.3 ps
synthesized cells              31,164            30,920
placed cells                   55,991            55,634
cell area                      7,919 um2         7,991 um2
utilization, final             57.6%             62.9%
wire                           414,000 um        429,101 um
power on the workload, TT      132.4 mW          133.8 mW
IR drop, VDD                   1.70%             1.61%
clock skew, insertion (own)    64.2, 305.2 ps    56.6, 316.4 ps
clock slew (own, worst)        35.7 ps           38.8 ps
trunk on M6 and M7 (own)       99.48%            99.26%
SLVT share (own)               9.18%             8.56%
line, branch coverage          99.0%, 98.0%      99.7%, 99.3%
mutants, all / control         96.7% / 100%      96.7% / 100%
=============================  ================  ================

The recovery rate after ISP lag in ``test=banks`` fell from 606 to 592
beats per 1,000 cycles with the new bank mapping, and the bench prints two
new figures, the longest idle time with a packet ready (4 cycles in the
workload) and the same after synchronized frame markers (2 cycles).

Sign-off's mutant draw leaves one survivor, the reset value of the ingress
port_last register, as in run 09, which ``make proofs`` shows equivalent at
every port. ``make proofs`` passed on the RTL of this run once the csr
miter had the new merged-count context (commit after this run; the proofs
are not part of ``make signoff``).

Sign-off's DRC ran on a sample of 72 of the die's 360 windows, and
``make model`` and ``make bench-sizes`` are outside ``make signoff`` (run
11 gives them on this RTL).
