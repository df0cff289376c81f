# Revision 1.4 at 938 MHz with spare cells, release 4.3
#
# Revision 1.4's source laid out afresh in its own build folder with
# release 4.1's constraints, settings and spare groups, so that its
# outline, pins and grid are release 4.1's, and with the core's north-west
# corner, which no spare group reaches, kept free (flow/settings/repair.tcl).

REPAIR_FLOW := $(PROJECT_DIR)/build/repair/flow
REPAIR_CONFIG := signoff/tld_repair.toml
REPAIR_PIN_TABLE := doc/integration_pins_repair.rst
REPAIR_PIN_TITLE := Block pins of release 4.3 (revision 1.4 at 938 MHz with spare cells)
REPAIR_SYNTH := $(REPAIR_FLOW)/synth/tld_synth.v
REPAIR_PLACED_DEF := $(REPAIR_FLOW)/place/tld_placed.def
REPAIR_PLACED_NETLIST := $(REPAIR_FLOW)/place/tld_placed.v
REPAIR_FINAL_DEF := $(REPAIR_FLOW)/final/tld_final.def
REPAIR_FINAL_NETLIST := $(REPAIR_FLOW)/final/tld_final.v
REPAIR_FINAL_GDS := $(REPAIR_FLOW)/final/tld_final.gds
REPAIR_RTL = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(REPAIR_DESIGN)"))["files"]))' 2>/dev/null))
REPAIR_SETTINGS := $(PROJECT_DIR)/flow/settings/repair.tcl
REPAIR_SETTINGS_FILES := $(REPAIR_SETTINGS) $(SPARE_SETTINGS_FILES)
REPAIR_VARS = BUILD_DIR=$(REPAIR_FLOW) RTL_FILES="$(REPAIR_RTL)" FLOW_SETTINGS=$(REPAIR_SETTINGS) FUNC_SDC=$(FAST_SDC) \
  SYNTH_EFFORT=high FLOW_SETTINGS_FILES="$(REPAIR_SETTINGS_FILES)" FLOW_ROUTE_SETTINGS="$(REPAIR_SETTINGS_FILES)"
REPAIR_FLOW_MAKE = $(MAKE) -f $(PROJECT_DIR)/flow/flow.mk $(REPAIR_VARS)

.PHONY: repair-synth repair-place repair-cts repair-final repair-handoff repair-pin-table repair-pin-table-check \
  repair-equiv repair-equiv-placed repair-early repair-ci-checks repair-own-checks repair-pictures

repair-synth: $(REPAIR_DESIGN)
	$(REPAIR_FLOW_MAKE) synth

repair-place: $(REPAIR_DESIGN)
	$(REPAIR_FLOW_MAKE) place

repair-cts: $(REPAIR_DESIGN)
	$(REPAIR_FLOW_MAKE) cts

repair-final: $(REPAIR_DESIGN)
	$(REPAIR_FLOW_MAKE) final route

repair-handoff: repair-final
	$(REPAIR_FLOW_MAKE) handoff
	$(MAKE) -k -j 3 handoff-checks $(REPAIR_VARS) PIN_TABLE=$(REPAIR_PIN_TABLE) PIN_TABLE_TITLE="$(REPAIR_PIN_TITLE)"

repair-pin-table:
	$(MAKE) pin-table $(REPAIR_VARS) PIN_TABLE=$(REPAIR_PIN_TABLE) PIN_TABLE_TITLE="$(REPAIR_PIN_TITLE)"

repair-pin-table-check:
	$(MAKE) pin-table-check $(REPAIR_VARS) PIN_TABLE=$(REPAIR_PIN_TABLE) PIN_TABLE_TITLE="$(REPAIR_PIN_TITLE)"

repair-handoff-check-%:
	$(MAKE) handoff-check-$* $(REPAIR_VARS) PIN_TABLE=$(REPAIR_PIN_TABLE) PIN_TABLE_TITLE="$(REPAIR_PIN_TITLE)"

# Equivalence to revision 1.4's RTL: the placed netlist in CI, the final
# netlist in sign-off
repair-equiv-placed: repair-place
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(REPAIR_VARS) SYNTH_NETLIST=$(REPAIR_SYNTH) \
	  EQUIV_NETLIST=$(REPAIR_PLACED_NETLIST) equiv

repair-equiv: repair-final
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(REPAIR_VARS) SYNTH_NETLIST=$(REPAIR_SYNTH) \
	  EQUIV_NETLIST=$(REPAIR_FINAL_NETLIST) equiv

