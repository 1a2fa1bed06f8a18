FRC design plan
===============

The FRC block sits between the camera ingress and one image signal processor
(ISP), and the chip carries two of them. Up to twelve sensor contexts share
one 256-bit stream with 32 bits of byte parity. For every frame a token
bucket per context decides whether the frame passes, is decimated by 2:1
binning, or is skipped. Admitted words are spilled into one ring per context,
held in four SRAM banks, and leave on an egress stream of the same format.
Both streams use credits in place of TREADY. The ports, packets, registers,
ordering rules and resets are specified in the FRC interface. The block
runs at 1.0 GHz on ASAP7 and must close for automotive grade, with a 15-year
mission profile.

Units
-----

Every unit is one module in its own file, and the SRAMs, clock gates, clock
mux and synchronizers sit behind wrappers.

=================  ===========================================================
module             job
=================  ===========================================================
frc                top level, reset synchronizers and the accept register
frc_ingress        port registers, header decode, byte checks, framing and
                   credit checks, early-end recording
frc_tracker        frame state, line count and words admitted per context
frc_admission      token bucket per context, refill, debit and decision
frc_timebase       Gray counter on ref_clk and tick detection in the core
frc_binning        2:1 averaging, header rewrite, status answers, parity
                   substitution
frc_ring           pointers, occupancy and used count per context, bank and
                   row, ingress credit grants
frc_bank           one per bank: write holding queue, read priority,
                   forwarding, read register on the shared read bus
frc_sram_288       four 256x64 macros and one 256x32 macro as one 256 x 288
                   word store
frc_egress_sched   ISP credit counters, round robin by packet, read requests
frc_egress         parity check, tlast from the count or the recorded end,
                   port registers
frc_csr            registers and status counters per context
frc_clock_gate,    kit cells behind one interface each
frc_clock_mux,
frc_sync,
frc_reset_sync
=================  ===========================================================

Pipeline
--------

A beat of a passed line into an empty ring goes through nine registers. Edge
numbers count from the edge that loads the ingress port register.

====  =====  ==============================================================
edge  stage  work
====  =====  ==============================================================
0     I0     ingress port register
1     I1     header decode, byte checks, context state read
2     I2     admission decision, binning sums
3     I3     binning assembly, parity substitution, ring write request
4     W0     bank and row known, word in the bank's holding queue and
             visible to the egress
5     R0     read address register
6     R1     macro access
7     R2     read holding register next to the macros
8     E0     egress port register
====  =====  ==============================================================

Cut-through therefore takes 8 cycles against the limit of 10, and the two
spare cycles are kept for timing (a repeater stage on the read bus, for
example) rather than spent now. A binned beat counts from the second input
beat of its pair, since the output word exists only once both halves are in.

Rings and credits
-----------------

Context c owns R = floor(256 / N) rows of each bank, with N = NUM_CONTEXTS.
Word i of a ring goes to bank (i + c) mod 4, row c*R + (i div 4) mod R, so a
ring holds 4R words. The bank offset by context keeps contexts that run in
step (equal ring indices, as with synchronized sensors) on different banks. A
line packet is a header and up to 4R-1 pixel beats of 16 pixels each, so the
longest line is 16(4R-1) pixels.

====  ==  ==========  =================  ==============  ===========
N     R   ring (4R)   longest line,      longest line,   rows unused
                      pixel beats        pixels          per bank
====  ==  ==========  =================  ==============  ===========
6     42  168         167                2,672           4
7     36  144         143                2,288           4
8     32  128         127                2,032           0
9     28  112         111                1,776           4
10    25  100         99                 1,584           6
11    23  92          91                 1,456           3
12    21  84          83                 1,328           4
====  ==  ==========  =================  ==============  ===========

A 1080p line is 1,920 pixels (120 pixel beats and a header), so it fits up
to N = 8 and not beyond.

For each context we keep a used count, which is ring occupancy plus words in
flight in the pipeline plus credits that the sender holds. A credit is
granted only while the used count is below HIGH_WATERMARK, and the register
is clamped to at most 4R. Every word in the ring was counted when its credit
was granted and leaves the count only when it is sent on the egress, so
occupancy is at most the used count, which is at most 4R. That is why a ring
cannot overflow, whatever the sender does with its credits.

The watermark also has a lower bound. A sender starts a packet only when it
holds credits for all of its beats, and it can never hold more than the
watermark. With HIGH_WATERMARK at 100 and a 121-beat 1080p line waiting, the
sender holds 100 credits and waits for the 101st, which is never granted, and
the context stops for good. MAX_PACKET is set to at least the longest
packet of the context (its reset value 4R covers every legal one).
HIGH_WATERMARK is clamped from below to MAX_PACKET, and a write of
MAX_PACKET above it raises it (FRC interface, Registers). The egress uses
MAX_PACKET the other way round and starts a packet only with that many ISP
credits in hand, so a slow ISP on one context cannot hold the egress in the
middle of a packet.

Admission
---------

The time base is an 8-bit Gray counter on ref_clk. The core samples it
through a two-stage synchronizer and counts a tick when the sample is the
successor of the previous one, one tick every 10 ns. A core cycle is a tenth
of a tick, so consecutive samples differ by one code at most, and any larger
jump (after a reset of ref_clk alone) adds no tokens.

The bucket widths follow from the rates. A 1080p30 camera sends
121 x 1,080 x 30 = 3.92 million words a second, which is about 0.039 words a
tick. Whole-word rates would give 0 or 1, so the rate needs fractions. With
16 fraction bits the resolution is 2^-16 = 1.5e-5 words a tick, about 0.04%
of that camera's rate. The frame counter saturates at 2^18 - 1 words, so the
largest frame is 2^18 words. The bucket has 19 integer bits and a sign, so it
holds two of the largest frames either way (floor at -524,288), and with the
16 fraction bits it is 36 bits wide. RATE is 8.16 fixed point, and its
integer part covers more than the 10 words a tick that the port can carry.

As an example, halving a 1080p30 stream to 15 frames a second needs half of
130,680 words per 33.3 ms frame period, so RATE = 130,680 / (2 x 3,333,333)
x 2^16, which rounds to 1,285 (0x000505).

