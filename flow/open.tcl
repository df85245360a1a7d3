source flow/libraries.tcl
read_db $build_dir/$previous_stage.odb
read_sdc $sdc_file
source $rc_file

# options and steps that only the layout tool in use has come from its hooks, when the environment names them
proc source_hook {name} {
    if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
    }
}
source_hook open
