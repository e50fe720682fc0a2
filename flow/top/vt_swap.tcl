# ============================================================================
# vt_swap.tcl : threshold-voltage swap on the routed layout
# ============================================================================
# The last setup, hold and slew misses of a routed layout are mended here by
# swapping cells between their LVT, RVT and SLVT twins. The twins of a cell
# share its outline, pins and obstructions in the kit's LEF and differ only
# in the threshold-voltage implant layer, so no cell moves and no wire
# changes: the layout's routing, its DRC state and its parasitics stay as
# they are, and the swap needs no further route.
#
# On the parasitics extracted from the routed wires (by flow/common/spef.tcl,
# in a session of its own), with the slow and fast corners loaded, in passes:
#
# 1. setup: every cell on the worst path to each endpoint whose setup slack
#    is below VT_SETUP_MARGIN ps (default 30) takes its SLVT twin, unless the
#    paths through its output hold less than VT_HOLD_MARGIN (default 2) plus
#    VT_HOLD_GUARD ps (default 10) of hold slack;
# 2. slew: the driver of each pin over its slew limit takes its SLVT twin
#    on the same condition;
# 3. hold: every cell on the worst hold path to each endpoint whose hold
#    slack is below VT_HOLD_MARGIN, apart from the capturing register,
#    takes its next slower twin (SLVT to LVT, LVT to RVT), unless the paths
#    through its output hold less than VT_SETUP_MARGIN plus VT_SETUP_GUARD
#    ps (default 30) of setup slack, or its output slew at the slow corner
#    is above VT_SLEW_GUARD ps (default 200);
# 4. setup again, as 1, for the cells that 3 left alone.
#
# Each pass reads the paths and slacks on a fully updated timing graph, and
# makes its swaps only after that: with the timer's incremental update
# between single swaps and queries, the worst slack read -2,019 ps on
# run 22's layout where a fresh session read +0.2 ps for the same cells.
# The guards stand for the change that a pass's own swaps make. The setup
# margin stands for the port budgets: the flow times ports from its own
# reference register, and on run 22's layout it read coef_ready[4]'s path
# 26 ps worse and coef_data[50]'s 26 ps better than sign-off did. The twins'
# LEF macros were compared whole for all 212 cells of each library: apart
# from their names and the implant layers (LVTN/LVTP, RVTN/RVTP,
# SLVTN/SLVTP), they are the same. Each step
# runs up to VT_PASSES passes (default 6) and stops when a pass swaps
# nothing. The SLVT share stays under the specification's cap (section
# Targets, 25% of cells): a swap that would pass VT_SLVT_CAP (default 0.20
# of the cells) is not made. VT_SWAP = 0 passes the layout through
# unchanged. The swaps are written to REPORT_DIR/vt_swap.txt.

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if {[info exists ::env(VT_SWAP)] && !$::env(VT_SWAP)} {
  puts "vt swap: off (VT_SWAP = 0)"
  save_stage $::env(OUTPUT_DB)
  exit 0
}

set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 30}]
set hold_margin  [expr {[info exists ::env(VT_HOLD_MARGIN)] ? $::env(VT_HOLD_MARGIN) : 2}]
set setup_guard  [expr {[info exists ::env(VT_SETUP_GUARD)] ? $::env(VT_SETUP_GUARD) : 30}]
set hold_guard   [expr {[info exists ::env(VT_HOLD_GUARD)] ? $::env(VT_HOLD_GUARD) : 10}]
set slew_guard   [expr {[info exists ::env(VT_SLEW_GUARD)] ? $::env(VT_SLEW_GUARD) : 200}]
set passes       [expr {[info exists ::env(VT_PASSES)] ? $::env(VT_PASSES) : 6}]
set slvt_cap     [expr {[info exists ::env(VT_SLVT_CAP)] ? $::env(VT_SLVT_CAP) : 0.20}]
set path_count   [expr {[info exists ::env(VT_PATH_COUNT)] ? $::env(VT_PATH_COUNT) : 2000}]

