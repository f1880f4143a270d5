#!/usr/bin/env bash
# Four-state reset check in Icarus: fails unless the bench ends with XCHECK PASS
# Extra arguments go to the simulation as plusargs (+before_reset judges outputs before any reset).
# SOURCES names a patched copy of the sources (an ECO's) in place of the project's own.
set -euo pipefail

cd "$(dirname "$0")/.."
sources="${SOURCES:-.}"
build="${BUILD:-build}/bench/reset_xcheck${SOURCES:+_$(basename "$sources")}"
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "reset_xcheck: $tool not found"; exit 1; }
done

# The RTL files in design.json's order, then our model of the kit's clock gate
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$sources/design.json")
iverilog -g2012 -gsupported-assertions -o "$build/reset.vvp" -s zdec_reset_tb \
    "${files[@]}" "$sources/tb/zdec_cell_models.sv" "$sources/tb/zdec_reset_tb.sv" 2> "$build/compile.log" \
    || { cat "$build/compile.log"; exit 1; }

vvp -n "$build/reset.vvp" "$@" > "$build/run.log" 2>&1 || true
grep -E "^XCHECK|edges checked" "$build/run.log" || true

if [ "$(grep -E '^XCHECK (PASS|FAIL)' "$build/run.log" | tail -1)" != "XCHECK PASS" ]; then
    echo "reset_xcheck: FAIL (log in $build/run.log)"
    exit 1
fi
echo "reset_xcheck: PASS"
