source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
read_def $::env(HANDOFF_DEF)

# every layer that the block uses is blocked over the whole outline, so the chip routes over it on TopMetal2
# only and reaches the pins at the edges
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
