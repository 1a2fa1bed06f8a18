# FRC: frame-rate arbiter with banked spill buffers

FRC sits between the camera ingress of an ADAS processor and one image
signal processor (ISP). Up to six sensor contexts share one 256-bit
AXI4-Stream with byte parity and credit flow control. A token bucket per
context, refilled from a 100 MHz time base, decides for every frame whether
it passes, is decimated by 2:1 binning or is skipped, and the admitted words
are spilled into per-context rings held in four banks of SRAM (20 macros)
before they leave on an egress stream of the same format. The block is built
on ASAP7 for 1.0 GHz at the slow corner, for automotive grade with a 4%
aging derate. The chip carries two instances.

![Final layout](runs/frc_layout.png)

The specification is in doc/: the design plan (doc/plan.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst) and the
integration notes (doc/integration.rst).

## Targets and results

Figures are from run 09, a `make signoff` from a clean checkout of commit
1cf0332 with an empty build folder, which gave SIGNOFF PASS. Rows marked
"own" come from the project's scripts on that same layout. Run 10 ran
sign-off's bench, coverage, mutant and gate-level checks again on the
later bench of commit e451d53, which answers more mutant draws, and all
passed. Run records are in runs/.

| target (specification) | limit | measured | by |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 4% aging on top of 5% OCV | 1.0 ns | setup +32.9 ps | sign-off slack, func SS |
| hold, fresh silicon, both corners | 0 ps | +11.9 ps (FF) | sign-off slack |
| scan shift at 100 MHz, 16 chains | 10 ns | setup +6,926 ps, hold +11.9 ps; 9,197 bits shifted through all chains | sign-off slack; own scan shift simulation |
| uncertainty setup / hold | 30 / 10 ps | as set | sign-off sdc |
| ingress input / credit output budget | 400 / 450 ps | met | sign-off slack, sdc |
| egress output budget | 500 ps | met | sign-off slack, sdc |
| clock skew over every sink of clk, macros included | 80 ps | 64.2 ps (SS) | own clock check |
| insertion delay at SS | 350 ps | 305.2 ps | own clock check |
| clock slew at every tree pin, every corner and mode | 40 ps | 35.7 ps | own clock check |
| data slew | 60 ps | no miss | sign-off electrical |
| clock trunk on M6 and M7 | 95% | 99.48% | own trunk check |
| SLVT share | 28% | 9.18% | own cell check |
| starting utilization | 52% | 48.0% (57.6% final) | floorplan log (open) |
| outline, wider than tall | 1.6:1 | core 239.76 x 149.85 um | floorplan |
| keep-out 25 x 25 um at the northeast corner | no cells, no routing below M5 | held, and the abstract is open there below M5 | own floorplan and hand-off checks |
| signal / supply layers | M1-M7 / M8-M9 | M2-M7 / M9 pins | sign-off routing |
| static IR drop per rail | 3% | 1.70% | sign-off ir (an estimate: SRAM power from Liberty and the limits' additions) |
| throughput, ingress / egress | 1,000 per 1,000 cycles | 1,000 / 1,000 | bench workload |
| cut-through into an empty ring | 10 cycles | 8 | bench cut_through |
| placed cells | about 48,000 | 55,991 | sign-off placement (open) |
| power on the workload, TT | none | 132.4 mW (109.5 in the macros) | sign-off power, an estimate |
| line / branch coverage | 90% | 99.0% / 98.0% (run 09), 99.7% / 99.3% (run 10) | sign-off coverage |
| mutants, all / control | 85% / 70% | 96.7% / 100% (runs 09 and 10) | sign-off mutants |

## What is closed and what is open

The block is **signed off**. Run 09 rebuilt everything from a clean
checkout of commit 1cf0332 with `make signoff`: the whole sign-off gave
**SIGNOFF PASS** (28 checks passed, none failed), and every script of the
project's own passed (scan shift, four-state check, clock slew, skew and
insertion, trunk share, SLVT share, floorplan and scan targets, hand-off
views). Later commits leave the RTL, the constraints and the flow as they
were. They add checks to the testbench (run 10, whose bench, coverage,
mutant and gate-level checks passed on commit e451d53), size the reset
run's time budget by the context count, add the mutant proofs, and change
documents, the interface among them (test-mode entry and reads behind a
full write queue). CI (`.ci/run`) passed on commit 5c37663 in 651 s.

