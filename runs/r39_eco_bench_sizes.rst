Run 39: the ECO bench in its final form at every accepted context count
=======================================================================

Release 2.2's patched bench in its final form (the refused writes to 0x26
of run 35) had run at NUM_CONTEXTS = 6 only; at 12 a version three small
edits older had passed. This run repeats the final form at 6, 8, 10 and 12.

A clean clone of commit 273fc52, with build/ a link to an empty cache
folder, made the patched copies and ran the bench at each size on a copy of
the patched RTL with only NUM_CONTEXTS changed (two sizes side by side, one
thread each)::

    make eco-src
    make bench-sizes SIZES="6 8 10 12" SIZES_JOBS=2 \
        SIZES_RTL=build/frc_eco2/src/rtl \
        BENCH_FILES=build/frc_eco2/src/tb/frc_tb.sv \
        SIZES_DIR=build/sizes_eco

Patched bench sha256 387062d09bd85991...; each copy's package was checked
to carry its NUM_CONTEXTS before the build (the target's grep).

Result, one line a run (pass or miss, then the longest ready idle in
cycles)::

    run (longest ready idle)          N = 6       N = 8       N = 10      N = 12
    test=workload                     pass 4      pass 4      pass 4      pass 4
    test=cut_through                  pass 4      pass 4      pass 4      pass 4
    test=admission,seed=1             pass 4      pass 4      pass 4      pass 4
    test=binning                      pass 4      pass 4      pass 4      pass 4
    test=banks                        pass 6      pass 8      pass 9      pass 11
    test=credits                      pass 4      pass 4      pass 4      pass 4
    test=config                       pass 4      pass 4      pass 4      pass 4
    test=protocol                     pass 4      pass 4      pass 4      pass 4
    test=reset,seed=1                 pass 4      pass 4      pass 4      pass 4
    test=reset,seed=2                 pass 4      pass 4      pass 4      pass 4
    test=isp_limit                    pass 4      pass 4      pass 4      pass 4
    test=mixed,seed=3                 pass 4      pass 4      pass 4      pass 4
    test=long_frame                   pass 2      pass 2      pass 2      pass 2
    test=counters                     pass 4      pass 4      pass 4      pass 4
    test=held_half                    pass 4      pass 4      pass 4      pass 4
    0 runs missed

At N = 12 the binning run's refused writes fall on the top two contexts,
as the bench places its directed cases::

    beat shaped as a write to 0x26 at edge 1872 refused (context 10 holds no ingress credit): parity_error 1 after edge 1877
    beat shaped as a write to 0x26 at edge 2174 refused (context 11 awaits its early end on the egress): parity_error 1 after edge 2179
    beat shaped as a write to 0x26 at edge 2210 refused (context 11 awaits its early end on the egress): parity_error 1 after edge 2215
    beat shaped as a write to 0x26 at edge 2320 refused (a beat inside a packet of context 10, not a header): parity_error 1 after edge 2325
    BENCH PASS

Faulty copies at the other sizes
--------------------------------

The three faulty copies of the patched RTL (eco/faults, each clearing the
alarm on a beat that the ingress must refuse) had been run at N = 6 only.
``make eco-bench-faults-sizes`` (scripts/eco_faults_sizes.sh) applies each
to a copy of the patched RTL at N = 8, 10 and 12 and requires the binning
run to fail with the copy's first ERROR line from messages.tsv, any context
number accepted, since the refused write's context moves with the size.
Run in the same clone after the bench sizes, one thread, with the script
and make targets of commits 29af70b and 7ee8ae7 copied into it (the patched
copies and bench unchanged)::

    N = 8 clear_before_early_end: ERROR edge 2633: parity_error fell after edge 2633, 3 edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept (edge 2630, context 7 awaits its early end on the egress)
    N = 8 clear_inside_packet: ERROR edge 2823: ... (edge 2820, a beat inside a packet of context 6, not a header)
    N = 8 clear_without_credit: ERROR edge 2199: ... (edge 2196, context 6 holds no ingress credit)
    N = 10 clear_before_early_end: ERROR edge 2329: ... (edge 2326, context 9 awaits its early end on the egress)
    N = 10 clear_inside_packet: ERROR edge 2491: ... (edge 2488, a beat inside a packet of context 8, not a header)
    N = 10 clear_without_credit: ERROR edge 1979: ... (edge 1976, context 8 holds no ingress credit)
    N = 12 clear_before_early_end: ERROR edge 2177: ... (edge 2174, context 11 awaits its early end on the egress)
    N = 12 clear_inside_packet: ERROR edge 2323: ... (edge 2320, a beat inside a packet of context 10, not a header)
    N = 12 clear_without_credit: ERROR edge 1875: ... (edge 1872, context 10 holds no ingress credit)
    eco_faults_sizes: the binning run fails on each of the 3 faulty copies with its own message at N = 8 10 12

The script was seen failing first (``make eco-bench-faults-sizes-bad``): a
copy that adds only a comment to rtl/frc.sv, given clear_without_credit's
message, is reported at N = 12 as "the binning run passed" and the script
exits 1::

    N = 12 comment_only: the binning run passed
    eco_faults_sizes: 1 faulty copies not caught as expected

What was not run: coverage and mutants of the patched bench at sizes other
than 6. The product is built at N = 6. Neither target is part of ``make
signoff`` or CI (the nine builds take about 40 minutes on one thread).
