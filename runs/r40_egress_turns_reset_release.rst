Run 40: egress turns, rst_n's release against clk, new layouts of the block and FRC-W
=====================================================================================

Three faults of release 3.0 were mended in one change: the egress scheduler
left the context on the egress out of arbitration until its packet had ended,
it dropped a registered winner that waited behind a full write queue, and the
constraints bounded rst_n by one period with no check against a clk edge
(review rows L1 to L3). The block now carries release 2.2's parity alarm clear
from synthesis, so release 2.2's ECO left the build, and both the block (at
909 ps, judged at 1.1 and 1.0 GHz) and FRC-W (1.0 GHz) were laid out again.

Tests before and after
----------------------

Two bench runs were written from the FRC interface, Egress, without reading
the RTL: ``egress_turn`` (the served context's complete next packet ahead of
another context's arriving one, and no idle cycle between one context's
complete lines of 3 to 60 beats) and ``stall_turn`` (the round robin of
complete status packets while reads wait behind full write queues). On
release 2.2's RTL both fail at 6, 8, 10 and 12 contexts::

    egress_turn case A (first packet of 1 beat): after context 3, 1 beat at edges 907..907 the egress
      started the arriving line of context 0 at edge 910 (its tlast sampled at edge 997) while the
      complete line of context 3 (sampled by edge 724) waited
    egress_turn case B (MAX_PACKET 49): 2 idle cycles on m_axis after the 3-beat line of context 5 at
      edges 2202..2204, before the next header (26 beats) at edge 2207
    stall_turn trial 1: after context 2 at edge 2413 the egress started context 4 at edge 2418, but
      context 3 comes first in turn with a complete packet since edge 2380 and 332 credits

On the mended RTL both pass at every size, and ``make bench-sizes`` passes
all seventeen runs at 6, 8, 10 and 12 contexts with 1,000 beats per 1,000
cycles in and out (the longest ready idle in the banks run fell from 6 to 5
cycles at N = 6). ``make proofs`` passes, the egress scheduler's miter
included, and every bad input fails, the new ``first_stage_held`` on its
mutant.

The first form of the mend deadlocked eight of the fifteen runs: a winner
registered in a continuation's own cycle still counted the packet that ended
there, so a second continuation started a packet that did not exist. The
winner of that cycle no longer vouches for a packet beyond the words read
ahead.

rst_n's release
---------------

rst_n now has an input delay of the period less 100 ps (max) and 100 ps
(min) from the ports' reference, checked for recovery and removal at the
synchronizer's first stage, and two periods to the second stage, which takes
a 1 at the first edge after a release whether or not it has seen its own
release (proof ``first_stage_held``). Each level's configuration declares
that budget for rst_n, since the locked limits give the reset ports a driver
and load only, and sign-off's sdc check failed without it.

A minimum of 0, which would hold a release just after an edge off that edge,
was tried on the first trial layout: hold repair put six buffers on rst_n
for removal, and recovery fell to -140.5 ps. The window between the two
checks is 100 ps less the 30 and 10 ps uncertainties, the recovery and
removal times and about 45 ps of clock OCV between the ports' reference and
the first stage at SS, so it is negative. With the minimum at 100 ps the
interface now says that a release within 100 ps of an edge may be taken one
edge early, and the ISP presents no credit before edge 4 (signoff/pending,
``reset_release_early``).

Trials on the way
-----------------

=====  =====================================================  ==================================================
trial  seen                                                   change
=====  =====================================================  ==================================================
40a    recovery -140.5 ps, six hold buffers on rst_n          removal from a release 100 ps after an edge
40b    recovery -185.2 ps: shift mode's hold repair put two   shift mode does not check removal at the
       delay cells on rst_n for removal at min 0              synchronizer, which its core reset bypasses
40c    slew 80.5 ps at m_axis_tdata[179]: a BUFx2 port        outputs get a BUFx4 port buffer, rst_n an SLVT
       buffer into the chip's 10 fF                           BUFx2
40d    FRC-W: rst_n met the first stage with no buffer after  rst_n's buffer goes in at the start of repair,
       repair split its net (sign-off port_buffers)           dont_touch
40e    FRC-W: shift hold -6.2 ps at scan_in[3] after the      a shift pass for hold alone after the functional
       functional ECO                                         pass
40f    FRC-W: 121 ps slew at SS from that pass's slew         the hold pass repairs no slew; a last shift pass
       repair; 114 ps from a hold cell of the first pass      repairs slew at SS
40g    FRC-W: clock slew 56.1 ps behind bank 3's slot gate    leaf tree nets spanning over 60 um split in two;
       (four buffers up to 52 um away)                        a 25 um wire bound made the tree 70 ps later and
                                                              the wide rule left 52.5 ps
=====  =====================================================  ==================================================

The whole sign-off
------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_1100_RECORD=--record
W256_SIGNOFF_RECORD=--record`` ran on commit 14fd07f in the working checkout
at eight threads (04:13 to 05:38; the layouts were already built, from the
same committed files). Every level passed and every own step passed::

    SIGNOFF PASS frc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed

``record`` is not applicable because the run wrote each level's rows of
runs/signoff.csv. Two earlier whole runs were stopped: the first failed the
sdc check, since no port entry gave rst_n's new input delay a budget, and
the second failed the design check at 1.0 GHz with the two new runs in the
design file (sign-off takes twelve at most). Both are mended in the commits
before 14fd07f.

Lines from sign-off's reports::

    frc_1100  recovery/func/SS  0.003274 ns, rst_n to u_reset_sync.stage1$_DFF_PN1_/SETN
    frc_1100  setup/func/SS     0.017402 ns, u_ingress.beat_select[0] to u_binning.ring_write_word[259]
    frc_1100  removal/func/SS   0.022557 ns; removal/func/FF 0.057587 ns, rst_n to the first stage
    frc_1100  hold/func/FF      0.013547 ns, u_egress.m_axis_tdata[96] to u_egress.m_axis_tdata[2]/SI
    frc       setup/func/SS     0.1084 ns between registers; recovery as at 1.1 GHz
    frc_w256  recovery/func/SS  0.006813 ns; setup/func/SS 0.062087 ns; removal/func/SS 0.026578 ns
    frc_w256  hold/shift/FF     0.00987 ns, scan_in[6] to u_tracker.g_context[4].count[10]/SI
    frc_1100  ir drop/VDD 1.7867 %; power 145.4 mW (frc 132.8, frc_w256 132.3)
    frc_1100  coverage lines 99.72 %, branches 99.342 %; mutants 96.667 % (29 of 30), control 100 %

==========================  ==========================  =========================  =========================
figure                      frc_1100 (909 ps layout)    frc (same layout)          frc_w256
==========================  ==========================  =========================  =========================
setup, func SS              +3.3 ps (rst_n recovery),   +3.3 ps (recovery),        +6.8 ps (recovery),
                            +17.4 ps between registers  +108.4 ps between          +62.1 ps between
                                                        registers                  registers
removal of rst_n, SS / FF   +22.6 / +57.6 ps            same                       +26.6 / +58.2 ps
hold, FF                    +13.5 ps                    +13.5 ps                   +13.6 ps func, +9.9 ps
                                                                                   shift (scan_in[6] port)
clock slew, skew,           36.7, 50.1, 323.7 ps        same                       36.4, 44.7, 323.3 ps
insertion (own, SS)
trunk on M6 and M7          99.36%                      same                       99.51%
SLVT share                  16.10%                      same                       13.78%
die                         233.71 x 146.07 um,         same                       232.85 x 145.53 um,
                            34,138 um2 at 52.09%                                   33,886 um2 at 51.94%
static IR                   1.79%                       1.63%                      1.96%
power, workload at TT       145.4 mW                    132.8 mW                   132.3 mW
placed cells (sign-off)     50,612                      same                       52,377
scan shift (own)            16 chains, 9,186 bits,      same                       16 chains, 9,186 bits,
                            0 mismatches                                           0 mismatches
bench                       12 of 12 runs, 24 of 24     same                       same
                            gate-level; 17 of 17 by
                            ``make bench``
coverage, mutants           99.7% / 99.3%; 96.7% /      same                       same
                            100% (own bench alone
                            99.7% / 99.0%, 93.3%)
==========================  ==========================  =========================  =========================

Against release 2.1's layout (run 28), the block has 126 um2 more die
(the merged RTL synthesizes to 32,374 cells against 31,732), setup between
registers 3.9 ps less at 909 ps, clock skew 6.7 ps less and insertion 16.4
ps more, and 125 more placed cells by sign-off's count. FRC-W's skew fell from 68.2 to 44.7 ps
with its split leaf tree nets; its parity macros are still clocked about
28 ps after the registers' mean.

The rst_n release check (``make check-reset-release``) read, on the block,
recovery +11.2 ps and removal +17.3 ps at SS in the flow's extraction
(sign-off reads +3.3 and +22.6 ps), and a release at the edge itself would
leave -82.8 ps of removal at SS and -43.8 ps at FF; FRC-W -78.3 and
-46.5 ps. ``make check-reset-release-bad`` failed as it must on the copy of
the constraints that bounds rst_n by one period::

    reset_release: FAIL _36149_/A1 is checked by none, not by its recovery time
    reset_release: FAIL no removal check from rst_n at u_reset_sync.stage1$_DFF_PN1_
    reset_release: FAIL no removal check from rst_n at u_reset_sync.stage2$_DFF_PN1_

CI (``.ci/run``, with the bench's seventeen runs now in its RTL lane) passed
on a clean clone of 5574df1 with an empty HOME, alone, in 10 min 33 s.

Not run here: a clean checkout of the head with the release bars, so the
head is not a release. The layout picture (runs/frc_layout.png,
runs/frc_w256_layout.png) and the congestion picture were drawn again
from these layouts.