Open items, each in signoff/pending with its figure:

- The specification's limits file sets a cell limit twice the plan
  (`limit_cells`). It is kept as given.
- The block places 55,991 cells against the plan's about 48,000
  (`placed_cells`), 17% over. Six contexts, the fewest accepted, come
  nearest. Run 08 took out two buffering passes that had brought the count
  to 68,883, and what is left is mostly buffering for the 60 ps transition
  limit and hold buffers.
- The floorplan starts at 48.0% utilization against 52%
  (`utilization_start`), because the macro rows and the keep-out set the
  core width.

Known weaknesses, found by probes or reasoning and not covered by a check:

- The SRAM views are typical only, so paths through the macros, and power
  and IR drop, are estimates.
- The block's M5 to M9 power straps cross the northeast keep-out, which the
  specification allows (it bars cells and routing below M5). The chip's
  monitor must be wired below M5 there. The abstract is open over the
  keep-out below M5 and obstructed above.
- The three hand-off SPEF files hold one extraction, because the platform
  has a single set of extraction rules.
- The block is built at six contexts. The bench ran at every count from 6
  to 12 on copies of the RTL, and at 8 and more contexts the workload
  (12), banks and long-frame runs (8 to 12) miss. A read can wait behind a
  full write queue for up to about N-2 cycles, longer than the bench's idle
  allowance, which the plan and the interface now state but the bench does
  not yet take (tb/README.rst, Other sizes). Both protocol models run at two
  contexts, and the message model shows that every state drains once the
  sender stops starting packets, but not that a context makes progress
  while the other keeps sending.
- The bench's random complete-first check leaves out a context that sent
  within the last 24 edges. A directed check in the banks run covers every
  context as the slow one, but only in that arrangement.
- On contexts 0 to 4 the status counters are driven past 2^15 but not
  through their 16-bit wrap.
- A beat carrying tlast that is dropped in a binned line while half a pair
  is held is not tested. A trial gave the egress words that the interface
  states, but the bench's model books that pair's credits and BEATS_MERGED
  differently from the design and was not reworked in time. One mutant of
  the third draw survives for this reason.
- Mutants: sign-off's own draw leaves one survivor, the reset value of the
  ingress port_last register, which `make proofs` shows equivalent at every
  port. Two review draws (seeds 2 and 3, run 10) leave three more. One
  removes the reset of the time-base reset synchronizer's second stage,
  which the interface's tolerance of up to three lost ticks admits. One
  removes the reset of the ingress frame-start register, which
  `make proofs` shows equivalent under the interface's reset rules. The
  third is the untested case above. Both proofs are k-induction proofs of
  single modules, and how they compose is argued in tb/proofs/README.rst
  rather than proved.
- The full-queue trials of the banks run make a full write-holding queue
  very likely but cannot show from the ports that it filled (run 10).
- Sign-off's DRC runs on 80 of the die's 400 windows a draw. Four more
  draws (seeds 2 to 5) passed on the same GDS (run 08), which still need
  not cover every window.

## Building and checking

The project needs the sign-off command `signoff`, which judges the block,
and the team's four tools for synthesis, place and route, simulation and
equivalence, listed with their versions and steps in tools/README.rst. The
ASAP7 platform is taken from the installed flow (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off run on the placed layout, and the floorplan check |
| `make gds` | RTL to GDS, every stage saved in build/frc/ |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/frc.toml` whole, then the scan shift simulation, the four-state check, the clock, trunk and cell checks, the floorplan check and the hand-off views |
| `make handoff` | GDS, LEF abstract opened over the keep-out, Liberty at SS (aged), TT and FF in functional and in shift mode, netlist, SPEF and SDC by mode in build/handoff/ |
| `make bench`, `make xcheck` | the testbench's twelve runs and its two long runs, and the four-state check after reset |
| `make model`, `make model-fault`, `make model-test` | the two protocol models (outside CI), the message model's drain check on a planted fault, and the reference model's self-test |
| `make proofs` | the equivalence proofs of mutants that sign-off leaves undecided (outside CI) |

build/ is meant to be a link to a cache folder, and every result is rebuilt
from committed files. Stages rerun when the content of their inputs changes.