repair-early: repair-place
	@mkdir -p build/signoff
	$(SIGNOFF) run $(REPAIR_CONFIG) --early $(REPAIR_PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early_repair

# Own checks: the placed layout in CI, the final layout in sign-off, as for
# release 4.1, with the spare check against this build's legalized spares
REPAIR_SPARE_VARS := SPARE_CELLS_FLOW=build/repair/flow SPARE_CELLS_FAULTS=build/repair/spare_faults
REPAIR_CHECKS := repair-check-constraint-log repair-check-withdrawn repair-check-slvt repair-floorplan-check \
  repair-check-clock-tree repair-check-scan repair-xcheck repair-check-clock-gates repair-spare-check-final
.PHONY: $(REPAIR_CHECKS) repair-check-scan-placed repair-spare-check-placed repair-spare-check-fault \
  repair-spare-check-blockage-fault

repair-ci-checks: repair-place
	checks/constraint_log.sh $(REPAIR_FLOW)/synth/synth.log $(REPAIR_FLOW)/floorplan/floorplan.log \
	  $(REPAIR_FLOW)/place/place.log
	checks/withdrawn_macro.sh $(REPAIR_SYNTH) $(REPAIR_PLACED_DEF) $(REPAIR_FLOW)/place/tld_placed.odb
	checks/slvt_share $(REPAIR_PLACED_DEF)
	$(MAKE) repair-floorplan-check REPAIR_CHECK_DEF=$(REPAIR_PLACED_DEF)
	$(MAKE) check-clock-gates NETLISTS="$(REPAIR_SYNTH) $(REPAIR_PLACED_NETLIST)"
	$(MAKE) repair-plan-check
	$(MAKE) repair-spare-check-placed repair-spare-check-blockage-fault repair-spare-check-fault
	$(MAKE) repair-check-scan-placed

repair-own-checks: repair-final
	$(MAKE) -k $(REPAIR_CHECKS)

REPAIR_CHECK_DEF ?= $(REPAIR_FINAL_DEF)

repair-check-constraint-log:
	checks/constraint_log.sh $(REPAIR_FLOW)/synth/synth.log $(REPAIR_FLOW)/floorplan/floorplan.log \
	  $(REPAIR_FLOW)/place/place.log

repair-check-withdrawn:
	checks/withdrawn_macro.sh $(REPAIR_SYNTH) $(REPAIR_PLACED_DEF) $(REPAIR_FINAL_NETLIST) $(REPAIR_FINAL_DEF) \
	  $(REPAIR_FINAL_GDS)

repair-check-slvt:
	checks/slvt_share $(REPAIR_FINAL_DEF)

repair-floorplan-check:
	env CHECK_DEF=$(REPAIR_CHECK_DEF) CHECK_SETTINGS=$(REPAIR_FLOW)/floorplan/tld_floorplan.settings \
	  CHECK_SPARES='spare_*' FLOW_BUILD=$(REPAIR_FLOW) openroad -no_init -exit checks/floorplan.tcl

repair-check-clock-gates:
	$(MAKE) check-clock-gates NETLISTS="$(REPAIR_SYNTH) $(REPAIR_PLACED_NETLIST) $(REPAIR_FINAL_NETLIST)"

repair-check-clock-tree:
	checks/clock_tree.py $(REPAIR_FLOW)/final/tld_final_summary.txt

# The placed layout is from before the route stage's blockages.
repair-spare-check-placed:
	$(MAKE) spare-check-placed $(REPAIR_SPARE_VARS) SPARE_CELLS_LATER_BLOCKAGES=$(REPAIR_SETTINGS)

# Its fault: with the box moved where it covers no cell beyond the reach,
# the placed check must fail on the corner's cells.
REPAIR_BLOCKAGE_FAULT := build/repair/spare_faults/blockage_elsewhere.tcl
repair-spare-check-blockage-fault:
	@mkdir -p $(dir $(REPAIR_BLOCKAGE_FAULT))
	printf 'set placement_blockages {\n  {elsewhere {100.0 80.0 115.4 80.54}}\n}\n' > $(REPAIR_BLOCKAGE_FAULT)
	@if $(MAKE) --no-print-directory spare-check-placed $(REPAIR_SPARE_VARS) \
	    SPARE_CELLS_LATER_BLOCKAGES=$(REPAIR_BLOCKAGE_FAULT) > $(REPAIR_BLOCKAGE_FAULT:.tcl=.log) 2>&1; then \
	  echo "repair-spare-check-blockage-fault: the placed check passed with the blockage moved"; exit 1; \
	elif grep -q '^spare_cells: FAIL reach ' $(REPAIR_BLOCKAGE_FAULT:.tcl=.log); then \
	  echo "repair-spare-check-blockage-fault: caught, $$(grep -m 1 '^spare_cells: FAIL reach ' $(REPAIR_BLOCKAGE_FAULT:.tcl=.log))"; \
	else \
	  echo "repair-spare-check-blockage-fault: the placed check failed, but not on the reach:"; \
	  grep '^spare_cells: FAIL' $(REPAIR_BLOCKAGE_FAULT:.tcl=.log); exit 1; \
	fi

repair-spare-check-final:
	$(MAKE) spare-check-final $(REPAIR_SPARE_VARS)

repair-spare-check-fault:
	$(MAKE) spare-check-fault $(REPAIR_SPARE_VARS)

# Spare flops stand on no chain, and are listed apart.
repair-check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "repair-check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(REPAIR_FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(REPAIR_FLOW)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED) --spares 'spare_*'

repair-check-scan-placed:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "repair-check-scan-placed: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(REPAIR_PLACED_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(REPAIR_FLOW)/scan_check --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED) --spares 'spare_*'

# Four-state runs of revision 1.4's bench on its RTL: the three cases that
# hold the new tests (errors, as for the other revisions, reset, with each
# reset alone and transfers held through cfg_rst_n, and directed)
REPAIR_XCHECK_BUILD := build/repair/xcheck
REPAIR_XCHECK_CASES ?= errors reset directed
REPAIR_PERIOD_NS ?= 1.066
REPAIR_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(REPAIR_SRC)/tb/models/fakeram_256x64.sv $(REPAIR_SRC)/tb/models/fakeram7_256x34.sv
REPAIR_TB := $(REPAIR_SRC)/tb/tld_tb_memory.sv $(REPAIR_SRC)/tb/tld_tb.sv
REPAIR_SOURCE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_DESIGN)"))["files"]))' 2>/dev/null)

