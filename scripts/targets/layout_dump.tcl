# ============================================================================
# layout_dump.tcl : cells, macros, pins and SRAM input depth as JSON
# ============================================================================

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set out   [open $::env(TARGET_JSON) w]

proc box {b} {
  return "\[[$b xMin],[$b yMin],[$b xMax],[$b yMax]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
puts $out "\{\"design\": [quote [$block getName]], \"dbu\": [$block getDbUnitsPerMicron],"
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"

# ----------------------------------------------------------------------------
# Standard cells by master
# ----------------------------------------------------------------------------
set counts {}
set unplaced 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  dict incr counts [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set masters {}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  lappend masters "[quote $name]: \[$count, [$master getWidth], [$master getHeight]\]"
}
puts $out "\"masters\": \{[join $masters ,]\},"
puts $out "\"unplaced\": $unplaced, \"clock_buffers\": $clock_buffers,"

# ----------------------------------------------------------------------------
# Macros and hardened blocks with their pin boxes
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pins {}
  if {![string match fake* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL"} {
            dict set layers [[$shape getTechLayer] getName] 1
          }
        }
      }
      lappend pins "\[[quote [$mterm getName]], \"[join [dict keys $layers] ,]\", [box [$iterm getBBox]]\]"
    }
  }
  lappend macros "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
 \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\",\
 \"box\": [box [$inst getBBox]], \"pins\": \[[join $pins ,]\]\}"
}
puts $out "\"macros\": \[[join $macros ,]\],"

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes "\[\"[[$shape getTechLayer] getName]\", [$shape xMin], [$shape yMin], [$shape xMax], [$shape yMax]\]"
    }
  }
  set signal [expr {[$bterm getSigType] in {SIGNAL CLOCK}}]
  lappend ports "\{\"name\": [quote [$bterm getName]], \"signal\": $signal, \"shapes\": \[[join $shapes ,]\]\}"
}
puts $out "\"ports\": \[[join $ports ,]\],"

# ----------------------------------------------------------------------------
# Cells in front of each SRAM input pin
# ----------------------------------------------------------------------------
# Depth is counted in cells from the pin back to a register, latch, clock
# gate, macro or port: the shortest and the longest way.
proc net_depth {net} {
  if {[dict exists $::depth $net]} {
    return [dict get $::depth $net]
  }
  dict set ::depth $net {0 0}
  set result {0 0}
  if {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sequential [$inst getMaster]]} {
        continue
      }
      set low ""
      set high 0
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        lassign [net_depth [$input getNet]] in_low in_high
        set low  [expr {$low eq "" ? $in_low : min($low, $in_low)}]
        set high [expr {max($high, $in_high)}]
      }
      set result [list [expr {($low eq "" ? 0 : $low) + 1}] [expr {$high + 1}]]
    }
  }
  dict set ::depth $net $result
  return $result
}

set depth {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name in {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend sram_pins "\[[quote [$inst getName]], [quote $name], -1, -1\]"
      continue
    }
    lassign [net_depth $net] low high
    lappend sram_pins "\[[quote [$inst getName]], [quote $name], $low, $high\]"
  }
}
puts $out "\"sram_pins\": \[[join $sram_pins ,]\]\}"
close $out
