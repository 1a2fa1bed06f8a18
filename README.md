# FRC: frame-rate arbiter with banked spill buffers

FRC sits between the camera ingress of an ADAS processor and one image
signal processor (ISP). Up to six sensor contexts share one 256-bit
AXI4-Stream with byte parity and credit flow control. A token bucket per
context, refilled from a 100 MHz time base, decides for every frame whether
it passes, is decimated by 2:1 binning or is skipped, and the admitted words
are spilled into per-context rings held in four banks of SRAM (20 macros)
before they leave on an egress stream of the same format. The block is built
on ASAP7 at the slow corner for automotive grade with a 4% aging derate,
and one layout serves two speed grades: 1.1 GHz and 1.0 GHz. The chip
carries two instances.

![Final layout](runs/frc_layout.png)

The specification is in doc/: the design plan (doc/plan.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst) and the
integration notes (doc/integration.rst). The congestion of the final global
routes is drawn in runs/frc_congestion.png.

**Release 2.0** closes the block at 1.1 GHz as a new implementation from
release 1.2's RTL, on the same process, library, metal stack, aging rules
and outline bound. The release run's record (runs/r24_release_2_0.rst)
names its commit and gives its figures at both grades.

**Release 1.2** is commit 0ead738. A clean checkout of it ran `make
signoff` (run 20, runs/r20_release_1_2.rst): it rebuilt release 1.1's
layout byte for byte as run 18's, and the ECO's byte for byte as run 19's,
every step passed, and CI (`.ci/run`, empty HOME) passed on it in 933 s.
Commits after it change only README files and run records. It changes
one register behaviour: PARITY_ERRORS and BAD_BEATS now stop at
0xFFFF instead of wrapping (FRC interface, Registers). The change is an ECO
on release 1.1's routed layout: rtl/, tb/ and model/ stay at release 1.1,
eco/ holds the patches that make applies to copies, and the ECO level has
its own sign-off configuration, signoff/frc_eco1.toml. It was meant to be
metal-only on the spare cells, but the spares could not carry it (run 19),
so it adds 66 cells in filler sites, with every release 1.1 cell in its
place, and respins the masks up to M4 (mask list below). That miss is the
one open item.

**Release 1.1** is commit 1ce15de. It keeps the RTL, synthesized netlist
and outline of release 1.0 and removes repair buffering at its causes:
47,611 placed cells against 55,634, with spare cells and decaps in the base
layers. A clean checkout of it ran `make signoff` with sign-off's release
bars and gave SIGNOFF PASS with 29 checks, record included, and every own
check passed (run 18, runs/r18_release_1_1.rst). `make` in this checkout
still builds release 1.1's layout.

**Release 1.0** is commit 9e8657f, which run 14 built and released from a
clean checkout (runs/r14_release_1_0.rst). It was not rebuilt since.

## Targets and results

Figures of release 1.2 are from run 19, sign-off of the ECO level
(`signoff run signoff/frc_eco1.toml`, which wrote its rows of
runs/signoff.csv) and the project's own scripts on the ECO layout. Run 20,
the clean checkout of release commit 0ead738, rebuilt the same layout and
gave the same figures, its record check included. Release 1.1's come from
runs 17 and 18. Rows marked "own" come from the project's scripts.

