source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_ODB)

# A placed database is stitched here as the clock tree stage does it, so
# that the chains can be simulated before that stage has run.
if {[env_var_equals SCAN_STITCH 1]} {
  source flow/scan_stitch.tcl
}

# Fill, tap and other physical-only cells have no function
write_verilog -remove_cells [find_physical_only_masters] $::env(SCAN_NETLIST)
utl::info FLW 971 "Wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)."
