# Timing ECO settings and procedures, shared by its sessions (eco_shift.tcl,
# eco.tcl). They are kept apart from settings.tcl and lib.tcl, which every
# stage's digest holds, so that a change to the ECO redoes the ECO alone.
# Sourced after lib.tcl.

# Timing ECO on sign-off's parasitics of the routed layout, at the corners
# that sign-off judges slew at
set eco_corners {slow typ fast}
set eco_hold_margin 0.08
# buffer each stage of a failing setup path slower than this at the slow corner
set eco_stage_delay 0.8
set eco_drive_buffer sg13g2_buf_8
set eco_path_count 200
set eco_buffer_rounds 3
# repair_design margins in percent of the Liberty limits
set eco_slew_margin 10
set eco_cap_margin 10
# Clock sinks' slew at the typical corner above which their driver is sized
# up, 10% inside sign-off's limit of 150 ps. The slow corner does not stand
# for it: the leaf over the limit on the clean build read 159.24 ps at typical
# and 209 ps at slow, where the first ECO's factor of 1.67 predicted 266 ps.
set eco_clock_slew 0.135
set clock_slew_limit 0.150

# Rounds of the ECO, each on the layout of the round before and sign-off's
# parasitics of it. The first ECO of the clean build's routed database met
# setup on its own estimates, and sign-off then read -0.077 ns on the new
# route, so one round cannot close it. In the release 1.1 release run each
# round's new route left a little for the next (80, 1, 5 and 1 pins over a
# limit, setup -0.743, -0.042, 0.000 and -0.031 ns), and after its third
# repair round sign-off failed on the last path and net; a fourth repair round
# on a copy of that build closed the ECO (run record: Release 1.1).
set eco_round_limit 4

# Sign-off's parasitics of the routed layout for the ECO, one SPEF a corner
# from the folder that ECO_SPEF names. The placement estimates come first, so
# that the resizer estimates again each net that it changes while every other
# net keeps sign-off's extraction: with the SPEF alone the resizer had no
# parasitics for the nets that it made (EST-0027), its rebuffering failed
# (RSZ-0075 on the ring read nets), and a buffer put on a long net left the
# whole wire on the driver's side.
proc read_eco_parasitics {corners} {
    estimate_parasitics -placement
    set spef_dir $::env(ECO_SPEF)
    foreach corner $corners {
        set files [glob -nocomplain $spef_dir/${corner}_*.spef]
        if {[llength $files] != 1} {
            error "expected one SPEF for the $corner corner in $spef_dir, found [llength $files]"
        }
        if {[llength $::session_corners] == 1} {
            read_spef [lindex $files 0]
        } else {
            read_spef -corner $corner [lindex $files 0]
        }
    }
}

# Read sign-off's parasitics ahead of the constraints, as sign-off does. The
# port budgets count from the register that at_mean_arrival picks when the
# SDC is read. Before the SPEF it was picked on a tree without wires, and on
# the SPEF that register's clock arrived 44 ps later at the fast corner than
# sign-off's pick, so the ECO saw every input port's hold 44 ps better than
# sign-off (pix_tdata[56] in shift, +0.063 ns against +0.019 ns).
proc read_eco_timing {corners} {
    global sdc_files platform_dir
    source $platform_dir/setRC.tcl
    set_signoff_wire_rc
    read_eco_parasitics $corners
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
}

# every cell's master, to find what a repair changes
proc inst_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# The flow places no decap cells (run record: Decoupling capacitance), so the
# spacers that a legalization takes out are fill cells alone.
set decap_cells {}

# Legalize the cells that are new or resized since BEFORE (inst_masters),
# with every other cell held where it stands. Spacer cells, where the layout
# has them, come out first and go back wherever no cell landed: the new cells
# find room at their intended spot, and only the spacers under them are lost.
# Returns the number of changed cells.
proc legalize_changed {before} {
    global decap_cells
    set spacers [take_out_spacers]
    set changed 0
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr changed
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set left_out [put_back_spacers $spacers]

    # count the decaps and fill cells lost under the changed cells
    set decaps 0
    set fills 0
    dict for {name count} $left_out {
        if {$name in $decap_cells} {
            incr decaps $count
        } else {
            incr fills $count
        }
    }
    progress "legalized $changed new or resized cells, removed $decaps decaps and $fills fill cells under them, put back [expr {[llength $spacers] - $decaps - $fills}] of [llength $spacers] spacers"
    check_placement -verbose
    global_connect
    return $changed
}

