#!/usr/bin/env bash
# the program bank enable checker bound to the units, over every bench run of
# the design description and the directed bank cases
# usage: [DESIGN_JSON=FILE] [BANK_ENABLE_RUNS=all|directed] [BANK_ENABLE_CASE=NAME]
#        [BANK_ENABLE_MACRO=BLOCK] tools/bank_enable.sh [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/checks/bank_enable}")
limit=${BANK_ENABLE_TIME_LIMIT:-300}
runs=${BANK_ENABLE_RUNS:-all}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
design=$(realpath -m "${DESIGN_JSON:-$root/build/a2/design.json}")
directed_case=${BANK_ENABLE_CASE:-tb_banks}
macro_block=${BANK_ENABLE_MACRO:-g_512x64}
directed_situations="hold_bank0_last hold_bank1_last loop_back branch_cross jump_cross write_bank0 write_bank1"

fail() {
    echo "bank enable check: FAIL, $*"
    exit 1
}

for tool in python3 timeout poppy; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
case "$runs" in
    all | directed) ;;
    *) fail "BANK_ENABLE_RUNS is '$runs', not all or directed" ;;
esac
for file in tb/bank_enable.sv tests/bank_enable_tb.sv tests/cases/$directed_case/stream.hex \
            tests/cases/$directed_case/hdr.hex tests/cases/$directed_case/count.hex; do
    [ -f "$root/$file" ] || fail "no $file"
done
[ -f "$design" ] || fail "no $design"
rm -rf "$work"
mkdir -p "$work"

# kit SRAM models, the clock gate, the RTL, then the checker ahead of the last bench file
python3 - "$root" "$kit" "$design" "$work" "$macro_block" <<'EOF' || fail "no file lists from $design"
import json, os, sys
root, kit, design_path, work, macro_block = sys.argv[1:]
design = json.load(open(design_path))
sram = os.path.join(kit, "sg13g2_sram", "verilog")
design_files = [os.path.join(sram, name + ".v") for name in
                ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
                + design["macros"]]
design_files.append(os.path.join(root, "tests", "scan_clock_gate.v"))
design_files += [os.path.join(root, name) for name in design["files"]]
checker = os.path.join(root, "tb", "bank_enable.sv")
bench = [os.path.join(root, name) for name in design["bench"]["files"]]
lists = {"bench.f": design_files + bench[:-1] + [checker, bench[-1]],
         "directed.f": design_files + [checker, os.path.join(root, "tests", "bank_enable_tb.sv")]}
for list_name, files in lists.items():
    with open(os.path.join(work, list_name), "w") as handle:
        handle.write(f"+define+FUNCTIONAL\n+define+BANK_ENABLE_MACRO={macro_block}\n")
        for path in files:
            if not os.path.isfile(path):
                sys.exit(f"missing {path}")
            handle.write(path + "\n")
with open(os.path.join(work, "runs.txt"), "w") as handle:
    for plusargs in design["bench"]["plusargs"]:
        handle.write(plusargs + "\n")
print(design["bench"]["top"], design["clocks"][0]["period_ns"], file=open(os.path.join(work, "bench.txt"), "w"))
EOF
read -r bench_top period < "$work/bench.txt" || fail "no bench top or clock period in $design"
[ -n "$period" ] || fail "no clock period in $design"
[ "$runs" = directed ] && : > "$work/runs.txt"
echo "+case=$directed_case" >> "$work/runs.txt"

# one run: bound, passing, with the checker's summary
count=0
summaries=()
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$work/$name.log"
    if [ "$plusargs" = "+case=$directed_case" ]; then
        files=directed.f top=bank_enable_tb
    else
        files=bench.f top=$bench_top
    fi
    start=$SECONDS
    (cd "$root" && timeout "$limit" poppy sim -f "$work/$files" --top "$top" --seed 1 --threads 4 \
        $plusargs +period_ns=$period) > "$log" 2>&1
    status=$?
    count=$((count + 1))
    [ "$status" -ne 124 ] || fail "$name timed out after $limit s"
    first_error=$(grep -m 1 -E "^ERROR" "$log")
    [ -z "$first_error" ] || fail "$name: $first_error"
    [ "$status" -eq 0 ] || fail "$name exited with $status"
    grep -qx "BENCH PASS" "$log" || fail "$name has no BENCH PASS"
    ! grep -q "BENCH FAIL" "$log" || fail "$name reports BENCH FAIL"
    line=$(grep -E "^bank_enable: [0-9]+ bundles checked, [0-9]+ writes checked, 0 violations$" "$log") \
        || fail "$name: checker not bound or no summary"
    grep -qE "^bank_enable duty: " "$log" || fail "$name: no duty line"
    summaries+=("$name: ${line#bank_enable: } ($((SECONDS - start)) s)")
    if [ "$plusargs" = "+case=$directed_case" ]; then
        for situation in $directed_situations; do
            seen=$(sed -n "s/^case $situation: seen \([0-9]*\)$/\1/p" "$log")
            [ -n "$seen" ] || fail "$name: no count for $situation"
            [ "$seen" -gt 0 ] || fail "$name: $situation never seen"
        done
    fi
done < "$work/runs.txt"

[ "$count" -gt 0 ] || fail "no run"
printf '%s\n' "${summaries[@]}"
if [ "$runs" = all ]; then
    workload="$work/test=workload.log"
    [ -f "$workload" ] || fail "no workload run in $design"
    for key in bank0_duty bank1_duty both_read_cycles both_read_may_redirect both_read_boundary \
               both_read_loop_back both_read_start both_read_other; do
        grep -qE "^FIGURE $key [0-9.]+$" "$workload" || fail "workload: no FIGURE $key"
    done
    echo "bank enable check: PASS, $count runs on $(basename "$(dirname "$design")"), directed cases seen"
    grep -E "^bank_enable (duty|both banks read): " "$workload" | sed 's/^/workload: /'
    grep -E "^FIGURE (bank[01]_duty|both_read_)" "$workload"
else
    echo "bank enable check: PASS, directed cases only on $(basename "$(dirname "$design")"), all seen"
fi
