# ============================================================================
# cts.tcl : clock tree, SRAM clock taps and post-tree repair
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_util.tcl
load_stage $::env(INPUT_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off the net here
# and joined to the register tree once it is built.
set sram_clock_pins {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ni $::sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# LVT buffers on M5, as the parasitic estimate assumes. Engines are sinks
# with their own insertion delay from their timing models. With BUFx12f
# alone the balancing put five delay buffers ahead of the register tree and
# the registers' arrivals spread over 241 ps at SS; with the smaller drives
# as well they spread over 98 ps.
set delay_derate [expr {[info exists ::env(CTS_DELAY_DERATE)] ? $::env(CTS_DELAY_DERATE) : 1.0}]
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -delay_buffer_derate $delay_derate \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Delay chain trim
# ----------------------------------------------------------------------------
# At the top the builder balances the top's leaves to the engines' latest
# register (the insertion in the engine's timing model) with chains of
# delay buffers, and the clock gates and gated trees below the leaves come
# on top. The top's registers then arrived 180 ps after the engines' mean
# register at SS and 157 ps at FF (run 12), and their hold repair took a
# dozen buffers a bit. CTS_DELAY_TRIM buffers are taken from the head of
# every chain, each about 18 ps at SS and 10 ps at FF. A removed buffer's
# loads move to its input net.
if {[info exists ::env(CTS_DELAY_TRIM)] && $::env(CTS_DELAY_TRIM) > 0} {
  proc is_delay_buffer {inst} {
    return [string match delaybuf_* [$inst getName]]
  }
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    return $loads
  }
  set heads {}
  foreach inst [$block getInsts] {
    if {[is_delay_buffer $inst]} {
      set driver [net_driver [[$inst findITerm A] getNet]]
      if {$driver eq "" || ![is_delay_buffer $driver]} {
        lappend heads $inst
      }
    }
  }
  set removed 0
  foreach head $heads {
    set inst $head
    for {set k 0} {$k < $::env(CTS_DELAY_TRIM)} {incr k} {
      set in_net  [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      set loads [net_loads $out_net]
      set next ""
      if {[llength $loads] == 1 && [is_delay_buffer [[lindex $loads 0] getInst]]} {
        set next [[lindex $loads 0] getInst]
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
        odb::dbNet_destroy $out_net
      }
      incr removed
      if {$next eq ""} {
        break
      }
      set inst $next
    }
  }
  puts "cts: [llength $heads] delay chains, $removed delay buffers removed"
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the input net of the leaf buffer nearest to it,
# one buffer ahead of the registers. The earlier clock gives the SRAM inputs
# part of their 50 ps hold and the read paths the same time in setup. The
# write paths, which end at the collar and the macro's setup, give it up.
# A tap must be a leaf of the ungated tree. The leaves below the clock gates
# look the same, so each candidate's buffer chain is followed up to the
# clock port, and a clock gate on the way rules it out.
proc is_leaf_buffer {inst} {
  if {![string match clkbuf* [$inst getName]]} {
    return 0
  }
  set drives_sinks 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clkbuf* [[$iterm getInst] getName]]} {
      set drives_sinks 1
    }
  }
  return [expr {$drives_sinks && [on_ungated_tree $inst]}]
}

proc on_ungated_tree {inst} {
  set net [[$inst findITerm A] getNet]
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {[is_leaf_buffer $inst]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "cts: no leaf buffer found"
}

set tap_level [expr {[info exists ::env(SRAM_CLOCK_TAP)] ? $::env(SRAM_CLOCK_TAP) : "parent"}]
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set lx [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2}]
    set ly [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2}]
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set pin [expr {$tap_level eq "parent" ? "A" : "Y"}]
  set tap_net [[$nearest findITerm $pin] getNet]
  $iterm connect $tap_net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$tap_net getName]"
}
puts "cts: SRAM clock pins tapped at the $tap_level of their nearest leaf buffer"

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at every loaded corner with a margin for flat timing,
# where hold inside a block reads a few ps worse than alone.
set_placement_padding -global -left 1 -right 1
repair_clock_nets
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
lift_cells_off_engines
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
save_stage $::env(OUTPUT_DB)
