# ============================================================================
# floorplan_util.tcl : queries and keep-outs shared by both floorplans
# ============================================================================

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Macro x positions sit on 0.108 um, a multiple of the site (0.054) and of the
# M1 and M3 pitch (0.036).
set x_grid 0.108

proc snap_x {x} {
  return [format %.3f [expr {round($x / $::x_grid) * $::x_grid}]]
}

proc snap_up_x {x} {
  return [format %.3f [expr {ceil($x / $::x_grid - 1e-6) * $::x_grid}]]
}

proc snap_down_x {x} {
  return [format %.3f [expr {floor($x / $::x_grid + 1e-6) * $::x_grid}]]
}

# Macro y positions sit on 2.16 um, a multiple of the row height (0.27) and
# the M4 pitch (0.048), counted from the die origin.
proc snap_row {y {direction nearest}} {
  set steps [expr {$y / 2.16}]
  switch $direction {
    down    { set steps [expr {floor($steps + 1e-6)}] }
    up      { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$steps * 2.16}]]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------
proc macro_instances {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend result $inst
    }
  }
  return $result
}

# The instance whose master is given and whose hierarchical name holds the
# unit's instance name. Anything but exactly one match stops the stage.
proc find_macro {master unit} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $unit"
  }
  return [lindex $found 0]
}

proc check_all_macros_placed {} {
  foreach inst [macro_instances] {
    if {![$inst isPlaced]} {
      error "floorplan: macro [$inst getName] was not placed by the plan"
    }
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
proc add_macro_keepout {inst halo_x halo_y} {
  set box  [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {max([$box xMin] - [dbu $halo_x], [$core xMin])}] \
    [expr {max([$box yMin] - [dbu $halo_y], [$core yMin])}] \
    [expr {min([$box xMax] + [dbu $halo_x], [$core xMax])}] \
    [expr {min([$box yMax] + [dbu $halo_y], [$core yMax])}]
}

# Repair puts buffers of long nets where the wire runs, over an engine too,
# and no rows lie there. Each such cell is moved into the spine straight
# above or below it, which legalization then accepts. The engine has no
# engines inside, so this changes nothing there.
proc lift_cells_off_engines {} {
  set engine_boxes {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "cdec_engine"} {
      lappend engine_boxes [$inst getBBox]
    }
  }
  set keepout [dbu 1.08]
  set lifted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach engine $engine_boxes {
      if {$x > [$engine xMin] && $x < [$engine xMax] && $y > [$engine yMin] && $y < [$engine yMax]} {
        if {[$engine yMin] == 0} {
          set new_y [expr {[$engine yMax] + $keepout}]
        } else {
          set new_y [expr {[$engine yMin] - $keepout - [$box getDY]}]
        }
        $inst setLocation [$box xMin] $new_y
        incr lifted
        break
      }
    }
  }
  puts "placement: $lifted cells moved off the engines"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Registers that take a data input port or drive an output port, followed
# through up to three buffers or inverters, each with the x of its pin. Test
# ports are left out because they reach only the scan chains and the clock
# gates.
proc port_register_instances {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match test_* $name] || $name eq "core_clk"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [registers_after $net 3]
    } else {
      set registers [registers_before $net 3]
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst $registers {
      if {![dict exists $found $inst]} {
        dict set found $inst $pin_x
      }
    }
  }
  return $found
}

proc registers_after {net depth} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend result $inst
    } elseif {$depth > 0 && [is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set result [concat $result [registers_after [$out getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $result
}

proc registers_before {net depth} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend result $inst
    } elseif {$depth > 0 && [is_repeater $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          set result [concat $result [registers_before [$in getNet] [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $result
}

# Port registers are seeded in the rows under their pins, nearest row first,
# and held as FIRM through global placement. Sorting by pin x and filling the
# row with the least displacement keeps each register within a few microns of
# its pin.
proc place_port_registers {registers row_count} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$row_count - 1}]]
  set site_width [[[lindex $rows 0 1] getSite] getWidth]

  set cursor {}
  foreach entry $rows {
    lassign $entry y row
    dict set cursor $y [[$row getBBox] xMin]
  }

  set order {}
  dict for {inst pin_x} $registers {
    lappend order [list $pin_x $inst]
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    foreach row_entry $rows {
      lassign $row_entry y row
      set right [[$row getBBox] xMax]
      set x [expr {max([dict get $cursor $y], $pin_x - $width / 2)}]
      set x [expr {(($x + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $right} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $pin_x) + ([lindex $rows 0 0] - $y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y $row]
      }
    }
    if {$best eq ""} {
      error "floorplan: no room for port register [$inst getName] under its pin"
    }
    lassign $best x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set cursor $y [expr {$x + $width}]
  }
}

proc release_port_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