| target (specification) | limit | release 1.2 (runs 19, 20) | by | release 1.1 |
|---|---|---|---|---|
| core clock at SS 0.63 V 100 C, 4% aging on top of 5% OCV | 1.0 ns | setup +27.6 ps; the saturating counters +178.6 ps or more | sign-off slack, func SS; own timing by counter (run 19) | +27.6 ps; counters +205.8 ps or more |
| hold, fresh silicon, both corners | 0 ps | +13.8 ps (FF) | sign-off slack | +13.8 ps |
| scan shift at 100 MHz, 16 chains | 10 ns | setup +6,886 ps, hold +13.8 ps; 9,193 bits shifted through all chains | sign-off slack; own scan shift simulation | same |
| uncertainty setup / hold | 30 / 10 ps | as set | sign-off sdc | as set |
| ingress, egress and credit budgets | 400 / 450 / 500 ps | met | sign-off slack, sdc | met |
| clock skew over every sink of clk, macros included | 80 ps | 51.3 ps (SS) | own clock check | 51.3 ps |
| insertion delay at SS | 350 ps | 307.9 ps | own clock check | 307.9 ps |
| clock slew at every tree pin, every corner and mode | 40 ps | 39.2 ps | own clock check | 39.2 ps |
| data slew | 60 ps | no miss, worst 56.5 ps | sign-off electrical | same |
| clock trunk on M6 and M7 | 95% | 99.32% | own trunk check | 99.32% |
| SLVT share | 28% | 9.53% | own cell check | 9.54% |
| starting utilization, outline, die area | 52%, 1.6:1, 34,400 um2 | release 1.1's floorplan: 52.06%, 232.85 x 145.53 um, 33,886 um2 | own floorplan check; sign-off goals | same |
| keep-out 25 x 25 um at the northeast corner | no cells, no routing below M5 | held | own floorplan and hand-off checks | held |
| static IR drop per rail | 3% | 1.61% | sign-off ir (an estimate) | 1.61% |
| throughput, idle after synchronized markers, cut-through | 1,000 per 1,000 cycles; independent of N; 10 cycles | 1,000 / 1,000; 2 cycles; 8 | bench (patched) | same |
| error counts saturate, other counters wrap | FRC interface, Registers | every saturating counter through 0xFFFE, 0xFFFF and two more events, reset at saturation, wrap kept | bench `+test=counters` on RTL and on both netlists | release 1.1 wraps |
| placed cells, spares, decaps, fillers and taps apart | about 48,000 | 47,677 | sign-off placed_cells less the 396 spares | 47,611 |
| cell area | none | 7,541 um2 | sign-off figures | 7,535 um2 |
| power on the workload, TT | none | 132.4 mW (109.5 in the macros) | sign-off power, an estimate | 132.4 mW |
| cells added, removed, moved; nets rerouted | metal-only (release 1.2 plan) | 66 added in filler sites, 0 removed, 0 moved; 184 nets | sign-off frozen | -- |
| line / branch coverage | 90% | 99.7% / 99.3% | sign-off coverage | same |
| mutants, all / control | 85% / 70% | 96.7% / 100% (93.3% / 100% by the design's own bench) | sign-off mutants | same |

The masks that release 1.2 respins, from a layer-by-layer comparison of
the two GDS files (`make eco-masks`, run 19): the base layers (well, fin,
Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT, SLVT, LVT,
BOUNDARY), and M1, V1, M2, V2, M3, V3 and M4. V4 and M5 to M9 with their
vias, the clock trunk and the supply grid are unchanged.

## What is closed and what is open

Release 1.1's level, `signoff/frc.toml`, is **signed off**: run 20 gave
**SIGNOFF PASS** with the release bars (29 checks, record included) and
every own script passed, as in runs 17 and 18.

Release 1.2's level, `signoff/frc_eco1.toml`, gives **SIGNOFF OPEN** (runs
19 and 20): every check passes but one item of [frozen], base_layers, since the
change adds 66 cells where release 1.2 was to be metal-only. That miss
stands in signoff/pending with its reason, so the ECO level is **not
signed off**, and its sign-off runs without the release bars, which allow
nothing open. Everything else of the ECO holds: ports, pins, pin order,
outline, placement and clock tree unchanged; M5 to M9 and their vias
unchanged; equivalence with the patched RTL resynthesized; the patched
bench at RTL and on both netlists; and every own script on the ECO layout
(scan shift through all 16 chains, four-state check on the ECO netlist,
clock slew, skew and insertion, trunk share, SLVT share, floorplan, hand-off
views). Before wiring, the edited netlist was proved against the patched
RTL from the core reset (`make eco-equivalence`), and a routing check holds
every net but the 184 changed ones to release 1.1's wiring byte for byte
(`make eco-wiring`).

Why the spares did not serve (run 19): the nets that the all-ones term
must tap, the carries and the outputs of bits 14 and 15, already drive four
to six pins on x1 and x2 cells, and 8 of 18 were over the 60 ps load at
the 8 to 15 um to the nearest spare group. The carries also ripple through
OR2 gates and arrive at up to 954 ps at SS, so an event gated by them missed
setup by up to 256 ps on a routed trial. A term read from the 16 QN outputs
needs 15 two-input gates a counter, more than the groups in reach hold.

