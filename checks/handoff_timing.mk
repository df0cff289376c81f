# Hand-off timing models against the routed block, and a top built from
# the hand-off views alone
#
#   make -f checks/handoff_timing.mk handoff-check-timing
#   make -f checks/handoff_timing.mk handoff-check-integration
#
# Neither target remakes the views: both read what build/ holds.

# Alone, it brings in the flow; the top Makefile includes it after the flow.
ifndef PLACED_DB
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
.DEFAULT_GOAL := handoff-check-timing
endif

OPENROAD ?= openroad
STA ?= sta
HANDOFF_CHECK_THREADS ?= 4
HANDOFF_CHECK_DIR ?= $(abspath $(BUILD_DIR)/../handoff_check)
HANDOFF_TIMING_CORNERS ?= SS FF TT
HANDOFF_MODEL_SDC ?= $(BUILD_DIR)/views/tld_func_model.sdc
HANDOFF_BLOCK_DEF ?= $(HANDOFF_DIR)/tld.def
HANDOFF_INTEGRATION_CORNERS ?= SS FF

TIMING_CHECK_DIR := $(HANDOFF_CHECK_DIR)/timing
CORNER_TIMING := $(addprefix handoff-timing-,$(HANDOFF_TIMING_CORNERS))

.PHONY: handoff-check-timing handoff-check-integration $(CORNER_TIMING)

handoff-check-timing: $(CORNER_TIMING)
	cd $(PROJECT_DIR) && python3 checks/handoff_timing.py check --lef $(HANDOFF_DIR)/tld.lef \
	  --netlist $(HANDOFF_DIR)/tld.v --lib '$(HANDOFF_DIR)/tld_{corner}.lib' \
	  --work $(TIMING_CHECK_DIR) --corners $(HANDOFF_TIMING_CORNERS)

# One corner: the wrapper, the flat block and the model
# The flat block is timed by the layout tool, which writes the models. Its
# timer reads some complex cells (AO332, OA332) up to 10 ps slower than the
# kit's worst conditional arc, so a block timed by another engine differs
# from the models by that much besides what the models lose (run 016).
$(CORNER_TIMING): handoff-timing-%:
	@rm -rf $(TIMING_CHECK_DIR)/$* && mkdir -p $(TIMING_CHECK_DIR)/$*
	cd $(PROJECT_DIR) && python3 checks/handoff_timing.py wrapper $(HANDOFF_DIR)/tld_$*.lib \
	  $(TIMING_CHECK_DIR)/$*/tld_wrapper.v
	cd $(PROJECT_DIR) && env CHECK_CORNER=$* CHECK_DEF=$(HANDOFF_BLOCK_DEF) CHECK_SPEF=$(BUILD_DIR)/views/tld_$*.spef \
	  CHECK_SDC=$(HANDOFF_MODEL_SDC) CHECK_OUT=$(TIMING_CHECK_DIR)/$*/block.txt CHECK_THREADS=$(HANDOFF_CHECK_THREADS) \
	  FLOW_BUILD=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_TOOL) -no_init -exit checks/handoff_timing_block.tcl > $(TIMING_CHECK_DIR)/$*/block.log 2>&1 \
	  || { tail -5 $(TIMING_CHECK_DIR)/$*/block.log; echo "FAIL: the block session of $* stopped"; exit 1; }
	cd $(PROJECT_DIR) && env CHECK_LIB=$(HANDOFF_DIR)/tld_$*.lib CHECK_WRAPPER=$(TIMING_CHECK_DIR)/$*/tld_wrapper.v \
	  CHECK_SDC=$(HANDOFF_MODEL_SDC) CHECK_OUT=$(TIMING_CHECK_DIR)/$*/model.txt \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit checks/handoff_timing_model.tcl \
	  > $(TIMING_CHECK_DIR)/$*/model.log 2>&1 \
	  || { tail -5 $(TIMING_CHECK_DIR)/$*/model.log; echo "FAIL: the model session of $* stopped"; exit 1; }

# Integration: an empty top from the views alone, one session a corner
INTEGRATION_DIR := $(HANDOFF_CHECK_DIR)/integration
CORNER_INTEGRATION := $(addprefix handoff-integration-,$(HANDOFF_INTEGRATION_CORNERS))

.PHONY: handoff-integration-top $(CORNER_INTEGRATION)

handoff-check-integration: $(CORNER_INTEGRATION)
	@echo "PASS: tld integrates from its hand-off views at $(HANDOFF_INTEGRATION_CORNERS):" \
	  "every pin that its model times is on a constrained path of the top, and check_setup is clean"

