# Clock power breakdown

proc report {message} {
    puts "clock_power: $message"
}

proc stop {message} {
    puts "clock_power: FAIL: $message"
    exit 1
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

proc share {part whole} {
    return [expr {$whole > 0 ? [format %.1f%% [expr {100.0 * $part / $whole}]] : "-"}]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# check the inputs
foreach variable {CLOCK_POWER_DIR CLOCK_POWER_ODB} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
set power_dir [file normalize $::env(CLOCK_POWER_DIR)]
set odb_file [file normalize $::env(CLOCK_POWER_ODB)]
set instances_file [file join $power_dir instances.tsv]
set clocks_file [file join $power_dir clocks.log]
set activity_file [file normalize [file join $power_dir .. activity activity.tcl]]
foreach file [list $odb_file $instances_file $clocks_file $activity_file] {
    if {![file isfile $file]} {
        stop "$file not found"
    }
}
set report_file [expr {[info exists ::env(CLOCK_POWER_REPORT)] && $::env(CLOCK_POWER_REPORT) ne "" ? \
    $::env(CLOCK_POWER_REPORT) : "build/clock_power/report.txt"}]
set top_count 20
report "power folder $power_dir"
report "database $odb_file"

# read the instance power table
set channel [open $instances_file]
set header [split [gets $channel] \t]
if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    stop "$instances_file: unexpected header '[join $header { }]'"
}
array set power {}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]] || \
            ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]} {
        stop "$instances_file line $line_number unparsed: $line"
    }
    set power([lindex $fields 0]) [lrange $fields 1 4]
}
close $channel
if {![array size power]} {
    stop "$instances_file holds no instance"
}
report "[array size power] instances in instances.tsv"

# read the clock network, register groups and clock sources
set channel [open $clocks_file]
array set group {}
set clock_names {}
while {[gets $channel line] >= 0} {
    if {[regexp {^GROUP (clock|sequential) (.+)$} $line -> kind name]} {
        set group($name) $kind
    } elseif {[regexp {^CLOCK (\S+) (\S+) (\d+)$} $line -> name period registers]} {
        lappend clock_names $name
        set clock_period($name) $period
        set clock_registers($name) $registers
    }
}
close $channel
set network_count 0
foreach name [array names group] {
    if {$group($name) eq "clock"} {
        incr network_count
    }
}
if {!$network_count} {
    stop "$clocks_file has no GROUP clock line"
}
if {![llength $clock_names]} {
    stop "$clocks_file has no CLOCK line"
}
report "$network_count clock network cells, clocks $clock_names"

# Read the simulated pin activity in transitions a second. The names are
# quoted Tcl words, with brackets and dollar signs escaped.
set channel [open $activity_file]
array set activity {}
set activity_lines 0
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]} {
        set activity([subst -nocommands -novariables $quoted]) $density
        incr activity_lines
    }
}
close $channel
if {!$activity_lines} {
    stop "$activity_file holds no pin activity"
}
report "$activity_lines annotated pins in [file tail $activity_file]"

# open the layout
read_db $odb_file
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc cell_kind {master} {
    switch -regexp -- $master {
        {lgcp} { return gate }
        {mux} { return mux }
        {inv} { return inverter }
        {buf|dly} { return buffer }
        default { return other }
    }
}

# Balancing cells are the project's delay buffers and the tree builder's
# dummy loads and delay buffers.
proc balancing_kind {name} {
    switch -glob -- $name {
        *_delay* { return "delay buffer (*_delay*)" }
        clkload* { return "dummy load (clkload*)" }
        delaybuf* { return "delay buffer (delaybuf*)" }
        default { return "" }
    }
}

proc instance_power {name} {
    if {![info exists ::power($name)]} {
        stop "$name is in the layout but not in instances.tsv"
    }
    return $::power($name)
}

