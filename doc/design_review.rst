FRC design review
=================

The plan was worked through case by case before design work started, from
the requirements and the plan alone: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each row below is a fault shown with its failing
case, and the plan carries every fix. Rows S1 to S4 come from a second
reading of the plan.

The last column names the bench run by its plusargs, or the check, that
covers each row. Results are in the run records under runs/, and whatever
does not pass yet stands in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - A line header announces 120 pixel beats and tlast comes with beat 60,
       or the header fails its byte check. The header has already left in
       cut-through, the egress waits for a beat that never comes, and since
       it serves one packet at a time every context stops.
     - high
     - The ingress drops a packet with a bad header up to its tlast, drops
       beats past the count, and records the last word of a short packet so
       that the egress sets tlast there. Each case is counted.
     - ``+test=protocol``, with short, long and bad-header packets of one
       context among other traffic
   * - R2
     - Gated registers take their synchronous reset only on a clock edge,
       and their enables come from logic that is itself in reset. From a
       random start the watermarks stay unknown and s_axis_credit_valid is
       X after reset.
     - high
     - The clock-gate wrapper ORs the synchronized reset into the enable.
     - own four-state simulation after reset, sign-off gate-level runs from
       random starts
   * - R3
     - A 1080p30 camera needs about 0.04 words per 10 ns tick. Whole-word
       rates give 0, which skips every frame, or 1, which is 25 times the
       camera's rate and passes every frame.
     - high
     - Rate, bucket, depth and levels are fixed point with 16 fraction bits,
       and the bucket holds two of the largest frames.
     - ``+test=admission``, halving a 30 frames a second stream with each
       decision checked against the model
   * - R4
     - The egress starts a 121-beat line on one ISP credit. With the ISP
       returning a credit every four cycles the whole egress runs at a
       quarter rate, the other rings fill and the ingress stops.
     - high
     - A context is eligible only with MAX_PACKET ISP credits, and the ISP
       must advertise at least that many. The longest packet fits a ring of
       4R words, which bounds the line length by NUM_CONTEXTS.
     - ``+test=banks``, with a slow ISP on one context and the others at
       full rate
   * - R5
     - A config read takes a credit and is consumed at the ingress, so the
       credit leaks. If it returns the credit instead, its answer can
       overflow a status FIFO that cannot refuse it while a long line holds
       the egress.
     - high
     - The read is replaced at I3 by its status packet, in the same ring,
       in the read's slot and with its credit. A write gives its credit
       back at once. There is no status FIFO.
     - ``+test=config``, with bursts of reads during another context's long
       line
   * - R6
     - A core reset alone clears the ISP credit counters while the ISP
       keeps its own count, and credits presented while the reset releases
       are lost.
     - medium
     - The sender and the ISP are reset with the core, and beats and
       credits are accepted from edge 4 after release.
     - ``+test=reset``, with credits at each of edges 1 to 4 and a core
       reset in mid-packet
   * - R7
     - TDEST 9 with 8 contexts wraps onto context 1's rows. A TDEST change
       inside a packet, or a beat without a credit, overwrites another
       ring. A watermark above 4R overflows its ring.
     - medium
     - The ingress keeps the outstanding credits of each context and drops
       and counts such beats. Watermark writes are clamped to 4R.
     - ``+test=protocol``, with out-of-range and changing TDEST, uncredited
       beats and an oversize watermark write
   * - R8
     - A binned line arrives at half rate. Cut-through on it leaves the
       egress idle every other cycle while other rings hold 896 ready words
       (94% egress rate, 75% with four decimated contexts).
     - medium
     - Complete packets go first, and a packet still arriving starts in
       cut-through only when no complete one waits.
     - ``+test=banks``, complete packets against a slowly arriving line,
       and recovery from ISP lag with decimated and full contexts, egress
       figure printed
   * - R9
     - A binned line with an odd number of pixel beats leaves half an
       output word, which either pairs across packets or breaks the
       rewritten count.
     - medium
     - The last output word is half filled with zero bytes and zero parity,
       the count becomes ceil(n/2), and floor(n/2) credits return as
       merged.
     - ``+test=binning``, with a 121-beat line followed at once by another
       context's header
   * - R10
     - The scheduler learns a packet's length two cycles after it reads the
       header, so switching after every packet costs two idle cycles, 1.6%
       on 121-beat lines.
     - medium
     - The scheduler keeps reading the same context while the next word is
       visible and switches only at a known packet end.
     - ``+test=workload``, egress_beats_per_kcycle at 1,000 with line and
       marker packets
   * - B1
     - A macro clock 50 ps early plus 20 ps of flop spread uses 70 of the
       80 ps of skew. A buffer of 50 ps at SS is about 28 ps at FF, while
       the macros' 50 ps input hold stays.
     - high
     - Macro clock pins are tapped about 25 ps early at SS, and each macro
       input gets its own driver, which the 60 ps slew into its 5 fF pin
       needs anyway. Hold into the macros is checked at FF.
     - own skew and insertion script over every sink, sign-off hold at FF
   * - B2
     - Refill, cap, debit, floor and the level compares in series take
       about 1,300 ps, against about 770 ps of logic in a stage.
     - high
     - The loop is one three-input sum with cap and floor chosen in
       parallel, and the frame start compares the registered bucket a cycle
       later.
     - sign-off setup at SS on the bucket loop, ``+test=admission`` with
       frame end and frame start on consecutive beats
   * - B3
     - Four 288-bit read buses, about 1,150 wires, cross the band towards
       the east, more than the free M4 tracks there.
     - medium
     - One shared 288-bit AND-OR bus, with banks 0 and 2 ORed in the west
       half and then banks 1 and 3. Only a narrow M6 and M7 corridor is
       kept for the clock trunk.
     - congestion map of the first global route, in its run record
   * - B4
     - With R0 and MY in the north row, the address, enable and clock pins
       are 40 to 44 um from the band, and the clock pin's wire alone gives
       about 54 ps of slew.
     - medium
     - The north row is placed as MX and R180 pairs, so those pins face the
       band in both rows.
     - own floorplan check of macro orientation, own clock slew script
   * - B5
     - Nine RVT clock stages at about 47 ps give about 430 ps of insertion
       against 350 ps, and a 4 x 4 H-tree puts half its leaves over the
       macro rows.
     - medium
     - Clock buffers and gates are SLVT, about 1% of the cells, and the 16
       leaf drivers are laid 8 by 2 along the band.
     - own insertion delay script at SS, own SLVT share script
   * - B6
     - The flow adds about 8,700 cells after synthesis, so a netlist of
       48,000 cells places as about 56,700, while one context moves only
       about 1,100 cells.
     - medium
     - NUM_CONTEXTS is set from the first placement with repair, not from
       synthesis alone.
     - cell counts at synthesis and placement in runs/
   * - B7
     - One transition table written unscaled into both unit systems gives
       the SRAMs 60 ns or the cells 0.06 ps. Liberty also cannot hold 40 ps
       at the inputs of tree buffers that data paths use too.
     - low
     - One table in ps and fF is scaled to each library's units, and the
       40 ps clock limit is set on clock paths in the constraints.
     - the kit-tightening script, which stops on a library whose units are
       not those of its family, sign-off slew check, own clock slew script
   * - B8
     - Sign-off adds the stated macro power to each macro's own Liberty
       power, about 2.9 mW, so adding 6 and 3 mW would analyse 8.9 and
       5.9 mW a macro.
     - low
     - The added figures are 3.2 and 0.3 mW, so each macro draws the
       specified 6 or 3 mW. The macro clocks are not gated.
     - sign-off power and IR, macro power per instance in the power report
   * - S1
     - After a one-beat packet the scheduler's read-ahead has already
       fetched the next packet of that context. Starting it as it stands
       could begin a line without its egress credits, and the egress then
       deadlocks in mid-packet.
     - high
     - The read-ahead is discarded and the scheduler arbitrates again, and
       it never starts a packet without MAX_PACKET credits. When no other
       context has won and the credits cover the next packet, the words
       read ahead are kept as that packet's start instead, so one-beat
       packets of one context leave no gap.
     - ``+test=isp_limit``, a frame start followed by a line with the ISP at
       exactly MAX_PACKET credits; ``+test=reset``, runs of one-beat status
       packets of one context
   * - S2
     - A dropped beat carries tlast after every earlier beat of its packet
       has already left. No word is left to carry tlast, the egress packet
       never closes and every context hangs.
     - high
     - The ingress records the early end, and the egress closes the packet
       with one beat of zero data, all parity bits set and tlast, which
       uses one egress credit.
     - ``+test=protocol``
   * - S3
     - A high watermark below the longest packet means the sender can never
       hold the credits to start that packet, so the context stops for
       good.
     - medium
     - HIGH_WATERMARK is clamped from below to MAX_PACKET, and a write of
       MAX_PACKET above it raises it.
     - ``+test=credits`` and ``+test=isp_limit``
   * - S4
     - The aging derate applied to data paths alone leaves the launch clock
       path fresh, so setup signs off optimistically.
     - medium
     - The 9% late cell derate at SS applies to clock and data paths alike.
       Hold stays fresh at FF, and the SS hold check carries the aged
       capture clock, which is pessimistic.
     - sign-off setup at SS, the derate lines of the constraints

