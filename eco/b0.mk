# B0 stepping: a copy of the frozen A0 sources with the ECO's RTL and bench patches applied
B0 ?= build/b0
B0_DESIGN := eco/design_b0.json
B0_RTL_PATCHES ?= $(sort $(wildcard eco/rtl/*.patch))
B0_BENCH_PATCHES ?= $(sort $(wildcard eco/bench/*.patch))

# the description names the copy under build/b0, and each run takes its files relative to the copy
B0_FILES = $(patsubst build/b0/%,%,$(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] + design["bench"]["files"]))' $(B0_DESIGN)))
B0_RUNS = $(shell python3 -c 'import json, sys; \
	print(" ".join(a.split("=")[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(B0_DESIGN))

.PHONY: b0-sources b0-sim

b0-sources:
	@test -n "$(B0_RTL_PATCHES)" || { echo "b0-sources: eco/rtl holds no patch"; exit 1; }
	@test -n "$(B0_BENCH_PATCHES)" || { echo "b0-sources: eco/bench holds no patch"; exit 1; }
	rm -rf $(B0)/rtl $(B0)/tb $(B0)/tests
	mkdir -p $(B0)/tests
	cp -R rtl tb $(B0)/
	cp -R tests/cases $(B0)/tests/
	@for patch in $(B0_RTL_PATCHES) $(B0_BENCH_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  patch --directory=$(B0) --strip=1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	    || { echo "b0-sources: $$patch does not apply"; exit 1; }; \
	done
	@# the planted faults of A0, aimed at the patched copy that B0's bench runs on
	@rm -rf $(B0)/faults
	@mkdir -p $(B0)/faults
	@for fault in tests/cases/faults/*.patch; do \
	  sed -e 's#^diff --git a/rtl/\(\S*\) b/rtl/#diff --git a/$(B0)/rtl/\1 b/$(B0)/rtl/#' \
	      -e 's#^--- a/rtl/#--- a/$(B0)/rtl/#' -e 's#^+++ b/rtl/#+++ b/$(B0)/rtl/#' $$fault > $(B0)/faults/$$(basename $$fault); \
	done

# every run of the bench on the patched copy, from the copy's own folder so that it reads the copied cases
b0-sim: b0-sources
	@mkdir -p $(B0)/logs
	@passed=0; failed=0; for run in $(B0_RUNS); do \
	  (cd $(B0) && $(SIMULATE) $(B0_FILES) --top xsfe_tb +test=$$run) > $(B0)/logs/$$run.log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(B0)/logs/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code)"; \
	  if [ "$$verdict" = "BENCH PASS" ] && [ $$code -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
