#!/bin/sh
set -u
cd "$(dirname "$0")/.."

out=${SCAN_DIR:-build/scan}
database=${SCAN_DATABASE:-build/flow/rgc/4_place.odb}
mkdir -p "$out"

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "missing $database"

models=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/rgc.json"))["bench"]["files"] if "fakeram" in f))') \
    || fail "cannot read the SRAM models of designs/rgc.json"
[ -n "$models" ] || fail "designs/rgc.json names no SRAM model"
for file in $models scripts/scan_chains.tcl tb/rgc_scan_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# NETLIST AND CHAINS
rm -f "$out/rgc.v" "$out/scan_chains.svh"
SCAN_DATABASE=$database SCAN_DIR=$out openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl \
    > "$out/chains.log" 2>&1
status=$?
grep "^Scan: " "$out/chains.log"
if [ $status -ne 0 ] || grep -q "^SCAN FAIL" "$out/chains.log" || [ ! -s "$out/rgc.v" ] || [ ! -s "$out/scan_chains.svh" ]; then
    grep -E "^SCAN FAIL|^Error|ERROR" "$out/chains.log"
    fail "no chains traced from $database (log in $out/chains.log)"
fi

# CELL MODELS
# The kit's Verilog models are built on UDPs, which Verilator does not take, so the cells come from their
# Liberty functions. Yosys skips the clock gate's state table, so its model is written here.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty="$FLOW_HOME/platforms/asap7/lib/NLDM"
cells=$(grep -o '^ *[A-Za-z0-9]*_ASAP7_75t_[LRS]L* ' "$out/rgc.v" | tr -d ' ' | sort -u)
[ -n "$cells" ] || fail "no kit cells in $out/rgc.v"
: > "$out/cells.ys"
for flavour in $(echo "$cells" | sed 's/.*_//' | sort -u); do
    case $flavour in
        R) vt=RVT ;;
        L) vt=LVT ;;
        SL) vt=SLVT ;;
        *) fail "no Liberty for the cells ending in _$flavour" ;;
    esac
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
        [ -n "$file" ] || fail "no $group $vt Liberty in $liberty"
        echo "read_liberty -ignore_miss_func $file" >> "$out/cells.ys"
    done
done
echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null 2>&1 || fail "yosys cannot read the Liberty functions (log in $out/cells.log)"

: > "$out/clock_gates.v"
for cell in $(echo "$cells" | grep '^ICG'); do
    cat >> "$out/clock_gates.v" << EOF
module $cell (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done
for cell in $cells; do
    grep -q "^module $cell(" "$out/cells.v" || grep -q "^module $cell " "$out/clock_gates.v" || fail "no model for $cell"
done

# COMPILE
# Verilator's DFG pass took 40 of its 130 s on this netlist, and optimized C++ took six times as long to build.
rm -rf "$out/obj"
if ! verilator --binary --timing -j 4 -fno-dfg -Wno-lint -Wno-style --timescale 1ns/1ps \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module rgc_scan_tb -I"$out" -Mdir "$out/obj" \
        "$out/cells.v" "$out/clock_gates.v" $models "$out/rgc.v" tb/rgc_scan_tb.sv > "$out/compile.log" 2>&1; then
    grep "%Error" "$out/compile.log" | head -20
    fail "verilator cannot build the netlist (log in $out/compile.log)"
fi

# RUN
# Flops start from random values, so a passing chain has shifted the pattern through, not shown its start state.
"$out/obj/Vrgc_scan_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1
status=$?
grep "^SCAN" "$out/run.log"
if [ $status -ne 0 ] || [ "$(grep -c '^SCAN PASS' "$out/run.log")" -ne 1 ] || grep -q "FAIL" "$out/run.log"; then
    fail "see $out/run.log"
fi
