#!/bin/sh
# Scan shift simulation of one netlist: scan_shift.sh NETLIST CHAIN_REPORT CELL_MODELS FOLDER
set -e
netlist=$1
report=$2
models=$3
folder=$4
limit="timeout 1200"

for file in "$netlist" "$report" "$models"; do
    test -s "$file" || { echo "scan-shift: FAIL, $file is missing or empty"; exit 1; }
done

# eight chain lengths from the stitching report
lengths=$(awk '/^lengths/ { if (NF != 9) exit 1; for (i = 2; i <= NF; i++) printf "+length%d=%s ", i - 2, $i }' "$report") ||
    { echo "scan-shift: FAIL, $report does not list eight chain lengths"; exit 1; }
test -n "$lengths" || { echo "scan-shift: FAIL, no chain lengths in $report"; exit 1; }

# a report from another run would give every chain a wrong length
flops=$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' "$netlist" || true)
total=$(awk '/^lengths/ { for (i = 2; i <= NF; i++) sum += $i; print sum }' "$report")
if [ "$flops" -ne "$total" ]; then
    echo "scan-shift: FAIL, $netlist has $flops scan flops and $report lists $total"
    exit 1
fi

rm -rf "$folder"
mkdir -p "$folder"
$limit verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    -Wno-ZERODLY -Wno-TIMESCALEMOD --top-module scan_shift_tb --Mdir "$folder/obj" -o scan_shift \
    "$models" scripts/scan_cells.v "$netlist" scripts/scan_shift_tb.sv > "$folder/build.log" 2>&1 ||
    { tail -20 "$folder/build.log"; echo "scan-shift: FAIL, the simulation did not build (see $folder/build.log)"; exit 1; }

status=0
$limit "$folder/obj/scan_shift" $lengths > "$folder/run.log" 2>&1 || status=$?
grep '^scan-shift:' "$folder/run.log" || true
if [ $status -ne 0 ]; then
    echo "scan-shift: exit status $status (see $folder/run.log)"
    exit 1
fi
grep -q '^scan-shift: passed, 8 chains' "$folder/run.log" ||
    { echo "scan-shift: FAIL, no pass line in $folder/run.log"; exit 1; }
