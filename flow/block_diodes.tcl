# Antenna diodes at the SRAM macros' edges
#
# OpenROAD's antenna check reads a macro's pins from its LEF but not the
# metal and gates inside the macro, and a driver or diode protects a gate only
# from the metal layer on which the route joins it. A net into a macro pin
# (Metal2) can so break the kit's antenna rule in the GDS while check_antennas
# passes it, and so can a net from a macro output whose driver the route joins
# only on a higher metal. Each macro input therefore gets an antenna diode
# beside its pin, and each gate that a macro output drives gets one beside
# that gate. The diodes stand in addition to those of repair_antennas.
#
# Nets driven by a tie cell get no diode: repair_tie_fanout puts each tie cell
# within 1 um of its one load, so the tie cell's own diffusion is the diode.

# The largest distance (um, Manhattan, from the pin's shapes to the diode's
# centre) at which a diode counts as beside its pin. The rows along a macro's
# pin edge hold its channel registers, and the legalizer stacks the diodes of
# dense pin rows up to four rows deep (trial on the clock tree stage's
# database: 3,141 pins, 3,128 of them within 25 um after legalization).
set block_diode_reach 25.0

proc block_diode_is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc block_diode_is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# pin position in database units, or the cell's centre where the pin has no shape
proc block_diode_pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# the pin's shapes' bounding box {x0 y0 x1 y1} in database units
proc block_diode_pin_box {iterm} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Manhattan distance from a point to a box (zero inside it)
proc block_diode_distance {box x y} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# The pins that need a diode beside them: every connected input of a macro
# whose net has a driver other than a tie cell, and every standard-cell input
# that a macro output drives. Returns a list of {net iterm kind}.
proc block_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isInputSignal]} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [block_diode_is_tie [$other getInst]]} {
                        set tied 1
                    }
                }
                if {!$tied} {
                    lappend targets [list $net $iterm input]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    set sink [$other getInst]
                    if {![$other isInputSignal] || [[$sink getMaster] isBlock] || [block_diode_is_diode $sink]} continue
                    lappend targets [list $net $other gate]
                }
            }
        }
    }
    return $targets
}

# a free instance name with the given prefix
proc block_diode_name {block prefix index_var} {
    upvar $index_var index
    while {[$block findInst ${prefix}$index] ne "NULL"} {
        incr index
    }
    return ${prefix}$index
}

# The diodes on NET, as a list of {inst x y} with the cell's centre
proc block_diode_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[block_diode_is_diode $inst]} {
            set box [$inst getBBox]
            lappend diodes [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $diodes
}

# Match each pin of PINS ({iterm kind}, all on NET) to the nearest diode of
# the net within REACH (database units) that serves no other pin. Returns the
# pins left without one, each as {iterm kind distance}, with the distance to
# the nearest diode of the net whatever it serves (-1 where it has none).
proc block_diode_match {net pins reach} {
    set diodes [block_diode_diodes $net]
    set free $diodes
    set unmatched {}
    foreach pin $pins {
        lassign $pin iterm kind
        set box [block_diode_pin_box $iterm]
        set best -1
        set best_distance $reach
        for {set i 0} {$i < [llength $free]} {incr i} {
            lassign [lindex $free $i] inst dx dy
            set distance [block_diode_distance $box $dx $dy]
            if {$distance <= $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        if {$best >= 0} {
            set free [lreplace $free $best $best]
            continue
        }
        set nearest -1
        foreach diode $diodes {
            lassign $diode inst dx dy
            set distance [block_diode_distance $box $dx $dy]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend unmatched [list $iterm $kind $nearest]
    }
    return $unmatched
}

# the target pins grouped by net name
proc block_diode_targets_by_net {} {
    set by_net {}
    foreach target [block_diode_targets] {
        lassign $target net iterm kind
        dict lappend by_net [$net getName] [list $iterm $kind]
    }
    return $by_net
}

# Give each target pin a diode within the reach, reusing a diode that already
# stands on its net within the reach and serves no other target pin. A new
# diode starts on the pin (2 um outside the macro for a macro pin) and is left
# PLACED for the next legalization. Returns a dict of counts: targets, present
# and added.
proc place_block_diodes {diode} {
    global block_diode_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    if {$master eq "NULL"} {
        error "no diode cell $diode"
    }
    set diode_pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set diode_pin [$mterm getName]
        }
    }
    set reach [um $block_diode_reach]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]

    set counts [dict create targets 0 present 0 added 0]
    set index 0
    dict for {net_name pins} [block_diode_targets_by_net] {
        set net [$block findNet $net_name]
        set unmatched [block_diode_match $net $pins $reach]
        dict incr counts targets [llength $pins]
        dict incr counts present [expr {[llength $pins] - [llength $unmatched]}]
        foreach pin $unmatched {
            lassign $pin iterm kind
            lassign [block_diode_pin_xy $iterm] x y
            if {$kind eq "input"} {
                # move the start point out of the macro, across its nearest edge
                set box [[$iterm getInst] getBBox]
                set margin [expr {[um 2.0] + $half_height}]
                set gaps [list \
                    [expr {$x - [$box xMin]}] west \
                    [expr {[$box xMax] - $x}] east \
                    [expr {$y - [$box yMin]}] south \
                    [expr {[$box yMax] - $y}] north]
                set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
                switch $side {
                    west  { set x [expr {[$box xMin] - $margin}] }
                    east  { set x [expr {[$box xMax] + $margin}] }
                    south { set y [expr {[$box yMin] - $margin}] }
                    north { set y [expr {[$box yMax] + $margin}] }
                }
            }
            set name [block_diode_name $block block_diode_ index]
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} {
                error "could not create diode $name"
            }
            $inst setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
            $inst setPlacementStatus PLACED
            # a dont_touch net (the ring pair buffers' outputs before the
            # tree's hold repair) takes its diode all the same
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$inst findITerm $diode_pin] connect $net
            $net setDoNotTouch $held
            dict incr counts added
        }
    }
    return $counts
}

# After legalization: the target pins without a diode of their own within the
# reach, as a dict: targets, misses, worst (the largest distance from such a
# pin to the nearest diode on its net, um; -1 for a net with none), and the
# first few misses by pin name.
proc block_diode_misses {} {
    global block_diode_reach
    set block [ord::get_db_block]
    set per_um [$block getDbUnitsPerMicron]
    set result [dict create targets 0 misses 0 worst 0.0 pins {}]
    dict for {net_name pins} [block_diode_targets_by_net] {
        dict incr result targets [llength $pins]
        foreach miss [block_diode_match [$block findNet $net_name] $pins [um $block_diode_reach]] {
            lassign $miss iterm kind distance
            dict incr result misses
            set distance [expr {$distance < 0 ? -1.0 : $distance / double($per_um)}]
            if {$distance < 0 || ([dict get $result worst] >= 0 && $distance > [dict get $result worst])} {
                dict set result worst $distance
            }
            if {[llength [dict get $result pins]] < 10} {
                dict lappend result pins [format "%s/%s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
            }
        }
    }
    return $result
}
