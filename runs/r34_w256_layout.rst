Run 34: FRC-W to GDS and its first whole sign-off
=================================================

FRC-W's chosen floorplan (run 33) went through the block's flow at eight
threads, ``make w256-gds``: scan, the own clock trunk, repair, global and
detailed routing, the scripted ECO stages on the routed database (shift at
the fast corner, then functional at both), decaps and fill. This record
covers the clock fixes that the first layout needed, the layout's figures,
the macro power that the IR run took, the own checks and sign-off. The
layout is that of the head's files from commit 3da9d48 on.

Clock slew
----------

The first layout (build of commit 607d919's predecessors, the tree stage as
release 2.1's) failed the own clock slew check at SS::

    clock_slew: func slow, extracted parasitics, 9561 pins, worst 47.8 ps at u_bank_3.u_sram.u_parity/clk (limit 40)
    clock_slew: FAIL 42.1 ps at u_bank_2.u_hold_gate.u_icg/CLK

Two causes. The tree stage keeps every macro's clock buffer inside the
band, right for release 2.1 where each macro's clock pin sits on the band's
edge, but a parity macro's pin stands 42 um above the band here, so its
buffer drove 42 um of wire and the 25 fF pin. And the bank clock gates,
which the stage moves to the middle of their registers, gather at the top
of the band under the data pins, 25 um from their group driver on the
trunk line; that net read 26.2 ps at the driver and 42.1 ps at the farthest
gate.

================================================  ================================  ===========================
attempt                                           worst clock slew at SS            skew / insertion at SS
================================================  ================================  ===========================
release 2.1's placement of both                   47.8 ps, parity macro clock pin   --
macro buffer at the macro's edge, driver half     41.9 ps, a macro buffer's input   68.2 / 319.2 ps
way to its gates                                  (the feed's wire from the band)
buffer and driver each half way                   **37.5 ps**, a leaf buffer        68.2 / 320.1 ps
================================================  ================================  ===========================

The settings are the derivative's own (FRC_CTS_MACRO_SHIFT and
FRC_CTS_GATE_SHIFT at 0.5, tools/w256.mk), and flow/cts.tcl places as
before without them.

The parity macros' clock pins still arrive 30 to 40 ps after the registers'
mean (320.1 ps against 280.3 ps at SS), where the data macros' arrive about
28 ps before it. No branch net of the tree lies within 40 um of a parity
pin, so their buffers are fed from the nearest tap. Sign-off's hold at FF
passes at every macro input, so this stays a listed weakness rather than a
fix.

Layout
------

==========================================  ================================
figure                                      FRC-W (sign-off unless marked)
==========================================  ================================
die                                         232.42 x 145.26 um, 33,761 um2
core utilization (cells, taps, macros)      61.5%
placed cells (no fill, decap or tap)        49,441
standard-cell area                          7,567.2 um2
setup, func SS                              +47.2 ps
hold, func FF / shift FF                    +13.9 ps / +5.2 ps
wire length, vias                           483,642 um, 495,829
global route, flow's own, after repair      +32.8 ps setup, +10.2 ps hold,
                                            170 tracks over the adjusted
                                            capacity, none over the real one
detailed-route violations at the end        0
ECO stages, flow's own                      +39.0 ps setup, +14.3 ps hold
DRC, LVS                                    pass (72 of 360 windows, the
                                            stock-block rules not judged)
power on the workload, TT                   132.16 mW (macros 109.77 mW)
static IR drop                              1.95% (13.65 mV)
==========================================  ================================

Macro power before IR
---------------------

Before the IR result was read, sign-off's per-instance power list of the
static IR run (its ``::so::watts`` list for VDD) was checked for each macro
(``make w256-macro-power``, scripts/macro_power.py)::

    u_bank_0.u_sram.u_data           fakeram7_256x256     24.268    24.00  ok
    u_bank_0.u_sram.u_parity         fakeram7_256x32       3.150     3.00  ok
    u_bank_1.u_sram.u_data           fakeram7_256x256     24.317    24.00  ok
    u_bank_1.u_sram.u_parity         fakeram7_256x32       3.153     3.00  ok
    u_bank_2.u_sram.u_data           fakeram7_256x256     24.331    24.00  ok
    u_bank_2.u_sram.u_parity         fakeram7_256x32       3.148     3.00  ok
    u_bank_3.u_sram.u_data           fakeram7_256x256     24.255    24.00  ok
    u_bank_3.u_sram.u_parity         fakeram7_256x32       3.151     3.00  ok
    macro_power: 8 macros, 0 outside 10% of the assumed power

Each is the macro's own Liberty power on the workload (3.07 and 2.85 mW,
power/instances.tsv) plus the locked addition of 21.2 or 0.3 mW. Held to
6 mW for the 256x256 the check fails (``make w256-macro-power-bad``: 4
outside). The IR result was read after this.

Own checks
----------

``make w256-own-checks`` on the final layout, all passed:

======================================  =================================================
check                                   result
======================================  =================================================
scan shift, 16 chains                   9,193 bits through chains of 509 and 510 flops,
                                        0 mismatches
four-state, RTL and final netlist       XCHECK PASS, XCHECK PASS
clock slew, every corner and mode       37.5 ps worst (SS), limit 40
skew, insertion at SS                   68.2 ps (limit 80), 320.1 ps (limit 350), the 8
                                        macro clock pins among the sinks
trunk on M6 and M7                      99.41% of 906.5 um over 14 nets
SLVT share                              8.67% (limit 28)
floorplan                               utilization 52.09%, outline 1.6000:1, keep-out,
                                        one north row, channels 12.64 and 4.37 um,
                                        pin sides, 16 chains; on the floorplan, placed
                                        and post-tree DEFs
floorplan check on bad copies           flipped macro, macro in the keep-out, narrowed
                                        channel, scan input in the band: each rejected
spare reach                             49 registers, each with a group within 10 um
hand-off views at 1.0 GHz               build/handoff_w256, check_handoff PASS (trunk
                                        99.41%, 48 libraries tightened)
======================================  =================================================

Sign-off
--------

``signoff run signoff/frc_w256.toml -j 8`` whole on this layout::

    SIGNOFF FAIL frc_w256 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but record, which needs the level's rows in
runs/signoff.csv; they were written by a run of the figure groups with
--record (bench, size, placement, routing, power, slack, exceptions,
constrained) and committed. Coverage 99.7% of lines and 99.3% of branches
(own bench alone 99.7% / 99.0%), mutants 96.7% of all and 100% of control
(own bench alone 93.3% / 100%), the one named survivor release 1.1's
ingress ``port_last`` reset value. That run used the ECO bench as it was
before run 35's cases. The head's bench (run 35) then passed on FRC-W's
RTL and both netlists (``--only bench,gatesim``: 16 of 16 and 24 of 24).

A clean clone of commit 824c6f4 with build/ a link to an empty folder then
ran ``make w256-gds`` at eight threads and wrote the same final.def and
final.v byte for byte (sha256 bd674280e3dba63b and 4ed97278027e0060), so the
layout judged here is the head's.

With the rows committed, ``make w256-signoff-run W256_SIGNOFF_RECORD=--release``
on a clone of commit 824c6f4, reading this layout::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS frc_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars coverage and mutants bind on the design's own bench
alone: 99.7% of lines, 99.0% of branches, 93.3% of all mutants and 100% of
control, all above the bars. That run used the head's ECO bench.

Not run yet: release 3.0's run, ``make signoff`` with the release bars at
all five levels on a clean checkout of the release commit.
