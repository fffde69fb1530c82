#!/bin/sh
# eqcheck_netlists.sh FOLDER GOLDEN CANDIDATE
# two gate netlists of one design, their registers paired one to one, with
# scan_en held low and the scan outputs left out of both
set -e
folder=$(realpath "$1")
golden=$2
candidate=$3

rm -rf "$folder"
mkdir -p "$folder/in"
libraries="--lib in/cells.lib"
cp "$SLOW_LIB" "$folder/in/cells.lib"
for lib in $MACRO_SLOW_LIBS; do
    cp "$lib" "$folder/in/"
    libraries="$libraries --lib in/$(basename "$lib")"
done
python3 tools/eqcheck_netlist.py "$golden" "$folder/in/golden.v" scan_out
python3 tools/eqcheck_netlist.py "$candidate" "$folder/in/candidate.v" scan_out

cd "$folder"
eqcheck in/golden.v in/candidate.v --top "$DESIGN" $libraries --paired \
    --clock clk_core --clock clk_stream --const scan_en=0 \
    --threads "$THREADS" --wall "$EQCHECK_WALL" --report report.json --log eqcheck.log
