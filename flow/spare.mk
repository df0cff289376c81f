# Revision 1.2 at 938 MHz with spare cells, release 4.1
#
# Release 4.0's source, design file, constraints and settings, laid out
# again in its own build folder with spare groups, the pair gates' own
# clock buffers and the line read's repair margin (flow/settings/spare.tcl).
# The bench, the function checks and the RTL proofs are release 4.0's.

SPARE_DESIGN := $(GATED_DESIGN)

# Flow
SPARE_FLOW := $(PROJECT_DIR)/build/spare/flow
SPARE_SETTINGS := $(PROJECT_DIR)/flow/settings/spare.tcl
SPARE_CONFIG := signoff/tld_spare.toml
SPARE_PIN_TABLE := doc/integration_pins_spare.rst
SPARE_PIN_TITLE := Block pins of release 4.1 (revision 1.2 at 938 MHz with spare cells)
SPARE_SYNTH := $(SPARE_FLOW)/synth/tld_synth.v
SPARE_PLACED_DEF := $(SPARE_FLOW)/place/tld_placed.def
SPARE_PLACED_NETLIST := $(SPARE_FLOW)/place/tld_placed.v
SPARE_FINAL_DEF := $(SPARE_FLOW)/final/tld_final.def
SPARE_FINAL_NETLIST := $(SPARE_FLOW)/final/tld_final.v
SPARE_FINAL_GDS := $(SPARE_FLOW)/final/tld_final.gds
SPARE_RTL = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(SPARE_DESIGN)"))["files"]))' 2>/dev/null))
SPARE_SETTINGS_FILES := $(SPARE_SETTINGS) $(PROJECT_DIR)/flow/settings/gated.tcl \
  $(PROJECT_DIR)/flow/settings/spare_groups.tcl $(PROJECT_DIR)/flow/spares.tcl
SPARE_VARS = BUILD_DIR=$(SPARE_FLOW) RTL_FILES="$(SPARE_RTL)" FLOW_SETTINGS=$(SPARE_SETTINGS) FUNC_SDC=$(FAST_SDC) \
  SYNTH_EFFORT=high FLOW_SETTINGS_FILES="$(SPARE_SETTINGS_FILES)" FLOW_ROUTE_SETTINGS="$(SPARE_SETTINGS_FILES)"
SPARE_FLOW_MAKE = $(MAKE) -f $(PROJECT_DIR)/flow/flow.mk $(SPARE_VARS)

.PHONY: spare-synth spare-place spare-cts spare-final spare-handoff spare-pin-table spare-pin-table-check \
  spare-equiv spare-equiv-placed spare-early spare-ci-checks spare-own-checks spare-pictures

spare-synth: $(SPARE_DESIGN)
	$(SPARE_FLOW_MAKE) synth

spare-place: $(SPARE_DESIGN)
	$(SPARE_FLOW_MAKE) place

spare-cts: $(SPARE_DESIGN)
	$(SPARE_FLOW_MAKE) cts

spare-final: $(SPARE_DESIGN)
	$(SPARE_FLOW_MAKE) final route

spare-handoff: spare-final
	$(SPARE_FLOW_MAKE) handoff
	$(MAKE) -k -j 3 handoff-checks $(SPARE_VARS) PIN_TABLE=$(SPARE_PIN_TABLE) PIN_TABLE_TITLE="$(SPARE_PIN_TITLE)"

spare-pin-table:
	$(MAKE) pin-table $(SPARE_VARS) PIN_TABLE=$(SPARE_PIN_TABLE) PIN_TABLE_TITLE="$(SPARE_PIN_TITLE)"

spare-pin-table-check:
	$(MAKE) pin-table-check $(SPARE_VARS) PIN_TABLE=$(SPARE_PIN_TABLE) PIN_TABLE_TITLE="$(SPARE_PIN_TITLE)"

spare-handoff-check-%:
	$(MAKE) handoff-check-$* $(SPARE_VARS)

# Equivalence to revision 1.2's RTL: the placed netlist in CI, the final
# netlist in sign-off
spare-equiv-placed: spare-place
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(SPARE_VARS) SYNTH_NETLIST=$(SPARE_SYNTH) \
	  EQUIV_NETLIST=$(SPARE_PLACED_NETLIST) equiv

spare-equiv: spare-final
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(SPARE_VARS) SYNTH_NETLIST=$(SPARE_SYNTH) \
	  EQUIV_NETLIST=$(SPARE_FINAL_NETLIST) equiv

