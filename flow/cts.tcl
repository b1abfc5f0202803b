# Clock tree

set stage cts
source flow/lib.tcl
open_stage place $repair_corners
set block [ord::get_db_block]
read_constraints
set_dont_use $place_dont_use
set groups [channel_groups]

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

# the net a cell drives, or NULL for a dummy load
proc output_net {inst} {
    set output [$inst getFirstOutput]
    return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}

proc sink_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] || [get_property [sta_pin $iterm] is_register_clock]}]
}

# Register and macro clock pins at or below a net, through buffers, inverters and gates.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[sink_pin $iterm]} {
                lappend sinks [sta_pin $iterm]
            } else {
                lappend nets [output_net [$iterm getInst]]
            }
        }
    }
    return $sinks
}

# Late arrival of a clock's rising edge at a pin, whatever transition it makes there.
proc clock_arrival {pin} {
    set times {}
    foreach transition {rise fall} {
        set value [get_property $pin arrival_max_$transition]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend times $value
        }
    }
    if {![llength $times]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::min {*}$times]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Split {x y pin} items into groups of at most size by halving the longer
# side of their box, at a multiple of size so that the groups come out full.
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set cut [expr {((([llength $items] + $size - 1) / $size + 1) / 2) * $size}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [split_groups [lrange $sorted $cut end] $size]]
}

# Drive a net's loads through one buffer for each group of at most size
# loads, placed at the group's center, and return the number of buffers.
proc buffer_groups {net master size prefix} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend items [list $x $y [sta_pin $iterm]]
        }
    }
    set groups [split_groups $items $size]
    foreach group $groups {
        set x [expr {round(double([::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]) / [llength $group])}]
        set y [expr {round(double([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group])}]
        insert_buffer -buffer_cell $master -load_pins [lmap item $group {lindex $item 2}] \
            -location [list [dbu $x] [dbu $y]] -buffer_name $prefix
    }
    return [llength $groups]
}

# Buffer a net at a list of points in turn, each new buffer driving every
# load that the net had, and return the last net.
proc buffer_along {net points master prefix} {
    foreach point $points {
        set loads [input_pins $net]
        insert_buffer -buffer_cell $master -load_pins $loads -location $point -buffer_name $prefix
        set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    }
    return $net
}

# Delay each job's chain pins by buffers until the mean late arrival at its
# measured pins reaches its target, a script evaluated every round. A job is
# {name chain measured target location}, and jobs with one target script
# share its value in a round. The first round adds most of the
# buffers that the gap needs at a guessed delay, later rounds the rest at the
# delay that the job's buffers gave.
proc balance {jobs master {guess 0.12}} {
    set open $jobs
    set last {}
    set step {}
    set added {}
    set results {}
    for {set round 0} {[llength $open]} {incr round} {
        if {$round > 8} {
            error "clock balancing did not converge: [llength $open] jobs left"
        }
        estimate_parasitics -placement
        set next {}
        set goals {}
        foreach job $open {
            lassign $job name chain measured target location
            set now [mean_arrival $measured]
            if {![dict exists $goals $target]} {
                dict set goals $target [uplevel #0 $target]
            }
            set goal [dict get $goals $target]
            if {[dict exists $last $name]} {
                lassign [dict get $last $name] before count
                if {$now > $before} {
                    dict set step $name [expr {($now - $before) / $count}]
                }
            }
            if {[dict exists $step $name]} {
                set count [expr {int(floor(($goal - $now) / [dict get $step $name] + 0.5))}]
            } else {
                set count [expr {int(floor(0.7 * ($goal - $now) / $guess + 0.5))}]
            }
            if {$count > 0} {
                for {set index 0} {$index < $count} {incr index} {
                    insert_buffer -buffer_cell $master -load_pins $chain -location $location -buffer_name ${name}_delay
                }
                dict set last $name [list $now $count]
                dict incr added $name $count
                lappend next $job
            } else {
                lappend results [list [expr {$now - $goal}] $name [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]]
            }
        }
        set open $next
    }
    set total [::tcl::mathop::+ 0 {*}[lmap result $results {lindex $result 2}]]
    set misses [lsort -real [lmap result $results {lindex $result 0}]]
    progress [format "balanced %d branches with %d buffers, within %.3f to %+.3f ns of their targets" \
        [llength $results] $total [lindex $misses 0] [lindex $misses end]]
    foreach result $results {
        if {[llength $results] <= 3} {
            progress [format "  %s: %d buffers, %+.3f ns" [lindex $result 1] [lindex $result 2] [lindex $result 0]]
        }
    }
}

# Place both clock muxes at the inner corner beside the clk_core pin, where
# the clk_core tree starts.
proc port_load {port} {
    return [[lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0] getInst]
}
set core_mux [port_load clk_core]
set lite_mux [port_load clk_axil]
set core_clock [output_net $core_mux]
set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {[$box yMin] - [um 8.0]}]
$core_mux setLocation [expr {$root_x - [um 4.0]}] $root_y
$lite_mux setLocation [expr {$root_x - [um 24.0]}] $root_y
progress "clock muxes at ([dbu $root_x], [dbu $root_y]) um"

