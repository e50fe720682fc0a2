# ============================================================================
# route_violations.tcl : the detailed router's violation report, and the
# cell moved or the pins swapped at each violation
# ============================================================================
# The router's report gives each violation as a type line, a line of the
# objects at it and a box line; any other line stops the stage.
proc read_route_violations {file_name} {
  set violations {}
  set f [open $file_name]
  foreach line [split [read $f] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set current [dict create type [string trim [string range $line 15 end]] nets {}]
    } elseif {[string match "srcs:*" $line]} {
      # Split on blanks, not as a Tcl list, which would drop the
      # backslashes that the names' brackets carry.
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $source]} {
          dict lappend current nets [string range $source 4 end]
        }
      }
    } elseif {[string match "bbox =*" $line]} {
      if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)} \
              $line -> x1 y1 x2 y2 layer]} {
        error "route violations: unparsed line in the router's report: $line"
      }
      dict set current box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
      dict set current layer $layer
      lappend violations $current
    } elseif {$line ne ""} {
      error "route violations: unparsed line in the router's report: $line"
    }
  }
  close $f
  return $violations
}

proc box_distance {box x1 y1 x2 y2} {
  set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

# The cell moves to the nearest free place in its row at least min_sites
# sites away (four unless given), in steps of two sites (three M1
# pitches), so that its pins keep their offset to the M1 and M3 tracks.
# The legalizer below then sees no overlap.
proc move_cell_at {violation {min_sites 4}} {
  set block [ord::get_db_block]
  lassign [dict get $violation box] x1 y1 x2 y2
  set best {}
  set best_distance {}
  foreach name [dict get $violation nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route violations: no net $name in the design"
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set distance [box_distance [$iterm getBBox] $x1 $y1 $x2 $y2]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "route violations: no movable cell at the [dict get $violation type] violation on [dict get $violation layer]"
  }
  return [move_cell $best $min_sites "the [dict get $violation type] violation on [dict get $violation layer] between [join [dict get $violation nets] {, }]"]
}

proc move_cell {best min_sites reason} {
  set block [ord::get_db_block]
  set box [$best getBBox]
  set spans {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $best || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]
        || [$other_box xMax] < [$box xMin] - [dbu 20] || [$other_box xMin] > [$box xMax] + [dbu 20]} {
      continue
    }
    lappend spans [list [$other_box xMin] [$other_box xMax]]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  lassign [$best getLocation] x y
  set width [$box getDX]
  if {$min_sites < 2 || $min_sites % 2} {
    error "route violations: a cell moves by an even number of sites, at least two, not $min_sites"
  }
  for {set step $min_sites} {$step <= 200} {incr step 2} {
    foreach direction {1 -1} {
      set new_x [expr {$x + $direction * $step * $site_width}]
      if {$new_x < [$core xMin] || $new_x + $width > [$core xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$new_x < [lindex $span 1] && $new_x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $best setLocation $new_x $y
        puts [format "route violations: %s (%s) moved %+.3f um for %s" \
                [$best getName] [[$best getMaster] getName] [expr {($new_x - $x) / 1000.0}] $reason]
        return $best
      }
    }
  }
  error "route violations: no free place within 200 sites of [$best getName]"
}

# Pin swap: at a violation that a cell move would not serve, the input pin
# nearest the violation trades its net with another input of the same cell
# that the cell's Liberty function treats alike (A1 and A2 of an AO21: the
# output is the same for every input value with the two exchanged). The
# partner is the alike input farthest from the violation. Only the two
# nets change; the cell stays where it is. The caller has read the
# Liberty views. Functions with operators other than !, *, &, +, | and
# parentheses are not read (error).
proc liberty_expr {function} {
  if {![regexp {^[A-Za-z0-9_!*&+|() ]+$} $function] || [regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $function]} {
    error "route violations: Liberty function '$function' is not read by the pin swap"
  }
  set expression [string map {* & + |} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$v(&)} expression
  return $expression
}

proc alike_inputs {cell_name pin_a pin_b} {
  set cell [sta::find_liberty_cell $cell_name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "route violations: no Liberty view of $cell_name for the pin swap"
  }
  set inputs {}
  set outputs {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set function [$port function]
    if {$function ne ""} {
      lappend outputs [liberty_expr $function]
    } else {
      lappend inputs [$port bus_name]
    }
  }
  $iterator finish
  if {[llength $outputs] == 0 || $pin_a ni $inputs || $pin_b ni $inputs} {
    return 0
  }
  set count [llength $inputs]
  for {set value 0} {$value < (1 << $count)} {incr value} {
    array unset v
    for {set i 0} {$i < $count} {incr i} {
      set v([lindex $inputs $i]) [expr {($value >> $i) & 1}]
    }
    set before {}
    foreach expression $outputs {
      lappend before [expr $expression]
    }
    lassign [list $v($pin_a) $v($pin_b)] value_a value_b
    set v($pin_a) $value_b
    set v($pin_b) $value_a
    foreach expression $outputs old $before {
      if {[expr $expression] != $old} {
        return 0
      }
    }
  }
  return 1
}

proc swap_pins_at {violation} {
  set block [ord::get_db_block]
  lassign [dict get $violation box] x1 y1 x2 y2
  set best {}
  set best_distance {}
  foreach name [dict get $violation nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route violations: no net $name in the design"
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
        continue
      }
      set distance [box_distance [$iterm getBBox] $x1 $y1 $x2 $y2]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "route violations: no cell input at the [dict get $violation type] violation on [dict get $violation layer]"
  }
  set inst [$best getInst]
  set master [[$inst getMaster] getName]
  set pin [[$best getMTerm] getName]
  set partner {}
  set partner_distance {}
  foreach other [$inst getITerms] {
    set other_pin [[$other getMTerm] getName]
    if {$other eq $best || ![$other isInputSignal] || [$other getNet] eq "NULL"
        || ![alike_inputs $master $pin $other_pin]} {
      continue
    }
    set distance [box_distance [$other getBBox] $x1 $y1 $x2 $y2]
    if {$partner eq "" || $distance > $partner_distance} {
      set partner $other
      set partner_distance $distance
    }
  }
  if {$partner eq ""} {
    error "route violations: $master has no input that its function treats as $pin"
  }
  set net_a [$best getNet]
  set net_b [$partner getNet]
  $best disconnect
  $partner disconnect
  $best connect $net_b
  $partner connect $net_a
  puts [format "route violations: %s (%s) pins %s and %s trade nets (%s, %s) for the %s violation on %s between %s" \
          [$inst getName] $master $pin [[$partner getMTerm] getName] [$net_a getName] [$net_b getName] \
          [dict get $violation type] [dict get $violation layer] [join [dict get $violation nets] {, }]]
  return [list $net_a $net_b]
}

