# design
set design xsfe
set build_dir build/xsfe
set netlist $build_dir/synth/xsfe.v
set sdc_file constraints/xsfe.sdc

# kit: cells and technology as the flow's platform has them, which sign-off reads too
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memory_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set memory_master RM_IHPSG13_2P_256x32_c2_bm_bist
set memory_lef $memory_dir/lef/$memory_master.lef
set corners {slow fast}
set libraries(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $memory_dir/lib/${memory_master}_slow_1p08V_125C.lib]
# the memory has no fast view at -40 C, so its -55 C view stands in
set libraries(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $memory_dir/lib/${memory_master}_fast_1p32V_m55C.lib]
set rc_file $platform_dir/setRC.tcl
set site CoreSite
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}
set clock_gate_cell sg13g2_slgcp_1
set buffer_cells {sg13g2_buf_* sg13g2_dlygate4sd*}
set inverter_cells sg13g2_inv_*

# routing
set signal_layers Metal2-Metal5
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# floorplan
set utilization 0.62
set aspect_ratio 1.5
# core outline in um, computed from the netlist frozen with the RTL at 62% and 1.5:1
set frozen_core {1829.28 2744.28}
# core margins keep the core on the site grid in x and on the row grid in y
set core_margin_x 10.08
set core_margin_y 11.34
set west_strip_width 400.0
# the global router's gcells: squares of 15 tracks of 0.48 um from the die's origin, as its congestion reports
# give them. A gcell row that a macro's pin edge cuts keeps little of the macro's side, so the pins lie in the row
# on the channel's side, this far into it, and that row keeps most of its tracks
set gcell_size 7.2
set macro_pin_inset 1.0
set column_east_inset 0.0
# channels between the pin edges of facing pairs, in gcells less the two insets (15 gives 106.0 um); the line
# memories' channel is the middle one
set macro_channel_gcells 15
set line_channel_gcells 16
set macro_channel [expr {$macro_channel_gcells * $gcell_size - 2 * $macro_pin_inset}]
set line_channel [expr {$line_channel_gcells * $gcell_size - 2 * $macro_pin_inset}]
# backs of two pairs stand at least this far apart, and as much more as the gcell rows then give
set macro_back_gap_min 8.0
set macro_halo 4.0
set memory_clock_pins {[AB]_CLK}
set channel_reach 30.0
# constant macro pins of one value share a tie in runs of up to eight pins, the kit's fanout limit, within this span
set tie_group_size 8
set tie_group_span 20.0
set bank_pattern *u_banks*gen_bank*
set line_memory_pattern *u_line_store*gen_memory*
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set west_pins {cs_tdata* cs_tkeep* cs_tvalid cs_tlast cs_tready}
set west_pin_span 400.0
set lane_pins {lane_valid lane_last lane_ready lane_data lane_tag}
set lane_pin_widths {1 1 1 64 16}

# power grid
set rail_width 0.44
# Metal5 straps over the rows stay under 1.4 um and run midway between two rails: a wider strap needs two
# cuts in each via, and the grid builder then leaves the rails beside it without their stacks up to TopMetal1
set metal5_strap_width 1.2
set metal5_strap_pitch_rows 16
set metal5_strap_first_row 2
# each macro gets its own Metal5 pairs every 30 um, so that VDD crosses the VDD! pins in the third of the
# macro nearest its pin edge, whichever way the macro is mirrored
set memory_strap_width 2.2
set memory_strap_pitch 30.0
set memory_strap_offset 5.0
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6

# scan
set scan_flop sg13g2_sdfrbp_1
set core_chain_count 16
set ring_chain_port 16
set synchronizer_first_stage *.stage1*

# placement
set place_density 0.70
# trees planned by place for scan enable and for reset nets with more loads than this
set control_tree_min_sinks 64
set control_leaf_buffer sg13g2_buf_4
set control_branch_buffer sg13g2_buf_8
# a repeater on each tree connection longer than this, in um
set control_repeater sg13g2_buf_8
set control_repeat_span 400.0

# spares
set spare_share 0.025
set spare_cluster {sg13g2_sdfrbp_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_mux2_1 1 sg13g2_inv_1 2}
set spare_stall_net fetch_stall
set spare_stall_distance 80.0

# reports
set report_path_count 20

# clock tree
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_buffer_pattern sg13g2_buf_*
set tree_root_buffer sg13g2_buf_16
# the kit's fanout limit of 8 binds clock nets too, so no leaf buffer drives more than 8 sinks
set tree_leaf_size 8
# skew bound, where the tree builder takes one: the port registers must stay within 300 ps of
# their mean arrival
set tree_max_skew 0.12
# hold into the macros' address and write-data pins needs this margin to hold once the layout is routed
set hold_margin 0.1
# the specification's limit on insertion delay at the slow corner, in ns
set insertion_limit 3.0
# the macro branch leads the registers of its own gated branch by this much, so that the memories' long
# clock-to-output has room before the read registers
set macro_lead 0.4
set macro_leaf_buffer sg13g2_buf_8
# the channels between facing pairs are full, so a pair's leaf buffer lands beside the column; taps are sought
# within this reach of it, and the wire to a tap is priced at 0.06 ps per um
set macro_tap_reach 900.0
set macro_tap_wire_delay 0.00006
set macro_tap_rounds 5
# a leaf buffer with its wire to the pins, before the first round measures it
set macro_leaf_delay 0.3
set macro_tap_tolerance 0.05

# global routing
# Each layer keeps back a share of its tracks for what the global router does not count: the pin access, and room
# for the detailed router to move. The router counts the grid's stacks and straps as obstructions of their own. In
# the routed layout of run r25, wires under 3 um (the pin access) took 4.1% of Metal2's tracks over the core and
# 4.9% in the band east of the column, 1.7% and 2.5% of Metal3's, 0.3% and 0.5% of Metal4's and 0.1% and 0.3% of
# Metal5's. Metal2, which carries the pin access, keeps back five times its share, Metal3 about eight times, and
# Metal4 and Metal5 a tenth or less of their tracks. With the earlier 0.40, 0.30, 0.10 and 0.15 the layout of
# run r25 ended 7 tracks over on 7 edges (record of run r26). With 0.20 and 0.15 on Metal2 and Metal3, one track
# more of each a gcell, three draws of the placer ended 0, 1 and 3 tracks over, against 0, 4 and 5 with 0.25 and
# 0.20 (runs r27 and r28), and two placements of run r32 ended 1 and 0 tracks over against 5 and 11.
set layer_adjustments {Metal2 0.20 Metal3 0.15 Metal4 0.05 Metal5 0.10}
set congestion_iterations 50
set diode_cell sg13g2_antennanp
set antenna_margin 10

# detailed routing
set bottom_routing_layer Metal2
set top_routing_layer Metal5
# fill cells only, placed before detailed routing: the kit's decap cells break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
# the kit's own extraction rules, which the sign-off extracts with too; the platform's rules read the routed
# layout of run r14 about 0.08 ns faster on its worst paths
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
