# Release 1.0's supply via repair on the final layout
#
# Kept for release 1.0 and run by no build or CI of the main line. It runs at
# commit cbd85fa, where `make vias` (after `make eco`) sources it as
# flow/eco_vias.tcl with that commit's flow/lib.tcl and settings. The main
# line's grid stage draws these vias right (flow/grid.tcl, the carried Metal5
# straps beside a record macro stack's row), so its layouts need no repair.
#
# Supply via repair on the final layout

set stage eco_vias
source flow/lib.tcl
open_stage final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer $spread_layer]

# The grid stage's TopVia1 arrays on the Metal5 straps carried onto the
# turned record macros can land beside or across a macro stack's TopVia1 row
# of the same net on the same TopMetal1 strap. Their cuts then break the
# TopVia1 width and space rules, and the gap between the strap and the
# stack's Metal5 pad the Metal5 space rule (sign-off drc on the release
# candidate: 286 TV1.a, 264 TV1.b, 1 M5.b). Remove such an array and join the
# strap to the stack's pad with Metal5, so that the strap reaches TopMetal1
# through the stack's row.
set space [um 0.42]
set strap_height [um $spread_width]
set removed 0
set patched 0
set others 0
foreach net {VDD VSS} {
    set tops {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne $spread_layer || [[$via getTopLayer] getName] ne $strap_layer} continue
            lappend tops [list $box $swire]
        }
    }

    # pair the arrays by place along each TopMetal1 strap
    set by_column {}
    foreach entry $tops {
        set box [lindex $entry 0]
        dict lappend by_column [$box xMin] $entry
    }
    dict for {column entries} $by_column {
        set entries [lsort -integer -command {apply {{a b} {
            expr {[[lindex $a 0] yMin] - [[lindex $b 0] yMin]}
        }}} $entries]
        set count [llength $entries]
        for {set i 0} {$i < $count - 1} {incr i} {
            set first [lindex $entries $i]
            set second [lindex $entries [expr {$i + 1}]]
            set a [lindex $first 0]
            set b [lindex $second 0]
            if {[$b yMin] >= [$a yMax] + $space || [$a xMax] != [$b xMax]} continue

            # the carried strap's array is the one as tall as the strap
            if {[$a getDY] == $strap_height && [$b getDY] != $strap_height} {
                set carried $first
                set stack $b
            } elseif {[$b getDY] == $strap_height && [$a getDY] != $strap_height} {
                set carried $second
                set stack $a
            } else {
                # arrays of one size beside each other are the grid's own
                incr others
                continue
            }
            lassign $carried box swire
            set y0 [expr {min([$box yMin], [$stack yMin])}]
            set y1 [expr {max([$box yMax], [$stack yMax])}]
            set x0 [$box xMin]
            set x1 [$box xMax]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
            incr removed
            incr patched
            incr i
        }
    }
}
progress "left $others pairs of TopVia1 arrays of one size as they are"
progress "removed $removed TopVia1 arrays of carried straps beside a macro stack's row, joined $patched straps to the stack's Metal5 pad"

# every rail must still reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage final
write_def $out_dir/final.def
progress "wrote $out_dir/final.def"
