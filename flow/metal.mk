# Revision 1.3 on release 4.1's routed layout, release 4.2
#
# Revision 1.3 is synthesized afresh with release 4.1's settings, for the
# proofs only. The layout is release 4.1's final DEF, checked against its
# released hashes, changed in metal by flow/metal_eco.tcl with spare cells;
# release 4.1's final stage and views then run in the level's build folder.

METAL_FLOW := $(PROJECT_DIR)/build/metal/flow
METAL_CONFIG := signoff/tld_metal.toml
METAL_SYNTH := $(METAL_FLOW)/synth/tld_synth.v
METAL_ROUTED := $(METAL_FLOW)/route/tld_routed.odb
METAL_FINAL_DEF := $(METAL_FLOW)/final/tld_final.def
METAL_FINAL_NETLIST := $(METAL_FLOW)/final/tld_final.v
METAL_FINAL_GDS := $(METAL_FLOW)/final/tld_final.gds
METAL_CHANGE := $(METAL_FLOW)/eco/tld_metal_change.txt
METAL_STAMPS := $(METAL_FLOW)/stamps
METAL_RTL = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null))
METAL_VARS = BUILD_DIR=$(METAL_FLOW) RTL_FILES="$(METAL_RTL)" FLOW_SETTINGS=$(SPARE_SETTINGS) FUNC_SDC=$(FAST_SDC) \
  SYNTH_EFFORT=high FLOW_SETTINGS_FILES="$(SPARE_SETTINGS_FILES)"
METAL_FLOW_MAKE = $(MAKE) -f $(PROJECT_DIR)/flow/flow.mk $(METAL_VARS) -o $(METAL_ROUTED) \
  -o $(METAL_FLOW)/route/tld_routed.def

.PHONY: metal-synth

metal-synth: $(METAL_DESIGN)
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk $(METAL_VARS) synth

# Start: release 4.1's final DEF and netlist as released
.PHONY: metal-start-check metal-taps metal-layout metal-final metal-handoff
metal-start-check: spare-final
	grep ' build/spare/flow/final/' runs/released.sha256 | sha256sum -c