# Give every macro a subtree root buffer for its clock pins and its capture
# gate. The pins leave the clock net while the trees are built, and join the
# root again behind buffers that match the gate's branch.
set pair_of {}
set index 0
foreach pair [ring_pairs] {
    foreach inst $pair {
        dict set pair_of [$inst getName] $index
    }
    incr index
}
set subtrees {}
set ring_roots {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq $core_clock} {
            lappend pins $iterm
        }
    }
    set pin_x [expr {round([::tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 1}]] / [llength $pins])}]
    set pin_y [expr {round([::tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 2}]] / [llength $pins])}]

    # find the gate that clocks the registers taking the macro's read data
    set gate ""
    foreach iterm [$macro getITerms] {
        if {$gate ne "" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set driver [[[[[$load getInst] findITerm CLK] getNet] getFirstOutput] getInst]
            if {[get_property [get_cells [$driver getName]] is_clock_gate]} {
                set gate $driver
                break
            }
        }
    }
    if {$gate eq ""} {
        error "no capture clock gate found for [$macro getName]"
    }

    # a ring macro's gate goes into its channel, beside the clock pins
    if {[dict exists $pair_of [$macro getName]]} {
        set box [$macro getBBox]
        set inward [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
        $gate setLocation $pin_x [expr {$pin_y + $inward * [um $clock_gate_offset]}]
        [dict get $groups [dict get $pair_of [$macro getName]]] addInst $gate
    }
    lassign [$gate getLocation] gate_x gate_y
    set name [regsub {_u_capture_gate_u_gate$} [regsub -all {[^A-Za-z0-9]+} [$gate getName] _] {}]_clock_root
    set root [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_subtree_buffer \
        -load_pins [sta_pin [$gate findITerm CLK]] -location [list [dbu [expr {$gate_x + [um 6.0]}]] [dbu $gate_y]] \
        -buffer_name $name]]
    foreach iterm $pins {
        $iterm disconnect
    }
    if {[dict exists $pair_of [$macro getName]]} {
        dict lappend ring_roots [dict get $pair_of [$macro getName]] $root
    }
    lappend subtrees [list $pins $gate $root [list [dbu $pin_x] [dbu $pin_y]]]
}
progress "[llength $subtrees] macro subtree roots inserted"

