Run 27: make signoff on the head after run 26
=============================================

A clean clone of commit 7167113, with build/ a link to an empty cache
folder, ran `make signoff` at eight threads and every step passed
(78 min). The commit carries run 26's bench patch beside the locked bench
and the content stamps for the GDS merge and the extraction, so this run
shows that the flow still builds to GDS from an empty folder with the new
stamps, and that nothing else moved.

The synthesized netlist, the placed and routed DEFs, and the final DEF and
netlist are run 25's files byte for byte. Sign-off's verdicts and figures
are run 25's:

===========================  ============================  ============================
check                        1.1 GHz (frc_1100)            1.0 GHz (frc)
===========================  ============================  ============================
verdict                      SIGNOFF OPEN, 25 passed       SIGNOFF PASS, 29 passed
setup, func SS               +21.3 ps                      +112.3 ps
hold, FF                     +13.2 ps                      +13.2 ps
power on the workload, TT    145.5 mW                      133.0 mW
record                       23 of 23                      23 of 23
===========================  ============================  ============================

::

    OPEN  bench        15 of 16 items passed, 947 s
    OPEN  coverage     1 of 2 items passed, 869 s
    OPEN  gatesim      22 of 24 items passed, 1665 s
    OPEN  mutants      0 of 1 items passed, 1687 s
    SIGNOFF OPEN frc_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...
    SIGNOFF PASS frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.1 GHz level is open on the five listed items of the locked bench's
reset run, as before; run 26 shows them passing with the corrected bench in
a copy of the tree. The own steps (scan shift through all 16 chains, both
four-state checks, clock checks, floorplan, spare reach and the hand-off
views of both grades) passed. The run was not a release run (no
--release, no --record).
