# Flow library

source flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
set out_dir [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow"}]
set sdc_files constraints/dpc_flow.sdc
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set sdc_files [expr {$::env(FLOW_SDC) eq "none" ? {} : $::env(FLOW_SDC)}]
}
set_thread_count $thread_count

proc progress {message} {
    puts "flow: $::stage: $message"
}

proc read_kit {{corners slow}} {
    global tech_lef cell_lef macro_lefs corner_libs
    set ::session_corners $corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib $corner_libs($corners) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_stage {stage {corners slow}} {
    global out_dir
    read_kit $corners
    read_db $out_dir/$stage.odb
}

proc read_constraints {} {
    global sdc_files platform_dir
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    source $platform_dir/setRC.tcl
    set_signoff_wire_rc
}

# The platform's wire model gives Metal5 less than half the capacitance that
# sign-off's extraction finds, and its vias a tenth of the technology's
# resistance. Set the capacitance per layer from the fit in settings.tcl, the
# cut resistance from the technology, and scale capacitance by the corner's
# factor as sign-off's parasitics do.
proc set_signoff_wire_rc {} {
    global wire_capacitance wire_resistance cut_resistance corner_cap_factor signal_wire_capacitance
    set corners $::session_corners
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set factor $corner_cap_factor($corner)
        dict for {layer cap} $wire_capacitance {
            set_layer_rc {*}$scope -layer $layer -capacitance [expr {$cap * $factor * 1e-3}] \
                -resistance [dict get $wire_resistance $layer]
        }
        dict for {cut ohms} $cut_resistance {
            set_layer_rc {*}$scope -via $cut -resistance [expr {$ohms * 1e-3}]
        }
        set_wire_rc {*}$scope -signal -resistance 2.07259E-03 \
            -capacitance [expr {$signal_wire_capacitance * $factor * 1e-3}]
        # the clock nets are routed on these layers (set_route_layers)
        set_wire_rc {*}$scope -clock -layers $::clock_wire_layers
    }
}

# Repair can string long chains of rebuffer cells along a path (eight
# sg13g2_buf_1 in series, about 0.9 ns, on the worst path after the clock
# tree's repair), which legalization then spreads out. Remove every rebuffer
# cell; the caller repairs again. Returns the number removed.
proc remove_rebuffer_cells {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            lappend chained [$inst getName]
        }
    }
    # remove_buffers with no names would strip every buffer, the clock tree too
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}

proc save_stage {stage} {
    global out_dir
    write_db $out_dir/$stage.odb
    progress "wrote $out_dir/$stage.odb"
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

# Return the macro instances of a master, ordered by the index in their name.
proc macros_by_index {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            error "macro [$inst getName] has no index matching $pattern"
        }
        lappend found [list $index $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# The floorplan outline as the floorplan stage stored it on the block.
proc outline {} {
    set block [ord::get_db_block]
    set values {}
    foreach key {width height margin_x margin_y} {
        set property [odb::dbDoubleProperty_find $block dpc_$key]
        if {$property eq "NULL"} {
            error "the block has no dpc_$key property: run the floorplan stage"
        }
        lappend values [$property getValue]
    }
    return $values
}

# The ring macros as six facing pairs, lower macro first, bottom to top.
proc ring_pairs {} {
    global ring_macro
    set banks [macros_by_index $ring_macro {bank\\?\[(\d+)\\?\]}]
    set keyed {}
    foreach inst $banks {
        lappend keyed [list [[$inst getBBox] yMin] $inst]
    }
    set pairs {}
    set ordered [lsort -integer -index 0 $keyed]
    for {set index 0} {$index < [llength $ordered]} {incr index 2} {
        lappend pairs [list [lindex $ordered $index 1] [lindex $ordered [expr {$index + 1}] 1]]
    }
    return $pairs
}

# The channel between the two macros of a pair, in database units.
proc channel_box {pair} {
    lassign $pair lower upper
    set bottom [$lower getBBox]
    set top [$upper getBBox]
    return [list [$bottom xMin] [$bottom yMax] [$bottom xMax] [$top yMin]]
}

# Registers and tie cells wired to the macros of one pair and to no other
# macro or port, each with the macro pin it meets: {pair {inst pin_iterm} ...}.
proc channel_members {} {
    set pairs [ring_pairs]
    set pair_of {}
    set index 0
    foreach pair $pairs {
        foreach inst $pair {
            dict set pair_of [$inst getName] $index
        }
        incr index
    }
    set members {}
    set seen {}
    set index 0
    foreach pair $pairs {
        foreach inst $pair {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
                set owners {}
                set cells {}
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {[dict exists $pair_of [$owner getName]]} {
                        lappend owners [dict get $pair_of [$owner getName]]
                    } elseif {[regexp {^sg13g2_(dfrbp|sdfrbp|tie)} [[$owner getMaster] getName]]} {
                        lappend cells $owner
                    }
                }
                if {[llength [lsort -unique $owners]] != 1} continue
                foreach cell $cells {
                    if {[dict exists $seen [$cell getName]]} continue
                    dict set seen [$cell getName] 1
                    dict lappend members $index [list $cell $iterm]
                }
            }
        }
        incr index
    }
    return $members
}

