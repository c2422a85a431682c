set report_dir $::env(REPORTS_DIR)

# VT SWAPS
# The resizer deleted the wires of every net around the cells that it
# swapped (8,231 nets on full-2), so it runs on the routed database in a
# process of its own, and only its swaps come back to this one.
set ::eco_dir [file dirname [info script]]
proc run_child {script db} {
  set ::env(ECO_REPAIR_DB) $db
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_dir/$script >@ stdout 2>@ stderr
}
run_child route_eco_repair.tcl 5_2_route

# The resizer times every net that it changes, even one that it changes
# back, with estimated wires, which read slower than the routed ones. Each
# hold decision is therefore made on the routed parasitics read again.
set ::routed_spef $::env(RESULTS_DIR)/5_2_route.spef
proc read_routed_parasitics {} {
  read_spef -corner slow $::routed_spef
  read_spef -corner fast $::routed_spef
}
read_routed_parasitics
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
utl::info FLW 930 "Routed timing before the ECO: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_hold_before.rpt

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend routed $net }
}
global_route -start_incremental
global_route -end_incremental

# Each swap keeps the cell's width, so its wires stay as routed.
proc apply_vt_swaps {file_name} {
  set block [ord::get_db_block]
  set channel [open $file_name]
  set swapped {}
  while {[gets $channel line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
      error "the ECO cannot swap $name to $master_name"
    }
    lappend swapped $inst [$inst getMaster]
    $inst swapMaster $master
  }
  close $channel
  return $swapped
}
set count [expr {[llength [apply_vt_swaps $::env(RESULTS_DIR)/5_2_route_vt_swaps.txt]] / 2}]

set unrouted 0
foreach net $routed {
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
  error "the ECO left $unrouted routed nets without their wires"
}
utl::info FLW 931 "$count cells swapped to another Vt. Setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."

