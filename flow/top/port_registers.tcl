# ============================================================================
# port_registers.tcl : port registers brought near the mean clock arrival
# on the routed layout
# ============================================================================

# ----------------------------------------------------------------------------
# Chain heads
# ----------------------------------------------------------------------------
# Sign-off counts the first flop of every chain as a port register, since
# test_scan_in reaches its scan input, and holds it within 5% of the period
# (62.5 ps) of the registers' mean clock arrival at every corner. The clock
# stage picks each chain's first flop by the arrivals it estimates on the
# placement (SCAN_FIRST_AT_MEAN in flow/common/cts.tcl); on run 23's routed
# layout five of those flops, receive FIFO entries of the count merge,
# arrived 105 to 110 ps after the mean at SS.
#
# move_chain_heads reads the arrivals on the routed layout's parasitics. In
# each chain whose first flop F0 lies more than `window` ps from the mean at
# the slow corner, a flop Fk near the mean (below; never the last) moves to
# the head: the chain runs
#   scan input -> Fk -> F0 -> ... -> F(k-1) -> F(k+1) -> ...
# Only three scan input pins change nets, and each net keeps its driver and
# any hold buffers on it: Fk's SI joins the scan input's net, F0's SI the
# net that Fk drove, and F(k+1)'s SI the net that F(k-1) drove. The hold
# repair of the next stage pads the new path from Fk to F0, which runs from
# an earlier clock to a later one when F0 is late.
#
# The chain file is read from `chain_file` and written in the new order to
# `chain_out` (the same format: chain, flop, block and end lines). The
# procedure returns the nets whose pins changed.

proc chain_arrivals {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {$name eq "" || ![dict size $pins]} {
    error "chain heads: no propagated clock arrivals for core_clk"
  }
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [sta::get_full_name [$pin instance]] $corners
  }
  return [list $arrival $means]
}

proc read_chain_file {file_name} {
  set chains {}
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    switch -- [lindex $line 0] {
      chain {
        set chain [dict create header $line flops {} block ""]
      }
      flop {
        dict lappend chain flops [string range $line 5 end]
      }
      block {
        dict set chain block $line
      }
      end {
        lappend chains $chain
      }
      default {
        if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
          error "chain heads: unread line in $file_name: $line"
        }
      }
    }
  }
  close $handle
  if {![llength $chains]} {
    error "chain heads: no chain in $file_name"
  }
  return $chains
}

proc write_chain_file {file_name chains} {
  set handle [open $file_name w]
  puts $handle "# chain  number  scan_in  scan_out  length"
  foreach chain $chains {
    puts $handle [dict get $chain header]
    foreach name [dict get $chain flops] {
      puts $handle "flop $name"
    }
    if {[dict get $chain block] ne ""} {
      puts $handle [dict get $chain block]
    }
    puts $handle "end"
  }
  close $handle
}

# The timer's name of a database instance (the database escapes brackets).
proc sta_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc head_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_chain_heads {chain_file chain_out window {target 25} {reach 60}} {
  set block [ord::get_db_block]
  lassign [chain_arrivals] arrival means
  set mean [expr {[dict get $means slow] * 1e12}]
  puts [format "chain heads: mean clock arrival %.1f ps at the slow corner" $mean]
  set chains [read_chain_file $chain_file]
  set changed {}
  set moved 0
  set new_chains {}
  foreach chain $chains {
    set number [lindex [dict get $chain header] 1]
    set names [dict get $chain flops]
    set insts {}
    set offsets {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain heads: chain $number flop $name not found"
      }
      lappend insts $inst
      set key [sta_name $inst]
      if {![dict exists $arrival $key]} {
        error "chain heads: no clock arrival at $key"
      }
      lappend offsets [expr {[dict get $arrival $key slow] * 1e12 - $mean}]
    }
    set first_offset [lindex $offsets 0]
    if {abs($first_offset) <= $window || [llength $insts] < 3} {
      lappend new_chains $chain
      continue
    }
    # Of the flops within `target` ps of the mean the nearest to F0, or
    # else the one nearest the mean; it has to lie within `reach` um of F0
    # and at least 10 ps nearer the mean than F0.
    lassign [head_centre [lindex $insts 0]] x0 y0
    set best -1
    set best_key {}
    for {set k 1} {$k < [llength $insts] - 1} {incr k} {
      set inst [lindex $insts $k]
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [head_centre $inst] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      set off [expr {abs([lindex $offsets $k])}]
      if {$distance > [dbu $reach] || $off > abs($first_offset) - 10} {
        continue
      }
      set key [list [expr {$off <= $target ? 0 : $off}] $distance]
      if {$best < 0 || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $k
        set best_key $key
      }
    }
    if {$best < 0} {
      puts [format "chain heads: chain %s keeps its first flop (%+.1f ps): no flop within %.0f um lies 10 ps nearer the mean" \
              $number $first_offset $reach]
      lappend new_chains $chain
      continue
    }
    set k $best
    set f0 [lindex $insts 0]
    set fk [lindex $insts $k]
    set next [[lindex $insts [expr {$k + 1}]] findITerm SI]
    set n_in [[$f0 findITerm SI] getNet]
    set n_k [[$fk findITerm SI] getNet]
    set n_next [$next getNet]
    foreach {iterm net} [list [$fk findITerm SI] $n_in [$f0 findITerm SI] $n_next $next $n_k] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend changed $n_in $n_k $n_next
    set order [concat [list $fk] [lreplace $insts $k $k]]
    dict set chain flops [lmap inst $order {$inst getName}]
    lappend new_chains $chain
    incr moved
    puts [format "chain heads: chain %s starts on %s (%+.1f ps, flop %d, %.1f um from the old first flop) instead of %s (%+.1f ps)" \
            $number [$fk getName] [lindex $offsets $k] $k [expr {[lindex $best_key 1] / 1000.0}] [$f0 getName] $first_offset]
  }
  write_chain_file $chain_out $new_chains
  puts "chain heads: $moved chains start on a new flop"
  return $changed
}

