Run 12: the floorplan at 52% starting utilization
=================================================

Runs 04 to 09 started at 48.0% on a core of 239.76 x 149.85 um. The macro
rows were 214.8 um long, because each pair faced a 12 um pin channel, and
the north row has to end west of the 25 um keep-out, so the rows and not the
cell area set the core width. The specification asks for 52% on a 1.6:1
outline, and the limits now bound the die to 34,400 um2.

What changed
------------

The die is now sized at 1.6:1 and the core sits inside it by the 1.08 um
margin, so that cells and macros fill 52% of the core. The floorplan stops
with an error if the macro rows no longer fit that width, in place of
widening the core as it used to.

The channel is sized from the pins it serves. The macros block M1 to M4
only, so a pin leaves on M4 into the channel and turns onto a vertical
layer there. A pair has 278 signal pins, and M3, M5 and M7 give 62.5
vertical tracks a micron once the straps are taken off. The channel is
the width at which those tracks take the pins at a routing share
``FRC_CHANNEL_USE``. We tried three shares on the netlist of run 09, each
to global route at four threads, with the same settings otherwise.

===========================  ===========  ===========  ===========
figure                       trial a      trial b      trial c
===========================  ===========  ===========  ===========
routing share                0.45         0.55         0.65
channel                      9.83 um      8.05 um      6.80 um
macro row                    203.9 um     195.0 um     188.8 um
overflow, first routes       3,961        3,402        2,524
overflow after rerouting     17           0            5
edges over after repair      12           0            3
wire at global route         498,401 um   485,593 um   503,134 um
setup at global route        +17.5 ps     +13.6 ps     +14.0 ps
hold at global route         +10.3 ps     +10.0 ps     +10.0 ps
===========================  ===========  ===========  ===========

The congestion pictures (``make congestion``, drawn from the router's
guides by scripts/congestion_map.py) show the channels nearly empty at
every width. The hot spot is the east half of the band, where the shared
read bus meets the egress registers, and a shorter row leaves the band
more room there. Trial b left no overflow after either routing pass and the
least wire, so the channel share is 0.55 (8.1 um on the final outline).

The floorplan check now holds the starting utilization to 52% within one
row and one site of snapping, and the die to 1.6:1. On the floorplan of
run 09 it fails, as it should::

  FAIL utilization: 48.03% of a 239.76 x 149.85 um core, target 52% within 0.11
  FAIL outline: die 241.92 x 152.01 um, 36774 um2, 1.5915:1, target 1.6:1 within 0.0032

and on the new one it passes::

  PASS utilization: 51.98% of a 231.12 x 143.64 um core, target 52% within 0.11
  PASS outline: die 233.28 x 145.80 um, 34012 um2, 1.6000:1, target 1.6:1 within 0.0033
  PASS macro pin edges face a channel: 10 channels of 8.10 to 8.10 um, allowed 2.16 to 12

The centre band is 59.6 um tall, 6.2 um less than before. The clock tree
script finds the band by query and lays its trunk and taps inside it, so
it needed no change. The bank holding registers and the read bus are left
to the placer, which keeps them below and above their macros.

Two faults found on the way
---------------------------

Trial b, routed and through the ECO, read +15.8 ps of setup in the flow
and -0.3 ps in sign-off's slack check, on the admission bucket loop
(``gain_rate[1]`` to ``bucket[27]`` of context 3). The technology LEF
gives the cut layers no resistance, so our extraction left the vias out,
while sign-off sets them. The flow now gives the cuts the platform's own
via resistance before every extraction. On the same layout the flow then
read -6.1 ps at SS, a little worse than sign-off.

The same path carried a hold buffer (``hold146618``) in front of the
bucket register that cost 31 ps. It came from the ECO in shift mode, which
ran with the slow and the fast corner loaded together. In that session the
fast corner gets the aged late derate and the slow clock latency behind
the time-base mux, and hold repair at a 10 ps margin added 1,623 buffers,
where a session at the fast corner alone finds 12 hold misses and the
ref_rst_n removal miss (-58.1 ps). The shift ECO now runs first, at the
fast corner alone, and the functional ECO follows on its result, so setup
repair sees every hold buffer.

Trial d, the same netlist on the final outline with both fixes, through
the whole flow:

::

  eco: shift before, setup 7447.98 ps, hold -58.07 ps, limits met
  eco: shift after, setup 7449.33 ps, hold 12.48 ps
  eco: func before, setup -8.98 ps, hold 12.48 ps, limits broken
  eco: func after, setup 6.76 ps, hold 10.58 ps

  PASS  electrical   13 of 13 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=1 setup_slack_ns=0.013394 hold_slack_ns=0.010545

=============================  ================  ================
figure                         run 09            trial d
=============================  ================  ================
core                           239.76 x 149.85   231.12 x 143.64
die area                       36,774 um2        34,012 um2
starting utilization           48.0%             51.98%
setup, func SS (sign-off)      +32.9 ps          +13.4 ps
hold, worst (sign-off)         +11.9 ps          +10.5 ps
placed cells                   55,991            52,985
=============================  ================  ================

Trial d used the netlist of run 09. The closing run takes the RTL with the
bank offset by context, and its record gives the final figures. Only
sign-off's electrical, slack and clock checks ran on the trials.
