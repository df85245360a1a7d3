source flow/settings.tcl
set stage $::env(EXTRACT_STAGE)
# another layout's folder, such as the B0 stepping's
if {[info exists ::env(EXTRACT_DIR)]} {
    set build_dir $::env(EXTRACT_DIR)
}

# the sign-off's extractor, run from the DEF with the kit's rules and the technology's cut resistances: the
# layout tool's own extraction read the routed layout of run r16 0.28 ns faster at the slow corner than the
# sign-off did, with two to four times less wire resistance
read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
read_def $build_dir/$stage.def
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef

# one copy a timing corner, whose capacitance unit carries the corner's scale of wire capacitance against the
# rules' nominal value, as the sign-off's parasitics carry it (the unit of its slow and fast SPEF files)
set corner_capacitance {slow 1.12 fast 0.88}
set file [open $build_dir/$stage.spef]
set text [read $file]
close $file
foreach {corner scale} $corner_capacitance {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
        error "extract: no capacitance unit of 1 PF in $build_dir/$stage.spef"
    }
    set file [open $build_dir/${stage}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}
