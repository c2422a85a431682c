#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/formal
mkdir -p "$build"
limit=${PROOF_TIME_LIMIT:-7200}
status=0

# MUTATED COPIES
for number in 4 9 100 107 ingress_fault descriptor_fault; do
  sh "$here/mutant.sh" $number "$root/rtl" "$build/m$number" > /dev/null || exit 1
done

# REGISTER PAIRS
pairs() {
  unit=$1
  shift
  yosys -q -l "$build/pairs/$unit.log" -p "read_slang $here/cells.sv $root/rtl/clock_gate.sv $root/rtl/$unit.sv --top $unit; proc; write_json $build/pairs/$unit.json" || exit 1
  python3 "$here/register_pairs.py" "$build/pairs/$unit.json" $unit "$@" || exit 1
}

mkdir -p "$build/pairs"
pairs gather gold mutant "$build/pairs/gather_pairs.svh" active
pairs tweak_sequencer gold_sequencer mutant_sequencer "$build/pairs/sequencer_pairs.svh" \
  'g_request[0].tag' 'g_request[0].slot' 'g_request[0].lba' 'g_request[0].u_entry_gate.u_icg.state'
pairs dispatcher gold_dispatcher mutant_dispatcher "$build/pairs/dispatcher_pairs.svh" \
  request_whitened request_staged_tag request_staged_slot

# PROOFS
prove() {
  name=$1
  file=$2
  task=${3:-}
  start=$(date +%s)
  timeout "$limit" sby -f -d "$build/$name" "$here/$file" $task > "$build/$name.log" 2>&1
  result=$?
  seconds=$(( $(date +%s) - start ))
  if [ $result -eq 0 ] && grep -q "DONE (PASS" "$build/$name.log"; then
    echo "PASS $name, proved in $seconds s"
  else
    echo "FAIL $name, not proved (sby exit $result, $seconds s), see $build/$name.log"
    status=1
  fi
}

refute() {
  name=$1
  file=$2
  task=$3
  start=$(date +%s)
  timeout "$limit" sby -f -d "$build/$name" "$here/$file" $task > "$build/$name.log" 2>&1
  seconds=$(( $(date +%s) - start ))
  if grep -q "counterexample trace \[basecase\]" "$build/$name.log"; then
    echo "PASS $name, counterexample from reset in $seconds s: $(grep -m1 'failed assertion' "$build/$name.log" | sed 's/.*failed assertion //')"
  else
    echo "FAIL $name, no counterexample from reset ($seconds s), see $build/$name.log"
    status=1
  fi
}

# The runs on caught mutants and planted faults must give a counterexample
# from reset, not only a failed induction step.
cd "$here" || exit 1
prove ingress_arrival ingress_arrival.sby rtl
prove descriptor_admission descriptor_admission.sby rtl
prove gather_100_m100 gather_100.sby m100
prove crypto_9_m9 crypto_9.sby m9
refute ingress_arrival_fault ingress_arrival.sby fault
refute descriptor_admission_fault descriptor_admission.sby fault
refute gather_100_m107 gather_100.sby m107
refute crypto_9_m4 crypto_9.sby m4

exit $status
