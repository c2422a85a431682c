set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# The core_clk leaf with the most sinks, driven by a small RVT buffer from
# the far corner of the core
set leaf ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*core_root* [$net getName]]} continue
  if {$leaf eq "" || [llength [$net getITerms]] > [llength [$leaf getITerms]]} { set leaf $net }
}
if {$leaf eq ""} {
  error "no leaf net of the core_clk tree in $database"
}
set buffer [[$leaf getFirstOutput] getInst]
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
puts "[$buffer getName] on [$leaf getName] ([llength [$leaf getITerms]] pins) turned BUFx2_ASAP7_75t_R and moved to the core's lower left corner"

file mkdir build/own_checks
write_db build/own_checks/clock_fault.odb
