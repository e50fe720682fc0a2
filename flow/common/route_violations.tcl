# ============================================================================
# route_violations.tcl : the detailed router's violation report, and the
# cell moved at each violation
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

# The cell moves to the nearest free place in its row at least four sites
# away, in steps of two sites (three M1 pitches), so that its pins keep
# their offset to the M1 and M3 tracks. The legalizer below then sees no
# overlap.
proc move_cell_at {violation} {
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
  for {set step 4} {$step <= 200} {incr step 2} {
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
        puts [format "route violations: %s (%s) moved %+.3f um for the %s violation on %s between %s" \
                [$best getName] [[$best getMaster] getName] [expr {($new_x - $x) / 1000.0}] \
                [dict get $violation type] [dict get $violation layer] [join [dict get $violation nets] {, }]]
        return $best
      }
    }
  }
  error "route violations: no free place within 200 sites of [$best getName]"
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