Findings on the first full pass
-------------------------------

These rows were read from the signed-off layout of run 09, its records and
its picture, once the design had been built through.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - F1
     - The floorplan starts at 48.0% (core 239.76 x 149.85 um) against 52%.
       With 12 um pin channels a macro row is 214.8 um, and the north row
       must end west of the keep-out, so the row and not the area set the
       width.
     - high
     - The die is sized at 1.6:1 for 52% of the synthesized area, and the
       channels from the pins they serve (8.1 um at a routing share of
       0.55, chosen from three widths at global route). The floorplan stops
       if the rows do not fit. The limits bound the die to 34,400 um2.
     - floorplan check, seen failing on run 09's floorplan (run 12); global
       route overflow and congestion picture (run 12); ``make signoff``
       (run 13), die 33,886 um2 at 52.06%
   * - F2
     - N one-word packets of different contexts into one bank fill its write
       queue, and a read then waits up to about N-2 cycles. Synchronized
       sensors send their frame markers back to back from rings at one
       index, so all of them hit one bank, and the bench missed at N >= 8.
     - medium
     - Word i of context c goes to bank (i + c) mod 4, so rings at one index
       spread over the banks. The bench allows the interface's bound of N-2
       idle cycles for rings at other offsets.
     - ``make bench-sizes`` at N = 6, 8, 10 and 12 with the synchronized
       phase of ``+test=workload``: 1,000 beats per 1,000 cycles and 2 idle
       cycles at every N, against 2, 3, 4 and 7 before (run 11)
   * - F3
     - A tlast beat dropped in a binned line while half a pair is held. The
       bench model and the design counted BEATS_MERGED differently, and a
       mutant of review draw 3 survived there.
     - medium
     - The interface now states the counters. The design counted the held
       half as merged even when it was written out, one above the
       interface, and counts a pair once its second half arrives or its
       held half is lost.
     - ``+test=held_half`` with a credit and ``+test=binning`` without, on
       every context; draw 3 caught whole (run 11)
   * - F4
     - The cells bar (a ceiling at twice the plan) was listed as a
       misstatement, and the placed count stood as a miss against an
       uncorrected plan.
     - low
     - The row is gone. The plan gives the placed count with its breakdown
       by cause, and the count against the requirements' about 48,000
       stays listed.
     - placed count on the final floorplan, 55,634 (run 13)