A frame end and a frame start of one context can arrive on consecutive
beats, so the bucket update must finish in one cycle. The loop is a single
three-input sum (bucket, refill, debit), with the cap at DEPTH and the floor
chosen in parallel against precomputed limits. The frame start compares the
registered bucket one cycle later, so the compare and the decision sit
outside the loop.

Parity
------

Parity is made only by the sender and checked only at the egress, and it is
carried unchanged through the ring. Where binning or a header rewrite
changes a byte, the new parity bit is the parity of the new byte XORed with
the checks of every input byte that fed it. This is the substitution method
of the reference paper on parity-based fault detection for a hardware AES
implementation with a key schedule unit (Section 4, Hardware Evaluation,
Figure 3), and it lets an upstream fault still show at the egress.

Memories
--------

There are four banks of 256 words of 288 bits (256 data, 32 parity). Each
bank is one frc_sram_288, built from four 256x64 macros and one 256x32
macro, 20 macros in all. Consecutive words of a ring go to consecutive
banks, and packets of different contexts never interleave, so the writes of
one packet and the reads of another each walk the banks in turn.

Each bank does one access a cycle. A read wins over a queued write, and the
write waits in a two-entry holding queue. When the queue is full the oldest
write goes and the read waits one cycle. A word is visible to the egress as
soon as it enters the queue, and a read of a row that is still queued takes
the newest queued copy. With one line in and one line out, writer and reader
move through the banks at the same rate, so a conflict parks one write for a
cycle and clears on the next. Only bursts of one-word packets or frame
markers from several contexts can fill a queue. The rule then applies in
every cycle of the burst, so a read that meets a full queue waits until the
burst ends. A context writes the banks in turn, so a burst into one bank is
at most N writes long and a read waits up to about N-2 cycles. The bench
saw waits of up to 4 cycles at N = 6 in its full-queue trials and none in
the sustained workload (FRC testbench, Other sizes).

Each bank drives its read register onto one shared 288-bit AND-OR bus
through a one-hot select. Banks 0 and 2 are ORed in the west half, and that
result is ORed with banks 1 and 3 on its way east to the egress. One bus
crosses the band instead of four, which saves about 860 horizontal tracks.

Clocks, resets and test
-----------------------

clk runs everything except the Gray counter, which runs on ref_clk. The two
clocks are asynchronous. The only crossing is the Gray bus, and the
constraints bound its delay from counter to first synchronizer stage to one
clk period (a data-path-only maximum delay with the hold check removed), so
the bits of one change land within a core cycle of each other and a sample
is either the old code or the new one.

The ref_clk domain is reached through frc_clock_mux, which selects clk when
scan_mode is high. Scan shift therefore has one clock, clk at 10 ns, and the
chains need no lockup latches.

Clock gates (frc_clock_gate, 21 in the build) cover the configuration
registers, the holding queues and the binning registers. Synthesis maps them
to ICGx1, and the clock stage makes each an ICGx4 in SLVT. Each gate's enable
is ORed with the synchronized reset, because a register with a synchronous
reset only takes it on a clock edge, and the logic that drives the enable is
itself in reset. The test enable is scan_en. The macro clocks are not gated.

Both resets assert asynchronously into their synchronizers and release
through a two-stage synchronizer in their own domain. Every other flop, the
port registers included, has a synchronous reset, since the kit's scan flops
have no asynchronous one; the core's flops take it at each rising edge of
clk while rst_n is low, so clk runs during the reset. The lengths and accept
edges below are those of the FRC interface, Resets.

=========  ================  ==============================================
reset      held low for      first use after release
=========  ================  ==============================================
rst_n      4 clk cycles      beats and ISP credits sampled at edge 4, first
                             ingress credit on the ports after edge 4
ref_rst_n  4 ref_clk cycles  Gray counter from zero, tokens again from the
                             first successor code that the core samples
=========  ================  ==============================================

Edge 1 is the first clk edge at least 100 ps after rst_n rises, or the edge
before it for a release within 100 ps of an edge. Edges 1 and
2 clear the two synchronizer stages, and the synchronized reset falls after
edge 2. Every register takes its synchronous reset at those edges, the gated
ones too because their gates are held open, and one edge would be enough.
Edge 3 loads the accept register, which was in reset until then, and edge 4
is the first at which a port sample counts. The accept register lets one
flop qualify the ports instead of the reset tree, and nothing is taken
before the logic behind the ports has left reset. The minimum length of 4
cycles is the same count, so a pulse of that length takes the block through
the synchronizer, one edge for every synchronous reset and the accept
register from any start state. ref_rst_n uses the same count in ref_clk,
although its domain has no port to accept. The core sees the counter jump
to zero and adds no tokens until the next successor code.

Clock tree as built
~~~~~~~~~~~~~~~~~~~

The clock stage builds the trunk itself and leaves only the leaf trees to
the tree builder. Every clock cell is SLVT, and the counts below are those
of release 2.0's layout (run 24), 630 cells in all.

========================  =====  ================  ==========================
stage                     count  cell              place
========================  =====  ================  ==========================
root                      1      BUFx24            next to the clk pin
feed repeater             1      BUFx24            halfway from the root to
                                                   the centre
centre, halves, quarters  7      BUFx24            middle of the band
taps                      16     BUFx16f           8 by 2, a quarter of the
                                                   band height in from its
                                                   edges
clock gate drivers        7      BUFx16f           2.7 um off the trunk
                                                   line, above their gates
leaf trees                516    BUFx4f to         tree builder, 20 ps skew
                                 BUFx16f           target
balance pads              61     BUFx6f            after a branch's driver
macro clock buffers       20     BUFx12f           next to each macro's
                                                   clock pin
macro pads                1      BUFx6f            ahead of a macro buffer
                                                   that lands early
========================  =====  ================  ==========================

The root's net and the eight trunk nets below it, and the seven gate-driver
nets, get a rule of double width and spacing, are kept on M6 and M7 and are
left alone by later repair. The feed repeater is needed because the 120 um
from the root to the centre would otherwise break the 40 ps clock slew
limit. Every register that no clock gate drives hangs on its nearest tap.

