source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
source flow/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc $sdc_file

write_db $build_dir/setup.odb
