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

# A rail stack's Metal5 pads can stand within Metal5 spacing of a strap of
# the other net that runs beside its rail (sign-off drc on the development
# layout with the rail stacks mended: 256 M5.b, a VSS stack's pad 0.05 um
# below a VDD strap). Narrow such a strap along its length to keep the spacing.
# Returns the number of straps narrowed; fails if one would lose more than a
# quarter of its width.
proc narrow_straps_at_other_stacks {} {
    global spread_layer
    set block [ord::get_db_block]
    set metal5 [[ord::get_db_tech] findLayer $spread_layer]
    set space [um 0.21]
    set narrowed 0
    foreach net {VDD VSS} other {VSS VDD} {
        # the other net's Metal5 pads of its vias
        set pads {}
        foreach sw [[$block findNet $other] getSWires] {
            foreach box [$sw getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] vx vy
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] ne $metal5} continue
                    set pad [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                        [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
                    for {set bin [expr {[lindex $pad 1] / 10000}]} {$bin <= [lindex $pad 3] / 10000} {incr bin} {
                        dict lappend pads $bin $pad
                    }
                }
            }
        }
        foreach sw [[$block findNet $net] getSWires] {
            foreach box [$sw getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
                if {[$box getDX] < [$box getDY]} continue
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                set ny0 $y0; set ny1 $y1
                set seen {}
                for {set bin [expr {($y0 - $space) / 10000}]} {$bin <= ($y1 + $space) / 10000} {incr bin} {
                    if {![dict exists $pads $bin]} continue
                    foreach pad [dict get $pads $bin] {
                        if {[dict exists $seen $pad]} continue
                        dict set seen $pad 1
                        lassign $pad px0 py0 px1 py1
                        if {$px0 >= $x1 + $space || $px1 <= $x0 - $space} continue
                        if {$py1 <= $y0 - $space || $py0 >= $y1 + $space} continue
                        # below the strap's middle, or above it
                        if {$py0 < $y0 && $py1 <= ($y0 + $y1) / 2} {
                            set ny0 [expr {max($ny0, $py1 + $space)}]
                        } elseif {$py1 > $y1 && $py0 >= ($y0 + $y1) / 2} {
                            set ny1 [expr {min($ny1, $py0 - $space)}]
                        } else {
                            error "a $other pad at ([dbu $px0], [dbu $py0]) lies inside the $net strap at ([dbu $x0], [dbu $y0])"
                        }
                    }
                }
                if {$ny0 == $y0 && $ny1 == $y1} continue
                if {4 * ($ny1 - $ny0) < 3 * ($y1 - $y0)} {
                    error "the $net strap at ([dbu $x0], [dbu $y0]) would lose more than a quarter of its width"
                }
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $sw $metal5 $x0 $ny0 $x1 $ny1 $type
                incr narrowed
            }
        }
    }
    return $narrowed
}
progress "narrowed [narrow_straps_at_other_stacks] Metal5 straps to keep their spacing to the other net's stacks"

# every rail must still reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Fill the empty sites with the filler cells. The flow places no decap cells:
# placed before detailed routing they doubled its CPU time (run record:
# Decoupling capacitance).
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
# Extract once and read the parasitics at each corner with sign-off's
# scaling, which writes the one extraction with a capacitance unit of
# corner_cap_factor (1.12 pF at slow, 0.88 pF at fast) and leaves the
# resistance. The nominal SPEF alone read 0.59 ns more setup slack than
# sign-off at the median of the 50 worst endpoints of the clean build (run
# record: Slack correlation). The constraints come after the parasitics,
# since the port budgets follow the mean clock arrival.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $out_dir/final.spef
write_spef $out_dir/final.spef
if {![file exists $out_dir/final.spef]} {
    error "finish: extraction gave no parasitics"
}
foreach corner $repair_corners {
    set input [open $out_dir/final.spef]
    set output [open $out_dir/final_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $output "*C_UNIT $corner_cap_factor($corner) PF"
            set scaled 1
            break
        }
        puts $output $line
    }
    if {!$scaled} {
        error "finish: no *C_UNIT 1 PF line in the header of $out_dir/final.spef"
    }
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $out_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_constraints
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
