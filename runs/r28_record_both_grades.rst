Run 28: both grades whole with the record, on the bench from the lock
=====================================================================

The lock now holds the bench corrected for any clk period, and commit
084bf2a takes it as it comes (tb/frc_tb.sv, sha256 e6e37e4f...). The patch,
its make targets and CI step and the five pending rows of the 1.1 GHz grade
left in the same commit. A clone of 084bf2a, with build/ a link to the
cache folder of run 27 (a clean build of commit 7167113, release 2.0's
layout byte for byte), ran `make signoff-run-1100
SIGNOFF_1100_RECORD=--record` and then `make signoff-run
SIGNOFF_RECORD=--record`, each at eight threads and one after the other.
Both levels passed, and the 1.1 GHz grade's bench, coverage, mutant and
gate-level checks judged the design under sign-off for the first time.

===========================  ============================  ============================
check                        1.1 GHz (frc_1100)            1.0 GHz (frc)
===========================  ============================  ============================
verdict                      SIGNOFF PASS, 28 passed       SIGNOFF PASS, 28 passed
bench                        16 of 16                      16 of 16
gate level                   24 of 24                      24 of 24
coverage, lines / branches   99.7% / 99.3%                 99.7% / 99.3%
mutants, all / control       96.7% / 100%                  96.7% / 100%
setup, func SS               +21.3 ps                      +112.3 ps
hold, FF                     +13.2 ps                      +13.2 ps
power on the workload, TT    145.5 mW                      133.0 mW
IR drop                      1.78%                         1.63%
===========================  ============================  ============================

::

    PASS  bench        16 of 16 items passed, 640 s
    PASS  coverage     3 of 3 items passed, 1496 s
    PASS  gatesim      24 of 24 items passed, 1947 s
    PASS  mutants      2 of 2 items passed, 2057 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS frc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench check reads "period_ns is 0.909; the runs applied 0.909 ns" for
clk. The record changed one row: the 1.1 GHz workload's power went from
145.451 to 145.545 mW, because the bench's clk now runs at exactly 0.909 ns
(it ran at 0.910 ns on the old 1 ps grid). Every other figure of both
levels equals run 24's. Sign-off does not record coverage or mutant
figures ("recorded": false in its report), so they stand here and in the
README.

At 909 ps the mutant draw is the same 51 mutants as at 1.0 ns with the same
verdicts: survivor 5 (rtl/frc_ingress.sv:73, the reset value of port_last),
which `make proofs` shows equivalent at every port, and by the design's own
bench alone a second survivor, the context 3 tracker count's all-ones
detect, which only the extra long_frame run catches (93.3% of all, bar
85%). Both are listed in the README as before, so no new test was needed.

At 0.909 ns a ref_clk edge falls exactly on a falling clk edge at edge
2,930 and then every 10,000 edges. From the run logs, 11 of the 12
design-file runs end after 2.66 us and so pass that edge (cut_through ends
at 2 us), banks (27 us) and reset (51 us) pass several such edges, and the
counters run (795 us) about 88. Every run passed. Whether a tick prediction
fell on one of those edges was not traced.

Not run here: the own scripts (run 27 ran them on the same layout), CI and
the release bars. The release run of a clean checkout follows the commit
that carries this record.
