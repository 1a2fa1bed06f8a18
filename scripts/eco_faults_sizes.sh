#!/usr/bin/env bash
# The ECO bench's faulty copies at other context counts.
#
# Each patch in FAULT_DIR is applied to a copy of the patched RTL, NUM_CONTEXTS is set to each
# size, and the patched bench's binning run must fail with the first ERROR line that messages.tsv
# gives for that copy. The messages name the context of the refused write, which moves with the
# size, so any context number is accepted there. Fails on a caught-not fault, another first
# error, a build that fails, a patch that does not apply, a patch without a message and a message
# without a patch.
#
# usage: eco_faults_sizes.sh FAULT_DIR PATCHED_SRC OUT_DIR "SIZES" "SRAM_MODELS" KIT_CELLS
set -euo pipefail

fault_dir=$1 src=$2 out=$3 sizes=$4 models=$5 kit_cells=$6
messages=$fault_dir/messages.tsv

for f in "$messages" "$src/tb/frc_tb.sv" "$src/rtl/frc_pkg.sv" "$kit_cells" $models; do
    test -f "$f" || { echo "eco_faults_sizes: missing $f"; exit 1; }
done
patches=$(ls "$fault_dir"/*.patch 2>/dev/null | sort || true)
test -n "$patches" || { echo "eco_faults_sizes: no patch in $fault_dir"; exit 1; }
for name in $(tail -n +2 "$messages" | cut -f1); do
    test -f "$fault_dir/$name.patch" || { echo "eco_faults_sizes: $name has a message but no patch"; exit 1; }
done

failures=0
for n in $sizes; do
    for patch in $patches; do
        name=$(basename "$patch" .patch)
        expected=$(awk -F'\t' -v name="$name" 'NR > 1 && $1 == name { print $2 }' "$messages")
        test -n "$expected" || { echo "eco_faults_sizes: no message for $name"; exit 1; }
        expected=$(printf '%s' "$expected" | sed -E 's/context [0-9]+/context [0-9]+/g')
        d=$out/$n/$name
        rm -rf "$d"
        mkdir -p "$d"
        cp -r "$src/rtl" "$d/"
        patch -p1 -s --no-backup-if-mismatch -d "$d" < "$patch" \
            || { echo "eco_faults_sizes: $name does not apply"; exit 1; }
        sed -i "s/^\(  localparam int NUM_CONTEXTS = \)[0-9]*;/\1$n;/" "$d/rtl/frc_pkg.sv"
        grep -q "^  localparam int NUM_CONTEXTS = $n;" "$d/rtl/frc_pkg.sv" \
            || { echo "eco_faults_sizes: NUM_CONTEXTS not set to $n in $name"; exit 1; }
        files="$d/rtl/frc_pkg.sv $(ls "$d"/rtl/*.sv | grep -v '/frc_pkg.sv$' | sort | tr '\n' ' ')"
        verilator --binary --timing -Wno-fatal --build-jobs 1 --top-module frc_tb -I"$d/rtl" -Mdir "$d/obj" \
            $files $models "$kit_cells" "$src/tb/frc_tb.sv" > "$d/build.log" 2>&1 \
            || { tail -n 20 "$d/build.log"; echo "eco_faults_sizes: N = $n $name does not build"; exit 1; }
        "$d/obj/Vfrc_tb" +test=binning +period_ns=1 > "$d/binning.log" 2>&1 || true
        first=$(grep -m1 '^ERROR' "$d/binning.log" || true)
        if grep -q '^BENCH PASS' "$d/binning.log" && ! grep -q 'BENCH FAIL' "$d/binning.log"; then
            echo "N = $n $name: the binning run passed"; failures=$((failures + 1))
        elif [[ "$first" =~ $expected ]]; then
            echo "N = $n $name: $first"
        else
            echo "N = $n $name: failed otherwise: ${first:-no ERROR line}"; failures=$((failures + 1))
        fi
    done
done
if [ "$failures" -ne 0 ]; then
    echo "eco_faults_sizes: $failures faulty copies not caught as expected"
    exit 1
fi
echo "eco_faults_sizes: the binning run fails on each of the $(echo $patches | wc -w) faulty copies with its own message at N = $sizes"
