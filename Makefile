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

.PHONY: all synth floorplan place cts check-insertion early check-floorplan picture clean cases model-test sim function ci scan-check reset-check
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
$(BUILD)/cts.odb: $(call sum,flow/cts.tcl $(COMMON) $(BUILD)/placed.odb)

STAGE_SCRIPT = $(firstword $(filter flow/%.tcl,$(patsubst $(SUMS)/%.sha256,%,$^)))
$(BUILD)/setup.odb $(BUILD)/floorplan.odb $(BUILD)/scan.odb $(BUILD)/grid.odb $(BUILD)/global.odb \
$(BUILD)/spares.odb $(BUILD)/stitched.odb $(BUILD)/placed.odb $(BUILD)/reports/place_setup.txt $(BUILD)/cts.odb:
	@mkdir -p $(LOGS)
	$(LAYOUT) $(STAGE_SCRIPT) 2>&1 | tee $(LOGS)/$(basename $(notdir $(STAGE_SCRIPT))).log

$(BUILD)/scan.def $(BUILD)/placed.def $(BUILD)/cts.def: %.def: %.odb
	@test -f $@

floorplan: $(BUILD)/grid.odb
place: $(BUILD)/reports/place_setup.txt
cts: $(BUILD)/cts.odb

# picture of the placed layout
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(call sum,flow/picture.tcl flow/settings.tcl $(BUILD)/placed.def)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# netlist of the placed design, and its scan chains traced from port to port
$(BUILD)/placed.v: $(call sum,flow/write_netlist.tcl $(COMMON) $(BUILD)/placed.odb)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/write_netlist.tcl 2>&1 | tee $(LOGS)/write_netlist.log
$(BUILD)/reports/scan_chains.txt: $(BUILD)/placed.v
	@test -f $@

# checks
scan-check: $(BUILD)/placed.v $(BUILD)/reports/scan_chains.txt
	SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(BUILD)/placed.v $(BUILD)/reports/scan_chains.txt $(LOGS)/scan_shift.log

reset-check: $(BUILD)/placed.v
	SIMULATE="$(SIMULATE)" scripts/reset_check.sh $(BUILD)/placed.v $(LOGS)/reset_check.log

check-floorplan: $(BUILD)/placed.def $(BUILD)/scan.def
	openroad -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-insertion: $(BUILD)/cts.def
	openroad -no_splash -threads $(THREADS) -exit scripts/insertion_delay.tcl 2>&1 | tee $(LOGS)/insertion_delay.log

early: $(BUILD)/placed.def
	signoff run -j $(THREADS) signoff/xsfe.toml --early $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)

# reference model and the bench's cases
cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# every bench run in the simulator, beside the sign-off's own runs
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN))
BENCH_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN))
sim:
	@mkdir -p build/sim
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(SIMULATE) $(SOURCES) $(BENCH_FILES) --top xsfe_tb +test=$$run > build/sim/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' build/sim/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# function group of the sign-off: lock, design, bench and mutants
function:
	signoff run -j $(THREADS) signoff/xsfe.toml --only lock,design,bench,mutants,goals,faults

# continuous integration: each step runs, and the last line counts them
CI_STEPS = model-test sim function place check-floorplan scan-check reset-check early
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
