# Slew ECO on the finished layout
#
# The last step of the timing ECO (flow/eco_slew.sh). It times the final
# database on sign-off's parasitics of it (ECO_SPEF), finds every pin over a
# slew or capacitance limit at the three corners, and sizes up the cell that
# drives each such net, one drive strength at a time, until the pin is within
# its limit on the same parasitics or no larger size is left. An input pin
# whose driver has no larger size gets a buffer of its own beside it: in the
# build of commit 3fc0a02 the A_DIN[24] pins of ring banks 8 and 9 stayed at
# 0.399 and 0.391 ns against 0.38 ns (fast) behind an sg13g2_buf_16. The new
# and resized cells are legalized with every other cell held, their nets are
# routed again, and the result is saved as the ECO's database for finish.tcl.
# With no pin over a limit it changes nothing and writes no database; with
# pins over a limit that it cannot mend it writes none either (verdict
# stuck), and sign-off judges them.

set stage eco_slew
source flow/lib.tcl
source flow/eco_lib.tcl
source flow/block_diodes.tcl
open_stage final $eco_corners
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $place_dont_use
set_route_layers
read_eco_timing $eco_corners
file mkdir $out_dir/eco_rounds

set violators [electrical_violators]
progress "[llength $violators] pins over a slew or capacitance limit on sign-off's parasitics: $violators"
set channel [open $out_dir/eco_rounds/slew.verdict w]
if {![llength $violators]} {
    puts $channel unchanged
    close $channel
    exit 0
}

# the next drive strength of a master: NAME_N to the smallest NAME_M, M > N,
# in the kit
proc next_size {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> prefix size]} {
        return ""
    }
    set best ""
    foreach lib [get_libs *] {
        foreach cell [get_lib_cells -quiet [get_name $lib]/${prefix}*] {
            set name [get_name $cell]
            if {[regexp "^[string map {. \\.} $prefix](\\d+)\$" $name -> other] && $other > $size
                && ($best eq "" || $other < [lindex $best 0])} {
                set best [list $other $name]
            }
        }
    }
    return [lindex $best 1]
}

# the cell that drives a pin's net
proc pin_driver {name} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            return [get_cells -of_objects $other]
        }
    }
    error "no driver for the net of $name"
}

write_net_pins $out_dir/eco_rounds/slew_nets.txt
set before [inst_masters]
global_route -start_incremental
set sized {}
set beside {}
for {set pass 1} {$pass <= 3 && [llength $violators]} {incr pass} {
    # one drive strength a pass for a driver with several pins over a limit:
    # in the build of commit 3fc0a02 a single pass took fanout44234 from
    # sg13g2_buf_1 to sg13g2_buf_16 for five pins of one net
    set stepped {}
    foreach pin $violators {
        set cell [pin_driver $pin]
        set name [get_full_name $cell]
        if {[dict exists $stepped $name]} continue
        set master [get_property $cell ref_name]
        set larger [next_size $master]
        if {$larger eq ""} {
            set load [get_pins $pin]
            if {[get_property $load direction] ne "input" || [dict exists $beside $pin]} {
                progress "  $pin: its driver $name ($master) has no larger size"
                continue
            }
            set box [[sta::sta_to_db_pin $load] getBBox]
            insert_buffer -buffer_cell $eco_drive_buffer -load_pins [list $load] -buffer_name eco_slew \
                -location [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
            dict set beside $pin 1
            progress "  $pin: its driver $name ($master) has no larger size, a $eco_drive_buffer beside the pin takes it"
            continue
        }
        replace_cell $name $larger
        lappend sized $name
        dict set stepped $name 1
        progress "  $pin: driver $name $master to $larger"
    }
    set violators [electrical_violators]
    progress "pass $pass: [llength $violators] pins over a limit on sign-off's parasitics: $violators"
}
if {![llength $sized] && ![dict size $beside]} {
    global_route -end_incremental -allow_congestion
    progress "no driver sized and no buffer added, [llength $violators] pins left to sign-off: $violators"
    puts $channel stuck
    close $channel
    exit 0
}
set changed [legalize_changed $before]
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_slew_congestion.rpt
progress "sized up [llength [lsort -unique $sized]] drivers, buffered [dict size $beside] pins beside them, legalized $changed cells"
progress "destroyed the wires of [destroy_changed_wires $out_dir/eco_rounds/slew_nets.txt] nets whose pins changed"
detailed_route_with_antennas eco_slew
save_stage eco
puts $channel resized
close $channel