# Move each clock gate on the core clock to the center of its registers. The
# placer puts a gate by its enable logic, and a gate at one end of its
# registers drives its subtree across their whole spread: the pixel input's
# line-table gates sat 380 um south of their 101 registers' center, which
# spread over 1,100 um, and their subtrees arrived 0.63 ns after the core
# registers' mean, so the whole core tree was delayed to them. A gate moves to
# the register nearest that center, where legalization finds it a site. The
# macros' capture gates keep their places beside the macros.
set gate_moves {}
set capture_gates [lmap subtree $subtrees {[lindex $subtree 1] getName}]
foreach iterm [$core_clock getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [$gate getName] in $capture_gates || [$gate getGroup] ne "NULL"
            || ![get_property [get_cells [$gate getName]] is_clock_gate]} continue
    set registers {}
    foreach load [[output_net $gate] getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend registers [$load getInst]
        }
    }
    if {![llength $registers]} continue
    set xs [lmap register $registers {lindex [$register getLocation] 0}]
    set ys [lmap register $registers {lindex [$register getLocation] 1}]
    set center_x [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set center_y [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [$gate getLocation] gate_x gate_y
    set offset [expr {abs($gate_x - $center_x) + abs($gate_y - $center_y)}]
    if {$offset < [um $clock_gate_move]} continue
    set nearest ""
    foreach register $registers {
        if {[$register getGroup] ne "NULL"} continue
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
        }
    }
    if {$nearest eq ""} continue
    $gate setLocation [lindex $nearest 1] [lindex $nearest 2]
    lappend gate_moves [dbu [expr {round($offset)}]]
}
if {[llength $gate_moves]} {
    progress [format "moved %d clock gates to their registers' centers, by %.0f um at most" \
        [llength $gate_moves] [tcl::mathfunc::max {*}$gate_moves]]
} else {
    progress "moved no clock gates"
}

# Give the net behind each clock gate, and behind any other cell that passes
# a clock on, a tree of its own: leaf buffers for groups of at most 8 sinks, a
# level of branch buffers where there are more than 8 leaves, and one branch
# buffer beside the cell. The tree builder is not given these nets.
set gated 0
foreach net [list $core_clock [output_net $lite_mux] [[$block findBTerm clk_test] getNet]] {
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || $cell in [list $core_mux $lite_mux] || [sink_pin $iterm]} continue
        foreach subtree $subtrees {
            if {[[lindex $subtree 2] getName] eq [$cell getName]} {
                set cell [lindex $subtree 1]
            }
        }
        set output [output_net $cell]
        if {$output eq "NULL" || [llength [input_pins $output]] <= $clock_cluster_size} continue
        set prefix [regsub -all {[^A-Za-z0-9]+} [$cell getName] _]
        if {[buffer_groups $output $clock_leaf_buffer $clock_cluster_size ${prefix}_leaf] > $clock_cluster_size} {
            buffer_groups $output $clock_branch_buffer $clock_cluster_size ${prefix}_branch
        }
        lassign [$cell getLocation] x y
        insert_buffer -buffer_cell $clock_branch_buffer -load_pins [input_pins $output] \
            -location [list [dbu [expr {$x + [um 4.0]}]] [dbu $y]] -buffer_name ${prefix}_drive
        incr gated
    }
}
progress "built $gated gated subtrees"

# The ring subtrees get a trunk of their own after the trees are built, and
# the muxes' clk_test inputs join the corridor then, so that the TAP's tree
# is built alone.
dict for {pair roots} $ring_roots {
    foreach root $roots {
        [$root findITerm A] disconnect
    }
}
set test_inputs [list [$core_mux findITerm A1] [$lite_mux findITerm A1]]
foreach iterm $test_inputs {
    $iterm disconnect
}

# Build the trees of the core, the lite and the TAP registers. The tree
# builder moves a clock net's driver to its sinks' center, so the muxes are
# held at the root meanwhile.
$core_mux setPlacementStatus FIRM
$lite_mux setPlacementStatus FIRM
# Build the trees without dummy loads, which drew 2.9 mW of the power virus in
# release 1.0 and drive nothing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_sink_buffer \
    -dont_use_dummy_load \
    -clk_nets [list [$core_clock getName] [[output_net $lite_mux] getName] clk_test] \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_cluster_size -macro_clustering_max_diameter $clock_macro_diameter \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets
$core_mux setPlacementStatus PLACED
$lite_mux setPlacementStatus PLACED

# Split every tree net with more than 8 loads, which the tree builder can
# leave at the top of a small tree.
set nets [list $core_clock [output_net $lite_mux] [[$block findBTerm clk_test] getNet]]
set split 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {[llength [input_pins $net]] > $clock_cluster_size} {
        buffer_groups $net $clock_branch_buffer $clock_cluster_size [regsub -all {[^A-Za-z0-9]+} [$net getName] _]_split
        lappend nets $net
        incr split
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![sink_pin $iterm]} {
            lappend nets [output_net [$iterm getInst]]
        }
    }
}
progress "split $split tree nets to a fanout of $clock_cluster_size"

