# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed level
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl

# Every SDC warning is an error here, so a constraint that matches nothing
# stops the check.
read_db $::env(INPUT_DB)
set sdc_log [with_output_to_variable sdc_text { read_sdc $::env(SDC_FILE) }]
set failures 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING STA|Error} $line]} {
    puts "ci: sdc: $line"
    incr failures
  }
}
set_parasitic_estimates
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Scan inputs that no net drives yet wait for the chain stitch and are
# counted apart. Any other endpoint without a constraint fails.
set open_scan_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pin {SE SI} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      dict set open_scan_pins $name/$pin 1
    }
  }
}

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set awaiting_stitch 0
set unconstrained {}
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> pin_name]} {
    continue
  }
  if {[dict exists $open_scan_pins $pin_name]} {
    incr awaiting_stitch
  } else {
    lappend unconstrained $pin_name
  }
}
puts "ci: scan inputs awaiting the stitch: $awaiting_stitch"
puts "ci: unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"
if {[llength $unconstrained]} {
  incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [[ord::get_db_block] getCoreArea]
set boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set problem {}
  if {![$inst isFixed]} {
    lappend problem "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problem "outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problem "orientation [$inst getOrient]"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend problem "overlaps another macro"
    }
  }
  lappend boxes $box
  if {[llength $problem]} {
    puts "ci: macro [$inst getName]: [join $problem {, }]"
    incr failures
  }
}
puts "ci: macros checked: [llength $boxes]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Global placement is not legal, so the cells are legalized here, in this
# session only, before the rails are traced to every cell.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "ci: supply pins without a net: [llength $unconnected] [lrange $unconnected 0 4]"
if {[llength $unconnected]} {
  incr failures
}

detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci: supply $net: $message"
    incr failures
  }
}

if {$failures} {
  error "ci: $failures checks failed"
}
puts "ci: all checks passed"
