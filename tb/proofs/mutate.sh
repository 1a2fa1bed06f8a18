#!/bin/bash
# Mutated copy of rtl/ with every frc module renamed to frc*_mutant
set -euo pipefail

name=$1
out=$2
rtl=$(cd "$(dirname "$0")/../../rtl" && pwd)

# mutants, each one line of frc_ingress.sv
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
target=$out/frc_ingress.sv
matches=$(grep -cF -- "$before" "$target" || true)
if [ "$matches" != 1 ]; then
  echo "mutate.sh: '$before' found $matches times in frc_ingress.sv" >&2
  exit 1
fi
line=$(grep -nF -- "$before" "$target" | cut -d: -f1)
sed -i "${line}s/$before/$after/" "$target"

sed -E 's/\b(frc[a-z0-9_]*)\b/\1_mutant/g' "$rtl/frc_ingress.sv" > "$out/reference.sv"
changed=$(diff "$out/reference.sv" "$target" | grep -c '^>' || true)
rm "$out/reference.sv"
if [ "$changed" != 1 ]; then
  echo "mutate.sh: $changed lines changed, expected 1" >&2
  exit 1
fi
echo "$name: frc_ingress.sv line $line: $(sed -n "${line}p" "$target" | sed 's/^ *//')"
