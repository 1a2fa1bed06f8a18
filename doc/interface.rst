FRC interface
=============

The FRC block takes one 256-bit AXI4-Stream from up to twelve camera
contexts, decides per frame whether each frame passes, is decimated or is
skipped, spills the admitted words into one ring per context, and sends them
on to the image signal processor (ISP) on a second stream of the same format.
Flow control on both streams is by credits, returned one per cycle, in place
of TREADY. This page gives everything that can be seen at the ports and
through the configuration packets, and is the reference for the testbench
and the reference model. Sizes are given for ``NUM_CONTEXTS`` = N (6 in this
build), with R = floor(256 / N) rows per context and bank, so a ring holds
4R words (168 at N = 6, 128 at N = 8).

Ports
-----

Every output is driven from a register. Every input is sampled on the rising
edge of ``clk``, except the clocks, the resets and ``ref_clk``'s own domain.

======================  ===  =====  ====================================================
port                    dir  width  meaning
======================  ===  =====  ====================================================
clk                     in   1      core clock, 1.0 GHz, or 1.1 GHz in the faster grade
rst_n                   in   1      core reset, active low, asynchronous assertion
ref_clk                 in   1      time-base clock, 100 MHz, asynchronous to clk
ref_rst_n               in   1      time-base reset, active low, asynchronous assertion
s_axis_tvalid           in   1      ingress beat valid
s_axis_tdata            in   256    ingress data
s_axis_tuser            in   32     ingress byte parity, bit i covers tdata[8i+7:8i]
s_axis_tdest            in   4      ingress context
s_axis_tlast            in   1      last beat of an ingress packet
s_axis_credit_valid     out  1      one ingress credit returned this cycle
s_axis_credit_dest      out  4      context of that credit
m_axis_tvalid           out  1      egress beat valid
m_axis_tdata            out  256    egress data
m_axis_tuser            out  32     egress byte parity
m_axis_tdest            out  4      egress context
m_axis_tlast            out  1      last beat of an egress packet
m_axis_credit_valid     in   1      one egress credit returned by the ISP
m_axis_credit_dest      in   4      context of that credit
parity_error            out  1      set by any parity mismatch seen at the egress, cleared by a write to PARITY_ERRORS
scan_en                 in   1      scan shift enable
scan_mode               in   1      test mode: ref_clk's logic runs on clk, resets bypass
scan_in                 in   16     scan chain inputs
scan_out                out  16     scan chain outputs (low until scan is inserted)
======================  ===  =====  ====================================================

In functional mode ``scan_en`` and ``scan_mode`` are held low.

Parity
~~~~~~

The parity bit of byte i is even: ``tuser[i]`` equals the XOR of
``tdata[8i+7:8i]``. The byte check is the XOR of the eight data bits and the
parity bit, so it is 0 on a good byte. The block never regenerates parity
from data alone. Where it changes a byte, the new parity bit is the parity
of the new byte XORed with the checks of every input byte that contributed to
it (the substitution-table method of the paper on parity-based fault
detection for AES, Section 4). An upstream error therefore reaches the egress
as a parity mismatch.

Flow control
------------

Ingress credits
~~~~~~~~~~~~~~~

The block grants at most one ingress credit per cycle, as
``s_axis_credit_valid`` with the context in ``s_axis_credit_dest``. A credit
allows the sender one beat of that context. The sender starts a packet only
when it holds credits for all of its beats. A credit that appears on the
ports after clock edge t can be used by a beat sampled at edge t+1 or later.

For each context the block keeps a used count: ring occupancy plus words in
flight in the pipeline plus credits outstanding at the sender. A credit is
granted only while the used count is below the context's high watermark.
Contexts that qualify are served round robin. A beat that is dropped, merged
by binning, or consumed (a configuration write) gives its credit back to the
used count, and the block then grants it again. A word leaves the used count
when it is sent on the egress.

Egress credits
~~~~~~~~~~~~~~

