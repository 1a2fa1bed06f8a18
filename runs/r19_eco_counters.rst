Run 19: release 1.2, the saturating error counters on release 1.1's layout
===========================================================================

Release 1.2 makes PARITY_ERRORS (each context) and BAD_BEATS stop at 0xFFFF.
We first mapped the change onto the spare cells of release 1.1 (commit
1ce15de, layout of run 18), as a metal-only change, and routed it twice.
The spares could not carry it, for drive and for timing, so the release is
built with new cells in filler sites and every release 1.1 cell in its
place. The run record of each step follows, then the layout as built.

The patched bench first
-----------------------

The counters run of the patched bench (eco/tb.patch) was written from the
interface specification before the ECO. Built against release 1.1's RTL it
fails at the first read past 0xFFFF, after the reads at 0xFFFE and 0xFFFF
pass:

::

  ERROR edge 65596: status of context 0 address 28 (read at ingress edge 65588): 0, expected 65535

It was also seen failing on two broken copies of the patched RTL, kept out
of the repository: PARITY_ERRORS stopping at 0x7FFF (``address 26 read at
edge 99304: 32767, expected 32768..32768``), and the saturation gate put
after the reset term, so that a saturated counter survives the reset
(``address 28 ...: 65535, expected 1``). On the patched RTL all fifteen
runs pass; the counters run takes 873,689 cycles, against 1,704,546 for
release 1.1's, because contexts 0 to 4 now take only their error count
past 2^15.

Event terms and carries in release 1.1's netlist
------------------------------------------------

``scripts/eco_map.py`` reads release 1.1's final netlist. For each counter
it finds the net that carries the counter's event, checks that the event
depends neither on the counter's bits nor on the reset, and walks forward
to the gates where the reset joins it. The event nets and their drivers
sit at the egress decode (x about 215 um) for the parity counters, and at
the ingress for BAD_BEATS; the counters lie 1 to 48 um away.

=========================  ===========  =======================  =============  ==============================
counter                    event net    driver                   counts while   reset joins at
=========================  ===========  =======================  =============  ==============================
BAD_BEATS                  _19285_      _42768_ AND2x6           high           _42772_ _42777_
PARITY_ERRORS context 0    _25130_      _48441_ OR3x4            low            _48444_
PARITY_ERRORS context 1    _23126_      _46492_ OR3x4            low            _46493_ _47427_
PARITY_ERRORS context 2    _22008_      _45411_ OR3x4            low            _45412_ _46494_ and 4 more
PARITY_ERRORS context 3    _22003_      _45406_ AND3x4           high           _45413_ _45414_ (behind a buffer)
PARITY_ERRORS context 4    _20900_      _44341_ AND5x2           high           _44344_
PARITY_ERRORS context 5    net131991    BUFx16f                  high           _43198_ _43200_ _43203_
=========================  ===========  =======================  =============  ==============================

Every counter has a carry net that depends on its own bits alone: the AND
or NAND of bits 0 to 13 on five counters and of bits 0 to 14 on contexts 2
and 3. None of them includes the enable, so E1's loop does not arise. The
all-ones term is that carry with QN14 and QN15, or with QN15 alone.

Trial a: spare gates at the counters
------------------------------------

The first map used one spare group a counter, within 6 to 15 um of the
counter: a NOR2 for bits 14 and 15, a NAND2 with the carry, and an AO22
(or AOI22 and INV) that blocks the event, with the group's BUF or INVx2
driving the event's loads. Four groups held it, 20 spares:

=========================  =========  ====================  =========================================
counter                    group      um to the counter     spares
=========================  =========  ====================  =========================================
BAD_BEATS                  spare_8_4  8.2                   NAND2 (Q14, Q15), AO22, BUF
PARITY_ERRORS context 0    spare_8_4  6.2                   NOR2 (QN14, QN15), AOI22, INV
PARITY_ERRORS context 1    spare_9_4  6.9                   NOR2 (QN14, QN15), AOI22, INV
PARITY_ERRORS context 2    spare_9_3  15.3                  NOR2 (carry 0-14, QN15), AO22, BUF
PARITY_ERRORS context 3    spare_7_4  12.7                  AO22 (carry 0-14, QN15), BUF
PARITY_ERRORS context 4    spare_9_4  9.7                   NAND2 (Q14, Q15), AO22, BUF
PARITY_ERRORS context 5    spare_7_4  9.2                   NAND2 (Q14, Q15), AOI22, INV
=========================  =========  ====================  =========================================