The 21 clock gates first move to the middle of their registers, because the
placer leaves a gate beside its enable logic, which had put some of them
about 115 um from their registers. They hang on the half nets through one
driver for each group of gates in a quarter-wide column and half of the
band. The trees behind the gates come out one level deeper than those
behind the taps, and the driver and the gate together take about as long as
a quarter buffer and a tap. Each driver stands 2.7 um off the trunk line,
between its half's two quarter buffers, rather than at the middle of its
gates: 17 um below the line, the farthest driver on the east half net saw
40.2 ps of clock slew at SS (run 23).

A branch whose registers see the clock at least 14 ps before the latest
branch gets a pad buffer in series after its driver, in up to six rounds.
Each macro's clock buffer is fed from the net of its tap's branch, within
40 um of the pin, that lands it closest to 25 ps ahead of the registers'
mean, to open the macros' 50 ps input hold. A macro whose branch offers no
net late enough is fed from the tap, and its buffer then gets pad buffers
in front while it lands more than one pad early. The time base's clock mux takes
clk for scan mode from the branch net that brings the time base registers
closest to that mean.

Run 24 measured 99.27% of the 955.1 um of trunk wire on M6 and M7, a skew
of 56.8 ps and an insertion delay of 307.3 ps at SS, and a worst clock slew
of 36.8 ps, at the input of a leaf buffer (release 1.1 had 39.2 ps at a
clock-gate driver on the east half net). The own clock check on the same
layout puts the macros 19.2 ps ahead of the registers' mean at SS. The 98
spare flops hang on the tree like any other register.

Scan
~~~~

Scan uses 16 chains, shifted at 100 MHz on clk alone. Every flop is a scan
flop except the reset synchronizers, which need the asynchronous set, and
the first stage of each data synchronizer, whose output drives nothing but
the second stage to give it the most time to settle. Synthesis maps plain
flops, and two layout stages insert scan:

* After the power grid, the scan swap replaces every DFFHQN with the SDFH
  of the same drive and threshold voltage, under the same name, and ties
  its SE to scan_en.
* After the first global placement, the stitch sorts the scan flops by x
  into 16 strips of equal count. Each chain snakes up its strip in 2 um
  bands, from the south edge to the north edge, and each flop's SI takes
  the QN of the one before. The last QN drives scan_out, which the RTL
  ties low.
* Once the clock tree stands, each chain is ordered again over the same
  flops. Its flops are grouped by the leaf clock net that drives them, the
  groups are visited by a short path from scan_in to scan_out, with a price
  on a link whose capture clock comes later than its launch clock, and the
  flops of a group are visited by a short path too. Only SI pins and the
  scan_out port are moved. A link between two flops of one leaf sees almost
  no skew, so it needs no hold cell, and 694 of the 8,135 links cross from
  one leaf to another, against 4,471 in the stitched order.

The build has 8,163 flops, and 8,151 of them are scan flops in chains of
509 or 510 (run 17), against the about 10,500 flops and 660 a chain that
the plan counted on at eight contexts. The four reset synchronizer flops
and the eight first stages of the Gray synchronizer stay outside the
chains. The kit's SDFH has only a QN output, so the data inverts from flop
to flop, and the 9 chains of odd length invert end to end. Later repair
puts buffers and delay cells on some links and inverters, in pairs, on a
few of them. The report of the ordering behind the tree gives each chain's
order and polarity, and the hand-off's scan description is
generated from it and checked link by link against the final netlist.

In shift mode scan_mode and scan_en are held high and clk runs at 10 ns.
The ECO in shift mode runs first, at the fast corner alone, and repairs the
hold misses that the wires show, with 566 hold cells in run 17 (1,346 in
release 1.0, before the chains were ordered by leaf). Run 17 shifted 9,193
bits through every chain of the final netlist without a mismatch, and
sign-off gave a shift setup slack of +6,886 ps and a hold slack of
+13.8 ps.

Derates
~~~~~~~

Timing uses 5% OCV, early and late, on cells and nets. At the SS corner the
late cell derate is 9%, the 5% OCV plus 4% for aging, and it applies to clock
and data paths alike because the launch clock path ages as well. Hold is
checked on fresh silicon at the FF corner. The SS hold check still carries
the aged capture clock, which is pessimistic. The SRAM instances carry a 10%
derate because their Liberty view is typical only, so every figure on a
macro path is an estimate. A derate on an instance replaces the cell derate,
so at SS the macros take 1.14 late, the view's 10% and the 4% aging, and
1.10 at TT and FF. Releases 1.0 to 1.2 gave them 1.10 at every corner.

Timing budgets
--------------

The block is built for the 1.1 GHz grade, a period of 909 ps, and the same
layout is also judged at 1.0 GHz. A flop-to-flop stage at SS is 909 ps less
30 ps of uncertainty and about 40 ps of skew. The SDFH flop takes about 110 ps from clock to QN and needs
about 40 ps of setup at 40 ps slews, and with the 9% derate the pair costs
about 160 ps. That leaves about 680 ps of derated logic per stage (770 ps
at 1.0 GHz). The aging part of the derate, 4% over roughly 900 ps of data
path and unshared clock path, costs about 36 ps beyond OCV.

A macro read takes 218 ps from clock to output in the kit's view, about
249 ps with the aged 14% derate and about 260 ps with the net to the read
register, which leaves about 560 ps for the rest of the read path. That register sits in the band next to the macros, so the rest of
the read path starts from a flop. A macro write starts from a register at
the bank within 40 um of the pins and has 50 ps of setup, which leaves most
of the stage to the drivers.

Every macro input has its own driver in the channel, which its 5 fF pin
needs anyway for the 60 ps slew. The macros' clock pins are tapped about
25 ps ahead of the flops' mean arrival at SS. The macros need 50 ps of input
hold. A buffer that takes 50 ps at SS takes about 28 ps at FF, so the early
tap shrinks to about 14 ps there while the macro hold stays at 50 ps, and FF
is the corner that sets it.

=====================  ======================================================
item                   budget
=====================  ======================================================
flop to flop           about 680 ps of logic at SS, derated (909 ps clock)
macro read             about 260 ps derated, registered next to the macros
macro write            register under 40 um from the pins, 50 ps setup,
                       clock tapped about 25 ps early
