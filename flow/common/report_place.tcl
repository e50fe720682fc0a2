# ============================================================================
# report_place.tcl : placed utilization, timing, Vt mix and congestion
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)
estimate_parasitics -placement

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells without taps, fill and decap, plus macros, over the core.
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share  [expr {100.0 * $slvt_count / max($cell_count, 1)}]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Distance from each engine port register to its pin, for the 20 um rule.
set port_distance "not reported"
if {[$block getName] eq "cdec_engine"} {
  set port_distance 0.0
  set pins_by_x {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    dict set pins_by_x [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict for {inst pin_x} [port_register_instances] {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                        abs(([$box yMin] + [$box yMax]) / 2 - [dict get $pins_by_x $pin_x])}]
    set port_distance [expr {max($port_distance, [microns $distance])}]
  }
  set port_distance [format %.1f $port_distance]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The timer returns seconds, and the summary is in ps like the constraints.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/setup_paths.rpt

# The decision loop closes through the range register of the boolean decoder.
set loop_slack "not reported"
if {[info exists ::env(LOOP_PATTERN)]} {
  set loop_cells [get_cells -quiet $::env(LOOP_PATTERN)]
  if {![llength $loop_cells]} {
    error "report: no cell matches $::env(LOOP_PATTERN)"
  }
  set loop_pins [get_pins -of_objects $loop_cells -filter "direction == input"]
  report_checks -path_delay max -to $loop_pins -format full_clock_expanded \
    > $report_dir/loop_path.rpt
  set loop_slack [format %.1f [get_property [lindex [find_timing_paths -path_delay max -to $loop_pins] 0] slack]]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_route_layers

global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $report_dir/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $report_dir/place_summary.txt w]
foreach {key value} [list \
  cells              $cell_count \
  cell_area_um2      [format %.1f $cell_area] \
  macro_area_um2     [format %.1f $macro_area] \
  core_area_um2      [format %.1f $core_area] \
  utilization_pct    [format %.2f $utilization] \
  slvt_share_pct     [format %.2f $slvt_share] \
  port_register_um   $port_distance \
  setup_wns_ps       [format %.1f $wns] \
  setup_tns_ps       [format %.1f $tns] \
  loop_slack_ps      $loop_slack \
] {
  puts $summary [format "%-20s %s" $key $value]
  puts [format "report: %-20s %s" $key $value]
}
close $summary
