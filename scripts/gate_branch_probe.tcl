# Clock gates against their registers, on a tree-stage database
#
# For each clock gate whose name matches GATE_PROBE_PATTERN (default: the
# pixel input's line-table gates), print the gate's place, its registers'
# count, spread and center, and the late arrival at the slow corner on the
# placement estimate along the gate's subtree to its latest register.
#
# Usage: GATE_PROBE_DIR=build/flow openroad -no_init -exit scripts/gate_branch_probe.tcl
#        GATE_PROBE_STAGE names the database in that folder (default cts).
# It measures a figure and checks nothing.

set stage gate_probe
source flow/lib.tcl
set_thread_count 2
set out_dir [expr {[info exists ::env(GATE_PROBE_DIR)] ? $::env(GATE_PROBE_DIR) : "build/flow"}]
set probe_stage [expr {[info exists ::env(GATE_PROBE_STAGE)] ? $::env(GATE_PROBE_STAGE) : "cts"}]
set pattern [expr {[info exists ::env(GATE_PROBE_PATTERN)] ? $::env(GATE_PROBE_PATTERN) : "u_pixel_in.line_entry*"}]
if {![file exists $out_dir/$probe_stage.odb]} {
    error "gate_probe: $out_dir/$probe_stage.odb not found"
}
open_stage $probe_stage
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

proc late_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "gate_probe: no arrival at [get_full_name $pin]"
    }
    return $value
}

proc register_clock {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin is_register_clock]}]
}

proc at {inst} {
    lassign [$inst getLocation] x y
    return [format "(%.0f, %.0f)" [dbu $x] [dbu $y]]
}

# registers below a clock net, through buffers
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[register_clock $iterm]} {
                lappend found [$iterm getInst]
            } elseif {[[$iterm getInst] getFirstOutput] ne "NULL"} {
                lappend nets [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return $found
}

set gates 0
foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {![get_property [get_cells [$inst getName]] is_clock_gate]} continue
    incr gates
    set registers [registers_below [[$inst getFirstOutput] getNet]]
    set xs [lmap register $registers {dbu [lindex [$register getLocation] 0]}]
    set ys [lmap register $registers {dbu [lindex [$register getLocation] 1]}]
    puts [format "gate_probe: %s at %s: %d registers, x %.0f to %.0f, y %.0f to %.0f, center (%.0f, %.0f) um" \
        [$inst getName] [at $inst] [llength $registers] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    puts [format "gate_probe:   %-60s %-20s %-16s %.3f ns" [$inst getName] [[$inst getMaster] getName] [at $inst] \
        [late_arrival [$inst findITerm CLK]]]
    # follow the latest load down to a register
    set cell $inst
    while {1} {
        set latest ""
        foreach iterm [[[$cell getFirstOutput] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set arrival [late_arrival $iterm]
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival $iterm]
            }
        }
        lassign $latest arrival iterm
        set cell [$iterm getInst]
        puts [format "gate_probe:   %-60s %-20s %-16s %.3f ns" [$cell getName] [[$cell getMaster] getName] [at $cell] $arrival]
        if {[register_clock $iterm]} break
    }
}
if {!$gates} {
    error "gate_probe: no clock gate matches $pattern"
}
puts "gate_probe: $gates gates"
