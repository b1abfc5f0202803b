# Timing ECO, second session: the functional mode, then the new detailed
# route of the nets that changed. It starts from the first session's database
# (eco_shift.tcl, hold in the shift mode) and reads sign-off's own parasitics
# of the layout (signoff's parasitics check, one SPEF a corner, in the folder
# that ECO_SPEF names). It first scores the layout, and stops when nothing is
# left to repair, when the score is no better than an earlier round's, or
# after the last round. Otherwise it buffers the slow stages of the failing
# setup paths and the nets over a slew or capacitance limit, repairs slew,
# capacitance, setup and hold, sizes up the clock drivers whose sinks' slew
# is near the limit, legalizes the new and resized cells with every other cell
# held, and routes the nets whose pins changed. The round's verdict goes to
# eco_rounds/ROUND.verdict for flow/eco.sh.

set stage eco
source flow/lib.tcl
source flow/eco_lib.tcl
source flow/block_diodes.tcl
set round $::env(ECO_ROUND)
open_stage eco_shift $eco_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $place_dont_use
set_route_layers
read_eco_timing $eco_corners

# score the layout
set setup 0.0
set hold 0.0
foreach corner $eco_corners {
    progress "round $round, before the ECO, [timing_summary $corner] (sign-off parasitics)"
    set setup [expr {min($setup, [worst_path_slack max -scenes $corner])}]
    set hold [expr {min($hold, [worst_path_slack min -scenes $corner])}]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [electrical_violators]
set slow_sinks [slow_clock_sinks typ $clock_slew_limit]
dict for {driver slew} $slow_sinks {
    progress [format "  clock driver %s gives its sinks %.3f ns at the typical corner" $driver $slew]
}
write_round_figures $round [dict create setup [format %.4f $setup] hold [format %.4f $hold] \
    electrical [llength $violators] clock_slew [dict size $slow_sinks]]
set figures [read_round_figures $round]
set score [round_score $figures]
progress [format "round %d: setup %.3f ns, hold %.3f ns, shift-mode hold %.3f ns, %d pins over a slew or capacitance limit, %d clock drivers over %.3f ns at typical, score %.4f" \
    $round $setup $hold [dict get $figures shift_hold] [llength $violators] [dict size $slow_sinks] $clock_slew_limit $score]

# stop when closed, when no better than an earlier round, or after the last
set best 0
set best_score ""
for {set earlier 1} {$earlier < $round} {incr earlier} {
    set earlier_score [round_score [read_round_figures $earlier]]
    if {$best_score eq "" || $earlier_score < $best_score} {
        set best $earlier
        set best_score $earlier_score
    }
}
set verdict ""
if {$score == 0.0} {
    set verdict closed
} elseif {$best && $score >= $best_score - 1e-4} {
    set verdict "restore $best"
} elseif {$round > $eco_round_limit} {
    set verdict last
}
if {$verdict ne ""} {
    progress "round $round: $verdict, no repair"
    set channel [open $out_dir/eco_rounds/$round.verdict w]
    puts $channel $verdict
    close $channel
    exit 0
}

# Buffer each stage of a setup path within the margin of failing whose delay
# is over eco_stage_delay, at its driver: on the frozen layout the ring read paths to
# the extractor ran through single gates with no larger size (nand4_1,
# a221oi_1) that drove about 1 mm of wire each, for 2.3 and 3.2 ns, and
# repair_timing did not buffer them. The buffer takes the long wire, and the
# gate drives only the buffer's input.
proc buffer_slow_stages {corner stage_delay buffer max_paths margin} {
    set done {}
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $max_paths \
        -endpoint_path_count 1 -slack_max $margin -scenes $corner]
    foreach path_end $paths {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set name [get_full_name $pin]
                set delay [expr {$arrival - $previous}]
                if {$delay > $stage_delay && ![dict exists $done $name]} {
                    dict set done $name 1
                    set iterm [sta::sta_to_db_pin $pin]
                    set inst [$iterm getInst]
                    set net [$iterm getNet]
                    set loads {}
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                        }
                    }
                    lassign [$inst getLocation] x y
                    insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [dbu $x] [dbu $y]] \
                        -buffer_name eco_drive
                    progress [format "  buffered %s (%s), %.3f ns, %d loads" $name \
                        [[$inst getMaster] getName] $delay [llength $loads]]
                }
            }
            set previous $arrival
        }
    }
    return [dict size $done]
}

