#!/usr/bin/env bash
# every bench run of design.json with the fifo-to-register checker bound to the units
# usage: [DESIGN_JSON=FILE] tools/fifo_latency.sh [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/fifo_latency}")
limit=${FIFO_LATENCY_TIME_LIMIT:-120}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
design=$(realpath -m "${DESIGN_JSON:-$root/design.json}")

fail() {
    echo "fifo latency check: FAIL, $*"
    exit 1
}

for tool in python3 timeout poppy; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# kit SRAM models, the clock gate, the RTL, then the checker ahead of the bench files
[ -f "$design" ] || fail "no $design"
python3 - "$root" "$kit" "$design" > "$work/files.f" <<'EOF' || fail "no file list from $design"
import json, os, sys
root, kit = sys.argv[1], sys.argv[2]
design = json.load(open(sys.argv[3]))
sram = os.path.join(kit, "sg13g2_sram", "verilog")
files = [os.path.join(sram, name + ".v") for name in
         ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"] + design["macros"]]
files.append(os.path.join(root, "tests", "scan_clock_gate.v"))
files += [os.path.join(root, name) for name in design["files"]]
bench = [os.path.join(root, name) for name in design["bench"]["files"]]
files += bench[:-1] + [os.path.join(root, "tb", "fifo_latency.sv"), bench[-1]]
print("+define+FUNCTIONAL")
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
    "$design" > "$work/runs.txt" || fail "no runs in $design"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
    "$design") || fail "no clock period in $design"

# runs, each bound, passing and reporting its worst case
worst=-1
worst_run=
count=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$work/$name.log"
    (cd "$root" && timeout "$limit" poppy sim -f "$work/files.f" --top jambolan_vld_tb --seed 1 --threads 4 \
        $plusargs +period_ns=$period) > "$log" 2>&1
    status=$?
    count=$((count + 1))
    [ "$status" -ne 124 ] || fail "$name timed out after $limit s"
    [ "$status" -eq 0 ] || fail "$name exited with $status"
    grep -qx "BENCH PASS" "$log" || fail "$name has no BENCH PASS"
    ! grep -qE "BENCH FAIL|^ERROR:" "$log" || fail "$name reports an error"
    line=$(grep -E "^fifo_to_register latency: [0-9]+ symbols" "$log") || fail "$name: checker not bound or no summary"
    echo "$name: ${line#fifo_to_register latency: }"
    figure=$(sed -n 's/^FIGURE fifo_to_register_cycles \([0-9]*\)$/\1/p' "$log")
    if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
        worst=$figure
        worst_run=$name
    fi
done < "$work/runs.txt"

[ "$count" -gt 0 ] || fail "no run"
[ "$worst" -ge 0 ] || fail "no run paired a word with its symbol"
echo "fifo latency check: PASS, $count runs, worst $worst cycles in $worst_run"
