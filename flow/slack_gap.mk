# Slack gap between the flow's timing and sign-off's, and the line read's launch
#
#   make slack-gap GAP_BUILD=build/gated/flow GAP_SIGNOFF=build/signoff/tld_gated/timing/func/SS \
#     GAP_OUT=build/study/gated_gap
#   make line-read-launch LAUNCH_BUILD=build/gated/flow LAUNCH_STAGE=final LAUNCH_OUT=build/study/gated_launch

# OpenROAD times the layout here, since the study compares the flow's own
# timer with the one that sign-off runs, on the flow's and on sign-off's
# extraction. It reads the DEF, as it cannot open the flow's database.
GAP_TIMER ?= openroad
GAP_THREADS ?= 4
GAP_COUNT ?= 5
GAP_SDC ?= constraints/tld_fast_func.sdc
GAP_OUT ?= $(PROJECT_DIR)/build/study/$(notdir $(abspath $(GAP_BUILD)/..))_gap
GAP_DIR = $(abspath $(GAP_OUT))
# Sign-off keeps its extraction three folders above a timing folder
# (parasitics/SS.spef beside timing/func/SS).
GAP_SIGNOFF_SPEF ?= $(abspath $(GAP_SIGNOFF)/../../../parasitics/$(notdir $(abspath $(GAP_SIGNOFF))).spef)

# The output folder stands in as the build folder, so the kit's views are
# copied there and the timed build is only read.
# $(1): script, $(2): log, $(3): output folder, $(4): more settings
define run_timer_in
	@mkdir -p $(3)
	cd $(PROJECT_DIR) && env FLOW_BUILD=$(3) FLOW_THREADS=$(GAP_THREADS) $(4) \
	  $(GAP_TIMER) -no_init -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: slack-gap
slack-gap:
	@test -n "$(GAP_BUILD)" || { echo "slack-gap: GAP_BUILD must name a flow folder" >&2; exit 1; }
	@test -n "$(GAP_SIGNOFF)" || { echo "slack-gap: GAP_SIGNOFF must name sign-off's timing folder" >&2; exit 1; }
	@for file in $(GAP_BUILD)/final/tld_final.def $(GAP_BUILD)/final/tld_final.spef \
	  $(GAP_BUILD)/final/tld_final_timing.rpt $(GAP_SIGNOFF)/setup.rpt $(GAP_SIGNOFF)/sta.tsv $(GAP_SIGNOFF_SPEF) $(GAP_SDC); do \
	  test -f $$file || { echo "slack-gap: no file $$file" >&2; exit 1; }; done
	@rm -f $(GAP_DIR)/slack_gap.rpt $(GAP_DIR)/slack_gap.csv
	$(call run_timer_in,flow/slack_gap.tcl,$(GAP_DIR)/slack_gap.log,$(GAP_DIR),GAP_BUILD=$(abspath $(GAP_BUILD)) \
	  GAP_SIGNOFF=$(abspath $(GAP_SIGNOFF)) GAP_SIGNOFF_SPEF=$(GAP_SIGNOFF_SPEF) GAP_OUT=$(GAP_DIR) \
	  GAP_COUNT=$(GAP_COUNT) FUNC_SDC=$(abspath $(GAP_SDC)))
	@test -f $(GAP_DIR)/slack_gap.rpt || { echo "slack-gap: no report in $(GAP_DIR)" >&2; exit 1; }
	@cat $(GAP_DIR)/slack_gap.rpt

LAUNCH_STAGE ?= final
LAUNCH_OUT ?= $(PROJECT_DIR)/build/study/$(notdir $(abspath $(LAUNCH_BUILD)/..))_launch_$(LAUNCH_STAGE)
LAUNCH_DIR = $(abspath $(LAUNCH_OUT))

.PHONY: line-read-launch
line-read-launch:
	@test -n "$(LAUNCH_BUILD)" || { echo "line-read-launch: LAUNCH_BUILD must name a flow folder" >&2; exit 1; }
	@case "$(LAUNCH_STAGE)" in cts|route|final) ;; \
	  *) echo "line-read-launch: LAUNCH_STAGE must be cts, route or final" >&2; exit 1;; esac
	@test -f $(GAP_SDC) || { echo "line-read-launch: no constraints $(GAP_SDC)" >&2; exit 1; }
	@rm -f $(LAUNCH_DIR)/line_read_launch.rpt
	$(call run_timer_in,flow/line_read_launch.tcl,$(LAUNCH_DIR)/line_read_launch.log,$(LAUNCH_DIR), \
	  LAUNCH_BUILD=$(abspath $(LAUNCH_BUILD)) LAUNCH_STAGE=$(LAUNCH_STAGE) LAUNCH_OUT=$(LAUNCH_DIR) \
	  FUNC_SDC=$(abspath $(GAP_SDC)))
	@test -f $(LAUNCH_DIR)/line_read_launch.rpt || { echo "line-read-launch: no report in $(LAUNCH_DIR)" >&2; exit 1; }
	@cat $(LAUNCH_DIR)/line_read_launch.rpt