# Pins of every signal and clock net, with each pin's cell, master, location
# and orientation, one net a line. The ECO routes again only the nets whose
# line changes, so every other net keeps the wires that sign-off extracted.
proc write_net_pins {file} {
    set channel [open $file w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        puts $channel [list [$net getName] [net_pins $net]]
    }
    close $channel
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

# Destroy the wires of each net whose pins differ from FILE (write_net_pins).
# Returns the number of nets destroyed.
proc destroy_changed_wires {file} {
    set before {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        dict set before [lindex $line 0] [lindex $line 1]
    }
    close $channel
    if {[dict size $before] < 1000} {
        error "read only [dict size $before] nets from $file"
    }
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return $destroyed
}

# Clock sinks whose slew at CORNER is over LIMIT, as a dict from the name of
# each sink's driving cell to the worst slew of its sinks (ns)
proc slow_clock_sinks {corner limit} {
    set scenes [list [sta::find_scene $corner]]
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || ![get_property $pin is_register_clock]} continue
            set slew 0.0
            foreach vertex [$pin vertices] {
                foreach transition {rise fall} {
                    set slew [expr {max($slew, [$vertex slew_scenes_string $transition $scenes max 0 6])}]
                }
            }
            if {$slew <= $limit} continue
            set driver [[[$net getFirstOutput] getInst] getName]
            if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew} {
                dict set drivers $driver $slew
            }
        }
    }
    return $drivers
}

# Output pins over a slew or capacitance limit in any loaded corner
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {![string match "*(VIOLATED)" [string trim $line]]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            set pin [get_ports -quiet [lindex $line 0]]
        }
        if {$pin eq ""} {
            error "no pin or port [lindex $line 0] for the limit report line '$line'"
        }
        lappend pins [get_full_name $pin]
    }
    return [lsort -unique $pins]
}

# Figures of one round's layout, kept in eco_rounds/ROUND.txt as key and value
# lines. Each session adds its own.
proc write_round_figures {round figures} {
    global out_dir
    file mkdir $out_dir/eco_rounds
    set channel [open $out_dir/eco_rounds/$round.txt a]
    dict for {key value} $figures {
        puts $channel "$key $value"
    }
    close $channel
}

proc read_round_figures {round} {
    global out_dir
    set file $out_dir/eco_rounds/$round.txt
    if {![file exists $file]} {
        error "no figures of ECO round $round ($file)"
    }
    set figures {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 2} {
            error "unreadable line '$line' in $file"
        }
        dict set figures {*}$line
    }
    close $channel
    return $figures
}

# Distance of a round's layout from closure: the setup and hold misses in ns,
# and 0.01 for each pin over an electrical or clock slew limit and for each
# net over an antenna rule. Zero is closed.
proc round_score {figures} {
    foreach key {setup hold shift_hold electrical clock_slew antenna} {
        if {![dict exists $figures $key]} {
            error "the ECO round's figures lack $key"
        }
    }
    return [expr {max(0.0, -[dict get $figures setup]) + max(0.0, -[dict get $figures hold]) \
        + max(0.0, -[dict get $figures shift_hold]) \
        + 0.01 * ([dict get $figures electrical] + [dict get $figures clock_slew] + [dict get $figures antenna])}]
}

# Clock tree procedures of the clock session (eco_clock.tcl) and the shift
# session (eco_shift.tcl)

# late arrival of a clock's rising edge at a pin
proc late_arrival {pin} {
    set times {}
    foreach transition {rise fall} {
        set value [get_property $pin arrival_max_$transition]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend times $value
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$times]
}

# The sinks of clk_test split into the TAP's registers, below BUFFER of the
# TAP's delay chain, and the core registers and macros, the rest
proc clk_test_sinks {buffer} {
    set tap_sinks [tree_sinks [[$buffer findITerm X] getNet]]
    set tap_names [dict create]
    foreach pin $tap_sinks {
        dict set tap_names [get_full_name $pin] 1
    }
    set core_sinks {}
    foreach pin [tree_sinks [[[ord::get_db_block] findBTerm clk_test] getNet]] {
        if {![dict exists $tap_names [get_full_name $pin]]} {
            lappend core_sinks $pin
        }
    }
    return [list $tap_sinks $core_sinks]
}