# Supply via stack removal: a violation against VDD or VSS whose supply
# shape is the metal of a via stack (the grid's stripe-to-rail stack) is
# mended by taking that stack away at that crossing: the supply net's vias
# whose box holds the violation box's centre, and every via and small
# metal patch of the net within their x span and within 0.1 um of their
# centre in y. Shapes wider than 0.5 um (the rail's own M1-M2 via array
# along the row, the stripes) are not part of a stack. The rail keeps its
# other crossings, one stripe pitch to either side; the static IR drop is
# checked on the result by the sign-off. Returns the number of shapes
# removed (an error when there is none).
proc remove_supply_stack_at {violation} {
  set block [ord::get_db_block]
  lassign [dict get $violation box] x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  set removed {}
  foreach name [dict get $violation nets] {
    if {$name ni {VDD VSS}} {
      continue
    }
    set net [$block findNet $name]
    # The stack: vias whose box holds the centre; then every via of the net
    # that shares the crossing (same x span within the widest such box and a
    # centre within 0.1 um in y).
    set hits {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getDX] <= [dbu 0.5] && [$box xMin] <= $cx && $cx <= [$box xMax]
            && [$box yMin] <= $cy && $cy <= [$box yMax]} {
          lappend hits $box
        }
      }
    }
    if {[llength $hits] == 0} {
      continue
    }
    set sx1 [tcl::mathfunc::min {*}[lmap b $hits {$b xMin}]]
    set sx2 [tcl::mathfunc::max {*}[lmap b $hits {$b xMax}]]
    set sy [expr {([[lindex $hits 0] yMin] + [[lindex $hits 0] yMax]) / 2}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getDX] <= [dbu 0.5] && [$box getDY] <= [dbu 0.5] && [$box xMax] >= $sx1 && [$box xMin] <= $sx2
            && abs(([$box yMin] + [$box yMax]) / 2 - $sy) <= [dbu 0.1]} {
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
              set via [$box getTechVia]
            }
            set shape "via [$via getName]"
          } else {
            set shape "[[$box getTechLayer] getName] patch"
          }
          lappend removed [list $box $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
        }
      }
    }
  }
  if {[llength $removed] == 0} {
    error "route violations: no supply via at the [dict get $violation type] violation on [dict get $violation layer]"
  }
  foreach item $removed {
    lassign $item box via_name bx1 by1 bx2 by2 name
    puts [format "route violations: %s %s at (%.3f, %.3f) - (%.3f, %.3f) um removed for the %s violation on %s" \
            $name $via_name [expr {$bx1 / 1000.0}] [expr {$by1 / 1000.0}] [expr {$bx2 / 1000.0}] [expr {$by2 / 1000.0}] \
            [dict get $violation type] [dict get $violation layer]]
    odb::dbSBox_destroy $box
  }
  return [llength $removed]
}

