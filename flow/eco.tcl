# Timing ECO on the routed database. It reads sign-off's own parasitics of the
# finished layout (signoff's parasitics check, one SPEF a corner, in the folder
# that ECO_SPEF names), repairs slew, capacitance, setup and hold at both
# corners, legalizes the new and resized cells with every other cell held, and
# routes the design again on the kept global routes. An incremental detailed
# route on the database stopped at once on wires that it read back as
# non-orthogonal (DRT-1010 on untouched nets), so every signal wire is routed
# again; the first full detailed route took 18 minutes at 8 threads.

set stage eco
source flow/lib.tcl
open_stage route $repair_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_dont_use $place_dont_use
set_route_layers

# sign-off's parasitics, one corner each
set spef_dir $::env(ECO_SPEF)
foreach corner $repair_corners {
    set files [glob -nocomplain $spef_dir/${corner}_*.spef]
    if {[llength $files] != 1} {
        error "expected one SPEF for the $corner corner in $spef_dir, found [llength $files]"
    }
    read_spef -corner $corner [lindex $files 0]
}
foreach corner $repair_corners {
    progress "before the ECO, [timing_summary $corner] (sign-off parasitics)"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every cell as it stands, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# The ECO times the functional mode only. On the development layout sign-off
# read shift-mode hold 38 ps below the ECO's own figure after its hold repair
# (-0.007 ns against +0.031 ns, scan paths between the core and lite trees,
# which clk_test drives in shift), so its hold repair keeps a wider margin.
set eco_hold_margin 0.08
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin

# hold the cells that repair left alone, legalize the rest, then free them again
set changed 0
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
progress "ECO added or resized $changed cells"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_congestion.rpt

# route every signal net again on the global routes
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
progress "destroyed the wires of $destroyed nets"
detailed_route_with_antennas eco

save_stage eco
