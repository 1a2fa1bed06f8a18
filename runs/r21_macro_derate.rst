Run 21: release 1.2 timed with the aged macro derate
=====================================================

Releases 1.0 to 1.2 gave the SRAM macros a late derate of 1.10 at every
corner, for their typical-only view. That derate replaces the 1.09 aged
cell derate on the macros' own arcs, so at SS their arcs carried no aging.
From release 2.0 the constraints give them 1.14 at SS (the view's 10% and
the 4% aging) and 1.10 at TT and FF, with the value written by the kit
script beside the other derates.

We timed release 1.2's routed layout (commit 0ead738, the ECO layout of
run 20, unchanged) again with only that change, on sign-off's own
extraction. Sign-off's timing group on the ECO level
(`signoff run signoff/frc_eco1.toml --only timing` in a checkout of
0ead738 with the new derate patched into its kit script and constraints)
passed every timing item: setup +27.6 ps, hold +13.8 ps, the same as run
20. The macro paths, from scripts/macro_paths.tcl on the same layout and
SS parasitics, func mode, 1.0 GHz:

==========================================  ===============  ===============
worst setup path                            macros at 1.10   macros at 1.14
==========================================  ===============  ===============
whole block (bucket loop, context 3)        +26.1 ps         +26.1 ps
macro read (bank 0 rd_out to hold_summary)  +294.6 ps        +285.9 ps
into a macro (bank 2 queue_head to addr)    +104.8 ps        +104.8 ps
==========================================  ===============  ===============

A 218 ps read is now timed at 248.5 ps at SS. Paths into the macros do not
change, since the derate moves the macro's output arcs only. Releases 1.0
to 1.2 therefore meet setup with the aged macros too, and no known issue
follows for their layouts. Their hand-off SS Liberty views were written
with 1.10 on the macros; no port arc of the block passes through a macro,
so those views are unaffected, but this was reasoned from the design,
not checked view by view.

Not run: sign-off's other groups on the re-timed layout, and releases 1.0
and 1.1's own layouts (release 1.2 keeps release 1.1's layout apart from
the counter cells, which do not touch the macros).
