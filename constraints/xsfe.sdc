source /opt/signoff/sdc.tcl

# sign-off names the mode in SIGNOFF_MODE; the layout flow leaves it unset, so that scan_en and scan_mode stay
# free and both the functional and the shift paths are timed and repaired at the core period
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} elseif {![info exists timing_mode]} {
    set timing_mode implementation
}

# clk_core
set core_period [expr {$timing_mode eq "shift" ? 40.0 : 6.45}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ring
set ring_period 40.0
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.2 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test mode
if {$timing_mode eq "func"} {
    # functional operation: the reset bypass is off
    set_case_analysis 0 [get_ports scan_mode]
    # functional operation: the core chains capture and the clock gates follow their enables. These pins are held
    # in place of scan_en, which stays free so that its paths to the ring chain's scan enables are timed here
    # against clk_ring.
    set ring_scan_enables [lmap pin [get_pins -of_objects [all_registers -clock clk_ring] -filter "lib_pin_name == SCE"] {
        get_full_name $pin
    }]
    set core_scan_enables [lmap pin [get_pins */SCE] {
        if {[get_full_name $pin] in $ring_scan_enables} continue
        set pin
    }]
    set_case_analysis 0 $core_scan_enables
} elseif {$timing_mode eq "shift"} {
    # scan shift: the raw reset ports reach the flops past their synchronizers; scan_en stays free, so its own
    # paths to the scan enables and the clock gates' test inputs are timed against the scan port budget
    set_case_analysis 1 [get_ports scan_mode]
    # the ring chain shifts on clk_ring, asynchronous to clk_core. Its scan enables are held here, because scan_en
    # timed against both clocks in one mode would cross between them with no bound, and func times them instead.
    set_case_analysis 1 [get_pins -of_objects [all_registers -clock clk_ring] -filter "lib_pin_name == SCE"]
} else {
    # the flow holds scan_mode as the functional mode does, and shift times the reset bypass behind it
    set_case_analysis 0 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {cs_tready lane_valid* lane_last* lane_data* lane_tag*}]
set_load 0.030 [get_ports {ring_out_data* ring_out_valid scan_out*}]

set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# codestream
set codestream_inputs [get_ports {cs_tdata* cs_tkeep* cs_tvalid cs_tlast}]
set_input_delay {*}$core_outside -max 2.9 $codestream_inputs
set_input_delay {*}$core_outside -min 0.0 $codestream_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports cs_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cs_tready]

# lanes
set lane_outputs [get_ports {lane_valid* lane_last* lane_data* lane_tag*}]
set_input_delay {*}$core_outside -max 2.6 [get_ports lane_ready*]
set_input_delay {*}$core_outside -min 0.0 [get_ports lane_ready*]
set_output_delay {*}$core_outside -max 2.6 $lane_outputs
set_output_delay {*}$core_outside -min 0.0 $lane_outputs

# register ring
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan, at half the period of each chain's clock
set core_scan_inputs [get_ports {scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[16]}]

# scan_en takes half the period of the clock that it is timed against, clk_ring at the ring chain in func and
# clk_core at the core chains and clock gates in shift. The flow gives it one core period from the port, and the
# crossing bound below to the ring chain, both tighter than the shift budget, so that its tree is built for it
# without an exception.
set scan_enable [get_ports scan_en]
if {$timing_mode eq "func"} {
    set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] $scan_enable
    set_input_delay {*}$ring_outside -min 0.0 $scan_enable
} else {
    set scan_enable_delay [expr {$timing_mode eq "implementation" ? 0.0 : 0.5 * $core_period}]
    set_input_delay {*}$core_outside -max $scan_enable_delay $scan_enable
    set_input_delay {*}$core_outside -min 0.0 $scan_enable
}

# resets
# rst_core_n and rst_ring_n are asynchronous and are released through two-stage synchronizers, so each is bounded
# to one core period and has no hold check
set_max_delay 6.45 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ring handshake
# the only paths between the clocks are the request, acknowledge and core-ready levels into sync_2ff and the held
# address, data, command and read-data registers that those levels qualify; each is bounded to one core period
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the same crossings: the synchronizers and the qualifying levels make hold between the clocks meaningless
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
