Run 35: release 2.2's clear behind unaccepted writes
====================================================

The interface lets only an accepted configuration write to PARITY_ERRORS
(0x26) clear ``parity_error`` (FRC interface, Clearing the parity alarm, as
patched). Release 2.2's binning run tested a read of 0x26, writes to other
addresses, a failed byte check and a tdest of N. The patched bench now
covers every way in which the interface refuses such a write. The bench
cases were written from the specification by an engineer who wrote none of
the RTL; only eco/tb.patch, eco/model.patch and the faulty copies in
eco/faults changed, and release 2.2's RTL and layout did not.

Conditions and cases
--------------------

=========================================================  =============================================
write to 0x26 not accepted (FRC interface section)         case in the binning run
=========================================================  =============================================
header with tdest of N or more (Ingress checks)            tdest N (release 2.2)
header byte check fails (Ingress checks, Parity)           ``tuser`` bit 9 flipped (release 2.2)
header not charged, its context holds no credit            new: a 168-beat line fills context N-2's
(Ingress checks, Ingress credits)                          ring to HIGH_WATERMARK, a forced write at
                                                           edge 2462; BAD_BEATS +1, BEATS_DROPPED +0
header while the context's previous packet awaits its      new: a line of n = 10 cut at beat 3, writes
early end on the egress (Ingress checks)                   at edges 3016 and 3052 with credit held;
                                                           BEATS_DROPPED +2
not a header: beats inside a packet whose first bytes      new: a line of n = 1 with two 0x2604 pixel
read 0x04, 0x26 (Packets, Ingress checks)                  beats at edges 3246 and 3247
unknown type, line count over 4R-1 (Ingress checks)        none: a write's type is known and the count
                                                           rule is for line headers; the model's
                                                           self-test covers both
a beat in reset or before the accept edge (Resets)         none: the alarm is low then and nothing can
                                                           raise it, so no case can show it staying high
=========================================================  =============================================

Each new case first stalls its context's egress (the ISP paused, a long
line using the egress credits), so the refused write meets a high alarm.
The alarm must be 1 after the write's would-be clear edge, and the
per-edge check now names the refused beat that a fall follows. The binning
run ends at edge 6,337 of the 10,800 that N = 6 allows.

Seen failing
------------

Each faulty copy of the patched RTL drives the clear from the ingress
decode with one check left out (``make eco-bench-faults``, three copies
side by side). The first error of each binning run::

    clear_without_credit    ERROR edge 2465: parity_error fell after edge 2465, 3 edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept (edge 2462, context 4 holds no ingress credit)
    clear_before_early_end  ERROR edge 3019: parity_error fell after edge 3019, 3 edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept (edge 3016, context 5 awaits its early end on the egress)
    clear_inside_packet     ERROR edge 3249: parity_error fell after edge 3249, 3 edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept (edge 3246, a beat inside a packet of context 4, not a header)

The target requires each copy's first error to match its own row of
eco/faults/messages.tsv, and it was seen failing on messages swapped
between two rows, on a patch that only changes a comment, on a patch
without a row and on an empty folder. On release 2.1's RTL the binning run
still fails first at the clear edge of an accepted write, and the other 14
runs pass (``make eco-bench-old``)::

    ERROR edge 3265: parity_error still high after edge 3265, the clear edge of the write to PARITY_ERRORS at edge 3262

On the patched RTL all 15 runs pass (``make eco-bench``). At N = 12 all 15
runs passed on a bench three small edits before the final one, which was
not repeated. The patched model gains the ingress drop reasons in the
table's order with five checks (``make eco-model-test``: 70 passed, and its
wrong expectation still fails); each new check failed once on a copy of
the model with that reason removed.

Sign-off on release 2.2's layout
--------------------------------

A clone of the head with build/ holding run 31's ``frc_eco2`` folder (the
ECO layout and netlists of release 2.2, unchanged) and the patched copies
made again by ``make eco-src``, then sign-off's bench, coverage, mutant and
gate-level groups at both ECO levels, each with its own --out, at four
cores each:

==============  ======================  ======================  ==========================
group           frc_eco2 (1.0 GHz)      frc_eco2_1100           figures
==============  ======================  ======================  ==========================
bench           16 of 16 passed         16 of 16 passed         throughput 1,000 / 1,000,
                                                                cut-through 8 cycles
coverage        3 of 3 passed           3 of 3 passed           99.7% of lines, 99.3% of
                                                                branches
mutants         2 of 2 passed           2 of 2 passed           96.7% of all, 100% of
                                                                control; own bench alone
                                                                93.3% / 100%
gatesim         24 of 24 passed         24 of 24 passed         both netlists, every run
==============  ======================  ======================  ==========================

The survivor that sign-off names is release 1.1's ingress ``port_last``
reset value (``make proofs`` shows it equivalent). By the design's own
bench alone 93.3% are caught, the same figure as run 31; which second
mutant survives there was not read out in this run. Both
runs ended ``SIGNOFF PARTIAL ... 4 passed``, as an --only run does; they
wrote no record. So release 2.2's design, unchanged, passes the head's ECO
bench with these cases at both grades, on its RTL and on both of its
netlists. The same bench passed on FRC-W's RTL and netlists (run 34).
