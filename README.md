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
carries two instances. A derivative, FRC-W, keeps the block's ports and
function with each bank's word in one 256x256 and one 256x32 macro (8
macros) on a layout of its own at 1.0 GHz, for a cost-down chip of the
same family.

![Final layout](runs/frc_layout.png)

The picture is the head's layout of the block (run 44), and FRC-W's is
drawn in runs/frc_w256_layout.png.

The specification is in doc/: the design plan (doc/plan.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst) and the
integration notes (doc/integration.rst). The congestion of the final global
routes (run 44) is drawn in runs/frc_congestion.png.

## The head after release 3.0

The head mends the egress scheduler's turns and times `rst_n` against clk,
on new layouts of the block and of FRC-W. The context on the egress
competes with its next packet while its current one ends, with the credits
that it holds and also while an early end of a later packet of its own is
pending, so a complete next packet of that context no longer loses to
another context's packet that is still arriving. A context whose short
packet has just lost the turn takes part in the next arbitration with the
credits given back. A packet of three or more beats costs no idle cycle,
and a winner that waits for a full write queue keeps its turn. `rst_n` is
checked for recovery and removal at the synchronizer's first stage from the
ports' reference, and a release within 100 ps of a rising edge of clk,
before or after it, may be taken at that edge, one edge before edge 1
(FRC interface, Egress, Egress credits and Resets; review rows L1 to L9).
The block carries release 2.2's parity alarm clear from synthesis, so
release 2.2's ECO (eco/, tools/eco.mk, signoff/frc_eco2*.toml) has left the
build and runs at commit 273fc52.

The current packet's next read and its closing beat count an egress credit
that is still in the credit port register, as the credit counter does in
that cycle, so a line right behind its context's one-beat packet no longer
idles one cycle after its header (FRC interface, Egress; review row L10).
The bench's credits run checks that case at its exact edges and 1,056 pairs
of packets around it. The interface gives t+6 as the edge from which a
credit counts for a header behind a one-beat packet with three idle cycles
between. The bench's core reset sweep also resets the block while a line's
closing beat is in the ingress (run 43).

Run 44 (runs/r44_egress_port_credit.rst) built both layouts again from the
committed files. `make signoff` with `--record` on commit 6947896 gave
**SIGNOFF PASS** at `frc_1100` and `frc` (28 passed each), and every block
step passed. FRC-W's first new netlist came out a core row taller, past its
die goal, so FRC-W's synthesis now keeps the best of four draws and its
clock-gate group drivers stand within 40 um of their feed buffer. FRC-W's
sign-off with `--record` and all its own steps then ran on commit 5422a95
and gave **SIGNOFF PASS** (28 passed), every step passing. The block's
layout at the head is byte for byte the one signed off. The head is not a
release; release 3.0 stays the release of record until a clean checkout of
the head passes with the release bars. CI passed on 87104c3, the head less run 44's record and these
documents, in 17 min 38 s (`.ci/run` on a clean clone with an empty HOME,
alone). The figures:

| target (specification) | limit | block at 1.1 GHz (frc_1100) | block at 1.0 GHz (frc) | FRC-W (frc_w256) | by |
|---|---|---|---|---|---|
| core clock at SS, 4% aging on top of 5% OCV | 0.909 / 1.0 ns | +10.8 ps on rst_n's recovery, +25.4 ps between registers | +10.8 ps on rst_n's recovery, +116.4 ps between registers | +3.5 ps on rst_n's recovery, +24.9 ps between registers | sign-off slack, func SS |
| rst_n removal from a release 100 ps after an edge | 0 ps | +14.8 ps (SS), +52.5 ps (FF) | same | +34.0 ps (SS), +60.7 ps (FF) | sign-off slack |
| hold, fresh silicon | 0 ps | +12.0 ps (FF) | same | +12.3 ps (FF), func and shift | sign-off slack |
| clock skew, insertion, slew at SS | 80, 350, 40 ps | 57.4, 317.4, 35.8 ps | same | 41.4, 300.2, 34.8 ps | own clock checks |
| clock trunk on M6 and M7, SLVT share | 95%, 28% | 99.24%, 15.05% | same | 99.51%, 11.78% | own trunk and cell checks |
| starting utilization, outline, die | 52%, 1.6:1, 34,400 um2 (FRC-W 34,300) | 51.95%, 234.58 x 146.61 um, 34,391 um2 | same | 52.02%, 234.14 x 146.34 um, 34,265 um2 | own floorplan check; sign-off goals |
| static IR drop per rail | 3% | 1.80% | 1.65% | 1.97% | sign-off ir, an estimate |
| power on the workload, TT | none | 145.4 mW | 132.8 mW | 132.7 mW | sign-off power, an estimate |
| throughput, cut-through | 1,000 per 1,000 cycles; 8 cycles | 1,000 / 1,000; 8 | same | same | sign-off bench |
| bench runs | every run | 12 of 12 at RTL, 24 of 24 at gate level; 23 of 23 by `make bench` | same | same; 23 of 23 by `make w256-bench` | sign-off bench and gatesim; own |
| line / branch coverage | 90% | 99.7% / 99.4% (own bench alone 99.7% / 98.5%) | same | same | sign-off coverage |
| mutants, all / control | 85% / 70% | 96.7% / 100% (own bench alone 86.7% / 100%) | same | same | sign-off mutants |
| scan shift, 16 chains | 10 ns | 9,219 bits, 0 mismatches | same | same | own scan shift simulation |
| placed cells | 96,000 | 51,774 | same | 53,740 | sign-off size and placement |