slew                   60 ps on data nets, 40 ps on clock nets, every corner
clock                  skew within 80 ps over every sink, insertion under
                       350 ps at SS
static IR              3% per rail
=====================  ======================================================

Power grid
----------

The grid is one mesh over the whole core. It has the layers that the
floorplan gives, and M7 risers join the M6 straps to the M8 mesh.

=====  ========  ======  ========  ===========================
layer  width um  gap um  pitch um  use
=====  ========  ======  ========  ===========================
M1     0.018             0.54      rails on the cell rows
M2     0.018             0.54      rails over the M1 rails
M5     0.12      0.072   5.4       straps
M6     0.288     0.096   5.4       straps
M7     0.544     0.544   21.6      risers
M8     1.6       1.6     21.6      mesh
M9     1.6       1.6     21.6      mesh and the supply pins
=====  ========  ======  ========  ===========================

The gap is between a VDD and a VSS stripe, and the pitch is that of one
net. Vias join M1 to M2, M2 up to M5 through M3 and M4, and each pair of
layers above. The vias from M6 to M7 and from M8 to M9 stand too close at
the default pitch for the deck's cut spacing, so their cut pitch is opened
to 0.078 and 0.114 um. The macros join the grid through their own M4
supply pins, which connect up to the M5 straps, with a 1.08 um halo. The
grid is not cut back over the keep-out, whose routing blockages cover M1 to
M4 only.

At 1.1 GHz, with every macro at 6.6 or 3.3 mW, run 24 gave a static IR
drop of 1.78% per rail against the 3% budget, and 145.5 mW on the workload
at TT, 119.7 mW of it in the macros. At 1.0 GHz (6 and 3 mW) the same
layout gives 1.63% and 133.0 mW (132.4 mW in release 1.1). Both are
estimates, because the macro views are typical only.

Spare cells and decaps
----------------------

The base layers carry spare cells, so that a later functional fix can be
made in the metal layers alone. After placement repair, and before the
last legalization, groups are placed first beside the registers that a fix
is most likely to touch, the 42 status counters, BAD_BEATS and the six
token buckets, until each has a group within 8 um of its centroid (10 um is
the limit, which leaves room for legalization). The seven saturating error
counters get a group each. The rest of the logic band gets one group at each
point of a 23 by 14 um grid that lies clear of the macros, their channels
and the northeast keep-out by 2 um and holds no register group. Each cell
takes the nearest free sites, so no design cell is moved. A group holds 13
cells:

=====================  ================================================
cell                   use
=====================  ================================================
TIELOx1, R             drives every input of the group
OR4x1 (5), R           wide terms, such as a 16-bit all-ones detect
NOR4xp75, AND4x1, R    the detect's last stage in either polarity
AOI211x1, OAI211xp5    and-or logic of three and four inputs
BUFx4, R               a repeater for a loaded register output
SDFHx1, R              a register
SDFHx1, L or SL        a register of the other flavours, in turn
=====================  ================================================

The kit's scan flop has only QN, so an all-ones detect of a 16-bit counter
is four OR4 of the QN outputs and a fifth OR4, which gives "not full", or
the NOR4 in its place, which gives "full". Release 2.0 places 49 groups,
15 of them beside registers (the count follows the placement), 637 cells in
all. ``make check-spares`` reports, for each counter and bucket, the
nearest group that can still hold such a detect and its distance, and fails
past 10 um. The NOR4 and OAI211 cells exist only in the kit's small xp
sizes, which synthesis and repair do not use, but a spare drives one short
new net.

A metal-only fix works as follows. The new logic is mapped onto spare
cells near the registers it serves, in the flavour of its neighbours. In
the routed database, the inputs that the fix uses are cut from the group's
tie net and wired to their new drivers, and the changed functional nets are
cut at the old pins and joined to the spare outputs. Only the changed nets
are routed, in a session where every other net is held as special wiring
(an incremental route also moves neighbouring wires and the clock trunk),
and the result is timed on fresh extraction. A spare flop gives one new
register on clk once its D is cut from the tie net. The kit's scan flop
has only QN, so a fix that needs the true value takes a spare inverter too.
The fix's RTL and netlist must still pass the equivalence check against
each other, and the spare groups that remain keep their ties.

The first fix after release 1.1 (release 1.2, below) found the limits of
the earlier plan, 44 grid groups of two-input gates. Register outputs near
a counter's top bits already drive four to six pins on x1 and x2 cells, so
a branch to a group 8 to 15 um away broke the 60 ps limit, and a 16-input
term needed more two-input gates than the groups within reach held. The
groups above answer both with 4-input gates, a BUFx4 and groups beside the
registers.

Decap cells fill part of the free sites before detailed routing, so that
the router works around them. The standard cells draw about 24 mW of the
block's 134 mW on the workload, 34.6 mA at 0.7 V. Holding their 1 GHz
ripple to 70 mV, the 10% that the 0.63 V SS corner allows, takes
34.6 mA / (2 pi x 1 GHz x 70 mV), about 80 pF. The insertion takes DECAPx10,
x6 and x4, each counted at 0.62 fF per device pair (the input of INVx1 at
TT), around the points of worst static drop. Blockages held only during the
insertion keep every third row and the macro channels free, so that the
ECO stages still find room for hold cells, and gaps under ten sites get no
decap. The kit has no Liberty view of the decaps, so their leakage is not
in the power figures, and the SRAMs' share of the ripple is left to their
own arrays.

Release 1.2
-----------

Release 1.2 makes PARITY_ERRORS (each context) and BAD_BEATS saturate at
0xFFFF (FRC interface, Registers). It was built as an ECO on release 1.1's
routed layout: at its commit rtl/, tb/ and model/ stay at release 1.1, and
eco/ holds the patches that make applied to copies for the ECO level. From
release 2.0 the change is part of rtl/, tb/ and model/ themselves.

In each counter the all-ones term blocks the event at one input of the
gate that drives the event, ahead of the gates where the reset joins, so a
saturated counter still clears at reset. The driver passes the blocked
value through (an AND input held low, or an OR input held high, forces its
output), which the ECO's mapping script checked for every driver. Blocking the
pin rather than the event net keeps the event nets' wires, which run to the
counters on M5 to M7.

