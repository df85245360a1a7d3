# hand-off views of both revisions, each from its routed layout and from the sign-off run that judged that layout
HANDOFF ?= build/handoff
A0_LAYOUT ?= build/xsfe
A0_SDC ?= constraints/xsfe.sdc
A0_SIGNOFF ?= build/signoff/xsfe
B0_LAYOUT ?= build/b0
B0_SDC ?= constraints/xsfe.sdc
B0_SIGNOFF ?= build/signoff/xsfe_b0

HANDOFF_MODES := func shift
HANDOFF_MODEL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_REPORTS := setup hold min_period min_pulse_width max_skew max_slew max_capacitance max_fanout

.PHONY: handoff handoff-A0 handoff-B0 xor-below-metal1 pin-table
handoff: handoff-A0 handoff-B0 xor-below-metal1

# the respin changes metal only, so every layer below Metal1 of the two revisions must be equal
XOR_THREADS ?= 2
xor-below-metal1: $(A0_LAYOUT)/xsfe.gds $(B0_LAYOUT)/xsfe.gds
	@mkdir -p $(HANDOFF)/logs
	$(PYTHON_EXE) scripts/xor_below_metal1.py $(A0_LAYOUT)/xsfe.gds $(B0_LAYOUT)/xsfe.gds \
	    --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(XOR_THREADS) \
	    2>&1 | tee $(HANDOFF)/logs/xor_below_metal1.log

# the integration notes' pin and scan port tables, from A0's routed DEF
pin-table: $(A0_LAYOUT)/final.def $(A0_LAYOUT)/reports/final_scan_chains.txt
	python3 scripts/pin_table.py $< --chains $(word 2,$^) --update doc/integration.rst

# timing model and constraints of revision $(1) in mode $(2) at corner $(3), each in a layout run of its own
define handoff_timing
$(HANDOFF)/$(1)/liberty/xsfe_$(2)_$(3).lib $(HANDOFF)/$(1)/sdc/xsfe_$(2)_$(3).sdc &: flow/handoff_timing.tcl \
	    flow/settings.tcl $($(1)_SDC) $($(1)_LAYOUT)/final.def $($(1)_SIGNOFF)/parasitics/$(3).spef \
	    $(HANDOFF)/$(1)/reports/power.txt
	@mkdir -p $(HANDOFF)/$(1)/liberty $(HANDOFF)/$(1)/sdc $(HANDOFF)/logs
	HANDOFF_DEF=$($(1)_LAYOUT)/final.def HANDOFF_SPEF=$($(1)_SIGNOFF)/parasitics/$(3).spef \
	    HANDOFF_CONSTRAINTS=$($(1)_SDC) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	    HANDOFF_LIBERTY=$(HANDOFF)/$(1)/liberty/xsfe_$(2)_$(3).lib HANDOFF_SDC=$(HANDOFF)/$(1)/sdc/xsfe_$(2)_$(3).sdc \
	    $$(LAYOUT) flow/handoff_timing.tcl 2>&1 | tee $(HANDOFF)/logs/$(1)_timing_$(2)_$(3).log
endef

# every view of revision $(1)
define handoff_views
$(1)_VIEWS := xsfe.gds xsfe.lef xsfe.v \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
	    liberty/xsfe_$(mode)_$(corner).lib sdc/xsfe_$(mode)_$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),spef/xsfe_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach report,$(HANDOFF_REPORTS),\
	    reports/timing/$(mode)/$(corner)/$(report).rpt))) \
	reports/power.txt reports/power/instances.tsv reports/signoff.json

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
$(HANDOFF)/$(1)/SHA256SUMS: $$(addprefix $(HANDOFF)/$(1)/,$$($(1)_VIEWS))
	cd $(HANDOFF)/$(1) && sha256sum $$($(1)_VIEWS) > SHA256SUMS

# the sign-off run must have read this revision's DEF, GDS and constraints, and its power is summed up here
$(HANDOFF)/$(1)/reports/power.txt: scripts/handoff_signoff.py $($(1)_SIGNOFF)/report.json $($(1)_LAYOUT)/final.def \
	    $($(1)_LAYOUT)/xsfe.gds $($(1)_SDC)
	@mkdir -p $$(@D)
	python3 scripts/handoff_signoff.py --report $($(1)_SIGNOFF)/report.json --input $($(1)_LAYOUT)/final.def \
	    --input $($(1)_LAYOUT)/xsfe.gds --input $($(1)_SDC) --power $$@

$(HANDOFF)/$(1)/reports/signoff.json: $($(1)_SIGNOFF)/report.json $(HANDOFF)/$(1)/reports/power.txt
	cp $$< $$@
$(HANDOFF)/$(1)/reports/power/%: $($(1)_SIGNOFF)/power/% $(HANDOFF)/$(1)/reports/power.txt
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/reports/timing/%.rpt: $($(1)_SIGNOFF)/timing/%.rpt $(HANDOFF)/$(1)/reports/power.txt
	@mkdir -p $$(@D)
	cp $$< $$@

# parasitics as the sign-off extracted them, one file a corner
$(HANDOFF)/$(1)/spef/xsfe_%.spef: $($(1)_SIGNOFF)/parasitics/%.spef $(HANDOFF)/$(1)/reports/power.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/xsfe.gds: $($(1)_LAYOUT)/xsfe.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/xsfe.v: $($(1)_LAYOUT)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/xsfe.lef: flow/handoff_abstract.tcl flow/settings.tcl $($(1)_LAYOUT)/final.def
	@mkdir -p $$(@D) $(HANDOFF)/logs
	HANDOFF_DEF=$($(1)_LAYOUT)/final.def HANDOFF_LEF=$$@ $$(LAYOUT) flow/handoff_abstract.tcl 2>&1 \
	    | tee $(HANDOFF)/logs/$(1)_abstract.log

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),\
	$(eval $(call handoff_timing,$(1),$(mode),$(corner)))))
endef

$(foreach revision,A0 B0,$(eval $(call handoff_views,$(revision))))
