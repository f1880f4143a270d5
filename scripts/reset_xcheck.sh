#!/usr/bin/env bash
# Four-state reset check in Icarus on a generic gate-level netlist that Yosys synthesizes from a release's RTL
# Usage: [SOURCES=COPY] scripts/reset_xcheck.sh [--expect-fault]
set -euo pipefail

# Releases 1.0 and 1.1 carry the power-up crossing fault, so they are run with --expect-fault.
expect=pass
for argument in "$@"; do
    case "$argument" in
        --expect-fault) expect=fault ;;
        *) echo "reset_xcheck: unknown argument $argument"; exit 1 ;;
    esac
done

# SOURCES names a release's patched copy of the sources (scripts/eco_copy.py). The testbench and the models
# always come from this tree.
cd "$(dirname "$0")/.."
sources="${SOURCES:-.}"
build="${BUILD:-build}/bench/reset_xcheck${SOURCES:+_$(basename "$sources")}"
rm -rf "$build"
mkdir -p "$build"

for tool in yosys iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "reset_xcheck: $tool not found"; exit 1; }
done
[ -f "$sources/design.json" ] || { echo "reset_xcheck: no $sources/design.json"; exit 1; }

# RTL files in design.json's order, and the macros' own models, which Yosys reads for their ports only
rtl=()
macros=()
while read -r kind path; do
    if [ "$kind" = macro ]; then
        macros+=("$path")
    else
        rtl+=("$path")
    fi
done < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
for path in design["files"]:
    print("macro" if os.path.splitext(os.path.basename(path))[0] in design["macros"] else "rtl", path)' \
    "$sources/design.json")
[ "${#rtl[@]}" -gt 0 ] && [ "${#macros[@]}" -gt 0 ] || { echo "reset_xcheck: no RTL or macro file in design.json"; exit 1; }

# Generic netlist
# dfflegalize turns every enable and synchronous reset into a mux in front of a plain flip-flop, and write_verilog
# gives muxes as ?: and gates as expressions, so an unknown select or enable reaches the outputs as it would in
# gates. In the RTL, Icarus takes the else branch of an if on an unknown condition and hides it.
cat > "$build/netlist.ys" <<EOF
read_verilog -sv -lib ${macros[*]} tb/zdec_cell_models.sv
read_slang --threads 2 --top zdec ${rtl[*]}
hierarchy -top zdec
synth -flatten -top zdec -noabc
chformal -remove
dfflegalize -cell \$_DFF_P_ x
opt_clean
check -assert
chtype -map \$_DFF_P_ zdec_reset_flop
select -assert-none t:\$_DFF* t:\$_SDFF* t:\$_ALDFF* t:\$_DLATCH* t:\$_SR_* t:\$_FF_ t:\$dff* t:\$sdff* t:\$mem*
select -assert-min 1 t:zdec_reset_flop
tee -o $build/netlist_cells.txt stat
write_verilog -noattr $build/zdec_netlist.v
EOF
yosys -q -l "$build/netlist.log" -s "$build/netlist.ys" > /dev/null 2>&1 \
    || { tail -20 "$build/netlist.log"; echo "reset_xcheck: FAIL (synthesis, log in $build/netlist.log)"; exit 1; }
grep -E "^ +[0-9]+ +(cells|zdec_reset_flop)$" "$build/netlist_cells.txt" | sed 's/^ */netlist: /'

# Testbench
iverilog -g2012 -o "$build/reset.vvp" -s zdec_reset_tb "$build/zdec_netlist.v" tb/zdec_reset_models.sv \
    tb/zdec_cell_models.sv tb/zdec_reset_tb.sv > "$build/compile.log" 2>&1 \
    || { cat "$build/compile.log"; echo "reset_xcheck: FAIL (compile)"; exit 1; }

# Both power-up orders side by side
orders=(rst_n ring_rst_n)
for first in "${orders[@]}"; do
    vvp -n "$build/reset.vvp" +first="$first" > "$build/first_$first.log" 2>&1 &
done
wait

declare -A verdict
for first in "${orders[@]}"; do
    log="$build/first_$first.log"
    grep -E "^(power-up|first reset|XCHECK|[0-9]+ core)" "$log" | sed "s/^/[$first first] /" || true
    verdict[$first]="$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -1 || true)"
done

if [ "$expect" = pass ]; then
    if [ "${verdict[rst_n]}" = "XCHECK PASS" ] && [ "${verdict[ring_rst_n]}" = "XCHECK PASS" ]; then
        echo "reset_xcheck: PASS (both power-up orders, logs in $build)"
        exit 0
    fi
    echo "reset_xcheck: FAIL (logs in $build)"
    exit 1
fi

# Expected fault
# The run with rst_n released first must end in XCHECK FAIL, with an unknown control output as its first error,
# and the other run must pass. Anything else, a crash or a pass included, fails.
first_error="$(grep -m1 '^XCHECK ERROR' "$build/first_rst_n.log" || true)"
control_unknown='^XCHECK ERROR [a-z_]+ unknown at [0-9.]+ ns \(control\)$'
if [ "${verdict[rst_n]}" = "XCHECK FAIL" ] && [[ "$first_error" =~ $control_unknown ]] \
    && [ "${verdict[ring_rst_n]}" = "XCHECK PASS" ]; then
    echo "reset_xcheck: PASS as expected-fault (rst_n released first gives $first_error, ring_rst_n first passes)"
    exit 0
fi
echo "reset_xcheck: FAIL as expected-fault, the power-up crossing fault did not show as it should (logs in $build)"
exit 1