# Buffer each data net that breaks a slew or capacitance limit on sign-off's
# parasitics. repair_design judges a net by its own estimate of the wire, so
# on the frozen layout it left 11 slew and 19 capacitance pins over at the
# slow corner that sign-off's extraction reads heavier (rdata registers of the
# far banks at 333.8 fF against 300 fF, a gate at 3.298 ns against 2.507 ns).
# A driver over a limit gets a buffer at its pin, which takes all its loads.
# A load over the slew limit gets a buffer beside it, which takes the loads
# over the limit on that net: the wire's resistance sets their slew, and in
# the release 1.1 build A_DIN[57] of ring banks 4 and 5 stayed over the limit
# (0.68, 0.64, 0.81 and 0.61 ns against 0.595 ns) through three rounds that
# stacked sg13g2_buf_8 at its driver.
proc buffer_electrical_violators {buffer} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set drivers {}
    # every driver whose net reaches eco_cap_ratio of its cell's Liberty
    # limit on these parasitics, since the new detailed route moves nets: a
    # ring read register's output at 253 fF (0.84 of its limit) before the
    # ECO read 321 fF after the ECO's route on the frozen layout, and two
    # record macro outputs read 66 fF against 64 fF after it
    set scene [sta::find_scene slow]
    set near 0
    foreach net [get_nets *] {
        set pin [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$pin eq "" || [llength [get_property $pin clocks]]} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![dict exists $::cell_cap_limit $cell]} continue
        if {[$net capacitance $scene max] > $::eco_cap_ratio * [dict get $::cell_cap_limit $cell]} {
            dict set drivers [get_full_name $pin] 1
            incr near
        }
    }
    progress "$near nets at $::eco_cap_ratio of their capacitance limit or more"
    # loads over the slew limit, by net
    set far {}
    foreach line [split $report "\n"] {
        if {![string match "*(VIOLATED)" [string trim $line]]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            error "no pin [lindex $line 0] for the limit report line '$line'"
        }
        if {[llength [get_property $pin clocks]]} continue
        if {[get_property $pin direction] eq "output"} {
            dict set drivers [get_full_name $pin] 1
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} continue
        dict set far [get_full_name $net] [get_full_name $pin] 1
    }
    set buffered 0
    dict for {net pins} $far {
        set loads [lmap name [dict keys $pins] {get_pins $name}]
        set x 0
        set y 0
        foreach load $loads {
            set box [[sta::sta_to_db_pin $load] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set count [llength $loads]
        insert_buffer -buffer_cell $buffer -load_pins $loads \
            -location [list [dbu [expr {$x / $count}]] [dbu [expr {$y / $count}]]] -buffer_name eco_limit
        progress [format "  buffered %d loads of %s over the slew limit beside them (%s)" $count $net [join [dict keys $pins] " "]]
        incr buffered
    }
    foreach name [dict keys $drivers] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {![llength $loads]} continue
        set box [$iterm getBBox]
        insert_buffer -buffer_cell $buffer -load_pins $loads \
            -location [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]] \
            -buffer_name eco_limit
        progress [format "  buffered %s (%s), %d loads" $name [[$inst getMaster] getName] [llength $loads]]
        incr buffered
    }
    return $buffered
}

# Each cell's output capacitance limit at the slow corner, from the slow
# Liberty files, in farads: 0.3 pF at drive 1 and double at each step, with
# sg13g2_nor2_2 at 0.3 pF; the smallest of a macro's output limits (64 fF on
# the record macros' read data).
proc read_cap_limits {} {
    global corner_libs
    set limits {}
    foreach lib $corner_libs(slow) {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set starts {}
        foreach block [regexp -all -inline -indices {\n\s*cell\s*\(} $text] {
            lappend starts [lindex $block 0]
        }
        lappend starts [string length $text]
        foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
            set cell_text [string range $text $start $end]
            if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $cell_text -> cell]} continue
            set values [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $cell_text]
            if {![llength $values]} continue
            set limit ""
            foreach {match value} $values {
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
            dict set limits $cell [expr {$limit * 1e-12}]
        }
    }
    foreach macro $::sram_macros {
        if {![dict exists $limits $macro]} {
            error "read no capacitance limit of $macro from the slow Liberty files"
        }
    }
    if {[dict size $limits] < 50} {
        error "read capacitance limits of only [dict size $limits] cells from the slow Liberty files"
    }
    return $limits
}

# The ECO's setup margin. The new detailed route moves every net: on the
# clean build's routed database the ECO's own timing met with a 0.05 ns margin
# and sign-off then read -0.119 ns on one ring read path.
set eco_setup_margin 0.2

set before [inst_masters]
global_route -start_incremental
for {set pass 1} {$pass <= $eco_buffer_rounds} {incr pass} {
    set buffered [buffer_slow_stages slow $eco_stage_delay $eco_drive_buffer $eco_path_count $eco_setup_margin]
    progress "pass $pass: buffered $buffered stages over $eco_stage_delay ns, [timing_summary slow]"
    if {$buffered == 0} break
}
# Buffer each net at this share of its driver's capacitance limit or more.
set eco_cap_ratio 0.8
set cell_cap_limit [read_cap_limits]
progress "read the capacitance limits of [dict size $cell_cap_limit] cells"
progress "buffered [buffer_electrical_violators $eco_drive_buffer] nets over a slew or capacitance limit or near it"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
foreach corner $eco_corners {
    progress "after setup repair, [timing_summary $corner]"
}
progress "sized up [size_up_clock_drivers $eco_clock_slew] clock drivers"
# The functional mode's hold, with the margin that the shift mode's session
# keeps: on the development layout sign-off read shift-mode hold 38 ps below
# the ECO's own figure (-0.007 ns against +0.031 ns, scan paths between the
# core and lite trees).
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
# a diode beside each macro pin and each gate that a macro drives, for the
# nets that this round's buffers split
set diodes [place_block_diodes $antenna_diode]
progress "block diodes: [dict get $diodes targets] pins beside a macro, [dict get $diodes present] with a diode, [dict get $diodes added] diodes added"
set changed [legalize_changed $before]
set misses [block_diode_misses]
progress "block diodes after legalization: [dict get $misses misses] of [dict get $misses targets] pins without a diode within $block_diode_reach um, farthest [dict get $misses worst] um: [dict get $misses pins]"
progress "ECO added or resized $changed cells"
foreach corner $eco_corners {
    progress "after the ECO's repair, [timing_summary $corner]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3 -scenes slow
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_congestion.rpt

# route again the nets whose pins changed in this round
progress "destroyed the wires of [destroy_changed_wires $out_dir/eco_rounds/${round}_nets.txt] nets whose pins changed"
detailed_route_with_antennas eco

save_stage eco
set channel [open $out_dir/eco_rounds/$round.verdict w]
puts $channel repaired
close $channel
