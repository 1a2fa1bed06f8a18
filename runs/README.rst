Runs
====

One row for each run that decided something. Setup and hold are at SS and
FF in func, in ps, from the project's own reports unless the record says
sign-off. From run 22 on, setup is at 909 ps. Area is the standard-cell area without taps.

=====  ========  ============  ==========  ======  =====  ============  ===  =========  ==================================
run    contexts  stage         WNS         TNS     hold   overflow      DRC  area um2   record
=====  ========  ============  ==========  ======  =====  ============  ===  =========  ==================================
01     8         placement     +2.0        0       -8.1   3 (estimate)  --   7,902      r01
02     6         placement     -138.9      -2,664  -5.0   --            --   --         r02
02b    6         placement     +3.9        0       -7.4   --            --   --         r02
03     8         GDS           +26.0       0       +10.4  0             0    9,395      r03 (sign-off)
04     6         GDS           +23.4       0       +10.6  2             0    8,215      r04
05     6         sign-off      +30.9       0       +10.2  2             0    8,215      r05 (sign-off)
06     6         sign-off      +26.4       0       +9.7   2             0    8,243      r06 (SIGNOFF PASS)
07     6         make signoff  +26.4       0       +9.7   2             0    8,243      r07 (clean checkout)
08     6         GDS           +32.9       0       +11.9  2             0    7,919      r08 (sign-off slack)
09     6         make signoff  +32.9       0       +11.9  2             0    7,919      r09 (clean checkout)
11     6 to 12   bench         --          --      --     --            --   --         r11
12a    6         global route  +17.5       0       +10.3  17            --   --         r12 (channel 9.8 um)
12b    6         global route  +13.6       0       +10.0  0             --   --         r12 (channel 8.1 um)
12c    6         global route  +14.0       0       +10.0  5             --   --         r12 (channel 6.8 um)
12d    6         GDS           +13.4       0       +10.5  0             --   --         r12 (sign-off slack)
13     6         make signoff  +14.0       0       +11.3  6             0    7,991      r13 (clean checkout)
14     6         release       +14.0       0       +11.3  6             0    7,991      r14 (clean checkout, release bars)
15     6         census        --          --      --     --            --   --         r15 (release 1.0 layout)
16a    6         sign-off      +11.6       0       +9.3   --            --   --         r16 (driver sizing)
16c    6         sign-off      +11.0       0       +10.3  17            --   --         r16 (delay cells)
16e    6         global route  +18.6       0       +10.3  9             --   --         r16 (chains by leaf)
16h    6         sign-off      +29.3       0       +12.0  5             0    7,666      r16 (all causes)
16k    6         sign-off      +27.6       0       +13.8  16            --   7,531      r16 (SDFHx4 barred)
17     6         make signoff  +27.6       0       +13.8  16            0    7,535      r17 (record)
18     6         release       +27.6       0       +13.8  16            0    7,535      r18 (clean checkout, release bars)
19a    6         ECO routed    --          --      --     0             --   --         r19 (spares at the counters)
19b    6         ECO routed    -255.7      -4,148  +14.3  0             --   --         r19 (spares at the drivers)
19     6         sign-off      +27.6       0       +13.8  0             0    7,541      r19 (new cells, sign-off)
20     6         release       +27.6       0       +13.8  --            0    7,541      r20 (clean checkout, both levels)
21     6         sign-off      +27.6       0       +13.8  --            --   7,541      r21 (release 1.2, aged macro derate)
22     6         census        +14.6       0       +10.0  --            --   --         r22 (909 ps, behind the tree)
23     6         sign-off      +29.0       0       +13.8  19            0    7,790      r23 (909 ps, first layout)
23a    6         GDS           +19.8       0       +13.3  --            --   --         r23 (gate drivers by the trunk)
23b    6         GDS           +20.6       0       +14.3  --            --   --         r23 (macro pads)
23c    6         GDS           +13.6       0       +13.3  27            --   --         r23 (port buffers)
24     6         make signoff  +21.3       0       +13.2  27            0    7,763      r24 (clean checkout, 909 ps)
25     6         release       +21.3       0       +13.2  27            0    7,763      r25 (clean checkout, release bars)
26     6         bench         --          --      --     --            --   --         r26 (corrected bench, both grades)
27     6         make signoff  +21.3       0       +13.2  27            0    7,763      r27 (clean checkout of the head)
28     6         sign-off      +21.3       0       +13.2  27            0    7,763      r28 (both grades with the record)
29     6         release       +21.3       0       +13.2  27            0    7,763      r29 (release 2.1, clean checkout, bars at both grades)
30     6         ECO           +21.3       0       +13.2  0             0    7,763      r30 (release 2.2 ECO, parts of both ECO levels)
31     6         release       +21.3       0       +13.2  0             0    7,763      r31 (release 2.2, clean checkout, bars at four levels)
32     6         rebuild       +21.3       0       +13.2  0             0    7,763      r32 (release 2.2 from the head, views, CI alone)
33a    6 (W)     global route  +31.9       0       +10.3  218           --   --         r33 (FRC-W trial over, chosen)
33b    6 (W)     global route  -87.7       -2,750  -1.1   1,227         --   --         r33 (FRC-W trial south)
33c    6 (W)     global route  -289.4      -289    +9.9   380           --   --         r33 (FRC-W trial channel)
33d    6 (W)     global route  +30.5       0       +10.0  1,505         --   --         r33 (FRC-W trial flip)
34     6 (W)     sign-off      +47.2       0       +5.2   170           0    7,567      r34 (FRC-W, 28 of 29 checks, record then written)
35     6         ECO bench     --          --      --     --            --   --         r35 (refused writes to 0x26, both ECO levels)
36     6         comparison    +40.1       0       +13.8  18            0    7,638      r36 (baseline at 1.0 GHz beside FRC-W)
37     6         CI            --          --      --     --            --   --         r37 (CI in lanes, 22:49 to 14:40 alone)
38     6 (W)     release       +47.2       0       +5.2   170           0    7,567      r38 (release 3.0, clean checkout, bars at five levels)
39     6 to 12   ECO bench     --          --      --     --            --   --         r39 (final ECO bench and faulty copies, N = 6 to 12)
40     6         make signoff  +3.3        0       +13.5  54            0    7,772      r40 (egress turns, rst_n release; new layouts)
40w    6 (W)     make signoff  +6.8        0       +9.9   413           0    7,783      r40 (FRC-W, new layout)
41     6         make signoff  +10.0       0       +13.4  28            0    7,974      r41 (egress follow-on; own clock skew failed)
41w    6 (W)     make signoff  +4.4        0       +11.6  302           0    7,993      r41 (FRC-W; own insertion failed)
42     6         make signoff  +11.8       0       +12.7  2             0    7,987      r42 (lost turn mended; own clock checks pass)
42w    6 (W)     make signoff  +5.0        0       +12.9  318           0    7,953      r42 (FRC-W; clock tree feeds earlier)
43     6         make signoff  +11.8       0       +12.7  2             0    7,987      r43 (reset sweep: closing beat)
43w    6 (W)     make signoff  +5.0        0       +12.9  318           0    7,953      r43 (FRC-W; layouts as run 42)
44     6         make signoff  +10.8       0       +12.0  17            0    7,801      r44 (port register's credit; new layout)
44w    6 (W)     sign-off      +3.5        0       +12.3  1,370         0    7,948      r44 (FRC-W; best of four draws, gate drivers)
=====  ========  ============  ==========  ======  =====  ============  ===  =========  ==================================

The hold figures of runs 01 and 02 are before the clock tree and hold
repair. The picture frc_layout.png shows the final layout of run 17, drawn
by ``make picture`` without the power grid, and frc_congestion.png the
congestion of its global routes, drawn by ``make congestion``. From run 08
on, WNS and hold are sign-off's, at SS and at the worst corner, except for
the global-route rows of runs 12 and 16e, which are the flow's own. The
overflow of runs 12a to 12c is what the router left after its rerouting
passes, and that of run 16 and later what global routing left after its
repair.
Run 30 is the release 2.2 ECO on run 29's layout, metal and vias only; its
cell area is release 2.1's, since no cell changed, and
frc_eco2_wiring.png shows its new wiring (``make eco-picture``).
Rows marked (W) are FRC-W, the wide-macro derivative, at 1.0 GHz; the
trials of run 33 ran at four threads to global route, where overflow is
counted against the adjusted capacity (no edge was over its real capacity),
and run 34's picture is frc_w256_layout.png. Run 36's row is the baseline,
release 2.1's flow closed at 1.0 GHz, by sign-off's figure groups.
Run 40's WNS is sign-off's at 909 ps (frc_1100) and at 1.0 GHz (FRC-W), on
rst_n's recovery at the synchronizer; its overflow is counted against the
adjusted capacity after global routing's repair, with no edge over its real
capacity, and so is that of runs 41 to 44; run 41's make signoff failed
on two own clock checks while sign-off passed at every level.
Run 19 is the release 1.2 ECO on run 18's layout. Row 19b gives the
flow's own timing of a routed trial, and the overflow of run 19 is that of
the ECO route, which routes only the changed nets.
