# Hand-off view checks and the pin table of the integration notes

HANDOFF_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(HANDOFF_PROJECT_DIR)/build/flow
HANDOFF_DIR ?= $(HANDOFF_PROJECT_DIR)/build/handoff
HANDOFF_CHECK_DIR ?= $(abspath $(HANDOFF_DIR)/../handoff_check)
HANDOFF_CHECK_JOBS ?= 4

# The checks read what is there and rebuild nothing, so a damaged copy
# can be checked as it is.
HANDOFF_LEF ?= $(HANDOFF_DIR)/tld.lef
HANDOFF_DEF ?= $(HANDOFF_DIR)/tld.def
HANDOFF_KIT_LEFS ?= $(addprefix $(BUILD_DIR)/platform/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x34.lef)
HANDOFF_NETLIST ?= $(HANDOFF_DIR)/tld.v
HANDOFF_LIB_DIR ?= $(BUILD_DIR)/platform/lib
HANDOFF_SPEFS ?= $(HANDOFF_DIR)/tld.spef $(foreach corner,SS FF TT,$(BUILD_DIR)/views/tld_$(corner).spef)
HANDOFF_SDCS ?= $(HANDOFF_DIR)/tld_func.sdc $(HANDOFF_DIR)/tld_shift.sdc
PIN_TABLE ?= $(HANDOFF_PROJECT_DIR)/doc/integration_pins.rst
PIN_TABLE_TITLE ?= Block pins

.PHONY: handoff-check-lef handoff-check-netlist pin-table pin-table-check

handoff-check-lef:
	python3 $(HANDOFF_PROJECT_DIR)/checks/handoff_lef.py --lef $(HANDOFF_LEF) --def $(HANDOFF_DEF) \
	  --kit-lef $(HANDOFF_KIT_LEFS)

handoff-check-netlist:
	python3 $(HANDOFF_PROJECT_DIR)/checks/handoff_netlist.py --netlist $(HANDOFF_NETLIST) \
	  --lib-dir $(HANDOFF_LIB_DIR) --spef $(HANDOFF_SPEFS) --sdc $(HANDOFF_SDCS) \
	  --out $(HANDOFF_CHECK_DIR)/netlist --jobs $(HANDOFF_CHECK_JOBS)

pin-table:
	python3 $(HANDOFF_PROJECT_DIR)/checks/pin_table.py --def $(HANDOFF_DEF) --title "$(PIN_TABLE_TITLE)" --out $(PIN_TABLE)

pin-table-check:
	python3 $(HANDOFF_PROJECT_DIR)/checks/pin_table.py --def $(HANDOFF_DEF) --title "$(PIN_TABLE_TITLE)" --check $(PIN_TABLE)