# Synthesis clocks the TAP's falling-edge registers through an inverter of its
# own, which the tree builder leaves as it is: on the development layout an
# inv_1 drove six registers 70 um apart with 165.7 ps of slew at the typical
# corner, against the clock slew limit of 150 ps. Size such inverters up.
set strong_inverter [[ord::get_db] findMaster sg13g2_inv_4]
set sized 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni {sg13g2_inv_1 sg13g2_inv_2}} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [sink_pin $iterm]} {
            $inst swapMaster $strong_inverter
            incr sized
            break
        }
    }
}
progress "sized $sized clock-path inverters to sg13g2_inv_4"

# Drive each mux's tree from one strong buffer beside it, since the mux is weak.
foreach mux [list $core_mux $lite_mux] {
    lassign [$mux getLocation] x y
    set core_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_root_buffer \
        -load_pins [input_pins [output_net $mux]] -location [list [dbu [expr {$x + [um 10.0]}]] [dbu $y]] \
        -buffer_name [regsub -all {[^A-Za-z0-9]+} [$mux getName] _]_root]]
    if {$mux eq $core_mux} {
        set core_tree [output_net $core_root]
        set core_root_inst $core_root
    }
}
set core_root $core_root_inst

# Feed the ring subtrees from their trunk along the column's east edge: one
# buffer at the corridor, one for the pairs on each side of it, and one at
# the mouth of each channel for its two subtrees.
set pairs [ring_pairs]
set trunk_x [expr {[[[lindex [lindex $pairs 0] 0] getBBox] xMax] + [um $clock_trunk_offset]}]
set trunk_y [lindex [$core_root getLocation] 1]
set sides {}
dict for {pair roots} $ring_roots {
    foreach root $roots {
        [$root findITerm A] connect $core_tree
    }
    lassign [channel_box [lindex $pairs $pair]] x0 y0 x1 y1
    set mouth_y [expr {($y0 + $y1) / 2}]
    set mouth [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_trunk_buffer \
        -load_pins [lmap root $roots {sta_pin [$root findITerm A]}] -location [list [dbu $trunk_x] [dbu $mouth_y]] \
        -buffer_name ring_trunk_channel_$pair]]
    dict lappend sides [expr {$mouth_y > $trunk_y ? "north" : "south"}] [list $mouth_y [sta_pin [$mouth findITerm A]]]
}
set spines {}
dict for {side mouths} $sides {
    set mouths [lsort -integer -index 0 $mouths]
    set middle [lindex $mouths [expr {[llength $mouths] / 2}] 0]
    set spine [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_trunk_buffer \
        -load_pins [lmap mouth $mouths {lindex $mouth 1}] -location [list [dbu $trunk_x] [dbu $middle]] \
        -buffer_name ring_trunk_$side]]
    lappend spines [sta_pin [$spine findITerm A]]
}
insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $spines -location [list [dbu $trunk_x] [dbu $trunk_y]] \
    -buffer_name ring_trunk
progress "ring trunk built for [dict size $ring_roots] channels"

# Read the constraints again with propagated clocks, since the port budgets
# count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints

# join each macro's clock pins to its subtree root, behind buffers that bring
# them to the mean arrival of its capture registers
set jobs {}
foreach subtree $subtrees {
    lassign $subtree pins gate root location
    foreach iterm $pins {
        $iterm connect [output_net $root]
    }
    set chain [lmap iterm $pins {sta_pin $iterm}]
    lappend jobs [list [$root getName] $chain $chain [list mean_arrival [clock_sinks [output_net $gate]]] $location]
}
balance $jobs $clock_delay_buffer

# buffer clk_test and clk_axil from their west pins along the corridor to the muxes
set box [[lindex [[$block findBTerm clk_test] getBPins] 0] getBBox]
set corridor_y [expr {([$box yMin] + [$box yMax]) / 2}]
set points {}
for {set x [expr {[dbu $trunk_x] - $clock_trunk_offset + 10.0}]} {$x < [dbu $root_x] - $clock_corridor_step / 2} \
        {set x [expr {$x + $clock_corridor_step}]} {
    lappend points [list $x [dbu $corridor_y]]
}
foreach port {clk_test clk_axil} {
    set corridor_end($port) [buffer_along [[$block findBTerm $port] getNet] $points $clock_corridor_buffer ${port}_corridor]
}
set tap_roots [input_pins $corridor_end(clk_test)]
foreach iterm $test_inputs {
    $iterm connect $corridor_end(clk_test)
}
progress "clk_test and clk_axil get [llength $points] buffers each from the corridor mouth to the muxes"

