#!/bin/bash
# Mutated copy of rtl/ with every frc module renamed to frc*_mutant
set -euo pipefail

name=$1
out=$2
rtl=$(cd "$(dirname "$0")/../../rtl" && pwd)

# mutants, each one line of frc_ingress.sv unless named otherwise
file=frc_ingress.sv
case $name in
  port_last_reset)
    before="port_last <= 1'b0;"
    after="port_last <= 1'b1;"
    ;;
  port_valid_reset)
    before="port_valid <= 1'b0;"
    after="port_valid <= 1'b1;"
    ;;
  port_last_inverse)
    before="port_last <= s_axis_tlast;"
    after="port_last <= ~s_axis_tlast;"
    ;;
  frame_start_reset)
    before="beat_frame_start <= 1'b0;"
    after="beat_frame_start <= header_ok & decode_frame_start;"
    ;;
  frame_start_hold)
    before="beat_frame_start <= 1'b0;"
    after="beat_frame_start <= beat_frame_start;"
    ;;
  frame_start_inverse)
    before="beat_frame_start <= header_ok & decode_frame_start;"
    after="beat_frame_start <= ~(header_ok & decode_frame_start);"
    ;;
  first_stage_cleared)
    file=frc_reset_sync.sv
    before="stage1 <= 1'b1;"
    after="stage1 <= 1'b0;"
    ;;
  *)
    echo "mutate.sh: unknown mutant $name" >&2
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"

# renamed copy
for source in "$rtl"/*.sv; do
  sed -E 's/\b(frc[a-z0-9_]*)\b/\1_mutant/g' "$source" > "$out/$(basename "$source")"
done

# The pattern must match exactly one line, so a changed RTL stops here.
target=$out/$file
matches=$(grep -cF -- "$before" "$target" || true)
if [ "$matches" != 1 ]; then
  echo "mutate.sh: '$before' found $matches times in $file" >&2
  exit 1
fi
line=$(grep -nF -- "$before" "$target" | cut -d: -f1)

# Bash replaces the text literally, where sed would read & and ~ in it.
mapfile -t text < "$target"
text[line - 1]=${text[line - 1]/"$before"/"$after"}
printf '%s\n' "${text[@]}" > "$target"

sed -E 's/\b(frc[a-z0-9_]*)\b/\1_mutant/g' "$rtl/$file" > "$out/reference.sv"
changed=$(diff "$out/reference.sv" "$target" | grep -c '^>' || true)
rm "$out/reference.sv"
if [ "$changed" != 1 ]; then
  echo "mutate.sh: $changed lines changed, expected 1" >&2
  exit 1
fi
echo "$name: $file line $line: $(sed -n "${line}p" "$target" | sed 's/^ *//')"
