#!/usr/bin/env bash
# a bank crossing case against copies of a design's sources with one bank
# enable term inverted: the program run must fail at the ports with each
# clean crossing alone in the case, and pass with each of those cases on the
# unchanged copy. The defaults are A2's: the loop-back and the wrap of
# tb_crossings, each against bank 0's next_pc term inverted.
# usage: [DESIGN_JSON=FILE] [CROSSINGS_MUTANT=NAME] [CROSSINGS_GENERATOR=FILE CROSSINGS_CASE=NAME
#        CROSSINGS_PLAN="VARIANT:MUTANT ..." CROSSINGS_MUTANTS=DIR] tools/crossings_fail.sh [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m -s "${1:-$root/build/checks/crossings_fail}")
limit=${CROSSINGS_TIME_LIMIT:-300}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
design=$(realpath -m -s "${DESIGN_JSON:-$root/build/a2/design.json}")
mutants=$(realpath -m -s "${CROSSINGS_MUTANTS:-$root/tests/cases/bank_enable_mutants}")
generator=$(realpath -m -s "${CROSSINGS_GENERATOR:-$root/tests/cases/tb_make_crossings.py}")
case_name=${CROSSINGS_CASE:-tb_crossings}
plan=${CROSSINGS_PLAN:-loopback:next_pc_inverted wrap:next_pc_inverted}
port_error='^ERROR [0-9.]+ ns cycle [0-9]+: (header word|coefficient word|status reply) '

fail() {
    echo "crossing check: FAIL, $*"
    exit 1
}

for tool in python3 patch timeout poppy; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$design" "$generator"; do
    [ -f "$file" ] || fail "no $file"
done
variants=""
declare -A mutant_of
for entry in $plan; do
    variant=${entry%%:*}
    name=${CROSSINGS_MUTANT:-${entry#*:}}
    [ -n "$variant" ] && [ "$variant" != "$entry" ] && [ -n "$name" ] \
        || fail "plan entry '$entry' is not VARIANT:MUTANT"
    [ -f "$mutants/$name.patch" ] || fail "no $mutants/$name.patch"
    variants="$variants $variant"
    mutant_of[$variant]=$name
done
[ -n "$variants" ] || fail "no variant in the plan"
source_dir=$(dirname "$design")/src
[ -d "$source_dir/rtl" ] || fail "no $source_dir/rtl"
rm -rf "$work"
mkdir -p "$work"

# the unchanged copy and the mutant, each with its own file list
make_copy() {
    local name=$1 patch_file=$2
    mkdir -p "$work/$name"
    cp -r "$source_dir" "$work/$name/src" || return 1
    if [ -n "$patch_file" ]; then
        patch -d "$work/$name/src" -p1 -s --no-backup-if-mismatch < "$patch_file" || return 1
    fi
    python3 - "$root" "$kit" "$design" "$source_dir" "$work/$name/src" > "$work/$name/files.f" <<'EOF'
import json, os, sys
root, kit, design_path, source, copy = sys.argv[1:]
design = json.load(open(design_path))
source = os.path.realpath(source) + "/"

def moved(name):
    path = os.path.realpath(os.path.join(root, name))
    if not path.startswith(source):
        return path
    return os.path.join(copy, path[len(source):])

sram = os.path.join(kit, "sg13g2_sram", "verilog")
files = [os.path.join(sram, name + ".v") for name in
         ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"] + design["macros"]]
files.append(os.path.join(root, "tests", "scan_clock_gate.v"))
files += [moved(name) for name in design["files"] + design["bench"]["files"]]
if not any(path.startswith(copy) for path in files):
    sys.exit(f"no file of {design_path} lies in {source}")
print("+define+FUNCTIONAL")
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    print(path)
EOF
}
make_copy unchanged "" || fail "no unchanged copy"
for name in $(printf '%s\n' "${mutant_of[@]}" | sort -u); do
    make_copy "mutant_$name" "$mutants/$name.patch" || fail "no copy with $name"
    if cmp -s "$work/unchanged/src/rtl/jvld_fetch.sv" "$work/mutant_$name/src/rtl/jvld_fetch.sv"; then
        fail "the patch $name changed nothing"
    fi
done
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
    "$design") || fail "no clock period in $design"

# a project root for each variant: every case as checked in, the crossing case replaced
for variant in $variants; do
    variant_root=$work/$variant/root
    mkdir -p "$variant_root/tests/cases"
    for entry in "$root"/tests/cases/*; do
        [ "$(basename "$entry")" = "$case_name" ] || ln -s "$entry" "$variant_root/tests/cases/"
    done
    ln -s "$root/fw" "$variant_root/fw"
    python3 "$generator" --only "$variant" --out "$variant_root/tests/cases/$case_name" \
        > "$work/$variant/generator.log" 2>&1 || fail "generator for $variant: $(tail -1 "$work/$variant/generator.log")"
    sed "s/^/$variant: /" "$work/$variant/generator.log"
done

# the program run: each variant on the unchanged copy and on its mutant
program_run() {
    local copy=$1 variant=$2
    local log=$work/$variant/$copy.log
    (cd "$work/$variant/root" && timeout "$limit" poppy sim -f "$work/$copy/files.f" --top jambolan_vld_tb \
        --seed 1 --threads 4 +test=program +seed=8 +period_ns=$period) > "$log" 2>&1
    echo $?
}
for variant in $variants; do
    echo "$variant: against ${mutant_of[$variant]}"
    status=$(program_run unchanged "$variant")
    log=$work/$variant/unchanged.log
    [ "$status" -ne 124 ] || fail "$variant on the unchanged copy timed out after $limit s"
    [ "$status" -eq 0 ] || fail "$variant on the unchanged copy exited with $status: $(grep -m 1 '^ERROR' "$log")"
    grep -qx "BENCH PASS" "$log" || fail "$variant on the unchanged copy has no BENCH PASS"
    ! grep -qE "BENCH FAIL|^ERROR" "$log" || fail "$variant on the unchanged copy reports an error"
    echo "$variant, unchanged copy: BENCH PASS"

    status=$(program_run "mutant_${mutant_of[$variant]}" "$variant")
    log=$work/$variant/mutant_${mutant_of[$variant]}.log
    [ "$status" -ne 124 ] || fail "$variant on the mutant timed out after $limit s"
    grep -qx "BENCH PASS" "$log" && fail "$variant on the mutant passed"
    first=$(grep -m 1 -E "^ERROR" "$log") || fail "$variant on the mutant failed without an ERROR line (exit $status)"
    echo "$first" | grep -qE "$port_error" || fail "$variant on the mutant failed first elsewhere than at a port: $first"
    echo "$variant, mutant: $first"
done
echo "crossing check: PASS, the mutant fails at the ports with each crossing alone"
