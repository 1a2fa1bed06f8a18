Run 36: FRC-W against the block closed at 1.0 GHz
=================================================

Release 2.1's layout is closed at 909 ps and only read at 1.0 ns, so it is
not the baseline (review row K1). The baseline is release 2.1's RTL,
floorplan and flow closed at 1,000 ps in a folder of its own, ``make
base1000-gds`` (build/frc_1000, not a release), with its own clock checks
and sign-off's figure groups (placement, size, routing, parasitics, slack,
corners, clocks, electrical, power, ir; all passed). FRC-W is run 34's
layout and its whole sign-off run. Both layouts are those of the head's
files: the baseline was first built at commit 32648fa, and at commit
6d4e8ba its tree stage ran again and wrote the same database, so no later
stage changed. A setup census of each final layout on its extracted
parasitics at SS (``make census`` with the final database, 150 ps
threshold) gives the path classes. ``make compare-builds``
(scripts/compare_builds.py) wrote the tables below from the two build
folders and sign-off folders; they are copied here as it wrote them.

What the wide macros bought and cost
------------------------------------

- Area: the die is 251 um2 (0.7%) smaller at the same 52% starting
  utilization, from 64 um2 less macro area and 70 um2 fewer cell um2. The
  outline bound of 34,300 um2 holds with 539 um2 to spare.
- Cells: 12 fewer macros but 371 more placed cells. Hold cells fall by 659,
  since each bank's write now enters one column and the macros' clock and
  control fan out to 2 pins instead of 5, while slew buffers rise by 1,083:
  a bank's 288-bit read and write leave and enter one 80 um column, so the
  bus wires to the band are longer.
- Timing: setup at SS is 7.1 ps better (+47.2 ps). Hold in shift mode at FF
  is 8.6 ps worse (+5.2 ps), functional hold the same. The own clock check
  reads 14 ps more skew (68.2 ps), from the parity macros' clock pins that
  stand 42 um above the band and arrive late (run 34).
- Wire: 35,490 um (7.9%) more, 26,928 um of it on M6, as the read and
  write buses run over the macros. Global routing needed more of its
  rerouting (170 tracks over the adjusted capacity after repair, against
  18), though no edge was over its real capacity.
- Power and IR: the standard cells draw 0.67 mW (2.9%) less. The macros'
  share is the locked assumption (24 and 3 mW a macro against 6 and 3 mW),
  109.8 against 109.6 mW, so it is no saving. Static IR rises from 1.62% to
  1.95%, because each data macro's 24 mW now sits in one 33 x 84 um
  instance; it stays within the 3% limit.

So the derivative buys 12 fewer macro instances and a slightly smaller die,
and pays for them in wire, slew buffers, clock skew and a third more IR
drop, with timing about even.

Outline and cells
~~~~~~~~~~~~~~~~~

Sizes and counts are the sign-off figures of report.json.

====================================  ====  =========  =========  ==========
quantity                              unit   baseline      FRC-W  difference
====================================  ====  =========  =========  ==========
die area                              um2   34,012.22  33,760.75     -251.47
die width                             um      233.280    232.416      -0.864
die height                            um      145.800    145.260      -0.540
core area                             um2   33,198.08  32,949.63     -248.45
utilization (cells, taps and macros)  %         61.55      61.51       -0.04
placed cells (no fill, decap or tap)           49,070     49,441        +371
standard-cell area                    um2    7,637.70   7,567.24      -70.46
macro area                            um2   12,640.32  12,576.48      -63.84
====================================  ====  =========  =========  ==========

Placed cells by origin
~~~~~~~~~~~~~~~~~~~~~~

The rows are those of the buffer census (scripts/buffer_census.py), taken on each final DEF with the
synthesized netlist and the stage DEFs of its build folder, and each side's own macro LEFs.

