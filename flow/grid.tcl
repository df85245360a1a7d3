source flow/settings.tcl
set previous_stage scan
source flow/open.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell rows: Metal1 rails, Metal5 across and TopMetal1 up, which are the block's supply pins
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width \
    -pitch [expr {$metal5_strap_pitch_rows * $row_height}] \
    -offset [expr {($metal5_strap_first_row + 0.5) * $row_height - $metal5_strap_width / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset $topmetal1_strap_offset
# each rail meets TopMetal1 through a stack one cut wide, on the routing tracks: it carries a few microamperes,
# and stacks as wide as the strap took six of the nineteen vertical tracks of every fifth gcell
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1 -ongrid {Metal2 Metal3 Metal4}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: Metal5 across each macro meets its Metal4 supply pins
define_pdn_grid -name memories -macro -cells $memory_master -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
    -offset $memory_strap_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/grid.odb
