source flow/libraries.tcl
read_db $build_dir/$previous_stage.odb
read_sdc $sdc_file
source $rc_file
