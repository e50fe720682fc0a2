# ============================================================================
# eco.tcl : engine ECO on the routed database
# ============================================================================
# The clock pin is cut to one wire's width (0.024 um), as the floorplan now
# places it. At the top the detailed router finds no access point on the
# 0.048 um pin of the first routed engine (DRT-0073, run 10), and reaches a
# 0.024 um pin of any length (run 12). The pin keeps its centre, which is on
# an M5 track, so the engine's own clock wire still lands on it. Nothing is
# routed again.
#
# A first version also cloned the clock buffers behind the two clock slew
# misses of run 11 and routed the changed nets again. Its detailed route
# treated the whole engine as unrouted (482,454 markers at 30% of the first
# pass) and was stopped (run 12), so those misses wait for the clock tree of
# the next engine build.

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(INPUT_DB)

set block [ord::get_db_block]
set bterm [$block findBTerm core_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set die_top [expr {[[$block getDieArea] yMax] / 1000.0}]
place_pin -pin_name core_clk -layer M5 -location [list $pin_x $die_top] \
  -pin_size {0.024 0.576} -force_to_die_boundary

set pin_box [[lindex [$bterm getBPins] 0] getBBox]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
puts [format "eco: core_clk pin %.3f..%.3f x %.3f..%.3f um" \
  [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box xMax] / 1000.0}] \
  [expr {[$pin_box yMin] / 1000.0}] [expr {[$pin_box yMax] / 1000.0}]]
if {$width != 24 || abs(([$pin_box xMin] + [$pin_box xMax]) / 2000.0 - $pin_x) > 1e-6} {
  error "eco: core_clk pin is [expr {$width / 1000.0}] um wide or moved"
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------
# clktap_sram_3 drove both clock pins of the second count macro over 50 fF,
# and clocked it 39 ps after the registers that write it, 5.2 ps short of
# the macro's 50 ps input hold at FF (run 14). Every SRAM clock buffer
# takes its SLVT twin, which has the same footprint and pins, so nothing
# is routed again.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match clktap_sram_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]]
  if {$twin eq "NULL"} {
    error "eco: no SLVT twin of $master"
  }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped == 0} {
  error "eco: no SRAM clock buffer found"
}
puts "eco: $swapped SRAM clock buffers on SLVT"

save_stage $::env(OUTPUT_DB)
