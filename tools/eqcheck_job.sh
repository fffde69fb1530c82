#!/bin/sh
# eqcheck_job.sh FOLDER NETLIST STAGES RTL...
# eqcheck refuses links and inputs beside its job, so the job is written in
# the real folder with every input one level below it
set -e
folder=$(realpath "$1")
netlist=$2
stages=$3
shift 3

rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"
libraries="'in/cells.lib'"
cp "$SLOW_LIB" "$folder/in/cells.lib"
for lib in $MACRO_SLOW_LIBS; do
    cp "$lib" "$folder/in/"
    libraries="$libraries, 'in/$(basename "$lib")'"
done
python3 tools/eqcheck_netlist.py "$netlist" "$folder/in/net.v" scan_out
gatesyn ref --top "$DESIGN" --lib "$SLOW_LIB" $(for lib in $MACRO_SLOW_LIBS; do echo --lib $lib; done) \
    --remove-port scan_out --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"

if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$folder/in/findings.txt"; then
    golden_x=dont_care
else
    golden_x=free
fi

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_stream']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_stream_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQCHECK_WALL
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
