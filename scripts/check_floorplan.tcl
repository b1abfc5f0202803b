# Floorplan and scan check

set stage check_floorplan
source flow/lib.tcl
open_stage place
set block [ord::get_db_block]
set failures 0

# A failure whose key stands in signoff/pending is reported as open; a listed
# key that passes is a stale row and fails.
set listed {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(floorplan_\w+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $channel
}

proc check {key ok message} {
    global failures listed
    set key floorplan_$key
    if {$ok && $key in $listed} {
        puts "check_floorplan: FAIL: $key passes but stands in signoff/pending: $message"
        incr failures
    } elseif {$ok} {
        puts "check_floorplan: pass: $message"
    } elseif {$key in $listed} {
        puts "check_floorplan: OPEN ($key, in signoff/pending): $message"
    } else {
        puts "check_floorplan: FAIL ($key): $message"
        incr failures
    }
}

# apply a deliberately bad change, for the check's own test
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
    puts "check_floorplan: applying $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}

lassign [outline] die_width die_height margin_x margin_y
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# outline: an L with the north-east quarter removed
set die [$block getDieArea]
check outline [expr {abs([dbu [$die xMax]] - $die_width) < 0.01 && abs([dbu [$die yMax]] - $die_height) < 0.01}] \
    [format "die box %.2f x %.2f um" [dbu [$die xMax]] [dbu [$die yMax]]]
set rows_in_notch 0
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu [$box xMax]] > $half_width + 0.01 && [dbu [$box yMax]] > $half_height + 0.01} {
        incr rows_in_notch
    }
}
check notch_rows [expr {$rows_in_notch == 0}] "no row reaches into the notch ($rows_in_notch)"
set layers_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[dbu [$box xMin]] <= $half_width + 0.01 && [dbu [$box yMin]] <= $half_height + 0.01} {
        lappend layers_blocked [[$box getTechLayer] getName]
    }
}
foreach layer $notch_layers {
    check notch_layers [expr {$layer in $layers_blocked}] "$layer is blocked over the notch"
}

# utilization of cells and macros over the L-shaped core
set core_area [expr {($die_width - 2 * $margin_x) * ($half_height - 2 * $margin_y) \
    + ($half_width - 2 * $margin_x) * ($half_height + 0.0)}]
set used 0.0
set in_keepout {}
set pairs [ring_pairs]
set channels {}
foreach pair $pairs {
    lappend channels [channel_box $pair]
}
set members {}
dict for {pair entries} [channel_members] {
    foreach entry $entries {
        dict set members [[lindex $entry 0] getName] $pair
    }
}
set corridor_box [list [[lindex [lindex $pairs 2] 1] getBBox] [[lindex [lindex $pairs 3] 0] getBBox]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set x [dbu $x]
    set y [dbu $y]
    if {[apply {{x y w h} {expr {$x > $w && $y > $h}}} $x $y $half_width $half_height]} {
        lappend in_keepout "[$inst getName] in the notch"
    }
    set index 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= [dbu $x0] && $x < [dbu $x1] && $y >= [dbu $y0] && $y < [dbu $y1]} {
            set own [expr {[dict exists $members [$inst getName]] && [dict get $members [$inst getName]] == $index}]
            set buffer [regexp {^sg13g2_(buf|inv)_} [$master getName]]
            set group [$inst getGroup]
            set fenced [expr {$group ne "NULL" && [$group getName] eq "channel_$index"}]
            if {!$fenced || !($own || $buffer)} {
                lappend in_keepout "[$inst getName] in channel $index"
            }
        }
        incr index
    }
    lassign $corridor_box below above
    if {$x < [dbu [$below xMax]] && $y >= [dbu [$below yMax]] && $y < [dbu [$above yMin]]} {
        lappend in_keepout "[$inst getName] in the corridor"
    }
}
set utilization [expr {$used / $core_area}]
check utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "utilization over the L %.1f%% (target %.0f%%, %.0f um2 of %.0f um2)" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] $used $core_area]
check keepouts [expr {[llength $in_keepout] == 0}] "no cell in the notch or the corridor, and only a pair's own registers, ties and fenced buffers in its channel ([llength $in_keepout])"
foreach line [lrange $in_keepout 0 9] {
    puts "check_floorplan:   $line"
}

# macros: ring pairs facing their channel, the others facing the logic
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}
set index 0
foreach pair $pairs {
    lassign $pair lower upper
    set height [dbu [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    check ring_orientation [expr {[pin_side $lower] eq "north" && [pin_side $upper] eq "south"}] \
        "pair $index faces its channel ([$lower getOrient] [pin_side $lower], [$upper getOrient] [pin_side $upper])"
    check channel_height [expr {abs($height - $ring_channel) < 0.5}] [format "channel %d is %.2f um (setting %.1f)" $index $height $ring_channel]
    incr index
}
set corridor [dbu [expr {[[[lindex [lindex $pairs 3] 0] getBBox] yMin] - [[[lindex [lindex $pairs 2] 1] getBBox] yMax]}]]
check corridor_height [expr {abs($corridor - $ring_corridor) < 0.5}] [format "corridor is %.2f um (setting %.1f)" $corridor $ring_corridor]
foreach inst [macros_by_index $record_macro {rec\\?\[(\d+)\\?\]}] {
    check record_orientation [expr {[pin_side $inst] eq "west"}] "[$inst getName] faces the logic ([pin_side $inst])"
}
foreach inst [macros_by_index $run_macro {runbuf\\?\[(\d+)\\?\]}] {
    check run_orientation [expr {[pin_side $inst] eq "north"}] "[$inst getName] faces the logic ([pin_side $inst])"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set bad_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_macros "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[dbu [$box xMax]] > $half_width && [dbu [$box yMax]] > $half_height} {
        lappend bad_macros "[$inst getName] reaches into the notch"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
            lappend bad_macros "[$inst getName] overlaps [$other getName]"
        }
    }
}
check macros [expr {[llength $macros] == 16 && [llength $bad_macros] == 0}] "16 fixed macros inside the L, none overlapping ([join $bad_macros {; }])"