The term is not the incrementer's carry. The carries ripple through OR2
gates and reach up to 954 ps at SS, and gated into the event they arrive a
quarter of a cycle late at the next-state terms. Each counter instead gets
four OR4x1 of its QN outputs and an OR4x2 over them, beside the counter,
which holds 179 ps or more of setup on every counter. The spare cells hold
no 4-input gates, and 15 two-input gates a counter would take more groups
than lie within reach, so the 66 cells of the change (45 in the terms and
gates, 21 buffers for nets that the estimate puts near their limit) go into
filler sites, every release 1.1 cell staying in place. The change is
therefore not metal-only, and the masks up to M4 respin. M5 to M9 keep
release 1.1's masks, since the changed nets are routed on M2 to M4 alone.
Run 19 records the trials and the layout.

Release 2.0
-----------

Release 2.0 builds the block for the chip's faster bin, clk at 1.1 GHz,
from release 1.2's RTL, with the process, library, metal stack, aging
rules and outline bound of release 1.1. One layout serves both grades. Two
sign-off levels judge it, ``frc`` at 1.0 GHz and ``frc_1100`` at 1.1 GHz,
each with its own design file, so that the benches and the power workload
run at the grade's period, and each passes that period to the constraints
(FRC_CLK_PERIOD, in ps). The flow builds at 909 ps.

The period falls by 91 ps while uncertainty, OCV and aging stay, so every
path loses about 91 ps less the 4 ps of aging that the shorter path no
longer carries. Release 1.1's worst path, the bucket loop, had +27.6 ps at
1.0 ns. A census of the merged RTL behind the clock tree at 909 ps (run 22),
with the tree, scan flops, clock gates and every derate in, found no path
class below zero once the tree's repair had run, and the bucket loop at
+36.7 ps, since synthesis and repair at 909 ps build it faster. The RTL is
therefore release 1.2's exactly, which keeps the cut-through at 8 cycles.
A carry-save form of the bucket sum, proved equivalent, gave nothing that
synthesis did not already find and was not adopted.

Three things in the flow changed for the faster clock, each at a cause
found on the first layout (run 23). The clock-gate drivers moved next to
the trunk line to keep the half nets' slew 3 ps inside the limit, a macro
buffer that lands early gets pad buffers so that skew stays near 55 ps,
and every switching port gets its own buffer. The outline is derived from
the new netlist at 52% and 1.6:1, 34,012 um2 of the chip's 34,400 um2
slot, and the macros keep their rows. Setup closes with 21.3 ps at 909 ps
and 112.3 ps at 1.0 ns (run 24).

The locked bench releases the core reset a fixed 0.5 ns ahead of a rising
edge in its reset run, which cannot be done within half of a 0.909 ns
period. The reset run, and the coverage and mutant checks that need every
run to pass, therefore stand open at the 1.1 GHz level and are judged at
1.0 GHz on the same RTL and layout.

Release 2.1
-----------

Release 2.1 is release 2.0's RTL and layout, signed off at both grades
once the lock holds a bench that runs at any period. The bench locked at
release 2.0 has two faults at 0.909 ns: its reset leads are fixed times,
one of which makes a negative wait, and its 1 ps grid runs clk at 0.910 ns
while its tick prediction uses 0.909 ns. The correction puts the bench on a
1 fs grid, takes the leads as fractions of the period and checks every
falling edge against the period. At 1.0 ns it prints the same lines as the
old bench in every run. Sign-off cannot leave its lock item open, so the
correction was tried as a patch in a copy of the tree with sign-off's
bench, coverage, mutant and gate-level groups of both levels (run 26). The
lock then took it, and tb/frc_tb.sv is now the corrected bench. The patch,
its make targets and the 1.1 GHz grade's pending rows are gone, and both
levels are run whole with the record (run 28) and then with the release
bars on a clean checkout.

Release 2.2
-----------

Release 2.2 clears the parity alarm by a write, in the metal and via layers
alone, on release 2.1's spare groups. A configuration write to
PARITY_ERRORS (0x26) of any context, accepted as every configuration write
is, clears ``parity_error`` at the edge at which the same packet would load
a configuration register, unless a mismatching egress beat in the cycle
before sets it again. The counts are unchanged. The safety manager can then
re-arm the alarm after a transient fault without a core reset, which would
drop every context's traffic. Release 2.1 and earlier keep the alarm until a
core reset (FRC interface, Clearing the parity alarm, as patched).

The head keeps release 2.1's RTL, model, interface, bench and flow, so make
still rebuilds release 2.1's layout. eco/ holds the patches to the RTL,
model, interface and bench, which make applies to copies in
build/frc_eco2/src, and the map of the change (eco/parity_clear.tsv). The
levels ``frc_eco2`` (1.0 GHz) and ``frc_eco2_1100`` (1.1 GHz) judge the one
ECO layout with the patched copies, each with its own design file and
period and a [frozen] table whose start is release 2.1's final DEF.

In the RTL the clear is ``beat_config_write`` of stage I2 ANDed with an
address of 0x26, and the alarm's next state becomes (q and not clear) or
mismatch. In release 2.1's netlist the alarm register's next state is one
AO21 cell, ((q and not reset) or event), with q from an INVx3 on the
register's QN. The CSR read mux already decodes address 0x26, and the
inverted decode reaches (205, 70) um, about 21 um from the alarm register
at (211, 55) um. The configuration write sits at x = 160 um. So the decode is
tapped in the east, and the write crosses about 66 um in two spare BUFx4
hops, from the group beside the write (near12) to a group at x = 182 um
(near4) and on to the group beside the alarm (near14). There an AOI211
with two inputs on the write and two on its tie inverts the write, an OR4 joins it with the
inverted decode (the clear, low active), and an AND4 of the clear and q
drives the AO21's q input in place of q. No register is added, nothing is
resized, and the reset still wins.

Each changed net is estimated at SS before the edit
(scripts/eco_spares.py): the wire at M2's 46 ohm/um and 0.185 fF/um, Elmore
to the farthest new pin, and the driver's transition table at the new load,
against 60 ps and the driver's own load at 60 ps. The same script proves
each tapped net's function from its registers, so the map cannot tap a
renamed net. Only the changed nets are routed, in a session from the DEF
with every other net held as special wiring, and their wiring is spliced
back. Nets that lose a pin (three spare tie nets and q) keep their wiring,
cut back to the pins they keep (scripts/eco_trim.py), so that a tie net's
M4 is not redrawn. The decode is tapped on a net that is wired on M1 to M3
alone, and the new wires are held to M2 and M3.