# HOLD BUFFERS AND SETUP
# The router's pin access and first iteration cover the whole die however
# few nets lack wires (runs/hold-1.rst). Only new and resized cells may
# move, so every other placed cell is locked while they are legalised.
if {$::env(ECO_HOLD_BUFFERS)} {
  set placed [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [$inst getMaster]
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # SCAN CLOCK ROOT
  # The scan_clk port's driving cell sees the root mux and this buffer, and
  # with a BUFx12f scan_clk read 351.0 ps in full-11. A BUFx8 loads the port
  # less but makes the hclk and noc_clk branches later in shift, so it goes
  # in ahead of the hold pass, which times both modes. The narrower cell
  # keeps its origin, and only its own two nets are routed again.
  set scan_root [$block findInst scan_root]
  replace_cell [get_cells scan_root] BUFx8_ASAP7_75t_SL
  dict set masters scan_root [$scan_root getMaster]
  set scan_root_nets [list [[$scan_root findITerm A] getNet] [[$scan_root findITerm Y] getNet]]
  utl::info FLW 968 "scan_clk root buffer is [[$scan_root getMaster] getName]."

  # One data pin was 0.5 ps over the slew limit at SS in full-7. After the
  # setup repair's buffers this stops on RSZ-0074, so it comes first.
  repair_design -slew_margin 5 -verbose

  # What the Vt swaps leave of setup is sized and buffered here, since the
  # router runs again anyway. Pin swaps, clones and buffer removal would
  # change nets that the list of touched nets below does not follow. The
  # 5 ps cover the new wires, which are timed without parasitics here.
  if {[sta::worst_slack_cmd max] < 5e-12} {
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  }

  # The hold pass of full-7 ended at +5.0 ps, while the unchanged path into
  # release_tag[2] still read -4.8 ps on the routed parasitics.
  read_routed_parasitics
  set margin $::env(ECO_HOLD_MARGIN)
  repair_timing -hold -hold_margin $margin -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -verbose
  read_routed_parasitics
  utl::info FLW 960 "Hold on the routed parasitics after the hold pass: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."

  # repair_timing can leave a few hold misses (RSZ-0064). Each one left gets
  # buffers in front of its endpoint pin alone, while the pin's own setup
  # slack covers them.
  set rounds 0
  while {$rounds < 4} {
    if {$rounds} { read_routed_parasitics }
    # A path end is freed by the next timing update, so the misses are
    # listed before any setup slack is read.
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      lappend misses [get_property $path_end endpoint] [get_property $path_end slack]
    }
    set inserted 0
    foreach {pin slack} $misses {
      if {[string first / [get_full_name $pin]] < 0} continue
      if {[get_property $pin slack_max] < 2 * ($margin - $slack)} continue
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold -net_name hold_net
      incr inserted
    }
    utl::info FLW 962 "[expr {[llength $misses] / 2}] hold endpoints under the margin, $inserted of them buffered."
    if {!$inserted} break
    incr rounds
  }
  read_routed_parasitics
  utl::info FLW 961 "Hold on the routed parasitics after $rounds rounds of endpoint buffers: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."

  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getMaster] ne [dict get $masters [$inst getName]]} {
      lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set origins [dict create]
  foreach inst $resized {
    dict set origins [$inst getName] [$inst getOrigin]
  }
  detailed_placement
  dict for {name status} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set moved 0
  dict for {name origin} $origins {
    if {[[$block findInst $name] getOrigin] ne $origin} { incr moved }
  }
  utl::info FLW 938 "[llength $resized] cells resized for setup, $moved of them moved by legalisation."

  # The nets of the new and resized cells lose their wires and are routed
  # again, with any routed net that the resizer left without its wire.
  set touched [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
  foreach net $routed {
    if {[$net getWire] eq "NULL"} { dict set touched [$net getName] $net }
  }
  foreach net $scan_root_nets {
    dict set touched [$net getName] $net
  }

  # The router stopped with DRT-1231 on a scan enable pin beside a new buffer
  # whose net kept its wire (full-6). The signal nets of every cell within a
  # micron of a new or resized cell, on its row and the rows above and below,
  # are routed again as well.
  set reach [ord::microns_to_dbu 1.0]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set neighbours 0
  foreach inst [concat $added $resized] {
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
      if {![dict exists $rows $y]} continue
      foreach item [dict get $rows $y] {
        lassign $item x_min x_max other
        if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
    }
  }

  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set area 0.0
  foreach inst $added {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  utl::info FLW 936 "[llength $added] hold buffers ([format %.1f $area] um2), [dict size $touched] nets to route again, $neighbours of them for neighbouring cells."

  # ROUTE
  # A pin left without an access point stops the router (DRT-1231). In
  # full-10 that stop came in the second iteration, and a second
  # detailed_route in the same process began at the stopped route's 366
  # markers and never cleared them. Every attempt therefore runs in a process
  # of its own from the placed database, with the named pins' nets unrouted,
  # and the wires of the routed database are then copied into this one.
  set placed_db 5_3_eco_placed
  set routed_db 5_3_eco_routed
  write_db $::env(RESULTS_DIR)/$placed_db.odb
  set ::env(ECO_ROUTE_DB) $placed_db
  set ::env(ECO_ROUTED_DB) $routed_db
  set names {}
  set attempts 0
  while {1} {
    set channel [open $::env(RESULTS_DIR)/${placed_db}_nets.txt w]
    puts $channel $names
    close $channel
    set log_file $::env(LOG_DIR)/5_3_eco_route_[incr attempts].log
    set failed [catch {
      exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::eco_dir/route_eco_route.tcl |& tee $log_file >@ stdout
    }]
    if {!$failed} break
    set channel [open $log_file]
    set log [read $channel]
    close $channel
    if {$attempts >= 8 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
      error "the ECO route failed, see $log_file"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    utl::info FLW 939 "No access point on $inst_name/$pin_name: [$net getName] is routed again."
    lappend names [$net getName]
  }

  # Both databases hold the same nets and vias in the same order, so each
  # wire is copied as it stands.
  set routed_db_object [odb::dbDatabase_create]
  odb::read_db $routed_db_object $::env(RESULTS_DIR)/$routed_db.odb
  set routed_block [[$routed_db_object getChip] getBlock]
  if {[llength [$routed_block getVias]] != [llength [$block getVias]]} {
    error "the ECO route added vias to the block"
  }
  set copied 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set routed_wire [[$routed_block findNet [$net getName]] getWire]
    if {$routed_wire eq "NULL"} continue
    set wire [odb::dbWire_create $net]
    $wire append $routed_wire
    if {[$wire length] != [$routed_wire length]} {
      error "the wire of [$net getName] was not copied whole"
    }
    incr copied
  }
  odb::dbDatabase_destroy $routed_db_object
  utl::info FLW 937 "$copied routed nets copied from $attempts attempts at the ECO route."
  if {![design_is_routed]} {
    error "the ECO left unrouted nets"
  }

  # ROUTED TIMING BY THRESHOLD VOLTAGE
  # Only now are the new nets routed and extracted. Setup is mended by Vt
  # swaps in a process of its own, as before the buffers, and hold at FF by
  # slower Vt in a session with the fast corner alone.
  write_db $::env(RESULTS_DIR)/$routed_db.odb
  run_child route_eco_repair.tcl $routed_db
  set ::routed_spef $::env(RESULTS_DIR)/$routed_db.spef
  read_routed_parasitics
  utl::info FLW 945 "Routed timing after the hold buffers: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps."
  set count [expr {[llength [apply_vt_swaps $::env(RESULTS_DIR)/${routed_db}_vt_swaps.txt]] / 2}]
  set setup_before [sta::worst_slack_cmd max]
  utl::info FLW 966 "$count cells swapped to a faster Vt. Setup [format %.1f [expr {$setup_before * 1e12}]] ps."

  # A slower Vt adds up to about 10 ps at SS to a cell of this kit, so a
  # cell whose output has less setup slack than the bound stays as it is.
  # Pin slacks are in the SDC's unit (ps).
  set bound $::env(ECO_HOLD_SWAP_SETUP_BOUND)
  proc cells_under {slack_bound} {
    set names [dict create]
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
      if {[get_property $pin slack_max] < $slack_bound} {
        dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
      }
    }
    return $names
  }
  set channel [open $::env(RESULTS_DIR)/${routed_db}_setup_critical.txt w]
  foreach name [dict keys [cells_under $bound]] {
    puts $channel $name
  }
  close $channel
  write_db $::env(RESULTS_DIR)/$routed_db.odb
  set ::env(ECO_HOLD_CHECK_ONLY) 0
  run_child route_eco_hold.tcl $routed_db
  set swaps [apply_vt_swaps $::env(RESULTS_DIR)/${routed_db}_hold_swaps.txt]

  # Two slower cells on one path can still take its setup slack.
  set reverted 0
  if {[sta::worst_slack_cmd max] < min(0.0, $setup_before)} {
    set failing [cells_under 0.0]
    set originals [dict create]
    foreach {inst master} $swaps {
      if {![dict exists $originals $inst]} { dict set originals $inst $master }
    }
    dict for {inst master} $originals {
      if {[dict exists $failing [$inst getName]]} {
        $inst swapMaster $master
        incr reverted
      }
    }
  }
  utl::info FLW 967 "[expr {[llength $swaps] / 2}] swaps to a slower Vt for hold, $reverted of them back for setup. Setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps."
  write_db $::env(RESULTS_DIR)/$routed_db.odb
  set ::env(ECO_HOLD_CHECK_ONLY) 1
  run_child route_eco_hold.tcl $routed_db
}

report_tns -digits 1
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $report_dir/5_3_eco_hold.rpt
