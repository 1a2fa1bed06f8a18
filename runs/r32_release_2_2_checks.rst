Run 32: release 2.2 rebuilt from the head, its views against release 2.1's, CI alone
====================================================================================

Three checks on release 2.2 (commit a29d2db, signed off by run 31) before
the derivative's work went on.

Rebuild from the head
---------------------

The derivative's files are its own, but five lines that release 2.1's flow
reads changed with it (flow/setup.tcl, flow/cts.tcl, kit/tighten.py, the
Makefile's stage stamps and the make include, each reason in commit
32648fa's message). Each stage stamp covers the set-up script, so every
stage of ``frc`` and the ECO ran again. A clean clone of the head with these
changes (the files of commit 32648fa that release 2.1's flow and the ECO
read), build/ a link to an empty cache folder, ran ``make gds`` and then
``make eco-gds eco-synth`` at eight threads:

=============================  =====================  ======================
file                           sha256 (first 16)      against run 31
=============================  =====================  ======================
build/frc/final.def            1a0cca6f19ee815d       equal
build/frc/final.v              559bf287215fdc22       equal
build/frc_eco2/final.def       b410bc7d80bde2a0       equal
build/frc_eco2/final.v         dcfa8183a46e215c       equal
=============================  =====================  ======================

``scripts/gds_layer_diff.py`` against run 31's GDS files::

    frc       gds_layer_diff: via placements identical
              gds_layer_diff: 0 of 41 layers differ
    frc_eco2  gds_layer_diff: via placements identical
              gds_layer_diff: 0 of 41 layers differ

and sign-off's frozen check of ``frc_eco2`` on the rebuilt ECO layout
(``signoff run signoff/frc_eco2.toml --only frozen``)::

    PASS  frozen       21 of 21 items passed, 180 s

flow/cts.tcl changed again later (two settings that only the derivative
sets, FRC_CTS_MACRO_SHIFT and FRC_CTS_GATE_SHIFT), and the ECO bench's
patch with run 35. The same tree at commit 6d4e8ba, ``make gds`` and ``make
eco-gds eco-synth``, reran the tree stage of ``frc`` and the ECO's
reference synthesis; the tree stage wrote a database equal to the one
before (the next stage's content stamp did not move), so nothing after it
ran again, and the four files above kept the same sha256 sums. The GDS was
not rewritten, since its input did not change. The release 3.0 run repeats
the whole comparison from an empty folder.

Hand-off views of release 2.2 against release 2.1
-------------------------------------------------

``make compare-views`` (scripts/compare_views.py) on run 31's views
(build/handoff against build/handoff_eco2 at 1.1 GHz, build/handoff_1000
against build/handoff_eco2_1000 at 1.0 GHz). A value differs when it moves
by more than 0.5 ps or 0.5 fF; at the 0.5% rule alone the same tables
differ. Both grades gave the same result::

    file                    pins        arcs  tables  entries  attrs    agree  beyond tables differ
    frc_ss.lib          637/637   1240/1240     3742   145034   4889   149848      75             4
    frc_tt.lib          637/637   1240/1240     3742   150660   4889   155433     116             6
    frc_ff.lib          637/637   1240/1240     3742   148694   4889   153493      90             4
    frc_shift_ss.lib    637/637   1270/1270     3804   150520   4889   155334      75             4
    frc_shift_tt.lib    637/637   1270/1270     3804   156156   4889   160929     116             6
    frc_shift_ff.lib    637/637   1270/1270     3804   154198   4889   158997      90             4
    largest time change in a table that agrees: 0.43 ps (555.18 -> 555.61), frc_ss.lib  pin m_axis_tdata[209]  arc clk rising_edge  cell_rise  [2,3]

Every difference is on ``parity_error``, its two clock-to-output arcs (the
late one and the early one that carries ``sdf_cond``):

======  ==============================  ==================================
corner  late arc                        early arc
======  ==============================  ==================================
SS      cell_rise +3.77 to +3.87 ps,    cell_rise +2.79 to +3.18 ps (read
        cell_fall +3.34 to +3.37 ps     at the old load points), cell_fall
                                        +2.81 to +2.83 ps
TT      cell_rise +2.56 to +2.67 ps,    +2.08 to +2.16 ps and +2.05 to
        cell_fall +2.41 to +2.50 ps;    +2.13 ps; transition at most
        fall_transition at most 0.12    0.10 ps
        ps
FF      cell_rise +1.62 to +1.83 ps     about +1.5 ps, rise and fall
        (read at the old load points),
        cell_fall +1.84 to +1.91 ps
======  ==============================  ==================================

The alarm register's output net now also drives the clear's AND4, so its
clock-to-output grows by 2 to 4 ps. Where the writer chose other load points
for a table (SS early rise, TT transition, FF late rise), the script reads
the new table at the old points as well. No pin capacitance differs. The
shift views repeat the functional ones.

=========  =================================================================
view       result
=========  =================================================================
LEF        SIZE 233.28 BY 145.8 both; 637 signal pins; pin and obstruction
           shapes equal on every layer (LVTN to SLVTP, M1 to M9)
netlist    module frc, 23 ports, 637 bits, equal by name, direction, width
           and order; 50,507 instances in both
SDC        frc_func.sdc 1,880 commands and frc_shift.sdc 1,928, none differs
=========  =================================================================

The README had listed the LEF's low-layer obstructions as differing after
run 30. Compared shape by shape on each layer they are equal; what that
earlier reading rested on was not traced.

``make compare-views-bad`` makes six copies of release 2.1's views with
hand edits and failures (an arc's delay +2 ps, a pin capacitance +1 fF, an
obstruction shortened, a port widened, an uncertainty changed, a Liberty
file cut short, a view missing, an unknown LEF statement and Liberty group)
and fails unless each edit is listed and each bad input stops the script;
it passed.

What the chip must re-run is in the integration notes (Releases 1.2 to 2.2).

CI alone, before
----------------

A clean clone of f6d93c7 (the lock's new file committed, nothing else),
build/ a link to an empty folder, ``.ci/run`` with an empty HOME and no
other job on the machine::

    rc=0 secs=1369
    ci: every step passed

22 min 49 s, over the 20 minutes aimed at. The steps ran one after another:
sign-off's RTL checks at both grades and both ECO levels (about 11 minutes)
and then the flow through placement, equivalence and the early runs (about
11.5 minutes). CI now runs them side by side (run 37).
