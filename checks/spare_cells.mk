# Spare cells of the spare-cell level against the group list
#
#   make spare-check-placed
#   make spare-check-final
#   make spare-check-fault

SPARE_CELLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPARE_CELLS_FLOW ?= build/spare/flow
SPARE_CELLS_REFERENCE ?= $(SPARE_CELLS_FLOW)/place/tld_spares.def
SPARE_CELLS_SETTINGS ?= flow/settings/spare.tcl
SPARE_CELLS_GROUPS ?= flow/settings/spare_groups.tcl
SPARE_CELLS_REACH ?= 17.0
SPARE_CELLS_FAULTS ?= build/spare/spare_faults
SPARE_CELLS_FAULT_DEF ?= $(SPARE_CELLS_FLOW)/place/tld_placed.def
SPARE_CELLS_FAULT_NETLIST ?= $(SPARE_CELLS_FLOW)/place/tld_placed.v

spare_cells_check = $(SPARE_CELLS_DIR)/spare_cells.py --reference $(SPARE_CELLS_REFERENCE) \
  --settings $(SPARE_CELLS_SETTINGS) --groups $(SPARE_CELLS_GROUPS) --lef-dir $(SPARE_CELLS_FLOW)/platform/lef \
  --reach-limit $(SPARE_CELLS_REACH) --def $(1) $(if $(2),--netlist $(2))

.PHONY: spare-check-placed spare-check-cts spare-check-final spare-check-fault

# A level whose route stage makes placement blockages names its settings in
# SPARE_CELLS_LATER_BLOCKAGES: the placed layout's cells in those boxes are
# listed and left out of the reach, since that stage moves them. The final
# check counts every cell.
spare-check-placed:
	$(call spare_cells_check,$(SPARE_CELLS_FLOW)/place/tld_placed.def,$(SPARE_CELLS_FLOW)/place/tld_placed.v) \
	  $(if $(SPARE_CELLS_LATER_BLOCKAGES),--later-blockages $(SPARE_CELLS_LATER_BLOCKAGES))

# The clock tree stage writes no netlist, so its DEF's nets are read alone.
spare-check-cts:
	$(call spare_cells_check,$(SPARE_CELLS_FLOW)/cts/tld_cts.def)

spare-check-final:
	$(call spare_cells_check,$(SPARE_CELLS_FLOW)/final/tld_final.def,$(SPARE_CELLS_FLOW)/final/tld_final.v)

# Each damaged copy must fail on its own rule, one that the undamaged
# layout does not already break (the layout may fail on its reach).
SPARE_CELLS_FAULT_RULES := moved:moved retied:untied driving:driving gated:gated removed:removed

spare-check-fault:
	@mkdir -p $(SPARE_CELLS_FAULTS)
	$(SPARE_CELLS_DIR)/spare_faults.py --def $(SPARE_CELLS_FAULT_DEF) --netlist $(SPARE_CELLS_FAULT_NETLIST) \
	  --out $(SPARE_CELLS_FAULTS)
	@$(call spare_cells_check,$(SPARE_CELLS_FAULT_DEF),$(SPARE_CELLS_FAULT_NETLIST)) \
	  > $(SPARE_CELLS_FAULTS)/undamaged.log 2>&1; \
	grep -q "^spare_cells: \(PASS\|FAIL\)" $(SPARE_CELLS_FAULTS)/undamaged.log || \
	  { cat $(SPARE_CELLS_FAULTS)/undamaged.log; echo "spare-check-fault: the undamaged layout was not checked"; exit 1; }; \
	missed=0; \
	for entry in $(SPARE_CELLS_FAULT_RULES); do \
	  fault=$${entry%%:*}; rule=$${entry#*:}; \
	  log=$(SPARE_CELLS_FAULTS)/$$fault/check.log; \
	  if grep -q "^spare_cells: FAIL $$rule " $(SPARE_CELLS_FAULTS)/undamaged.log; then \
	    echo "$$fault: the undamaged layout already fails on $$rule"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if $(call spare_cells_check,$(SPARE_CELLS_FAULTS)/$$fault/tld.def,$(SPARE_CELLS_FAULTS)/$$fault/tld.v) \
	    > $$log 2>&1; then \
	    echo "$$fault: missed, the check passed ($$log)"; missed=$$((missed + 1)); \
	  elif grep -q "^spare_cells: FAIL $$rule " $$log; then \
	    echo "$$fault: caught, $$(grep -m1 "^spare_cells: FAIL $$rule " $$log | cut -c1-160)"; \
	  else \
	    echo "$$fault: missed, the check failed on other rules ($$log)"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0 || { echo "spare-check-fault: $$missed of 5 faults missed"; exit 1; }; \
	echo "spare-check-fault: 5 of 5 faults caught"
