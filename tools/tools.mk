# Tool calls of the tld flow: synthesis by gatesyn, layout by laypnr,
# pictures by openroad

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad
TOOL_THREADS ?= 8
SYNTH_EFFORT ?= medium

TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null | head -1); $(shell $(LAYOUT_TOOL) -version 2>/dev/null | head -1)

# Synthesis
# $(1): netlist, $(2): log
define run_synthesis
	@mkdir -p $(dir $(1))
	cd $(PROJECT_DIR) && env DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_NETLIST=$(abspath $(1)) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  FLOW_BUILD=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTHESIS_TOOL) tools/synth.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@grep -E 'FLOW-040|FLOW-042' $(2) || true
endef

# Layout
# $(1): stage script, $(2): log
define run_layout
	@mkdir -p $(dir $(2))
	cd $(PROJECT_DIR) && env FLOW_BUILD=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_THREADS=$(TOOL_THREADS) \
	  $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Layout in another build folder
# $(1): stage script, $(2): log, $(3): build folder, $(4): more settings
define run_layout_in
	@mkdir -p $(dir $(2))
	cd $(PROJECT_DIR) && env FLOW_BUILD=$(3) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(TOOL_THREADS) $(4) \
	  $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Picture of a DEF
# $(1): DEF, $(2): PNG
define run_picture
	cd $(PROJECT_DIR) && env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD_DIR) \
	  PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	  $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }
endef

# Picture with highlighted cells, which needs the GUI's selection
# $(1): DEF, $(2): PNG, $(3): build folder, $(4): script
define run_highlight_picture
	cd $(PROJECT_DIR) && env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(3) PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	  $(PICTURE_TOOL) -gui -no_init -exit $(4) > $(2:.png=.log) 2>&1 || { tail -20 $(2:.png=.log); exit 1; }
endef

# Four-state simulation
FOUR_STATE_SIM ?= poppy sim

# The machine's own tools: a missing one fails here, not later.
.PHONY: tools-check
tools-check:
	@for tool in $(firstword $(SYNTHESIS_TOOL)) $(firstword $(LAYOUT_TOOL)) $(firstword $(PICTURE_TOOL)) \
	  $(firstword $(FOUR_STATE_SIM)) eqcheck signoff verilator; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed" >&2; exit 1; }; \
	done

endif
