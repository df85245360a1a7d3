lassign $argv out_dir threads top includes
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $threads

# libraries, slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $memories/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# scan flops stay out so that every register maps to a plain flop for the scan swap after the floorplan
set_dont_use -quiet {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, stored uninverted, for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach folder $includes {
    lappend rtl_options -include $folder
}
# trial sizes: PARAMETERS="LANES=9" overrides the top's defaults
if {[info exists ::env(PARAMETERS)]} {
    foreach setting $::env(PARAMETERS) {
        lappend rtl_options -parameter $setting
    }
}
read_rtl {*}$rtl_options {*}$sources
link_design

# instantiated clock gates stay, the always-enabled ones too
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff constraints/xsfe.sdc

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt
write_netlist $out_dir/xsfe.v