Outcome (run 30). The fix took five spare cells (two BUFx4, an AOI211 as
the inverter, one OR4 and one AND4) and no new one. The worst new net reads
51.3 ps at SS (44.9 ps estimated), the clear strobe has +327.9 ps at 909 ps,
and sign-off's worst setup and hold stay at +21.3 and +13.2 ps. Five masks
respin, M1, V1, M2, V2 and M3. A first mapping with the NOR4 as the
inverter left the group beside the alarm without a whole all-ones detect
for context 3's PARITY_ERRORS, so the AOI211 took that role and every
counter keeps a group within 10 um.
A clean checkout of the release commit then signed off all four levels
with the release bars (run 31).

Release 3.0: the wide-macro derivative
--------------------------------------

A cost-down chip of the same family takes FRC with each bank's 288-bit word
in one fakeram7_256x256 (33.25 x 84 um) for the data and one fakeram7_256x32
(8.36 x 42 um) for the parity, 8 macros in place of 20. Release 3.0 builds
this derivative, FRC-W, as a new layout at 1.0 GHz beside release 2.2,
which stays the product of record and is still rebuilt byte for byte from
the head.

FRC-W is release 2.2's block at its ports. Its design file
(w256/frc_w256.json) takes the patched copies that ``frc_eco2`` uses and
exchanges the memory wrapper for w256/frc_sram_288.sv, which keeps the
wrapper's ports and its read-before-write timing with one 256-bit data
macro. NUM_CONTEXTS stays 6 and the cut-through 8 cycles. The level is
``frc_w256`` (signoff/frc_w256.toml, build/frc_w256), and ``make
w256-STAGE`` runs any stage of the block's flow with the derivative's own
set-up, synthesis script, floorplan, power grid and floorplan check
(flow/w256_setup.tcl, tools/synth_w256.tcl, flow/w256_floorplan.tcl,
flow/w256_pdn.tcl, scripts/check_floorplan_w256.py).

Both macros keep the kit's timing (218 ps clock to output, 25 fF clock
pins), so the macro paths keep release 2.1's budgets at 1.0 GHz. Every
pin of the 256x256 is on one 84 um edge on M4: read data over its lower
37 um, write data over the next 37 um, and address, write, enable and
clock in its top 4 um. A bank's 288-bit read and write therefore enter and
leave one column about 80 um tall.

Memories and floorplan
~~~~~~~~~~~~~~~~~~~~~~

The outline follows the block's rules, 52% starting utilization over the
synthesized netlist and 1.6:1. A data macro takes 84 of the core's 143 um,
so one row of macros stands along the north edge and the logic band below
it is 59 um tall, the size of the block's centre band. Ingress pins sit on
the west edge of the band, egress on its east edge under the keep-out, the
scan inputs at the band's foot on the west edge and the scan outputs above
the band.

The row holds the two data pairs (banks 0 and 1, banks 2 and 3), each
R180 and MX so that the control and clock pins face the band, and the two
parity pairs between them. A pair of 256x256 has 1,046 signal pins. By
the block's channel rule (55% of the free M3, M5 and M7 tracks in the
channel) it would need 30.5 um, and the row would reach 239 um against
207 um west of the keep-out. Over a macro M5 and M7 stay open, so the
derivative counts the tracks over a 16 um strip of each data macro beside
its pins, and the data channels are 12.6 um wide. The row is then 203.7 um
long. The floorplan derives the channels from the pins and stops before
placement when the row reaches the keep-out (``make w256-floorplan-bad``,
with a 14 um strip). The parity pairs keep the rule's 4.4 um.

Three other arrangements were placed and globally routed before detailed
routing (run 33): the parity pairs in a south row under their data
channels, the read registers held in the data channels, and the data
macros turned so that their read pins face the band. The chosen row met
setup and hold at global route with the least wire and no edge over its
real capacity. Its read nets, up to 123 um from the macro to the farthest
load, run on M5 to M7 over the macros and stay under 25 ps of slew on the
global routes.

Clock and power
~~~~~~~~~~~~~~~

The clock tree is the block's, with the trunk along the band. Four settings
are the derivative's own (flow/cts.tcl, set by tools/w256.mk). A parity
macro's clock buffer stands half way from the band to the macro rather than
in the band, since its clock pin is 42 um above the band, and its feed is
taken within reach of the buffer, where the feed's wire ends. Each group
driver of the bank clock gates stands half way from the trunk line to its
gates, which gather at the top of the band under the data pins. A leaf tree
net whose clock buffers span more than 60 um is split into two halves, each
behind a buffer of its own. The bank trees behind the gates come out deeper
than the taps' with those splits, so each half's group drivers take the
clock from a trunk buffer of their own beside the centre buffer, a trunk
level ahead of the half nets. Each group driver stands within 40 um of that
buffer, since two drivers 65 um from it saw 46 ps of clock slew at SS. FRC-W's
synthesis keeps the best of four draws, because a single draw can move its
core a row and its die past the goal. The macros' clock pins are tapped ahead of
the registers' mean so that their 50 ps input hold is met at FF.

Static IR takes 24 mW per 256x256 (the specification's 6 mW per 256x64 at
the same power per bit) and 3 mW per 256x32, all active. The grid is the
block's (M5 and M6 straps at 5.4 um, M7 to M9 mesh), and the M5 straps over
each data macro join its M4 supply stripes through the macro grid, so a
macro's 24 mW reaches the mesh over its whole 84 um height.