The second open row in signoff/pending is an early-run item of the ECO
level in CI, whose synthesized netlist has no scan chains yet.

Release 1.1 changes the flow only. A census of release 1.0 (run 15) found
that 20,301 of its 55,634 placed cells were repair buffers, and why; each
cause got a change, judged at global route (run 16):

- Drivers that break the 60 ps limit once placed, mostly x1 scan flops, take
  a larger size of their own cell ahead of placement repair, where repair
  used to put a buffer behind each of them.
- Hold repair uses one HB4xp67 delay cell in place of a chain of small
  buffers, and repairs the limits after it.
- The scan chains are ordered by leaf clock net once the tree stands, which
  took the hold cells on scan links from 2,488 to 566.
- Setup repair behind the tree sizes cells and swaps pins and threshold
  flavours but adds no buffers, and repair aims at 20 ps of setup, the ECO
  at 12 ps of hold and 5% inside the transition limit.
- SDFHx4 is barred, which holds the workload power under release 1.0's.
- 396 spare cells (gates, muxes and scan flops of every flavour the design
  uses) and about 80 pF of decaps are in the base layers, counted apart.
  The design plan describes how a metal-only fix uses them (FRC design
  plan, Spare cells and decaps).

Earlier, the floorplan was redrawn at 52% (run 12), each context's ring
stripe starts on its own bank (review F2), and BEATS_MERGED no longer counts
a held half that a dropped tlast writes out (review F3). Both RTL changes
carry their failing figure in their commit message.

The placed cell count that stood open in release 1.0 is met, and six
contexts remain the count nearest the plan's 48,000: the same flow at eight
places 52,542 cells on a larger die than the die-area goal allows (run 16,
FRC design plan, Sizing).

Known weaknesses, found by probes or reasoning and not covered by a check:

- The SRAM views are typical only, so paths through the macros, and power
  and IR drop, are estimates.
- The clock slew closes with 0.8 ps to spare (39.2 ps at the input of a
  clock-gate driver on the east half of the trunk), 0.4 ps more than
  release 1.0's 38.8 ps. A trunk rule of three times the width gained
  0.2 ps (run 16).
- The decaps have no Liberty view, so their leakage is not in the power
  figure, and their 80 pF rests on a count of device pairs at the input
  capacitance of INVx1, not on a characterized value.
- The spare cells did not serve release 1.2 (above). All 396 remain, but a
  fix that taps loaded register outputs or needs wide gates will miss them
  in the same way.
- Release 1.2's proof before wiring holds from the core reset only, which
  claims less than release 1.1's proof with free registers; that job ended
  undecided on routed netlists. A planted fault (the BAD_BEATS gate held
  shut) was rejected as undecided within three minutes
  (`make eco-equivalence-bad`), not with a counterexample. Sign-off's
  equivalence and rtl checks of the ECO layout compare register by
  register.
- The ECO's drive estimate lumps the wire, which read up to 83 ps where a
  60 um route ended (run 19). New routes past 20 um are therefore held to
  60% of their driver's load; sign-off's electrical check found no miss.
- The patched counters run takes contexts 0 to 4 only through their
  error count's saturation; their six other counters pass 2^15 only in
  release 1.1's bench, on the same counter RTL.
- The flow's own extraction and sign-off's read some nets' slew a few
  percent apart, either way (run 16). The ECO aims 5% inside the 60 ps
  limit and repeats up to three rounds while a limit is broken, which
  settled in two on this layout. A layout that did not settle would only
  show at sign-off's electrical check.
- The block's M5 to M9 power straps cross the northeast keep-out, which the
  specification allows (it bars cells and routing below M5). The chip's
  monitor must be wired below M5 there. The abstract is open over the
  keep-out below M5 and obstructed above.
- The three hand-off SPEF files hold one extraction, because the platform
  has a single set of extraction rules, and the SS Liberty view is fresh SS
  cells with the 9% late derate, since the kit has no aged libraries.
- The bank offset by context spreads contexts whose ring indices agree.
  Rings at other offsets can still put up to N writes into one bank in a
  row, and a read then waits up to about N-2 cycles, as the interface
  states. The write queue trials of `test=banks` reach 11 idle cycles at
  N = 12, within the bench's allowance (run 11).
