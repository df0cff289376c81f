# Revision 1.2 (macro and line-state clock gating) at 938 MHz, release 4.0
#
# Revision 1.2 is gated/rtl.patch applied to a copy of revision 1.1's
# source. The level is laid out by the release flow with the grade's
# constraints and a settings file of its own, in its own build folder, so
# its views go to build/gated/handoff. Its design file is the grade's with
# revision 1.2's source (gated/design_json.py); the bench is revision 1.1's.

GATED_DIR := $(PROJECT_DIR)/build/gated
GATED_SRC := build/gated/src
GATED_PATCHES := gated/rtl.patch
GATED_DESIGN := $(GATED_DIR)/design.json

.PHONY: gated-source gated-design

gated-source: $(GATED_SRC)/rtl/tld.sv

$(GATED_SRC)/rtl/tld.sv: $(ECO_DESIGN) $(GATED_PATCHES)
	@rm -rf $(GATED_SRC) && mkdir -p $(GATED_SRC)
	cp -r $(ECO_SRC)/rtl $(GATED_SRC)/
	for patch in $(GATED_PATCHES); do patch -s -p1 -d $(GATED_SRC) < $$patch || exit 1; done
	@touch $@

gated-design: $(GATED_DESIGN)

$(GATED_DESIGN): $(FAST_DESIGN) $(GATED_SRC)/rtl/tld.sv gated/design_json.py
	python3 gated/design_json.py $(FAST_DESIGN) $(ECO_SRC) $(GATED_SRC) > $@.new
	mv $@.new $@

# Flow
GATED_FLOW := $(PROJECT_DIR)/build/gated/flow
GATED_SETTINGS := $(PROJECT_DIR)/flow/settings/gated.tcl
GATED_CONFIG := signoff/tld_gated.toml
GATED_PIN_TABLE := doc/integration_pins_gated.rst
GATED_PIN_TITLE := Block pins of release 4.0 (revision 1.2 at 938 MHz)
GATED_SYNTH := $(GATED_FLOW)/synth/tld_synth.v
GATED_PLACED_DEF := $(GATED_FLOW)/place/tld_placed.def
GATED_PLACED_NETLIST := $(GATED_FLOW)/place/tld_placed.v
GATED_FINAL_DEF := $(GATED_FLOW)/final/tld_final.def
GATED_FINAL_NETLIST := $(GATED_FLOW)/final/tld_final.v
GATED_FINAL_GDS := $(GATED_FLOW)/final/tld_final.gds
GATED_RTL = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(GATED_DESIGN)"))["files"]))' 2>/dev/null))
GATED_VARS = BUILD_DIR=$(GATED_FLOW) RTL_FILES="$(GATED_RTL)" FLOW_SETTINGS=$(GATED_SETTINGS) FUNC_SDC=$(FAST_SDC) \
  SYNTH_EFFORT=high
GATED_FLOW_MAKE = $(MAKE) -f $(PROJECT_DIR)/flow/flow.mk $(GATED_VARS)

.PHONY: gated-synth gated-place gated-cts gated-final gated-handoff gated-pin-table gated-pin-table-check \
  gated-equiv gated-equiv-placed gated-early gated-ci-checks gated-own-checks gated-pictures

gated-synth: $(GATED_DESIGN)
	$(GATED_FLOW_MAKE) synth

gated-place: $(GATED_DESIGN)
	$(GATED_FLOW_MAKE) place

gated-cts: $(GATED_DESIGN)
	$(GATED_FLOW_MAKE) cts

gated-final: $(GATED_DESIGN)
	$(GATED_FLOW_MAKE) final route

gated-handoff: gated-final
	$(GATED_FLOW_MAKE) handoff
	$(MAKE) -k -j 3 handoff-checks $(GATED_VARS) PIN_TABLE=$(GATED_PIN_TABLE) PIN_TABLE_TITLE="$(GATED_PIN_TITLE)"

gated-pin-table:
	$(MAKE) pin-table $(GATED_VARS) PIN_TABLE=$(GATED_PIN_TABLE) PIN_TABLE_TITLE="$(GATED_PIN_TITLE)"

gated-pin-table-check:
	$(MAKE) pin-table-check $(GATED_VARS) PIN_TABLE=$(GATED_PIN_TABLE) PIN_TABLE_TITLE="$(GATED_PIN_TITLE)"

gated-handoff-check-%:
	$(MAKE) handoff-check-$* $(GATED_VARS)