The binding setup path of both layouts is `rst_n`'s recovery at the first
synchronizer stage: the ports' reference is launched late and the first
stage captured early at SS, inside the 100 ps that the interface gives.
Between registers the block keeps +25.4 ps at 909 ps, on the binning
stage's ring write word, and FRC-W +24.9 ps (run 44).

## Releases

**Release 3.0** is commit 273fc52. It adds FRC-W, the wide-macro
derivative at 1.0 GHz, beside release 2.2, which stays the product of
record for the base block. A clean checkout of 273fc52 ran `make signoff`
with the release bars at all five levels (run 38,
runs/r38_release_3_0.rst, 211 min at eight threads): `frc_1100`, `frc`,
`frc_eco2_1100`, `frc_eco2` and `frc_w256` all gave **SIGNOFF PASS**, and
every own script passed. Release 2.2's final DEF and netlist came out byte
for byte run 31's and its GDS with no layer differing, and FRC-W's layout
is run 34's byte for byte. FRC-W carries release 2.2's function; the
patched bench passes on its RTL and both netlists, and cut-through stays
8 cycles. Runs 33, 34 and 36 record its floorplan trials, layout and
comparison with the block closed at 1.0 GHz. CI passed on 273fc52 in
15 min 28 s, and on dc19a53, which adds the records, in 11 min 42 s alone.

**Release 2.2** clears the parity alarm by a write. A config write to
PARITY_ERRORS (0x26) of any context takes `parity_error` low three edges
after its header is sampled, unless a mismatching egress beat sets it again
in that cycle; the counts stay (FRC interface, Clearing the parity alarm,
as patched in eco/interface.patch). It is an ECO on release 2.1's layout in
the metal and via layers alone, on the spare cells that release 2.0 placed:
no cell added, moved or resized, and five masks respin (M1, V1, M2, V2, M3).
Release 2.2 is commit a29d2db. A clean checkout of it ran `make signoff`
with the release bars at all four levels (run 31,
runs/r31_release_2_2.rst): `frc_1100`, `frc`, `frc_eco2_1100` and
`frc_eco2` all gave **SIGNOFF PASS**, the ECO levels with their frozen
check (base layers unchanged, no cell added or moved), and every own script
passed. CI passed on a29d2db in 24 min 8 s, while that run used eight
cores. Run 30 records how the ECO was built. After the release its views
were compared with release 2.1's entry by entry: only `parity_error`'s
clock-to-output arcs move, by 1.5 to 3.9 ps, and the LEF, ports and SDC are
equal (run 32, integration notes). The ECO bench of commit 273fc52 adds the writes to
0x26 that the ingress refuses (no credit, behind a pending early end, and
write-shaped pixel beats inside a packet), beyond release 2.2's bench;
release 2.2's unchanged design passes them at both grades on its RTL and
both netlists (run 35).

**Release 2.1** is commit 806d735: release 2.0's RTL, constraints, flow
and layout, byte for byte, signed off at both grades with the testbench
corrected for any clk period, which the lock now holds. A clean checkout of
it ran `make signoff SIGNOFF_RECORD=--release SIGNOFF_1100_RECORD=--release`
(run 29, runs/r29_release_2_1.rst): `frc_1100` and `frc` both gave
**SIGNOFF PASS** with the release bars (29 checks each, record included),
and every own script passed. Run 28 had written the record of both levels.
CI passed on 806d735 in 17 min 23 s.

**Release 2.0** is commit 935d9c7. It closes the block at 1.1 GHz as a new
implementation from release 1.2's RTL, on the same process, library, metal
stack, aging rules and outline bound, and the same layout is judged at
1.0 GHz too. A clean checkout of it ran `make signoff` (run 25,
runs/r25_release_2_0.rst): `frc` gave **SIGNOFF PASS** with the release
bars, and `frc_1100` gave **SIGNOFF OPEN** on the locked bench's reset run,
which could not run at 0.909 ns, and the coverage, mutant and gate-level
checks that stop on it.

| release | commit | what it is | lock it was checked against |
|---|---|---|---|
| 3.0 | 273fc52 | FRC-W, the wide-macro derivative at 1.0 GHz, on a layout of its own, beside release 2.2, which it rebuilds byte for byte | the specification's limits at 1.0 GHz with the macro power and outline of the new macros |
| 2.2 | a29d2db | the parity alarm cleared by a write; an ECO on release 2.1's layout on its spare cells, metal and vias only | the specification's limits at 1.0 and 1.1 GHz and the bench at any period, the ECO levels on their patched copies |
| 2.1 | 806d735 | release 2.0's layout, signed off at both grades with the bench corrected for any period | the specification's limits at 1.0 and 1.1 GHz and the bench at any period |
| 2.0 | 935d9c7 | the 1.1 GHz grade, new layout from release 1.2's RTL | the specification's limits at 1.0 and 1.1 GHz and the bench with the counters run |
| 1.2 | 0ead738 | PARITY_ERRORS and BAD_BEATS saturate; an ECO on release 1.1's layout (66 cells added) | the specification's limits and release 1.1's bench, the ECO level on its patched copy |
| 1.1 | 1ce15de | release 1.0's RTL and outline, repair buffering removed at its causes | the specification's limits and release 1.1's bench |
| 1.0 | 9e8657f | first release | the same limits and bench as 1.1 |

