#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

FILES=${FILES:-tb/bench.f}
THREADS=${THREADS:-4}
OUT=build/columns4
rm -rf $OUT
mkdir -p $OUT

poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DNLF_MAC_COLUMNS=4 --x-initial unique --x-assign unique \
  --top-module nlf_tb -j $THREADS --Mdir $OUT/obj -f $FILES > $OUT/build.log 2>&1 \
  || { tail -20 $OUT/build.log; exit 1; }

$OUT/obj/Vnlf_tb +test=workload +period_ns=0.7407 > $OUT/workload.log 2>&1
grep -E "^(block|FIGURE|BENCH|ERROR)" $OUT/workload.log | head -40

# VERDICT
# The bench fails a block_cycles over T by itself. The product is checked here
# too, so a build that kept eight columns cannot pass.
verdict=$(grep -E "^BENCH (PASS|FAIL)" $OUT/workload.log | tail -1)
columns=$(awk '$1 == "FIGURE" && $2 == "mac_columns" {print $3}' $OUT/workload.log)
cycles=$(awk '$1 == "FIGURE" && $2 == "block_cycles" {print $3}' $OUT/workload.log)
if [ "$verdict" != "BENCH PASS" ] || [ "$columns" != 4 ] || [ -z "$cycles" ]; then
  echo "columns4: the workload run did not pass at four columns (${verdict:-no verdict}, mac_columns ${columns:-missing})"
  exit 1
fi
if (( cycles * columns > 704000 )); then
  echo "columns4: block_cycles x columns is $((cycles * columns)), over 704000"
  exit 1
fi
echo "columns4: block_cycles $cycles x $columns = $((cycles * columns)), limit 704000"
