# Power grid

set stage grid
source flow/lib.tcl
open_stage pins
set block [ord::get_db_block]
lassign [outline] die_width die_height margin_x margin_y
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# supply nets for cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$|^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails stacked straight up to the vertical TopMetal1 straps, with
# narrow via stacks so that the straps can be wide
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns $rail_via_columns

# Spread the current east to west on Metal5 straps tied to every TopMetal1
# strap, since only six taps a rail feed the grid. They are a grid of their
# own because the rails run parallel to them and cannot reach them, which
# stops the core grid's channel repair.
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer $spread_layer -width $spread_width -spacing $spread_spacing \
    -pitch $spread_pitch -offset $spread_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid spread -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid spread -layers [list $spread_layer $strap_layer]

# Metal5 straps across each macro's upright Metal4 supply pins, tied up to TopMetal1
define_pdn_grid -name macros -macro -cells $sram_macros -orient {R0 R180 MX MY} -voltage_domains CORE \
    -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer $macro_strap_layer -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset 2.0 -starts_with POWER
add_pdn_connect -grid macros -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macros -layers [list $macro_strap_layer $strap_layer]

# A turned macro has its Metal4 supply pins lying east to west, so the core's
# TopMetal1 straps cross them and land through a Metal5 via stack.
define_pdn_grid -name turned_macros -macro -cells $sram_macros -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE \
    -grid_over_boundary -halo {2 2 2 2}
add_pdn_connect -grid turned_macros -layers [list Metal4 $strap_layer]
pdngen

