Run 08: fewer buffers, and an ECO that times on its wires
=========================================================

Run 06 placed 68,883 cells against the plan's 48,000, while its cell area
(8,243 um2) was close to the plan's 7,700. Counting the final layout by
instance name showed where the count came from: 33,268 cells were named
``rebuffer``, 3,242 ``hold`` and 1,371 ``load_slew``, against 7,977 buffers
and inverters in the whole synthesized netlist (31,184 cells).

Two repair passes made most of them. Timing-driven global placement ran its
own buffering passes on the real netlist and grew it by 40% before the clock
tree existed::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 2066.015 um^2 (+39.67%)

and setup repair behind the tree removed 10,187 buffers and inserted 16,453,
most of them after sizing alone had already brought the worst setup slack to
+15.7 ps.

We tried the two changes one after the other on the same synthesized netlist
and floorplan, at four threads, and judged each at global route and by
sign-off slack, electrical and placement on its layout. Trial A left the
netlist alone in global placement (``-keep_resize_below_overflow 0``), and
repair after placement then added 14,435 buffers for the slew limit. Trial B
also made setup repair behind the tree size and restructure without buffering
(``-skip_buffering``), which still inserted 7,091 buffers against 2,931
removed.

===========================  ========  =========  =========  ===========
figure                       run 06    trial A    trial B    run 08
===========================  ========  =========  =========  ===========
cells at global route        68,867    58,983     54,350     54,350
own setup at global route    +18.0 ps  +35.2 ps   +18.6 ps   +18.6 ps
placed cells (sign-off)      68,883    58,988     54,356     55,991
cell area                    8,243     7,922      7,799      7,919 um2
setup, func SS (sign-off)    +26.4 ps  +45.7 ps   +40.1 ps   +32.9 ps
hold, worst (sign-off)       +9.7 ps   +8.7 ps    +8.6 ps    +11.9 ps
===========================  ========  =========  =========  ===========

Run 08 is trial B's flow at eight threads (commit 7fc62cd), whose stages
through global route came out the same as at four, plus the ECO fix below.
Sign-off's slack, electrical, placement, equivalence and clock checks passed
on it, with a skew of 27.8 ps, a latency of 267.6 ps and a clock slew of
25.0 ps.

While reading trial B's ECO log we found that the ECO stage had timed
without wires since it was written. It extracted parasitics, but extracted
wires reach timing only through a SPEF, and it printed setup +67.3 ps and
hold -3.0 ps where the wires give +34.2 and +7.5 ps. The stage now writes
the extraction and reads it at the slow and the fast corner before it
decides, and prints the state after the repair by the same measure::

  eco: func before, setup 34.24 ps, hold 7.48 ps, limits met
  eco: nothing to repair
  eco: shift before, setup 6917.16 ps, hold -67.98 ps, limits met
  eco: 3891 nets to route again
  eco: shift after, setup 6915.73 ps, hold 12.31 ps

In shift mode the wires show hold misses that the old measure missed, the
worst a removal check from the ``ref_rst_n`` port at SS, and the ECO now adds
1,661 hold buffers for them. That costs 1,641 placed cells and 7 ps of
functional setup slack against trial B. Sign-off's own shift hold had passed
on trial B (+8.7 ps), so the repaired misses are those of the project's
two-corner session and margin, not of sign-off.

The count is still 17% over the plan. By instance name, the final layout
holds 13,508 buffers that repair added for the 60 ps transition and load
limits (``load_slew``), 6,475 from setup repair (``rebuffer``), 4,539 hold
buffers and 7,487 buffers and inverters from synthesis. The floorplan, the
clock tree and the RTL are unchanged.