Every release is built from its own commit: clone the repository, check
out the commit, make build/ a link to an empty cache folder, and run `make
signoff SIGNOFF_RECORD=--release` (release 2.1 adds
`SIGNOFF_1100_RECORD=--release`, release 2.2 also `ECO_SIGNOFF_RECORD=--release
ECO_SIGNOFF_1100_RECORD=--release`, and release 3.0 also
`W256_SIGNOFF_RECORD=--release`; release 1.2 also builds its ECO level,
with `ECO_SIGNOFF_RECORD=--record`). Runs 14, 18 and 20 did this for
releases 1.0, 1.1 and 1.2, run 25 for release 2.0, runs 29 and 31 for
releases 2.1 and 2.2, and run 38 for release 3.0. The lock has moved
since each of them. For releases 1.0 to 1.2 its bench now carries the
counters run and it holds the 1.1 GHz limits, so sign-off's lock check
fails at those commits (tb/frc_tb.sv changed, signoff/frc_1100.limits.toml
missing; tried at 0ead738). For release 2.0 the bench is now the one
corrected for any period, and `signoff lock` at 935d9c7 fails on
tb/frc_tb.sv alone (tried). Their other checks were not run again, and
their limits files are today's, unchanged.

## Targets and results

Release 2.1's figures come from run 28, sign-off of both levels whole with
`--record` (`signoff run signoff/frc_1100.toml` and `signoff/frc.toml`,
which wrote their rows of runs/signoff.csv) on the layout of commit
7167113 (run 27), which is release 2.0's byte for byte. The own scripts'
figures are those of run 29 (and runs 24, 25 and 27) on that same layout. Release 1.2's
come from runs 19 and 20. Rows marked "own" come from the project's
scripts.

| target (specification) | limit | 2.1 at 1.1 GHz (frc_1100) | 2.1 at 1.0 GHz (frc) | by | release 1.2 (1.0 GHz) |
|---|---|---|---|---|---|
| core clock at SS 0.63 V 100 C, 4% aging on top of 5% OCV | 0.909 / 1.0 ns | setup +21.3 ps | setup +112.3 ps | sign-off slack, func SS | +27.6 ps |
| hold, fresh silicon, both corners | 0 ps | +13.2 ps (FF) | +13.2 ps | sign-off slack | +13.8 ps |
| scan shift at 100 MHz, 16 chains | 10 ns | setup +7,040 ps, hold +13.2 ps; 9,193 bits through all chains | same | sign-off slack; own scan shift simulation | +6,886 ps; 9,193 bits |
| uncertainty setup / hold | 30 / 10 ps | as set | as set | sign-off sdc | as set |
| ingress, egress and credit budgets | 400 / 450 / 500 ps | met | met | sign-off slack, sdc | met |
| clock skew over every sink of clk, macros included | 80 ps | 56.8 ps (SS) | same | own clock check | 51.3 ps |
| insertion delay at SS | 350 ps | 307.3 ps | same | own clock check | 307.9 ps |
| clock slew at every tree pin, every corner and mode | 40 ps | 36.8 ps | same | own clock check | 39.2 ps |
| data slew | 60 ps | no miss | no miss | sign-off electrical | no miss |
| clock trunk on M6 and M7 | 95% | 99.27% | same | own trunk check | 99.32% |
| SLVT share | 28% | 9.70% | same | own cell check | 9.53% |
| starting utilization, outline, die area | 52%, 1.6:1, 34,400 um2 | 52.10%, 233.28 x 145.80 um, 34,012 um2 | same | own floorplan check; sign-off goals | 52.06%, 232.85 x 145.53 um, 33,886 um2 |
| synthesized cell area at the floorplan | about 5% over release 1.1 | 4,654.5 um2, +1.4% | same | floorplan step | 4,589.7 um2 |
| keep-out 25 x 25 um at the northeast corner | no cells, no routing below M5 | held | held | own floorplan and hand-off checks | held |
| static IR drop per rail | 3% | 1.78% (macros at 6.6 and 3.3 mW) | 1.63% (6 and 3 mW) | sign-off ir (an estimate) | 1.61% |
| power on the workload, TT | none | 145.5 mW (119.8 in the macros) | 133.0 mW (109.5) | sign-off power, an estimate | 132.4 mW |
| throughput, idle after synchronized markers, cut-through | 1,000 per 1,000 cycles; independent of N; 8 cycles | 1,000 / 1,000; 2 cycles; 8 | same | bench | same |
| error counts saturate, other counters wrap | FRC interface, Registers | counters run passes | passes | bench `+test=counters` on RTL and both netlists | passes |
| bench runs | every run | 15 of 15 at RTL, 12 of 12 on both netlists | same | sign-off bench and gatesim | 15 of 15 |
| placed cells, spares, decaps, fillers and taps apart | about 48,000 | 49,850 | same | sign-off placed_cells less the 637 spares | 47,677 |
| cell area | none | 7,763 um2 | same | sign-off figures | 7,541 um2 |
| line / branch coverage | 90% | 99.7% / 99.3% (own bench alone 99.7% / 99.0%) | same | sign-off coverage | 99.7% / 99.3% |
| mutants, all / control | 85% / 70% | 96.7% / 100% (own bench alone 93.3% / 100%) | same | sign-off mutants | 96.7% / 100% |

Placed cells grew by 2,173 against release 1.2 (sign-off's count less
the spares). By cause, from the buffer census of both layouts
(`scripts/buffer_census.py`):

