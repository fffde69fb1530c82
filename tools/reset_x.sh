#!/usr/bin/env bash
# four-state check that no 1-bit output of the RTL is unknown after reset
# usage: [DESIGN_JSON=FILE] tools/reset_x.sh [WORK_DIR [SOURCE_ROOT]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/reset_x}")
sources=$(realpath -m "${2:-$root}")
limit=${RESET_X_TIME_LIMIT:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "reset check: FAIL, $*"
    exit 1
}

for tool in python3 timeout poppy; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# the RTL as design.json lists it, under SOURCE_ROOT
python3 - "$root/design.json" "$sources" > "$work/rtl.f" <<'EOF' || fail "no file list from design.json"
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    path = os.path.join(sys.argv[2], name)
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
# the SRAM models of the revision that DESIGN_JSON describes, if it is set
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "${DESIGN_JSON:-$root/design.json}") \
    || fail "no macro list in design.json"

# kit models: the SRAMs' functional view and the clock gate
{
    echo "+define+FUNCTIONAL"
    for core in RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$kit/sg13g2_sram/verilog/$core.v"
    done
    for macro in $macros; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$work/models.f"
for file in $(grep -o '/.*\.v$' "$work/models.f"); do
    [ -s "$file" ] || fail "kit file $file is missing"
done

(cd "$work" && timeout "$limit" poppy sim --threads 4 --build-threads 4 --seed 1 \
    -f models.f -f rtl.f "$root/tests/reset_x_tb.sv" --top reset_x_tb) > "$work/reset_x.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "the simulation timed out after $limit s"

# one line an order
grep -E '^reset order ' "$work/reset_x.log"
grep -E 'Error|ERROR' "$work/reset_x.log" | head -10
orders=$(grep -cE '^reset order .*(pass|FAIL)$' "$work/reset_x.log")
[ "$orders" -eq 3 ] || { tail -20 "$work/reset_x.log"; fail "the simulation reported $orders of 3 reset orders (see $work/reset_x.log)"; }
[ "$status" -eq 0 ] && grep -q '^reset check passed' "$work/reset_x.log" \
    || fail "an output was unknown, or high in reset (see $work/reset_x.log)"
echo "reset check: pass"
