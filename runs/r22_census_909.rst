Run 22: timing census at 0.909 ns behind the clock tree
========================================================

Release 1.2's RTL, merged (saturating error counters in rtl/), was
synthesized at 909 ps and taken through release 1.1's flow unchanged up to
the repair behind the clock tree, with propagated clocks, the scan flops,
the clock gates, 5% OCV, the 4% aged cell derate, the new 1.14 macro
derate at SS and 30 ps of setup uncertainty. The census
(scripts/census.tcl and census.py, `make census`) times the post-tree
database in func mode at SS on placement parasitics and lists every setup
endpoint below +45 ps (5% of the period), grouped by start and end register
with bus and generate indices folded.

Synthesis gave 31,732 cells and 4,398 um2 of standard cells (release 1.1:
30,940 and 4,333 um2), a worst estimated slack of -49 ps. The floorplan
derived from it at 52% and 1.6:1 is a 231.12 x 143.64 um core at 52.10%,
and a die of 233.28 x 145.80 um, 34,012 um2, within the 34,400 um2 slot.

Before this run the constraints needed one fix. At 909 ps, clk and
ref_clk share no common period, so the timer gave the scan links from clk's
flops into the time base's counter (their SI pins) about 1 ps: -413 ps on
release 1.1's post-tree database. These are the only clk-to-ref_clk paths
and carry nothing while scan_en is low. They are now bounded by one clk
period without a hold check, as the crossing in the other direction is.

Behind the tree, after the flow's repair
----------------------------------------

This is the census that the RTL answers to. Seven classes and 17 endpoints
lie below +45 ps, and none below zero (picture: r22_census.png).

==  =====  ======  ==============================================================  ==================
#   count  worst   class (start -> end)                                            where
==  =====  ======  ==============================================================  ==================
1   5      +14.6   u_bank_0.queue_head -> bank 0 macros' addr_in                   northwest macro row
2   2      +24.3   u_bank_3.queue_head -> bank 3 macros' wd_in                     south macro row
3   2      +35.8   u_bank_3.queue_head -> bank 3 macros' addr_in                   southeast macro row
4   4      +36.7   admission bucket -> bucket (the bucket loop)                    east, centre band
5   2      +38.3   u_ingress.decode_data -> u_binning.half_parity                  west, centre band
6   1      +39.3   u_egress_sched.credits -> u_egress_sched.visible_words          east, centre band
7   1      +39.4   u_csr frames_buffered -> frames_buffered (its own increment)    east, centre band
==  =====  ======  ==============================================================  ==================

Behind the tree, before its repair
----------------------------------

Timing straight after the tree, before setup repair and with the
placement's repair tuned to ideal clocks, shows how far the tree moves
paths: 1,402 endpoints in 87 classes below +45 ps, 62 classes below zero,
the worst -266.6 ps. The deepest are the binning's ring write word from the
tracker and the ingress (-266.6, -177.8 and -164.6 ps), the ingress data
into HIGH_WATERMARK (-155.3 ps), the banks' hold_valid into the egress
scheduler's stages (-163.4 ps), the ingress beat select into the buckets
(-131.6 ps) and the credit outputs on the west edge (-128.6 ps). Every one
of them is closed by the flow's post-tree repair, which sizes cells and
swaps threshold flavours but adds no buffers.

Result
------

No path class is below zero once the tree is built and repaired, and the
worst, +14.6 ps, is a macro write path set by the distance from bank 0's
queue head to the macros' pins on the row's west edge, which the floorplan
and placement answer, not the RTL. The bucket loop, release 1.1's worst path,
is row 4 at +36.7 ps. The census therefore gives no reason for an RTL change
at 909 ps, and release 2.0 keeps release 1.2's RTL: the cut-through stays
8 cycles and no stage moves. The same layout, taken on to GDS with the
flow's own timing, ended at +25.1 ps setup and +12.9 ps hold.

A restructured bucket loop was tried beside the census, in a scratch copy
and not adopted. Its three-operand sum was written as explicit carry-save
rows, with the cap test built from the same rows beside the sum. Every
register and next-state function stayed the same, and the equivalence
checker proved it against the RTL through its synthesized netlist (module
and whole design, free registers; a copy with the floor compare flipped was
rejected). All 15 bench runs passed on it. At 909 ps in synthesis the
admission block's worst slack moved from -49.3 to -45.3 ps (a mean of -41.0
against -40.5 ps over eight seeds), within synthesis's own noise, although
its total negative slack halved. Since the census puts the loop at
+36.7 ps behind the tree, the change buys nothing that needs buying.

Not covered: the census reads placement parasitics, and a second run of
the same stage need not repeat the same repair exactly. The fast corner and
shift mode were not part of the census.