| origin of placed cells | release 1.1 | release 2.0 | change |
|---|---|---|---|
| synthesized cells left in the layout | 30,874 | 31,172 | +298 |
| logic rebuilt by setup repair | 27 | 1,201 | +1,174 |
| slew buffers (load_slew) | 13,558 | 12,840 | -718 |
| rebuffered paths (global route's setup repair) | 0 | 513 | +513 |
| hold cells | 2,530 | 3,217 | +687 |
| clock tree | 614 | 630 | +16 |
| port buffers | 1 | 270 | +269 |
| ties | 7 | 7 | 0 |

Synthesis at 909 ps gives 792 more cells (31,732 against 30,940), and setup
repair replaces more of them (540 synthesized cells are gone from the
layout, against 46). Setup repair at 909 ps builds about 1,200 cells of
new logic and, behind global routing, rebuffers 513 nets. The
faster paths it leaves need more hold cells, and the port buffers
(run 23) sit on 269 inputs where hold repair had put its own cells later.
Release 1.2 added 66 cells to release 1.1, so against it the growth is
2,173.

### Release 2.2 against release 2.1

Release 2.2's figures come from runs 30 and 31: sign-off of both ECO
levels (in parts with `--record` in run 30, whole with the release bars in
run 31), the ECO's own scripts (`make eco-report`, `eco-wiring`,
`eco-masks`, `eco-checks`) and sign-off's frozen check. At a release the
coverage and mutant bars bind on the design's own bench alone (99.7% /
99.0%, 93.3% / 100% at all four levels in run 31).

| target | limit | release 2.2 at 1.1 GHz (frc_eco2_1100) | release 2.2 at 1.0 GHz (frc_eco2) | release 2.1 | by |
|---|---|---|---|---|---|
| function | the interface as patched | the clear cases pass in the binning run on the RTL and both netlists | same | the binning run fails on its RTL | sign-off bench and gatesim; `make eco-bench-old` |
| setup, func SS | 0 ps | +21.3 ps; clear strobe +327.9 ps | +112.3 ps; clear strobe +418.9 ps | +21.3 ps and +112.3 ps | sign-off slack; own report |
| hold, FF | 0 ps | +13.2 ps | +13.2 ps | +13.2 ps | sign-off slack |
| data slew of the new and tapped nets | 60 ps | 51.3 ps worst (44.9 estimated) | same | 32.0 ps on the tapped decode | own report, sign-off electrical |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (11 nets rerouted) | same | -- | sign-off frozen |
| layers held (V3, M4 to M9, their vias, Pad) | unchanged | unchanged | same | -- | sign-off frozen |
| masks that respin | as few as the fix allows | M1, V1, M2, V2, M3 | same | -- | `make eco-masks` |
| spare reach, a whole detect within 10 um | every status counter and bucket | 49 of 49 | same | 49 of 49 | `make check-spares` on the ECO layout |
| clock slew, skew, insertion, trunk | 40 ps, 80 ps, 350 ps, 95% | 36.8 ps, 56.8 ps, 307.3 ps, 99.27% | same | same | own clock and trunk checks |
| coverage, mutants all / control | 90%; 85% / 70% | 99.7% / 99.3%; 96.7% / 100% (own bench alone 93.3%) | same | 99.7% / 99.3%; 96.7% / 100% | sign-off coverage, mutants |
| power on the workload, TT | none | 145.5 mW | 133.0 mW | 145.5 mW and 133.0 mW | sign-off power, an estimate |

The fix uses five spare cells of three groups: the BUFx4 of near12 and of
near4 carry `beat_config_write` east in hops of 30 and 38 um, and near14,
3 um from the alarm's next-state gate, gives its AOI211 (the write
inverted), one OR4 (the clear, low active, from the CSR's existing 0x26
decode) and its AND4 (alarm and not clear). The other 632 spares stay on
their tie nets. near14 keeps four OR4 and its NOR4, so every status counter
and bucket register still has a whole all-ones detect within 10 um.

### FRC-W

FRC-W's figures come from run 34, its whole sign-off run and the own
scripts on the layout that a clean clone of commit 824c6f4 rebuilds byte for
byte, and run 38, release 3.0's clean checkout of 273fc52, which rebuilt
that layout byte for byte and gave the same figures with the release bars;
its comparison is from run 36.
Its limits are signoff/frc_w256.limits.toml: the block's at 1.0 GHz with
24 mW per 256x256 and 3 mW per 256x32 for IR and a die within 34,300 um2.

| target (specification) | limit | FRC-W | by |
|---|---|---|---|
| core clock at SS, 4% aging on 5% OCV | 1.0 ns | setup +47.2 ps | sign-off slack, func SS (release bars, runs 34 and 38) |
| hold, fresh silicon | 0 ps | +13.9 ps func, +5.2 ps shift (FF; the scan_in[4] port path, +13.9 ps between registers) | sign-off slack |
| scan shift, 16 chains | 10 ns | +7,048 ps setup; 9,193 bits through all chains | sign-off slack; own scan shift simulation |
| clock skew, 8 macro clock pins among the sinks | 80 ps | 68.2 ps (SS) | own clock check |
| insertion delay at SS | 350 ps | 320.1 ps | own clock check |
| clock slew, every corner and mode | 40 ps | 37.5 ps | own clock check |
| data slew, read nets included | 60 ps | no miss; read nets 22.7 ps worst on the global routes | sign-off electrical; `make w256-read-nets` (run 33) |
| trunk on M6 and M7 | 95% | 99.41% | own trunk check |
| SLVT share | 28% | 8.67% | own cell check |
| starting utilization, outline, die | 52%, 1.6:1, 34,300 um2 | 52.09%, 232.42 x 145.26 um, 33,761 um2 | own floorplan check; sign-off goals |
| macro row west of the keep-out | derived from the pins | ends at 204.78 um, keep-out from 207.42 um | floorplan stage, own floorplan check |
| static IR drop per rail | 3% | 1.95%, with 24.3 mW in each 256x256 and 3.15 mW in each 256x32 | sign-off ir, an estimate; `make w256-macro-power` |
| power on the workload, TT | none | 132.2 mW (109.8 in the macros) | sign-off power, an estimate |
| throughput, cut-through | 1,000 per 1,000 cycles; 8 cycles | 1,000 / 1,000; 8 | sign-off bench |
| bench runs | every run | 16 of 16 items at RTL, 24 of 24 on both netlists, with the ECO bench of commit 273fc52 (run 38) | sign-off bench and gatesim |
| line / branch coverage | 90% | 99.7% / 99.3% (own bench alone 99.7% / 99.0%) | sign-off coverage |
| mutants, all / control | 85% / 70% | 96.7% / 100% (own bench alone 93.3% / 100%) | sign-off mutants |
| spare group within 10 um of every status counter and bucket | 10 um | 49 of 49 | `make w256-check-spares` |
| placed cells | 96,000 | 49,441 | sign-off size and placement |