The ISP returns egress credits one per cycle at most on
``m_axis_credit_valid`` and ``m_axis_credit_dest``, and may return up to 2047
credits per context in all. A credit for a context N or above is ignored.
Each beat sent on the egress uses one credit of its context. At reset the
block holds no egress credits. A credit sampled at edge t is registered at
the port and counts for a packet whose header leaves the egress after edge
t+7 or later. For a packet that follows the previous packet of its context
with no idle cycle between (Egress), it counts when that header leaves after
edge t+3 or later behind a one-beat packet, t+4 behind a two-beat packet,
t+5 behind a three-beat packet, and t+6 behind a longer packet. With one
or two idle cycles between, it may already count from those edges, and
behind a one-beat packet with three idle cycles between from t+6. With the
egress idle and nothing ahead of it, a packet made eligible by a credit
sampled at edge t leaves after edge t+7.

The ISP must return at least MAX_PACKET credits for every context (the
register below), since a context is served only when it holds that many.

Packets
-------

Every packet starts with a header beat whose byte 0 (``tdata[7:0]``) gives
the type. Byte k is ``tdata[8k+7:8k]``. Fields of several bytes are
little-endian (n is ``tdata[47:32]``). Fields not listed pass through
unchanged and are covered by their parity.

====  ==============  =======  ===================================================
type  name            beats    header fields
====  ==============  =======  ===================================================
0x01  line            1 + n    byte 1 flags, bytes 2-3 line number, bytes 4-5 n
0x02  frame start     1        byte 1 flags, bytes 2-3 frame number
0x03  frame end       1        byte 1 flags, bytes 2-3 frame number
0x04  config write    1        byte 1 register address, bytes 4-7 value
0x05  config read     1        byte 1 register address
0x06  status          1        egress only: byte 1 address, bytes 4-7 value
====  ==============  =======  ===================================================

The count n is the number of pixel beats after the line header, from 0 to
4R-1, so a packet fits one ring (167 pixel beats, 2,672 pixels, at N = 6).
A pixel beat holds sixteen 16-bit pixels, pixel j in ``tdata[16j+15:16j]``,
in the sensor's Bayer order, so pixels j and j+2 have the same color.
``tlast`` is set on the last beat of every packet.

Packets of different contexts interleave only at packet boundaries, and
``tdest`` of every beat equals its header's.

On the egress the flags byte of a line header has bit 0 set when the line was
binned, and the flags byte of a frame marker holds the frame's decision in
bits 1:0 (0 pass, 1 buffered, 2 decimated, 3 skipped). Other bits of byte 1
are zero on the egress.

Decisions
---------

Time base
~~~~~~~~~

An 8-bit Gray counter runs on ``ref_clk``. The core samples it through a
two-stage synchronizer, and counts one tick whenever the sampled code is the
successor of the previous sample. A sample equal to the previous one adds
nothing. Any other change (a jump, as after a reset of the ``ref_clk`` domain
alone, or the first sample after a core reset) adds nothing and is taken as
the new previous sample. At 100 MHz there is one tick every 10 ns.

Token bucket
~~~~~~~~~~~~

Each context has a signed bucket with 19 integer and 16 fraction bits
(36 bits in two's complement). On a tick the bucket gains RATE (8 integer and
16 fraction bits). At a frame end it loses the number of words that were
written into the ring for the context's line packets since its frame start
(headers included, frame markers and status packets not), counted with 18
bits and saturating at 262,143. The count runs from the frame start and is
not cleared at a frame end, so a second frame end without a frame start
between debits the same words again. A tick and a frame end can happen in
one cycle. The result is capped at DEPTH (whole beats) and floored at
-524,288 beats. The bucket resets to zero.

At a frame start the bucket's integer part (the bucket rounded towards minus
infinity) is compared with the levels (the levels are unsigned):

=============================================  ==========
condition                                      decision
=============================================  ==========
CONTROL.enable = 0                             pass
bucket >= PASS_LEVEL, ISP not behind           pass
bucket >= PASS_LEVEL, ISP behind               buffered
DECIMATE_LEVEL <= bucket < PASS_LEVEL          decimated
bucket < DECIMATE_LEVEL and < PASS_LEVEL       skipped
=============================================  ==========

