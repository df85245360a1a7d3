# B0 stepping: the frozen RTL with the B0 patches, and the metal-only ECO on the routed A0 database
B0 := build/b0
B0_PATCHES := eco/rtl/01_fetch_hold.patch eco/rtl/02_hold_status.patch
B0_SOURCES = $(patsubst rtl/%,$(B0)/rtl/%,$(SOURCES))

.PHONY: b0-rtl b0-eco b0-equivalence b0-signoff-run b0-scan-check b0-reset-check b0-check-floorplan \
	b0-check-insertion b0-idle-power

# patched copy of the RTL
b0-rtl: $(B0)/rtl/patched
$(B0)/rtl/patched: $(call sum,$(B0_PATCHES) $(SOURCES))
	rm -rf $(B0)/rtl
	mkdir -p $(B0)
	cp -r rtl $(B0)/rtl
	for patch in $(B0_PATCHES); do patch --batch --quiet --no-backup-if-mismatch -d $(B0) -p1 -i $(CURDIR)/$$patch \
	    || exit 1; done
	touch $@

# one layout stage a change, the first on the routed A0 database, each writing its own database
$(B0)/fetch_hold.odb: $(call sum,flow/b0_fetch_hold.tcl flow/b0_eco.tcl $(COMMON) $(BUILD)/final.odb)
$(B0)/final.odb: $(call sum,flow/b0_hold_status.tcl flow/b0_eco.tcl $(COMMON) $(B0)/fetch_hold.odb)
$(B0)/fetch_hold.odb $(B0)/final.odb:
	@mkdir -p $(B0)/logs
	A0_DATABASE=$(BUILD)/final.odb B0_DIR=$(B0) $(LAYOUT) $(STAGE_SCRIPT) 2>&1 \
	    | tee $(B0)/logs/$(basename $(notdir $(STAGE_SCRIPT))).log

$(B0)/fetch_hold.def: $(B0)/fetch_hold.odb
$(B0)/final.def $(B0)/final.v: $(B0)/final.odb
$(B0)/fetch_hold.def $(B0)/final.def $(B0)/final.v:
	@test -f $@

# each stage's wires as the sign-off's extractor reads them, and the stage's timing on them at each corner
$(B0)/fetch_hold.spef $(B0)/final.spef: $(B0)/%.spef: $(B0)/%.def flow/extract.tcl flow/settings.tcl
	EXTRACT_DIR=$(B0) EXTRACT_STAGE=$* openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl 2>&1 \
	    | tee $(B0)/logs/extract_$*.log
$(B0)/%_slow.spef $(B0)/%_fast.spef: $(B0)/%.spef
	@test -f $@
$(B0)/reports/%_timing.txt: flow/b0_report.tcl flow/timing_summary.tcl $(B0)/%.odb $(B0)/%_slow.spef $(B0)/%_fast.spef
	B0_DIR=$(B0) B0_STAGE=$* $(LAYOUT) flow/b0_report.tcl 2>&1 | tee $(B0)/logs/report_$*.log

b0-eco: $(B0)/final.odb $(B0)/final.def $(B0)/final.v $(B0)/final.spef $(B0)/reports/fetch_hold_timing.txt \
	$(B0)/reports/final_timing.txt

# the B0 netlist against the patched RTL
b0-equivalence: $(B0)/final.v $(B0)/rtl/patched
	@mkdir -p $(B0)/equivalence
	tools/equivalence.sh $(B0)/equivalence $(B0)/final.v $(EQUIVALENCE_THREADS) $(EQUIVALENCE_BUDGET_S) $(TOP) \
	    "$(INCLUDES)" $(B0_SOURCES) 2>&1 | tee $(B0)/equivalence/equivalence.log

# B0's synthesis, for the sign-off's equiv check against the patched RTL
$(B0)/synth/xsfe.v: $(B0)/rtl/patched tools/synth.tcl constraints/xsfe.sdc
	@mkdir -p $(@D) $(B0)/logs
	$(SYNTHESIS) $(@D) $(THREADS) $(TOP) "$(INCLUDES)" $(B0_SOURCES) 2>&1 | tee $(B0)/logs/synth.log

$(B0)/xsfe.gds: $(B0)/final.def flow/merge_gds.py
	$(MERGE_GDS) --def $(B0)/final.def --out $@ 2>&1 | tee $(B0)/logs/merge_gds.log

# the whole sign-off of B0, on its patched sources, then the project's own checks of B0; SIGNOFF_ARGS_B0=--record
# writes its figures to runs/signoff.csv beside A0's
SIGNOFF_ARGS_B0 ?=
b0-signoff-run: b0-sources $(B0)/xsfe.gds $(B0)/final.def $(B0)/synth/xsfe.v
	signoff run -j $(THREADS) signoff/xsfe_b0.toml $(SIGNOFF_ARGS_B0)

# the ECO rewires no scan pin, so B0's chains are A0's
$(B0)/reports/final_scan_chains.txt: $(BUILD)/reports/final_scan_chains.txt $(B0)/final.v
	@mkdir -p $(@D)
	cp $< $@

b0-scan-check: $(B0)/final.v $(B0)/reports/final_scan_chains.txt
	SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(B0)/final.v $(B0)/reports/final_scan_chains.txt \
	    $(B0)/logs/scan_shift.log

b0-reset-check: $(B0)/final.v
	SIMULATE="$(SIMULATE)" scripts/reset_check.sh $(B0)/final.v $(B0)/logs/reset_check.log

b0-check-floorplan: $(B0)/final.def $(BUILD)/scan.def
	FLOORPLAN_DEF=$(BUILD)/scan.def PLACED_DEF=$(B0)/final.def openroad -no_splash -threads $(THREADS) \
	    -exit scripts/check_floorplan.tcl 2>&1 | tee $(B0)/logs/check_floorplan.log

b0-check-insertion: $(B0)/final.def $(B0)/final_slow.spef
	INSERTION_DEF=$(B0)/final.def INSERTION_SPEF=$(B0)/final_slow.spef openroad -no_splash -threads $(THREADS) \
	    -exit scripts/insertion_delay.tcl 2>&1 | tee $(B0)/logs/insertion_delay.log

b0-idle-power: b0-sources $(B0)/final.v $(B0)/final.spef
	BENCH_DESIGN=$(B0_DESIGN) SIMULATE="$(SIMULATE)" scripts/idle_power.sh $(B0)/final.v $(B0)/final.spef \
	    build/power_b0