Against release 2.1's RTL, floorplan and flow closed at 1.0 GHz in a
folder of its own (the baseline, run 36), FRC-W has 12 fewer macro
instances and a die 251 um2 (0.7%) smaller, setup 7.1 ps better and the
standard cells' power 0.67 mW (2.9%) lower. It pays with 35,490 um (7.9%)
more wire, mostly on M6 over the macros, 1,083 more slew buffers (659
fewer hold cells, 371 more placed cells in all), 14 ps more clock skew,
8.6 ps less hold in shift mode and a static IR drop of 1.95% against
1.62%, since each data macro's 24 mW sits in one instance. The macros'
power is the locked assumption on both sides (109.8 against 109.6 mW), so
it is no saving. Run 33 tried four arrangements of the macros before
detailed routing and records why the north row with the parity pairs
between the data pairs and pins leaving over the macros was chosen.

## What is closed and what is open

The head (commit 5422a95 and the notes and records after it) passes
sign-off at all three levels in run 44, with every own step passing,
including the bench's twenty-three runs, the rst_n release check and its
failing case, the clock checks and FRC-W's floorplan-bad case. The block's
levels were signed off on commit 6947896 and FRC-W's on 5422a95; the
changes between them touch FRC-W alone, and the block's layout is byte for
byte the same at both. It is not signed off as a release: no clean
checkout of it has run with the release bars yet. signoff/pending holds one
row of the project's own, `reset_release_early`: a release of `rst_n`
within 100 ps of a rising edge of clk, before or after it, may be taken at
that edge, one edge before edge 1, because removal from a release at the
edge itself misses by 88.9 ps (block) and 64.8 ps (FRC-W) at SS in run
44's own check; the interface and the integration notes state the accept
edge to within one edge and that the ISP presents no credit before edge 4.

Release 2.1 (commit 806d735) is **signed off** at both levels by run 29, a
clean checkout with the release bars: `signoff/frc_1100.toml` gave
**SIGNOFF PASS** (29 passed) with setup +21.3 ps at SS, hold +13.2 ps at
FF, 16 of 16 bench items, coverage 99.7% of lines and 99.3% of branches,
mutants 96.7% of all and 100% of control, and 24 of 24 gate-level items,
all at 909 ps. `signoff/frc.toml` gave **SIGNOFF PASS** (29 passed) with
release 2.0's figures, and every own script passed. signoff/pending was
empty then.

Release 2.2 (commit a29d2db) is **signed off** at all four levels by run
31, a clean checkout with the release bars: `frc_eco2_1100` and `frc_eco2`
gave **SIGNOFF PASS** (30 passed each, frozen and record included) beside
`frc_1100` and `frc` (29 each), and every own script passed, the ECO's
bench on release 2.1's RTL, model test, map check, wiring, masks, slew
report and own checks on the ECO layout among them. signoff/pending was
empty then. Since then its views have been compared with release 2.1's (run
32), and its unchanged design passes the ECO bench of 273fc52 with the refused
writes to 0x26 at both grades (run 35). CI, timed alone on a clean
checkout, took 22 min 49 s before it ran in lanes (run 32) and
14 min 40 s after, with FRC-W's checks added (run 37).

Release 3.0 (commit 273fc52) is **signed off** at all five levels by run
38, a clean checkout with the release bars: `frc_w256` gave **SIGNOFF
PASS** (29 passed, record included) beside `frc_1100`, `frc` (29 each),
`frc_eco2_1100` and `frc_eco2` (30 each, frozen included), and every own
script passed, FRC-W's macro power list, scan shift, four-state checks,
clock, trunk, cell share, floorplan, spare reach and views among them.
Release 2.2 came out byte for byte run 31's and its GDS with no layer
differing. No FRC-W target was missed, and signoff/pending was empty.

Sign-off records the bench figures of both grades in runs/signoff.csv, but
it does not record coverage or mutant figures there ("recorded": false in
its report), so those figures stand in this README and in run 28's record.
At 909 ps the mutant draw is the same 51 mutants as at 1.0 ns with the same
verdicts. Its one survivor is the reset value of the ingress port_last
register, which `make proofs` shows equivalent at every port. By the
design's own bench alone, which binds at a release, a second mutant
survives at both grades (93.3% of all): the context 3 tracker count's
all-ones detect, caught only by the extra long_frame run. Neither is new.
On the head's RTL (run 42) the draw is 31 mutants, of which one is proved
equivalent and one survives, the same port_last reset value; by the
design's own bench alone three more survive (86.7% of all, against the
release bar of 85%): the arbitration's `other_preferred` and
`next_complete` terms, caught only by the extra `early_follow` and
`egress_turn` runs, and the tracker's all-ones detect.

