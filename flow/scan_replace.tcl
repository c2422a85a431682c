read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# This runs on the synthesised database before any stage reads the
# constraints against it, because OpenSTA drops the exceptions on pins of an
# instance that is replaced. SDFH keeps the QN polarity of DFFHQN (QN = !D
# with SE low), so D, CLK and QN move across unchanged. SI takes the flop's
# own QN until the chains are stitched after global placement. The reset
# synchronisers keep plain flops.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} continue
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE_INSTANCES) $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master ($name)"
  }
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$name has no net on $pin"
    }
    dict set connections $pin $net
  }

  # The register keeps its instance name
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr swapped
}

# Every flop is now a scan flop but the reset synchronisers
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} continue
  if {[$inst getName] ni $kept} { lappend plain "[$inst getName] ([$master getName])" }
}
if {[llength $plain]} {
  error "flops left without scan: [join $plain {, }]"
}
utl::info FLW 901 "Scan swap: $swapped flops to SDFH/SDFL, [llength $kept] reset synchroniser flops kept."

# The database is rewritten only when something changed, so that a second
# run leaves the floorplan up to date.
if {$swapped} {
  write_db $::env(RESULTS_DIR)/1_synth.odb
}