# pins by side
proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]] [[$box getTechLayer] getName]]
}
set corridor_bottom [dbu [[lindex $corridor_box 0] yMax]]
set corridor_top [dbu [[lindex $corridor_box 1] yMin]]
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    lappend layers $layer
    if {[string match pix_* $name]} {
        set ok [expr {abs($y1 - $half_height) < 0.01 && $x0 >= $half_width}]
    } elseif {[string match patch_* $name]} {
        set ok [expr {$y0 < 0.01 && $x0 > $margin_x}]
    } elseif {$name eq "clk_core"} {
        set ok [expr {abs($y1 - $half_height) < 0.01 && $x0 >= $half_width && $x0 < $half_width + 10.0}]
    } else {
        set ok [expr {$x0 < 0.01 && $y0 >= $corridor_bottom && $y1 <= $corridor_top}]
    }
    if {!$ok} {
        lappend wrong $name
    }
}
check pin_sides [expr {[llength $wrong] == 0}] "pix_ on the inner edge, patch_ south, clk_core at the inner corner, the rest west in the corridor ([lrange $wrong 0 5])"

# routing layers: signals within Metal1 to Metal5, supply pins on TopMetal1
set allowed [lrange $signal_layers [lsearch $signal_layers $min_signal_layer] [lsearch $signal_layers $max_signal_layer]]
set outside {}
foreach layer [lsort -unique $layers] {
    if {$layer ni $allowed} {
        lappend outside $layer
    }
}
check pin_layers [expr {[llength $outside] == 0}] "signal pins on $min_signal_layer to $max_signal_layer only ([join $outside])"
check top_layer [expr {$max_signal_layer eq "Metal5" && [lsearch $signal_layers $max_signal_layer] == 4}] "the flow's top signal layer is Metal5"
set channel [open signoff/dpc.limits.toml]
set limits [read $channel]
close $channel
regexp {top_layer = "(\w+)"} $limits -> top_layer
check top_layer_limit [expr {$top_layer eq $max_signal_layer}] "the flow's top signal layer $max_signal_layer is the specification's $top_layer"

# supply pins at the six sites per rail, and the sign-off sources on them
set channel [open signoff/dpc.toml]
set toml [read $channel]
close $channel
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set sites {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend sites [list [[$box getTechLayer] getName] [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
        }
    }
    set south 0
    set west 0
    foreach site $sites {
        lassign $site layer x0 y0 x1 y1
        if {$layer ne $strap_layer} continue
        if {$y0 < 0.01} {
            incr south
        } elseif {$x0 < 3 * $strap_pitch} {
            incr west
        }
    }
    check supply_pins [expr {$south == 3 && $west == 3}] "$net has three $strap_layer pins south and three west ($south, $west)"
    set listed ""
    set inside 0
    foreach line [split $toml \n] {
        if {[string match "sources.$net = \\\[" [string trim $line]]} {
            set inside 1
        } elseif {$inside && [string trim $line] eq "\]"} {
            set inside 0
        } elseif {$inside} {
            append listed $line
        }
    }
    set matched 0
    set points [regexp -all -inline {\["TopMetal1", ([\d.]+), ([\d.]+)\]} $listed]
    foreach {- x y} $points {
        foreach site $sites {
            lassign $site layer x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr matched
                break
            }
        }
    }
    check supply_sources [expr {[llength $points] == 18 && $matched == 6}] "the six power.sources.$net points lie on its pins ($matched of [expr {[llength $points] / 3}])"
}

# scan chains: eight, balanced, off the TAP, no synchronizer stage split
set scan_masters {}
foreach {plain scan} [array get scan_cell] {
    lappend scan_masters $scan
}
# the register whose scan input a net reaches, through the buffers that repair added
proc scan_successor {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                return $inst
            }
            if {$pin eq "A" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return ""
}

set on_chain {}
set lengths {}
set split 0
set tap_registers 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set length 0
    set previous ""
    while {$net ne "NULL"} {
        set next [scan_successor $net]
        if {$next eq ""} break
        if {$previous ne ""} {
            set follower [follower $previous]
            if {$follower ne "" && $follower ne $next} {
                incr split
            }
        }
        if {[string match *u_tap* [$next getName]]} {
            incr tap_registers
        }
        dict set on_chain [$next getName] $index
        incr length
        set previous $next
        set net [[$next findITerm Q] getNet]
        if {$length > 100000} break
    }
    if {$previous ne "" && [follower $previous] ne ""} {
        incr split
    }
    lappend lengths $length
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_count
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check chain_coverage [expr {$shortest > 0 && [dict size $on_chain] == $scan_count}] "$scan_count scan registers on $scan_chain_count chains ([join $lengths { }])"
check chain_balance [expr {$shortest > 0 && $longest <= 1.1 * $shortest + 2}] "chains balanced within 10% ($shortest to $longest)"
check chain_tap [expr {$tap_registers == 0}] "no TAP register on a chain ($tap_registers)"
check chain_followers [expr {$split == 0}] "no chain splits a register from the one it alone feeds, nor ends on such a register ($split)"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
