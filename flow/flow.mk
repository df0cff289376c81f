# tld flow: synthesis, floorplan and placement
#
#   make -f flow/flow.mk place
#
# Each stage is redone when the content of its inputs changes: a stamp
# holds their hashes and is rewritten only when these differ.

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_TOP := tld

include $(PROJECT_DIR)/tools/tools.mk

RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
SDC_FILES := $(PROJECT_DIR)/constraints/tld_func.sdc $(PROJECT_DIR)/constraints/tld_shift.sdc
SETUP := $(PROJECT_DIR)/flow/setup.tcl

STAMP_DIR := $(BUILD_DIR)/stamps
SYNTH_NETLIST := $(BUILD_DIR)/synth/tld_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/tld_floorplan.odb
PLACED_DB := $(BUILD_DIR)/place/tld_placed.odb
PLACED_DEF := $(BUILD_DIR)/place/tld_placed.def
PLACED_PICTURE := $(BUILD_DIR)/place/tld_placed.png

.PHONY: synth floorplan place picture clean_flow FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB) $(PLACED_PICTURE)
picture: $(PLACED_PICTURE)

# Content stamps
# $(1): input files, $(2): settings that count too
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMP_DIR)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(PROJECT_DIR)/tools/synth.tcl $(SETUP) $(SDC_FILES),$(TOOL_VERSIONS) $(SYNTH_EFFORT))

$(STAMP_DIR)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SETUP) $(SDC_FILES) $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl pdn.tcl scan.tcl),$(TOOL_VERSIONS))

$(STAMP_DIR)/place.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SETUP) $(SDC_FILES) $(addprefix $(PROJECT_DIR)/flow/,place.tcl scan.tcl),$(TOOL_VERSIONS))

# Stages
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	$(call run_synthesis,$@,$(BUILD_DIR)/synth/synth.log)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.log)

$(PLACED_DB) $(PLACED_DEF) &: $(STAMP_DIR)/place.sha
	$(call run_layout,flow/place.tcl,$(BUILD_DIR)/place/place.log)
	@cat $(BUILD_DIR)/place/tld_placed_summary.txt

$(PLACED_PICTURE): $(PLACED_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

clean_flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place $(STAMP_DIR)