spare-early: spare-place
	@mkdir -p build/signoff
	$(SIGNOFF) run $(SPARE_CONFIG) --early $(SPARE_PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early_spare

# Own checks: the placed layout in CI, the final layout in sign-off. The
# X check runs revision 1.1's bench on revision 1.2's RTL, as for release
# 4.0, in a bench folder of its own. The spare check compares each layout
# with the database in which the spares were legalized.
SPARE_CHECKS := spare-check-constraint-log spare-check-withdrawn spare-check-slvt spare-floorplan-check \
  spare-check-clock-tree spare-check-scan spare-xcheck spare-check-clock-gates spare-check-final
.PHONY: $(SPARE_CHECKS) spare-check-scan-placed

spare-ci-checks: spare-place
	checks/constraint_log.sh $(SPARE_FLOW)/synth/synth.log $(SPARE_FLOW)/floorplan/floorplan.log \
	  $(SPARE_FLOW)/place/place.log
	checks/withdrawn_macro.sh $(SPARE_SYNTH) $(SPARE_PLACED_DEF) $(SPARE_FLOW)/place/tld_placed.odb
	checks/slvt_share $(SPARE_PLACED_DEF)
	$(MAKE) spare-floorplan-check SPARE_CHECK_DEF=$(SPARE_PLACED_DEF)
	$(MAKE) check-clock-gates NETLISTS="$(SPARE_SYNTH) $(SPARE_PLACED_NETLIST)"
	$(MAKE) spare-plan-check
	$(MAKE) spare-check-placed spare-check-fault
	$(MAKE) spare-check-scan-placed

spare-own-checks: spare-final
	$(MAKE) -k $(SPARE_CHECKS)

SPARE_CHECK_DEF ?= $(SPARE_FINAL_DEF)

spare-check-constraint-log:
	checks/constraint_log.sh $(SPARE_FLOW)/synth/synth.log $(SPARE_FLOW)/floorplan/floorplan.log \
	  $(SPARE_FLOW)/place/place.log

spare-check-withdrawn:
	checks/withdrawn_macro.sh $(SPARE_SYNTH) $(SPARE_PLACED_DEF) $(SPARE_FINAL_NETLIST) $(SPARE_FINAL_DEF) \
	  $(SPARE_FINAL_GDS)

spare-check-slvt:
	checks/slvt_share $(SPARE_FINAL_DEF)

spare-floorplan-check:
	env CHECK_DEF=$(SPARE_CHECK_DEF) CHECK_SETTINGS=$(SPARE_FLOW)/floorplan/tld_floorplan.settings CHECK_SPARES='spare_*' \
	  FLOW_BUILD=$(SPARE_FLOW) openroad -no_init -exit checks/floorplan.tcl

spare-check-clock-gates:
	$(MAKE) check-clock-gates NETLISTS="$(SPARE_SYNTH) $(SPARE_PLACED_NETLIST) $(SPARE_FINAL_NETLIST)"

SPARE_XCHECK_BUILD := build/spare/xcheck
spare-xcheck: $(SPARE_DESIGN)
	@mkdir -p $(SPARE_XCHECK_BUILD)
	@printf '%s\n' -I$(GATED_SRC)/rtl '+define+TLD_CASES=\"$(ECO_SRC)/tests/cases/\"' $(GATED_BENCH_FILES) \
	  > $(SPARE_XCHECK_BUILD)/xcheck.f
	$(MAKE) -f tb/bench.mk xcheck BENCH_BUILD=$(SPARE_XCHECK_BUILD) BENCH_RTL= BENCH_TB= BENCH_MODELS=

spare-check-clock-tree:
	checks/clock_tree.py $(SPARE_FLOW)/final/tld_final_summary.txt

# Spare flops stand on no chain, and are listed apart.
spare-check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "spare-check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(SPARE_FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(SPARE_FLOW)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED) --spares 'spare_*'

spare-check-scan-placed:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "spare-check-scan-placed: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(SPARE_PLACED_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(SPARE_FLOW)/scan_check --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED) --spares 'spare_*'

# Static drop and the block's shares of it
SPARE_DROP := build/signoff/drop_spare
.PHONY: spare-drop-run spare-check-drop spare-drop-share

spare-drop-run: spare-final
	@mkdir -p build/signoff
	$(SIGNOFF) run $(SPARE_CONFIG) --only ir -j $(SIGNOFF_JOBS) --out $(SPARE_DROP)

spare-check-drop: spare-drop-run
	$(MAKE) spare-drop-share

spare-drop-share:
	checks/drop_share.py $(SPARE_DROP)

# Picture of the final layout, the README's
SPARE_PICTURE := $(SPARE_FLOW)/final/tld_final.png
$(SPARE_PICTURE): BUILD_DIR = $(SPARE_FLOW)
$(SPARE_PICTURE): $(SPARE_FINAL_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

spare-pictures: $(SPARE_PICTURE)
	convert $(SPARE_PICTURE) -resize 560x -colors 64 -strip doc/tld_layout.png

# Spare group list
# Generated from the level's floorplan by flow/spare_plan.tcl and committed;
# spare-plan-check regenerates it in the build folder and compares.
SPARE_PLAN_DB := $(SPARE_FLOW)/floorplan/tld_floorplan.odb
.PHONY: spare-plan spare-plan-check
spare-plan:
	$(SPARE_FLOW_MAKE) floorplan
	$(call run_layout_in,flow/spare_plan.tcl,$(SPARE_FLOW)/plan/spare_plan.log,$(SPARE_FLOW),\
	  FLOW_SETTINGS=$(SPARE_SETTINGS) SPARE_PLAN_DB=$(SPARE_PLAN_DB) \
	  SPARE_PLAN_OUT=$(PROJECT_DIR)/flow/settings/spare_groups.tcl)

spare-plan-check:
	$(SPARE_FLOW_MAKE) floorplan
	$(call run_layout_in,flow/spare_plan.tcl,$(SPARE_FLOW)/plan/spare_plan.log,$(SPARE_FLOW),\
	  FLOW_SETTINGS=$(SPARE_SETTINGS) SPARE_PLAN_DB=$(SPARE_PLAN_DB) SPARE_PLAN_OUT=$(SPARE_FLOW)/plan/spare_groups.tcl)
	diff flow/settings/spare_groups.tcl $(SPARE_FLOW)/plan/spare_groups.tcl

# Picture of the spare groups on the final layout, the integration notes'
SPARE_GROUPS_PICTURE := $(SPARE_FLOW)/final/tld_spares.png
$(SPARE_GROUPS_PICTURE): $(SPARE_FINAL_DEF) $(PROJECT_DIR)/flow/spare_picture.tcl
	$(call run_highlight_picture,$<,$@,$(SPARE_FLOW),flow/spare_picture.tcl)

.PHONY: spare-groups-picture
spare-groups-picture: $(SPARE_GROUPS_PICTURE)
	convert $(SPARE_GROUPS_PICTURE) -resize 560x -colors 64 -strip doc/tld_spare_groups.png
