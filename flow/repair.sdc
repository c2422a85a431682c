# REPAIR CONSTRAINTS
# Timing repair after the clock tree sees the functional constraints with
# scan_en free, so that the shift paths from each QN to the next SI get hold
# repair on the same trees that shift mode uses.
source [file dirname [info script]]/../constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en is held at 0 in func and at 1 in shift, so it starts no timed path
# in either signed-off mode.
set_false_path -from [get_ports scan_en]
