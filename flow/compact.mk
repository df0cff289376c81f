# Compact derivative (release 2.0): revision 1.1's source on a tenth less
# die, by the release flow with settings of its own
#
# The derivative is synthesized from the patched copy that eco-source
# builds, with the release's synthesis script, and laid out in its own
# build folder, so its views go to build/compact/handoff.

COMPACT_DIR := $(PROJECT_DIR)/build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_SETTINGS := $(PROJECT_DIR)/flow/settings/compact.tcl
COMPACT_CONFIG := signoff/tld_compact.toml
COMPACT_PIN_TABLE := doc/integration_pins_compact.rst
COMPACT_PIN_TITLE := Block pins of the compact derivative
COMPACT_SYNTH := $(COMPACT_FLOW)/synth/tld_synth.v
COMPACT_PLACED_DEF := $(COMPACT_FLOW)/place/tld_placed.def
COMPACT_PLACED_NETLIST := $(COMPACT_FLOW)/place/tld_placed.v
COMPACT_FINAL_DEF := $(COMPACT_FLOW)/final/tld_final.def
COMPACT_FINAL_NETLIST := $(COMPACT_FLOW)/final/tld_final.v
COMPACT_FINAL_GDS := $(COMPACT_FLOW)/final/tld_final.gds
COMPACT_VARS = BUILD_DIR=$(COMPACT_FLOW) RTL_FILES="$(ECO_RTL)" FLOW_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_FLOW_MAKE = $(MAKE) -f $(PROJECT_DIR)/flow/flow.mk $(COMPACT_VARS)

.PHONY: compact-synth compact-place compact-final compact-handoff compact-pin-table compact-pin-table-check compact-equiv \
  compact-equiv-placed compact-early compact-ci-checks compact-own-checks compact-pictures

compact-synth: $(ECO_DESIGN)
	$(COMPACT_FLOW_MAKE) synth

compact-place: $(ECO_DESIGN)
	$(COMPACT_FLOW_MAKE) place

compact-final: $(ECO_DESIGN)
	$(COMPACT_FLOW_MAKE) final route

# Views, checked as release 1.0's are, against the derivative's own pin
# table
compact-handoff: compact-final
	$(COMPACT_FLOW_MAKE) handoff
	$(MAKE) -k -j 3 handoff-checks $(COMPACT_VARS) PIN_TABLE=$(COMPACT_PIN_TABLE) PIN_TABLE_TITLE="$(COMPACT_PIN_TITLE)"

compact-pin-table:
	$(MAKE) pin-table $(COMPACT_VARS) PIN_TABLE=$(COMPACT_PIN_TABLE) PIN_TABLE_TITLE="$(COMPACT_PIN_TITLE)"

compact-pin-table-check:
	$(MAKE) pin-table-check $(COMPACT_VARS) PIN_TABLE=$(COMPACT_PIN_TABLE) PIN_TABLE_TITLE="$(COMPACT_PIN_TITLE)"

compact-handoff-check-%:
	$(MAKE) handoff-check-$* $(COMPACT_VARS)

# Equivalence to revision 1.1's RTL: the placed netlist in CI, the final
# netlist in sign-off
compact-equiv-placed: compact-place
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(COMPACT_VARS) SYNTH_NETLIST=$(COMPACT_SYNTH) \
	  EQUIV_NETLIST=$(COMPACT_PLACED_NETLIST) equiv

compact-equiv: compact-final
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(COMPACT_VARS) SYNTH_NETLIST=$(COMPACT_SYNTH) \
	  EQUIV_NETLIST=$(COMPACT_FINAL_NETLIST) equiv

# Constraints and taps of the placed layout, before routing
compact-early: compact-place
	@mkdir -p build/signoff
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early_compact

# Own checks: the placed layout in CI, the final layout in sign-off. The
# X check runs the bench of revision 1.1, whose RTL the derivative shares.
COMPACT_CHECKS := compact-check-constraint-log compact-check-withdrawn compact-check-slvt compact-floorplan-check \
  compact-check-clock-tree compact-check-scan compact-xcheck
.PHONY: $(COMPACT_CHECKS)

compact-ci-checks: compact-place
	checks/constraint_log.sh $(COMPACT_FLOW)/synth/synth.log $(COMPACT_FLOW)/floorplan/floorplan.log \
	  $(COMPACT_FLOW)/place/place.log
	checks/withdrawn_macro.sh $(COMPACT_SYNTH) $(COMPACT_PLACED_DEF) $(COMPACT_FLOW)/place/tld_placed.odb
	checks/slvt_share $(COMPACT_PLACED_DEF)
	$(MAKE) compact-floorplan-check COMPACT_CHECK_DEF=$(COMPACT_PLACED_DEF)

compact-own-checks: compact-final
	$(MAKE) -k $(COMPACT_CHECKS)

COMPACT_CHECK_DEF ?= $(COMPACT_FINAL_DEF)

compact-check-constraint-log:
	checks/constraint_log.sh $(COMPACT_FLOW)/synth/synth.log $(COMPACT_FLOW)/floorplan/floorplan.log \
	  $(COMPACT_FLOW)/place/place.log

compact-check-withdrawn:
	checks/withdrawn_macro.sh $(COMPACT_SYNTH) $(COMPACT_PLACED_DEF) $(COMPACT_FINAL_NETLIST) $(COMPACT_FINAL_DEF) \
	  $(COMPACT_FINAL_GDS)

compact-check-slvt:
	checks/slvt_share $(COMPACT_FINAL_DEF)

compact-floorplan-check:
	env CHECK_DEF=$(COMPACT_CHECK_DEF) CHECK_SETTINGS=$(COMPACT_FLOW)/floorplan/tld_floorplan.settings \
	  FLOW_BUILD=$(COMPACT_FLOW) openroad -no_init -exit checks/floorplan.tcl

# The X check in a bench folder of its own, so that it can run beside
# revision 1.1's
compact-xcheck:
	$(MAKE) eco-xcheck ECO_BENCH_BUILD=$(COMPACT_DIR)/xcheck

compact-check-clock-tree:
	checks/clock_tree.py $(COMPACT_FLOW)/final/tld_final_summary.txt

compact-check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "compact-check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(COMPACT_FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(COMPACT_FLOW)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED)

# Picture of the final layout (the README shows the 938 MHz grade's)
COMPACT_PICTURE := $(COMPACT_FLOW)/final/tld_final.png
$(COMPACT_PICTURE): BUILD_DIR = $(COMPACT_FLOW)
$(COMPACT_PICTURE): $(COMPACT_FINAL_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

compact-pictures: $(COMPACT_PICTURE)
