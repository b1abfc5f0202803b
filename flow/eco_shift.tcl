# Timing ECO, first session: hold in the shift mode. The flow's constraints
# time the functional clocks, so a path between the clock domains that only
# the shift mode times on clk_test alone (the banks' BIST status into the
# TAP's synchronizers) gets no hold repair from them; sign-off read -0.019 ns
# there in shift at the fast corner on the frozen layout. This session repairs
# hold on the shift mode's constraints, with sign-off's parasitics of the
# routed layout, legalizes the new cells and routes their nets globally. In
# the first round it takes out delay buffers of the TAP's tree first, where
# the TAP's registers arrive after every core register in the shift mode. The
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

# Bring the TAP's registers back inside the core's spread on clk_test. The
# tree stage delays the TAP to the core registers' mean arrival in shift on
# placement estimates, and on sign-off's parasitics of the release 1.1
# build's routed layout they came out after every core register (2.880 to
# 2.959 ns against 2.299 to about 2.75 ns, slow), so that clk_test spread
# 0.660 ns in shift against the 0.6 ns limit. In the first round only, take
# out the TAP's delay buffers one at a time while its latest register is later
# than the latest core register and its earliest stays later than the
# earliest core register. The hold repair below then works on the new tree.
set tap_buffers [delay_buffers clk_test_tap_delay*]
set tap_trimmed 0
if {$round == 1 && [llength $tap_buffers]} {
    lassign [clk_test_sinks [lindex $tap_buffers 0]] tap_sinks core_sinks
    lassign [arrival_range $core_sinks] core_first core_last
    while {[llength $tap_buffers]} {
        lassign [arrival_range $tap_sinks] tap_first tap_last
        progress [format "shift mode: TAP registers %d at %.3f to %.3f ns, core registers %d at %.3f to %.3f ns (late, slow)" \
            [llength $tap_sinks] $tap_first $tap_last [llength $core_sinks] $core_first $core_last]
        if {$tap_last <= $core_last} break
        set inst [lindex $tap_buffers end]
        set name [$inst getName]
        set gain [expr {[late_arrival [get_pins $name/X]] - [late_arrival [get_pins $name/A]]}]
        if {$tap_first - $gain < $core_first} break
        remove_chain_buffer $inst
        set tap_buffers [lrange $tap_buffers 0 end-1]
        incr tap_trimmed
        progress [format "shift mode: took out TAP delay buffer %s (%.3f ns)" $name $gain]
    }
}
progress "shift mode: took out $tap_trimmed of the TAP's delay buffers"
if {$tap_trimmed} {
    # The trim edits the database under the timer, and repair_timing then
    # stops on the estimator's state (EST-0104): estimate again and read
    # sign-off's parasitics again, as the next session does.
    read_eco_parasitics $repair_corners
}

repair_timing -hold -hold_margin $eco_hold_margin
set changed [legalize_changed $before]
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_shift_congestion.rpt
progress "shift-mode hold repair added or resized $changed cells"
foreach corner $repair_corners {
    progress "after hold repair, shift mode, [timing_summary $corner]"
}

save_stage eco_shift