# Split the core tree into the registers on the register tree and the
# branches, each gate or macro subtree root with the sinks below it.
set subtree_roots [lmap subtree $subtrees {[lindex $subtree 2] getName}]
proc core_branches {net} {
    set plain {}
    set branches {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[sink_pin $iterm]} {
                lappend plain [sta_pin $iterm]
            } elseif {[$inst getName] in $::subtree_roots || [get_property [get_cells [$inst getName]] is_clock_gate]} {
                lappend branches [list $inst [sta_pin $iterm] [clock_sinks [output_net $inst]]]
            } else {
                lappend nets [output_net $inst]
            }
        }
    }
    return [list $plain $branches]
}

# Hoist each late branch up the core tree while its sinks arrive more than
# a stage after the registers' mean. A gated branch adds the gate and its own
# buffers below the leaf it hangs on, and the whole tree would otherwise be
# delayed to the latest of them. A branch moves to its driver's input net
# only where that net stays within the fanout limit.
proc hoist_late_branches {} {
    global core_tree clock_cluster_size clock_hoist_margin
    set hoisted 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        estimate_parasitics -placement
        lassign [core_branches $core_tree] plain branches
        set register_mean [mean_arrival $plain]
        set moved 0
        foreach branch [lsort -real -decreasing -index 3 [lmap branch $branches {list {*}$branch [mean_arrival [lindex $branch 2]]}]] {
            lassign $branch inst pin sinks mean
            if {$mean - $register_mean < $clock_hoist_margin} continue
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            set driver [[$net getFirstOutput] getInst]
            if {![string match clkbuf_* [$driver getName]]} continue
            set parent [[$driver findITerm A] getNet]
            if {[llength [input_pins $parent]] >= $clock_cluster_size} continue
            $iterm disconnect
            $iterm connect $parent
            if {![llength [input_pins $net]]} {
                [$driver findITerm A] disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
            incr moved
        }
        progress [format "hoist pass %d: registers at %.3f ns, %d branches moved up a level" $pass $register_mean $moved]
        incr hoisted $moved
        if {!$moved} break
    }
    return $hoisted
}
progress "hoisted [hoist_late_branches] late branches"

# A branch hoisted onto the core tree's own net is balanced as a branch, not
# as a root of the register tree.
lassign [core_branches $core_tree] plain branches
set branch_pins [lmap branch $branches {lindex $branch 1}]
set register_roots {}
foreach pin [input_pins $core_tree] {
    if {$pin in $branch_pins} continue
    if {![llength [lindex [core_branches [output_net [[sta::sta_to_db_pin $pin] getInst]]] 1]]} {
        lappend register_roots $pin
    }
}

# Delay the register tree, at its own root buffers, and every branch that
# arrives early to the latest branch.
estimate_parasitics -placement
set latest ""
foreach branch $branches {
    set mean [mean_arrival [lindex $branch 2]]
    if {$latest eq "" || $mean > [lindex $latest 0]} {
        set latest [list $mean [[lindex $branch 0] getName]]
    }
}
progress [format "%d registers on the register tree at %.3f ns on average, latest of %d branches at %.3f ns (%s)" \
    [llength $plain] [mean_arrival $plain] [llength $branches] {*}$latest]
lassign [$core_root getLocation] x y
set jobs [list [list clk_regs $register_roots $plain {lindex $latest 0} [list [dbu $x] [dbu $y]]]]
foreach branch $branches {
    lassign $branch inst pin sinks
    lassign [$inst getLocation] x y
    lappend jobs [list [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] [list $pin] $sinks {lindex $latest 0} \
        [list [dbu $x] [dbu $y]]]
}
balance $jobs $clock_delay_buffer