The nets cut were each event net at its loads, which moved to the spare
output, and the group's tie net at the inputs that the spares took. The
estimate
(present wire from the release extraction, pins, and 0.18 fF per um of
new route, against the driver's load at 60 ps with a 30 ps input at SS):

===============================  ==============  ============  =========
tapped net                       driver          estimate fF   limit fF
===============================  ==============  ============  =========
Q15 of BAD_BEATS (_19342_)       INVx1           4.66          3.83
QN15 of context 0 (_05700_)      SDFHx2          5.26          4.97
carry of context 2 (_23184_)     OR3x1           4.30          3.90
QN15 of context 2 (_05148_)      SDFHx2          6.24          4.97
QN15 of context 3 (_04872_)      SDFHx2          5.51          4.97
Q15 of context 4 (_20958_)       INVx1           4.69          3.83
Q15 of context 5 (_19783_)       INVx1           4.51          3.83
carry of context 5 (_19777_)     INVx1           4.35          3.83
===============================  ==============  ============  =========

8 of the 18 tapped carry and top-bit nets were over their driver's limit,
and 11 over 90% of it. The bit 14 and 15 nets already drive four to six
pins on x1 and x2 cells, and the nearest group is 8 to 15 um away.

Moving the event's loads to the spare output also takes up the event net,
whose wire runs to the counter on M5 to M7 on five counters (the route
check listed them: _19285_ to M6, _25130_, net131991 and net132285 to M7).
Routing them again would change M5 to M7.

Trial b: gated at the event driver
----------------------------------

The second map blocked each event at an input of its driver (E3's form),
so that the event nets keep their wires, and put a new buffer beside every
tapped driver over 90% of its load: 24 spares and 18 new buffers. The
changed nets routed clean on M2 to M4 with every other net held. Timing on
the layout's own extraction:

============================  ===========  =======
counter, worst setup at SS    release 1.1  trial b
============================  ===========  =======
BAD_BEATS                     +246.4       -17.7
PARITY_ERRORS context 0       +258.5       +23.4
PARITY_ERRORS context 1       +249.3       +67.4
PARITY_ERRORS context 2       +230.8       -75.4
PARITY_ERRORS context 3       +205.8       -255.7
PARITY_ERRORS context 4       +221.6       +4.8
PARITY_ERRORS context 5       +217.1       -140.6
============================  ===========  =======

::

  ... _45458_/Y (OR2x2)   858.35
      _45463_/Y (OR2x2)   900.13
      _45468_/Y (OR2x2)   953.94      carry of bits 0-14, context 3
      spare_7_4_aoi22/Y   989.51
      ...
      _45425_/Y (OA211x2) 1487.62     next state of bit 4
                          -255.75 slack (VIOLATED)

The carries ripple through OR2 gates and arrive at up to 954 ps at SS.
Gated into the event, they reach all 16 next-state terms a cycle too late.
Twelve pins were also over 60 ps, up to 83 ps at the end of a 60 um wire
that a BUFx4 drove: on long routes the wire's resistance counts, which the
lumped estimate leaves out.

Why not the spares
------------------

A fast all-ones term reads the 16 QN outputs directly. In two-input gates
that is 15 gates a counter, 105 for the seven, against 6 logic gates in a
spare group and 5 to 7 groups within reach of the counters. The change is
therefore made with new cells in filler sites, every release 1.1 cell in
its place, and the metal-only miss stands in signoff/pending.

The layout as built
-------------------

eco/event_pins.tsv names the gated pin of each counter, the one of trial
b. For each counter the edit places four OR4x1 of the QN outputs and an
OR4x2 over them beside the counter, carries the term to the event driver
(through an INVx2 where the driver is an OR), and blocks the pin with an
AND2x2 or OR2x2 beside the driver. A tapped or new net over 90% of its
driver's load, or over 60% past 20 um of new route, gets a buffer beside
the driver, and a driver that stays over 90% hands its largest loads to
the buffer (scan inputs aside). The edit checks that each driver passes
the gated value and that the new pin value is the old one blocked at all
ones, at 324 counts that include both sides of 0x7FFF and of 0xFFFF.

================================  =====
new cells                         count
================================  =====
OR4x1 (four a counter)            28
OR4x2                             7
INVx2 (OR drivers)                3
AND2x2, OR2x2 (gates)             7
BUFx2, BUFx4, BUFx6f (buffers)    17, 3, 1
total                             66
================================  =====

Six BUFx2 each also took one existing load from a flop output already near
its limit (the read-mux pin of BAD_BEATS bit 14, and a next-state pin on
each of contexts 1 to 5). The edit took 235 filler cells and put 32 back
where a gap was left. 184 nets changed, 106 of which only gained pins
and kept their wires.

The edited database, before wiring, was proved against the patched RTL
(``make eco-equivalence``: EQUIVALENT from the core reset, 32 s), and
sign-off's equivalence passed on it too. The route then took the 184 nets
on M2 to M4 with the other 49,488 held, and the checks read:

::

  eco_route: 552 nets to route, 106 of them from their wires, layers M2-M4, top M5
  eco_route: 0 wiring faults
  eco_load: 0 wiring faults
  eco_wiring_check: PASS

Counter timing on the layout's own extraction:

============================  ===========  =======
counter, worst setup at SS    release 1.1  run 19
============================  ===========  =======
BAD_BEATS                     +246.4       +219.6
PARITY_ERRORS context 0       +258.5       +242.0
PARITY_ERRORS context 1       +249.3       +235.0
PARITY_ERRORS context 2       +230.8       +222.2
PARITY_ERRORS context 3       +205.8       +178.6
PARITY_ERRORS context 4       +221.6       +207.4
PARITY_ERRORS context 5       +217.1       +195.2
============================  ===========  =======

The whole estimate of the layout as built, one row for every tapped and
new net, is runs/r19_eco_map.tsv, written by ``make eco-map``.

Mask list
---------

``make eco-masks`` compares release 1.1's GDS with release 1.2's layer by
layer. 24 of 41 layers differ:

::

  base layers: well, fin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD,
               V0, SDT, SLVT, LVT, BOUNDARY (and the well and substrate pins)
  metal:       M1, V1, M2, V2, M3, V3, M4
  unchanged:   V4, M5 to M9 and their vias, Pad

The base layers change with the 66 cells and the fillers around them, which
is the price of the fallback: every mask up to M4 respins.

Checks on the ECO layout
------------------------

Sign-off of the ECO level (``signoff run signoff/frc_eco1.toml -j 8``) passed
every check but [frozen] and record, which had no row yet:

::

  FAIL  frozen       6 of 14 items passed
        fail base_layers: 333 changes: FILLER_191_3922 (FILLER_ASAP7_75t_SL gone from 212.868 52.65 MX), ...
        fail layer/M1: 184 changes: ...   (and V1, M2, V2, M3, V3, M4)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed     (test=counters on the synthesized and the final netlist)
  PASS  electrical   13 of 13 items passed     worst _51677_/A 0.05652 ns
  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... cells_added=66 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=184
      setup_slack_ns=0.027577 hold_slack_ns=0.013806 power_mw=132.38 ir_drop_pct=1.609 ...

The frozen configuration first listed M1 to M4 under layers, as the plan
put it. Sign-off holds the layers it names unchanged, so it now names V4
and M5 to M9 with their vias, which held. base_layers fails on the 66 cells
and the fillers around them, the metal-only miss listed in signoff/pending.

The project's own checks on the ECO layout (``make eco-checks``) all passed:

::

  clock_slew: func slow, extracted parasitics, 9577 pins, worst 39.2 ps at clk_gates_2_0/A (limit 40)
  clock_skew: skew 51.3 ps (limit 80), insertion 307.9 ps (limit 350)
  trunk_layers: 16 nets, 946.8 um of wire, 99.32% on M6 and M7 (least 95%)
  cell_share: SLVT 4580 cells, 9.53% (most 28%)
  scan_sim: 16 chains, longest 510, 1084 shift cycles, 9193 bits checked, 0 mismatches, 307 s
  XCHECK PASS                                       (four-state check on the ECO netlist)
  check_handoff: PASS
  PASS scan chains: 16 of 16 stitched, lengths 509 to 510
  PASS: 0 failures                                  (floorplan check of the ECO DEF)

Sign-off's coverage and mutants ran on the patched RTL with the design
file's runs, the counters run among them. Coverage gave 99.7% of lines and
99.3% of branches, missing only the two points that release 1.1 misses, so
the new lines are reached. The control draw put one mutant into the new
logic, ``parity_errors_full`` of context 2 stuck at 0, and the counters run
caught it; no mutant survived there.

``make eco-bench`` ran the patched bench's fifteen runs on the patched RTL,
all passing. ``make eco-equivalence-bad`` held the BAD_BEATS gate shut in
a copy of the edited netlist; the proof ended undecided after its three
minutes, so the target counts it rejected. It gave no counterexample,
because the job proves from reset and searches for a proof first.

What was not run: a gate-level simulation with delays, and any comparison
of the ECO's power or IR drop by instance beyond sign-off's totals.
