Run 42: a complete packet keeps its turn after another context's one-word early end; the clock checks close on both layouts
===========================================================================================================================

One case of the egress turns was left after run 41: a context whose short
packet lost the round-robin turn as it ended was left out of the next
arbitration when the packet that took the turn was a single early-ended
word, so another context's arriving line went ahead of its complete line
held with MAX_PACKET or MAX_PACKET + 1 credits (review row L9). Each
context's credit flag is now selected, like the counter, from compares
summed ahead by the cycle's read and give-back (commit c47df49). Run 41's
failed own clock checks are mended in the floorplan (42a) and the clock
tree (42c, 42d), and the ECO now takes the ports' reference on the
extracted wires (42e). Both layouts were built again from the committed
files on a new machine, and ``make signoff`` ran at the three levels on
commit 1c945b7.

Tests before and after
----------------------

The bench run ``lost_turn`` checks the rule of the FRC interface, Egress,
that a complete packet with MAX_PACKET credits goes ahead of a packet still
arriving. Context 4 holds a frame start and a complete
9-beat line, or a run of ten one-beat lines, a MAX_PACKET write of 9
releases them, context 1 sends a line header that carries tlast (its only
word is the recorded early end) and context 5 starts a line of 40 pixel
beats, one every fourth edge. The run sweeps the three headers' edges and
MAX_PACKET - 1 to MAX_PACKET + 2 credits, counts the contested turns for
each amount and fails when an amount had none.

On the RTL of 836ee33 (run 41) it fails at N = 6 and N = 12, 14 errors
each; the arriving line went ahead in 24 of the 27 contested cases with
MAX_PACKET to MAX_PACKET + 2 credits after the frame start, and in 12 cases
of the run of lines::

    ERROR edge 1808: lost_turn (context 4: 10 egress credits after its frame start, MAX_PACKET + 1
      for MAX_PACKET 9; ...): after packet 1 (context 1, 1 beat at edges 1638..1638) the egress
      started packet 2, the still arriving line of context 5 ..., while the next packet of context 4
      (9 beats), complete since edge 1605, waited with 10 egress credits against MAX_PACKET 9

On the head's RTL all 23 bench runs pass at N = 6 (``make bench``), at
N = 6, 8, 10 and 12 (``make bench-sizes``) and on FRC-W (``make
w256-bench``), and ``make proofs`` passes with every bad input failing.

A probe of one context with MAX_PACKET 1 to 7 and credits returned one at a
time, 1.5 million headers on the RTL of 836ee33 and of the head with
identical results, gave the fewest edges from a credit's sampling to a
header that it let leave, by the beats of the packet before and the idle
cycles between:

==================  ========  ========  ========  ==========
packet before       0 idle    1 idle    2 idle    3 or more
==================  ========  ========  ========  ==========
1 beat              3         4         5         7
2 beats             4         5         7         7
3 beats             5         --        7         7
4 to 7 beats        6         --        7         7
==================  ========  ========  ========  ==========

The mend does not move these edges. The FRC interface, Egress credits, now
says that with one or two idle cycles between, a credit may already count
from the no-idle edges (commit 159fd7b).

Flow changes
------------

Run 41's failed own clock checks, and what the new layouts showed on the
way, were mended in the floorplan, the clock tree and the ECO. The
trials ran on a new machine, the layouts at eight threads and the clock
tree trials at four, with the clock checks and sign-off's slack and
electrical checks (``--only slack,electrical``) between them.

=====  ===========================================================  =================================================
step   seen                                                         change
=====  ===========================================================  =================================================
42a    run 41, own clock skew, block, shift mode at SS: the 18      a 12 x 12 um region at the west pins holds the 18
       ref_clk registers of the time base placed at x = 198 um,     registers and the clock mux in both layouts
       the clock mux at the west edge; the tree behind the mux      (commit 25d88df)
       took 126 ps over six levels, and from the first trunk
       quarter they were still 87.5 ps late
42b    layout of 25d88df, own clock skew, FRC-W, func at SS:        trial, not adopted: each split net of the bank
       insertion 364.0 ps at bank 1's parity macro (limit 350),     trees driven by two copies of its driver, in
       the registers' mean 331.6 ps                                 place of a buffer in series, gave 338.1 ps but
                                                                    51.9 ps of clock slew at the copies' inputs
                                                                    (limit 40)
42c    the same: the parity macros' buffers stand half way to       where the buffer is shifted, the reach is taken
       their pins, 42 um above the band, but their feed was taken   from the buffer (commit 66e4033); at the clock
       within 40 um of the pin, where only leaf nets lay, so the    tree stage the parity macros went from 369 to
       macros were clocked 35 ps after the registers' mean          375 ps to 337 to 338 ps, and on the layout the
                                                                    macros came 14.7 ps ahead of the registers' mean