# Balance the clocks at the muxes without delaying clk_core. clk_axil keeps
# to clk_core in the functional modes, and every register has one insertion
# delay on clk_test in shift, so the clk_lite tree is shorter than the core
# tree by the corridor's delay, and the lite mux's clk_test input is delayed
# by as much. The corridor's delay is read on clk_test, which takes the same
# corridor as clk_axil, because the placement estimate counts the clk_axil
# corridor as signal wire (twice the capacitance of the clock layers).
set core_input [sta_pin [$core_mux findITerm A0]]
set lite_input [sta_pin [$lite_mux findITerm A0]]
set test_input [sta_pin [$core_mux findITerm A1]]
set lite_roots [input_pins [output_net $lite_mux]]
set lite_sinks [clock_sinks [output_net $lite_mux]]
set tap_sinks {}
foreach pin $tap_roots {
    lappend tap_sinks {*}[clock_sinks [output_net [[sta::sta_to_db_pin $pin] getInst]]]
}
proc corridor_delay {} {
    return [expr {[clock_arrival $::test_input] - [clock_arrival $::core_input]}]
}
proc core_tree_delay {} {
    return [expr {[mean_arrival $::plain] - [clock_arrival $::core_input]}]
}
lassign [$core_mux getLocation] x y
set location [list [dbu $x] [dbu $y]]
set lite_test_input [sta_pin [$lite_mux findITerm A1]]
balance [list \
    [list clk_lite_root $lite_roots $lite_sinks {expr {[clock_arrival $::lite_input] + [core_tree_delay] - [corridor_delay]}} $location] \
    [list clk_lite_test [list $lite_test_input] [list $lite_test_input] \
        {expr {[clock_arrival $::test_input] + [corridor_delay]}} $location] \
    [list clk_test_tap $tap_roots $tap_sinks {expr {[clock_arrival $::test_input] + [core_tree_delay]}} $location]] \
    $clock_delay_buffer

# fence the ring subtrees into their channels and legalize
progress "fenced [fence_channel_buffers $groups] clock buffers into the channels"
detailed_placement -max_displacement {1500 1500}

# Legalization moves the stacked delay buffers apart. Delay every leaf group
# of the core tree that then arrives early to the mean of the core sinks, at
# its leaf driver, and legalize again.
set leaves {}
set nets [list $core_tree]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set sinks {}
    set inner 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[sink_pin $iterm]} {
            lappend sinks [sta_pin $iterm]
        } else {
            lappend nets [output_net [$iterm getInst]]
            incr inner
        }
    }
    set driver [[$net getFirstOutput] getInst]
    if {[llength $sinks] && !$inner && ![get_property [get_cells [$driver getName]] is_clock_gate]} {
        lappend leaves [list $driver $sinks]
    }
}
set core_sinks [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
set jobs {}
foreach leaf $leaves {
    lassign $leaf driver sinks
    lassign [$driver getLocation] x y
    lappend jobs [list [regsub -all {[^A-Za-z0-9]+} [$driver getName] _] [list [sta_pin [$driver findITerm A]]] \
        $sinks {mean_arrival $::core_sinks} [list [dbu $x] [dbu $y]]]
}
progress "[llength $leaves] leaf groups on the core tree"
balance $jobs $clock_delay_buffer
progress "fenced [fence_channel_buffers $groups] clock buffers into the channels"
detailed_placement -max_displacement {1500 1500}
estimate_parasitics -placement
foreach corner $repair_corners {
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
}
foreach corner $repair_corners {
    progress "before repair, [timing_summary $corner]"
}

# repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
progress "hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
progress "fenced [fence_channel_buffers $groups] repair buffers into the channels"
detailed_placement -max_displacement {1500 1500}

# check the legal placement and connect the new cells to the grid
check_placement -verbose
global_connect

# hold cells against the cell area
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
progress [format "hold cells %.0f um2 of %.0f um2 cell area (%.1f%%)" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]

# Report timing with the trees at both corners, the clock latency one corner
# at a time, since a report over both mixes them.
estimate_parasitics -placement
foreach corner $repair_corners {
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $repair_corners {
    progress "[timing_summary $corner]"
}
report_design_area

save_stage cts
