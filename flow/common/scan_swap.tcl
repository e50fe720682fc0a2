# ============================================================================
# scan_swap.tcl : every flop replaced by its SDFH/SDFL scan twin
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# ASAP7 has no scan_replace. Each DFFHQN or DFFLQN is rebuilt under its own
# name as the SDFH or SDFL of the same drive and Vt, which also has only QN.
# SE and SI stay open for the chain stitch.
set swapped    0
set no_twin    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend no_twin "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]

  set inst_name [$inst getName]
  set group     [$inst getGroup]
  set status    [$inst getPlacementStatus]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

if {[llength $no_twin]} {
  error "scan_swap: [llength $no_twin] flops have no scan twin: [lrange $no_twin 0 9]"
}
puts "scan_swap: $swapped flops now scan flops"

global_connect

save_stage $::env(OUTPUT_DB)