# Walk each clock's tree from its port. A cell of the clock network passes the
# clock on, a sequential cell is a sink. A cell that an earlier clock already
# reached (behind a clock mux) stays with that clock and is counted as shared.
array set owner {}
array set level {}
array set gate_above {}
array set net_owner {}
foreach clock $clock_names {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        stop "clock source $clock is not a connected port of the layout"
    }
    set shared($clock) 0
    set other_loads($clock) {}
    set queue [list [list [$port getNet] 0 ""]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth gate
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {![info exists net_owner([$net getName])]} {
            set net_owner([$net getName]) [list $clock $net]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [plain_name [$inst getName]]
            if {![info exists group($name)]} {
                lappend other_loads($clock) $name/[[$iterm getMTerm] getName]
                continue
            }
            if {$group($name) eq "sequential"} {
                if {![info exists owner($name)]} {
                    set owner($name) $clock
                    set gate_above($name) $gate
                    set sink_pin($name) $name.[[$iterm getMTerm] getName]
                }
                continue
            }
            if {[info exists owner($name)]} {
                if {$owner($name) ne $clock} {
                    incr shared($clock)
                }
                continue
            }
            set owner($name) $clock
            set level($name) [expr {$depth + 1}]
            set gate_above($name) $gate
            set below $gate
            if {[cell_kind [[$inst getMaster] getName]] eq "gate"} {
                set below $name
            }
            set fanout($name) 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $level($name) $below]
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            incr fanout($name)
                        }
                    }
                }
            }
        }
    }
    report "$clock: walked [dict size $seen] nets, $shared($clock) cells shared with an earlier clock"
}

# every clock network cell must hang on a walked tree
set unreached {}
foreach name [array names group] {
    if {$group($name) eq "clock" && ![info exists owner($name)]} {
        lappend unreached $name
    }
}
if {[llength $unreached]} {
    stop "[llength $unreached] clock network cells are on no clock's tree, first [lindex [lsort $unreached] 0]"
}

# group the power of every instance
set group_names {"clock network" registers combinational macros}
foreach name $group_names {
    set totals($name) {0.0 0.0 0.0 0}
}
set missing 0
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![info exists power($name)]} {
        incr missing
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set kind macros
    } elseif {[info exists group($name)] && $group($name) eq "clock"} {
        set kind "clock network"
    } elseif {[info exists group($name)]} {
        set kind registers
    } else {
        set kind combinational
    }
    set instance($name) $inst
    set master($name) [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set location($name) [list [expr {$x * $to_um}] [expr {$y * $to_um}]]
    lassign $power($name) cell internal switching leakage
    lassign $totals($kind) sum_internal sum_switching sum_leakage count
    set totals($kind) [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
        [expr {$sum_leakage + $leakage}] [incr count]]
}
if {$missing} {
    stop "$missing layout instances are not in instances.tsv"
}
if {[array size power] != [array size master]} {
    stop "instances.tsv lists [array size power] instances, the layout [array size master]"
}
report "grouped [array size master] instances"

# Calibrate the flops' own clock pin energy on the registers whose every
# other pin is quiet in the workload: their internal power is that of the
# clock pin alone. The clock pin power of every register is then its clock
# pin's transitions a second times the energy of its cell.
set unclocked 0
foreach name [array names group] {
    if {$group($name) eq "sequential" && ![[$instance($name) getMaster] isBlock] && ![info exists owner($name)]} {
        incr unclocked
    }
}
foreach name [array names owner] {
    set inst $instance($name)
    if {$group($name) ne "sequential" || [[$inst getMaster] isBlock]} continue
    if {![info exists activity($sink_pin($name))]} {
        stop "no activity for register clock pin $sink_pin($name)"
    }
    set quiet 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pin $name.[[$iterm getMTerm] getName]
        if {$pin eq $sink_pin($name)} continue
        if {![info exists activity($pin)] || $activity($pin) != 0} {
            set quiet 0
            break
        }
    }
    set density $activity($sink_pin($name))
    if {$quiet && $density > 0} {
        lappend calibration($master($name)) [expr {[lindex $power($name) 1] / $density}]
    }
}
foreach cell [array names calibration] {
    set energies [lsort -real $calibration($cell)]
    set clock_pin_energy($cell) [lindex $energies [expr {[llength $energies] / 2}]]
}

