#!/bin/bash
set -u
cd "$(dirname "$0")/.."
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/poppy
mkdir -p $out

# file list
{
  echo "+define+FUNCTIONAL"
  for model in 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_512x64_c2_bm_bist \
               1P_256x32_c2_bm_bist 1P_256x64_c2_bm_bist 2P_512x32_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_$model.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))"
} > $out/files.f

# runs
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
  poppy sim -f $out/files.f --top jambolan_vld_tb --threads 4 $plusargs +period_ns=$period > "$out/$name.log" 2>&1
  last=$(tail -n 1 "$out/$name.log")
  echo "$name: $last"
  [ "$last" = "BENCH PASS" ] || failed=1
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
exit $failed