# drop row pieces that no strap of each net crosses, since their rails stay unfed
set vertical {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            lappend vertical [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set fed {}
    foreach strap $vertical {
        lassign $strap net x0 x1 y0 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
            lappend fed $net
        }
    }
    if {"VDD" ni $fed || "VSS" ni $fed} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
progress "dropped $dropped row pieces that no strap pair crosses"

# insert the grid again without their rails
pdngen -ripup
pdngen

# Cut the Metal5 spread straps out of the ring channels and the corridor as
# far as the mouths, so that the buses leaving the channels have Metal5 to
# themselves; the straps over the macros still spread the current east to
# west. With the straps across the channels the first global route
# overflowed at every mouth and the overflow grew over 50 iterations.
set column_east 0
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ring_macro} continue
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax]]
    set column_east [expr {max($column_east, [$box xMax])}]
}
set spans [lsort -integer -index 0 $spans]
set bands {}
foreach below [lrange $spans 0 end-1] above [lrange $spans 1 end] {
    if {[lindex $above 0] - [lindex $below 1] > [um $ring_pair_gap] * 2} {
        lappend bands [list [lindex $below 1] [lindex $above 0]]
    }
}
if {[llength $bands] != 7} {
    error "found [llength $bands] channels and corridors in the ring column, expected 7"
}
set spread_cut [expr {$column_east + [um $spread_clear_east]}]
proc in_bands {bands y0 y1} {
    foreach band $bands {
        lassign $band b0 b1
        if {$y1 > $b0 && $y0 < $b1} {
            return 1
        }
    }
    return 0
}
set cut_straps 0
set cut_vias 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set doomed {}
        set kept {}
        foreach box [$swire getWires] {
            if {[$box getDY] != [um $spread_width] || [$box xMin] >= $spread_cut} continue
            if {![in_bands $bands [$box yMin] [$box yMax]]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne $spread_layer || [[$via getTopLayer] getName] ne $strap_layer} continue
                if {[$box xMax] <= $spread_cut} {
                    lappend doomed $box
                    incr cut_vias
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne $spread_layer} continue
            lappend doomed $box
            if {[$box xMax] > $spread_cut} {
                lappend kept [list [$box getTechLayer] $spread_cut [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
            }
            incr cut_straps
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
        foreach piece $kept {
            lassign $piece layer x0 y0 x1 y1 type
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
        }
    }
}
if {$cut_straps == 0} {
    error "no Metal5 spread strap crosses the ring channels"
}
progress "cut $cut_straps Metal5 spread straps and $cut_vias of their vias back to [format %.2f [dbu $spread_cut]] um in the ring channels and corridor"

# Carry the Metal5 spread straps over the west edge of each turned macro to
# the first TopMetal1 strap of their net on it. pdngen stops them at the
# macro's halo, which left the record macros' straps fed only through the
# rows at the notch corner (the hot spots of the virus map). An extension
# that would meet a via stack of the other net is left out.
#
# Where the strap's TopVia1 array would land beside or across a macro stack's
# TopVia1 row of the same net, join the strap to the stack's Metal5 pad with a
# Metal5 patch instead, so that it reaches TopMetal1 through the stack's row.
# The two cut grids do not line up, and such arrays broke the TopVia1 width
# and space rules and the Metal5 space rule (sign-off drc on the release
# candidate: 286 TV1.a, 264 TV1.b and 1 M5.b).
proc turned_strap {net x} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::strap_layer} continue
            if {[$box getDX] > [$box getDY] || [$box xMin] < $x} continue
            if {![info exists best] || [$box xMin] < [lindex $best 0]} {
                set best [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $best
}
set carried 0
set blocked 0
set joined 0
foreach inst [$block getInsts] {
    if {[lsearch $sram_macros [[$inst getMaster] getName]] < 0} continue
    if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
    set macro [$inst getBBox]
    foreach net {VDD VSS} other {VSS VDD} {
        lassign [turned_strap $net [$macro xMin]] target_x0 target_x1
        set pads {}
        foreach swire [[$block findNet $other] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box xMax] < [$macro xMin] - [um 60] || [$box xMin] > $target_x1} continue
                lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }

        # find the net's stack rows on the target strap
        set rows {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box xMin] != $target_x0 || [$box xMax] != $target_x1} continue
                if {[$box getDY] == [um $spread_width]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne $spread_layer || [[$via getTopLayer] getName] ne $strap_layer} continue
                lappend rows [list [$box yMin] [$box yMax]]
            }
        }

        # carry the net's straps that end west of the macro
        foreach swire [[$block findNet $net] getSWires] {
            set joins {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $spread_layer || [$box getDY] != [um $spread_width]} continue
                if {[$box xMax] >= [$macro xMin] || [$box xMax] < [$macro xMin] - [um 60]} continue
                if {[$box yMin] < [$macro yMin] || [$box yMax] > [$macro yMax]} continue
                lappend joins [list [$box xMax] [$box yMin] [$box yMax] [$box getWireShapeType]]
            }
            set via ""
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                set candidate [$box getBlockVia]
                if {[[$candidate getBottomLayer] getName] eq $spread_layer && [[$candidate getTopLayer] getName] eq $strap_layer
                        && [$box getDY] == [um $spread_width] && [$box getDX] == $target_x1 - $target_x0} {
                    set via $candidate
                    break
                }
            }
            if {$via eq ""} {
                error "no $spread_layer to $strap_layer via of $net to reuse over [$inst getName]"
            }
            set gap [um 0.6]
            set cut_space [um 0.42]
            set metal5 [[ord::get_db_tech] findLayer $spread_layer]
            foreach join $joins {
                lassign $join x0 y0 y1 type
                set clash 0
                foreach pad $pads {
                    lassign $pad px0 py0 px1 py1
                    if {$px0 < $target_x1 + $gap && $px1 > $x0 - $gap && $py0 < $y1 + $gap && $py1 > $y0 - $gap} {
                        set clash 1
                        break
                    }
                }
                if {$clash} {
                    incr blocked
                    continue
                }
                odb::dbSBox_create $swire $metal5 $x0 $y0 $target_x1 $y1 $type
                incr carried

                # reach TopMetal1 through a stack row of the net, or an array
                set beside 0
                set patch_y0 $y0
                set patch_y1 $y1
                foreach row $rows {
                    lassign $row row_y0 row_y1
                    if {$row_y0 < $y1 + $cut_space && $row_y1 > $y0 - $cut_space} {
                        set beside 1
                        set patch_y0 [expr {min($patch_y0, $row_y0)}]
                        set patch_y1 [expr {max($patch_y1, $row_y1)}]
                    }
                }
                if {$beside} {
                    odb::dbSBox_create $swire $metal5 $target_x0 $patch_y0 $target_x1 $patch_y1 STRIPE
                    incr joined
                } else {
                    odb::dbSBox_create $swire $via [expr {($target_x0 + $target_x1) / 2}] [expr {($y0 + $y1) / 2}] $type
                }
            }
        }
    }
}
progress "carried $carried Metal5 spread straps onto the turned macros' TopMetal1 straps, $blocked left short by the other net's vias"
progress "joined $joined carried straps to a macro stack's TopVia1 row of their net with Metal5, without an array of their own"

