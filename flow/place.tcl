# Placement

set stage place
source flow/lib.tcl
open_stage grid
set block [ord::get_db_block]
set timed [expr {[llength $sdc_files] > 0}]
if {$timed} {
    read_constraints
}
set_dont_use $place_dont_use

# Pack the registers and tie cells of each channel into the rows beside the
# macro pin they meet and fix them. While the placer runs, the channel keeps
# rows under these cells alone, so that no other logic is drawn into it.
set pairs [ring_pairs]
set member_count 0
set member_masters {}
set used {}
set channel_rows {}
set temporary_rows {}
dict for {pair members} [channel_members] {
    lassign [channel_box [lindex $pairs $pair]] x0 y0 x1 y1
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]

    # each macro gets the half of the rows on its own side, nearest row first
    set half [expr {[llength $rows] / 2}]
    foreach side {lower upper} {
        set wanted {}
        foreach member $members {
            lassign $member inst iterm
            set macro_box [[$iterm getInst] getBBox]
            set below [expr {[$macro_box yMax] <= $y0}]
            if {($side eq "lower") != $below} continue
            lassign [$iterm getAvgXY] ok x y
            lappend wanted [list $x $inst]
        }
        set order [expr {$side eq "lower" ? [lrange $rows 0 [expr {$half - 1}]] : [lreverse [lrange $rows $half end]]}]
        array unset cursor
        foreach entry $order {
            set cursor([[lindex $entry 1] getName]) [[[lindex $entry 1] getBBox] xMin]
        }

        # put each register where it lands nearest its pin, counting a row as two row heights of wire
        foreach entry [lsort -integer -index 0 $wanted] {
            lassign $entry x inst
            set width [[$inst getMaster] getWidth]
            set best ""
            set depth 0
            foreach row_entry $order {
                set row [lindex $row_entry 1]
                set box [$row getBBox]
                set site [[$row getSite] getWidth]
                set left [expr {max($cursor([$row getName]), min($x - $width / 2, $x1 - $width - $site))}]
                set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
                if {$left + $width <= min([$box xMax], $x1)} {
                    set cost [expr {abs($left + $width / 2 - $x) + 2 * $depth * [$box dy]}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $left]
                    }
                }
                incr depth
            }
            if {$best eq ""} {
                error "channel $pair has no room left for [$inst getName]"
            }
            lassign $best cost row left
            $inst setOrient [$row getOrient]
            $inst setLocation $left [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            dict set member_masters [$inst getName] [[$inst getMaster] getName]
            set cursor([$row getName]) [expr {$left + $width}]
            dict lappend used [$row getName] [list $left [expr {$left + $width}]]
            incr member_count
        }
    }

    # Rebuild each channel row as pieces under its cells alone, so that no
    # other cell is legalized into the gaps, and keep its part east of the column.
    foreach entry $rows {
        set row [lindex $entry 1]
        set name [$row getName]
        set box [$row getBBox]
        set site [$row getSite]
        set site_width [$site getWidth]
        set orient [$row getOrient]
        lappend channel_rows [list $name $site [$box xMin] [$box yMin] $orient \
            [expr {([$box xMax] - [$box xMin]) / $site_width}] $site_width]
        odb::dbRow_destroy $row
        if {[dict exists $used $name]} {
            set pieces {}
            foreach span [lsort -integer -index 0 [dict get $used $name]] {
                lassign $span left right
                if {[llength $pieces] && [lindex $pieces end 1] == $left} {
                    lset pieces end 1 $right
                } else {
                    lappend pieces $span
                }
            }
            set piece 0
            foreach span $pieces {
                lassign $span left right
                odb::dbRow_create $block ${name}_$piece $site $left [$box yMin] $orient HORIZONTAL \
                    [expr {($right - $left) / $site_width}] $site_width
                dict set temporary_rows ${name}_$piece 1
                incr piece
            }
        }
        set east [expr {[$box xMin] + (($x1 + [um 2.0] - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set count [expr {([$box xMax] - $east) / $site_width}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_east $site $east [$box yMin] $orient HORIZONTAL $count $site_width
            dict set temporary_rows ${name}_east 1
        }
    }
}
progress "packed $member_count registers and tie cells into the channels"

# Give back the packed registers the size they were packed at. Each row piece
# in a channel holds its cell's width alone, so an upsized register there
# overlaps its neighbour and legalization cannot move either.
proc keep_channel_masters {} {
    global member_masters
    set block [ord::get_db_block]
    set restored 0
    dict for {name master_name} $member_masters {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master_name} {
            $inst swapMaster [[ord::get_db] findMaster $master_name]
            incr restored
        }
    }
    return $restored
}

# Spread the cells. The placer's own routability model counts the ring column
# as overflowed throughout, so it is left off and global routing judges instead.
set place_args [list -density $place_density]
if {$timed} {
    lappend place_args -timing_driven
}
global_placement {*}$place_args

# stitch the scan chains by placement
source flow/scan_chains.tcl

# Give each pair its own buffer on the buses shared by the ring (write data,
# BIST address and controls). A net with pins in several channels is otherwise
# routed straight over the macros between them, where no vertical track is
# free (the first global route overflowed there). Each buffer stands just
# east of its channel's mouth, inside the channel's fence, so that the net
# feeding the six buffers of a bus runs along the column's east edge; buffers
# at the mean x of their pins lined up across the pairs, and the feed nets
# were routed over the macros between them (1,103 of 1,170 overflow in the
# 5-iteration probe, against 131 at the mouth). The output net is kept from
# repair, which would otherwise remove the buffer again. The macro clock pins
# are left to the clock tree.
set pair_buffer_cell sg13g2_buf_4
set pair_of {}
set index 0
foreach pair $pairs {
    foreach inst $pair {
        dict set pair_of [$inst getName] $index
    }
    incr index
}
set shared_nets 0
set pair_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $pair_of $name] && [$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] ok x y
            dict lappend loads [dict get $pair_of $name] [list [get_pins "$name/[[$iterm getMTerm] getName]"] $x]
        }
    }
    if {[dict size $loads] < 2} continue
    incr shared_nets
    set net_name [$net getName]
    dict for {pair entries} $loads {
        set pins {}
        set sum 0
        foreach entry $entries {
            lassign $entry pin x
            lappend pins $pin
            set sum [expr {$sum + $x}]
        }
        lassign [channel_box [lindex $pairs $pair]] x0 y0 x1 y1
        if {$pair_buffer_site eq "mouth"} {
            set location [list [expr {[dbu $x1] + $pair_buffer_mouth_offset}] [dbu [expr {($y0 + $y1) / 2}]]]
        } else {
            set location [list [dbu [expr {$sum / [llength $pins]}]] [dbu [expr {($y0 + $y1) / 2}]]]
        }
        insert_buffer -buffer_cell $pair_buffer_cell -net [get_nets $net_name] -load_pins $pins \
            -location $location -buffer_name pair${pair}_buffer
        incr pair_buffers
    }
}
set created 0
foreach inst [$block getInsts] {
    if {[string match pair*_buffer* [$inst getName]]} {
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
        incr created
    }
}
if {$created != $pair_buffers} {
    error "inserted $created of $pair_buffers pair buffers"
}
progress "split $shared_nets nets shared by the ring pairs with $pair_buffers buffers"

