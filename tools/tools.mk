# synthesis: gatesyn runs tools/synth.tcl with OUT_DIR THREADS TOP INCLUDES SOURCES..
SYNTHESIS = gatesyn tools/synth.tcl

# layout stages: laypnr runs one flow/*.tcl script and exits
LAYOUT = laypnr -threads $(THREADS) -exit