- That a write queue actually filled rests on the idle cycles seen at the
  ports, not on a direct observation.
- Both protocol models run at two contexts, and the message model shows
  that every state drains once the sender stops starting packets, but not
  that a context makes progress while the other keeps sending.
- The bench's random complete-first check leaves out a context that sent
  within the last 24 edges. A directed check in the banks run covers every
  context as the slow one, but only in that arrangement.
- In release 1.1's bench, the status counters of contexts 0 to 4 are driven past 2^15 but not
  through their 16-bit wrap.
- Mutants: sign-off's own draw leaves one survivor, the reset value of the
  ingress port_last register, which `make proofs` shows equivalent at every
  port. At a release, where the extra bench runs do not count, a second
  survivor is an inverted bit in the saturation test of a tracker line
  counter, which only the extra long-frame run reaches (run 14). The review
  draw of seed 3 is now caught whole (run 11). Of earlier
  review draws, one mutant removes the reset of the time-base reset
  synchronizer's second stage, which the interface's tolerance of up to
  three lost ticks admits, and one removes the reset of the ingress
  frame-start register, which `make proofs` shows equivalent under the
  interface's reset rules. Both proofs are k-induction proofs of single
  modules, and how they compose is argued in tb/proofs/README.rst rather
  than proved.
- Sign-off's DRC runs on a sample of the die's windows in each draw, so a
  draw need not cover every window.

## Building and checking

The project needs the sign-off command `signoff`, which judges the block,
and the team's four tools for synthesis, place and route, simulation and
equivalence, listed with their versions and steps in tools/README.rst. The
ASAP7 platform is taken from the installed flow (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: sign-off's lock, design, bench, coverage and mutant checks at 1.0 GHz and the lock, design and bench checks at 1.1 GHz, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off runs of both grades on the placed layout, and the floorplan check (which builds on through the chain order behind the clock tree) |
| `make gds` | RTL to GDS at 909 ps, every stage saved in build/frc/ |
| `make census` | the setup census behind the clock tree: every endpoint below +45 ps by path class, with a picture (run 22) |
| `make signoff` | rebuilds the layout, runs `signoff run signoff/frc_1100.toml` and `signoff run signoff/frc.toml` whole on it, and the own checks: scan shift through all chains, four-state checks on the RTL and the final netlist, clock slew, skew and insertion, trunk and SLVT shares, floorplan, spare reach, hand-off views at 1.1 GHz (build/handoff/) and at 1.0 GHz (build/handoff_1000/). `SIGNOFF_RECORD=--release` applies the release bars to frc. After a change that moves the figures, `make signoff-run SIGNOFF_RECORD=--record` and `make signoff-run-1100 SIGNOFF_1100_RECORD=--record` write each level's rows of runs/signoff.csv in a run of their own, to be committed before the release run |
| `make check-spares` | the nearest spare group that can hold a 16-bit all-ones detect for every status counter and bucket, failing past 10 um |
| `make handoff`, `make handoff-bad` | the hand-off views in build/handoff/ (GDS, LEF abstract opened over the keep-out, Liberty at SS aged, TT and FF in functional and shift mode, netlist, SPEF, SDC by mode, scan chain description, kit-tightening summary, trunk share), and the view check seen failing on seven bad views |
| `make bench`, `make bench-sizes`, `make xcheck` | the testbench's fifteen runs, the same at N = 6, 8, 10 and 12 on copies of the RTL, and the four-state check after reset |
| `make congestion`, `make picture` | the pictures of the global routes' congestion and of the final layout in runs/ |
| `python3 scripts/buffer_census.py --results build/frc` | the repair buffers and synthesis inverters of a layout by what they serve, with their drivers before repair (runs 15 and 16) |
| `make model`, `make model-fault`, `make model-test` | the two protocol models (outside CI), the message model's drain check on a planted fault, and the reference model's self-test |
| `make proofs` | the equivalence proofs of mutants that sign-off leaves undecided (outside CI) |

build/ is meant to be a link to a cache folder, and every result is rebuilt
from committed files. Stages rerun when the content of their inputs changes.
