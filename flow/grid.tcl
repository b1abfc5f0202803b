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
                odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $spread_layer] $x0 $y0 $target_x1 $y1 $type
                odb::dbSBox_create $swire $via [expr {($target_x0 + $target_x1) / 2}] [expr {($y0 + $y1) / 2}] $type
                incr carried
            }
        }
    }
}
progress "carried $carried Metal5 spread straps onto the turned macros' TopMetal1 straps, $blocked left short by the other net's vias"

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

save_stage grid