# sum each clock's registers, ahead of and behind its gates
foreach clock $clock_names {
    foreach place {ahead behind} {
        set register_count($clock,$place) 0
        set register_power($clock,$place) 0.0
        set clock_pin_power($clock,$place) 0.0
    }
    set uncalibrated($clock) {}
}
foreach name [array names owner] {
    if {$group($name) ne "sequential" || [[$instance($name) getMaster] isBlock]} continue
    set clock $owner($name)
    set place [expr {$gate_above($name) eq "" ? "ahead" : "behind"}]
    incr register_count($clock,$place)
    lassign $power($name) cell internal switching leakage
    set register_power($clock,$place) [expr {$register_power($clock,$place) + $internal + $switching + $leakage}]
    if {[info exists clock_pin_energy($master($name))]} {
        set clock_pin_power($clock,$place) [expr {$clock_pin_power($clock,$place) + \
            $clock_pin_energy($master($name)) * $activity($sink_pin($name))}]
    } else {
        dict incr uncalibrated($clock) $master($name)
    }
}
report "clock pin energy calibrated for [array size clock_pin_energy] register cells, $unclocked registers on no clock's tree"

# registers behind each clock gate
set gated_registers {}
foreach name [array names gate_above] {
    if {$group($name) eq "sequential" && $gate_above($name) ne ""} {
        dict incr gated_registers $gate_above($name)
    }
}

# wire length of every clock net by routing layer
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set unrouted 0
foreach net_name [array names net_owner] {
    lassign $net_owner($net_name) clock net
    set wire [$net getWire]
    set net_length($net_name) 0.0
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            # A segment's rectangle runs half its width past each end point.
            set long [expr {max([$shape getDX], [$shape getDY])}]
            set short [expr {min([$shape getDX], [$shape getDY])}]
            set length [expr {($long - $short) * $to_um}]
            set layer [[$shape getTechLayer] getName]
            if {![info exists wire_length($clock,$layer)]} {
                set wire_length($clock,$layer) 0.0
            }
            set wire_length($clock,$layer) [expr {$wire_length($clock,$layer) + $length}]
            set net_length($net_name) [expr {$net_length($net_name) + $length}]
        }
    }
}
report "measured [array size net_owner] clock nets, $unrouted without routed wires"

# write the report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Clock power breakdown written by scripts/clock_power.tcl"
puts $out "power folder: $power_dir"
puts $out "layout: $odb_file"
puts $out "activity: $activity_file"
puts $out "registers on no clock's tree: $unclocked"
puts $out ""