handoff-integration-top:
	@rm -rf $(INTEGRATION_DIR) && mkdir -p $(INTEGRATION_DIR)
	cd $(PROJECT_DIR) && python3 checks/handoff_integration.py --lef $(HANDOFF_DIR)/tld.lef \
	  --lib '$(HANDOFF_DIR)/tld_{corner}.lib' --sdc $(HANDOFF_DIR)/tld_func.sdc --corners $(HANDOFF_INTEGRATION_CORNERS) \
	  --out $(INTEGRATION_DIR)

$(CORNER_INTEGRATION): handoff-integration-%: handoff-integration-top
	cd $(PROJECT_DIR) && env CHECK_CORNER=$* CHECK_KIT=$(PLATFORM_DIR) CHECK_LEF=$(HANDOFF_DIR)/tld.lef \
	  CHECK_LIB=$(HANDOFF_DIR)/tld_$*.lib CHECK_TOP=$(INTEGRATION_DIR)/tld_top.v \
	  CHECK_SDC=$(INTEGRATION_DIR)/tld_top_$*.sdc CHECK_PINS=$(INTEGRATION_DIR)/tld_top_pins.txt \
	  CHECK_THREADS=$(HANDOFF_CHECK_THREADS) \
	  $(OPENROAD) -no_init -exit checks/handoff_integration.tcl > $(INTEGRATION_DIR)/top_$*.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|$*):' $(INTEGRATION_DIR)/top_$*.log; \
	  if [ $$status -ne 0 ]; then grep -q '^FAIL:' $(INTEGRATION_DIR)/top_$*.log \
	  || { tail -5 $(INTEGRATION_DIR)/top_$*.log; echo "FAIL: the top session of $* stopped"; }; exit 1; fi

# Study: the worst path through one port, stage by stage, in the session of
# the block's timing check (flow/port_path.tcl).
#   make handoff-port-path PATH_PORT=tile_cmd_ready PATH_CHECK=setup PATH_CORNER=SS
PATH_PORT ?= tile_cmd_ready
PATH_CHECK ?= setup
PATH_CORNER ?= SS
PORT_PATH_DIR := $(HANDOFF_CHECK_DIR)/port_path
.PHONY: handoff-port-path
handoff-port-path:
	@mkdir -p $(PORT_PATH_DIR)
	cd $(PROJECT_DIR) && env CHECK_CORNER=$(PATH_CORNER) CHECK_DEF=$(HANDOFF_BLOCK_DEF) \
	  CHECK_SPEF=$(BUILD_DIR)/views/tld_$(PATH_CORNER).spef CHECK_SDC=$(HANDOFF_MODEL_SDC) \
	  FLOW_BUILD=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PATH_PORT='$(PATH_PORT)' PATH_CHECK=$(PATH_CHECK) \
	  PATH_OUT='$(PORT_PATH_DIR)/$(PATH_PORT)_$(PATH_CHECK)_$(PATH_CORNER).txt' \
	  $(LAYOUT_TOOL) -no_init -exit flow/port_path.tcl > $(PORT_PATH_DIR)/port_path.log 2>&1 \
	  || { tail -5 $(PORT_PATH_DIR)/port_path.log; echo "FAIL: the path session stopped"; exit 1; }
	@cat '$(PORT_PATH_DIR)/$(PATH_PORT)_$(PATH_CHECK)_$(PATH_CORNER).txt'

# Study: clock arrival at each macro's clock pin (flow/macro_clock.tcl).
#   make handoff-macro-clock PATH_CORNER=SS
.PHONY: handoff-macro-clock
handoff-macro-clock:
	@mkdir -p $(PORT_PATH_DIR)
	cd $(PROJECT_DIR) && env CHECK_CORNER=$(PATH_CORNER) CHECK_DEF=$(HANDOFF_BLOCK_DEF) \
	  CHECK_SPEF=$(BUILD_DIR)/views/tld_$(PATH_CORNER).spef CHECK_SDC=$(HANDOFF_MODEL_SDC) \
	  FLOW_BUILD=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_CLOCK_OUT='$(PORT_PATH_DIR)/macro_clock_$(PATH_CORNER).txt' \
	  $(LAYOUT_TOOL) -no_init -exit flow/macro_clock.tcl > $(PORT_PATH_DIR)/macro_clock.log 2>&1 \
	  || { tail -5 $(PORT_PATH_DIR)/macro_clock.log; echo "FAIL: the macro clock session stopped"; exit 1; }
	@grep '^kind' '$(PORT_PATH_DIR)/macro_clock_$(PATH_CORNER).txt'
