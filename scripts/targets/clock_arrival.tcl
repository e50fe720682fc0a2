# ============================================================================
# clock_arrival.tcl : clock arrival at every register, one corner
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(TARGET_DB)

# The port budgets follow the built tree, as in the stages after it.
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]

if {$::env(TARGET_SPEF) ne ""} {
  read_spef $::env(TARGET_SPEF)
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
}

set clock  [get_clocks core_clk]
set period [get_property $clock period]
set out    [open $::env(TARGET_OUT) w]
puts $out "period\t-\t-\t$period\t0"

# ----------------------------------------------------------------------------
# Registers on data port paths
# ----------------------------------------------------------------------------
# Test ports reach only the chains and the clock gates, and are held by case
# analysis in func mode, so they are left out.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ne "core_clk" && ![string match test_* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match test_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_cells {}
foreach cell [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -flat -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Each figure is midway between the early and the late arrival of the edge
# that clocks the cell, counted from that edge at the source.
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  set shift [expr {$edge eq "fall" ? $::period / 2.0 : 0.0}]
  return [expr {($early + $late) / 2.0 - $shift}]
}

set missing 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name   [get_full_name $cell]
  if {[regexp {^(DFF|SDF)} $master]} {
    set kind register
    set pin_names CLK
  } elseif {[string match fake* $master]} {
    set kind macro
    set pin_names {clk rclk wclk}
  } elseif {$master eq "cdec_engine"} {
    set kind block
    set pin_names core_clk
  } else {
    continue
  }
  set pins {}
  foreach pin_name $pin_names {
    set pins [concat $pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]]
  }
  set edge [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
  foreach pin $pins {
    set time [arrival $pin $edge]
    if {$time eq ""} {
      incr missing
      continue
    }
    set on_port [dict exists $port_cells $name]
    puts $out "$kind\t$name\t$master\t$time\t$on_port"
  }
}
puts $out "missing\t-\t-\t$missing\t0"
close $out
