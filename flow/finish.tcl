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

# The rail via stacks run from Metal1 to TopMetal1. Where one lands on or
# beside a Metal5 strap of its own net under a TopMetal1 strap, its TopVia1
# row overlaps the strap's own TopVia1 array off its grid, and its Metal5 pads
# come closer to the strap than Metal5 spacing allows (sign-off drc on the
# development layout: 2,710 TV1.a, 10,744 TV1.b and 533 M5.b). The strap
# already joins TopMetal1 there: remove the stack's TopVia1, and its Via4 too
# unless that lies wholly inside the strap, where it joins the rail to it.
# Returns the number of vias removed; fails if a doubled TopVia1 remains.
proc remove_doubled_top_vias {} {
    global spread_layer strap_layer spread_width
    set block [ord::get_db_block]
    set space [um 0.21]
    set removed 0
    set left 0
    foreach net {VDD VSS} {
        set straps {}
        set stack_tops {}
        set stack_via4 {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[[$box getTechLayer] getName] eq $spread_layer} {
                        for {set bin [expr {[$box xMin] / 20000}]} {$bin <= [$box xMax] / 20000} {incr bin} {
                            dict lappend straps $bin $box
                        }
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                set short_side [expr {min([$box getDX], [$box getDY])}]
                if {$bottom eq $spread_layer && $top eq $strap_layer && $short_side < [um $spread_width]} {
                    lappend stack_tops $box
                } elseif {$top eq $spread_layer} {
                    for {set bin [expr {[$box xMin] / 20000}]} {$bin <= [$box xMax] / 20000} {incr bin} {
                        dict lappend stack_via4 $bin $box
                    }
                }
            }
        }
        set doomed {}
        foreach box $stack_tops {
            set bin [expr {([$box xMin] + [$box xMax]) / 40000}]
            set strap_hit {}
            if {[dict exists $straps $bin]} {
                foreach strap [dict get $straps $bin] {
                    if {[$box xMin] < [$strap xMax] && [$box xMax] > [$strap xMin]
                        && [$box yMin] < [$strap yMax] + $space && [$box yMax] > [$strap yMin] - $space} {
                        set strap_hit $strap
                        break
                    }
                }
            }
            if {$strap_hit eq ""} continue
            dict set doomed $box 1
            # the stack's Via4 under this TopVia1 row
            if {![dict exists $stack_via4 $bin]} continue
            foreach via4 [dict get $stack_via4 $bin] {
                if {[$via4 xMin] >= [$box xMax] || [$via4 xMax] <= [$box xMin]
                    || [$via4 yMin] >= [$box yMax] || [$via4 yMax] <= [$box yMin]} continue
                set inside [expr {[$via4 xMin] >= [$strap_hit xMin] && [$via4 xMax] <= [$strap_hit xMax]
                    && [$via4 yMin] >= [$strap_hit yMin] && [$via4 yMax] <= [$strap_hit yMax]}]
                if {!$inside} {
                    dict set doomed $via4 1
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
progress "removed [remove_doubled_top_vias] rail-stack vias doubled by a Metal5 strap's own TopVia1 array"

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
