# tld flow: synthesis, floorplan, placement, clock trees, routing, final
# layout and hand-off views
#
#   make -f flow/flow.mk place
#   make -f flow/flow.mk final
#   make -f flow/flow.mk handoff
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
# Functional constraints: release 1.0's, or the grade's
FUNC_SDC ?= $(PROJECT_DIR)/constraints/tld_func.sdc
export FUNC_SDC
SDC_FILES := $(FUNC_SDC) $(PROJECT_DIR)/constraints/tld_shift.sdc
SETUP := $(PROJECT_DIR)/flow/setup.tcl
# Floorplan settings: outline, macro arrangement, pins and grid offsets
FLOW_SETTINGS ?= $(PROJECT_DIR)/flow/settings/release.tcl
export FLOW_SETTINGS
# Files that the settings source, and scripts that only some builds use,
# count as settings too
FLOW_SETTINGS_FILES ?= $(FLOW_SETTINGS)
# Settings that the routing stage reads: none but a build's repair margins
FLOW_ROUTE_SETTINGS ?=

STAMP_DIR := $(BUILD_DIR)/stamps
SYNTH_NETLIST := $(BUILD_DIR)/synth/tld_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/tld_floorplan.odb
PLACED_DB := $(BUILD_DIR)/place/tld_placed.odb
PLACED_DEF := $(BUILD_DIR)/place/tld_placed.def
PLACED_PICTURE := $(BUILD_DIR)/place/tld_placed.png
CTS_DB := $(BUILD_DIR)/cts/tld_cts.odb
CTS_DEF := $(BUILD_DIR)/cts/tld_cts.def
ROUTED_DB := $(BUILD_DIR)/route/tld_routed.odb
ROUTED_DEF := $(BUILD_DIR)/route/tld_routed.def
GLOBAL_PICTURE := $(BUILD_DIR)/route/tld_global.png
FINAL_DB := $(BUILD_DIR)/final/tld_final.odb
FINAL_DEF := $(BUILD_DIR)/final/tld_final.def
FINAL_NETLIST := $(BUILD_DIR)/final/tld_final.v
FINAL_GDS := $(BUILD_DIR)/final/tld_final.gds
HANDOFF_DIR := $(abspath $(BUILD_DIR)/../handoff)
VIEW_CORNERS := SS FF TT
VIEW_MODES := func shift
HANDOFF_VIEWS := $(foreach view,$(VIEW_CORNERS),$(HANDOFF_DIR)/tld_$(view).lib) \
  $(foreach view,$(VIEW_MODES),$(HANDOFF_DIR)/tld_$(view).sdc)

# Cell layouts for the GDS
# The SRAM macros have no layout and stay black boxes.
KIT_LEFS := $(addprefix $(BUILD_DIR)/platform/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x34.lef)
KIT_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeram*

# GDS merge by KLayout's Python module
# $(1): DEF, $(2): GDS, $(3): log
GDS_PYTHON ?= python3
define run_gds_merge
	@mkdir -p $(dir $(2))
	$(GDS_PYTHON) $(PROJECT_DIR)/flow/gds_merge.py --def $(1) --top $(DESIGN_TOP) --tech $(KIT_LAYERS) \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
	@cat $(3)
endef

.PHONY: synth floorplan place picture cts route final handoff clean_flow FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DB) $(PLACED_PICTURE)
picture: $(PLACED_PICTURE)
cts: $(CTS_DB)
route: $(ROUTED_DB) $(GLOBAL_PICTURE)
final: $(FINAL_DB) $(FINAL_GDS)
handoff: $(HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/tld,.gds .def .odb .spef _final.v)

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
	$(call stamp,$(SYNTH_NETLIST) $(SETUP) $(SDC_FILES) $(FLOW_SETTINGS_FILES) \
	  $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl pdn.tcl scan.tcl),$(TOOL_VERSIONS))

