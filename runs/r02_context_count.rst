Run 02: choosing the context count
==================================

The plan sets ``NUM_CONTEXTS`` from the placed cell count, to come nearest
48,000 placed cells. Run 01 placed 63,415 cells at eight contexts, so the
same flow ran at six (a scratch build of commit 5cd103f with only the
parameter changed).

======================  ==========  ==========  ==================
item                    8 contexts  6 contexts  6, counter fix
======================  ==========  ==========  ==================
synthesized cells       34,030      31,058      not recorded
registers               8,920       8,159       not recorded
placed cells            63,415      61,065      61,816
utilization, floorplan  49.2%       48.0%       48.0%
WNS func SS (ps)        +2.0        -138.9      +3.9
TNS func SS (ps)        0           -2,664      0
hold before tree (ps)   -8.1        -5.0        -7.4
======================  ==========  ==========  ==================

A context costs only about 1,200 placed cells, so no count in the accepted
range of 6 to 12 comes near 48,000. Six comes nearest, and it is the
choice. The excess over the plan comes from buffering for the transition
limit (run 01), not from the per-context state.

At six contexts the ring holds 168 words, which is not a power of two, and
the ISP credit counters of the egress scheduler failed by up to 139 ps on
30 endpoints, all of them ``u_egress_sched.credits[*]``. The path ran from
one counter's register through the credit test, the issue decision and an
11-bit add:

::

  u_egress_sched.credits[1][1]/QN (SDFHx1) ... _42495_/Y (OA211x2) ... _47122_/Y (AND2x2)
  worst slack max -138.93

The fix (commit accbf5d) sums every possible step of the credit and word
counters from the registers ahead of the decision, which then only selects
one. Placed timing at six contexts became +3.9 ps with no failing endpoint.
