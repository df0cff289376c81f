# 938 MHz grade (release 3.0): revision 1.1's source at clk 1.066 ns on
# release 2.0's outline, by the release flow with settings and functional
# constraints of its own
#
# The grade is synthesized from the patched copy that eco-source builds,
# with the release's synthesis script and the grade's constraints, and laid
# out in its own build folder, so its views go to build/fast/handoff. Its
# design file is revision 1.1's with the grade's clocks (fast/design_json.py),
# since sign-off runs the bench and the power workload at that period.

FAST_DIR := $(PROJECT_DIR)/build/fast
FAST_FLOW := $(FAST_DIR)/flow
FAST_SETTINGS := $(PROJECT_DIR)/flow/settings/fast.tcl
FAST_CONFIG := signoff/tld_fast.toml
FAST_PIN_TABLE := doc/integration_pins_fast.rst
FAST_PIN_TITLE := Block pins of the 938 MHz grade
FAST_SYNTH := $(FAST_FLOW)/synth/tld_synth.v
FAST_PLACED_DEF := $(FAST_FLOW)/place/tld_placed.def
FAST_PLACED_NETLIST := $(FAST_FLOW)/place/tld_placed.v
FAST_FINAL_DEF := $(FAST_FLOW)/final/tld_final.def
FAST_FINAL_NETLIST := $(FAST_FLOW)/final/tld_final.v
FAST_FINAL_GDS := $(FAST_FLOW)/final/tld_final.gds
FAST_SDC := $(PROJECT_DIR)/constraints/tld_fast_func.sdc
FAST_DESIGN := $(FAST_DIR)/design.json
# Synthesis at high effort: at medium, the placed layout missed the grade's
# clock by 78 ps (run 015).
FAST_VARS = BUILD_DIR=$(FAST_FLOW) RTL_FILES="$(ECO_RTL)" FLOW_SETTINGS=$(FAST_SETTINGS) FUNC_SDC=$(FAST_SDC) \
  SYNTH_EFFORT=high
FAST_FLOW_MAKE = $(MAKE) -f $(PROJECT_DIR)/flow/flow.mk $(FAST_VARS)

.PHONY: fast-design fast-synth fast-place fast-final fast-handoff fast-pin-table fast-pin-table-check fast-equiv \
  fast-equiv-placed fast-early fast-ci-checks fast-own-checks fast-pictures

fast-design: $(FAST_DESIGN)

$(FAST_DESIGN): $(ECO_DESIGN) fast/design_json.py
	@mkdir -p $(FAST_DIR)
	python3 fast/design_json.py $(ECO_DESIGN) > $@.new
	mv $@.new $@

fast-synth: $(ECO_DESIGN)
	$(FAST_FLOW_MAKE) synth

fast-place: $(FAST_DESIGN)
	$(FAST_FLOW_MAKE) place

fast-final: $(FAST_DESIGN)
	$(FAST_FLOW_MAKE) final route

# Views, checked as release 1.0's are, against the grade's own pin
# table
fast-handoff: fast-final
	$(FAST_FLOW_MAKE) handoff
	$(MAKE) -k -j 3 handoff-checks $(FAST_VARS) PIN_TABLE=$(FAST_PIN_TABLE) PIN_TABLE_TITLE="$(FAST_PIN_TITLE)"

fast-pin-table:
	$(MAKE) pin-table $(FAST_VARS) PIN_TABLE=$(FAST_PIN_TABLE) PIN_TABLE_TITLE="$(FAST_PIN_TITLE)"

fast-pin-table-check:
	$(MAKE) pin-table-check $(FAST_VARS) PIN_TABLE=$(FAST_PIN_TABLE) PIN_TABLE_TITLE="$(FAST_PIN_TITLE)"

fast-handoff-check-%:
	$(MAKE) handoff-check-$* $(FAST_VARS)

# Equivalence to revision 1.1's RTL: the placed netlist in CI, the final
# netlist in sign-off
fast-equiv-placed: fast-place
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(FAST_VARS) SYNTH_NETLIST=$(FAST_SYNTH) \
	  EQUIV_NETLIST=$(FAST_PLACED_NETLIST) equiv

fast-equiv: fast-final
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(FAST_VARS) SYNTH_NETLIST=$(FAST_SYNTH) \
	  EQUIV_NETLIST=$(FAST_FINAL_NETLIST) equiv

# Constraints and taps of the placed layout, before routing
fast-early: fast-place
	@mkdir -p build/signoff
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early_fast

# Own checks: the placed layout in CI, the final layout in sign-off. The
# X check runs the bench of revision 1.1, whose RTL the grade shares.
FAST_CHECKS := fast-check-constraint-log fast-check-withdrawn fast-check-slvt fast-floorplan-check \
  fast-check-clock-tree fast-check-scan fast-xcheck
.PHONY: $(FAST_CHECKS)

fast-ci-checks: fast-place
	checks/constraint_log.sh $(FAST_FLOW)/synth/synth.log $(FAST_FLOW)/floorplan/floorplan.log \
	  $(FAST_FLOW)/place/place.log
	checks/withdrawn_macro.sh $(FAST_SYNTH) $(FAST_PLACED_DEF) $(FAST_FLOW)/place/tld_placed.odb
	checks/slvt_share $(FAST_PLACED_DEF)
	$(MAKE) fast-floorplan-check FAST_CHECK_DEF=$(FAST_PLACED_DEF)

fast-own-checks: fast-final
	$(MAKE) -k $(FAST_CHECKS)

FAST_CHECK_DEF ?= $(FAST_FINAL_DEF)

fast-check-constraint-log:
	checks/constraint_log.sh $(FAST_FLOW)/synth/synth.log $(FAST_FLOW)/floorplan/floorplan.log \
	  $(FAST_FLOW)/place/place.log

fast-check-withdrawn:
	checks/withdrawn_macro.sh $(FAST_SYNTH) $(FAST_PLACED_DEF) $(FAST_FINAL_NETLIST) $(FAST_FINAL_DEF) \
	  $(FAST_FINAL_GDS)

fast-check-slvt:
	checks/slvt_share $(FAST_FINAL_DEF)

fast-floorplan-check:
	env CHECK_DEF=$(FAST_CHECK_DEF) CHECK_SETTINGS=$(FAST_FLOW)/floorplan/tld_floorplan.settings \
	  FLOW_BUILD=$(FAST_FLOW) openroad -no_init -exit checks/floorplan.tcl

# The X check in a bench folder of its own, so that it can run beside
# revision 1.1's
fast-xcheck:
	$(MAKE) eco-xcheck ECO_BENCH_BUILD=$(FAST_DIR)/xcheck

fast-check-clock-tree:
	checks/clock_tree.py $(FAST_FLOW)/final/tld_final_summary.txt

fast-check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "fast-check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(FAST_FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(FAST_FLOW)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED)

# Pictures of the placed, globally routed and final layouts; the final one
# is the README's
FAST_PICTURE := $(FAST_FLOW)/final/tld_final.png
$(FAST_PICTURE): BUILD_DIR = $(FAST_FLOW)
$(FAST_PICTURE): $(FAST_FINAL_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

fast-pictures: $(FAST_PICTURE)
	convert $(FAST_PICTURE) -resize 560x -colors 64 -strip doc/tld_layout.png
