# Timing study: failing endpoints of one stage's database by path group
#
#   make timing-study STUDY_BUILD=build/compact/flow STUDY_STAGE=final \
#     FUNC_SDC=constraints/tld_fast_func.sdc STUDY_OUT=build/study/compact_fast

STUDY_STAGE ?= final
STUDY_THREADS ?= 4
STUDY_MARGIN_PS ?= 0
STUDY_DB_place := place/tld_placed.odb
STUDY_DB_cts := cts/tld_cts.odb
STUDY_DB_route := route/tld_routed.odb
STUDY_DB_final := final/tld_final.odb
STUDY_DB = $(abspath $(STUDY_BUILD))/$(STUDY_DB_$(STUDY_STAGE))
# Only the final stage has extracted parasitics; the others are estimated.
STUDY_SPEF ?= $(if $(filter final,$(STUDY_STAGE)),$(abspath $(STUDY_BUILD))/final/tld_final.spef)
STUDY_OUT ?= $(PROJECT_DIR)/build/study/$(notdir $(abspath $(STUDY_BUILD)/..))_$(STUDY_STAGE)_$(basename $(notdir $(FUNC_SDC)))
STUDY_DIR = $(abspath $(STUDY_OUT))

# The study's own folder stands in as the build folder, so the kit's views
# are copied there and the build that is timed is only read. FUNC_SDC must
# be given, since the flow's default is release 1.0's clock.
.PHONY: timing-study
timing-study:
	@test -n "$(STUDY_BUILD)" || { echo "timing-study: STUDY_BUILD must name a flow folder" >&2; exit 1; }
	@test -n "$(STUDY_DB_$(STUDY_STAGE))" || { echo "timing-study: STUDY_STAGE must be place, cts, route or final" >&2; exit 1; }
	@case "$(origin FUNC_SDC)" in "command line"|environment) ;; \
	  *) echo "timing-study: FUNC_SDC must name the functional constraints" >&2; exit 1;; esac
	@test -f "$(FUNC_SDC)" || { echo "timing-study: no constraints $(FUNC_SDC)" >&2; exit 1; }
	@test -f "$(STUDY_DB)" || { echo "timing-study: no database $(STUDY_DB)" >&2; exit 1; }
	@test -z "$(STUDY_SPEF)" || test -f "$(STUDY_SPEF)" || { echo "timing-study: no parasitics $(STUDY_SPEF)" >&2; exit 1; }
	@rm -f $(STUDY_DIR)/timing_study.rpt $(STUDY_DIR)/timing_study.csv
	$(call run_layout_in,flow/timing_study.tcl,$(STUDY_DIR)/timing_study.log,$(STUDY_DIR),STUDY_DB=$(STUDY_DB) \
	  STUDY_SPEF=$(STUDY_SPEF) STUDY_OUT=$(STUDY_DIR) STUDY_MARGIN_PS=$(STUDY_MARGIN_PS) FUNC_SDC=$(abspath $(FUNC_SDC)) FLOW_THREADS=$(STUDY_THREADS))
	@test -f $(STUDY_DIR)/timing_study.csv || { echo "timing-study: no report in $(STUDY_DIR)" >&2; exit 1; }
	@sed '/^Paths in other internal:$$/,$$d' $(STUDY_DIR)/timing_study.rpt
