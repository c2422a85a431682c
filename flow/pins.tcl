set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Ports matching a pattern, bus bits in ascending order
proc ports_by_bit {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {![regexp {\[(\d+)\]$} $name -> bit]} { set bit 0 }
    lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] { lindex $entry 2 }]
}

# Places names evenly from start to end (um) along a side, on M4 or M5 tracks
proc place_side {names side layer start end} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set track 0.048
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($end - $start) / max($count - 1, 1)}]
  set step [expr {max($track * 2, floor($step / $track) * $track)}]
  set first [expr {0.012 + round(($start + $end - $step * ($count - 1)) / 2 / $track) * $track}]
  if {$side in {north south}} {
    set size {0.024 0.192}
  } else {
    set size {0.192 0.024}
  }
  set index 0
  foreach name $names {
    set along [expr {$first + $step * $index}]
    switch $side {
      north { set location [list $along [expr {$die_height - 0.096}]] }
      south { set location [list $along 0.096] }
      west  { set location [list 0.096 $along] }
      east  { set location [list [expr {$die_width - 0.096}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# NORTH: RESPONSE INGRESS
# The credit and the clock sit at the centre, where the ingress band is
# closest to every staging bank. scan_clk enters beside core_clk, so that
# it drives the core_clk root mux, the biggest tree, with no branch of its
# own.
set north [concat \
  [lrange [ports_by_bit rsp_data*] 0 127] \
  [lrange [ports_by_bit rsp_hdr*] 0 23] \
  rsp_valid scan_clk core_clk rsp_credit \
  [lrange [ports_by_bit rsp_hdr*] 24 end] \
  [lrange [ports_by_bit rsp_data*] 128 end]]
place_side $north north M5 [expr {$die_width * 0.2}] [expr {$die_width * 0.8}]

# WEST: DESCRIPTORS, COMPLETIONS, RESETS AND TEST
# Beside the descriptor logic, which the placer puts west of the staging row.
set west [concat \
  desc_valid desc_ready [ports_by_bit desc_data*] \
  cpl_valid cpl_ready [ports_by_bit cpl_data*] \
  core_rst_n hclk_rst_n noc_rst_n test_mode scan_en \
  [ports_by_bit scan_in*] [ports_by_bit scan_out*]]
place_side [lreverse $west] west M4 [expr {$die_height * 0.40}] [expr {$die_height * 0.96}]

# SOUTH: AXI WRITE MASTER
# Centred on the egress FIFO, with the address, response and clock pins in
# the middle and the write data on either side.
set south [concat \
  [lrange [ports_by_bit axi_wdata*] 0 127] \
  axi_awvalid axi_awready [ports_by_bit axi_awaddr*] [ports_by_bit axi_awlen*] \
  noc_clk axi_bvalid axi_bready [ports_by_bit axi_bresp*] \
  axi_wvalid axi_wready axi_wlast [ports_by_bit axi_wstrb*] \
  [lrange [ports_by_bit axi_wdata*] 128 end]]
place_side $south south M5 [expr {$die_width * 0.02}] [expr {$die_width * 0.50}]

# EAST: AHB-LITE AND KEY PORT
# Above the key schedule macro in the south-east corner, whose M4 blockage
# would leave the wires of pins beside it no way in.
set east [concat \
  ahb_hsel [ports_by_bit ahb_haddr*] [ports_by_bit ahb_htrans*] ahb_hwrite \
  [ports_by_bit ahb_hsize*] [ports_by_bit ahb_hwdata*] ahb_hready \
  ahb_hreadyout [ports_by_bit ahb_hrdata*] ahb_hresp \
  hclk \
  key_valid key_ready [ports_by_bit key_data*] [ports_by_bit key_slot*] \
  key_select [ports_by_bit key_word*]]
place_side [lreverse $east] east M4 [expr {$die_height * 0.40}] [expr {$die_height * 0.96}]

# Every port has a side
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}