repair-xcheck: $(REPAIR_DESIGN)
	@test -n "$(FOUR_STATE_SIM)" || { echo "repair-xcheck: no four-state simulator set"; exit 1; }
	@for name in $(REPAIR_XCHECK_CASES); do \
	  mkdir -p $(REPAIR_XCHECK_BUILD)/$$name; \
	  printf '%s\n' -I$(REPAIR_SRC)/rtl '+define+TLD_CASES=\"$(REPAIR_SRC)/tests/cases/\"' $(REPAIR_MODELS) \
	    $(REPAIR_SOURCE_RTL) $(REPAIR_TB) > $(REPAIR_XCHECK_BUILD)/$$name/xcheck.f; \
	done
	@failed=0; for name in $(REPAIR_XCHECK_CASES); do \
	  seed=$$(python3 -c 'import json, sys; print([a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.startswith("+case=" + sys.argv[2] + " ")][0].split("+seed=")[1].split()[0])' \
	    $(REPAIR_DESIGN) $$name) || { echo "repair-xcheck: no $$name case in $(REPAIR_DESIGN)"; exit 1; }; \
	  echo "repair-xcheck: $$name, seed $$seed"; \
	  $(MAKE) --no-print-directory -f tb/bench.mk xcheck BENCH_BUILD=$(REPAIR_XCHECK_BUILD)/$$name BENCH_RTL= BENCH_TB= \
	    BENCH_MODELS= XCHECK_CASE=$$name BENCH_SEED=$$seed BENCH_PERIOD_NS=$(REPAIR_PERIOD_NS) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Static drop and the block's shares of it
REPAIR_DROP := build/signoff/drop_repair
.PHONY: repair-drop-run repair-check-drop repair-drop-share

repair-drop-run: repair-final
	@mkdir -p build/signoff
	$(SIGNOFF) run $(REPAIR_CONFIG) --only ir -j $(SIGNOFF_JOBS) --out $(REPAIR_DROP)

repair-check-drop: repair-drop-run
	$(MAKE) repair-drop-share

repair-drop-share:
	checks/drop_share.py $(REPAIR_DROP)

# The spare group list comes from the floorplan, which is release 4.1's, so
# the list generated from this level's floorplan must equal the committed one.
REPAIR_PLAN_DB := $(REPAIR_FLOW)/floorplan/tld_floorplan.odb
.PHONY: repair-plan-check
repair-plan-check:
	$(REPAIR_FLOW_MAKE) floorplan
	$(call run_layout_in,flow/spare_plan.tcl,$(REPAIR_FLOW)/plan/spare_plan.log,$(REPAIR_FLOW),\
	  FLOW_SETTINGS=$(SPARE_SETTINGS) SPARE_PLAN_DB=$(REPAIR_PLAN_DB) SPARE_PLAN_OUT=$(REPAIR_FLOW)/plan/spare_groups.tcl)
	diff flow/settings/spare_groups.tcl $(REPAIR_FLOW)/plan/spare_groups.tcl

# Pictures of the final layout: the README's, and the spare groups
REPAIR_PICTURE := $(REPAIR_FLOW)/final/tld_final.png
$(REPAIR_PICTURE): BUILD_DIR = $(REPAIR_FLOW)
$(REPAIR_PICTURE): $(REPAIR_FINAL_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

repair-pictures: $(REPAIR_PICTURE)
	convert $(REPAIR_PICTURE) -resize 560x -colors 64 -strip doc/tld_layout.png
