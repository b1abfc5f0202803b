# Layout picture shapes

set stage picture
source flow/lib.tcl
open_stage place
set block [ord::get_db_block]

# write the die, the macros, the cells and the TopMetal1 straps as boxes in microns
set channel [open $out_dir/picture_shapes.txt w]
lassign [outline] die_width die_height
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]
puts $channel "die 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height"
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $channel "$kind [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]"
    incr cells
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            puts $channel "strap [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]"
        }
    }
}
close $channel
progress "wrote $cells instances to $out_dir/picture_shapes.txt"
