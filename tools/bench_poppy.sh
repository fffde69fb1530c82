#!/bin/bash
# usage: [DESIGN_JSON=FILE] [BENCH_TIME_LIMIT=S] tools/bench_poppy.sh [OUT_DIR]
set -u
cd "$(dirname "$0")/.."
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=${DESIGN_JSON:-design.json}
out=${1:-build/poppy}
limit=${BENCH_TIME_LIMIT:-600}
[ -f "$design" ] || { echo "no $design"; exit 1; }
mkdir -p "$out"

# file list: the kit's SRAM and cell models, then the design's macros, RTL and bench
python3 - "$design" "$kit" > "$out/files.f" <<'EOF' || { echo "no file list from $design"; exit 1; }
import json, os, sys
design_path, kit = sys.argv[1:]
design = json.load(open(design_path))
sram = os.path.join(kit, "sg13g2_sram", "verilog")
files = [os.path.join(sram, f"RM_IHPSG13_{name}.v") for name in
         ("1P_core_behavioral_bm_bist", "2P_core_behavioral_bm_bist_ideal")]
files += [os.path.join(sram, name + ".v") for name in design["macros"]]
files += [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
files += design["files"] + design["bench"]["files"]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
print("+define+FUNCTIONAL")
print("\n".join(files))
EOF

# runs
read -r top period < <(python3 -c "import json, sys; d = json.load(open(sys.argv[1]))
print(d['bench']['top'], d['clocks'][0]['period_ns'])" "$design")
[ -n "${period:-}" ] || { echo "no bench top or clock period in $design"; exit 1; }
failed=0
count=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
  timeout "$limit" poppy sim -f "$out/files.f" --top "$top" --threads 4 $plusargs +period_ns=$period \
    > "$out/$name.log" 2>&1
  status=$?
  last=$(tail -n 1 "$out/$name.log")
  [ "$status" -ne 124 ] || last="timed out after $limit s"
  [ "$status" -eq 0 ] || [ "$status" -eq 124 ] || last="$last (exit $status)"
  echo "$name: $last"
  grep -h "^FIGURE " "$out/$name.log" | sed "s/^/$name: /"
  [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log" || failed=1
  count=$((count + 1))
done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
[ "$count" -gt 0 ] || { echo "no bench run in $design"; exit 1; }
exit $failed
