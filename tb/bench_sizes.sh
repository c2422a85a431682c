#!/bin/sh
# Builds the top bench with 2 and 4 round units and runs the two throughput
# runs at each size. The sign-off bench runs the committed size only, and a
# bench may not set the design's parameters, so the size goes into a copy of
# the bench under OUT_DIR.
# Usage: bench_sizes.sh [OUT_DIR] [SIZE ...]
set -u

out=${1:-build/bench_sizes}
if [ $# -ge 1 ]; then shift; fi
sizes=${*:-"2 4"}
threads=${BENCH_THREADS:-4}
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_models="tb/transport_engine.sv tb/axi_write_slave.sv tb/ahb_master.sv tb/key_port_driver.sv"
status=0

for size in $sizes; do
  dir="$out/n$size"
  mkdir -p "$dir"
  sed "s/^  bellowsfish dut (/  bellowsfish #(.N_ROUND_UNITS($size)) dut (/" tb/bellowsfish_tb.sv > "$dir/bellowsfish_tb.sv"
  if ! grep -q "N_ROUND_UNITS($size)" "$dir/bellowsfish_tb.sv"; then
    echo "FAIL n$size: the dut instance was not found in tb/bellowsfish_tb.sv"
    status=1
    continue
  fi
  if ! verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
      -j "$threads" --top-module bellowsfish_tb -Mdir "$dir/obj" \
      tb/sequential_cells.sv tb/clock_mux_cells.sv models/*.sv $rtl $bench_models "$dir/bellowsfish_tb.sv" \
      > "$dir/build.log" 2>&1; then
    echo "FAIL n$size: build, see $dir/build.log"
    status=1
    continue
  fi
  for test in workload stream; do
    log="$dir/$test.log"
    "$dir/obj/Vbellowsfish_tb" +test=$test +period_ns=$period > "$log" 2>&1
    figure=$(grep "^FIGURE .*blocks_per_14_cycles" "$log" | tr '\n' ' ')
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^ERROR\|%Error\|Assertion failed" "$log"; then
      echo "PASS n$size $test: $figure"
    else
      echo "FAIL n$size $test: $figure see $log"
      grep -m 3 "^ERROR\|%Error\|Assertion failed" "$log"
      status=1
    fi
  done
done

exit $status
