# Stage power estimate

set stage stage_power
source flow/lib.tcl
foreach name {STAGE_POWER_ODB STAGE_POWER_ACTIVITY} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "stage_power: FAIL: $name must name an existing file"
        exit 1
    }
}

# read the stage at the typical corner with placement estimates
set_thread_count 4
read_kit typ
read_db $::env(STAGE_POWER_ODB)
set ::clock_tree_built 1
set sdc_files constraints/dpc_func.sdc
read_constraints
estimate_parasitics -placement

# annotate sign-off's simulated activity, which names the pins of its own layout
namespace eval ::so {}
source $::env(STAGE_POWER_ACTIVITY)
report_power

# sum the buffers, inverters and clock gates by cell
set power {}
set count {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv)_|gcp_} $master]} continue
    if {![dict exists $power $master]} {
        dict set power $master 0.0
    }
    dict incr count $master
    dict set power $master [expr {[dict get $power $master] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
foreach master [lsort [dict keys $power]] {
    puts [format "stage_power: %-16s %6d cells %8.3f mW" $master [dict get $count $master] [expr {1e3 * [dict get $power $master]}]]
}
