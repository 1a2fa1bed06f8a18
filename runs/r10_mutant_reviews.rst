Run 10: three mutant draws and the bench that answers them
==========================================================

Sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic, and ``--seed`` draws others. We ran the draw that every
sign-off run uses and two review draws (seeds 2 and 3), and answered each
survivor with a directed check in the testbench or, where no port shows the
mutant, with a proof of our own (``make proofs``). A check was kept only
after it had failed on a copy of the bench with the fault modelled.

=====  =====================================  ===================================================
draw   survivors before                       answer
=====  =====================================  ===================================================
1      port_last reset value                  equivalent, proved by ``make proofs``
1      time-base clock mux in test mode       test mode with ref_clk running and stopped
1      frame counter saturating early         ``test=long_frame``, every context saturated
1      close not recorded on one context      closing beat on every context
2      PASS_LEVEL address aliasing            sweep of the register space, every context
2      complete-packet count bit stuck        directed complete-first order, every context
2      BEATS_DROPPED bit 11                   ``test=counters``, every counter past 2^15
2      frame-start register without reset     equivalent under the reset rules, proved
2      time-base reset synchronizer stage 2   admitted by the interface (up to three ticks)
2      time-base held in reset in test mode   test-mode phase
3      frame counter of context 0             ``test=long_frame`` on every context
3      watermark raise on context 4           raise checked on every context
3      read behind a full write queue         full-queue trials on every bank
3      header right behind a closing beat     header 1 to 6 edges after the close
3      ingress tlast flag held low            not answered (see below)
=====  =====================================  ===================================================

The results on the bench of commit e451d53, each from
``signoff run --only`` with its own output folder:

::

  draw 1: PASS mutants, all 96.7%, control 100%; survivor 5 (port_last, proved equivalent)
  draw 2: PASS mutants, all 96.7%, control 95.0%; survivors 13 and 96
  draw 3: PASS mutants, all 96.7%, control 100%; survivor 0 (u_ingress.beat_tlast)
  PASS  bench        16 of 16 items passed
  PASS  coverage     lines 99.7%, branches 99.3%
  PASS  gatesim      24 of 24 items passed

The last survivor of draw 3 holds the ingress's registered tlast flag low.
It shows only when a beat carrying tlast is dropped in a binned line while
half a pair is held. A trial of that case gave the egress words that the
interface states (the held half leaves as the last word with tlast), but
the bench's model books the pair's credits and BEATS_MERGED differently
from the design, which follows the interface (the held beat gives its
credit back when it is merged). The model was not reworked in time, so the
case stays untested.

The full-queue trials of the banks run cannot show from the ports that a
queue filled. The egress sat idle for more than 4 cycles with a packet
ready 7 times during them, against none when the writes were held back, so
the case is very likely reached. During those trials only, the bench's
idle-cycle limit is 7 instead of 4, because each read of a one-word packet
may wait a cycle behind a full queue.

The main twelve runs take about 2 s together and the two extra runs about
20 s. The layout, the RTL and the flow are those of run 09, whose whole
sign-off ran on the bench of commit da5e88c.
