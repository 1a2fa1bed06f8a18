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

Figures are from run 06 (the layout of the flow at commit 9f96d3a, signed
off whole at commit a79513a, six contexts), which run 07 reproduced from a
clean checkout of commit 0604a1a with SIGNOFF PASS. Rows marked "own" come from the
project's scripts on that same layout. Run records are in runs/.

| target (specification) | limit | measured | by |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 4% aging on top of 5% OCV | 1.0 ns | setup +26.4 ps | sign-off slack, func SS |
| hold, fresh silicon, both corners | 0 ps | +9.7 ps (FF) | sign-off slack |
| scan shift at 100 MHz, 16 chains | 10 ns | setup +6,960 ps, hold +9.7 ps; 9,197 bits shifted through all chains | sign-off slack; own scan shift simulation |
| uncertainty setup / hold | 30 / 10 ps | as set | sign-off sdc |
| ingress input / credit output budget | 400 / 450 ps | met | sign-off slack, sdc |
| egress output budget | 500 ps | met | sign-off slack, sdc |
| clock skew over every sink of clk, macros included | 80 ps | 65.6 ps (SS) | own clock check |
| insertion delay at SS | 350 ps | 303.7 ps | own clock check |
| clock slew at every tree pin, every corner and mode | 40 ps | 35.2 ps | own clock check |
| data slew | 60 ps | no miss | sign-off electrical |
| clock trunk on M6 and M7 | 95% | 99.38% | own trunk check |
| SLVT share | 28% | 7.32% | own cell check |
| starting utilization | 52% | 48.0% (58.5% final) | floorplan log (open) |
| outline, wider than tall | 1.6:1 | core 239.76 x 149.85 um | floorplan |
| keep-out 25 x 25 um at the northeast corner | no cells, no routing below M5 | held | own floorplan check |
| signal / supply layers | M1-M7 / M8-M9 | M2-M7 / M9 pins | sign-off routing |
| static IR drop per rail | 3% | 1.70% | sign-off ir (an estimate: SRAM power from Liberty and the limits' additions) |
| throughput, ingress / egress | 1,000 per 1,000 cycles | 1,000 / 1,000 | bench workload |
| cut-through into an empty ring | 10 cycles | 8 | bench cut_through |
| placed cells | about 48,000 | 68,883 | sign-off placement (open) |
| power on the workload, TT | none | 132.0 mW (109.5 in the macros) | sign-off power, an estimate |
| line / branch coverage | 90% | 99.0% / 97.3% | sign-off coverage |
| mutants, all / control | 85% / 70% | 90.0% / 95.0% | sign-off mutants |

## What is closed and what is open

The block is **signed off**. Run 07 rebuilt everything from a clean
checkout of commit 0604a1a with `make signoff`: the whole sign-off gave
**SIGNOFF PASS** (29 checks passed, none failed), and every script of the
project's own passed (scan shift, four-state check, clock slew, skew and
insertion, trunk share, SLVT share, floorplan and scan targets, hand-off
views). It reproduced run 06, whose figures the table gives. Later commits
change documents and a target's name only, and CI passed on the last.

Open items, each in signoff/pending with its figure:

- The specification's limits file sets a cell limit twice the plan
  (`limit_cells`). It is kept as given.
- The block places 68,883 cells against the plan's about 48,000
  (`placed_cells`). Six contexts, the fewest accepted, come nearest, and
  the excess is buffering for the 60 ps transition limit.
- The floorplan starts at 48.0% utilization against 52%
  (`utilization_start`), because the macro rows and the keep-out set the
  core width.

Known weaknesses, found by probes or reasoning and not covered by a check:

- The LEF abstract blocks every layer over the whole outline, the
  northeast keep-out included, and the block's M5 to M9 power straps cross
  the keep-out. The chip must cut the abstract back there before it routes
  in it (doc/integration.rst).
- The Liberty views are written in functional mode, so they hold no scan
  shift arcs.
- The SRAM views are typical only, so paths through the macros, and power
  and IR drop, are estimates.
- The bench ran at six and eight contexts only. The message model's
  liveness proof did not finish (it checks deadlock one step ahead), and
  both protocol models run at two contexts.
- The bench's complete-first check leaves out a context that sent within
  the last 24 edges, so the egress may start a slow line of another
  context right after one of that context's short packets while more of
  them wait.
- Three mutants survive: a reset value seen only in a cycle without a beat,
  a clock-mux fault seen only in test mode, and the saturation of the
  18-bit frame counter, which needs a frame of over 262,000 words.
- Sign-off's DRC ran on 80 of the die's 400 windows.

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
| `make handoff` | GDS, LEF, Liberty at SS (aged), TT and FF, netlist, SPEF and SDC by mode in build/handoff/ |
| `make bench`, `make xcheck` | the testbench's twelve runs, and the four-state check after reset |
| `make model`, `make model-test` | the two protocol models (outside CI) and the reference model's self-test |

build/ is meant to be a link to a cache folder, and every result is rebuilt
from committed files. Stages rerun when the content of their inputs changes.
