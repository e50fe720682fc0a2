# ============================================================================
# flat_timing.tcl : flat timing of both levels, one mode and corner
# ============================================================================

# Run by scripts/flat_timing.py in OpenSTA, one session a mode and corner,
# because a session with several corners mixes their clock latencies.

set mode      $::env(SIGNOFF_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set top       cdec_top
set partition cdec_engine
file mkdir $out_dir

set start [clock seconds]
proc step {name} {
    puts "flat: $name at [expr {[clock seconds] - $::start}] s"
}

proc check_file {path} {
    if {![file readable $path]} {
        error "flat: cannot read $path"
    }
    return $path
}

# ============================================================================
# Libraries and netlists
# ============================================================================

suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
    read_liberty [check_file $lib]
}

read_verilog [check_file $::env(FLAT_ENGINE_NETLIST)]
read_verilog [check_file $::env(FLAT_TOP_NETLIST)]
if {![link_design $top]} {
    error "flat: $top does not link"
}

set engines [get_cells -quiet -filter "ref_name == $partition" *]
step "linked"
puts "flat: [llength $engines] instances of $partition"
if {![llength $engines]} {
    error "flat: $top holds no $partition"
}
foreach engine $engines {
    if {![get_property $engine is_hierarchical]} {
        error "flat: [get_full_name $engine] is a black box, $partition is not in $::env(FLAT_ENGINE_NETLIST)"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# signoff writes '|' as the SPEF divider where a flat layout has a slash in
# its names, so each file is read with its own divider.
proc read_parasitics {spef args} {
    set header [open $spef]
    set divider /
    while {[gets $header line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match {\*D_NET*} $line]} {
            break
        }
    }
    close $header
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

proc read_all_parasitics {} {
    if {$::env(FLAT_TOP_SPEF) eq ""} {
        return
    }
    read_parasitics [check_file $::env(FLAT_TOP_SPEF)]
    foreach engine $::engines {
        read_parasitics [check_file $::env(FLAT_ENGINE_SPEF)] -path [get_full_name $engine]
    }
}

read_all_parasitics
step "parasitics read"

# ============================================================================
# Constraints
# ============================================================================

# A period cut on the command line shows the check failing on a design that
# passes. The clock is created with the shorter period as the SDC reads it.
set ::period_cut [expr {[info exists ::env(FLAT_PERIOD_CUT)] ? $::env(FLAT_PERIOD_CUT) : 0}]
if {$::period_cut > 0} {
    rename create_clock create_clock_as_written
    proc create_clock {args} {
        set index [expr {[lsearch -exact $args -period] + 1}]
        lset args $index [expr {[lindex $args $index] - $::period_cut}]
        puts "flat: period cut to [lindex $args $index]"
        uplevel 1 [list create_clock_as_written {*}$args]
    }
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [check_file $::env(FLAT_TOP_SDC)]
step "top constraints read"
source [check_file $::env(FLAT_ENGINE_SDC)]

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints ask for clock arrivals, after which the timer keeps
# each net's reduced load. The parasitics are read again so that every net
# is timed with the loads as finally set.
read_all_parasitics
step "parasitics read again"

# ============================================================================
# Reports
# ============================================================================

report_parasitic_annotation > $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $out_dir/unannotated.rpt

# Unannotated drivers split by whether their net has a load. The clock
# tree's dummy loads and unread inputs drive no net, so nothing is missing.
set handle [open $out_dir/unannotated.rpt]
set listed [split [read $handle] "\n"]
close $handle
set loaded {}
set unloaded 0
foreach line $listed {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # Bus ports match as written, flat instance names with brackets only
  # with the brackets escaped.
  set pin {}
  set net {}
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    if {![llength $pin]} {
      set pin [get_pins -quiet $pattern]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
      }
    }
    if {![llength $pin]} {
      set pin [get_ports -quiet $pattern]
      if {[llength $pin] == 1} {
        set net [get_nets -quiet $pattern]
      }
    }
  }
  if {[llength $pin] != 1} {
    error "flat: unannotated driver $name not found"
  }
  set loads 0
  if {[llength $net]} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set handle [open $out_dir/unannotated_loaded.rpt w]
puts $handle "Found [llength $loaded] unannotated drivers with loads."
puts $handle "Found $unloaded unannotated drivers without loads."
foreach name $loaded {
  puts $handle " $name"
}
close $handle
check_setup -verbose > $out_dir/check_setup.rpt

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $out_dir/hold_paths.rpt

# Collar select paths, free in BIST mode
if {$mode eq "bist"} {
    set selects [get_cells -quiet -hierarchical {*u_collar.bist_select*}]
    if {![llength $selects]} {
        error "flat: no collar select flop"
    }
    report_checks -from $selects -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} > $out_dir/collar_select_setup.rpt
    report_checks -from $selects -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} > $out_dir/collar_select_hold.rpt
}
step "paths reported"

# Slack in ps, as in the constraints. A session without any timed path
# writes "none", which the runner counts as a miss.
proc slack_ps {value} {
    if {abs($value) > 1e-3} {
        return none
    }
    return [format %.1f [expr {$value * 1e12}]]
}

set summary [open $out_dir/summary.txt w]
foreach {key value} [list \
  mode             $mode \
  corner           $corner \
  engines          [llength $engines] \
  period_cut_ps    $::period_cut \
  setup_wns_ps     [slack_ps [sta::worst_slack_cmd max]] \
  setup_tns_ps     [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
  setup_violations [sta::endpoint_violation_count max] \
  hold_wns_ps      [slack_ps [sta::worst_slack_cmd min]] \
  hold_tns_ps      [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] \
  hold_violations  [sta::endpoint_violation_count min] \
] {
    puts $summary [format "%-18s %s" $key $value]
    puts [format "flat: %-18s %s" $key $value]
}
puts $summary "end"
close $summary