# A register whose output feeds only the data input of one other register (a
# synchronizer stage, for one) has that register as its follower. Scan data
# pins do not count, so the answer is the same before and after stitching.
proc follower {inst} {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [$next findITerm SCE] eq "NULL"} {
        return ""
    }
    return $next
}

# Fence each buffer, inverter or delay cell whose loads all sit in one
# channel (that pair's macro pins, registers or fenced buffers) into that
# channel, so that legalization keeps it beside the pins it drives.
proc fence_channel_buffers {groups} {
    set block [ord::get_db_block]
    set owner {}
    foreach {pair group} $groups {
        foreach inst [$group getInsts] {
            dict set owner [$inst getName] $pair
        }
    }
    foreach pair [dict keys [dict create {*}$groups]] {
        foreach inst [lindex [ring_pairs] $pair] {
            dict set owner [$inst getName] $pair
        }
    }
    set fenced 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} continue
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set pairs {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [[$iterm getInst] getName]
                lappend pairs [expr {[dict exists $owner $load] ? [dict get $owner $load] : "none"}]
            }
            set pairs [lsort -unique $pairs]
            if {[llength $pairs] != 1 || $pairs eq "none"} continue
            [dict get $groups $pairs] addInst $inst
            dict set owner [$inst getName] $pairs
            incr fenced
            set changed 1
        }
    }
    return $fenced
}

# The channel fences as the placement stage made them: {pair group ...}.
proc channel_groups {} {
    set groups {}
    foreach group [[ord::get_db_block] getGroups] {
        if {[regexp {^channel_(\d+)$} [$group getName] -> pair]} {
            lappend groups $pair $group
        }
    }
    if {![llength $groups]} {
        error "the block has no channel fences: run the placement stage"
    }
    return $groups
}

