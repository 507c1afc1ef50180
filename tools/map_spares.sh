#!/usr/bin/env bash
# ==============================================================================
# map_spares.sh    Patch logic mapped onto spare cell kinds (gatesyn)
# ==============================================================================
# Usage: tools/map_spares.sh MODULE.v TOP OUT.v LIBERTY CELL...
set -euo pipefail

module=$1
top=$2
out=$3
liberty=$4
shift 4

# Every cell of the library but the spare kinds is barred
barred=()
while read -r cell; do
    keep=0
    for allowed in "$@"; do
        if [ "$cell" = "$allowed" ]; then keep=1; fi
    done
    if [ $keep = 0 ]; then barred+=(--dont-use "$cell"); fi
done < <(sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}[[:space:]]*).*/\1/p' "$liberty")
if [ ${#barred[@]} -eq 0 ]; then
    echo "map_spares: no cell read from $liberty" >&2
    exit 1
fi

gatesyn --top "$top" --lib "$liberty" "${barred[@]}" --goal area --effort max \
    --no-port-buffers --stat "${out%.v}.cells.txt" -o "$out" "$module"
