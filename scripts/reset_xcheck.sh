#!/bin/sh
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [WORK_DIR] [PLUSARGS]"
  exit 2
fi
netlist=$(realpath "$1")
work=$(realpath -m "${2:-build/dft/reset_xcheck}")
cd "$(dirname "$0")/.."
shift
[ $# -gt 0 ] && shift
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/cells"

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
# The kit's UDPs serve only its sequential models, which are replaced.
udp_guards=$(grep -ho '_udp_def_[a-z0-9_]*' "$cells"/*.v | sort -u | sed 's/^/-D/')
start=$(date +%s)
iverilog -g2012 $udp_guards -s reset_xcheck_tb -o "$work/reset_xcheck_tb.vvp" \
  tb/reset_xcheck_tb.sv "$work"/cells/*.v "$work"/cells/*.sv models/*.sv "$netlist" \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "warning" "$work/build.log" | tail -20
  echo "FAIL reset_xcheck: the simulation did not build"
  exit 1
fi
echo "Built in $(( $(date +%s) - start )) s"

# SIMULATION
start=$(date +%s)
vvp -n "$work/reset_xcheck_tb.vvp" "$@" > "$work/sim.log" 2>&1
simulation=$?
cat "$work/sim.log"
echo "Simulated in $(( $(date +%s) - start )) s"
if [ $simulation -ne 0 ] || ! grep -q "^reset_xcheck: [0-9]* passed, 0 failed" "$work/sim.log"; then
  echo "FAIL reset_xcheck: $netlist"
  exit 1
fi
echo "PASS reset_xcheck: $netlist"
