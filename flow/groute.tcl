# Global routing

set stage groute
source flow/lib.tcl
source flow/block_diodes.tcl
set timed [expr {[llength $sdc_files] > 0}]
set source_stage [expr {$timed ? "cts" : "place"}]
open_stage $source_stage [expr {$timed ? $repair_corners : "slow"}]
set block [ord::get_db_block]
if {$timed} {
    set ::clock_tree_built 1
    read_constraints
    set_dont_use $place_dont_use
}

# Signal layers and their derated capacity. The clock nets keep to the layers
# whose resistance the tree was balanced with: routed on Metal2 and Metal3 as
# well, the trunk to channel 0 came out 1.3 ns later than the extractor's
# branch (slow corner, global-route parasitics).
set_route_layers

# route, keeping the overflow to report it; the router writes no report when nothing overflows
file delete -force $out_dir/groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $out_dir/groute_congestion.rpt

if {$timed} {
    # The channel fences served placement only; repair buffers and diodes join
    # no group, and with the fences kept the legalizer found no site for the
    # diodes of the channel cells (DPL-0036 on 12 diodes).
    set unfenced 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr unfenced
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    progress "took $unfenced cells out of the channel fences"

    # the channel registers were fixed beside their macro pins for the placer;
    # repair resizes some of them, so the legalizer must be free to move them
    set freed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
    progress "freed $freed fixed cells for legalization"

    # The pair buffers' output nets were kept from repair until the tree's
    # hold repair; from here on they take repair buffers and diodes too.
    set released 0
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr released
        }
    }
    progress "released $released dont_touch nets"

    # Remove the rebuffer chains and route their joined nets again. The
    # buffers are taken out by database edits and not by remove_buffers: its
    # net merge under the incremental router crashed the stage (signal 11 in
    # grt::GlobalRouter::removeNet, from dbNet::mergeNet, on the second call
    # in a build with the carried Metal5 straps). Here the buffer's loads move
    # to its input net, which the incremental route then routes again whole,
    # and the emptied output net is destroyed. A buffer whose output net
    # carries a port keeps that net and takes the input net's pins instead;
    # one with ports on both nets stays.
    proc unbuffer_rebuffer_cells {} {
        set block [ord::get_db_block]
        set removed 0
        set kept 0
        set chained {}
        foreach inst [$block getInsts] {
            if {[string match rebuffer* [$inst getName]]} {
                lappend chained $inst
            }
        }
        foreach inst $chained {
            set in_net NULL
            set out_net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                if {[$iterm isInputSignal]} {
                    set in_iterm $iterm
                    set in_net [$iterm getNet]
                } elseif {[$iterm isOutputSignal]} {
                    set out_iterm $iterm
                    set out_net [$iterm getNet]
                }
            }
            if {$in_net eq "NULL" || $out_net eq "NULL" || $in_net eq $out_net} {
                incr kept
                continue
            }
            set in_ports [llength [$in_net getBTerms]]
            set out_ports [llength [$out_net getBTerms]]
            if {$in_ports && $out_ports} {
                incr kept
                continue
            }
            if {$out_ports} {
                set keep $out_net
                set drop $in_net
            } else {
                set keep $in_net
                set drop $out_net
            }
            $in_iterm disconnect
            $out_iterm disconnect
            foreach iterm [$drop getITerms] {
                $iterm connect $keep
            }
            foreach bterm [$drop getBTerms] {
                $bterm connect $keep
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $drop
            incr removed
        }
        if {$kept} {
            progress "kept $kept rebuffer cells with ports on both nets or an unconnected pin"
        }
        return $removed
    }
    proc unchain_on_routes {} {
        global_route -start_incremental
        set removed [unbuffer_rebuffer_cells]
        global_route -end_incremental -allow_congestion

        # Clear the estimator's record of the edited nets. Only a placement
        # estimate clears it, and repair then stops on a stale record
        # (EST-0104, inconsistent parasitics state).
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        return $removed
    }

    # repair slew and timing on the global routes at both corners, then
    # legalize the new cells and route their nets again
    estimate_parasitics -global_routing
    foreach corner $repair_corners {
        progress "before repair, [timing_summary $corner]"
    }
    set before [llength [$block getInsts]]
    progress "removed [unchain_on_routes] rebuffer cells of the earlier stages"
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin
    foreach corner $repair_corners {
        progress "after setup repair, [timing_summary $corner]"
    }
    # Once more without the chains that this repair strung. In one try of
    # the clean build the removal's incremental route (FastRoute maze routing
    # inside remove_buffers) had not ended after 20 minutes and was stopped;
    # the run that gave the layout took under a minute here.
    progress "removed [unchain_on_routes] rebuffer cells"
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
    progress "repair on the global routes added [expr {[llength [$block getInsts]] - $before}] cells"
    global_route -start_incremental
    # diodes beside the macros' inputs and the gates that the macros drive,
    # after timing repair so that no repair buffer splits a diode from its pin
    set diodes [place_block_diodes $antenna_diode]
    progress "block diodes: [dict get $diodes targets] pins beside a macro, [dict get $diodes present] with a diode, [dict get $diodes added] diodes added"
    detailed_placement -max_displacement {1500 1500}
    global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/groute_congestion_incremental.rpt
    check_placement -verbose
    set misses [block_diode_misses]
    progress "block diodes after legalization: [dict get $misses misses] of [dict get $misses targets] pins without a diode within $block_diode_reach um, farthest [dict get $misses worst] um: [dict get $misses pins]"
    global_connect
    estimate_parasitics -global_routing
    foreach corner $repair_corners {
        progress "after repair, [timing_summary $corner]"
    }

    # repair antennas with diodes and report what is left
    repair_antennas $antenna_diode -iterations $antenna_iterations
    check_placement -verbose
    global_connect
    check_antennas -report_file $out_dir/groute_antennas.rpt

    # Repair and antenna repair reroute their nets incrementally without the
    # stage's -allow_congestion, which marks those nets' guides congested
    # (41,139 of 778,899 in the clean build), and the detailed router then
    # refuses the design (DRT-0352). The stage allows congestion throughout,
    # as -allow_congestion itself leaves the flag clear: write those guides
    # again without it. A full global route instead changed every route and
    # took slow setup from -1.682 to -3.366 ns and hold to -0.411 ns.
    set rewritten 0
    foreach net [$block getNets] {
        set congested {}
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} {
                lappend congested $guide
            }
        }
        foreach guide $congested {
            set layer [$guide getLayer]
            set via_layer [$guide getViaLayer]
            set box [$guide getBox]
            set jumper [$guide isJumper]
            set to_term [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $to_term
            incr rewritten
        }
    }
    progress "wrote $rewritten guides marked congested by the incremental routes again without the mark"
}
write_guides $out_dir/groute.guide

# Report timing on the global routes at both corners. After an incremental
# route that ended with congestion, antenna repair can leave no global routes
# to estimate from (EST-0005 in a clean build); the stage then says so and
# the figures after repair above stand.
if {$timed && [catch {estimate_parasitics -global_routing} message]} {
    progress "no global-route parasitics after antenna repair ($message); timing after repair is the last figure"
} elseif {$timed} {
    report_tns
    report_wns
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap input_pins fanout} -digits 3
    foreach corner $repair_corners {
        progress "[timing_summary $corner]"
    }
}

save_stage groute