# The rail via stacks run from Metal1 to TopMetal1. Beside a Metal5 spread
# strap of their own net, which pdngen builds in another grid, they break the
# Metal5 and TopVia1 rules (sign-off drc on the development layout: 2,710
# TV1.a, 10,744 TV1.b and 533 M5.b). Where a stack's TopVia1 row overlaps the
# strap's own TopVia1 array off its grid, remove the row: the strap joins
# TopMetal1 there. Where a stack's Metal5 pad stands within Metal5 spacing of
# the strap, or juts out of it, fill the gap with Metal5 of the net from the
# pad across the strap. Returns the vias removed and the patches added.
proc mend_rail_stacks_at_straps {} {
    global spread_layer strap_layer spread_width macro_strap_width
    # a stack's TopVia1 row is narrower than any strap's array
    set narrowest_strap [expr {min($spread_width, $macro_strap_width)}]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set metal5 [$tech findLayer $spread_layer]
    set space [um 0.21]
    set removed 0
    set patched 0
    foreach net {VDD VSS} {
        set swire [lindex [[$block findNet $net] getSWires] 0]
        set straps {}
        set rail_vias {}
        set tops {}
        set via4s {}
        foreach sw [[$block findNet $net] getSWires] {
            foreach box [$sw getWires] {
                if {![$box isVia]} {
                    if {[$box getTechLayer] eq $metal5} {
                        for {set bin [expr {[$box xMin] / 20000}]} {$bin <= [$box xMax] / 20000} {incr bin} {
                            dict lappend straps $bin $box
                        }
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                if {$bottom eq "Metal1"} {
                    for {set bin [expr {[$box xMin] / 20000}]} {$bin <= [$box xMax] / 20000} {incr bin} {
                        dict lappend rail_vias $bin $box
                    }
                } elseif {$bottom eq $spread_layer && $top eq $strap_layer} {
                    lappend tops $box $via
                } elseif {$top eq $spread_layer} {
                    lappend via4s $box $via
                }
            }
        }
        # a stack's via stands over the stack's Via1 on a rail
        set on_rail {box {
            upvar rail_vias rail_vias
            set bin [expr {([$box xMin] + [$box xMax]) / 40000}]
            if {![dict exists $rail_vias $bin]} { return 0 }
            foreach via1 [dict get $rail_vias $bin] {
                if {[$via1 xMin] < [$box xMax] && [$via1 xMax] > [$box xMin]
                    && [$via1 yMin] < [$box yMax] && [$via1 yMax] > [$box yMin]} {
                    return 1
                }
            }
            return 0
        }}
        # the strap arrays: TopVia1 arrays that are not a stack's row
        set arrays {}
        set stack_tops {}
        foreach {box via} $tops {
            if {min([$box getDX], [$box getDY]) < [um $narrowest_strap] && [apply $on_rail $box]} {
                lappend stack_tops $box $via
            } else {
                for {set bin [expr {[$box xMin] / 20000}]} {$bin <= [$box xMax] / 20000} {incr bin} {
                    dict lappend arrays $bin $box
                }
            }
        }
        # the stacks' Via4, by place
        set stack_via4 {}
        foreach {box via} $via4s {
            if {[apply $on_rail $box]} {
                set bin [expr {([$box xMin] + [$box xMax]) / 40000}]
                dict lappend stack_via4 $bin [list $box $via]
            }
        }
        set pads {}
        set bridged {}
        foreach {box via} $stack_tops {
            set bin [expr {([$box xMin] + [$box xMax]) / 40000}]
            set doubled 0
            if {[dict exists $arrays $bin]} {
                foreach array [dict get $arrays $bin] {
                    if {[$array xMin] < [$box xMax] && [$array xMax] > [$box xMin]
                        && [$array yMin] < [$box yMax] && [$array yMax] > [$box yMin]} {
                        set doubled 1
                        break
                    }
                }
            }
            # the Via4 under the row, which must then reach the strap
            set under {}
            if {[dict exists $stack_via4 $bin]} {
                foreach pair [dict get $stack_via4 $bin] {
                    set via4 [lindex $pair 0]
                    if {[$via4 xMin] < [$box xMax] && [$via4 xMax] > [$box xMin]
                        && [$via4 yMin] < [$box yMax] && [$via4 yMax] > [$box yMin]} {
                        set under $pair
                        break
                    }
                }
            }
            if {$doubled && $under ne ""} {
                odb::dbSBox_destroy $box
                incr removed
                dict set bridged [lindex $under 0] 1
            } else {
                lappend pads $box $via
            }
        }
        foreach bin [dict keys $stack_via4] {
            foreach pair [dict get $stack_via4 $bin] {
                lappend pads {*}$pair
            }
        }
        # Metal5 pads near a strap, as drawn; the Via4 of a removed row are
        # joined to the strap that the row reached, whatever the gap
        foreach {box via} $pads {
            set reach [expr {[dict exists $bridged $box] ? [um 1.5] : $space}]
            lassign [$box getViaXY] vx vy
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] ne $metal5} continue
                set px0 [expr {$vx + [$shape xMin]}]
                set py0 [expr {$vy + [$shape yMin]}]
                set px1 [expr {$vx + [$shape xMax]}]
                set py1 [expr {$vy + [$shape yMax]}]
                set bin [expr {($px0 + $px1) / 40000}]
                if {![dict exists $straps $bin]} continue
                foreach strap [dict get $straps $bin] {
                    set sx0 [$strap xMin]; set sy0 [$strap yMin]; set sx1 [$strap xMax]; set sy1 [$strap yMax]
                    # near: the pad and the strap within spacing on both axes
                    if {$px0 >= $sx1 + $reach || $px1 <= $sx0 - $reach
                        || $py0 >= $sy1 + $reach || $py1 <= $sy0 - $reach} continue
                    # inside: nothing to mend
                    if {$px0 >= $sx0 && $px1 <= $sx1 && $py0 >= $sy0 && $py1 <= $sy1} continue
                    if {[$strap getDX] >= [$strap getDY]} {
                        # a horizontal strap: span it across the pad's width
                        if {$px0 < $sx0 || $px1 > $sx1} continue
                        set patch [list $px0 [expr {min($py0, $sy0)}] $px1 [expr {max($py1, $sy1)}]]
                    } else {
                        if {$py0 < $sy0 || $py1 > $sy1} continue
                        set patch [list [expr {min($px0, $sx0)}] $py0 [expr {max($px1, $sx1)}] $py1]
                    }
                    odb::dbSBox_create $swire $metal5 {*}$patch STRIPE
                    incr patched
                }
            }
        }
    }
    return [list $removed $patched]
}
lassign [mend_rail_stacks_at_straps] removed patched
progress "removed $removed rail-stack TopVia1 rows doubled by a strap's array, added $patched Metal5 patches to the straps"

