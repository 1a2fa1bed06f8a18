Run 11: the bench at every context count
========================================

The bench allowed the egress a fixed 4 idle cycles with a packet ready (7
during the write queue trials). That held up to N = 7 only, and at 8 and
more contexts the workload, banks and long frame runs missed, each right
after a read had waited behind a full write queue. The interface now bounds
that wait at about N-2 cycles and places word i of context c's ring in bank
(i + c) mod 4, so that sensors running in step no longer send all their
frame markers into one bank. A tlast beat dropped in a binned line while
half a pair is held was still untested, and one mutant of draw 3 survived
on it.

The bench now allows N-2 idle cycles (N+1 in the trials), follows the new
bank in the write queue trials and in the reference model, and prints the
longest idle stretch with a packet ready from every run. The workload run
ends with a synchronized phase, in which the frame starts and later the
frame ends of all contexts arrive on N consecutive cycles from rings at one
index while lines stream. The held half is tested on every context, without
a credit in ``test=binning`` and with one in the new ``test=held_half``.
The interface did not say how such a line counts, so its paragraph now
states that BEATS_MERGED counts only completed pairs when the held half is
written, and that the dropped beat counts in BEATS_DROPPED. ``make
bench-sizes`` runs every run at N = 6, 8, 10 and 12 on copies of the RTL
with only NUM_CONTEXTS changed.

Three ``make bench-sizes`` runs on the bench of commit 98d6bf4 gave these
figures. The first ran on a copy of the RTL of commit 92d11bb (bank i mod
4), the second on that of commit df9515e (bank (i + c) mod 4) and the third
on that of commit 74bb6e3, which also changes how BEATS_MERGED counts.
Idle figures are in cycles and rates in beats per 1,000 cycles.

=========================================  ===========  =====  =====  ======  ======
figure                                     RTL          N = 6  N = 8  N = 10  N = 12
=========================================  ===========  =====  =====  ======  ======
runs missed (of 15)                        92d11bb      1      1      1       1
                                           df9515e      1      1      1       1
                                           74bb6e3      0      0      0       0
workload ingress and egress rate           all three    1,000  1,000  1,000   1,000
longest ready idle, synchronized markers   92d11bb      2      3      4       7
                                           74bb6e3      2      2      2       2
longest ready idle, ``test=workload``      92d11bb      4      4      4       7
                                           74bb6e3      4      4      4       4
longest ready idle, ``test=long_frame``    92d11bb      3      5      7       9
                                           74bb6e3      2      2      2       2
longest ready idle, ``test=banks``         92d11bb      4      4      4       4
                                           74bb6e3      6      8      9       11
idle runs beyond N-2 in the queue trials   92d11bb      0      0      0       0
                                           74bb6e3      11     7      7       2
=========================================  ===========  =====  =====  ======  ======

The run that missed on the first two was ``test=held_half``, on
BEATS_MERGED at every context. The design then counted the held beat as
merged when it was held, so the count read one above the interface:

::

  ERROR edge 1196: status of context 0 address 25 (read at ingress edge 1181): 3, expected 2
  ERROR edge 1266: status of context 1 address 25 (read at ingress edge 1251): 4, expected 3

Every egress word, the credits and BEATS_DROPPED agreed. Commit 74bb6e3
counts a pair when its second half arrives or its held half is lost, and
``test=held_half`` now runs in sign-off's extra bench. On the second RTL
the figures of the synchronized phase, the workload, the long frame run and
the trials equal those of the third.

With the old bank the trials build no queue pressure, since the bench now
lines up the ring indices for the new bank. At N = 6 the fifteen runs took
22.9 s and 30.4 s together in the second and third runs, which built and
ran four sizes side by side. Sign-off's bench check passed with
``--only bench`` on the third RTL (16 of 16 items). The mutation check of
draw 3 (``signoff run signoff/frc.toml --only mutants --seed 3 -j 4``)
caught the former survivor on ``test=binning``:

::

  0,all,caught,test=binning,"rtl/frc_ingress.sv:216: the value after 'if (reset) begin' stuck at 0, in the logic of u_ingress.beat_tlast"
  PASS  mutants      2 of 2 items passed, 360 s
  all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The same draw on commit 98d6bf4, whose RTL is that of commit 92d11bb, gave
the same verdicts.

Not checked here: N = 7, 9 and 11, the gate-level runs and coverage. That
a queue filled still rests on the idle cycles of the trials. At N = 12
``test=long_frame`` and ``test=counters`` took 38.3 s and 41.6 s, but
sign-off runs them at N = 6 only. The ISP-lag recovery figure of
``test=banks`` at N = 6 fell from 606 to 592 with the new bank, 2.3% below
runs/signoff.csv, which the record check of the next whole sign-off will
show. One ``make bench-sizes`` run reused a size copied while the RTL
changed, and the target now rebuilds each size from content stamps.