# The parasitics come from VT_SPEF, extracted from the same database in a
# session of its own (flow/common/spef.tcl): extract_parasitics drops the
# wires' patches from the database that it runs on, and a layout saved
# after it failed sign-off's routing check on 21,837 M2 minimum-area
# violations (run 23).
if {![info exists ::env(VT_SPEF)] || ![file exists $::env(VT_SPEF)]} {
  error "vt swap: VT_SPEF, the parasitics extracted from the input database, is missing"
}
read_spef $::env(VT_SPEF)

# ----------------------------------------------------------------------------
# Cells and their twins
# ----------------------------------------------------------------------------
proc vt_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# Standard cells only, counted as sign-off counts them (no filler, tap or
# macro; the stage runs before fill).
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
puts "vt swap: $cell_count cells, $slvt_count SLVT ([format %.1f [expr {100.0 * $slvt_count / $cell_count}]]%)"

# Clock network cells (the tree's buffers, inverters, delay cells and clock
# gates, found forward from each clock port up to the registers and the
# engines) keep their masters: the swap mends data paths only. A path's pins
# run back through its launching clock's network too, so every path's cells
# are read through this set.
set clock_cells [dict create]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend front [$bterm getNet]
    }
  }
}
set seen_nets [dict create]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend front [$out getNet]
      }
    }
  }
}
puts "vt swap: [dict size $clock_cells] clock network cells kept"
if {[dict size $clock_cells] == 0} {
  error "vt swap: no clock network cell found from the clock sources"
}

# An instance by the timer's name, which carries no escapes where the
# database's name may (g_engine\[0\]...).
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc is_clock_cell {inst_name} {
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "vt swap: no instance $inst_name in the design"
  }
  return [dict exists $::clock_cells [$inst getName]]
}

# Times in the timer's user unit (ps), as get_property and
# find_timing_paths take and give them.
proc output_slack {inst_name kind} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slew {inst_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc refresh_timing {} {
  sta::delays_invalid
  sta::find_timing -full_update
}

set swaps {}
set slowed [dict create]
# The twin of inst at threshold voltage vt, as a library cell, or "" when
# the kit has none or the SLVT cap would be passed.
proc twin_cell {inst vt} {
  lassign [vt_of [[$inst getMaster] getName]] base old_vt
  if {$base eq "" || $old_vt eq $vt} {
    return ""
  }
  if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$vt] eq "NULL"} {
    return ""
  }
  if {$vt eq "SL" && $::slvt_count + 1 > $::slvt_cap * $::cell_count} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$vt] 0]
}

# The pass's swaps are made together once its choices are all read. The
# swap goes through the timer's network edit, which keeps the graph whole
# (a bare odb master swap left it stale).
proc apply_swaps {chosen} {
  foreach entry $chosen {
    lassign $entry name cell
    set inst [find_inst $name]
    set from [[$inst getMaster] getName]
    replace_cell [get_cells $name] $cell
    set to [[$inst getMaster] getName]
    if {[string match *_SL $to]} {
      incr ::slvt_count
    }
    if {[string match *_SL $from]} {
      incr ::slvt_count -1
    }
    lappend ::swaps [list $name $from $to]
  }
  refresh_timing
  return [llength $chosen]
}

# Cells on setup paths (or slew drivers) to SLVT, where the hold guard
# allows.
proc choose_faster {names} {
  set chosen {}
  set seen [dict create]
  foreach name $names {
    if {[dict exists $seen $name] || [dict exists $::slowed $name] || [is_clock_cell $name]} {
      continue
    }
    dict set seen $name 1
    set inst [find_inst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [twin_cell $inst SL]
    if {$cell eq "" || [output_slack $name min] < $::hold_margin + $::hold_guard} {
      continue
    }
    lappend chosen [list $name $cell]
    incr ::slvt_count
  }
  # apply_swaps counts them again.
  incr ::slvt_count -[llength $chosen]
  return $chosen
}

proc path_insts {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    set full [get_full_name $pin]
    set slash [string last / $full]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $full 0 [expr {$slash - 1}]]
    if {[lsearch -exact $names $inst_name] < 0} {
      lappend names $inst_name
    }
  }
  return $names
}

