SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
DESIGN ?= design.json
BUILD := build/xsfe
SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs

include tools/tools.mk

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

COMMON := flow/settings.tcl flow/libraries.tcl flow/open.tcl constraints/xsfe.sdc

.PHONY: all synth floorplan place early check-floorplan picture clean
all: place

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
$(BUILD)/spares.odb: $(call sum,flow/spares.tcl $(COMMON) $(BUILD)/global.odb)
$(BUILD)/stitched.odb: $(call sum,flow/scan_stitch.tcl $(COMMON) $(BUILD)/spares.odb)
$(BUILD)/placed.odb: $(call sum,flow/detail_place.tcl $(COMMON) $(BUILD)/stitched.odb)
$(BUILD)/reports/place_setup.txt: $(call sum,flow/report_place.tcl $(COMMON) $(BUILD)/placed.odb)

STAGE_SCRIPT = $(firstword $(filter flow/%.tcl,$(patsubst $(SUMS)/%.sha256,%,$^)))
$(BUILD)/setup.odb $(BUILD)/floorplan.odb $(BUILD)/scan.odb $(BUILD)/grid.odb $(BUILD)/global.odb \
$(BUILD)/spares.odb $(BUILD)/stitched.odb $(BUILD)/placed.odb $(BUILD)/reports/place_setup.txt:
	@mkdir -p $(LOGS)
	$(LAYOUT) $(STAGE_SCRIPT) 2>&1 | tee $(LOGS)/$(basename $(notdir $(STAGE_SCRIPT))).log

$(BUILD)/scan.def $(BUILD)/placed.def: %.def: %.odb
	@test -f $@

floorplan: $(BUILD)/grid.odb
place: $(BUILD)/reports/place_setup.txt

# picture of the placed layout
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(call sum,flow/picture.tcl flow/settings.tcl $(BUILD)/placed.def)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# checks
check-floorplan: $(BUILD)/placed.def $(BUILD)/scan.def
	openroad -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(BUILD)/placed.def
	signoff run -j $(THREADS) signoff/xsfe.toml --early $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)
