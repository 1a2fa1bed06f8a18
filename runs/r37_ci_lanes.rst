Run 37: CI in three lanes, timed alone
======================================

CI aims at about 20 minutes. Timed alone on a clean clone of f6d93c7 it
took 22 min 49 s (run 32), with every step in one line: sign-off's RTL
checks at both grades and both ECO levels, about 11 minutes, then the
block's flow through placement with equivalence, the early runs and the
floorplan check, about 11.5 minutes. FRC-W's lock, design and bench, its
early check and its flow through placement were still to join it.

``make ci`` now makes the kit and the patched sources first and then runs
three lanes side by side (``make -j3``), each one step at a time:

==========  ==============================================================  =========
lane        steps                                                           threads
==========  ==============================================================  =========
ci-rtl      sign-off lock, design, bench, coverage, mutants at 1.0 GHz;     sign-off's
            lock, design, bench at 1.1 GHz, at both ECO levels with the     own
            patched model's self-test, and for FRC-W
ci-layout   the block's flow through placement, equivalence, the early      4
            runs at both grades, the floorplan check
ci-w256     FRC-W's flow through placement, equivalence, its early run      4
            behind the tree, its floorplan check
==========  ==============================================================  =========

Each run below is a clean clone, build/ a link to an empty folder, ``.ci/run``
with an empty HOME and nothing else running on the machine.

==========  =======  ========  ====================================================
commit      result   time      note
==========  =======  ========  ====================================================
f6d93c7     passed   22:49     one line (run 32)
44ca38f     failed   15:23     FRC-W's early step found no rule for the layout behind
                               the tree, since it ran before the floorplan check had
                               built it; and the lanes at 909 and 1,000 ps rewrote
                               the shared kit, whose stamp held the clock period
824c6f4     passed   14:40     the early step makes its own layout; the kit's stamp
                               leaves the period out
==========  =======  ========  ====================================================

::

    rc=0 secs=880
    ci-w256: every step passed
    ci-layout: every step passed
    ci-rtl: every step passed

The RTL lane is the longest (the mutant run of the 1.0 GHz level), and the
two flows end before it. The kit is made once.
