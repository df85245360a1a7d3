source flow/settings.tcl
set previous_stage stitched
source flow/open.tcl

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair on legal places, then legal again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
