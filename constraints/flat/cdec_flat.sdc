# ============================================================================
# cdec_flat.sdc : engine settings inside the flat top
# ============================================================================

# Read after constraints/cdec_top.sdc in a flat session. The engine's own
# constraints are not read there, so the settings below repeat, for every
# engine copy, what they set on the engine alone.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# SRAM derate
# ============================================================================

# The SRAM macros have a typical view only, so they take 10% each way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ============================================================================
# Collar selects by engine
# ============================================================================

# The engine constraints are not read in a flat session, and the collar
# select is a flop loaded from the BIST command bus, so no port constant
# reaches it. It is held at 0 here on every engine copy in functional mode,
# as on the engine alone. In BIST mode it stays free, so that its switching
# at the run's first write is timed. The flops are found by the engine's own
# pattern, and every copy must have at least one.
set engines [get_cells -quiet -filter "ref_name == cdec_engine" *]
if {![llength $engines]} {
    error "cdec_flat.sdc: no cdec_engine instance in the top"
}

set selects [get_cells -quiet -hierarchical {*u_collar.bist_select*}]
set held 0
foreach engine $engines {
    set prefix "[get_full_name $engine]/"
    set flops {}
    foreach flop $selects {
        if {[string first $prefix [get_full_name $flop]] == 0} {
            lappend flops $flop
        }
    }
    if {![llength $flops]} {
        error "cdec_flat.sdc: no collar select flop in [get_full_name $engine]"
    }
    if {$mode ne "func"} {
        continue
    }

    foreach pin [get_pins -of_objects $flops -filter "direction == output"] {
        set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN"}] $pin
        incr held
    }
}
puts "cdec_flat.sdc: $mode mode, [llength $engines] engines, $held collar select outputs held"
