# synthesis: gatesyn runs tools/synth.tcl with OUT_DIR THREADS TOP INCLUDES SOURCES..
SYNTHESIS = gatesyn tools/synth.tcl

# layout stages: laypnr runs one flow/*.tcl script and exits
LAYOUT = laypnr -threads $(THREADS) -exit
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks

# simulation: Poppy compiles and runs the bench at once, in four states, with the kit's models of the SRAM
# and the clock gate cell, and without their timing checks
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIMULATE = poppy sim -nospecify \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