proc report_state {when} {
  puts "vt swap: $when: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
        hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
        setup TNS [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps,\
        hold TNS [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]] ps"
}

refresh_timing
report_state before

proc setup_passes {label} {
  for {set pass 1} {$pass <= $::passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count $::path_count -endpoint_path_count 1 \
                -slack_max $::setup_margin -sort_by_slack]
    # Read before the slacks that choose_faster asks for (see the hold
    # passes).
    set names {}
    foreach path_end $ends {
      lappend names {*}[path_insts $path_end]
    }
    set end_count [llength $ends]
    set swapped [apply_swaps [choose_faster $names]]
    puts "vt swap: $label pass $pass: $end_count endpoints below the margin, $swapped cells to SLVT"
    report_state "after $label pass $pass"
    if {$swapped == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# 1. Setup
# ----------------------------------------------------------------------------
setup_passes setup

# ----------------------------------------------------------------------------
# 2. Slew
# ----------------------------------------------------------------------------
for {set pass 1} {$pass <= $passes} {incr pass} {
  set drivers {}
  set slew_report $report_dir/vt_swap_slew_$pass.rpt
  report_check_types -max_slew -violators > $slew_report
  set f [open $slew_report]
  set misses 0
  foreach line [split [read $f] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    incr misses
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      # A port over its limit: its net's driver is inside.
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "vt swap: no pin or port $pin_name of the slew report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set full [get_full_name $driver]
      lappend drivers [string range $full 0 [expr {[string last / $full] - 1}]]
    }
  }
  close $f
  set swapped [apply_swaps [choose_faster $drivers]]
  puts "vt swap: slew pass $pass: $misses pins over their limit, [llength [lsort -unique $drivers]] drivers, $swapped cells to SLVT"
  if {$swapped == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# 3. Hold
# ----------------------------------------------------------------------------
set slower {SL L L R}
for {set pass 1} {$pass <= $passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
              -slack_max $hold_margin -sort_by_slack]
  # The path ends go stale once the timer is asked for other slacks, so
  # their cells are read first. The capturing register keeps its master:
  # its hold time is the check.
  set paths {}
  foreach path_end $ends {
    lappend paths [path_insts $path_end]
  }
  set end_count [llength $ends]
  set chosen {}
  set seen [dict create]
  foreach names $paths {
    set capture [lindex $names 0]
    foreach name [lrange $names 1 end] {
      if {$name eq $capture || [dict exists $seen $name] || [is_clock_cell $name]} {
        continue
      }
      dict set seen $name 1
      set inst [find_inst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set vt [lindex [vt_of [[$inst getMaster] getName]] 1]
      if {![dict exists $slower $vt]} {
        continue
      }
      set cell [twin_cell $inst [dict get $slower $vt]]
      if {$cell eq "" || [output_slack $name max] < $setup_margin + $setup_guard
          || [output_slew $name] > $slew_guard} {
        continue
      }
      lappend chosen [list $name $cell]
      dict set slowed $name 1
    }
  }
  set swapped [apply_swaps $chosen]
  puts "vt swap: hold pass $pass: $end_count endpoints below the margin, $swapped cells slower"
  report_state "after hold pass $pass"
  if {$swapped == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# 4. Setup again, apart from the cells that the hold passes slowed
# ----------------------------------------------------------------------------
setup_passes "final setup"

set f [open $report_dir/vt_swap.txt w]
puts $f "# instance from to (flow/top/vt_swap.tcl)"
foreach swap $swaps {
  puts $f [join $swap " "]
}
close $f
puts "vt swap: [llength $swaps] swaps; $slvt_count SLVT of $cell_count cells ([format %.1f [expr {100.0 * $slvt_count / $cell_count}]]%)"
report_state after
report_check_types -max_slew -max_capacitance -violators > $report_dir/vt_swap_electrical.rpt

check_placement -verbose
save_stage $::env(OUTPUT_DB)
