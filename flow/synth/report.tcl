# ============================================================================
# report.tcl : cell count, Vt mix and timing after synthesis
# ============================================================================

# Functional mode, ideal wires and clocks, slow corner (CORNER = WC)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CDEC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set report_file $::env(REPORTS_DIR)/synth_summary.txt
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Cell count and Vt mix
# ----------------------------------------------------------------------------

set macros  0
set buffers 0
set ties    0
set flops   0
set cells   0
array set flavour {L 0 R 0 SL 0}

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    incr cells
    if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
    }
    if {[regexp {^TIE} $name]} {
        incr ties
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
        incr flavour($tag)
    }
}

set logic_cells [expr {$cells - $buffers - $ties}]
puts $report [format "%-24s %8d" "standard cells"     $cells]
puts $report [format "%-24s %8d" "logic cells"        $logic_cells]
puts $report [format "%-24s %8d" "buffers"            $buffers]
puts $report [format "%-24s %8d" "tie cells"          $ties]
puts $report [format "%-24s %8d" "sequential cells"   $flops]
puts $report [format "%-24s %8d" "macros"             $macros]
foreach tag {L R SL} {
    set share [expr {100.0 * $flavour($tag) / max($cells, 1)}]
    puts $report [format "%-24s %8d %6.1f%%" "${tag}VT cells" $flavour($tag) $share]
}
puts $report [format "%-24s %8.0f" "cell area (um2)" [sta::format_area [rsz::design_area] 0]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The netlist is not yet buffered, so high-fanout nets are buffered first,
# with no wires, to show the logic depth rather than the fanout.
repair_design -pre_placement

puts $report ""
puts $report [format "%-24s %8d" "cells after buffering" [llength [get_cells *]]]
puts $report "worst setup slack (ps)   [format %8.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total negative slack (ps) [format %7.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> $report_file

# The decision loop, within the boolean decoder's own registers
set decoder_flops [get_cells -quiet {u_bool_decoder.*}]
if {[llength $decoder_flops]} {
    report_checks -path_delay max -from $decoder_flops -to $decoder_flops \
        -fields {fanout} -digits 1 >> $report_file
}

puts [exec cat $report_file]