==================================================  ====  ========  ======  ==========
quantity                                            unit  baseline   FRC-W  difference
==================================================  ====  ========  ======  ==========
placed cells and macros, fillers and taps left out          49,090  49,449        +359
macros                                                          20       8         -12
synthesized                                                 29,981  29,803        -178
logic rebuilt by setup repair                                1,347   1,486        +139
load_slew                                                   13,135  14,218      +1,083
wire                                                             0       2          +2
rebuffer                                                       280     357         +77
hold                                                         2,693   2,034        -659
clock tree                                                     706     602        -104
ties                                                             7       7           0
port buffer                                                    258     230         -28
spares                                                         663     702         +39
cells and macros in the synthesized netlist                 30,635  30,696         +61
synthesized cells not in the layout                            634     885        +251
synthesized cells with another master                       16,831  16,323        -508
synthesis inverters in the layout                            7,180   7,452        +272
driver trees                                                34,441  34,281        -160
driver trees with repair cells                               8,768   8,173        -595
==================================================  ====  ========  ======  ==========

Setup and hold slack
~~~~~~~~~~~~~~~~~~~~

Slacks are the sign-off figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns, and the
worst of each kind, given here in ps.

=========================  ====  ========  =======  ==========
quantity                   unit  baseline    FRC-W  difference
=========================  ====  ========  =======  ==========
period of the first clock  ps     1,000.0  1,000.0         0.0
setup slack, worst         ps        40.1     47.2        +7.1
setup slack, func SS       ps        40.1     47.2        +7.1
setup slack, func TT       ps       236.4    201.7       -34.7
setup slack, func FF       ps       289.2    265.1       -24.1
setup slack, shift SS      ps     6,900.8  7,047.6      +146.8
setup slack, shift TT      ps     7,260.7  7,339.0       +78.3
setup slack, shift FF      ps     7,434.2  7,479.9       +45.7
hold slack, worst          ps        13.8      5.2        -8.6
hold slack, func SS        ps        32.2     32.4        +0.2
hold slack, func TT        ps        20.4     20.5        +0.1
hold slack, func FF        ps        13.8     13.9        +0.1
hold slack, shift SS       ps        32.2     28.8        -3.4
hold slack, shift TT       ps        20.4     15.8        -4.6
hold slack, shift FF       ps        13.8      5.2        -8.6
=========================  ====  ========  =======  ==========

Clock tree
~~~~~~~~~~

The first two rows are the sign-off figures clock_skew_ns and clock_latency_ns. The rows by mode and
corner are the skew and insertion lines of our own clock check logs
(logs/clock_skew_MODE_CORNER.log, on extracted parasitics), where skew is the latest sink of clk
less the earliest, macros included, and insertion is the latest.

==================================  ====  ========  =====  ==========
quantity                            unit  baseline  FRC-W  difference
==================================  ====  ========  =====  ==========
skew, sign-off                      ps        24.9   27.8        +2.9
insertion, sign-off                 ps       278.2  261.3       -16.9
skew, own check func slow           ps        54.2   68.2       +14.0
insertion, own check func slow      ps       315.1  320.1        +5.0
skew, own check func typical        ps        40.1   53.1       +13.0
insertion, own check func typical   ps       239.9  245.3        +5.4
skew, own check func fast           ps        33.8   46.7       +12.9
insertion, own check func fast      ps       205.5  211.3        +5.8
skew, own check shift slow          ps        54.2   68.2       +14.0
insertion, own check shift slow     ps       315.1  320.1        +5.0
skew, own check shift typical       ps        40.1   53.1       +13.0
insertion, own check shift typical  ps       239.9  245.3        +5.4
skew, own check shift fast          ps        33.8   46.7       +12.9
insertion, own check shift fast     ps       205.5  211.3        +5.8
==================================  ====  ========  =====  ==========

Wiring and routing
~~~~~~~~~~~~~~~~~~

Wire length and vias of the signal nets are sign-off figures, and so is the last row. The overflow
rows come from the global-route log (logs/10_global_route.log): the first routes, the end of the
first global route before repair, and the incremental route after repair. The detailed-route rows
come from logs/11_route.log.