The census behind the tree at 909 ps (run 22) found no path class below
zero, so release 2.0 keeps release 1.2's RTL exactly, and the cut-through
stays 8 cycles (sign-off's bench_cut_through_cycles on both levels). Its
synthesized cell area at the floorplan is 4,654.5 um2, 1.4% above release
1.1's. The flow changes of release 2.0 are each in a run record: the aged
macro derate at SS (run 21), the constraints of the 1.1 GHz grade and the
clk-to-ref_clk bound (run 22), and the clock-gate drivers by the trunk line,
pads ahead of early macro buffers and a buffer behind every switching port
(run 23). The spare groups were rebuilt with 4-input gates, a BUFx4 and
spare flops beside every status counter and bucket (FRC design plan, Spare
cells and decaps), and `make check-spares` passes on the layout.

Release 1.2's one open item, that its ECO was not metal-only, stays with
release 1.2. Release 1.1 and earlier changes are described in their run
records (runs 12 to 18).

Known weaknesses, found by probes or reasoning and not covered by a check:

- At 0.909 ns a ref_clk edge can fall exactly on a falling edge of clk,
  first at edge 2,930 and then every 10,000 edges (10,000 periods of
  0.909 ns are 909 periods of ref_clk). The bench's one-edge tick
  prediction made there can then be one tick short, which can only fail a
  run. Under sign-off 11 of the 12 design-file runs pass edge 2,930 (all
  but cut_through, which ends at 2 us), and the counters run (795 us)
  passes about 88 such edges; every run passed (run 28). Whether a
  prediction fell on one of those edges was not traced. The bench's 0.12
  reset lead is 109.1 ps at 0.909 ns, 9 ps beyond the interface's 100 ps
  rule.
- The SRAM views are typical only, so paths through the macros, and power
  and IR drop, are estimates.
- The clock slew closes with 4.2 ps to spare on the block and 5.2 ps on
  FRC-W (35.8 and 34.8 ps at SS, run 44). FRC-W's clock-gate group drivers
  broke the limit (46.4 ps) on one layout until they were held within
  40 um of their feed buffer; the reach is a fixed setting, not derived.
- At 909 ps the block closes setup with 10.8 ps to spare, and FRC-W at
  1.0 GHz with 3.5 ps, on `rst_n`'s recovery at the synchronizer's first
  stage (run 44). The path is only the port, its buffer and the flop; the
  rest is the clock OCV between the ports' reference, launched late, and
  the first stage, captured early. Between registers the block has
  25.4 ps at 909 ps and FRC-W 24.9 ps at 1.0 GHz.
- FRC-W's clock insertion closes with 49.8 ps to spare (300.2 ps at SS,
  run 44) and its die with 35 um2 (34,265 um2 against the goal of 34,300);
  the block's die has 9 um2 to spare (34,391 against 34,400). Synthesis
  draws its cells anew on any change of the RTL, by about 2% either way:
  one draw after the one-line scheduler change put FRC-W's core a row
  taller and its die past the goal, so FRC-W keeps the best of four draws.
  The block keeps a single draw, and a change of its RTL can move its
  outline past the goal the same way.
- FRC-W's global route overflow rose from 318 to 1,370 against the adjusted
  capacity in run 44; detailed routing and sign-off's routing check show no
  violation, and the cause was not traced.
- The credits run's sweep of 1,056 packet pairs fails only on the directed
  case with the scheduler that idled inside a packet, so it adds no
  detection of that fault. Its gap check takes a word inside a packet as
  visible 8 cycles after its sample, the cut-through latency.
- A release of `rst_n` within 100 ps of a rising edge of clk, before or
  after it, may be taken at that edge, one edge before edge 1
  (signoff/pending, `reset_release_early`): removal from a release
  at the edge itself misses by 88.9 ps (block) and 64.8 ps (FRC-W) at SS
  in run 44's own check, so the interface states the accept edge to within
  one edge.
- The bench resets the core in flight only at the four kinds of its reset
  sweep (a frame start, a line header, a read header and a line's closing
  beat, each 0 to 9 edges after its sample) and at a few random points of
  the reset run. A register that keeps its value through the core reset
  shows at the ports only if a reset falls while it holds a value that
  matters after the release. The bench reaches that state for the close
  register since run 43; whether other registers have such a state that
  the bench never resets in was not searched.
- Eight bench runs on the egress turns, `egress_turn`, `stall_turn`,
  `credit_turn`, `early_turn`, `follow_on`, `follow_credits`,
  `early_follow` and `lost_turn`, are extra runs for sign-off, whose design
  file takes twelve runs at most, so they count for coverage and mutants
  but sign-off's bench and gate-level checks do not judge them; `make bench`
  runs them on the RTL in `make signoff` and CI, and no gate-level
  simulation runs them. `stall_turn`'s arrangements of reads were found by
  trying backlog and pause patterns on the ports against release 2.2's RTL
  at 6 contexts; on the mended RTL the run demands enough turns where
  another complete packet waited, but other stalls may go unreached. The
  runs target the cases that probes and case reports found; no search over
  all arrangements of the scheduler's inputs was run.
- The ports' reference register is chosen as the constraints are read, in
  each timing session. The flow's ECO reads them again on its extracted
  wires, since read before them it took a register whose clock differs
  from sign-off's choice, and FRC-W's shift hold on scan_in[3] read +13 ps
  in the ECO and -3.0 ps at sign-off (run 42). The own checks read the
  constraints before the wires, so their figures for a port path (the
  rst_n release check) can differ from sign-off's by a few ps.
- The decaps have no Liberty view, so their leakage is not in the power
  figure, and their 80 pF rests on a count of device pairs at the input
  capacitance of INVx1, not on a characterized value.
- The spare groups have not served a fix yet. `make check-spares` measures
  from a register's centroid: the bucket registers' bits spread up to about
  27 um, so some bits lie more than 10 um from the nearest group. The NOR4
  and OAI211 spares exist only in the kit's xp sizes.