# ----------------------------------------------------------------------------
# Early port registers behind delay buffers
# ----------------------------------------------------------------------------
# The registers on port paths: the endpoints of paths from the data inputs
# and the startpoints of paths to the outputs (the clock, the reset and the
# test controls, which switch only in shift mode, left out).
proc port_path_register_names {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk core_rst_n test_mode test_scan_en}} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $names]
}

# Each port register whose clock arrives more than `window` ps before the
# mean at the slow corner gets ceil((mean - window - arrival) / step) delay
# buffers (BUFx2, LVT, as the clock stage's port balance uses) ahead of its
# clock pin; the registers of one clock net with the same count share
# them. The buffers stand at the registers' centre and are legalized with
# the other new cells. Returns the nets whose pins changed.
proc delay_early_port_registers {window step} {
  set block [ord::get_db_block]
  lassign [chain_arrivals] arrival means
  set mean [expr {[dict get $means slow] * 1e12}]
  set names [port_path_register_names]
  set groups [dict create]
  set early 0
  foreach name $names {
    if {![dict exists $arrival $name]} {
      continue
    }
    set off [expr {[dict get $arrival $name slow] * 1e12 - $mean}]
    if {$off >= -$window} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "port registers: $name not found in the database"
    }
    set count [expr {int(ceil((-$off - $window) / $step))}]
    set iterm [$inst findITerm CLK]
    dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
    incr early
    puts [format "port registers: %s %+.1f ps at SS, %d delay buffers" $name $off $count]
  }
  set changed {}
  set index 0
  dict for {key iterms} $groups {
    lassign $key net_name count
    set net [$block findNet $net_name]
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [head_centre [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $iterms]}]
    set y [expr {$sy / [llength $iterms]}]
    lappend changed $net
    for {set k 0} {$k < $count} {incr k} {
      while {[$block findInst ecobal_$index] ne "NULL"} {
        incr index
      }
      set name ecobal_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $out
      lappend changed $net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts [format "port registers: mean %.1f ps at SS, %d port registers, %d earlier than %.0f ps, %d clock nets delayed" \
          $mean [llength $names] $early $window [dict size $groups]]
  return $changed
}

# ----------------------------------------------------------------------------
# Spread of the port registers
# ----------------------------------------------------------------------------
# Prints the port registers' and the chains' first flops' clock arrivals
# from the mean at the slow corner on the parasitics loaded: the latest,
# the earliest, and how many lie more than `limit` ps from the mean
# (sign-off's port skew limit is 5% of the period, 62.5 ps).
proc report_port_spread {chain_file {limit 62.5}} {
  lassign [chain_arrivals] arrival means
  set mean [expr {[dict get $means slow] * 1e12}]
  set names [port_path_register_names]
  foreach chain [read_chain_file $chain_file] {
    lappend names [lindex [dict get $chain flops] 0]
  }
  set late {"" -1e9}
  set early {"" 1e9}
  set over 0
  set count 0
  foreach name [lsort -unique $names] {
    set key [string map {\\[ [ \\] ]} $name]
    if {![dict exists $arrival $key]} {
      continue
    }
    incr count
    set off [expr {[dict get $arrival $key slow] * 1e12 - $mean}]
    if {$off > [lindex $late 1]} {
      set late [list $key $off]
    }
    if {$off < [lindex $early 1]} {
      set early [list $key $off]
    }
    if {abs($off) > $limit} {
      incr over
    }
  }
  if {!$count} {
    error "port spread: no port register has a clock arrival"
  }
  puts [format "port spread: mean %.1f ps at SS; %d port registers and chain heads, latest %+.1f ps (%s), earliest %+.1f ps (%s), %d beyond %.1f ps" \
          $mean $count [lindex $late 1] [lindex $late 0] [lindex $early 1] [lindex $early 0] $over $limit]
  return $over
}
