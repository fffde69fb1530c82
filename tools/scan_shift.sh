#!/usr/bin/env bash
# scan shift through every chain of a gate-level netlist
# usage: [DESIGN_JSON=FILE] tools/scan_shift.sh NETLIST [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
work=$(realpath -m "${2:-$root/build/checks/scan_shift}")
simulator=${SCAN_SIMULATOR:-poppy}
limit=${SCAN_TIME_LIMIT:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "scan shift: FAIL, $*"
    exit 1
}

# inputs and tools
[ -n "$netlist" ] || fail "no netlist given"
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
tools="python3 timeout $simulator"
[ "$simulator" = verilator ] && tools="$tools yosys"
for tool in $tools; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "${DESIGN_JSON:-$root/design.json}") \
    || fail "no macro list in design.json"
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_libs=()
for macro in $macros; do
    macro_libs+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for file in "$cell_lib" "${macro_libs[@]}"; do
    [ -s "$file" ] || fail "kit file $file is missing"
done
# program banks of 1,024 words (revision E) have other instance names
banks=""
case " $macros " in
*" RM_IHPSG13_1P_1024x64_c2_bm_bist "*) banks=PROGRAM_BANKS_1024X64 ;;
esac
rm -rf "$work"
mkdir -p "$work"

# The netlist is copied first because a flow run may rewrite it between the
# trace and the shift.
cp "$netlist" "$work/netlist.v" || fail "netlist not copied"
netlist=$work/netlist.v

# chains from the netlist
liberty=(--liberty "$cell_lib")
for file in "${macro_libs[@]}"; do
    liberty+=(--liberty "$file")
done
python3 "$root/tests/scan_chains.py" "$netlist" "${liberty[@]}" --domains "clk_stream clk_core" \
    --plusargs "$work/chains.args" --order "$work/chains.txt"
trace=$?
[ "$trace" -le 1 ] || fail "the chains could not be traced"
chains=$(sed -n 's/^+chains=//p' "$work/chains.args")
[ -n "$chains" ] || fail "the trace gave no chain count"

# shift
case $simulator in
poppy)
    # kit models, SRAMs in their functional view
    {
        echo "+define+FUNCTIONAL"
        [ -z "$banks" ] || echo "+define+$banks"
        for core in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
            echo "$kit/sg13g2_sram/verilog/$core.v"
        done
        for macro in $macros; do
            echo "$kit/sg13g2_sram/verilog/$macro.v"
        done
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    } > "$work/models.f"
    (cd "$work" && timeout "$limit" poppy sim -nospecify --threads 4 --build-threads 4 --seed 1 \
        -f models.f "$netlist" "$root/tests/scan_shift_tb.sv" --top scan_shift_tb -f chains.args) \
        > "$work/shift.log" 2>&1
    shift_status=$?
    ;;
verilator)
    # Kept for a netlist that Poppy can't run (SCAN_SIMULATOR=verilator).
    # Liberty gives no model of the clock gate, so the project's own stands
    # in, and the SRAMs are empty shells because their outputs are on no chain.
    (cd "$work" && timeout "$limit" yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr cells.v" \
        && timeout "$limit" yosys -q -p "$(printf 'read_liberty -lib %s; ' "${macro_libs[@]}") write_verilog -noattr -blackboxes macros.v") \
        > "$work/models.log" 2>&1 || fail "cell models not written (see $work/models.log)"
    (cd "$work" && timeout "$limit" verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
            --x-initial unique --x-assign unique --top-module scan_shift_tb --Mdir obj ${banks:+-D$banks} \
            cells.v macros.v "$root/tests/scan_clock_gate.v" "$netlist" "$root/tests/scan_shift_tb.sv" \
        && timeout "$limit" obj/Vscan_shift_tb +verilator+rand+reset+2 $(cat chains.args)) \
        > "$work/shift.log" 2>&1
    shift_status=$?
    ;;
*)
    fail "unknown simulator $simulator"
    ;;
esac
[ "$shift_status" -ne 124 ] || fail "the simulation timed out after $limit s"

# one line a chain
results=$(grep -E '^chain [0-9]+: .*(pass|FAIL)$' "$work/shift.log")
echo "$results"
reported=$(echo "$results" | grep -c .)
passed=$(echo "$results" | grep -c ', pass$')
if [ "$reported" -ne "$chains" ]; then
    tail -20 "$work/shift.log"
    fail "the simulation reported $reported of $chains chains (see $work/shift.log)"
fi
enables=$(grep -E '^sram enable .*(pass|FAIL)$' "$work/shift.log")
echo "$enables"
enables_reported=$(echo "$enables" | grep -c .)
enables_passed=$(echo "$enables" | grep -c ', pass$')
[ "$enables_reported" -eq 8 ] || fail "the simulation reported $enables_reported of 8 SRAM enables (see $work/shift.log)"
verdict=""
[ "$trace" -eq 0 ] || verdict="the trace above found faults in the chains"
[ "$enables_passed" -eq 8 ] || verdict="$((8 - enables_passed)) of 8 SRAM enables were not low while scan_en was high"
if [ "$passed" -ne "$chains" ]; then
    verdict="${verdict:+$verdict, and }$((chains - passed)) of $chains chains failed the shift (see $work/shift.log)"
elif [ "$shift_status" -ne 0 ]; then
    grep -E 'Error|ERROR|FATAL' "$work/shift.log" | head -5
    verdict="${verdict:+$verdict, and }the simulation ended with status $shift_status (see $work/shift.log)"
fi
[ -z "$verdict" ] || fail "$verdict"
echo "scan shift: pass, $chains chains of $(wc -l < "$work/chains.txt") flops with $simulator, every SRAM disabled while shifting"
