#!/bin/sh
# Workload and latency runs at other LANES values, outside sign-off.
# The bench never overrides a parameter, so the top's default is changed in a
# scratch copy of rtl/lory_bfd.sv under build/tb/lanesN.
# Usage: tb/run_lanes.sh [N ...]   (default 1 3 4)
#        TESTS="workload errors" tb/run_lanes.sh 3   (other runs, default workload latency)
set -e
cd "$(dirname "$0")/.."

for lanes in ${*:-1 3 4}; do
  dir=build/tb/lanes$lanes
  mkdir -p "$dir"
  sed "s/parameter int LANES = [0-9]*/parameter int LANES = $lanes/" rtl/lory_bfd.sv > "$dir/lory_bfd.sv"
  grep -q "parameter int LANES = $lanes" "$dir/lory_bfd.sv"
  sources=$(ls rtl/*.sv | grep -v '^rtl/lory_bfd.sv$')
  verilator --binary --timing -Wno-fatal -j 4 --top-module lory_bfd_tb \
    --Mdir "$dir/obj" -o sim "$dir/lory_bfd.sv" $sources tb/cells/*.v tb/sram/*.v tb/*.sv > "$dir/build.log" 2>&1 \
    || { echo "LANES $lanes: build failed, see $dir/build.log"; exit 1; }
  for test in ${TESTS:-workload latency}; do
    "$dir/obj/sim" +test=$test +period_ns=0.94118 > "$dir/$test.log" 2>&1 || true
    echo "LANES $lanes $test: $(grep '^FIGURE' "$dir/$test.log" | tr '\n' ' ')$(grep '^BENCH' "$dir/$test.log" | tail -1)"
  done
done