42d    that layout, own clock skew, FRC-W: insertion 361.0 ps at    each half's group drivers hang on a trunk buffer
       u_bank_0.hold_word[17], a register behind a bank gate;       of their own beside the centre buffer, on its
       those trees, split where their buffers spread, took 161 ps   input (FRC_CTS_GATE_FEED, commits 66e4033 and
       from the gate to the register, and every tap branch was      1b6f5f6); hung on the centre net itself they gave
       padded up to them                                            the half buffers 42 ps of clock slew at the clock
                                                                    tree stage. Insertion then 332.3 ps, skew
                                                                    63.6 ps, slew 36.4 ps at SS
42e    that layout, sign-off slack: shift hold at FF -3.0 ps on     the ECO reads the constraints again on each
       scan_in[3] to u_ingress.port_data[36]; the ECO had seen      extraction (commit e19f115); sign-off's slack
       +13 ps, because the constraints chose the ports' reference   then passed on both layouts, hold +12.9 ps on
       register as they were read, on a tree without wires          FRC-W and +12.7 ps on the block
       (u_bank_2.hold_word[114]; sign-off's was hold_word[166])
=====  ===========================================================  =================================================

The block sets neither clock tree setting, and its layout came out byte
for byte the same after 42c and 42d; 42e rebuilt its ECO stages.

The whole sign-off
------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_1100_RECORD=--record
W256_SIGNOFF_RECORD=--record`` ran on commit 1c945b7 in the working
checkout at eight threads in 2 h 19 min (21:05 to 23:25; both layouts had
just been built from the same committed files, and the layout steps found
them up to date). Sign-off passed at every level, the record was written,
and every own step passed::

    SIGNOFF PASS frc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed

Lines from sign-off's reports::

    frc_1100  recovery/func/SS  0.011834 ns, rst_n to u_reset_sync.stage1$_DFF_PN1_/SETN
    frc_1100  setup/func/SS     0.032644 ns, u_ingress.decode_data[128] to u_binning.half_parity[9]/D
    frc_1100  removal/func/SS   0.019226 ns; removal/func/FF 0.052484 ns
    frc_1100  hold/func/FF      0.012723 ns, u_ingress.port_data[186] to u_ingress.port_data[188]/SI
    frc_w256  recovery/func/SS  0.004973 ns; removal/func/SS 0.02569 ns; removal/func/FF 0.054715 ns
    frc_w256  setup/func/SS     0.031142 ns, u_egress_sched.credits_enough[5] to winner_from_current/D
    frc_w256  hold/func/FF and hold/shift/FF  0.012863 ns, between registers
    all three mutants 96.667 % (29 of 30), control 100 %; by the design's own bench alone 86.7 %

Lines from the own steps::

    clock_skew: skew 57.9 ps (limit 80), insertion 315.5 ps (limit 350)    (block, shift slow)
    clock_skew: skew 47.4 ps (limit 80), insertion 304.9 ps (limit 350)    (block, func slow)
    clock_skew: skew 63.7 ps (limit 80), insertion 332.3 ps (limit 350)    (FRC-W, func and shift slow)
    clock_skew: register mean 300.6 ps, macro mean 288.6 ps, macros early by 12.0 ps   (FRC-W)
    clock_slew: worst 35.6 ps (block), 36.4 ps (FRC-W) at SS (limit 40)
    trunk_layers: 99.30% (block), 99.48% (FRC-W) on M6 and M7 (least 95%)
    cell_share: SLVT 16.27% (block), 11.88% (FRC-W) (most 28%)
    reset_release: slow a release at the edge itself would leave -81.46 ps (block), -79.08 ps (FRC-W)
    scan_sim: 16 chains, longest 511, 1087 shift cycles, 9219 bits checked, 0 mismatches
    bench: 23 runs, 0 failed, on the block's RTL and on FRC-W's

By the design's own bench alone, three mutants of the 30 are caught only
by extra runs: the arbitration's ``other_preferred`` and ``next_complete``
terms (by ``early_follow`` and ``egress_turn``) and the tracker's all-ones
detect (by ``long_frame``), which leaves 86.7% against the release bar of
85%. The one survivor of the whole draw is the reset value of the ingress
port_last register, which ``make proofs`` shows equivalent.

The figures of this run are in runs/signoff.csv as its record wrote them:
the block's die is 34,391 um2 against the goal of 34,400 (9 um2 to spare)
and FRC-W's 34,265 um2 against 34,300. The pictures runs/frc_layout.png,
runs/frc_w256_layout.png and runs/frc_congestion.png are drawn from these
layouts (``make picture``, ``make w256-picture``, ``make congestion``).

CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of commit
1c945b7 with an empty HOME, alone on the machine, in 20 min 19 s; each of
its three lanes printed "every step passed". Its sign-off runs printed the
lock check as not applicable, since a clean clone has no lock beside it;
the lock check passed in the make signoff above.

Not run here: a release run with the release bars.