# Worst slack over freshly searched paths. The timer's running worst slack
# can lag behind repair and legalization (0.14 ns of hold on one run).
proc worst_path_slack {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Setup WNS and TNS and hold WNS, at one corner if given.
proc timing_summary {{corner ""}} {
    set scene {}
    set label ""
    if {$corner ne ""} {
        set scene [list -scenes $corner]
        set label "$corner corner: "
    }
    set tns [expr {$corner eq "" ? [sta::total_negative_slack -max] : [sta::total_negative_slack -max -corner $corner]}]
    return [format "%ssetup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
        [expr {min(0.0, [worst_path_slack max {*}$scene])}] $tns [expr {min(0.0, [worst_path_slack min {*}$scene])}]]
}

# Remove the supply via stacks whose Metal5 pad touches a Metal5 strap of the
# other supply net. pdngen builds the rail via stacks and the Metal5 spread
# straps in separate grids, and left one VSS stack under a VDD strap (a short
# that sign-off's routing check found at 826.08, 389.50 um). A stack is every
# via of the net at the same x range whose cuts overlap the pad's y range.
proc remove_shorted_via_stacks {} {
    global spread_layer
    set block [ord::get_db_block]
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $spread_layer} {
                    # filed by 10 um of y, so that a via meets only the straps near it
                    for {set bin [expr {[$box yMin] / 10000}]} {$bin <= [$box yMax] / 10000} {incr bin} {
                        dict lappend straps $net,$bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    set removed 0
    foreach net {VDD VSS} other {VSS VDD} {
        set doomed {}
        foreach swire [[$block findNet $net] getSWires] {
            set pads {}
            set vias {}
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lappend vias $box
                }
            }
            foreach box $vias {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getTopLayer] getName] ne $spread_layer && [[$via getBottomLayer] getName] ne $spread_layer} continue
                # the via's own Metal5 shape, placed at the via's origin
                lassign [$box getViaXY] vx vy
                set hit 0
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $spread_layer} continue
                    set px0 [expr {$vx + [$shape xMin]}]
                    set py0 [expr {$vy + [$shape yMin]}]
                    set px1 [expr {$vx + [$shape xMax]}]
                    set py1 [expr {$vy + [$shape yMax]}]
                    for {set bin [expr {$py0 / 10000}]} {$bin <= $py1 / 10000} {incr bin} {
                        if {![dict exists $straps $other,$bin]} continue
                        foreach strap [dict get $straps $other,$bin] {
                            lassign $strap x0 y0 x1 y1
                            if {$px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
                if {!$hit} continue
                for {set bin [expr {[$box xMin] / 10000}]} {$bin <= [$box xMax] / 10000} {incr bin} {
                    dict lappend pads $bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            # every via of the net that overlaps a touching pad belongs to its stack
            foreach box $vias {
                set found 0
                for {set bin [expr {[$box xMin] / 10000}]} {$bin <= [$box xMax] / 10000 && !$found} {incr bin} {
                    if {![dict exists $pads $bin]} continue
                    foreach pad [dict get $pads $bin] {
                        lassign $pad x0 y0 x1 y1
                        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                            set found 1
                            break
                        }
                    }
                }
                if {$found} {
                    dict set doomed $box 1
                }
            }
        }
        foreach box [dict keys $doomed] {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    return $removed
}

# signal and clock routing layers, and the global router's derated capacity
proc set_route_layers {} {
    global min_signal_layer max_signal_layer clock_wire_layers route_adjustment
    set_routing_layers -signal $min_signal_layer-$max_signal_layer \
        -clock [lindex $clock_wire_layers 0]-[lindex $clock_wire_layers end]
    foreach layer [array names route_adjustment] {
        set_global_routing_layer_adjustment $layer $route_adjustment($layer)
    }
}

# Take every spacer cell (decap and fill, CORE SPACER in the LEF) out of the
# rows before a legalization, since the legalizer counts them as cells and
# the decaps leave it no free site. Returns what put_back_spacers needs.
proc take_out_spacers {} {
    set spacers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} continue
        lappend spacers [list [$inst getName] [$master getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
    return $spacers
}

# Put each spacer back where it stood unless a cell now overlaps it, and
# connect them to the supplies. Only put back, never move: a spacer in a new
# place could short the Metal1 of the routed wires. Returns the number of
# spacers left out, by master.
proc put_back_spacers {spacers} {
    set block [ord::get_db_block]
    # cell extents filed by row and by 20 um of x
    set bin_width [um 20]
    set taken {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= ([$box xMax] - 1) / $bin_width} {incr bin} {
            dict lappend taken [$box yMin],$bin [list [$box xMin] [$box xMax] [$box yMax]]
        }
    }
    set left_out {}
    foreach spacer $spacers {
        lassign $spacer name master_name x y orient status
        set master [[ord::get_db] findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set free 1
        for {set bin [expr {$x / $bin_width}]} {$bin <= ($x1 - 1) / $bin_width && $free} {incr bin} {
            if {![dict exists $taken $y,$bin]} continue
            foreach extent [dict get $taken $y,$bin] {
                lassign $extent cell_x0 cell_x1
                if {$cell_x0 < $x1 && $cell_x1 > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            dict incr left_out $master_name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} {
            error "could not put back spacer $name ($master_name)"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    global_connect
    return $left_out
}

# Detailed route, then repair the antennas that it breaks (90 nets on Metal4 in
# the first routed layout, sign-off's antenna check) and route the diodes in
# the same session. Writes NAME_drc.rpt and NAME_antennas.rpt.
proc detailed_route_with_antennas {name} {
    global out_dir route_end_iteration antenna_diode antenna_iterations antenna_ratio_margin
    detailed_route -droute_end_iter $route_end_iteration -output_drc $out_dir/${name}_drc.rpt -verbose 1
    # Diodes and a new detailed route, until no antenna violation is left or
    # after three rounds: one round left 7 nets after the ECO's route on the
    # development layout.
    # Each round repairs within a margin of the rule as well, since sign-off
    # read one net at a ratio of 210.4 against 200 that the router's own check
    # passed after three rounds in the clean build.
    for {set round 1} {$round <= 3} {incr round} {
        set broken [check_antennas]
        # the diodes need free sites beside their gates
        set spacers [take_out_spacers]
        set cells [llength [[ord::get_db_block] getInsts]]
        repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
        set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}]
        set left_out [put_back_spacers $spacers]
        progress "antenna round $round: $broken nets over the rule, $added diodes added within a margin of $antenna_ratio_margin%"
        progress "antenna round $round: put back [expr {[llength $spacers] - [tcl::mathop::+ 0 {*}[dict values $left_out]]}] of [llength $spacers] spacer cells, left out under the diodes: [expr {[dict size $left_out] ? $left_out : "none"}]"
        if {$added == 0} break
        check_placement -verbose
        global_connect
        detailed_route -droute_end_iter $route_end_iteration -output_drc $out_dir/${name}_drc.rpt -verbose 1
    }
    set broken [check_antennas -report_file $out_dir/${name}_antennas.rpt]
    progress "$broken nets break an antenna rule after the detailed route"
    set violations 0
    if {[file exists $out_dir/${name}_drc.rpt]} {
        set channel [open $out_dir/${name}_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    progress "$violations routing violations left"
}