# Earliest, latest and mean late arrival over PINS, and how many have one
proc arrival_range {pins} {
    set times {}
    foreach pin $pins {
        set time [late_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "none of [llength $pins] clock pins has a late arrival"
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}] [llength $times]]
}

# Sinks of a net's tree below it (register clock pins and macro clock pins),
# through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Take a single-fanout buffer out of its chain: its loads move to its input net.
proc remove_chain_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# delay buffers of the tree stage, by clock
proc delay_buffers {pattern} {
    global clock_delay_buffer
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $clock_delay_buffer} continue
        if {![string match $pattern [$inst getName]]} continue
        lappend buffers $inst
    }
    return $buffers
}

# Size up the driver of every clock sink whose slew at the typical corner is
# over eco_clock_slew, to the next buffer of clock_buffers. On the frozen
# layout a gated leaf buffer (sg13g2_buf_4) that drove 8 registers over
# 204 x 98 um gave them 154.55 ps at the typical corner, against sign-off's
# clock slew limit of 150 ps.
#
# Where the driver has no larger size, split_clock_net gives its slow sinks a
# buffer of their own at their centre. On the clean build's routed database a
# sg13g2_buf_16 of the clk_lite tree gave u_regs.aw_word[5] 0.158 ns at the
# end of a long leaf wire.
#
# The new buffer hangs beside the driver, on the driver's input net, and not
# behind it. Behind it, the buffer sat at the end of the driver's 700 um wire
# and its two clk_axil registers arrived 0.16 ns later than before; in the
# scan shift mode, where the clk_lite tree hangs behind clk_test's mux, they
# were the latest of clk_test's sinks and set its skew over 0.6 ns. Beside
# the driver, the buffer's input net comes from the level above and takes
# the buffer's own wire, not the driver's. The buffer goes behind the driver
# only where the driver has more than one input (a clock gate: its input net
# is ungated) or the input net is at the tree's fanout limit.
proc split_clock_net {driver limit} {
    global clock_buffers clock_cluster_size
    set block [ord::get_db_block]
    set inst [$block findInst $driver]
    set net [[$inst findITerm X] getNet]
    set scenes [list [sta::find_scene typ]]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew 0.0
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set slew [expr {max($slew, [$vertex slew_scenes_string $transition $scenes max 0 6])}]
            }
        }
        if {$slew <= $limit} continue
        lappend loads $pin
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $loads]} {
        error "no sink of $driver is over $limit ns at the typical corner"
    }
    set driver_inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend driver_inputs $iterm
        }
    }
    set parent NULL
    if {[llength $driver_inputs] == 1} {
        set parent [[lindex $driver_inputs 0] getNet]
    }
    set parent_loads 0
    if {$parent ne "NULL"} {
        foreach iterm [$parent getITerms] {
            if {[$iterm isInputSignal]} {
                incr parent_loads
            }
        }
    }
    set count [llength $loads]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $loads -buffer_name eco_clock_leaf \
        -location [list [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]]
    set leaf_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set buffer [[$leaf_net getFirstOutput] getInst]
    if {$parent eq "NULL" || $parent_loads >= $clock_cluster_size} {
        return [list [$buffer getName] [$net getName]]
    }
    set buffer_input [$buffer findITerm A]
    if {[$buffer_input getNet] ne $net} {
        error "the buffer [$buffer getName] inserted for $driver is not fed from [$net getName]"
    }
    $buffer_input disconnect
    $buffer_input connect $parent
    return [list [$buffer getName] [$parent getName]]
}

proc size_up_clock_drivers {limit} {
    global clock_buffers clock_sink_buffer
    set sizes [concat $clock_sink_buffer $clock_buffers]
    set sized 0
    dict for {name slew} [slow_clock_sinks typ $limit] {
        set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            lassign [split_clock_net $name $limit] buffer feed
            progress [format "  clock driver %s (%s) gave %.3f ns at the typical corner, its slow sinks take a buffer of their own, %s, fed from %s" \
                $name $master $slew $buffer $feed]
            incr sized
            continue
        }
        set larger [lindex $sizes [expr {$index + 1}]]
        replace_cell $name $larger
        progress [format "  clock driver %s %s to %s, sinks at %.3f ns at the typical corner" $name $master $larger $slew]
        incr sized
    }
    return $sized
}
