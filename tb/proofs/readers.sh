#!/bin/bash
# Source lines that read each net of the mutant's path, in the block as written
set -euo pipefail

kit_cells=$1
work=$2
nets="u_ingress.port_last u_ingress.decode_last u_ingress.beat_last u_ingress.beat_early
      u_binning.ring_write_last u_binning.ring_write_early"

mkdir -p "$work"
script="read_slang rtl/*.sv sim/fakeram_256x64.v sim/fakeram7_256x32.v $kit_cells --top frc; proc; opt_clean"
for net in $nets; do
  script="$script; tee -q -o $work/$net.txt dump w:$net %co1 w:$net %d"
done
yosys -q -p "$script" > "$work/yosys.log"

# Buffers are gone after opt_clean, so every cell left reads the net itself.
for net in $nets; do
  lines=$(grep -o 'src "rtl/[a-z_]*\.sv:[0-9]*' "$work/$net.txt" | sed 's/^src "rtl\///' | sort -u -t: -k1,1 -k2,2n)
  echo "$net:" $lines
done