Findings on the release 1.2 plan
--------------------------------

These rows were read from the plan of the release 1.2 change (the error
counters saturate, made on release 1.1's layout), the RTL, bench, spare
cells and sign-off configuration, before any netlist was opened. One more
row (E6) came from the first routed trial. The ECO make targets and the
frc_eco1 level named below belong to release 1.2 and run at its commit,
0ead738.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - E1
     - The incrementer's carry into bit 15 is true at 0x7FFF, so a counter
       gated by it alone stops there, and a carry that includes the
       increment enable, used to block that enable, is a loop. Without a
       usable carry a 16-input detect takes about 15 two-input gates.
     - high
     - All-ones is taken from every bit: each carry and top-bit net that
       the first map tapped was checked to depend on the counter's bits
       alone, and the built detect reads the 16 QN outputs. Release 1.1's
       netlist was read for each counter before any wiring (run 19).
     - sign-off structure (no loop) and equivalence on the ECO level; the
       patched counters run reads every counter at 0x7FFF, 0x8000, 0xFFFE,
       0xFFFF and past it (run 19)
   * - E2
     - An incremental route of the changed nets on the routed database also
       moves neighbouring wires and the clock trunk.
     - high
     - The changed nets are routed in a session where every other net is
       held as special wiring, on M2 to M4, and their wiring is spliced
       back. A net that only gained pins keeps its wires and grows
       branches. The wiring check holds every other net byte for byte.
     - ``make eco-wiring``; sign-off's frozen check with M5 to M9 and their
       vias held; the layer-by-layer GDS comparison (``make eco-masks``);
       trunk share and clock slew on the ECO layout (run 19)
   * - E3
     - A metal-only change resizes nothing, so a tapped net or a spare
       output that reaches too far breaks the 60 ps limit at SS.
     - high
     - Every tapped and new net is estimated (present wire and pins, 0.18
       fF per um of new route) against its driver's load at 60 ps. With
       spare gates 8 of the 18 tapped carry and top-bit nets were over it,
       which is one reason the change was made with new cells. A net over
       90% of its driver's load (60% past 20 um) gets a new buffer beside
       the driver.
     - the estimate table of run 19; sign-off's electrical check on the
       extracted ECO layout at SS, TT and FF
   * - E4
     - With the design file of release 1.1 the ECO level would judge the
       changed netlist against the frozen RTL and bench.
     - medium
     - The ECO level has its own design file, which names the patched
       copies that make writes from eco/.
     - ``signoff run signoff/frc_eco1.toml`` with its logic and function
       checks (run 19)
   * - E5
     - Gating the combined next-state term (reset or event) would hold a
       saturated counter through a core reset.
     - medium
     - The all-ones term blocks the event at an input of its driver, ahead
       of the gates where the reset joins (named for each counter in run
       19).
     - the patched counters run: every saturating counter through 0xFFFE,
       0xFFFF and two more events, a reset of saturated counters with
       events at both edges, the last context's six other counters through
       their wrap; seen failing on release 1.1's RTL; sign-off's gate-level
       runs of it on both netlists; four-state check on the ECO netlist
   * - E6
     - The carries that E1 allows ripple through OR2 gates and arrive at up
       to 954 ps at SS. An enable gated by them, feeding all 16 next-state
       terms, missed setup by 256 ps on the first routed trial.
     - high
     - Each counter's all-ones term comes from four OR4 and one OR4 of the
       QN outputs beside the counter, which has no spare cells of these
       kinds within reach; the counters then keep 179 to 242 ps of slack.
     - routed trial and final timing by counter at SS (run 19)

Findings on the release 2.0 plan
--------------------------------

These rows were read from the plan of release 2.0 (the 1.1 GHz grade), its
limits, the released RTL, bench, constraints and run records, before any
flow was run at 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - A stage added on the data path to meet 909 ps makes cut-through 9
       cycles. The bench fails every pixel beat that does not take exactly
       8, and its start-lead check assumes the ingress-to-bank depth.
     - high
     - Cut-through stays exactly 8 cycles. The census gave no reason for
       an RTL change, so release 2.0 carries release 1.2's RTL and no
       stage moves.
     - the cut-through and binned cut-through runs of the locked bench;
       sign-off's bench_cut_through_cycles goal on both levels (runs 24 and 25)
   * - G2
     - With one design file at 1.0 ns for both levels, sign-off runs the
       power workload at 1.0 ns while the constraints time 909 ps, so IR
       judges 1.0 GHz activity for the faster grade.
     - high
     - Each level has its own design file with clk at its grade, and its
       modes pass that period to the constraints (FRC_CLK_PERIOD, 1000
       and 909 ps).
     - ``signoff run`` of both levels, the 1.0 GHz one with the release
       bars, and the power and IR of each grade (runs 24 and 25): 145.5 mW
       and 1.78% at 1.1 GHz, 133.0 mW and 1.63% at 1.0 GHz
   * - G3
     - A census at placement times ideal clocks, so about 50 ps of skew,
       the clock derates and the gates' early clocks are missing.
     - high
     - The census is taken behind the tree with propagated clocks, every
       class below +45 ps listed with count, worst slack and place.
     - census at 909 ps behind the tree, before and after its repair
       (run 22)
   * - G4
     - A kept outline cannot hold 52% once the netlist changes, and one
       that follows a netlist grown by more than about 5% passes the
       34,400 um2 slot.
     - medium
     - The outline is derived at 52% and 1.6:1 from the new netlist with
       the macros in place. Standard-cell area at the floorplan grew 1.4%
       (4,654.5 against 4,589.7 um2).
     - floorplan check at the census and at release, die_area_um2 goal on
       both levels (runs 22, 24 and 25)
   * - G5
     - The macros' late derate of 1.10 at every corner replaces the aged
       1.09, so their arcs carry no aging at SS in releases 1.0 to 1.2.
     - high
     - Macros take 1.14 late at SS and 1.10 elsewhere, from the kit
       script's derate table through the constraints.
     - release 1.2's layout timed again with it (run 21): setup unchanged
       at +27.6 ps, worst macro read +285.9 ps against +294.6 ps;
       sign-off slack on both levels (runs 24 and 25)

Findings on the release 2.1 plan
--------------------------------

These rows were read from the plan of release 2.1 (the testbench at any
clock period), the bench, the sign-off configurations, sign-off's logs of
release 2.0's 1.1 GHz run and the lock rules, before any bench was run.
The make targets named in rows H1 to H3 left the project when the lock took
the corrected bench (row H4), and they run from commit f950f7f.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - Landing the corrected bench with its lock item listed open fails:
       sign-off refuses an open-items row on its lock check and stops
       before any check, and without the row both levels and CI's lock
       steps fail, the signed-off 1.0 GHz level with them.
     - high
     - The correction is committed as a patch against the locked bench
       (tb/frc_tb_period.patch) and tried in a copy of the tree. The bench
       itself stays the locked copy until the lock holds the corrected one.
     - ``make bench-period``: sign-off's bench, coverage, mutant and
       gate-level groups of both levels on the patched copy (run 26);
       ``signoff lock`` and CI on the landing, with ``make bench-patch``
       checking that the patch still applies
   * - H2
     - On a 1 ps time grid the 454.5 ps half period runs as 455 ps, so clk
       runs at 0.910 ns while the bench's tick prediction uses 0.909 ns. It
       falls 1 ps behind per cycle, about 10 cycles by edge 9,000, and can
       judge a frame start near a level against the wrong decision.
     - medium
     - The bench runs on a 1 fs grid and checks at every falling edge of
       clk that the time is the edge count times the period within 0.5 ps.
     - the check alone on the locked bench fails every run at 0.909 ns
       from edge 1 (``make bench-period-check``); sign-off's logs read clk
       0.909000 in every bench and gate-level run (run 26)
   * - H3
     - Equal printed output at 1.0 ns cannot hold line for line: each run
       log ends with the simulator's report of wall time and CPU, and its
       finish line names a source line that moves with the patch.
     - low
     - The bench's own lines are compared, from its run line to its
       verdict, with the simulation's SIGNOFF lines, and the report lines
       are left out.
     - ``make bench-period-lines``: all 15 runs of the 1.0 GHz level (the
       design file's 12 and the 3 extra runs) equal (run 26)
   * - H4
     - Once the lock holds the corrected bench, the project's copy, the
       patch and its CI step fail together: the lock check of both levels
       fails on tb/frc_tb.sv, the patch no longer applies, and the five
       pending rows of the 1.1 GHz grade have nothing failing under them,
       which sign-off fails too.
     - medium
     - The bench is taken from the lock as it comes. The patch, its make
       targets and CI step and the pending rows leave in the same commit,
       and run 26's record keeps the diff and the comparisons.
     - ``signoff lock`` on the commit; both levels run whole with the
       record (run 28); the release run of a clean checkout with the bars
       at both levels; CI on the release commit

Findings on the release 2.2 plan
--------------------------------

These rows were read from the plan of release 2.2 (the parity alarm cleared
by a write, in the metal layers alone), release 2.1's DEF and netlist, the
spare groups' Liberty views at SS and the design file, before any edit.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix
     - test or run
   * - J1
     - The plan carried the clear strobe 150 to 200 um from the CSR to the
       egress through one spare BUFx4, judged by a lumped 0.18 fF/um. A
       BUFx4 reaches 60 ps at SS at about 14 fF, and the crossing is 27 to
       36 fF, worse at the far end with the wire's resistance. The records
       also put the address nets' loads in the east beside the egress, so
       the long crossing may not exist.
     - high
     - Positions are read from release 2.1's DEF first. The 0x26 decode of
       the CSR read mux already reaches (205, 70) um, about 21 um from the
       alarm at (211, 55) um, so the decode is tapped there. The configuration write
       sits at x = 160 um, and it crosses in two BUFx4 hops of 30 and
       36 um. Every segment is estimated with M2's resistance.
     - scripts/eco_spares.py's estimate table and the extracted slew of
       every changed net beside it, and the strobe path's slack at 909 and
       1,000 ps (run 30); sign-off electrical and slack on both ECO levels
   * - J2
     - The design file already lists twelve runs, sign-off's most, so a
       thirteenth clear run fails the design check, and as an extra run it
       gets no gate-level simulation and does not count at a release.
     - medium
     - The clear cases go into the binning run of the patched bench,
       which already raises parity_error, and the bench's monitor accepts a
       fall at a clear edge alone.
     - the binning run failing on release 2.1's RTL and on four faulty
       copies of the patched RTL (run 30); sign-off's bench and gate-level
       groups on both ECO levels
   * - J3
     - The new nets' drivers are spares with small 60 ps loads at SS (an
       OAI211xp5 about 1.0 fF, an AOI211x1 1.1 fF, a NOR4xp75 1.8 fF), so
       an AOI or OAI output 10 um long breaks the slew limit.
     - medium
     - Every new net is estimated against its own spare's limit. The
       AOI211 (the inverter here, 2.0 fF at 60 ps with a 40 ps input) feeds
       only the OR4 of its own group, under 1 um away, and the hops are
       driven by BUFx4, the group's OR4 and AND4.
     - the estimate table of every new and tapped net (run 30), seen
       failing on a map with one 66 um hop (``make eco-spares-bad``);
       sign-off electrical on both ECO levels

Findings on the release 3.0 plan
--------------------------------

These rows were read from the plan of release 3.0 (the wide-macro
derivative FRC-W), the macros' LEF and Liberty views, release 2.1's
records and the flow's files, before the derivative's first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - K1
     - The plan compared the derivative, closed at 1.0 ns, with release
       2.1, whose layout is closed at 909 ps and only read at 1.0 ns
       (+112.3 ps). The census prices the 909 ps target at about 2,173
       placed cells over release 1.2, so the table would credit the wide
       macros with some 2,000 cells, their power and about 85 ps of slack
       that come from the lower target.
     - high
     - The baseline is release 2.1's RTL, floorplan and flow closed at
       1,000 ps in a build folder of its own (``make base1000-gds``, not a
       release), and the comparison reads census rows, slack, wirelength,
       IR and the standard cells' power from both at one commit
       (``make compare-builds``).
     - the baseline's and the derivative's figures side by side in one
       record (run 36)
   * - K2
     - Two data pairs with 30.4 um channels and the four parity macros as
       two pairs make a north row of 239.2 um against about 207 um west of
       the keep-out.
     - medium
     - The arrangement was chosen by trial global routes: pins leaving
       over the macros (channels 12.6 um, parity pairs in the row), the
       parity pairs in a south row, the read registers in the channels and
       the data macros turned. The floorplan derives the row from the pins
       and stops before placement when it reaches the keep-out.
     - the floorplan stopping on a row with 14.9 um channels (``make
       w256-floorplan-bad``); overflow, congestion pictures, timing and
       read-net slews of all four trials (run 33)
   * - K3
     - Set-up, floorplan, power grid, kit tightening and the floorplan
       check name the old macros and the 20-macro rows, and every stage's
       stamp covers the set-up script, so one edit re-runs release 2.1's
       flow and release 2.2's ECO, whose spare map and frozen check assume
       release 2.1's DEF. The plan also named only the RTL patch and bench,
       while ``frc_eco2``'s design file uses the patched model and
       interface too.
     - medium
     - The derivative's set-up, synthesis script, floorplan, grid and
       floorplan check are files of its own, chosen by make variables whose
       defaults keep the released files. The lines that release 2.1's flow
       reads and that changed each give their reason in their commit. The
       design file takes all of ``frc_eco2``'s patched copies with the
       wrapper exchanged.
     - a rebuild of ``frc`` and ``frc_eco2`` from the head: final.def and
       final.v byte for byte release 2.2's, no GDS layer differing, the
       frozen check passing (run 32); repeated by release 3.0's clean
       checkout run, with every GDS layer equal to run 31's (run 38)
   * - K4
     - The plan said the workload power would fall by about 30 mW.
       Sign-off's power figure includes the limit file's macro additions,
       so with 24 mW a 256x256 the macro share stays about the same and the
       drop is under 1 mW; only a missing addition would give a large drop,
       and IR would then be read on an eighth of the hot spot's power.
     - medium
     - The sentence is gone, the locked limits add 21.2 mW a 256x256 and
       0.3 mW a 256x32, and the comparison uses the standard cells' share.
     - sign-off's per-instance power list of the IR run read before its
       result: 24.3 mW each 256x256 and 3.15 mW each 256x32
       (``make w256-macro-power``, seen failing when 6 mW is assumed;
       runs 34 and 38)
   * - K5
     - With the read register at the foot of the channel, rd_out[0] of an
       R180 or MX data macro is about 95 um away; on M3 that is about
       61 ps of slew against 60 ps, and repair would fill the channel with
       buffers.
     - low
     - The read nets leave over the macros on M5 to M7; holding the read
       registers in the channel was tried and lost (it took the place in
       front of the write pins).
     - every read net's slew on the global routes of each trial, worst
       22.7 ps in the chosen one (``make w256-read-nets``, run 33); sign-off
       electrical on the routed derivative (runs 34 and 38)

Findings on the egress scheduler and the reset constraints
----------------------------------------------------------

These rows were found in the released design after release 3.0, from
sequences traced through the scheduler's RTL and from the constraints,
and each was mended in the RTL or the constraints and laid out again at
both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - L1
     - The context on the egress took no part in arbitration until its
       packet had ended. A complete next packet of that context lost to
       another context's packet still arriving, which then held the egress
       at its arrival rate; one context alone lost one cycle after every
       packet and two after a three-beat one (121 of 122 egress cycles
       for 1080p lines).
     - high
     - The current context competes while its packet ends, with a second
       complete packet or words beyond its last one, and continues from
       the read holding point, also after a three-beat packet.
     - bench run ``egress_turn`` at 6, 8, 10 and 12 contexts, failing on
       release 2.2's RTL (run 40)
   * - L2
     - A registered winner held behind a full write queue was excluded
       from the next arbitration, so the winner register alternated and a
       complete context next in turn was passed over for a whole round.
     - medium
     - The exclusion of the registered winner also needs no stall.
     - bench run ``stall_turn`` at 6, 8, 10 and 12 contexts, failing on
       release 2.2's RTL (run 40)
   * - L3
     - rst_n was bounded by one period with clock latency ignored and no
       hold, so no check held the accept edge that the interface states.
       The first stage sees clk about 290 ps after the clk pin at SS.
     - medium
     - rst_n is timed from the ports' reference: recovery at the first
       stage from a release 100 ps before an edge, removal from one 100 ps
       after it, and two periods to the second stage, whose first edge
       after a release takes a 1 either way. A release at the edge itself
       cannot be held off at SS within the 30 and 10 ps uncertainties and
       the derates (removal would miss by about 80 ps), so the interface
       says that a release within 100 ps of an edge may be taken one edge
       early, and the ISP presents no credit before edge 4.
     - sign-off recovery and removal at every corner; ``make
       check-reset-release`` and its failing case; the proof
       ``first_stage_held`` and its failing mutant (run 40)
   * - L4
     - The context on the egress needed two credits beyond MAX_PACKET to
       take part, taken a cycle late. After a one-beat packet that left it
       MAX_PACKET or MAX_PACKET + 1 credits, its complete line lost to an
       arriving line of another context, which then held the egress at its
       arrival rate.
     - high
     - The current context takes part without a credit flag, and a second
       winner without it is registered. As the packet ends, its credits
       for the next packet are checked with the words read ahead counted,
       and the second winner starts when they fall short.
     - bench run ``credit_turn`` at 6, 8, 10 and 12 contexts and on FRC-W,
       failing on the RTL of commit 4005be4 (run 41)
   * - L5
     - A pending early end of a later packet kept the context on the
       egress out of arbitration, so an arriving line of another context
       went ahead of its complete packets.
     - medium
     - No packet enters behind an early end, so the current packet is the
       early-ended one only when no second packet is complete. Only then
       is the context left out.
     - bench run ``early_turn`` (run 41)
   * - L6
     - A three-beat packet that followed a kept read-ahead was followed
       by an idle cycle, because the win registered in the continuation's
       cycle was not trusted for the packet after it.
     - medium
     - That packet follows on when it is complete itself, or when no
       complete packet waits elsewhere.
     - bench run ``follow_on``, every run of three lengths from 1 to 7
       beats (run 41)
   * - L7
     - An early-ended packet ended only when the egress had sent its
       recorded word, so the next packet came four idle cycles later.
     - low
     - The early-ended packet ends when its recorded word, the last word
       of its context, is read, or once nothing is left to read after a
       continuation (one idle cycle).
     - bench runs ``early_turn``, whose gap check failed at four idle
       cycles, and ``early_follow``, 84 of whose 100 cases failed on the
       RTL of commit 4005be4 (run 41)
   * - L8
     - The current context did not count a packet completed or a word
       written in the cycle of the arbitration, and a four-beat packet's
       length came back only with its last read. A line of that context
       arriving behind a four-beat line, or completing as a long line
       ended, followed one idle cycle late.
     - low
     - The current context counts both, as the other contexts do, and the
       four-beat packet's last read lets the words behind it take part.
     - bench run ``early_follow``, cut-through cases (run 41)
   * - L9
     - A context whose short packet lost the round-robin turn as it ended
       had its words read ahead given back, but its credit flag was taken
       from the cycle before, without those credits and with one credit
       held back for the egress. When the packet that took the turn was a
       single early-ended word, the arbitration after it left the context
       out, and an arriving line of another context went ahead of its
       complete line with MAX_PACKET or MAX_PACKET + 1 credits.
     - high
     - Each context's credit flag is registered from its credits after
       that cycle's reads and given-back credits, so it is exact in the
       next arbitration.
     - bench run ``lost_turn`` at 6, 8, 10 and 12 contexts and on FRC-W,
       failing on the RTL of commit 836ee33 (run 42)
   * - L10
     - A line that followed its context's one-beat frame start, with its
       last egress credit sampled 6 edges after the frame start and its
       header leaving after edge t+3, idled one cycle after the header.
       Its pixel word was visible and both of its credits were counted,
       but the pixel's read tested only the credit counter, which takes
       the credit in the port register a cycle later.
     - low
     - The current packet's next read and its closing beat also count the
       credit held in the port register, as the counter does in that
       cycle.
     - bench run ``credits`` at 6 and 12 contexts and on FRC-W, failing
       on the RTL of commit 4eb6d79 (run 44)
