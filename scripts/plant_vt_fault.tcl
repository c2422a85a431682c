set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

# Every RVT cell with an SLVT twin swapped to it
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)R$} $name -> base]} continue
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped RVT cells to SLVT"

file mkdir build/own_checks
write_db build/own_checks/vt_fault.odb
