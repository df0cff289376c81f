# Layers below M1 of a metal-only change against the release it changes
#
#   make metal-gds-compare
#   make metal-gds-compare-fault
#   make metal-gds-compare GDS_LAYERS_BEFORE=... GDS_LAYERS_AFTER=... GDS_LAYERS_REPORT=...

GDS_LAYERS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GDS_LAYERS_PYTHON ?= python3
GDS_LAYERS_TOP ?= tld
GDS_LAYERS_BEFORE ?= build/spare/flow/final/tld_final.gds
GDS_LAYERS_AFTER ?= build/metal/flow/final/tld_final.gds
GDS_LAYERS_REPORT ?= build/metal/gds_layers.txt
GDS_LAYERS_FAULTS ?= build/metal/gds_layers_faults

gds_layers = $(GDS_LAYERS_PYTHON) $(GDS_LAYERS_DIR)/gds_layers.py $(1) $(2) --top $(GDS_LAYERS_TOP)

.PHONY: metal-gds-compare metal-gds-compare-fault

metal-gds-compare:
	@mkdir -p $(dir $(GDS_LAYERS_REPORT))
	@$(call gds_layers,$(GDS_LAYERS_BEFORE),$(GDS_LAYERS_AFTER)) > $(GDS_LAYERS_REPORT) 2>&1; status=$$?; \
	cat $(GDS_LAYERS_REPORT); \
	test $$status -eq 0 && grep -q "^gds_layers: PASS" $(GDS_LAYERS_REPORT) || \
	  { echo "metal-gds-compare: layers below M1 differ or were not compared"; exit 1; }

# Each damaged copy of the release must fail on the layer its fault changes.
# $(1): fault, $(2): layer as the comparison names it
define gds_layers_fault
	$(GDS_LAYERS_PYTHON) tests/faults/gds_base_layer.py $(GDS_LAYERS_BEFORE) --top $(GDS_LAYERS_TOP) --fault $(1) \
	  --out $(GDS_LAYERS_FAULTS)/$(1).gds
	@log=$(GDS_LAYERS_FAULTS)/$(1).txt; \
	if $(call gds_layers,$(GDS_LAYERS_BEFORE),$(GDS_LAYERS_FAULTS)/$(1).gds) > $$log 2>&1; then \
	  cat $$log; echo "$(1): missed, the comparison passed"; exit 1; \
	elif grep -qxF "gds_layers: FAIL $(2) differs below M1" $$log; then \
	  echo "$(1): caught, gds_layers: FAIL $(2) differs below M1"; \
	else \
	  cat $$log; echo "$(1): missed, no FAIL line for $(2)"; exit 1; \
	fi
	@rm -f $(GDS_LAYERS_FAULTS)/$(1).gds
endef

metal-gds-compare-fault:
	@rm -rf $(GDS_LAYERS_FAULTS) && mkdir -p $(GDS_LAYERS_FAULTS)
	$(call gds_layers_fault,poly,Gate drawing (7/0))
	$(call gds_layers_fault,moved,Active drawing (11/0))
	@echo "metal-gds-compare-fault: 2 of 2 faults caught"
