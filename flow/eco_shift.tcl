# Timing ECO, first session: hold in the shift mode. The flow's constraints
# time the functional clocks, so a path between the clock domains that only
# the shift mode times on clk_test alone (the banks' BIST status into the
# TAP's synchronizers) gets no hold repair from them; sign-off read -0.019 ns
# there in shift at the fast corner on the frozen layout. This session repairs
# hold on the shift mode's constraints, with sign-off's parasitics of the
# routed layout, legalizes the new cells and routes their nets globally. The
# second session (eco.tcl) repairs the functional mode after it. It starts
# from the clock session's database (eco_clock.tcl).

set stage eco_shift
source flow/lib.tcl
source flow/eco_lib.tcl
set round $::env(ECO_ROUND)
open_stage eco_clock $repair_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_files constraints/dpc_shift.sdc
set_dont_use $place_dont_use
set_route_layers
read_eco_timing $repair_corners

# record the shift mode's hold on this layout
set shift_hold 0.0
foreach corner $repair_corners {
    progress "before the ECO, shift mode, [timing_summary $corner] (sign-off parasitics)"
    set slack [worst_path_slack min -scenes $corner]
    if {$slack eq ""} {
        error "no hold path in the shift mode at the $corner corner"
    }
    set shift_hold [expr {min($shift_hold, $slack)}]
}
write_round_figures $round [dict create shift_hold [format %.4f $shift_hold]]
set before [inst_masters]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
set changed [legalize_changed $before]
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_shift_congestion.rpt
progress "shift-mode hold repair added or resized $changed cells"
foreach corner $repair_corners {
    progress "after hold repair, shift mode, [timing_summary $corner]"
}

save_stage eco_shift
