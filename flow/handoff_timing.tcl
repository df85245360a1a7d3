source flow/settings.tcl

set layout_def $::env(HANDOFF_DEF)
set parasitics $::env(HANDOFF_SPEF)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set liberty_file $::env(HANDOFF_LIBERTY)
set constraints $::env(HANDOFF_CONSTRAINTS)
set written_sdc $::env(HANDOFF_SDC)

# the libraries of this corner alone, since a model written with several corners loaded takes the slow
# corner's clock-to-output at the fast one too
set library_corner [lindex [split $corner _] 0]
define_corners $library_corner
foreach library $libraries($library_corner) {
    read_liberty -corner $library_corner $library
}

# the routed DEF rather than the database, so that timing is read without the settings that the layout
# steps store in the database, as the sign-off reads it
read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
read_def $layout_def
read_spef $parasitics

# constraints of the mode, first without the drivers on the inputs, since a driving cell would be counted
# into every arc of the model and the chip counts its own drivers again
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set source [open $constraints]
set lines [split [read $source] \n]
close $source
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {![llength $drivers]} {
    error "$constraints has no set_driving_cell line"
}
set model_sdc [file rootname $liberty_file].model.sdc
set model [open $model_sdc w]
puts $model [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $model
read_sdc $model_sdc

puts "model constraints, $mode at $corner"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_timing_model -library_name xsfe_${mode}_${corner} -cell_name $design $liberty_file

# the constraints as the timer sees them, drivers included, with the port delays' reference pin chosen at
# this corner
foreach line $drivers {
    uplevel #0 $line
}
puts "full constraints, $mode at $corner"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_sdc $written_sdc
file delete $model_sdc
