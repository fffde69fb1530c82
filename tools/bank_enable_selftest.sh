#!/usr/bin/env bash
# the bank enable check on copies of a design's sources with one enable term
# taken out, inverted or forced on: every copy must fail on the checker, the
# unchanged copy pass
# usage: [DESIGN_JSON=FILE] [BANK_ENABLE_MUTANTS=DIR] [BANK_ENABLE_CASE=NAME BANK_ENABLE_MACRO=BLOCK]
#        tools/bank_enable_selftest.sh [WORK_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m -s "${1:-$root/build/checks/bank_enable_selftest}")
design=$(realpath -m -s "${DESIGN_JSON:-$root/build/a2/design.json}")
patches=$(realpath -m -s "${BANK_ENABLE_MUTANTS:-$root/tests/cases/bank_enable_mutants}")

fail() {
    echo "bank enable self-test: FAIL, $*"
    exit 1
}

for tool in python3 patch; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "no $design"
source_dir=$(dirname "$design")/src
[ -d "$source_dir/rtl" ] || fail "no $source_dir/rtl"
mutants=$(cd "$patches" 2> /dev/null && ls *.patch 2> /dev/null | sed 's/\.patch$//')
[ -n "$mutants" ] || fail "no patch in $patches"
rm -rf "$work"
mkdir -p "$work"

# a copy of the sources, patched, with a design description naming it
make_copy() {
    local name=$1 patch_file=$2
    mkdir -p "$work/$name"
    cp -r "$source_dir" "$work/$name/src" || return 1
    if [ -n "$patch_file" ]; then
        patch -d "$work/$name/src" -p1 -s --no-backup-if-mismatch < "$patch_file" || return 1
    fi
    python3 - "$root" "$design" "$source_dir" "$work/$name/src" > "$work/$name/design.json" <<'EOF'
import json, os, sys
root, design_path, source, copy = sys.argv[1:]
design = json.load(open(design_path))
source = os.path.relpath(source, root) + "/"

def moved(name):
    if not name.startswith(source):
        return name
    return os.path.join(copy, name[len(source):])

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
if not any(name.startswith(copy) for name in design["files"]):
    sys.exit(f"no file of {design_path} lies in {source}")
json.dump(design, sys.stdout, indent=2)
EOF
}

# the unchanged copy, every run
make_copy unchanged "" || fail "no unchanged copy"
DESIGN_JSON=$work/unchanged/design.json "$root/tools/bank_enable.sh" "$work/unchanged/check" \
    > "$work/unchanged.log" 2>&1
status=$?
verdict=$(grep "^bank enable check: " "$work/unchanged.log")
[ "$status" -eq 0 ] && [[ "$verdict" == "bank enable check: PASS, "* ]] \
    || fail "the unchanged copy does not pass: ${verdict:-no verdict}"
echo "unchanged: $verdict"

# each mutant, the directed cases alone
caught=0
for mutant in $mutants; do
    make_copy "$mutant" "$patches/$mutant.patch" || fail "$mutant: patch does not apply"
    if cmp -s "$source_dir/rtl/jvld_fetch.sv" "$work/$mutant/src/rtl/jvld_fetch.sv"; then
        fail "$mutant: the patch changed nothing"
    fi
    DESIGN_JSON=$work/$mutant/design.json BANK_ENABLE_RUNS=directed "$root/tools/bank_enable.sh" \
        "$work/$mutant/check" > "$work/$mutant.log" 2>&1
    status=$?
    verdict=$(grep "^bank enable check: " "$work/$mutant.log")
    echo "$mutant: ${verdict:-no verdict}"
    if [ "$status" -ne 0 ] && [[ "$verdict" == "bank enable check: FAIL, "*"ERROR: bank_enable: "* ]]; then
        caught=$((caught + 1))
    fi
done

set -- $mutants
[ "$caught" -eq $# ] || fail "$caught of $# mutants caught by the checker"
echo "bank enable self-test: PASS, $caught of $# mutants caught by the checker, the unchanged copy passes"