Outcome (runs 33, 34 and 36). The layout meets every target at 1.0 GHz:
setup +47.2 ps and hold +5.2 ps at sign-off, clock slew 37.5 ps, skew
68.2 ps, insertion 320.1 ps, static IR 1.95% with the sign-off's IR run
taking 24.3 mW in each 256x256, a die of 33,761 um2. The clock tree needed
the two settings above, since with the block's placement of its buffers the
parity macros' clock pins read 47.8 ps of slew. Against the block closed at
1.0 GHz it saves 12 macro instances and 0.7% of die area and costs 7.9%
more wire, 1,083 more slew buffers and a third more IR drop; the standard
cells draw 2.9% less power. Release 3.0 is commit 273fc52: its clean
checkout run with the release bars at all five levels gave SIGNOFF PASS at
each and rebuilt FRC-W's layout and release 2.2's byte for byte (run 38).

After release 3.0: egress turns and the reset release
-----------------------------------------------------

The egress scheduler used to leave the current context out of arbitration
until its packet had ended, and to drop a registered winner whose read
waited for a full write queue (review rows L1 and L2). The current context
now takes part while its packet ends, with a second complete packet or
with words beyond the last one it has to read. A pending early end does not
keep it out when a second packet is complete: no packet enters the ring
behind an early end, so the current packet is then not the early-ended one.
Its credits for the next packet are known only as its packet ends, because
a short packet's length comes back with its header, so the arbitration
registers two winners, one with the current context and one without it.
As the packet ends, the current context follows on when its credits cover
its next packet (the words read ahead counted), and the second winner
starts otherwise, so no credit is held back (rows L4 to L6). Each
context's eligibility flag is registered from its credits after that
cycle's reads and given-back credits, so a context that has just lost its
turn, with its words read ahead given back, or whose packet has just ended
takes part in the next arbitration with the credits that it holds (row L9).
The current packet's next read and its closing beat count a credit that is
still in the port register, since the counter takes it in the same cycle,
so a line right behind its context's one-beat packet does not idle after
its header (row L10).
The current
context's read pointer is written back only at the packet's end, so it
never starts through the winner path while in a packet. It continues from
the read holding point instead, as the continuation of short packets
already did, also when nothing was read ahead. A win taken in a
continuation's own cycle counted the packet that ended there, so after a
continuation the context follows on only with a complete next packet or
when no complete packet waits elsewhere. The registered winner is left out
of the next arbitration only when it really starts, with no stall. A
packet started as a short one ends stays in that cycle's arbitration, so a
winner in the next cycle that names the context just started is not taken.
Like the other contexts, the current one counts a packet completed or a
word written in the cycle of the arbitration, and a four-beat packet's
last read, known only as its header comes back, lets the words behind it
take part. An
early-ended packet ends as its recorded word is read, since that word is
the last of its context and the egress marks it, and after a continuation
it ends once nothing is left to read, with the next packet starting in
that cycle (row L7). The reset select for test mode is built from kit
cells like the clock mux, because synthesis once folded ``rst_n`` into
logic that is redundant with ``scan_mode`` low, where case analysis
cannot see that it is blocked.

``rst_n`` gets an input delay of the period less 100 ps and of 100 ps
from the ports' reference, so that recovery and removal at the first
synchronizer stage hold the accept edge (row L3). The second stage is
bounded by two periods, since at the first edge after a release it takes
the first stage's 1 either way, and shift mode checks no removal at the
synchronizer, which its core reset bypasses. A release at the edge itself
cannot be held off that edge within the uncertainties and derates at SS,
so the interface leaves 100 ps on either side of an edge. The port's buffer
is the SLVT BUFx2, put in before repair splits the net.

Both layouts were rebuilt from the merged RTL. The ECO gained two passes
in shift mode after the functional one, hold at the fast corner and slew at
the slow corner, and it reads the constraints again on each extraction, so
that the ports' reference register is chosen on the extracted wires, as
sign-off chooses it. FRC-W splits each leaf tree net whose clock buffers
span more than 60 um and feeds its clock-gate drivers a trunk level
earlier (Clock and power, under FRC-W), and the time base's registers stand
beside the clock mux in both layouts (Floorplan). Outcome (run 44): the
block and FRC-W pass sign-off at all three levels with every own step, the
binding setup path being rst_n's recovery (+10.8 ps on the block, +3.5 ps
on FRC-W), removal +14.8 and +34.0 ps at SS, and a release at the edge
itself short by 88.9 ps at SS on the block in the own check.

Floorplan
---------

The die is 1.6:1, wider than tall, and sized so that standard cells and
macros fill 52% of the core at the floorplan. The core sits inside the die by
a 1.08 um margin, so with a die height h and the synthesized areas:

.. code-block:: text

   core area = (cell area + macro area) / 0.52
   (1.6 h - 2.16) (h - 2.16) = core area

The macro area is 16 x 16.72 x 42 + 4 x 8.36 x 42 = 12,640 um2, and the
first synthesis at six contexts gives about 4,615 um2 of cells. The core is
then 231.12 x 143.64 um (532 rows) in a die of 233.28 x 145.80 um, about
34,010 um2 against the limit of 34,400 um2. The flow computes all of this
from the netlist (flow/floorplan.tcl) and stops if the macro rows do not fit
the width that results.

Banks 0 and 1 form a macro row along the north edge and banks 2 and 3 a row
along the south edge, with banks 0 and 2 in the west half. The macro pins
are on each macro's west edge on M4, read data in the lower 18 um, write
data above it, and address, enables and clock at the top (the top 4 um of a
256x64, 7 um of a 256x32). Macros are placed in mirrored pairs whose pins
face a shared channel, R0 and MY in the south row and MX and R180 in the
north row. In both rows the address, enable and clock pins then face the
band, and the read data, which has slack, is at the far end.

The channel is sized from the pins it serves. The macros block M1 to M4
only, so a pin leaves on M4 into the channel and turns onto a vertical layer
there. A pair has 278 signal pins, and M3, M5 and M7 offer 62.5 vertical
tracks per micron once the straps are taken off. At a routing share of 0.55
that gives a channel of 8.1 um, and a row of four big pairs and one small
pair is 195.3 um long. The north row therefore ends about 13 um west of the
keep-out. Run 12 tried shares of 0.45, 0.55 and 0.65 (channels of 9.8, 8.1
and 6.8 um) and judged them at global route. The channels stayed nearly
empty at every width, and 0.55 left no overflow and the least wire, because
the shorter rows give the crowded east end of the band more room.

