# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set ring_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set run_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set record_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_macros [list $ring_macro $run_macro $record_macro]
set macro_lefs {}
foreach macro $sram_macros {
    lappend macro_lefs $sram_dir/lef/$macro.lef
}
set corner_names {slow fast typ}
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
set corner_suffix(typ) {typ_1p20V_25C typ_1p20V_25C}
foreach corner $corner_names {
    lassign $corner_suffix($corner) cell_suffix macro_suffix
    set corner_libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach macro $sram_macros {
        lappend corner_libs($corner) $sram_dir/lib/${macro}_$macro_suffix.lib
    }
}
# Threads of every flow stage, pinned so that a run repeats exactly: 8 of
# the 15 cores, which leaves room for a second flow run, the bench and CI.
set thread_count 8

# Wire model for placement and global-route estimates. Capacitance in fF/um
# at the nominal extraction: a least-squares fit of sign-off's extracted net
# capacitance to each net's routed length per layer (39,329 nets of the
# development layout; scripts/fit_wire_rc.py). Resistance in kohm/um is the
# platform's (setRC.tcl); cut resistance in ohms is the technology LEF's,
# which sign-off's extraction uses. Sign-off scales the nominal capacitance by
# these factors at each corner.
set wire_capacitance {Metal2 0.148 Metal3 0.173 Metal4 0.175 Metal5 0.188}
set wire_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
set signal_wire_capacitance 0.172
set cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
array set corner_cap_factor {slow 1.12 typ 1.0 fast 0.88}

# Synthesis
set top_module dpc
set synth_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_antennanp sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Floorplan
set target_utilization 0.52
set frozen_width 2900.16
set placement_growth 0.11
set edge_margin 10.08
set ring_channel 100.0
set ring_corridor 70.0
set ring_pair_gap 3.78
set run_macro_gap 10.0
set record_macro_gap 10.0
set macro_halo 40.0
# Ring pair buffers: "middle" puts each at the mean x of its macro pins,
# "mouth" just east of the column at the channel mouth; the channel fence
# reaches this far east of the column.
set pair_buffer_site mouth
set pair_buffer_mouth_offset 12.0
set channel_mouth_extension 40.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5
set notch_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# Pins
set pin_layer_horizontal_edge Metal2
set pin_layers_vertical_edge {Metal3 Metal5}
set pin_width 0.26
set pin_depth 1.0

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 10.0
set strap_spacing 4.0
set strap_pitch 40.0
set strap_offset 2.0
set rail_via_columns 4
set spread_layer Metal5
set spread_width 4.0
# Each Metal5 spread strap lies centred on a cell rail of its own net, so that
# no rail runs under a strap of the other net: a pair every 16 rows (60.48 um),
# VDD on a VDD rail and VSS on the VSS rail 11.34 um above it, 1.56 um clear of
# the rails between. At a 60 um pitch the straps drifted across the rails, the
# grid stage removed the 1,818 via stacks of the rails that they covered, and
# those rails were fed only from their ends (9.21% static drop at sign-off).
set spread_spacing 7.34
set spread_pitch 60.48
set spread_offset 18.9
# the spread straps stop this far east of the ring column along the channels
set spread_clear_east 105.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 16.0
set supply_pin_length 10.0

# Placement
set place_density 0.40
# Setup margin of the placement and clock tree repairs. Logic-bound paths
# lost up to 0.14 ns from these estimates to sign-off's parasitics in the
# clean build of the closure pass (slack correlation record). The ring read
# paths lose 1 to 4 ns to the global router's detours around the macros,
# which only the global-route repair sees.
set setup_margin 0.15
set scan_chain_count 8
set scan_cell(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_cell(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_cell(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_cell(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set place_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Clock tree
# The leaf buffers of the tree builder drive at most 8 registers within
# 60 um, which a 4x buffer serves. As 16x buffers they drew 20.3 mW of the
# power virus's 108.3 mW in release 1.0 (run record: Clock power).
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_sink_buffer sg13g2_buf_4
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_macro_diameter 200
set clock_buffer_distance 600
set clock_wire_layers {Metal4 Metal5}
set clock_gate_offset 25.0
# A clock gate further than this (um, x plus y) from its registers' center is
# moved there before its subtree is built.
set clock_gate_move 100.0
set clock_subtree_buffer sg13g2_buf_4
# Behind the clock gates the leaves of a gated subtree spread wider than the
# tree builder's, and 8x leaves and 16x branches bring its sinks 0.13 ns
# earlier than 4x and 8x, for little power since the gates stop them.
set clock_leaf_buffer sg13g2_buf_8
set clock_branch_buffer sg13g2_buf_16
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_offset 15.0
set clock_delay_buffer sg13g2_buf_4
set clock_hoist_margin 0.10
set clock_corridor_buffer sg13g2_buf_16
set clock_corridor_step 700.0
set repair_corners {slow fast}
# Hold margin of the clock tree and global-route repairs. The global-route
# estimate gave up to 0.068 ns more hold slack than sign-off's parasitics at
# the fast corner, 0.044 ns at the 90th percentile of the 50 worst endpoints
# (slack correlation record).
set hold_margin 0.05

# Global route
# Setup margin of the global-route repair. Its estimate gave 0.31 ns more
# setup slack than sign-off's parasitics at the median of the 50 worst
# endpoints of the clean build, 0.52 ns at the 90th percentile (slack
# correlation record).
set route_setup_margin 0.55
# Metal2 below 0.65 and Metal4 at 0.05, so that the router finds vertical
# tracks east of the ring column: at 0.65 and 0.15 it took short extractor
# and ring address nets around the column, up to 8.5 times their
# half-perimeter (run record: Slack from clock tree to global route). Metal2
# at 0.4, not release 1.1's 0.15: at 0.15 the detailed router took 2 h 07
# min and 28 passes on the repaired RTL at 12 threads, most of them
# single-threaded on Metal2, and at 0.4 it took 54 min and 8 passes at 6
# threads, with better slack at global route (run record: Sign-off of the
# repaired RTL).
set route_adjustment(Metal2) 0.4
# Metal3 at 0.3: the channel mouths have only Metal3 and Metal5 for the
# buses that leave the channels (about 250 nets a mouth), and at 0.5 the
# 5-iteration probe overflowed there (1,544 against 1,170 at 0.3).
set route_adjustment(Metal3) 0.3
set route_adjustment(Metal4) 0.05
set route_adjustment(Metal5) 0.15
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
# repair antennas within this margin of the rule (percent of the ratio)
set antenna_ratio_margin 20

# Detailed route
set route_end_iteration 64

# Finishing
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set stdcell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
