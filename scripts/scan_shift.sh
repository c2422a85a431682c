#!/bin/sh
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [WORK_DIR]"
  exit 2
fi
netlist=$(realpath "$1")
work=$(realpath -m "${2:-build/dft/scan_shift}")
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/cells"
rm -f "$work/chains.txt" "$work/scan_chains.log" "$work/shift.log"

# CHAIN LENGTHS FROM THE NETLIST
make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=build NUM_CORES=4 LOG_DIR="$work" run \
  RUN_SCRIPT=scripts/scan_chains.tcl RUN_LOG_NAME_STEM=scan_chains \
  SCAN_NETLIST="$netlist" SCAN_CHAINS="$work/chains.txt" > /dev/null 2>&1
structure=$?
grep -E "^(chain|PASS|FAIL)" "$work/scan_chains.log"
if ! grep -q "^PASS chain structure" "$work/scan_chains.log"; then
  structure=1
fi
if [ ! -s "$work/chains.txt" ]; then
  echo "FAIL scan shift: no chains read from $netlist"
  exit 1
fi

# CELL MODELS
# The kit has Verilog models for its RVT cells only, so each library is
# renamed for the LVT and SLVT cells in the work folder.
for vt in R L SL; do
  for library in AO OA SIMPLE INVBUF; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells"/asap7sc7p5t_${library}_RVT_*.v > "$work/cells/${library}_$vt.v"
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" tb/sequential_cells.sv > "$work/cells/sequential_$vt.sv"
done

# BUILD
# Verilator runs the full stream in seconds but has two states only.
# SCAN_SIMULATOR=icarus runs four states, with the alternating segment
# alone because Icarus shifts about five clocks a second at this size.
# The kit's UDPs serve only its sequential models, which are replaced, so
# their guards are defined to leave them out.
simulator=${SCAN_SIMULATOR:-verilator}
udp_guards=$(grep -ho '_udp_def_[a-z0-9_]*' "$cells"/*.v | sort -u)
sources="tb/scan_shift_tb.sv $work/cells/*.v $work/cells/*.sv models/*.sv $netlist"
jobs=${SCAN_JOBS:-4}
start=$(date +%s)
if [ "$simulator" = icarus ]; then
  iverilog -g2012 $(echo "$udp_guards" | sed 's/^/-D/') -s scan_shift_tb \
    -o "$work/scan_shift_tb.vvp" $sources > "$work/build.log" 2>&1
else
  verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique $(echo "$udp_guards" | sed 's/^/+define+/') \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb $sources \
    > "$work/build.log" 2>&1
fi
if [ $? -ne 0 ]; then
  tail -20 "$work/build.log"
  echo "FAIL scan shift: the simulation did not build"
  exit 1
fi
echo "Built in $(( $(date +%s) - start )) s"

# SHIFT
# Under Verilator flops start from random values in place of X, so a flop
# that is not shifted shows up as a mismatch.
start=$(date +%s)
if [ "$simulator" = icarus ]; then
  vvp -n "$work/scan_shift_tb.vvp" +chains="$work/chains.txt" +segments=1 > "$work/shift.log" 2>&1
else
  "$work/obj/scan_shift_tb" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 > "$work/shift.log" 2>&1
fi
simulation=$?
cat "$work/shift.log"
echo "Shifted in $(( $(date +%s) - start )) s"
if [ $simulation -ne 0 ] || ! grep -q "^scan_shift: 10 passed, 0 failed" "$work/shift.log"; then
  simulation=1
fi

if [ $structure -ne 0 ] || [ $simulation -ne 0 ]; then
  echo "FAIL scan_shift: $netlist"
  exit 1
fi
echo "PASS scan_shift: $netlist"
