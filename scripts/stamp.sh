#!/bin/sh
# Rewrites a stage's stamp only when its settings or the contents of its inputs change
set -e
sum=$1
# the constraints read the core clock's period from the environment, so it is a setting of every stage
settings="$2 clk_period=${FRC_CLK_PERIOD:-unset}"
shift 2
for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
done
mkdir -p "$(dirname "$sum")"
new=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$sum" ] || [ "$(cat "$sum")" != "$new" ]; then
    echo "$new" > "$sum"
fi