# Nets that the change may tap, found by their function in the released
# netlist
METAL_TAPS := $(METAL_FLOW)/eco/tld_metal_taps.tcl
METAL_START := $(SPARE_FINAL_DEF)
metal-taps: spare-final
	@mkdir -p $(dir $(METAL_TAPS))
	python3 flow/metal_taps.py --netlist $(SPARE_FINAL_NETLIST) \
	  --liberty $(sort $(wildcard $(SPARE_FLOW)/platform/lib/*_SS_*)) --out $(METAL_TAPS).new
	@if cmp -s $(METAL_TAPS).new $(METAL_TAPS); then rm $(METAL_TAPS).new; else mv $(METAL_TAPS).new $(METAL_TAPS); fi

# Change stage
$(METAL_STAMPS)/eco.sha: FORCE | metal-taps
	$(call stamp,$(METAL_START) $(METAL_TAPS) $(SETUP) $(FAST_SDC) $(SPARE_SETTINGS) \
	  $(addprefix $(PROJECT_DIR)/flow/,metal_eco.tcl metal_layers.py stage.tcl),$(TOOL_VERSIONS))

$(METAL_ROUTED) $(METAL_CHANGE) &: $(METAL_STAMPS)/eco.sha
	$(MAKE) metal-start-check
	$(call run_layout_in,flow/metal_eco.tcl,$(METAL_FLOW)/eco/eco.log,$(METAL_FLOW),\
	  FLOW_SETTINGS=$(SPARE_SETTINGS) FUNC_SDC=$(FAST_SDC) METAL_START=$(METAL_START) METAL_TAPS=$(METAL_TAPS))
	@grep -v '^#' $(METAL_CHANGE) | grep '^taken\|^tapped\|^tie'
	@cat $(METAL_FLOW)/eco/tld_metal_paths.txt

metal-layout: $(METAL_ROUTED)

# Release 4.1's final stage and views, in the level's build folder
metal-final: $(METAL_ROUTED) $(METAL_DESIGN)
	$(METAL_FLOW_MAKE) final

metal-handoff: metal-final
	$(METAL_FLOW_MAKE) handoff
	$(MAKE) -k -j 3 handoff-checks $(METAL_VARS) PIN_TABLE=$(SPARE_PIN_TABLE) PIN_TABLE_TITLE="$(SPARE_PIN_TITLE)"

metal-pin-table-check:
	$(MAKE) pin-table-check $(METAL_VARS) PIN_TABLE=$(SPARE_PIN_TABLE) PIN_TABLE_TITLE="$(SPARE_PIN_TITLE)"

metal-handoff-check-%:
	$(MAKE) handoff-check-$* $(METAL_VARS) PIN_TABLE=$(SPARE_PIN_TABLE) PIN_TABLE_TITLE="$(SPARE_PIN_TITLE)"

# Proofs: revision 1.3's synthesized netlist against its RTL in CI; in
# sign-off, that proof and then the final netlist against the synthesized
# one, register by register. The final netlist is release 4.1's with the
# change made by spares, and a proof straight from the RTL ends with no
# answer (run 032): revision 1.3's synthesis shares no internal names with
# it, and release 4.1's differs from revision 1.3 at the changed registers.
.PHONY: metal-equiv-synth metal-equiv metal-equiv-fault
metal-equiv-synth: metal-synth
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(METAL_VARS) SYNTH_NETLIST=$(METAL_SYNTH) \
	  EQUIV_NETLIST=$(METAL_SYNTH) equiv

METAL_EQUIV_PAIR = $(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk $(METAL_VARS) SYNTH_NETLIST=$(METAL_SYNTH) \
  EQUIV_GOLDEN_NETLIST=$(METAL_SYNTH) -o $(METAL_ROUTED) -o $(METAL_FLOW)/route/tld_routed.def \
  -o $(METAL_FINAL_NETLIST) equiv-pair
metal-equiv: metal-final metal-equiv-synth
	$(METAL_EQUIV_PAIR) EQUIV_NETLIST=$(METAL_FINAL_NETLIST)

# The fault takes the XNOR2 for the XOR2 that gives IRQ_ENABLE bit 6 its
# reset value, and the paired proof must fail on that register.
METAL_EQUIV_FAULT := $(METAL_FLOW)/fault/tld_final_xnor.v
metal-equiv-fault: metal-final metal-synth
	@mkdir -p $(dir $(METAL_EQUIV_FAULT))
	sed 's/^ XOR2x1_ASAP7_75t_R spare_g013_xor2 / XNOR2x1_ASAP7_75t_R spare_g013_xor2 /' $(METAL_FINAL_NETLIST) \
	  > $(METAL_EQUIV_FAULT)
	test "$$(diff $(METAL_FINAL_NETLIST) $(METAL_EQUIV_FAULT) | grep -c '^> ')" = 1
	$(METAL_EQUIV_PAIR)-fault EQUIV_NETLIST=$(METAL_EQUIV_FAULT) EQUIV_PAIR_NAME=pair_fault \
	  EQUIV_FAULT_REGISTER='u_csr.irq_enable\[6\]'

# Own checks of the final layout
# The layer check holds the final DEF to the change record; the floorplan,
# scan and spare checks read the level's files as release 4.1's do.
METAL_CHECKS := metal-check-layers metal-check-withdrawn metal-check-slvt metal-floorplan-check \
  metal-check-clock-tree metal-check-scan metal-check-clock-gates metal-xcheck metal-spare-check metal-gds-compare
.PHONY: metal-own-checks $(METAL_CHECKS) metal-check-layers-fault
metal-own-checks: metal-final
	$(MAKE) -k $(METAL_CHECKS)

METAL_CHECK_DEF ?= $(METAL_FINAL_DEF)
METAL_CHECK_LAYERS_OUT ?= $(METAL_FLOW)/final/tld_metal_layers.txt
metal-check-layers:
	python3 flow/metal_layers.py --start $(METAL_START) --changed $(METAL_CHECK_DEF) --record $(METAL_CHANGE) \
	  --out $(METAL_CHECK_LAYERS_OUT)

# The fault adds a via on V4 to a changed net, which the check must name.
METAL_LAYERS_FAULT := $(METAL_FLOW)/fault/tld_final.def
metal-check-layers-fault:
	@mkdir -p $(dir $(METAL_LAYERS_FAULT))
	python3 tests/faults/metal_upper_via.py $(METAL_FINAL_DEF) $(METAL_CHANGE) $(METAL_LAYERS_FAULT)
	@$(MAKE) --no-print-directory metal-check-layers METAL_CHECK_DEF=$(METAL_LAYERS_FAULT) \
	  METAL_CHECK_LAYERS_OUT=$(METAL_FLOW)/fault/tld_metal_layers.txt > $(METAL_FLOW)/fault/layers.log 2>&1; \
	  status=$$?; cat $(METAL_FLOW)/fault/layers.log | grep 'metal_layers'; \
	  test $$status -ne 0 && grep -q 'metal_layers: FAIL net .*: shapes on V4 or above differ' $(METAL_FLOW)/fault/layers.log

metal-check-withdrawn:
	checks/withdrawn_macro.sh $(METAL_SYNTH) $(SPARE_PLACED_DEF) $(METAL_FINAL_NETLIST) $(METAL_FINAL_DEF) \
	  $(METAL_FINAL_GDS)

metal-check-slvt:
	checks/slvt_share $(METAL_FINAL_DEF)

metal-floorplan-check:
	env CHECK_DEF=$(METAL_CHECK_DEF) CHECK_SETTINGS=$(SPARE_FLOW)/floorplan/tld_floorplan.settings CHECK_SPARES='spare_*' \
	  FLOW_BUILD=$(SPARE_FLOW) openroad -no_init -exit checks/floorplan.tcl

metal-check-clock-tree:
	checks/clock_tree.py $(METAL_FLOW)/final/tld_final_summary.txt

metal-check-clock-gates:
	$(MAKE) check-clock-gates NETLISTS="$(METAL_SYNTH) $(METAL_FINAL_NETLIST)"

metal-check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "metal-check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(METAL_FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(METAL_FLOW)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED) --spares 'spare_*'

# Static drop and the block's shares of it
METAL_DROP := build/signoff/drop_metal
.PHONY: metal-drop-run metal-check-drop metal-drop-share
metal-drop-run: metal-final
	@mkdir -p build/signoff
	$(SIGNOFF) run $(METAL_CONFIG) --only ir -j $(SIGNOFF_JOBS) --out $(METAL_DROP)

metal-check-drop: metal-drop-run
	$(MAKE) metal-drop-share

metal-drop-share:
	checks/drop_share.py $(METAL_DROP)

# Picture of the changed nets near the configuration unit, the README's
METAL_PICTURE := $(METAL_FLOW)/final/tld_metal_change.png
# The level's part of make signoff. The checks and their faults read the
# files as they are and make nothing, so the final layout is made first:
# on a clean build, side by side with it, they found no change record.
.PHONY: metal-signoff-build
metal-signoff-build: metal-final
	$(MAKE) metal-handoff metal-own-checks metal-equiv metal-equiv-fault metal-check-drop metal-check-layers-fault \
	  metal-spare-check-fault metal-gds-compare-fault metal-picture

.PHONY: metal-picture
$(METAL_PICTURE): $(METAL_FINAL_DEF) $(METAL_CHANGE) $(PROJECT_DIR)/flow/metal_picture.tcl
	cd $(PROJECT_DIR) && env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(METAL_FLOW) PICTURE_DEF=$(METAL_FINAL_DEF) \
	  PICTURE_CHANGE=$(METAL_CHANGE) PICTURE_PNG=$@ \
	  $(PICTURE_TOOL) -gui -no_init -exit flow/metal_picture.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

metal-picture: $(METAL_PICTURE)
	convert $(METAL_PICTURE) -resize 640x -colors 64 -strip doc/tld_metal_change.png