The ISP is behind for a context when its ring occupancy is above
LOW_WATERMARK or it holds no egress credit. OCCUPANCY and ISP_CREDITS are
taken as they stand two edges after the frame start is sampled, so the frame
start and the words sampled at the edge before it are not yet in OCCUPANCY.
A buffered frame is sent exactly as a passed one, and is only counted apart.

The decision holds for the frame's lines until the next frame start of that
context, and is pass after reset. A frame end one beat after a frame start,
or a frame start one beat after a frame end, of one context is allowed: the
frame start always sees a bucket that already holds the previous frame end's
debit.

Decimation and binning
~~~~~~~~~~~~~~~~~~~~~~

In a decimated frame every line is binned 2:1. Output pixel 2m of an input
beat is the mean, rounded down, of input pixels 4m and 4m+2, and output pixel
2m+1 that of 4m+1 and 4m+3, so a beat gives eight pixels. The eight pixels of
an odd pixel beat (first, third, ...) fill the low half of an output beat
(``tdata[127:0]``) and those of the following even beat the high half.
Pixel beats pair in the order they are written, so a beat dropped inside the
line does not break a pair. Each
byte of an output pixel takes as its check the XOR of the checks of all four
input bytes of its two input pixels.

A line of n pixel beats leaves as a header and ceil(n/2) pixel beats, with
the header's count rewritten to ceil(n/2) and flags bit 0 set. With n odd the
last output beat has its high half zero, with zero parity. The floor(n/2)
merged beats give their credits back. In a skipped frame every line packet is
dropped whole and its credits are given back. Frame markers of every
decision pass to the egress, with the decision in their flags.

Rings
-----

Context c owns rows c*R to c*R+R-1 of each of the four banks. Word i of its
ring (counting every word written since reset, modulo 4R) goes to bank
(i + c) mod 4 at row c*R + (i div 4) mod R. The bank offset by context means
that contexts whose rings have taken the same number of words (sensors that
run in step) write different banks, so their frame markers, sent back to back,
spread over the four banks instead of queueing in one. A word is visible to the egress from the cycle
after it reaches the ring, and stays in the ring until it is sent. Words of
one context leave in the order they were written.

Ingress checks
--------------

The ingress keeps, for each context, the number of credits that the sender
holds (granted, not yet used). Each beat is charged to a context as follows.

* A beat that starts a packet is charged to its ``tdest``, if that is below N
  and the context holds a credit. Otherwise it is charged to nothing.
* A beat inside a packet is charged to the packet's context (its header's
  ``tdest``), whatever its own ``tdest``, if that context holds a credit.
  The sender must count its credits the same way.

A beat's place in its packet counts every beat since the header, dropped
ones too, and a packet's count is complete when n of its words are written.

A charged beat that is dropped gives its credit back. The outcome of each
beat:

======================================================  ===========================
case                                                    outcome
======================================================  ===========================
header, tdest >= N                                      packet dropped to its tlast
header, not charged (no credit)                         packet dropped to its tlast
byte check fails in any of the header's 32 bytes        packet dropped to its tlast
header type unknown (0, 0x06 and above)                 packet dropped to its tlast
line header with n > 4R-1                               packet dropped to its tlast
header while the context's previous packet awaits its   packet dropped to its tlast
early end on the egress (below)
config write                                            consumed, credit given back
config read                                             replaced by a status packet
frame start or end                                      passes, decision in flags
line header                                             passes, or dropped whole in
                                                        a skipped frame
pixel beat k <= n, own tdest, charged                   written (binned when decimated)
pixel beat k > n (beyond the count)                     dropped
beat inside a packet with another tdest                 dropped
beat inside a packet, not charged                       dropped
======================================================  ===========================

Every dropped beat is counted in BEATS_DROPPED of the context it is charged
to, or in the global BAD_BEATS when it is charged to nothing.