- The flow's own extraction and sign-off's read some nets' slew a few
  percent apart, either way (run 16). The ECO aims 5% inside the 60 ps
  limit and repeats up to three rounds while a limit is broken.
- The block's M5 to M9 power straps cross the northeast keep-out, which the
  specification allows (it bars cells and routing below M5). The chip's
  monitor must be wired below M5 there. The abstract is open over the
  keep-out below M5 and obstructed above.
- The three hand-off SPEF files hold one extraction, because the platform
  has a single set of extraction rules, and the SS Liberty view is fresh SS
  cells with the 9% late derate, since the kit has no aged libraries.
  Releases 1.0 to 1.2's views carry the macros at 1.10 at SS (run 21).
- A placement stage run at four threads was seen to differ by one repair
  buffer between two runs from the same input. At eight threads, trial 23c
  and runs 24 and 25 gave the same layout byte for byte.
- The bank offset by context spreads contexts whose ring indices agree.
  Rings at other offsets can still put up to N writes into one bank in a
  row, and a read then waits up to about N-2 cycles, as the interface
  states.
- That a write queue actually filled rests on the idle cycles seen at the
  ports, not on a direct observation.
- Both protocol models run at two contexts, and the message model shows
  that every state drains once the sender stops starting packets, but not
  that a context makes progress while the other keeps sending.
- The bench's random complete-first check leaves out a context that sent
  within the last 24 edges. A directed check in the banks run covers every
  context as the slow one, but only in that arrangement.
- The counters run takes contexts 0 to 4 only through their error count's
  saturation; their six other counters are driven past 2^15 but not
  through their 16-bit wrap.
- Mutants: sign-off's draw at 1.0 GHz leaves one survivor, the reset value
  of the ingress port_last register, which `make proofs` shows equivalent
  at every port. By the design's own bench alone, which binds at a release,
  a second one survives (93.3% of all): the context 3 tracker count's
  all-ones detect, caught only by the extra long_frame run (runs 25
  and 26). On the head's RTL two more are caught only by extra runs, so
  the design's own bench alone catches 86.7%, 1.7 points above the release
  bar (run 42). The proofs ran again on the merged RTL (run 24's checkout)
  once their list of frame-start readers followed CSR's moved lines, and
  every proof passed and every bad input failed. At the 1.1 GHz level
  sign-off's draw gives the same verdicts (run 28). The proofs are
  k-induction proofs of
  single modules, and how they compose is argued in tb/proofs/README.rst
  rather than proved.
- Sign-off's DRC runs on a sample of the die's windows in each draw, so a
  draw need not cover every window.
- Release 2.2's estimate read the second hop of the write at 44.9 ps; the
  extracted layout gives 51.3 ps (limit 60), because the route on M2 and M3
  has more resistance than a straight M2 wire. The decode tap takes 5.7 ps
  from its own read-mux path (34.5 ps left at 909 ps, run 30).
- The view comparison (`make compare-views`) counts a value as differing
  when it moves by more than 0.5 ps or 0.5 fF; below that, about 250 pins
  a corner move by up to 0.43 ps. Release 2.2's LEF abstract, compared
  shape by shape, equals release 2.1's; the README had said after run 30
  that its low-layer obstructions differ, and what that rested on was not
  traced.
- The ECO bench now covers every write to 0x26 that the interface refuses
  and can be built, but it still allows up to three edges between a
  mismatch and the alarm's rise, and it checks BAD_BEATS against its model
  rather than between two reads. Its final form passes at N = 6, 8, 10
  and 12, and each faulty copy fails it with its own message at 8, 10 and
  12 as at 6 (run 39). tb/README.rst and
  model/README.rst describe release 2.1's bench and model, with a short
  section each on what the patches add.
- FRC-W's parity macros take their clock from a net within reach of their
  buffers, which stand half way up to their pins, and the macros' mean
  comes 3.2 ps ahead of the registers' mean at SS (run 44); on the
  layouts of runs 40 and 41 the parity macros came after it (about 28 ps
  in run 40). Release 3.0's worst hold was
  +5.2 ps in shift mode at FF, on the path from the port scan_in[4] to its
  first flop, which the chip's scan-in driver decides (run 38, integration
  notes); the head's worst hold is +12.3 ps in both modes at FF, between
  registers (run 44).
- FRC-W's static IR (1.97% in run 44) and power rest on the locked macro figures
  (24 and 3 mW) and the kit's typical macro views; the drop is taken with
  ideal supplies on the M9 pins.
- The floorplan trials ran at four threads and FRC-W's layout at eight, so
  the trial figures of run 33 are not those of the final layout, which
  repeats its own global route.
- scripts/eco_trim.py takes a shape that merely abuts a lost pin as
  touching it, so it can cut a little more than it must; the router then
  reconnects, and the wiring check shows each changed net whole. The
  router's per-net layer setting did not hold new wires off M4 while a
  kept net had M4 wiring, so the ECO avoids kept nets on M4 (run 30).
- near14, the group beside the alarm, has given its AOI211, one OR4 and
  its AND4. A later fix at context 3's PARITY_ERRORS has four OR4 and the
  NOR4 left there, enough for one all-ones detect.

## Building and checking

