SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
# the stage whose netlist the project's own checks read
FINAL ?= final
DESIGN ?= design.json
BUILD := build/xsfe
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs

include tools/tools.mk
include eco/b0.mk
include handoff.mk

TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN))
SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
INCLUDES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN))

# each input stands as a checksum file that is rewritten only when the input's content changes, so a stage runs
# again when something that it reads has changed, and not when a file was merely touched or rebuilt alike
sum = $(patsubst %,$(SUMS)/%.sha256,$(1))
$(SUMS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
FORCE:
.PRECIOUS: $(SUMS)/%.sha256

COMMON := flow/settings.tcl flow/libraries.tcl flow/open.tcl tools/hooks/open.tcl constraints/xsfe.sdc

.PHONY: all synth floorplan place cts route-global route eco gds check-insertion check-route check-sources signoff signoff-run idle-power slack early check-floorplan picture clean cases model-test sim function ci scan-check reset-check
all: place

NETLIST ?= $(BUILD)/$(FINAL).v
include tools/equivalence.mk
include eco/eco.mk

# synthesis
synth: $(BUILD)/synth/xsfe.v
$(BUILD)/synth/xsfe.v: $(call sum,tools/synth.tcl tools/tools.mk constraints/xsfe.sdc $(DESIGN) $(SOURCES))
	@mkdir -p $(@D) $(LOGS)
	$(SYNTHESIS) $(@D) $(THREADS) $(TOP) "$(INCLUDES)" $(SOURCES) 2>&1 | tee $(LOGS)/synth.log

# layout stages, each from the database of the one before
$(BUILD)/setup.odb: $(call sum,flow/setup.tcl $(COMMON) $(BUILD)/synth/xsfe.v)
$(BUILD)/floorplan.odb: $(call sum,flow/floorplan.tcl $(COMMON) $(BUILD)/setup.odb)
$(BUILD)/scan.odb: $(call sum,flow/scan_swap.tcl $(COMMON) $(BUILD)/floorplan.odb)
$(BUILD)/grid.odb: $(call sum,flow/grid.tcl $(COMMON) $(BUILD)/scan.odb)
$(BUILD)/global.odb: $(call sum,flow/global_place.tcl $(COMMON) $(BUILD)/grid.odb)
$(BUILD)/spares.odb: $(call sum,flow/spares.tcl flow/clock_source.tcl $(COMMON) $(BUILD)/global.odb)
$(BUILD)/stitched.odb: $(call sum,flow/scan_stitch.tcl flow/clock_source.tcl $(COMMON) $(BUILD)/spares.odb)
$(BUILD)/placed.odb: $(call sum,flow/detail_place.tcl flow/fanout_tree.tcl $(COMMON) $(BUILD)/stitched.odb)
$(BUILD)/reports/place_setup.txt: $(call sum,flow/report_place.tcl $(COMMON) $(BUILD)/placed.odb)
$(BUILD)/cts.odb: $(call sum,flow/cts.tcl flow/timing_summary.tcl flow/macro_branch.tcl tools/hooks/clock_tree.tcl $(COMMON) $(BUILD)/placed.odb)
$(BUILD)/route_global.odb: $(call sum,flow/route_global.tcl flow/timing_summary.tcl $(COMMON) $(BUILD)/cts.odb)
$(BUILD)/routed.odb: $(call sum,flow/route_detail.tcl $(COMMON) $(BUILD)/route_global.odb)
$(BUILD)/final.odb: $(call sum,flow/eco.tcl flow/macro_branch.tcl flow/clock_source.tcl $(COMMON) $(BUILD)/routed.odb \
	$(BUILD)/routed_slow.spef $(BUILD)/routed_fast.spef)

STAGE_SCRIPT = $(firstword $(filter flow/%.tcl,$(patsubst $(SUMS)/%.sha256,%,$^)))
$(BUILD)/setup.odb $(BUILD)/floorplan.odb $(BUILD)/scan.odb $(BUILD)/grid.odb $(BUILD)/global.odb \
$(BUILD)/spares.odb $(BUILD)/stitched.odb $(BUILD)/placed.odb $(BUILD)/reports/place_setup.txt $(BUILD)/cts.odb \
$(BUILD)/route_global.odb $(BUILD)/routed.odb $(BUILD)/final.odb:
	@mkdir -p $(LOGS)
	$(LAYOUT) $(STAGE_SCRIPT) 2>&1 | tee $(LOGS)/$(basename $(notdir $(STAGE_SCRIPT))).log

$(BUILD)/scan.def $(BUILD)/placed.def $(BUILD)/cts.def $(BUILD)/routed.def $(BUILD)/final.def: %.def: %.odb
	@test -f $@
# the global routing stage writes its overflow figures beside its database
$(BUILD)/reports/route_global_overflow.txt: $(BUILD)/route_global.odb
	@test -f $@

# the routed and final wires, extracted as the sign-off extracts them
$(BUILD)/routed.spef: $(call sum,flow/extract.tcl flow/settings.tcl $(BUILD)/routed.def)
$(BUILD)/final.spef: $(call sum,flow/extract.tcl flow/settings.tcl $(BUILD)/final.def)
$(BUILD)/routed.spef $(BUILD)/final.spef:
	EXTRACT_STAGE=$(basename $(@F)) openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl 2>&1 \
	    | tee $(LOGS)/extract_$(basename $(@F)).log
$(BUILD)/routed_slow.spef $(BUILD)/routed_fast.spef: $(BUILD)/routed.spef
	@test -f $@
$(BUILD)/final_slow.spef $(BUILD)/final_fast.spef: $(BUILD)/final.spef
	@test -f $@

# timing of the final layout on those wires
$(BUILD)/reports/final_timing.txt: $(call sum,flow/report_final.tcl flow/timing_summary.tcl flow/macro_branch.tcl \
	    $(COMMON) $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef)
	$(LAYOUT) flow/report_final.tcl 2>&1 | tee $(LOGS)/report_final.log

# layout stream: the final DEF with the kit's cell and macro layouts
PYTHON_EXE ?= python3
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MERGE_GDS = $(PYTHON_EXE) flow/merge_gds.py --top $(TOP) \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	    --lef $(MEMORY)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --gds $(MEMORY)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	    --map $(PLATFORM)/sg13g2.map
$(BUILD)/xsfe.gds: $(call sum,flow/merge_gds.py $(BUILD)/final.def)
	$(MERGE_GDS) --def $(BUILD)/final.def --out $@ 2>&1 | tee $(LOGS)/merge_gds.log

floorplan: $(BUILD)/grid.odb
place: $(BUILD)/reports/place_setup.txt
cts: $(BUILD)/cts.odb
route-global: $(BUILD)/route_global.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/final.odb $(BUILD)/reports/final_timing.txt
gds: $(BUILD)/xsfe.gds

# pictures of the placed and the final layout
picture: $(BUILD)/placed.png $(BUILD)/final.png
$(BUILD)/placed.png: $(call sum,flow/picture.tcl flow/settings.tcl $(BUILD)/placed.def)
$(BUILD)/final.png: $(call sum,flow/picture.tcl flow/settings.tcl $(BUILD)/final.def)
$(BUILD)/placed.png $(BUILD)/final.png:
	PICTURE_STAGE=$(basename $(@F)) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit \
	    flow/picture.tcl 2>&1 | tee $(LOGS)/picture_$(basename $(@F)).log

# netlists of the placed and routed design, and their scan chains traced from port to port
$(BUILD)/placed.v: $(call sum,flow/write_netlist.tcl $(COMMON) $(BUILD)/placed.odb)
$(BUILD)/final.v: $(call sum,flow/write_netlist.tcl $(COMMON) $(BUILD)/final.odb)
$(BUILD)/placed.v $(BUILD)/final.v:
	@mkdir -p $(LOGS)
	NETLIST_STAGE=$(basename $(@F)) $(LAYOUT) flow/write_netlist.tcl 2>&1 | tee $(LOGS)/write_netlist_$(basename $(@F)).log
$(BUILD)/reports/%_scan_chains.txt: $(BUILD)/%.v
	@test -f $@

# checks
# the project's own checks of the final netlist
scan-check: $(BUILD)/$(FINAL).v $(BUILD)/reports/$(FINAL)_scan_chains.txt
	SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(BUILD)/$(FINAL).v $(BUILD)/reports/$(FINAL)_scan_chains.txt \
	    $(LOGS)/scan_shift.log

reset-check: $(BUILD)/$(FINAL).v
	SIMULATE="$(SIMULATE)" scripts/reset_check.sh $(BUILD)/$(FINAL).v $(LOGS)/reset_check.log

check-floorplan: $(BUILD)/$(FINAL).def $(BUILD)/scan.def
	PLACED_DEF=$(BUILD)/$(FINAL).def openroad -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log

# insertion delay on the routed layout's extracted wires
check-insertion: $(BUILD)/final.def $(BUILD)/final_slow.spef
	INSERTION_DEF=$(BUILD)/final.def INSERTION_SPEF=$(BUILD)/final_slow.spef openroad -no_splash -threads $(THREADS) \
	    -exit scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay.log

check-route: $(BUILD)/reports/final_timing.txt $(BUILD)/reports/route_global_overflow.txt
	python3 scripts/check_route.py --timing $(BUILD)/reports/final_timing.txt --drc $(BUILD)/reports/eco_drc.rpt \
	    --overflow $(BUILD)/reports/route_global_overflow.txt \
	    --pending signoff/pending 2>&1 | tee $(LOGS)/check_route.log

# idle power against the sustained run, on the final netlist and its extracted wires
idle-power: $(BUILD)/$(FINAL).v $(BUILD)/$(FINAL).spef
	SIMULATE="$(SIMULATE)" scripts/idle_power.sh $(BUILD)/$(FINAL).v $(BUILD)/$(FINAL).spef build/power

# the sign-off's own timing of the final layout, in both modes at every corner, and the specification's goals,
# which take the bench's figures and the die's
slack: $(BUILD)/final.def $(BUILD)/synth/xsfe.v
	signoff run -j $(THREADS) signoff/xsfe.toml --only bench,placement,slack,goals --out build/signoff/slack

# supply feed points of the sign-off, generated from the routed layout and committed; a changed grid fails here
check-sources: $(BUILD)/final.def
	python3 scripts/power_sources.py $(BUILD)/final.def $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml

early: $(BUILD)/placed.def
	signoff run -j $(THREADS) signoff/xsfe.toml --early $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)