# Give the channels their full rows back, fenced so that only their own
# registers and the buffers that repair puts beside the macro pins use them.
set stale {}
foreach row [$block getRows] {
    if {[dict exists $temporary_rows [$row getName]]} {
        lappend stale $row
    }
}
foreach row $stale {
    odb::dbRow_destroy $row
}
foreach entry $channel_rows {
    lassign $entry name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
}
set groups {}
dict for {pair members} [channel_members] {
    set region [odb::dbRegion_create $block channel_$pair]
    $region setRegionType EXCLUSIVE
    lassign [channel_box [lindex $pairs $pair]] x0 y0 x1 y1
    odb::dbBox_create $region [[$block getCoreArea] xMin] $y0 [expr {$x1 + [um $channel_mouth_extension]}] $y1
    set group [odb::dbGroup_create $region channel_$pair]
    foreach member $members {
        $group addInst [lindex $member 0]
    }
    lappend groups $pair $group
}

progress "fenced [fence_channel_buffers $groups] of the placer's buffers into the channels"
detailed_placement -max_displacement {1500 1500}

# buffer the ports, then repair slew, capacitance and fanout on the legal placement
if {$timed} {
    estimate_parasitics -placement
    buffer_ports
    repair_design
    progress "fenced [fence_channel_buffers $groups] repair buffers into the channels"
    progress "restored [keep_channel_masters] channel registers to their packed size"
    detailed_placement -max_displacement {1500 1500}

    # repair setup, then fence and legalize the new buffers
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    progress "fenced [fence_channel_buffers $groups] timing repair buffers into the channels"
    progress "restored [keep_channel_masters] channel registers to their packed size"
    detailed_placement -max_displacement {1500 1500}

    # rebuffer chains cost 0.8 ns on one run: remove them and repair once
    # more on the legal placement
    progress "removed [remove_rebuffer_cells] rebuffer cells"
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
    progress "fenced [fence_channel_buffers $groups] timing repair buffers into the channels"
    progress "restored [keep_channel_masters] channel registers to their packed size"
    detailed_placement -max_displacement {1500 1500}
}

# check that repair kept the pair buffers, then the legal placement
set kept 0
foreach inst [$block getInsts] {
    if {[string match pair*_buffer* [$inst getName]]} {
        incr kept
    }
}
if {$kept != $pair_buffers} {
    error "repair left $kept of $pair_buffers pair buffers"
}
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# report placed timing at the slow corner
if {$timed} {
    estimate_parasitics -placement
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators

    # print the worst setup and hold paths in full
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
    progress "[timing_summary] (slow corner, ideal clocks)"
}
report_design_area

save_stage place
