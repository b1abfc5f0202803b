# Slew ECO on the finished layout
#
# The last step of the timing ECO (flow/eco_slew.sh). It times the final
# database on sign-off's parasitics of it (ECO_SPEF), finds every pin over a
# slew or capacitance limit at the three corners, and sizes up the cell that
# drives each such net, one drive strength at a time, until the pin is within
# its limit on the same parasitics or no larger size is left. The resized
# cells are legalized with every other cell held, their nets are routed
# again, and the result is saved as the ECO's database for finish.tcl. With
# no pin over a limit it changes nothing and writes no database.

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
for {set pass 1} {$pass <= 3 && [llength $violators]} {incr pass} {
    foreach pin $violators {
        set cell [pin_driver $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set larger [next_size $master]
        if {$larger eq ""} {
            progress "  $pin: its driver $name ($master) has no larger size"
            continue
        }
        replace_cell $name $larger
        lappend sized $name
        progress "  $pin: driver $name $master to $larger"
    }
    set violators [electrical_violators]
    progress "pass $pass: [llength $violators] pins over a limit on sign-off's parasitics: $violators"
}
set changed [legalize_changed $before]
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/eco_slew_congestion.rpt
progress "sized up [llength [lsort -unique $sized]] drivers, legalized $changed cells"
progress "destroyed the wires of [destroy_changed_wires $out_dir/eco_rounds/slew_nets.txt] nets whose pins changed"
detailed_route_with_antennas eco_slew
save_stage eco
puts $channel resized
close $channel