# reference model and the bench's cases
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# every bench run in the simulator, beside the sign-off's own runs, with the memory checks bound into the
# design's memory wrappers and line store (the sign-off's bench may not reach inside the design, so they run here)
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN))
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN))
MEMORY_CHECKS = tb/memory_checks.sv
sim:
	@mkdir -p build/sim
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(SIMULATE) $(SOURCES) $(BENCH_FILES) $(MEMORY_CHECKS) --top xsfe_tb +test=$$run > build/sim/$$run.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/sim/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code)"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ] || failed=1; \
	done; exit $$failed

# function group of the sign-off: lock, design, bench, coverage, mutants and the planted faults
function:
	signoff run -j $(THREADS) signoff/xsfe.toml --only lock,design,bench,coverage,mutants,faults

# each step runs, whatever the one before it did, and the last line counts them
run_steps = @passed=0; failed=0; for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the whole sign-off on the final layout, then the project's own checks of what it does not measure
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run: $(BUILD)/xsfe.gds $(BUILD)/final.def $(BUILD)/synth/xsfe.v
	signoff run -j $(THREADS) signoff/xsfe.toml $(SIGNOFF_ARGS)

# the kit's extra DRC rules, which the whole sign-off leaves out above 10,000 cells, with the time-outs raised: make
# writes build/xsfe_extra.toml from signoff/xsfe.toml with only those two settings changed. On one job the deck ran
# flat in one process and had written nothing after 165 minutes (run r25); with eight the sign-off runs it in parts,
# up to four at once, in about 16 GB (run r26)
EXTRA_DRC_PATIENCE ?= 20
EXTRA_DRC_JOBS ?= 8
.PHONY: extra-drc
extra-drc: $(BUILD)/xsfe.gds $(BUILD)/final.def
	@mkdir -p build/signoff
	( echo '# written by make extra-drc from signoff/xsfe.toml; not committed'; \
	  sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = $(EXTRA_DRC_PATIENCE)/' \
	    signoff/xsfe.toml ) > build/xsfe_extra.toml
	grep -q '^extra_rules = true$$' build/xsfe_extra.toml
	signoff run -j $(EXTRA_DRC_JOBS) build/xsfe_extra.toml --only drc --out build/signoff/xsfe_extra

# share of each control net's capacitance (every net ahead of a set or reset pin, and the control trees' nets)
# that couples to other nets, on the final layout's slow extraction: a bound on crosstalk by charge sharing that
# leaves out how hard each driver holds its net. COUPLING_ARGS=--max-share 0.3 makes it a check
COUPLING_ARGS ?=
.PHONY: control-coupling
control-coupling: $(BUILD)/final.odb $(BUILD)/final_slow.spef
	@mkdir -p $(LOGS)
	$(LAYOUT) tools/control_coupling.tcl 2>&1 | tee $(LOGS)/control_coupling.log > /dev/null
	python3 scripts/coupling_ratio.py $(LOGS)/control_coupling.log $(COUPLING_ARGS)

# the kit's density rules, which the whole sign-off does not run, on A0's GDS as the layout writes it, with no fill:
# make writes build/xsfe_density.toml from signoff/xsfe.toml with only density = true added to [decks]. The kit's
# fill script fills only inside a seal ring, which is the chip's, so the rules that set a minimum density are expected
# to fail here; a rule that caps density can't be mended by fill and stands as the block's
.PHONY: density
density: $(BUILD)/xsfe.gds $(BUILD)/final.def
	@mkdir -p build/signoff
	( echo '# written by make density from signoff/xsfe.toml; not committed'; \
	  sed -e 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/xsfe.toml ) > build/xsfe_density.toml
	grep -q '^density = true$$' build/xsfe_density.toml
	signoff run -j $(THREADS) build/xsfe_density.toml --only drc --out build/signoff/xsfe_density

# the same density rules on a filled copy of A0's GDS, as the chip would fill it: the kit's fill script fills the
# hole of a seal ring, so scripts/fill_density.py puts a ring just outside a copy of the block, the script fills each
# of its three areas (active and poly, Metal1 to Metal5, TopMetal1 and TopMetal2) in a run of its own, and the fill
# shapes go flat into the top cell of a copy of the GDS without the ring. drc and lvs then read that copy, so fill
# that breaks a spacing rule or shorts a net fails here. The delivered GDS stays unfilled
FILL_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
FILL_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r $(FILL_SCRIPT)
FILL_DIR := build/fill
$(FILL_DIR)/sealed.gds: $(BUILD)/xsfe.gds scripts/fill_density.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_density.py seal $< $@
$(FILL_DIR)/activ.gds: $(FILL_DIR)/sealed.gds
	$(FILL_RUN) -rd output_file=$@ -rd no_metal -rd no_topmetal $< > $(FILL_DIR)/activ.log 2>&1
$(FILL_DIR)/metal.gds: $(FILL_DIR)/sealed.gds
	$(FILL_RUN) -rd output_file=$@ -rd no_activ -rd no_topmetal $< > $(FILL_DIR)/metal.log 2>&1
$(FILL_DIR)/top.gds: $(FILL_DIR)/sealed.gds
	$(FILL_RUN) -rd output_file=$@ -rd no_activ -rd no_metal $< > $(FILL_DIR)/top.log 2>&1
$(BUILD)/xsfe_filled.gds: $(BUILD)/xsfe.gds $(FILL_DIR)/activ.gds $(FILL_DIR)/metal.gds $(FILL_DIR)/top.gds
	$(PYTHON_EXE) scripts/fill_density.py merge $(BUILD)/xsfe.gds $@ $(filter $(FILL_DIR)/%,$^) | tee $(FILL_DIR)/merge.log
.PHONY: density-filled
density-filled: $(BUILD)/xsfe_filled.gds $(BUILD)/final.def
	@mkdir -p build/signoff
	( echo '# written by make density-filled from signoff/xsfe.toml; not committed'; \
	  sed -e 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' \
	      -e 's|^gds = "$$layout/xsfe.gds"$$|gds = "$$layout/xsfe_filled.gds"|' signoff/xsfe.toml ) > build/xsfe_filled.toml
	grep -q '^density = true$$' build/xsfe_filled.toml
	grep -q '^gds = "$$layout/xsfe_filled.gds"$$' build/xsfe_filled.toml
	signoff run -j $(THREADS) build/xsfe_filled.toml --only drc,lvs --out build/signoff/xsfe_filled

SIGNOFF_STEPS = signoff-run check-sources check-route check-floorplan check-insertion scan-check reset-check \
	idle-power equivalence b0-eco b0-signoff-run b0-equivalence b0-check-floorplan b0-check-insertion b0-scan-check \
	b0-reset-check b0-idle-power xor-below-metal1 handoff-A0 handoff-B0
signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# continuous integration
CI_STEPS = model-test sim b0-sim function place early eco check-route slack check-floorplan scan-check reset-check equivalence
ci:
	$(call run_steps,$(CI_STEPS))
