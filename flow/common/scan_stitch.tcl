# ============================================================================
# scan_stitch.tcl : scan chains stitched by flop location
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are walked in horizontal bands of 2.16 um (eight rows), alternating
# direction from band to band, so consecutive flops are neighbours.
proc serpentine {flops from_north} {
  set band   [expr {round(2.16 * $::dbu)}]
  set top    [[$::block getDieArea] yMax]
  set keyed  {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$from_north ? ($top - $y) / $band : $y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Splits a list into parts whose sizes are given.
proc split_sizes {items sizes} {
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

proc even_sizes {total parts} {
  set sizes {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend sizes [expr {($total * ($i + 1)) / $parts - ($total * $i) / $parts}]
  }
  return $sizes
}

proc sort_by_x {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend result [lindex $item 1]
  }
  return $result
}

proc sort_by_y {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] 1] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend result [lindex $item 1]
  }
  return $result
}

# A strip is walked down its west half and back up its east half, so that a
# chain starts and ends near the pin edge.
proc strip_order {flops} {
  set by_x [sort_by_x $flops]
  set half [expr {[llength $by_x] / 2}]
  concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] \
         [serpentine [lrange $by_x $half end] 0]
}

proc scan_out_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The output ports are driven in the netlist by a buffer from a tie cell.
# The buffer is kept as the port driver, and a tie cell left without loads
# is removed.
proc drive_from {sink_iterm net} {
  set old [$sink_iterm getNet]
  $sink_iterm disconnect
  $sink_iterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
}

proc port_driver_input {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan_stitch: no buffer drives $port_name"
}

proc port_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port_name"
  }
  $bterm getNet
}

# ----------------------------------------------------------------------------
# Scan flops and enable
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops"
}

# The enable is taken after the port's input buffer, beside the clock gates.
set enable_net [port_net test_scan_en]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set buffer [[lindex $enable_loads 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set enable_net [[$buffer findITerm Y] getNet]
  }
}
foreach inst $flops {
  [$inst findITerm SE] connect $enable_net
}

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
# Each chain is a list of flops, an input net, and the pin its last flop
# drives.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cdec_engine"} {
    lappend engines $inst
  }
}
set chains {}