The project needs the sign-off command `signoff`, which judges the block,
and the team's four tools for synthesis, place and route, simulation and
equivalence, listed with their versions and steps in tools/README.rst. The
ASAP7 platform is taken from the installed flow (`$FLOW_HOME`).

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command, in three lanes side by side after the kit: sign-off's lock, design, bench, coverage and mutant checks at 1.0 GHz and the lock, design and bench checks at 1.1 GHz and for FRC-W, then the bench's twenty-three runs; the block's flow through placement, equivalence of the placed netlist with the RTL, the early sign-off runs of both grades and the floorplan check (which builds on through the chain order behind the clock tree); and the same for FRC-W's flow, the flows at four threads each |
| `make gds` | RTL to GDS at 909 ps, every stage saved in build/frc/ |
| `make census` | the setup census behind the clock tree: every endpoint below +45 ps by path class, with a picture (run 22) |
| `make signoff` | rebuilds the layout and FRC-W's, runs `signoff run signoff/frc_1100.toml` and `signoff run signoff/frc.toml` whole on it, and the own checks: the bench's twenty-three runs (sign-off's design file holds twelve at most, and takes the others as extra runs for coverage and mutants), scan shift through all chains, four-state checks on the RTL and the final netlist, clock slew, skew and insertion, trunk and SLVT shares, rst_n's recovery and removal (and the check seen failing on the old constraints), floorplan, spare reach, hand-off views at 1.1 GHz (build/handoff/) and at 1.0 GHz (build/handoff_1000/), then FRC-W's whole sign-off run, its bench, macro power, own checks and floorplan failure. `SIGNOFF_RECORD`, `SIGNOFF_1100_RECORD` and `W256_SIGNOFF_RECORD` pass `--record` (which writes the level's rows of runs/signoff.csv, to be committed) or `--release` (the release bars) to the three levels |
| `make check-spares` | the nearest spare group that can hold a 16-bit all-ones detect for every status counter and bucket, failing past 10 um |
| `make check-reset-release`, `make check-reset-release-bad` | rst_n's recovery and removal at the synchronizer from the ports' reference in func mode at every corner, with what a release at the edge itself would leave; and the check failing on a copy of the constraints that bounds rst_n by one period (run 40) |
| `make handoff`, `make handoff-bad` | the hand-off views in build/handoff/ (GDS, LEF abstract opened over the keep-out, Liberty at SS aged, TT and FF in functional and shift mode, netlist, SPEF, SDC by mode, scan chain description, kit-tightening summary, trunk share), and the view check seen failing on seven bad views |
| `make bench`, `make bench-sizes`, `make xcheck` | the testbench's twenty-three runs, the same at N = 6, 8, 10 and 12 on copies of the RTL, and the four-state check after reset |
| `make congestion`, `make picture` | the pictures of the global routes' congestion and of the final layout in runs/ |
| `python3 scripts/buffer_census.py --results build/frc` | the repair buffers and synthesis inverters of a layout by what they serve, with their drivers before repair (runs 15 and 16) |
| `make eco-route`, `make eco-report`, `make eco-wiring`, `make eco-masks`, `make eco-checks` | at commit 273fc52, where the Makefile includes tools/eco.mk: release 2.2's ECO in build/frc_eco2/: the map checked and estimated (`make eco-spares`, seen failing with `make eco-spares-bad`), the edit of release 2.1's database, the changed nets routed alone and spliced back, each changed net's slew and the clear strobe's slack on the extracted layout, the wiring comparison with release 2.1, the masks that respin, and the own checks and views of both grades on the ECO layout |
| `make eco-signoff-run-1100`, `make eco-signoff-run`, `make eco-ci` | at commit 273fc52: sign-off of the ECO levels, whole or (CI) lock, design and bench; `make eco-bench`, `make eco-bench-old` and `make eco-model-test` run the patched bench on the patched RTL, the patched bench on release 2.1's RTL (its binning run must fail alone), and the patched model's self-test |
| `make w256-STAGE`, `make w256-gds` | any stage of the block's flow for FRC-W with its own set-up, synthesis script, floorplan (FRC_W_ARRANGEMENT, default `over`), grid and floorplan check, in build/frc_w256/ |
| `make w256-signoff-run`, `make w256-own-checks`, `make w256-macro-power` | FRC-W's whole sign-off run; its scan shift, four-state checks, clock and cell checks, floorplan check and its bad copies, spare reach and hand-off views (build/handoff_w256/); the macro power of sign-off's IR run, with `-bad` seen failing |
| `make w256-floorplan-bad`, `make w256-read-nets`, `make w256-congestion` | the floorplan stopping on a row that reaches the keep-out; every macro read net's slew on the global routes; the congestion picture of a trial |
| `make comparison`, `make compare-builds` | the block closed at 1.0 GHz in build/frc_1000 (`make base1000-STAGE`), its checks and sign-off's figure groups, and the table against FRC-W (build/compare_builds.rst, run 36) |
| `make compare-views`, `make compare-views-bad` | two sets of hand-off views compared at both grades (release 2.2's against release 2.1's in run 32), and the comparison seen failing on hand-edited copies |
| `make eco-bench-faults` | at commit 273fc52: the patched bench's binning run on each faulty copy of the patched RTL in eco/faults, each failing with its own message (run 35) |
| `make eco-bench-faults-sizes` | at commit 273fc52: the same faulty copies at 8, 10 and 12 contexts (about 40 minutes, one thread; not in `make signoff` or CI); `make eco-bench-faults-sizes-bad` sees it fail on a copy that changes only a comment (run 39) |
| `make model`, `make model-fault`, `make model-test` | the two protocol models (outside CI), the message model's drain check on a planted fault, and the reference model's self-test |
| `make proofs` | the equivalence proofs of mutants that sign-off leaves undecided, and the synchronizer's proofs with `first_stage_held` (outside CI) |

build/ is meant to be a link to a cache folder, and every result is rebuilt
from committed files. Every layout stage, the GDS merge and the extraction
rerun when the content of their inputs changes. The hand-off views and the
own checks' reports still follow their inputs' dates, so a new checkout
remakes them (a few minutes).
