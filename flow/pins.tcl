# Pin placement

set stage pins
source flow/lib.tcl
open_stage scan
set block [ord::get_db_block]
lassign [outline] die_width die_height margin_x margin_y
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# sort the ports by interface, buses in bit order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![regexp $pattern $name]} continue
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
    set names {}
    foreach entry [lsort -index 1 -integer [lsort -index 0 $found]] {
        lappend names [lindex $entry 2]
    }
    return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
    regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - bit_a
    regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - bit_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# place a row of pins on a horizontal edge, x from start at the given pitch
proc place_row {names layer y start pitch} {
    global pin_width pin_depth
    set x $start
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_depth]
        set x [expr {$x + $pitch}]
    }
}

# snap a coordinate to the track grid of a layer
proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# patch output on the south edge, between the ring column and the run buffers
set patch [ports_matching {^patch_}]
set column_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ring_macro} {
        set column_east [expr {max($column_east, [dbu [[$inst getBBox] xMax]])}]
    }
}
set run_west $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $run_macro} {
        set run_west [expr {min($run_west, [dbu [[$inst getBBox] xMin]])}]
    }
}
set span_start [expr {$column_east + $macro_halo}]
set span_end [expr {$run_west - $macro_halo}]
set pitch [on_track [expr {($span_end - $span_start) / [llength $patch]}] 0.48]
set start [on_track [expr {($span_start + $span_end - $pitch * ([llength $patch] - 1)) / 2}] 0.48]
place_row $patch $pin_layer_horizontal_edge [expr {$pin_depth / 2}] $start $pitch
progress "[llength $patch] patch_ pins on the south edge at [format %.2f $pitch] um"

# clock at the inner corner, then the pixel input along the inner north-facing edge
set pixel [ports_matching {^pix_}]
set inner_y [expr {$half_height - $pin_depth / 2}]
set corner_x [on_track [expr {$half_width + 4 * 0.48}] 0.48]
place_pin -pin_name clk_core -layer $pin_layer_horizontal_edge -location [list $corner_x $inner_y] -pin_size [list $pin_width $pin_depth]
set span_start [expr {$half_width + 20.0}]
set span_end [expr {$die_width - $margin_x - 20.0}]
set pitch [on_track [expr {min(10.0, ($span_end - $span_start) / [llength $pixel])}] 0.48]
place_row $pixel $pin_layer_horizontal_edge $inner_y [on_track $span_start 0.48] $pitch
progress "clk_core at the inner corner, [llength $pixel] pix_ pins on the inner edge at [format %.2f $pitch] um"

# west edge: control, test, other clocks and resets, all in the corridor
set west [concat [ports_matching {^(clk_axil|clk_test|rst_)}] [ports_matching {^axil_}] \
    [ports_matching {^tap_}] [ports_matching {^(scan_|test_mode)}]]
set step 0.42
set first [on_track [expr {$half_height - $step * ([llength $west] - 1) / 2}] $step]
set index 0
foreach name $west {
    set layer [lindex $pin_layers_vertical_edge [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] [expr {$first + $index * $step}]] \
        -pin_size [list $pin_depth $pin_width]
    incr index
}
progress "[llength $west] pins on the west edge from y = [format %.2f $first] um, alternating [join $pin_layers_vertical_edge { and }]"

# every signal port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

save_stage pins
