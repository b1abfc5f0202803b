# Fill and final views

set stage finish
source flow/lib.tcl
# the routed database, or the ECO's (FINISH_SOURCE=eco)
set source_stage [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "route"}]
if {$source_stage ni {route eco}} {
    error "FINISH_SOURCE must be route or eco, not $source_stage"
}
open_stage $source_stage $repair_corners
progress "finishing $out_dir/$source_stage.odb"
set block [ord::get_db_block]

# a grid built before the grid stage removed them still has the shorted via stacks
progress "removed [remove_shorted_via_stacks] supply vias that touched the other net's Metal5 straps"

# fill the empty sites, with no decap cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# write the final database and its views before extraction
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
progress "wrote $out_dir/final.def and $out_dir/final.v"

# list the abstracts, cell layouts and layer map for streaming
set channel [open $out_dir/final_stream.txt w]
puts $channel "top $top_module"
puts $channel "def $out_dir/final.def"
puts $channel "map $layer_map"
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    puts $channel "lef $lef"
}
puts $channel "gds $stdcell_gds"
foreach macro $sram_macros {
    puts $channel "gds $sram_dir/gds/$macro.gds"
}
close $channel

# extract and report timing at both corners
set ::clock_tree_built 1
read_constraints
# extract_parasitics annotates no corner by itself: write the parasitics and
# read them back for every corner (one nominal extraction, as sign-off's)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $out_dir/final.spef
write_spef $out_dir/final.spef
if {![file exists $out_dir/final.spef]} {
    error "finish: extraction gave no parasitics"
}
foreach corner $repair_corners {
    read_spef -corner $corner $out_dir/final.spef
}
report_parasitic_annotation
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $repair_corners {
    progress "[timing_summary $corner] (extracted)"
}
report_design_area