A packet that ends (``tlast``) before its count is complete has ended early.
Its last written word is recorded for its context, and the egress sets
``m_axis_tlast`` on that word instead of at the count. If that word has
already left the egress when the end is recorded (as when the beat carrying
``tlast`` is itself dropped), the egress closes the packet with one extra
beat of zero data, all parity bits set (so every byte check fails) and
``m_axis_tlast``, which uses one egress credit. A word has left once it has
been sent on ``m_axis``, so a word that was read ahead but not yet sent
still gets ``m_axis_tlast``. With the beat carrying ``tlast`` sampled at
edge t, a recorded word sent on ``m_axis`` after edge t+4 or earlier is
followed by the closing beat, and one sent after edge t+5 or later carries
``m_axis_tlast``. Further packets of that context, of every type, are
dropped to their ``tlast`` until the egress has made that ``tlast``. A
header of that context sampled at the edge that puts that ``tlast`` on
``m_axis``, or later, is taken. A packet that wrote no word records no
early end.

A binned line that ends early on an odd pixel beat writes the held half
with its high half zero, and that word is the recorded early end. If the
beat carrying ``tlast`` is dropped while a half is held, the held half is
written as the last word with that beat's credit when the beat is charged,
and the packet is closed as above when it is not. Every charged beat of
such a line is then counted once, in a written word, in BEATS_MERGED or in
BEATS_DROPPED. With the beat charged, the held half leaves on its own like
the last beat of an odd line, so BEATS_MERGED counts only the completed
pairs, and the dropped beat counts in BEATS_DROPPED. Without a credit the
held half is lost and counts in BEATS_MERGED, since its credit went back
when it was held, and the dropped beat counts in BAD_BEATS. For example,
three written pixel beats followed by a charged ``tlast`` beat of another
``tdest`` leave as the header and two words, the second holding the third
beat's pixels in its low half with ``m_axis_tlast``, and add one to
BEATS_MERGED and one to BEATS_DROPPED.

Egress
------

The egress sends one packet at a time and each beat of it in order, one beat
per cycle while words are visible and credits last. A context is eligible
when its next packet's header is visible and it holds at least MAX_PACKET
egress credits. Among eligible contexts, those whose whole packet is already
in the ring are chosen first, round robin, and a packet still arriving is
started in cut-through only when no complete one waits. The context on the
egress takes part with its next packet while its current one ends, and a
chosen context that waits for a full write queue keeps its turn. Within a
packet the egress waits, without gaps of its own, for words that are not yet
visible.

``m_axis_tlast`` is set on the header of a one-beat packet, on pixel beat n
of a line (n as the header, after any rewrite, says), or at a recorded early
end. Every beat's parity is checked at the egress. A mismatch in any byte
sets ``parity_error``, counts once in PARITY_ERRORS of the beat's context,
and the beat is still sent unchanged. ``parity_error`` stays high until a
write to PARITY_ERRORS or the next core reset (see Clearing the parity
alarm).

A packet of one or two beats costs the egress up to two idle cycles, and a
longer packet none: the scheduler reads ahead in the same context before it
knows the packet's length, and discards that read-ahead when the packet
turns out to be shorter. It never starts the following packet without
MAX_PACKET credits. When the same context's next packet is chosen, or no
other context is waiting, and that context's credits cover it, the words
read ahead are kept as the start of that packet instead, and no cycle is
lost.

Latency
~~~~~~~

A beat of a passed line into an empty ring, with egress credits in hand and
the egress idle, is sampled at the ingress at edge 0 and leaves on
``m_axis_*`` after edge 8, so cut-through takes 8 cycles. A binned beat
counts from the second input beat of its pair.

Throughput
~~~~~~~~~~

Ingress and egress each move one beat every cycle in the steady state of
passed lines, with all contexts streaming and the ISP returning credits as
fast as it takes beats.

Registers
---------

