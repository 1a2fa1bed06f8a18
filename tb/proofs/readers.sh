#!/bin/bash
# Source lines that read each given net of the block as written
set -euo pipefail

kit_cells=$1
work=$2
shift 2
nets=("$@")

mkdir -p "$work"
script="read_slang rtl/*.sv sim/fakeram_256x64.v sim/fakeram7_256x32.v $kit_cells --top frc; proc; opt_clean"
for net in "${nets[@]}"; do
  # Yosys reads brackets in a name as a pattern.
  pattern=$(printf '%s' "$net" | sed 's/\[/\\[/g; s/\]/\\]/g')
  script="$script; tee -q -o $work/$net.txt dump w:$pattern %a %co1 w:$pattern %a %d"
done
yosys -q -p "$script" > "$work/yosys.log"

# Buffers are gone after opt_clean, so every cell left reads the net or one of its aliases.
for net in "${nets[@]}"; do
  lines=$(grep -o 'src "rtl/[a-z_]*\.sv:[0-9]*' "$work/$net.txt" | sed 's/^src "rtl\///' | sort -u -t: -k1,1 -k2,2n)
  echo "$net:" $lines
done