$(STAMP_DIR)/place.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SETUP) $(SDC_FILES) $(FLOW_SETTINGS_FILES) \
	  $(addprefix $(PROJECT_DIR)/flow/,place.tcl scan.tcl),$(TOOL_VERSIONS))

$(STAMP_DIR)/cts.sha: $(PLACED_DB) FORCE
	$(call stamp,$(PLACED_DB) $(SETUP) $(SDC_FILES) $(FLOW_SETTINGS_FILES) \
	  $(addprefix $(PROJECT_DIR)/flow/,cts.tcl stage.tcl),$(TOOL_VERSIONS))

$(STAMP_DIR)/route.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SETUP) $(SDC_FILES) $(FLOW_ROUTE_SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,route.tcl stage.tcl),$(TOOL_VERSIONS))

$(STAMP_DIR)/final.sha: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) $(SETUP) $(SDC_FILES) $(addprefix $(PROJECT_DIR)/flow/,finish.tcl stage.tcl),$(TOOL_VERSIONS))

$(STAMP_DIR)/gds.sha: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) $(PROJECT_DIR)/flow/gds_merge.py $(KIT_LAYERS) $(KIT_GDS),$(GDS_ALLOW_EMPTY))

$(STAMP_DIR)/handoff.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(SETUP) $(SDC_FILES) $(PROJECT_DIR)/flow/views.tcl,$(TOOL_VERSIONS))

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

$(CTS_DB) $(CTS_DEF) &: $(STAMP_DIR)/cts.sha
	$(call run_layout,flow/cts.tcl,$(BUILD_DIR)/cts/cts.log)
	@cat $(BUILD_DIR)/cts/tld_cts_summary.txt

$(ROUTED_DB) $(ROUTED_DEF) &: $(STAMP_DIR)/route.sha
	$(call run_layout,flow/route.tcl,$(BUILD_DIR)/route/route.log)
	@cat $(BUILD_DIR)/route/tld_repaired_summary.txt $(BUILD_DIR)/route/tld_route_checks.txt

$(GLOBAL_PICTURE): $(ROUTED_DB) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$(BUILD_DIR)/route/tld_global.def,$@)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMP_DIR)/final.sha
	$(call run_layout,flow/finish.tcl,$(BUILD_DIR)/final/final.log)
	@cat $(BUILD_DIR)/final/tld_final_summary.txt

$(FINAL_GDS): $(STAMP_DIR)/gds.sha
	$(call run_gds_merge,$(FINAL_DEF),$@,$(BUILD_DIR)/final/gds.log)

# Hand-off views, one session a corner or mode
$(HANDOFF_DIR)/tld_%.lib $(HANDOFF_DIR)/tld_%.sdc: export VIEW = $*
$(HANDOFF_DIR)/tld_%.lib: $(STAMP_DIR)/handoff.sha
	$(call run_layout,flow/views.tcl,$(BUILD_DIR)/views/views_$*.log)

$(HANDOFF_DIR)/tld_%.sdc: $(STAMP_DIR)/handoff.sha
	$(call run_layout,flow/views.tcl,$(BUILD_DIR)/views/views_$*.log)

$(HANDOFF_DIR)/tld.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Routed database, DEF, parasitics and netlist as the final stage left them
$(HANDOFF_DIR)/tld.def $(HANDOFF_DIR)/tld.odb $(HANDOFF_DIR)/tld.spef $(HANDOFF_DIR)/tld_final.v &: $(FINAL_DB)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DEF) $(HANDOFF_DIR)/tld.def
	cp $(FINAL_DB) $(HANDOFF_DIR)/tld.odb
	cp $(BUILD_DIR)/final/tld_final.spef $(HANDOFF_DIR)/tld.spef
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/tld_final.v

clean_flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/place $(BUILD_DIR)/cts $(BUILD_DIR)/route \
	  $(BUILD_DIR)/final $(BUILD_DIR)/views $(HANDOFF_DIR) $(STAMP_DIR)