Configuration packets address the registers of their own context (the
packet's ``tdest``). The value is bytes 4-7 (``tdata[63:32]``). A write to a
read-only or unknown address is ignored, except that a write to
PARITY_ERRORS clears ``parity_error`` (below), and a read of an unknown
address returns zero. Fields narrower than 32 bits read back zero-extended (BUCKET is
sign-extended).

=======  ================  ====  ======  ============================================
address  name              bits  reset   meaning
=======  ================  ====  ======  ============================================
0x00     CONTROL           1     0       bit 0 enable: 0 passes every frame
0x01     RATE              24    0       bucket gain per tick, 8.16 fixed point
0x02     DEPTH             19    0       bucket cap in beats
0x03     PASS_LEVEL        19    0       level for pass, in beats
0x04     DECIMATE_LEVEL    19    0       level for decimation, in beats
0x05     HIGH_WATERMARK    9     4R      credit limit on the used count
0x06     LOW_WATERMARK     9     2R      ring occupancy above which the ISP is behind
0x07     MAX_PACKET        9     4R      egress credits needed to start a packet
0x10     BUCKET            32    0       integer part of the bucket (read only)
0x11     OCCUPANCY         9     0       words in the ring (read only)
0x12     ISP_CREDITS       11    0       egress credits held, less reads issued (read only)
0x13     DECISION          2     0       decision of the current frame (read only)
0x20     FRAMES_PASSED     16    0       counters, wrapping (read only)
0x21     FRAMES_BUFFERED   16    0
0x22     FRAMES_DECIMATED  16    0
0x23     FRAMES_SKIPPED    16    0
0x24     BEATS_DROPPED     16    0
0x25     BEATS_MERGED      16    0
0x26     PARITY_ERRORS     16    0       counter, saturating at 0xFFFF (read only; a write clears ``parity_error``)
0x28     BAD_BEATS         16    0       beats charged to no context, saturating at
                                         0xFFFF (any context reads it)
=======  ================  ====  ======  ============================================

The six event counters from FRAMES_PASSED to BEATS_MERGED wrap from 0xFFFF
to 0, since software reads them as differences between two samples.
PARITY_ERRORS (of each context) and BAD_BEATS are the block's evidence of
faults, and they saturate: an event at 0xFFFF leaves the count at 0xFFFF,
and only a core reset clears it. A wrapping error count would read a small
number, or zero, while faults go on, and a reader that samples once per
fault-tolerant interval could not tell 1 fault from 65,537. Saturation
does not affect ``parity_error``. A core reset clears a saturated
count like any other: an event in the cycle in which ``rst_n`` falls is lost
with the reset, and an event on the first beat accepted after the reset
(edge 4 below) counts as 1.

Releases 1.0 and 1.1 wrap PARITY_ERRORS and BAD_BEATS like the other
counters (an event at 0xFFFF gives 0). They saturate from release 1.2 on.

Writes are clamped as they are stored. MAX_PACKET is clamped to 1..4R.
HIGH_WATERMARK is clamped to MAX_PACKET..4R, and a write of MAX_PACKET above
the stored HIGH_WATERMARK raises HIGH_WATERMARK to it, so a context can
always take a whole packet. Software must therefore keep MAX_PACKET at
least as large as the context's longest packet (1 + n beats). LOW_WATERMARK
is clamped to 4R. RATE, DEPTH and the levels take the low bits of the value,
the three clamped registers compare the whole 32-bit value, and a MAX_PACKET
write of 0 stores 1.

A status packet answers a config read. It takes the read's place in the
context's ring and its credit, so answers keep their order with the
context's other packets. Its header has type 0x06, the address in byte 1,
the value in bytes 4-7 and all other bytes zero.

Clearing the parity alarm
~~~~~~~~~~~~~~~~~~~~~~~~~

A config write to PARITY_ERRORS (0x26) of any context clears
``parity_error``, so a safety manager can re-arm the alarm after a transient
fault while the other contexts keep streaming. Its value is ignored. The
write is accepted as every config write is (context below N, charged, good
byte check, no early end pending; see the table of ingress outcomes). If its
header is sampled at the ingress at edge t, ``parity_error`` is low after
edge t+3, the edge at which a write to RATE would load that register. The
PARITY_ERRORS counts and BAD_BEATS are not changed and clear only at a core
reset, since they are the record of the faults.

A mismatching egress beat on the ports after edge t+2 sets ``parity_error``
at edge t+3 as usual: the set wins over the clear, so no fault is lost. A
word that was corrupted before the clear and leaves the egress after it sets
``parity_error`` again. A read of 0x26, a write to any other address and a
write while ``parity_error`` is low change nothing. Writes to the other
read-only addresses stay ignored.

Releases 2.1 and earlier have no clear: ``parity_error`` stays high until the
next core reset, and a write to 0x26 is ignored like any write to a
read-only register.

Ordering where requests meet
----------------------------

================================================  ===============================================
case                                              outcome
================================================  ===============================================
config write, then any later beat of the          the later beat sees the new value (a frame
ingress stream                                    start right after a level write uses it)
config read of a counter                          includes every earlier beat of the ingress
                                                  stream; egress events (PARITY_ERRORS,
                                                  ISP_CREDITS, OCCUPANCY) are a snapshot taken
                                                  within a few cycles, order free
frame end and frame start of one context on       both decided, the start against the debited
consecutive beats                                 bucket
tick in the cycle of a frame end                  both applied in that cycle (one three-input
                                                  sum), then capped and floored
credit granted and a beat of that context in      the beat is charged against credits held
one cycle                                         before the grant (see Ingress credits)
egress credit in the cycle a packet starts        counted from the next decision (see Egress
                                                  credits)
read and write of one bank in one cycle           the read wins, the write waits in the bank's
                                                  two-entry queue; with the queue full the oldest
                                                  write goes and the read waits one cycle, and
                                                  again in each further cycle of a write burst
                                                  into that bank (at most N writes, so up to about
                                                  N-2 cycles, and only where the contexts' ring
                                                  indices differ so as to meet in one bank)
read of a word still in a write queue             returns the queued word (newest match)
egress send and a credit grant of one context     both applied; the used count moves by their sum
in one cycle
MAX_PACKET write against the egress               a write that loads at edge L counts for every
                                                  packet whose header leaves after edge L+7 or
                                                  later; for earlier headers either value may
                                                  apply
write to PARITY_ERRORS and a mismatching egress   ``parity_error`` stays high (the set wins)
beat in the cycle before the write's clear edge
================================================  ===============================================

Resets
------

Both resets assert asynchronously into their synchronizers; the other
registers, the port registers included, take the reset at each rising edge
of ``clk`` while ``rst_n`` is low, so ``clk`` runs during the reset. Both
resets are released through a two-stage synchronizer in their own clock
domain.

``rst_n`` resets every register of the core: rings empty, all credits (both
directions) zero, registers and counters at their reset values, the decision
of every context pass, ``parity_error`` low. The memories keep their
contents, which are never read before they are written. It must be held low
for at least 4 cycles of ``clk``. From the first rising edge of ``clk`` with
``rst_n`` low until the accept edge below, no beat and no egress credit is
accepted, no ingress credit is granted and ``m_axis_tvalid`` is low. The
sender and the ISP must be reset with the core, since their credit counts
are lost.

If ``rst_n`` rises at least 100 ps before a rising edge of ``clk``, call the
first such edge 1. Beats and egress credits are accepted from the one sampled
at edge 4; earlier ones are ignored. The first ingress credit appears on the
ports after edge 4 at the earliest. A release within 100 ps of an edge,
before or after it, may be taken at that edge, one edge before edge 1, and
every edge number here is then one lower. The ISP therefore presents no
egress credit before edge 4.

``ref_rst_n`` resets the Gray counter to zero and nothing else. It must be
held low for at least 4 cycles of ``ref_clk``. The core sees the counter
jump and adds no tokens until it counts again, so a context loses the tokens
of the reset's length plus up to three ticks.

Both resets may be asserted together or apart, in any order.

Test mode
---------

With ``scan_mode`` high, the Gray counter runs on ``clk``, and both resets act
directly (unsynchronized) from their ports. ``ref_clk`` may keep running and
is ignored. ``scan_mode`` may change only while ``rst_n`` and ``ref_rst_n``
are both low, and ``rst_n`` is held low for at least 4 cycles of ``clk`` in
test mode too. With ``scan_en`` high every scan
flop shifts: chain k runs from ``scan_in[k]`` to ``scan_out[k]``, sixteen
chains at up to 100 MHz. A scan flop of the kit gives its inverted output,
so a chain may invert the shifted data; the chain's order and polarity are
given by the scan stage's report.
