#!/bin/sh
set -u
cd "$(dirname "$0")/.."

out=${FOUR_STATE_DIR:-build/four_state}
mkdir -p "$out"

fail() {
    echo "FOUR-STATE FAIL: $1"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rgc.json"))["files"]))') \
    || fail "cannot read the file list of designs/rgc.json"
models=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/rgc.json"))["bench"]["files"] if "fakeram" in f))') \
    || fail "cannot read the SRAM models of designs/rgc.json"
[ -n "$models" ] || fail "designs/rgc.json names no SRAM model"
for file in $models $rtl tb/rgc_four_state_tb.v; do
    [ -f "$file" ] || fail "missing $file"
done

# KIT CELLS
# The kit has Verilog models only for its RVT cells, so an LVT or SLVT cell in the RTL is simulated with the RVT model of the same function.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
[ -d "$kit" ] || fail "no kit cell models in $kit"
awk '/^primitive/ { name = $2; sub(/\(.*/, "", name); copying = !(name in seen); seen[name] = 1 }
     copying { print }
     /^endprimitive/ { copying = 0 }' "$kit"/*.v > "$out/kit_cells.v"
for cell in $(grep -ho '[A-Za-z0-9]*_ASAP7_75t_[LRS]L*' $rtl | sort -u); do
    base=${cell%_*}
    awk -v name="${base}_R" '$1 == "module" && $2 == name, /^endmodule/' "$kit"/*.v > "$out/cell.v"
    [ -s "$out/cell.v" ] || fail "no kit model for $cell"
    sed "s/${base}_R/$cell/" "$out/cell.v" >> "$out/kit_cells.v"
done

# COMPILE
if ! iverilog -g2012 -o "$out/rgc_four_state.vvp" -s rgc_four_state_tb "$out/kit_cells.v" $models $rtl tb/rgc_four_state_tb.v \
        > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    fail "iverilog cannot compile the RTL (log in $out/compile.log)"
fi

# RUN
vvp -n "$out/rgc_four_state.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep "FOUR-STATE" "$out/run.log"
if [ $status -ne 0 ] || [ "$(grep -c '^FOUR-STATE PASS' "$out/run.log")" -ne 1 ] || grep -q '^FOUR-STATE FAIL' "$out/run.log"; then
    fail "see $out/run.log"
fi