# Equivalence to revision 1.2's RTL: the placed netlist in CI, the final
# netlist in sign-off
gated-equiv-placed: gated-place
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(GATED_VARS) SYNTH_NETLIST=$(GATED_SYNTH) \
	  EQUIV_NETLIST=$(GATED_PLACED_NETLIST) equiv

gated-equiv: gated-final
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(GATED_VARS) SYNTH_NETLIST=$(GATED_SYNTH) \
	  EQUIV_NETLIST=$(GATED_FINAL_NETLIST) equiv

gated-early: gated-place
	@mkdir -p build/signoff
	$(SIGNOFF) run $(GATED_CONFIG) --early $(GATED_PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early_gated

# Own checks: the placed layout in CI, the final layout in sign-off. The
# X check runs revision 1.1's bench on revision 1.2's RTL.
GATED_CHECKS := gated-check-constraint-log gated-check-withdrawn gated-check-slvt gated-floorplan-check \
  gated-check-clock-tree gated-check-scan gated-xcheck gated-check-clock-gates
.PHONY: $(GATED_CHECKS)

gated-ci-checks: gated-place
	checks/constraint_log.sh $(GATED_FLOW)/synth/synth.log $(GATED_FLOW)/floorplan/floorplan.log \
	  $(GATED_FLOW)/place/place.log
	checks/withdrawn_macro.sh $(GATED_SYNTH) $(GATED_PLACED_DEF) $(GATED_FLOW)/place/tld_placed.odb
	checks/slvt_share $(GATED_PLACED_DEF)
	$(MAKE) gated-floorplan-check GATED_CHECK_DEF=$(GATED_PLACED_DEF)
	$(MAKE) check-clock-gates NETLISTS="$(GATED_SYNTH) $(GATED_PLACED_NETLIST)"

gated-own-checks: gated-final
	$(MAKE) -k $(GATED_CHECKS)

GATED_CHECK_DEF ?= $(GATED_FINAL_DEF)

gated-check-constraint-log:
	checks/constraint_log.sh $(GATED_FLOW)/synth/synth.log $(GATED_FLOW)/floorplan/floorplan.log \
	  $(GATED_FLOW)/place/place.log

gated-check-withdrawn:
	checks/withdrawn_macro.sh $(GATED_SYNTH) $(GATED_PLACED_DEF) $(GATED_FINAL_NETLIST) $(GATED_FINAL_DEF) \
	  $(GATED_FINAL_GDS)

gated-check-slvt:
	checks/slvt_share $(GATED_FINAL_DEF)

gated-floorplan-check:
	env CHECK_DEF=$(GATED_CHECK_DEF) CHECK_SETTINGS=$(GATED_FLOW)/floorplan/tld_floorplan.settings \
	  FLOW_BUILD=$(GATED_FLOW) openroad -no_init -exit checks/floorplan.tcl

gated-check-clock-gates:
	$(MAKE) check-clock-gates NETLISTS="$(GATED_SYNTH) $(GATED_PLACED_NETLIST) $(GATED_FINAL_NETLIST)"

# The X check: revision 1.1's bench on revision 1.2's RTL, in a bench folder
# of its own
GATED_XCHECK_BUILD := build/gated/xcheck
GATED_BENCH_FILES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(ECO_SRC)/tb/models/fakeram_256x64.sv $(ECO_SRC)/tb/models/fakeram7_256x34.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_DESIGN)"))["files"]))' 2>/dev/null) \
  $(ECO_SRC)/tb/tld_tb_memory.sv $(ECO_SRC)/tb/tld_tb.sv
gated-xcheck: $(GATED_DESIGN)
	@mkdir -p $(GATED_XCHECK_BUILD)
	@printf '%s\n' -I$(GATED_SRC)/rtl '+define+TLD_CASES=\"$(ECO_SRC)/tests/cases/\"' $(GATED_BENCH_FILES) \
	  > $(GATED_XCHECK_BUILD)/xcheck.f
	$(MAKE) -f tb/bench.mk xcheck BENCH_BUILD=$(GATED_XCHECK_BUILD) BENCH_RTL= BENCH_TB= BENCH_MODELS=

gated-check-clock-tree:
	checks/clock_tree.py $(GATED_FLOW)/final/tld_final_summary.txt

gated-check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "gated-check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(GATED_FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(GATED_FLOW)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED)

# Picture of the final layout, the README's
GATED_PICTURE := $(GATED_FLOW)/final/tld_final.png
$(GATED_PICTURE): BUILD_DIR = $(GATED_FLOW)
$(GATED_PICTURE): $(GATED_FINAL_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

gated-pictures: $(GATED_PICTURE)
	convert $(GATED_PICTURE) -resize 560x -colors 64 -strip doc/tld_layout.png
