read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set block [ord::get_db_block]

# One staging macro turned R180, so its pins face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R180"
    break
  }
}

# The bitmap macro moved up half an M4 pitch, off the track grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 24}]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] up 24 nm"
    break
  }
}

# The credit output moved from the north edge to the south edge
set die [$block getDieArea]
place_pin -pin_name rsp_credit -layer M5 -location [list [ord::dbu_to_microns [$die xCenter]] 0.096] -pin_size {0.024 0.192}
puts "moved rsp_credit to the south edge"

# A signal wire on M8, above the routing layers
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [$block findNet rsp_valid]]
$encoder newPath [[$block getTech] findLayer M8] ROUTED
$encoder addPoint [$die xCenter] [$die yCenter]
$encoder addPoint [expr {[$die xCenter] + 10000}] [$die yCenter]
$encoder end
puts "routed rsp_valid on M8"

file mkdir build/check_fault
write_db build/check_fault/3_place.odb