# A free place for a cell near a point: the rows of the cell's own
# orientation (so that its rails match) within max_rows rows of the point,
# at sites whose index keeps the cell's parity (so that its pins keep their
# offset to the M1 and M3 tracks), nearest the point first, inside a row
# and overlapping no instance, the engines included. Returns {x y} or an
# empty list.
proc free_place_near {inst x y max_rows} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set orient [$inst getOrient]
  set old_x [lindex [$inst getLocation] 0]
  set reach [dbu 40]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {[$row getOrient] ne $orient || abs($row_y - $y) > $max_rows * $height
        || [$row_box xMax] < $x - $reach || [$row_box xMin] > $x + $reach} {
      continue
    }
    set step [expr {2 * [[$row getSite] getWidth]}]
    set spans {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= $row_y || [$other_box yMin] >= $row_y + $height
          || [$other_box xMax] < $x - $reach || [$other_box xMin] > $x + $reach} {
        continue
      }
      lappend spans [list [$other_box xMin] [$other_box xMax]]
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    # The gaps between the sorted spans, from the row's start.
    set gap_start [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_start span_end
      set gap_end [expr {min($span_start, [$row_box xMax])}]
      # The place in the gap nearest the point, on the cell's parity grid.
      set low [expr {$old_x + int(ceil(double($gap_start - $old_x) / $step)) * $step}]
      set high [expr {$old_x + int(floor(double($gap_end - $width - $old_x) / $step)) * $step}]
      if {$low <= $high} {
        set want [expr {$old_x + int(round(double($x - $width / 2 - $old_x) / $step)) * $step}]
        set cx [expr {min(max($want, $low), $high)}]
        set distance [expr {abs($cx + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $cx $row_y]
          set best_distance $distance
        }
      }
      set gap_start [expr {max($gap_start, $span_end)}]
    }
  }
  return $best
}

# The gcell that holds a coordinate, from the grid's edges (the die's far
# edge appended).
proc gcell_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set mid [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $mid] <= $value} {
      set low $mid
    } else {
      set high [expr {$mid - 1}]
    }
  }
  return $low
}
