Run 41: the context on the egress follows on with MAX_PACKET credits, new layouts of the block and FRC-W
========================================================================================================

Three cases left the context on the egress out of arbitration, or started
its next packet a cycle late, after run 40's mend: two credits held back
beyond MAX_PACKET, a pending early end of a later packet, and a three-beat
packet after a kept read-ahead (review rows L4 to L6). The mend registers a
second winner without the current context, checks the current context's
credits as its packet ends, and lets it past a pending early end when a
second packet is complete. New bench runs then found that an early-ended
packet cost four idle cycles (row L7) and that the current context missed
packets completed in the arbitration's own cycle (row L8). Both layouts were
built again from the new RTL, and ``make signoff`` ran at the three levels
on commit 836ee33. Sign-off passed at each, but two own clock checks failed
(41h and 41i), so the run is not a closed result. Run 42 mends both.

Tests before and after
----------------------

Five bench runs were written from the FRC interface by engineers who wrote
no RTL. The table gives each against the RTL of commit 4005be4, the head
before this change (release 3.0's block with run 40's mend), and the head.
The commit messages of d76aaec and fccc6e6 call 4005be4's RTL release 3.0's;
release 3.0's own RTL (273fc52) was not run.

====================  ===================================================  =======================  ===============
run                   what it checks                                       RTL of 4005be4           head
====================  ===================================================  =======================  ===============
``credit_turn``       follow-on with MAX_PACKET + 2, + 1, exactly          fail, 8 errors (+1 and   pass
                      MAX_PACKET and MAX_PACKET - 1 left after a           exactly MAX_PACKET, all
                      one-beat packet, another context's line arriving     4 cases each)
``early_turn``        complete two-beat line behind a pending early end,   fail                     pass
                      another context's line arriving
``follow_on``         345 lines of 1 to 7 beats, every run of three        fail, 7 of 7 three-beat  pass
                      lengths, no idle cycle after three or more beats     lines after a one-beat
``follow_credits``    the edge from which a returned credit counts for a   not run                  pass
                      follow-on start, behind 1, 2, 3, 4, 5 and 9 beats
``early_follow``      100 cases of early-ended lines after a line of the   fail, 84 of 100          pass, 100 of 100
                      same context: every beat, idle cycles, next line
====================  ===================================================  =======================  ===============

The first three fail at N = 6, 8, 10 and 12 and on FRC-W on 4005be4's RTL::

    ERROR edge 1076: credit_turn (context 4: 22 egress credits after its frame start, MAX_PACKET + 1
      for MAX_PACKET 21; ...): after packet 0 (context 4, 1 beat at edges 965..965) the egress started
      packet 1, the still arriving line of context 1 ... while the next packet of context 4, complete
      since its last beat was sampled at edge 935, held 22 egress credits against MAX_PACKET 21
    ERROR edge 1204: early_turn (...): after packet 0 (context 4, 41 beats at edges 1047..1087) the
      egress started packet 1, the still arriving line of context 3 ... while the next packet of
      context 4 ... held 45 egress credits against MAX_PACKET 41
    ERROR edge 2464: follow_on (context 5 alone, MAX_PACKET 7): idle cycles beyond 0 after 7 of 49
      lines of 3 beats ...: after a 1-beat line 7 of 7

``follow_credits`` confirms the sentence that Egress credits now gives: a
credit sampled at edge t counts for a follow-on header after edge t+3, t+4,
t+5 and t+6 behind one, two, three and four or more beats, and one edge
later it leaves the header exactly 7 edges after it. It was seen failing
with the edge shifted by one either way.

Faults found on the way
-----------------------

=====  ===========================================================  =================================================
step   seen                                                         change
=====  ===========================================================  =================================================
41a    synthesis: rst_n -> u_egress_sched.visible_words at -562 ps   the test-mode reset select built from kit cells
       (FLOW-046); rst_n folded into logic redundant with            (INV, AO22), as the clock mux is
       scan_mode low, which case analysis cannot see through
41b    early_turn: 4 idle cycles after the early-ended 2-beat line  an early-ended packet ends as its recorded word,
                                                                    the context's last, is read, or once nothing is
                                                                    left to read after a continuation, with the
                                                                    next packet starting in that cycle
41c    synthesis: -176 ps from stage2_context through the in-flight  each stage's context compared with the current
       test and that start to visible_words                         one a cycle ahead (three flags; k-induction
                                                                    proof of the invariants, failing when the start
                                                                    is left out of an update)
41d    early_follow, arriving cases: the context's next line left   the read pointer write-back of a packet that
       with another context's data                                  ends while the next starts takes the pointer
                                                                    it had, not the new packet's
41e    early_follow, waiting cases of one written beat: the header  a winner naming the context started in the cycle
       with tlast sent twice, then closing beats                    before is not taken
41f    early_follow, cut-through cases: one idle cycle behind a     the current context counts completions and
       four-beat line and behind a nine-beat line                   writes in the arbitration's cycle and the
                                                                    four-beat packet's last read (row L8)
41g    sign-off electrical at frc_1100: 61.3 ps of slew at          output port buffers BUFx6f, and logic that reads
       m_axis_tdest[3] (limit 60); its BUFx4 port buffer also       an output port moved ahead of its buffer (five
       drove the egress logic that reads the port                   readers); slack and electrical then passed
41h    make signoff, own clock skew, block, shift mode at SS: skew  not mended here (run 42: the 18 registers stand
       104.6 ps (limit 80), insertion 361.2 ps (limit 350) at the   beside the clock mux)
       time base's 18 ref_clk registers, placed 200 um from the
       clock mux
41i    make signoff, own clock skew, FRC-W, both modes at SS:       not mended here (run 42)
       insertion 359.2 ps (limit 350) at bank 3's parity macro
=====  ===========================================================  =================================================

41d and 41e were faults of 41b's first form, in commits d76aaec to 5b57719, on which no sign-off ran;
41f is older (4005be4's RTL shows it too). ``make proofs`` passes after
each RTL change, the egress scheduler's miter and the reset synchronizer's
proofs (which now read the kit cells) included, and every bad input fails.

The whole sign-off
------------------

``make signoff SIGNOFF_RECORD=--record SIGNOFF_1100_RECORD=--record
W256_SIGNOFF_RECORD=--record`` ran on commit 836ee33 in the working
checkout at eight threads in 81 min 47 s (the layouts were already built
from the same committed files). Sign-off passed at every level, and the
record was written::

    SIGNOFF PASS frc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: checks w256-own-checks

Lines from sign-off's reports::

    frc_1100  recovery/func/SS  0.009974 ns, rst_n to u_reset_sync.stage1$_DFF_PN1_/SETN
    frc_1100  setup/func/SS     0.041471 ns, u_admission.g_context[5].gain_rate[10] to bucket[30]
    frc_1100  hold/func/FF      0.013358 ns, u_ingress.decode_data[32] to u_ingress.beat_data[1]/SI
    frc_w256  recovery/func/SS  0.004376 ns; setup/func/SS 0.032453 ns; hold/func/FF 0.011647 ns
    frc_1100  mutants 96.667 % (29 of 30), control 100 %; by the design's own bench alone 86.7 %

The own steps passed but for the two clock checks (41h, 41i)::

    clock_skew: shift slow, extracted parasitics, 8303 sinks of clk (20 macro pins)
    clock_skew: latest 361.2 ps at u_timebase.u_ref_reset_sync.stage1$_DFF_PN1_/CLK
    clock_skew: skew 104.6 ps (limit 80), insertion 361.2 ps (limit 350)
    clock_skew: latest 359.2 ps at u_bank_3.u_sram.u_parity/clk        (FRC-W, func slow)
    clock_skew: skew 60.7 ps (limit 80), insertion 359.2 ps (limit 350)

By the design's own bench alone, three mutants of the 30 are caught only
by extra runs: the arbitration's ``other_preferred`` and ``next_complete``
terms (by ``early_follow`` and ``egress_turn``) and the tracker's all-ones
detect (by ``long_frame``), which leaves 86.7% against the release bar of
85%. The one survivor of the whole draw is the reset value of the ingress
port_last register, which ``make proofs`` shows equivalent.

The figures of this run are in runs/signoff.csv as its record wrote them
(die 34,391 um2 for the block against the goal of 34,400, 9 um2 to spare).
Not run here: CI and a release run, and no picture was drawn of these
layouts, which run 42 replaces.
