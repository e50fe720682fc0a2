# ============================================================================
# collar_select_paths.tcl : engine collar select paths in BIST mode
# ============================================================================

# Run by OpenSTA from the project's root, one corner a session, on the
# netlist and parasitics of the engine's last sign-off run. The select is
# free in BIST mode, so these paths are among those that sign-off's slack
# check times there; this report lists them apart.

set corner  $::env(SELECT_CORNER)
set out_dir $::env(SELECT_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set layout  build/signoff/cdec_engine
file mkdir $out_dir

proc check_file {path} {
    if {![file readable $path]} {
        error "collar select: cannot read $path"
    }
    return $path
}

# ============================================================================
# Libraries, netlist and parasitics
# ============================================================================

suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz INVBUF_220122.lib.gz SEQ_220123.lib} {
        lassign [split $group _] name release
        read_liberty [check_file $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$release]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [check_file $lib_dir/$macro.lib]
}

read_verilog [check_file $layout/layout/final.v]
if {![link_design cdec_engine]} {
    error "collar select: cdec_engine does not link"
}
read_spef [check_file $layout/parasitics/$corner.spef]

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE) bist
set ::clock_tree_built 1
source [check_file constraints/cdec_engine.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ============================================================================
# Reports
# ============================================================================

set selects [get_cells {*u_collar.bist_select*}]
if {![llength $selects]} {
    error "collar select: no select flop"
}
puts "collar select: [llength $selects] select flops at $corner"

set macros [get_cells -filter "ref_name =~ fake*"]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
if {[llength $macros] != 11} {
    error "collar select: [llength $macros] macros, 11 expected"
}

foreach {delay name} {max setup min hold} {
    report_checks -from $selects -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} > $out_dir/${name}_$corner.rpt
    set paths [find_timing_paths -from $selects -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "collar select: no $name path from the select flops at $corner"
    }
    puts [format "collar select: %s at %s, %d endpoints, worst slack %s" \
      $name $corner [llength $paths] [get_property [lindex $paths 0] slack]]

    # Paths through the collar multiplexers to the macro pins
    report_checks -from $selects -to $macro_pins -path_delay $delay -group_path_count 5 \
      -endpoint_path_count 1 -fields {slew cap fanout} > $out_dir/${name}_macros_$corner.rpt
    set paths [find_timing_paths -from $selects -to $macro_pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "collar select: no $name path from the select flops to a macro pin at $corner"
    }
    puts [format "collar select: %s to macro pins at %s, %d pins, worst slack %s" \
      $name $corner [llength $paths] [get_property [lindex $paths 0] slack]]
}
