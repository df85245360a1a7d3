# equivalence of a layout netlist and the RTL
NETLIST ?= $(BUILD)/placed.v
EQUIVALENCE_DIR := build/eqcheck
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET_S := 600

.PHONY: equivalence
equivalence: $(NETLIST)
	@mkdir -p $(EQUIVALENCE_DIR)
	tools/equivalence.sh $(EQUIVALENCE_DIR) $(NETLIST) $(EQUIVALENCE_THREADS) $(EQUIVALENCE_BUDGET_S) $(TOP) "$(INCLUDES)" \
		$(SOURCES) 2>&1 | tee $(EQUIVALENCE_DIR)/equivalence.log