puts $out "Power by group (mW)"
puts $out [format "%-15s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
set grand 0.0
foreach name $group_names {
    set grand [expr {$grand + [::tcl::mathop::+ {*}[lrange $totals($name) 0 2]]}]
}
foreach name $group_names {
    lassign $totals($name) internal switching leakage count
    set total [expr {$internal + $switching + $leakage}]
    puts $out [format "%-15s %7d %10s %10s %10s %10s %7s" $name $count [milliwatts $internal] \
        [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] [share $total $grand]]
}
puts $out [format "%-15s %7d %10s %10s %10s %10s" total [array size master] "" "" "" [milliwatts $grand]]
puts $out ""

puts $out "Clock pin energy of the registers, from registers with every other pin quiet"
puts $out "in fJ a clock pin transition, the median is used"
puts $out [format "%-20s %8s %9s %9s %9s" cell quiet minimum median maximum]
foreach cell [lsort [array names clock_pin_energy]] {
    set energies [lsort -real $calibration($cell)]
    puts $out [format "%-20s %8d %9.2f %9.2f %9.2f" $cell [llength $energies] [expr {[lindex $energies 0] * 1e15}] \
        [expr {$clock_pin_energy($cell) * 1e15}] [expr {[lindex $energies end] * 1e15}]]
}
puts $out ""

foreach clock $clock_names {
    set period [format %.3f [expr {$clock_period($clock) * 1e9}]]
    puts $out "Clock $clock ($period ns, $clock_registers($clock) registers in the power folder)"
    puts $out "cells shared with an earlier clock: $shared($clock)"
    puts $out "loads outside the clock network and registers: [llength $other_loads($clock)] [lrange $other_loads($clock) 0 4]"

    # cells by level
    set cells {}
    foreach name [array names owner] {
        if {$owner($name) eq $clock && $group($name) eq "clock"} {
            lappend cells $name
        }
    }
    set deepest 0
    foreach name $cells {
        set deepest [expr {max($deepest, $level($name))}]
    }
    puts $out [format "%5s %7s %9s %5s %5s %5s %9s %6s %9s %9s %9s" level buffers inverters gates muxes other \
        balancing loads "int mW" "sw mW" "total mW"]
    for {set depth 1} {$depth <= $deepest} {incr depth} {
        array unset kinds
        array set kinds {buffer 0 inverter 0 gate 0 mux 0 other 0 balancing 0}
        set level_power {0.0 0.0 0.0}
        set loads 0
        foreach name $cells {
            if {$level($name) != $depth} continue
            incr kinds([cell_kind $master($name)])
            if {[balancing_kind $name] ne ""} {
                incr kinds(balancing)
            }
            incr loads $fanout($name)
            set level_power [lmap sum $level_power watts [lrange $power($name) 1 3] {expr {$sum + $watts}}]
        }
        set count [expr {$kinds(buffer) + $kinds(inverter) + $kinds(gate) + $kinds(mux) + $kinds(other)}]
        lassign $level_power internal switching leakage
        puts $out [format "%5d %7d %9d %5d %5d %5d %9d %6.1f %9s %9s %9s" $depth $kinds(buffer) $kinds(inverter) \
            $kinds(gate) $kinds(mux) $kinds(other) $kinds(balancing) [expr {double($loads) / max($count, 1)}] \
            [milliwatts $internal] [milliwatts $switching] [milliwatts [expr {$internal + $switching + $leakage}]]]
    }

    # cells by master
    array unset by_master
    foreach name $cells {
        if {![info exists by_master($master($name))]} {
            set by_master($master($name)) {0 0 0.0 0.0 0.0}
        }
        lassign $by_master($master($name)) n loads internal switching leakage
        lassign $power($name) cell add_internal add_switching add_leakage
        set by_master($master($name)) [list [incr n] [incr loads $fanout($name)] [expr {$internal + $add_internal}] \
            [expr {$switching + $add_switching}] [expr {$leakage + $add_leakage}]]
    }
    puts $out [format "%-20s %7s %6s %9s %9s %9s" cell count loads "int mW" "sw mW" "total mW"]
    foreach cell [lsort [array names by_master]] {
        lassign $by_master($cell) n loads internal switching leakage
        puts $out [format "%-20s %7d %6.1f %9s %9s %9s" $cell $n [expr {double($loads) / $n}] [milliwatts $internal] \
            [milliwatts $switching] [milliwatts [expr {$internal + $switching + $leakage}]]]
    }

    # Cells by name with the numbers taken out, which keeps the tree
    # builder's and the flow's naming apart.
    array unset by_pattern
    foreach name $cells {
        set pattern [regsub -all {[0-9]+} $name N]
        lassign [expr {[info exists by_pattern($pattern)] ? $by_pattern($pattern) : {0 0.0}}] n watts
        set by_pattern($pattern) [list [incr n] [expr {$watts + [::tcl::mathop::+ {*}[lrange $power($name) 1 3]]}]]
    }
    set ranked [lsort -real -decreasing -index 2 [lmap pattern [array names by_pattern] {concat [list $pattern] $by_pattern($pattern)}]]
    puts $out "cell names by power, top $top_count of [llength $ranked]"
    puts $out [format "%-66s %7s %10s" name count "power mW"]
    foreach item [lrange $ranked 0 [expr {$top_count - 1}]] {
        lassign $item pattern n watts
        puts $out [format "%-66s %7d %10s" $pattern $n [milliwatts $watts]]
    }

    # balancing cells
    array unset balance
    foreach name $cells {
        set kind [balancing_kind $name]
        if {$kind eq ""} continue
        lassign [expr {[info exists balance($kind)] ? $balance($kind) : {0 0.0}}] n watts
        set balance($kind) [list [incr n] [expr {$watts + [::tcl::mathop::+ {*}[lrange $power($name) 1 3]]}]]
    }
    array unset idle
    foreach name $cells {
        if {$fanout($name) != 0} continue
        lassign [expr {[info exists idle($master($name))] ? $idle($master($name)) : {0 0.0}}] n watts
        set idle($master($name)) [list [incr n] [expr {$watts + [::tcl::mathop::+ {*}[lrange $power($name) 1 3]]}]]
    }
    puts $out [format "%-28s %7s %10s" "balancing cells" count "power mW"]
    foreach kind [lsort [array names balance]] {
        puts $out [format "%-28s %7d %10s" $kind [lindex $balance($kind) 0] [milliwatts [lindex $balance($kind) 1]]]
    }
    foreach cell [lsort [array names idle]] {
        puts $out [format "%-28s %7d %10s" "no load, $cell" {*}[lreplace $idle($cell) 1 1 [milliwatts [lindex $idle($cell) 1]]]]
    }

    # ahead of and behind the clock gates
    set ahead 0.0
    set gates 0.0
    set behind 0.0
    set gate_list {}
    set gate_cells {}
    foreach name $cells {
        set watts [::tcl::mathop::+ {*}[lrange $power($name) 1 3]]
        if {[cell_kind $master($name)] eq "gate"} {
            set gates [expr {$gates + $watts}]
            lappend gate_list $name
        } elseif {$gate_above($name) eq ""} {
            set ahead [expr {$ahead + $watts}]
        } else {
            set behind [expr {$behind + $watts}]
            dict lappend gate_cells $gate_above($name) $name
        }
    }
    set network [expr {$ahead + $gates + $behind}]
    set registers [expr {$register_power($clock,ahead) + $register_power($clock,behind)}]
    foreach {key watts} [list network_ahead $ahead gates $gates network_behind $behind \
            registers_ahead $register_power($clock,ahead) registers_behind $register_power($clock,behind) \
            pins_ahead $clock_pin_power($clock,ahead) pins_behind $clock_pin_power($clock,behind)] {
        set all($key) [expr {([info exists all($key)] ? $all($key) : 0.0) + $watts}]
    }
    puts $out [format "%-34s %7s %10s %7s" "part" cells "power mW" share]
    puts $out [format "%-34s %7s %10s %7s" "network ahead of the gates" "" [milliwatts $ahead] [share $ahead $network]]
    puts $out [format "%-34s %7d %10s %7s" "clock gates" [llength $gate_list] [milliwatts $gates] [share $gates $network]]
    puts $out [format "%-34s %7s %10s %7s" "network behind the gates" "" [milliwatts $behind] [share $behind $network]]
    puts $out [format "%-34s %7d %10s %7s" "registers ahead of the gates" $register_count($clock,ahead) \
        [milliwatts $register_power($clock,ahead)] [share $register_power($clock,ahead) $registers]]
    puts $out [format "%-34s %7d %10s %7s" "registers behind the gates" $register_count($clock,behind) \
        [milliwatts $register_power($clock,behind)] [share $register_power($clock,behind) $registers]]
    puts $out "register clock pins, estimated from the calibration, against the registers' power"
    foreach place {ahead behind} {
        puts $out [format "%-34s %7s %10s %7s" "clock pins of registers $place" "" [milliwatts $clock_pin_power($clock,$place)] \
            [share $clock_pin_power($clock,$place) $register_power($clock,$place)]]
    }
    if {[dict size $uncalibrated($clock)]} {
        puts $out "registers without a calibrated clock pin energy, left out of the clock pin rows: $uncalibrated($clock)"
    }

    # clock gates, where they sit and what they drive
    if {[llength $gate_list]} {
        puts $out [format "%-58s %-16s %5s %9s %9s %9s %9s %9s" gate cell level "x um" "y um" cells registers "below mW"]
        foreach name [lsort $gate_list] {
            set below 0.0
            set below_cells [expr {[dict exists $gate_cells $name] ? [dict get $gate_cells $name] : {}}]
            foreach cell $below_cells {
                set below [expr {$below + [::tcl::mathop::+ {*}[lrange $power($cell) 1 3]]}]
            }
            set gated [expr {[dict exists $gated_registers $name] ? [dict get $gated_registers $name] : 0}]
            lassign $location($name) x y
            puts $out [format "%-58s %-16s %5d %9.1f %9.1f %9d %9d %9s" $name $master($name) $level($name) $x $y \
                [llength $below_cells] $gated [milliwatts $below]]
        }
    }

    # wire by layer
    puts $out [format "%-12s %12s" layer "wire um"]
    set wire_total 0.0
    foreach key [lsort [array names wire_length $clock,*]] {
        set layer [lindex [split $key ,] 1]
        puts $out [format "%-12s %12.0f" $layer $wire_length($key)]
        set wire_total [expr {$wire_total + $wire_length($key)}]
    }
    puts $out [format "%-12s %12.0f" total $wire_total]

    # cells that draw most
    set ranked {}
    foreach name $cells {
        lappend ranked [list [::tcl::mathop::+ {*}[lrange $power($name) 1 3]] $name]
    }
    puts $out "top $top_count cells of $clock"
    puts $out [format "%-58s %-16s %5s %9s %9s %9s" cell master level "int uW" "sw uW" "total uW"]
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$top_count - 1}]] {
        lassign $item watts name
        lassign $power($name) cell internal switching
        puts $out [format "%-58s %-16s %5d %9.2f %9.2f %9.2f" $name $master($name) $level($name) \
            [expr {$internal * 1e6}] [expr {$switching * 1e6}] [expr {$watts * 1e6}]]
    }

    # Nets that draw most. A net's switching power is booked on its driver.
    set ranked {}
    foreach net_name [array names net_owner] {
        lassign $net_owner($net_name) owner_clock net
        if {$owner_clock ne $clock} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_name [plain_name [[$driver getInst] getName]]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        lappend ranked [list [lindex $power($driver_name) 2] $net_name $driver_name $loads]
    }
    puts $out "top $top_count nets of $clock by switching power"
    puts $out [format "%-58s %-16s %5s %9s %9s" net driver loads "wire um" "sw uW"]
    foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$top_count - 1}]] {
        lassign $item watts net_name driver_name loads
        puts $out [format "%-58s %-16s %5d %9.1f %9.2f" [plain_name $net_name] $master($driver_name) $loads \
            $net_length($net_name) [expr {$watts * 1e6}]]
    }
    puts $out ""
}
# all clocks together
set network [expr {$all(network_ahead) + $all(gates) + $all(network_behind)}]
set registers [expr {$all(registers_ahead) + $all(registers_behind)}]
set clocked [expr {$network + $registers}]
puts $out "All clocks, ahead of and behind the clock gates"
puts $out [format "%-40s %10s %9s %9s" part "power mW" "of part" "of total"]
foreach {label key whole} {
    "network ahead of the gates" network_ahead network
    "clock gates" gates network
    "network behind the gates" network_behind network
    "registers ahead of the gates" registers_ahead registers
    "registers behind the gates" registers_behind registers
    "clock pins of registers ahead (estimate)" pins_ahead registers
    "clock pins of registers behind (estimate)" pins_behind registers
} {
    puts $out [format "%-40s %10s %9s %9s" $label [milliwatts $all($key)] [share $all($key) [set $whole]] [share $all($key) $grand]]
}
puts $out [format "%-40s %10s %9s %9s" "network and registers" [milliwatts $clocked] "" [share $clocked $grand]]
close $out
report [format "clock network %s mW, registers %s mW, of %s mW" [milliwatts $network] [milliwatts $registers] [milliwatts $grand]]
report "wrote $report_file"
