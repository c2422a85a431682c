set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set cluster_size 24

# CLOCK GATE CLONES
# An RTL clock gate serves up to 768 registers spread over tens of microns,
# so the tree builder put three or four levels below each gate. The gate
# then saw the clock about 160 ps before the registers that launch its
# enable, and the gating checks failed. Each gate is cloned for every
# 24 registers, by location, so that it sits at its registers with at most
# one buffer below it.
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
  }]
  $gate swapMaster $gate_master
  set count [llength $sinks]
  if {$count <= $cluster_size} continue

  # Columns by x, then groups by y within each column
  set groups [expr {($count + $cluster_size - 1) / $cluster_size}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set by_x [lsort -integer -index 0 $sinks]
  set clusters {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lsort -integer -index 1 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set start 0} {$start < [llength $part]} {incr start $cluster_size} {
      lappend clusters [lrange $part $start [expr {$start + $cluster_size - 1}]]
    }
  }

  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach sink $cluster {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block $gate_master $name]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create $block "[$gated getName]_clone_$index"]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    foreach sink $cluster {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr index
    incr clones
  }
}
global_connect
utl::info FLW 916 "Clock gates: [llength $gates] from the RTL, $clones clones added."