==========================================  ======  =========  =========  ==========
quantity                                    unit     baseline      FRC-W  difference
==========================================  ======  =========  =========  ==========
wire length                                 um      448,151.8  483,641.5   +35,489.7
wire length, M2                             um       65,657.8   65,864.2      +206.4
wire length, M3                             um       86,579.1   92,160.4    +5,581.3
wire length, M4                             um      103,802.4   98,089.3    -5,713.1
wire length, M5                             um       85,775.4   89,193.0    +3,417.6
wire length, M6                             um       73,770.7  100,698.4   +26,927.7
wire length, M7                             um       32,566.4   37,636.2    +5,069.8
vias                                                  479,026    495,829     +16,803
global-route overflow, first routes         tracks      5,425     18,014     +12,589
gcell edges over capacity, first routes                 3,863     10,339      +6,476
global-route overflow, before repair        tracks         19        213        +194
gcell edges over capacity, before repair                   19        207        +188
global-route overflow, after repair         tracks         18        170        +152
gcell edges over capacity, after repair                    18        166        +148
detailed-route violations, first iteration              2,590      3,023        +433
detailed-route violations, end                              0          0           0
router violations, sign-off check                           0          0           0
==========================================  ======  =========  =========  ==========

Layers without wire on either side are left out: M1, M8, M9, Pad.

IR drop and power
~~~~~~~~~~~~~~~~~

These are sign-off figures. The macros' power holds their Liberty power and the additions of the
level's [power] table, and the standard cells' power is the total less the macros'. The standard
cells' internal, switching and leakage rows are summed over power/instances.tsv. The internal,
switching and leakage figures of report.json cover every instance's Liberty power, macros included,
without the additions.

===========================  ====  ========  =======  ==========
quantity                     unit  baseline    FRC-W  difference
===========================  ====  ========  =======  ==========
IR drop                      %        1.624    1.950      +0.326
IR drop                      mV       11.37    13.65       +2.28
power                        mW     132.667  132.157      -0.510
macros                       mW     109.605  109.766      +0.161
standard cells               mW      23.062   22.391      -0.671
standard cells, internal     mW      14.162   13.831      -0.331
standard cells, switching    mW       8.803    8.458      -0.345
standard cells, leakage      mW       0.097    0.102      +0.005
clock (report.json)          mW       4.483    4.197      -0.286
sequential (report.json)     mW       7.770    7.763      -0.007
combinational (report.json)  mW      10.809   10.431      -0.378
internal (report.json)       mW      68.197   35.445     -32.752
switching (report.json)      mW       9.396    9.579      +0.183
leakage (report.json)        mW       2.675    1.133      -1.542
===========================  ====  ========  =======  ==========

Setup paths by class
--------------------

The census of each final layout lists every endpoint below +150 ps at SS in
func, one path each: the baseline 1,179 endpoints in 55 classes (worst
+34.07 ps), FRC-W 943 in 58 (worst +39.02 ps). The five worst classes of
each:

======================================================  ==========  ==========
class                                                   baseline    FRC-W
======================================================  ==========  ==========
u_admission bucket -> u_admission bucket                113, +34.1  144, +39.5
u_admission gain_rate -> u_admission bucket             97, +36.7   65, +39.6
u_egress_sched credits -> u_egress_sched visible_words  6, +37.4    none
u_admission bucket -> u_csr frames_decimated            64, +61.1   73, +39.0
u_egress_sched current_hot -> u_egress_sched credits    56, +39.9   29, +67.2
u_ingress beat_select -> u_binning ring_write_word      132, +41.0  20, +126.9
u_admission bucket -> u_csr frames_buffered             76, +84.5   96, +41.5
u_bank_2 hold_valid -> u_egress_sched remaining         1, +68.2    3, +42.4
======================================================  ==========  ==========

Each cell gives the endpoints below +150 ps and the class's worst slack.
The admission bucket loop binds both layouts. The ingress write path into
the binning words, the baseline's third class, has 112 fewer endpoints in
FRC-W, and the read paths from the banks' hold registers into the egress
scheduler sit between +42 and +125 ps in both.

Figures not compared: the baseline was not run through sign-off's bench,
coverage, mutant, equivalence and DRC groups, since its function and
layout rules are release 2.1's and only its figures were needed.
