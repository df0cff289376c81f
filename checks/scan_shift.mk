# Scan shift check of a netlist in gate-level simulation
#
#   make -f checks/scan_shift.mk scan-check
#   make -f checks/scan_shift.mk scan-check SCAN_NETLIST=build/flow/route/tld_routed.v

# Alone, it brings in the flow; the top Makefile includes it after the flow.
ifndef PLACED_DB
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
.DEFAULT_GOAL := scan-check
endif

SCAN_NETLIST ?= $(BUILD_DIR)/place/tld_placed.v
SCAN_CHECK_DIR ?= $(BUILD_DIR)/scan_check
SCAN_SEED ?= 1
# The shift period is that of the shift-mode constraints, in ps there.
SCAN_PERIOD_NS = $(shell awk '$$1 == "create_clock" && $$3 == "clk" { print $$5 / 1000 }' \
  $(PROJECT_DIR)/constraints/tld_shift.sdc)

.PHONY: scan-check

$(BUILD_DIR)/place/tld_placed.v: $(PLACED_DB)

scan-check: $(SCAN_NETLIST)
	@test -n "$(SCAN_PERIOD_NS)" || { echo "scan-check: no shift period in tld_shift.sdc"; exit 1; }
	$(PROJECT_DIR)/checks/scan_shift $(SCAN_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(SCAN_CHECK_DIR) --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED)
