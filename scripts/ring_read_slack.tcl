# Ring read path slack on the global routes

set stage ring_read_slack
source flow/lib.tcl
set_thread_count 2

proc fail {message} {
    puts "ring_read_slack: FAIL: $message"
    exit 1
}

if {![info exists ::env(RING_DB)] || ![file exists $::env(RING_DB)]} {
    fail "RING_DB names no database"
}
set path_count [expr {[info exists ::env(RING_PATHS)] ? $::env(RING_PATHS) : 10}]

# open the global-routed database at the slow corner
read_kit slow
read_db $::env(RING_DB)
set ::clock_tree_built 1
read_constraints
sta::set_analysis_type_cmd on_chip_variation
set_route_layers

# Take the global routes from the guides stored in the database, since the
# stage's own routes are not saved.
estimate_parasitics -global_routing

# The ring read paths start at the banks' read registers and the extract
# read registers, and end in the extractor and the banks' BIST compare.
set starts [get_cells -quiet {u_ring.bank*.u_bank.rdata*$_* u_ring.extract_read_*$_*}]
if {![llength $starts]} {
    fail "no ring read register in $::env(RING_DB)"
}
puts "ring_read_slack: [llength $starts] ring read registers in $::env(RING_DB)"

# report the worst paths from them, one a endpoint
set paths [find_timing_paths -from $starts -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no timed path from the ring read registers"
}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "ring_read_slack: %8.3f ns  %s -> %s" [get_property $path slack] $start $end]
}
set worst [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
puts [format "ring_read_slack: worst %.3f ns over %d paths from the ring read registers (slow corner, global routes)" $worst [llength $paths]]
