set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

# Standard-cell area and the hold buffers already there
set cell_area 0.0
set hold_area 0.0
set last 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    set hold_area [expr {$hold_area + $area}]
    set last [expr {max($last, $number)}]
  }
}

# Hold-looking buffers ahead of SI pins until they take 11% of the cell area
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$buffer_master getWidth]] * [ord::dbu_to_microns [$buffer_master getHeight]]}]
set added 0
foreach inst [$block getInsts] {
  if {$hold_area + $buffer_area >= 0.11 * ($cell_area + $buffer_area)} break
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} continue
  set name hold[incr last]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  $scan_input disconnect
  $scan_input connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set cell_area [expr {$cell_area + $buffer_area}]
  set hold_area [expr {$hold_area + $buffer_area}]
  incr added
}
puts "added $added buffers ahead of SI pins, hold buffers now [format %.1f [expr {100 * $hold_area / $cell_area}]]% of the cell area"

# One more with its output left open, so it serves no path
set name hold[incr last]
set buffer [odb::dbInst_create $block $buffer_master $name]
[$buffer findITerm A] connect [$block findNet scan_en]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
puts "added $name on scan_en with an open output"

file mkdir build/own_checks
write_db build/own_checks/hold_fault.odb