# A rail stack that meets the other net's Metal5 strap would short the nets,
# and removing it leaves that rail fed only where no such strap covers it. The
# spread straps lie on rails of their own net, so none may be found.
set shorted [remove_shorted_via_stacks]
if {$shorted > 0} {
    error "$shorted supply vias touch the other net's Metal5 straps: the spread straps are not centred on their own rails"
}
progress "no supply via touches the other net's Metal5 straps"

# block supply pins at three sites on the south edge and three on the west strap
proc straps {net layer} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} continue
            lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return [lsort -integer -index 0 -unique $found]
}

set sites {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    }

    # pdngen pins every strap end at the boundary, so start from none
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set layer [[ord::get_db_tech] findLayer $strap_layer]
    set all [straps $net $strap_layer]
    foreach fraction {0.1667 0.5 0.8333} {
        set target [um [expr {$fraction * $die_width}]]
        set best ""
        foreach strap $all {
            lassign $strap x0 x1 y0 y1
            if {$y0 > 0} continue
            if {$best eq "" || abs(($x0 + $x1) / 2 - $target) < abs(([lindex $best 0] + [lindex $best 1]) / 2 - $target)} {
                set best $strap
            }
        }
        lassign $best x0 x1
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 0 $x1 [um $supply_pin_length]
        $pin setPlacementStatus FIRM
        lappend sites [list $net south [format %.2f [dbu [expr {($x0 + $x1) / 2}]]] [format %.2f [expr {$supply_pin_length / 2}]]]
    }
    lassign [lindex $all 0] x0 x1
    foreach fraction {0.1667 0.5 0.8333} {
        set center [expr {$fraction * $die_height}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 [um [expr {$center - $supply_pin_length / 2}]] $x1 [um [expr {$center + $supply_pin_length / 2}]]
        $pin setPlacementStatus FIRM
        lappend sites [list $net west [format %.2f [dbu [expr {($x0 + $x1) / 2}]]] [format %.2f $center]]
    }
}
set channel [open $out_dir/supply_sites.txt w]
foreach site $sites {
    puts $channel $site
    progress "supply pin $site"
}
close $channel

# Check that every shape of both grids still connects, once pdngen's pins at
# the cut strap ends are gone. The cells are not placed yet, so only the fixed
# macros' pins are held to it (-floorplanning).
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage grid
