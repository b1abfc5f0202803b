# Scan stitching

# Sourced by the placement stage after global placement. The chains follow a
# serpentine through the placed registers and are cut into equal lengths.
set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan} [array get scan_cell] {
    lappend scan_masters $scan
}

# registers on the chains: every scan cell, whose enable placement may have buffered by now
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend registers $inst
    }
}
if {![llength $registers]} {
    error "no scan register to stitch"
}

# Group registers into runs of followers and keep each run together on its
# chain, so that the chain adds no load between such stages and never ends on
# the first of them.
array unset successor
array unset has_predecessor
foreach inst $registers {
    set next [follower $inst]
    if {$next ne ""} {
        set successor([$inst getName]) $next
        set has_predecessor([$next getName]) 1
    }
}
set groups {}
set grouped 0
foreach inst $registers {
    if {[info exists has_predecessor([$inst getName])]} continue
    set group [list $inst]
    while {[info exists successor([[lindex $group end] getName])]} {
        lappend group $successor([[lindex $group end] getName])
    }
    lappend groups $group
    incr grouped [llength $group]
}
if {$grouped != [llength $registers]} {
    error "[expr {[llength $registers] - $grouped}] registers sit on a loop of followers"
}

# order the groups along a serpentine of horizontal bands
set band [um 40.0]
set keyed {}
foreach group $groups {
    lassign [[lindex $group 0] getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $group]
}
set sorted {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
}

# cut into chains of equal length, only between groups
set total [llength $registers]
set target [expr {double($total) / $scan_chain_count}]
set chains {}
set chain {}
set count 0
foreach group $sorted {
    if {[llength $chains] < $scan_chain_count - 1 && [llength $chain] > 0
            && $count + [llength $group] / 2.0 > $target * ([llength $chains] + 1)} {
        lappend chains $chain
        set chain {}
    }
    lappend chain {*}$group
    incr count [llength $group]
}
lappend chains $chain

# stitch each chain from scan_in[i] to scan_out[i]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $out_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $net
        }
    }

    # drive the scan output through a buffer of its own, in place of the tie
    set out_net [$port_out getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                error "scan_out\[$index\] is driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    progress "chain $index: [llength $chain] registers"
    incr index
}
close $report
progress "stitched $total registers in [llength $chains] chains, [llength $groups] groups"
