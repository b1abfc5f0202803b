# The TAP's delay chain against the core registers on clk_test in shift at
# the slow corner, on a stage's database: the placement estimate of the
# clock tree stage (PROBE_STAGE=cts) or a routed stage with sign-off's
# parasitics (PROBE_STAGE=route, PROBE_SPEF=the slow corner's SPEF). It
# prints the late arrivals of the TAP's and the core's registers and the
# chain's own delay, to find which of them the estimate misses.
#
# Usage: FLOW_OUT=build/flow PROBE_STAGE=cts openroad -no_init -exit scripts/tap_chain_probe.tcl

set stage tap_probe
source flow/lib.tcl
source flow/eco_lib.tcl
set_thread_count 4
set probe_stage $::env(PROBE_STAGE)
open_stage $probe_stage slow
set ::clock_tree_built 1
set sdc_files constraints/dpc_shift.sdc
if {$probe_stage eq "cts"} {
    read_constraints
    estimate_parasitics -placement
} else {
    if {![info exists ::env(PROBE_SPEF)] || ![file exists $::env(PROBE_SPEF)]} {
        error "tap_probe: a routed stage needs PROBE_SPEF, sign-off's SPEF of the slow corner"
    }
    source $platform_dir/setRC.tcl
    set_signoff_wire_rc
    estimate_parasitics -placement
    read_spef $::env(PROBE_SPEF)
    read_sdc constraints/dpc_shift.sdc
}
set block [ord::get_db_block]

# the chain in order, from the buffer whose input no delay buffer drives
set buffers [delay_buffers clk_test_tap_delay*]
if {![llength $buffers]} {
    error "tap_probe: no TAP delay buffer in $out_dir/$probe_stage.odb"
}
set first ""
foreach inst $buffers {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_test_tap_delay* [[$driver getInst] getName]]} {
        set first $inst
    }
}
set chain {}
for {set inst $first} {$inst ne ""} {} {
    lappend chain $inst
    set next ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clk_test_tap_delay* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
        }
    }
    set inst $next
}

# the TAP's registers below the chain, the core registers the rest of clk_test
lassign [clk_test_sinks [lindex $chain end]] tap_sinks core_sinks
proc arrivals {pins} {
    lassign [arrival_range $pins] first last mean count
    return [format "%d pins at %.3f to %.3f ns, mean %.3f ns" $count $first $last $mean]
}
puts "tap_probe: $probe_stage, shift mode, slow corner"
puts "tap_probe: TAP registers [arrivals $tap_sinks]"
puts "tap_probe: core registers [arrivals $core_sinks]"
set chain_in [late_arrival [get_pins [[lindex $chain 0] getName]/A]]
set chain_out [late_arrival [get_pins [[lindex $chain end] getName]/X]]
puts [format "tap_probe: chain of %d buffers from %.3f to %.3f ns (%.3f ns, %.3f ns a buffer)" [llength $chain] \
    $chain_in $chain_out [expr {$chain_out - $chain_in}] [expr {($chain_out - $chain_in) / [llength $chain]}]]