The centre band, 59.6 um tall between the two 42 um rows, holds the logic.
Ingress, tracker, admission and binning sit at the west end, each bank's
queue and read register below or above its own macros, and the egress at
the east end where the read bus ends. East of the rows the band widens to
the full core height in the south and up to the keep-out in the north.
The time base's 18 ref_clk registers and its clock mux stand in a 12 x 12 um
region at the west pins, in both layouts, so that in shift mode the tree
behind the mux is short and lands them near the registers' mean: placed
freely, they lay up to 200 um from the mux and saw clk 87.5 ps after the
other registers at SS (run 41).

The 25 x 25 um keep-out at the northeast corner is for the chip's process
monitor and thermal sensor. It gets a placement blockage and routing
blockages on M1 to M4, and only M5 and above cross it.

==================================  =========================================
pins                                place
==================================  =========================================
s_axis_* and s_axis_credit_*        centre band of the west edge
m_axis_*, m_axis_credit_*,          centre band of the east edge, below the
parity_error                        keep-out
clk, rst_n, ref_clk, ref_rst_n      middle of the west edge
scan_*                              both ends of the west edge
==================================  =========================================

The west edge carries 299 stream pins and the east edge 300. They sit on
every third M4 track (0.144 um), so the 155 pins of the upper half of the
west band take about 22 um of the 28 um that half offers. The scan
pins have a 2 ns budget, so the detour around the macro rows does not matter.

Power uses M1 and M2 rails under the cell rows, M5 and M6 straps, and an M8
and M9 mesh whose M9 straps are the block's supply pins. Signals stay on M1
to M7. The IR budget is 3% per rail, with 6 mW for each 256x64 and 3 mW for
each 256x32 macro, all active, which is 108 mW for the macros. Sign-off adds
a fixed figure to each macro's own Liberty power (about 2.9 mW at a
free-running clock), so the added figures are 3.2 and 0.3 mW. The logic's
power comes from the workload run.

Clock tree
~~~~~~~~~~

The root buffer sits next to the clk pin in the middle of the west edge. The
trunk runs east on M6 along the band and then as a tree on M6 and M7, shaped
to the band, down to 16 leaf-cluster drivers laid 8 by 2 along it. Only a
narrow M6 and M7 corridor is kept for the trunk, and the wide buses run on M4
and M5 under it. At least 95% of the trunk wirelength, from the root to the
last buffer above the leaf clusters, must be on M6 and M7, the rest being
drops to buffer pins.

Clock buffers and gates are SLVT. About nine stages from root to sink at
about 47 ps each in RVT would give about 430 ps, against an insertion limit
of 350 ps. SLVT brings a stage to about 31 ps, about 280 ps in all or about
305 ps with the 9% derate, for about 1% of the cells, well inside the
limit of 28% SLVT cells. Skew stays within
80 ps counting every sink, the macro clock pins with their 25 ps early tap
included.

Kit tightening
--------------

The mission profile tightens the kit. One script, run by make before
synthesis, derives Liberty copies with the 60 ps transition limit into
build/kit/. It reads one table in ps and fF and scales it to each library's
own units, since the cell libraries use ps and fF and the SRAM views ns and
pF. A limit of 40 ps on clock nets cannot be held in Liberty, because the
tree uses the same cells as the data paths, so the constraints set it on
clock paths. The constraints also carry the aging derate at SS. The trunk
layer rule is applied by the clock stage and measured by our own script.

Sizing
------

NUM_CONTEXTS can be 6 to 12. Most per-context state (bucket, tracker,
pointers, credits, registers and counters) scales with it, while throughput
does not depend on it. The flow adds many cells after synthesis, so the
parameter is set from the cell count of the first placement with repair and
not from synthesis alone.

The plan counts on about 48,000 placed cells. Release 1.0 placed 55,634
(run 13), 20,301 of them buffers that repair added after synthesis. A
census of that layout by what each buffer serves (run 15) found the causes,
and release 1.1 removes them in the flow, with the same RTL, synthesized
netlist and outline (run 16). It places 47,611 cells at six contexts
(run 17). By instance name:

==================================================  =======  =======
cells                                               1.0      1.1
==================================================  =======  =======
logic and flops from synthesis                      22,956   22,946
inverters from synthesis                            7,679    7,928
ties                                                --       7
logic rebuilt by setup repair (``remap``)           0        27
buffers for the 60 ps transition and load limits    15,297   13,558
(``load_slew``)
buffers and inverters from setup repair             4,148    0
(``rebuffer``)
hold cells (``hold``)                               4,856    2,530
clock tree                                          697      614
port buffer on ref_rst_n (``ref_rst_n_buffer``)     1        1
placed cells                                        55,634   47,611
==================================================  =======  =======

The 20 macros, 396 spare cells, the decaps, fillers and taps are counted
apart (the ties of 1.0 were among its synthesized cells). Four changes did
it:

* Each driver that breaks the transition limit once placed takes the
  smallest size of its own cell that meets it, ahead of placement repair,
  where release 1.0 put a buffer behind each of them. Most were x1 scan
  flops.
* Hold repair uses one HB4xp67 delay cell where release 1.0 used a chain of
  BUFx2, mostly behind the input ports, which need 40 to 70 ps because an
  input arrives with the registers' mean clock.
* The scan chains are ordered by leaf clock net once the tree stands, so
  that 2,488 hold cells on scan links became 566.
* Setup repair behind the tree only sizes cells and swaps pins and
  threshold flavours, where its buffering step had rebuffered thousands of
  nets.

SDFHx4 is barred to keep the workload power at 132 mW, so a flop load
beyond SDFHx3 takes a buffer. That is most of the 13,558 ``load_slew``
cells that remain: 1,429 on the ports (the 256-bit output leaves each
register through an inverter over about 87 um), 1,327 behind the bank write
data muxes, 966 on the scan enable's 8,172 pins, 1,028 on selects of 32
pins or more, and the rest at one or two per net behind flops and
inverters. Those wires are long, and the limit needs a repeater on them
whatever drives them.

A context costs about 2,500 placed cells on this flow. The same flow at
eight contexts places 52,542 cells on a die of 35,028 um2 at 52% (a probe
in run 16), 4,542 over the plan and beyond the die-area goal of 34,400
um2, so six contexts remain the count that comes nearest.