if {![llength $engines]} {
  set chain_count 4
  set by_x  [sort_by_x $flops]
  set strips [split_sizes $by_x [even_sizes [llength $by_x] $chain_count]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [dict create \
      name     $chain \
      scan_in  test_scan_in\[$chain\] \
      scan_out test_scan_out\[$chain\] \
      flops    [strip_order [lindex $strips $chain]] \
      in_net   [port_net test_scan_in\[$chain\]] \
      sink     [port_driver_input test_scan_out\[$chain\]] \
      block    {}]
  }
} else {
  # Engine chain lengths come from the engine's own chain file.
  set engine_length {}
  set handle [open $::env(ENGINE_CHAINS)]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      lappend engine_length [lindex $line 4]
    }
  }
  close $handle

  # The top's flops fill one segment ahead of each engine chain and three
  # top-only chains on the pins after the engines', all of one length.
  set engines    [lsort -command {apply {{a b} {
    regexp {\[(\d+)} [$a getName] -> ea
    regexp {\[(\d+)} [$b getName] -> eb
    expr {$ea - $eb}}}} $engines]
  set top_only   3
  set chain_total [expr {4 * [llength $engines] + $top_only}]
  set engine_sum  [expr [join [lrepeat [llength $engines] {*}$engine_length] +]]
  set target      [expr {([llength $flops] + $engine_sum) / double($chain_total)}]
  set top_length  [expr {int(round($target))}]

  set segment_sizes {}
  foreach engine $engines {
    foreach length $engine_length {
      lappend segment_sizes [expr {$top_length - $length}]
    }
  }

  # Each segment takes the free flops nearest its engine's scan input pin,
  # and the flops left over form the top-only chains.
  set free {}
  foreach inst $flops {
    dict set free $inst [centre $inst]
  }
  set segments {}
  set index 0
  foreach engine $engines {
    for {set chain 0} {$chain < 4} {incr chain} {
      set box [[$engine findITerm test_scan_in\[$chain\]] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set keyed {}
      dict for {inst place} $free {
        lassign $place x y
        lappend keyed [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
      }
      set segment {}
      foreach item [lrange [lsort -integer -index 0 $keyed] 0 [expr {[lindex $segment_sizes $index] - 1}]] {
        lappend segment [lindex $item 1]
        dict unset free [lindex $item 1]
      }
      lappend segments $segment
      incr index
    }
  }

  set west [dict keys $free]
  set west_parts [split_sizes [sort_by_y $west] [even_sizes [llength $west] $top_only]]
  for {set chain 0} {$chain < $top_only} {incr chain} {
    set pin [expr {4 * [llength $engines] + $chain}]
    lappend chains [dict create \
      name     $pin \
      scan_in  test_scan_in\[$pin\] \
      scan_out test_scan_out\[$pin\] \
      flops    [serpentine [lindex $west_parts $chain] 0] \
      in_net   [port_net test_scan_in\[$pin\]] \
      sink     [port_driver_input test_scan_out\[$pin\]] \
      block    {}]
  }

  set index 0
  foreach engine $engines {
    regexp {\[(\d+)} [$engine getName] -> engine_index
    for {set chain 0} {$chain < 4} {incr chain} {
      set pin   [expr {4 * $engine_index + $chain}]
      set entry [$engine findITerm test_scan_in\[$chain\]]
      lappend chains [dict create \
        name     $pin \
        scan_in  test_scan_in\[$pin\] \
        scan_out test_scan_out\[$pin\] \
        flops    [serpentine [lindex $segments $index] 1] \
        in_net   [$entry getNet] \
        sink     $entry \
        block    [list [$engine getName] $chain [lindex $engine_length $chain]]]
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, so such a flop
# is moved one place up its chain.
set sync_pattern [expr {[info exists ::env(SYNC_FIRST)] ? $::env(SYNC_FIRST) : ""}]

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set stitched {}
foreach chain $chains {
  set order [dict get $chain flops]

  # Falling-edge flops lead their chain, because one placed after a
  # rising-edge flop would take that flop's new value in the same cycle.
  set falling {}
  set rising  {}
  foreach inst $order {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $falling $rising]

  if {$sync_pattern ne "" && [string match $sync_pattern [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set net [dict get $chain in_net]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [scan_out_net $inst]
  }
  set sink [dict get $chain sink]
  if {[dict get $chain block] ne ""} {
    # A lockup latch, open while the clock is low, holds the top's last
    # bit for half a cycle, so the engine's first flop cannot take the new
    # bit at its later clock edge.
    set last  [lindex $order end]
    set latch [odb::dbInst_create $block $lockup_master lockup_[dict get $chain name]]
    set q_net [odb::dbNet_create $block lockup_[dict get $chain name]_q]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect $q_net
    set pin_box [$sink getBBox]
    $latch setLocation [$pin_box xMin] [$pin_box yMin]
    $latch setPlacementStatus PLACED
    $sink disconnect
    $sink connect $q_net
  } else {
    drive_from $sink $net
  }
  dict set chain flops $order
  lappend stitched $chain
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
# The wire estimate is the Manhattan length from flop to flop.
set handle [open $::env(CHAIN_FILE) w]
puts $handle "# chain  number  scan_in  scan_out  length"
set lengths {}
foreach chain [lsort -integer -index 1 [lmap chain $stitched {list $chain [dict get $chain name]}]] {
  set chain [lindex $chain 0]
  set order [dict get $chain flops]
  set length [llength $order]
  lassign [dict get $chain block] engine engine_chain engine_length
  if {$engine ne ""} {
    incr length $engine_length
  }
  lappend lengths $length

  set wire 0
  set last ""
  foreach inst $order {
    set here [centre $inst]
    if {$last ne ""} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }

  puts $handle "chain [dict get $chain name] [dict get $chain scan_in] [dict get $chain scan_out] $length"
  foreach inst $order {
    puts $handle "flop [$inst getName]"
  }
  if {$engine ne ""} {
    puts $handle "block $engine $engine_chain $engine_length"
  }
  puts $handle "end"
  puts [format "scan_stitch: chain %-3s %5d flops  %7.1f um" [dict get $chain name] $length [expr {$wire / double($dbu)}]]
}
close $handle

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts [format "scan_stitch: %d chains, %d to %d flops, spread %.1f%%" \
  [llength $lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

if {[info exists ::env(SCAN_NETLIST)]} {
  write_verilog $::env(SCAN_NETLIST)
}

save_stage $::env(OUTPUT_DB)
