#!/bin/sh
set -eu

if [ $# -ne 3 ]; then
  echo "usage: mutant.sh NUMBER RTL_DIR OUT_DIR" >&2
  exit 1
fi

number=$1
rtl=$2
out=$3
mkdir -p "$out"

case $number in
  4)
    # sector_request stuck at 1 in the write pointer update
    unit=tweak_sequencer
    script='s/+ 2'"'"'(admit_valid) + 2'"'"'(sector_request);/+ 2'"'"'(admit_valid) + 2'"'"'(1'"'"'b1);/'
    ;;
  9)
    # clock inverted at pin CLK of the clock gate of request queue entry 0
    unit=tweak_sequencer
    script='/g_request$/,/gated_clk(entry_clock)/ s/\.clk      (clk),/.clk      ((entry == 0) ? !clk : clk),/'
    ;;
  100)
    # reset value of active[0] is 1
    unit=gather
    script='s/^        active\[t\] <= 1'"'"'b0;$/        active[t] <= 1'"'"'(t == 0);/'
    ;;
  107)
    # register output of sector_start[40] inverted, its hold path included
    unit=gather
    script='s/^  logic \[63:0\]       sector_start;$/  logic [63:0]       sector_start;\n  logic [63:0]       sector_start_register;\n  assign sector_start = sector_start_register ^ (64'"'"'d1 << 40);/
s/^        sector_start\[t\] <= 1'"'"'b1;$/        sector_start_register[t] <= 1'"'"'b1;/
s/^        sector_start\[t\] <= sector_first;$/        sector_start_register[t] <= sector_first;\n      end else begin\n        sector_start_register[t] <= sector_start[t];/'
    ;;
  ingress_fault)
    # beats of tags that are not admitted accepted
    unit=ingress
    script='s/^  assign tag_ok = admitted\[port_tag\] | pending_hit;$/  assign tag_ok = 1'"'"'b1;/'
    ;;
  descriptor_fault)
    # desc_ready without tweak_queue_room
    unit=descriptor
    script='s/ & admit_enable & tweak_queue_room & / \& admit_enable \& /'
    ;;
  *)
    echo "mutant.sh: no recipe for mutant $number" >&2
    exit 1
    ;;
esac

# The copy of a sign-off mutant gets its own module name, so that it can
# stand beside the original. The planted faults replace the unit.
copy=$out/${unit}_mutant.sv
case $number in
  *_fault) rename= ;;
  *) rename="s/^module $unit (/module ${unit}_mutant (/" ;;
esac
sed -e "$script" -e "$rename" "$rtl/$unit.sv" > "$copy"

# Exactly the intended lines differ, besides the module name.
changed=$(diff "$rtl/$unit.sv" "$copy" | grep -c '^>' || true)
case $number in
  *_fault) expected=1 ;;
  4|9|100) expected=2 ;;
  107) expected=7 ;;
esac
if [ "$changed" -ne "$expected" ]; then
  echo "mutant.sh: mutant $number changed $changed lines of $unit.sv, expected $expected" >&2
  diff "$rtl/$unit.sv" "$copy" >&2 || true
  exit 1
fi
echo "$copy"
