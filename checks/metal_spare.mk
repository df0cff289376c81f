# Spare cells of the metal-only change against release 4.1's spares and the change record
#
#   make metal-spare-check
#   make metal-spare-check-fault

METAL_SPARE_TESTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tests/faults)
METAL_SPARE_FLOW ?= build/metal/flow
METAL_SPARE_DEF ?= $(METAL_SPARE_FLOW)/final/tld_final.def
METAL_SPARE_NETLIST ?= $(METAL_SPARE_FLOW)/final/tld_final.v
METAL_SPARE_CHANGE ?= $(METAL_SPARE_FLOW)/eco/tld_metal_change.txt
METAL_SPARE_FAULTS ?= build/metal/spare_faults

# The reference, settings, group list, LEF and reach limit are the spare level's (checks/spare_cells.mk).
metal_spare_check = $(call spare_cells_check,$(1),$(2)) --change $(3)

.PHONY: metal-spare-check metal-spare-check-fault

metal-spare-check:
	$(call metal_spare_check,$(METAL_SPARE_DEF),$(METAL_SPARE_NETLIST),$(METAL_SPARE_CHANGE))

# Each entry is fault:rule:damaged, where damaged is the layout (DEF and
# netlist) or the record. A layout fault must fail on a rule that the
# undamaged layout does not already break.
METAL_SPARE_FAULT_RULES := taken_driving:taken:layout untied:untied:layout record_kind:record:record \
  record_unparsed:parse:record

metal-spare-check-fault:
	@rm -rf $(METAL_SPARE_FAULTS) && mkdir -p $(METAL_SPARE_FAULTS)
	@$(call metal_spare_check,$(METAL_SPARE_DEF),$(METAL_SPARE_NETLIST),$(METAL_SPARE_CHANGE)) \
	  > $(METAL_SPARE_FAULTS)/undamaged.log 2>&1; \
	grep -q "^spare_cells: \(PASS\|FAIL\)" $(METAL_SPARE_FAULTS)/undamaged.log || \
	  { cat $(METAL_SPARE_FAULTS)/undamaged.log; echo "metal-spare-check-fault: the undamaged layout was not checked"; \
	    exit 1; }; \
	missed=0; total=0; \
	for entry in $(METAL_SPARE_FAULT_RULES); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; rule=$${rest%%:*}; damaged=$${rest#*:}; \
	  folder=$(METAL_SPARE_FAULTS)/$$fault; log=$$folder/check.log; mkdir -p $$folder; total=$$((total + 1)); \
	  if grep -q "^spare_cells: FAIL $$rule[ :]" $(METAL_SPARE_FAULTS)/undamaged.log; then \
	    echo "$$fault: the undamaged layout already fails on $$rule"; missed=$$((missed + 1)); continue; \
	  fi; \
	  def=$(METAL_SPARE_DEF); netlist=$(METAL_SPARE_NETLIST); change=$(METAL_SPARE_CHANGE); \
	  if [ $$damaged = layout ]; then \
	    def=$$folder/tld.def; netlist=$$folder/tld.v; cp $(METAL_SPARE_DEF) $$def; cp $(METAL_SPARE_NETLIST) $$netlist; \
	    planted="$$def $$netlist"; \
	  else \
	    change=$$folder/change.txt; cp $(METAL_SPARE_CHANGE) $$change; planted=$$change; \
	  fi; \
	  if ! python3 $(METAL_SPARE_TESTS)/metal_spare_$$fault.py $$planted > $$folder/plant.log 2>&1; then \
	    echo "$$fault: not planted, $$(tail -1 $$folder/plant.log)"; missed=$$((missed + 1)); continue; \
	  fi; \
	  if $(call metal_spare_check,$$def,$$netlist,$$change) > $$log 2>&1; then \
	    echo "$$fault: missed, the check passed ($$log)"; missed=$$((missed + 1)); \
	  elif grep -q "^spare_cells: FAIL $$rule[ :]" $$log; then \
	    echo "$$fault: caught, $$(grep -m1 "^spare_cells: FAIL $$rule[ :]" $$log | cut -c1-160)"; \
	  else \
	    echo "$$fault: missed, the check failed on other rules ($$log)"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	test $$missed -eq 0 || { echo "metal-spare-check-fault: $$missed of $$total faults missed"; exit 1; }; \
	echo "metal-spare-check-fault: $$total of $$total faults caught"
