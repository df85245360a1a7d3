source flow/settings.tcl
set stage $::env(EXTRACT_STAGE)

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
