# Timing ECO, clock session: trim the tree's delay buffers
#
# The clock tree stage balances every branch of clk_core to its latest one
# with stacked delay buffers (sg13g2_buf_4, about 0.13 ns each at the slow
# corner), on placement estimates. On sign-off's parasitics of the routed
# layout some branches then arrive late. This session times the routed layout
# in the functional mode at the slow corner on sign-off's parasitics and takes
# out the delay buffers of late branches while their earliest sink stays
# later than the clock's earliest sink. The clk_axil and TAP trees keep their
# delay buffers here: the shift session (eco_shift.tcl) trims the TAP's. Every
# round starts with it, and it writes the round's list of net pins for the
# incremental route.

set stage eco_clock
source flow/lib.tcl
source flow/eco_lib.tcl
set round $::env(ECO_ROUND)
set source_stage [expr {$round == 1 ? "route" : "eco"}]
open_stage $source_stage slow
progress "round $round on $out_dir/$source_stage.odb"
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_files constraints/dpc_func.sdc
read_constraints
set_route_layers
read_eco_parasitics slow
file mkdir $out_dir/eco_rounds
write_net_pins $out_dir/eco_rounds/${round}_nets.txt

# record the antenna violations of the routed layout
set broken [check_antennas -report_file $out_dir/eco_rounds/${round}_antennas.rpt]
progress "$broken nets break an antenna rule"
write_round_figures $round [dict create antenna $broken]

# Goal inside the clock skew target of 0.6 ns, so that the ECO's later
# repairs and the new route keep it
set clock_skew_goal 0.50

proc clock_spread {clock} {
    set arrivals {}
    foreach pin [tree_sinks [[[ord::get_db_block] findBTerm $clock] getNet]] {
        set names [lmap object [get_property $pin clocks] {get_property $object name}]
        set time [late_arrival $pin]
        if {$time ne "" && $clock in $names} {
            lappend arrivals $time
        }
    }
    if {![llength $arrivals]} {
        error "no sink of $clock has a late arrival"
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

global_route -start_incremental

# Trim late branches of clk_core, in the first round only. Later rounds keep
# the tree, since a trim there moved no latest arrival on the development
# layout and only routed clock nets again.
set removed 0
set passes [expr {$round == 1 ? 8 : 0}]
for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [clock_spread clk_core] earliest latest count
    progress [format "pass %d: clk_core %d sinks, late arrival %.3f to %.3f ns, spread %.3f ns" \
        $pass $count $earliest $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $clock_skew_goal} break
    set touched {}
    set trimmed 0
    foreach inst [delay_buffers *_delay*] {
        set name [$inst getName]
        if {[string match clk_lite_root_delay* $name] || [string match clk_lite_test_delay* $name] \
                || [string match clk_test_tap_delay* $name]} continue
        set sinks [tree_sinks [[$inst findITerm X] getNet]]
        if {![llength $sinks]} continue
        set times {}
        foreach pin $sinks {
            set time [late_arrival $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} continue
        set cone_min [tcl::mathfunc::min {*}$times]
        set cone_max [tcl::mathfunc::max {*}$times]
        set gain [expr {[late_arrival [get_pins $name/X]] - [late_arrival [get_pins $name/A]]}]
        if {$cone_max <= $earliest + $clock_skew_goal || $cone_min - $gain < $earliest} continue
        set overlap 0
        foreach pin $sinks {
            if {[dict exists $touched $pin]} {
                set overlap 1
                break
            }
        }
        if {$overlap} continue
        foreach pin $sinks {
            dict set touched $pin 1
        }
        remove_chain_buffer $inst
        incr trimmed
    }
    progress "pass $pass: took out $trimmed delay buffers of late branches"
    incr removed $trimmed
    if {!$trimmed} break
}

foreach clock {clk_core clk_axil clk_test} {
    lassign [clock_spread $clock] earliest latest count
    progress [format "after the trim, %s: %d sinks, late arrival %.3f to %.3f ns, spread %.3f ns" \
        $clock $count $earliest $latest [expr {$latest - $earliest}]]
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_clock_congestion.rpt
progress "took out $removed clock delay buffers"

save_stage eco_clock
