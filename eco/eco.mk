# Revision 1.1: the patched source copy, its cases and bench
#
# Release 1.0's rtl/, tb/, model/ and tests/cases stay as they are. The
# patches in eco/ are applied to a copy under build/eco/src, whose
# design.json names the copied files from the project's root.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := design.json $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' | sort)
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-source eco-cases-check eco-bench

eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SOURCES) $(ECO_PATCHES) eco/design_json.py
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/faults
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

# The patched cases are the patched generator's output.
eco-cases-check: $(ECO_DESIGN)
	@rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_DIR)/cases
	diff -r $(ECO_SRC)/tests/cases $(ECO_DIR)/cases

# ECO flow
# The patched RTL is synthesized with the release's script; the patch is
# the new netlist's cones that the released layout lacks; the ECO stage
# joins it to release 1.0's routed database; the release's final stage and
# views then run on the ECO's routed database.
ECO_FLOW := $(PROJECT_DIR)/build/eco/flow
ECO_RTL = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null))
ECO_SYNTH := $(ECO_FLOW)/synth/tld_synth.v
ECO_PATCH := $(ECO_FLOW)/eco/tld_patch.tcl
ECO_ROUTED := $(ECO_FLOW)/route/tld_routed.odb
ECO_FINAL_DEF := $(ECO_FLOW)/final/tld_final.def
ECO_FINAL_NETLIST := $(ECO_FLOW)/final/tld_final.v
ECO_FINAL_GDS := $(ECO_FLOW)/final/tld_final.gds
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_LIBERTY = $(wildcard $(BUILD_DIR)/platform/lib/*_SS_*)
ECO_LEFS := $(addprefix $(BUILD_DIR)/platform/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x34.lef)
# Release 1.0's final stage, run again in the ECO's build folder
ECO_FLOW_MAKE = $(MAKE) -f $(PROJECT_DIR)/flow/flow.mk BUILD_DIR=$(ECO_FLOW) SYNTH_NETLIST=$(ECO_SYNTH) \
  -o $(ECO_ROUTED) -o $(ECO_FLOW)/route/tld_routed.def

.PHONY: eco-synth eco-patch eco-layout eco-final eco-handoff eco-frozen eco-frozen-check

eco-synth: $(ECO_SYNTH)
eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_ROUTED)
eco-final: $(ECO_ROUTED)
	$(ECO_FLOW_MAKE) final
# Views built from the ECO's database, checked as release 1.0's are
eco-handoff: eco-final
	$(ECO_FLOW_MAKE) handoff
	$(MAKE) -k -j 3 handoff-checks BUILD_DIR=$(ECO_FLOW)

$(ECO_SYNTH): $(ECO_DESIGN) FORCE
	$(MAKE) -f $(PROJECT_DIR)/flow/flow.mk BUILD_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" synth

$(ECO_STAMPS)/patch.sha: $(ECO_SYNTH) $(FINAL_NETLIST) FORCE
	$(call stamp,$(ECO_SYNTH) $(SYNTH_NETLIST) $(FINAL_NETLIST) $(PROJECT_DIR)/flow/eco_patch.py,)

$(ECO_PATCH): $(ECO_STAMPS)/patch.sha
	@mkdir -p $(dir $@)
	python3 $(PROJECT_DIR)/flow/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --layout $(FINAL_NETLIST) \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --out $@ > $(dir $@)patch.log || { cat $(dir $@)patch.log; exit 1; }
	@head -1 $(dir $@)patch.log

$(ECO_STAMPS)/eco.sha: $(ECO_PATCH) $(FINAL_DB) FORCE
	$(call stamp,$(ECO_PATCH) $(FINAL_DB) $(BUILD_DIR)/final/tld_final.spef $(SETUP) $(SDC_FILES) \
	  $(addprefix $(PROJECT_DIR)/flow/,eco.tcl spef_without.py stage.tcl scan.tcl),$(TOOL_VERSIONS))

$(ECO_ROUTED): $(ECO_STAMPS)/eco.sha
	$(call run_layout_in,flow/eco.tcl,$(ECO_FLOW)/eco/eco.log,$(ECO_FLOW),\
	  ECO_START=$(FINAL_DB) ECO_START_SPEF=$(BUILD_DIR)/final/tld_final.spef ECO_PATCH=$(ECO_PATCH))
	@cat $(ECO_FLOW)/eco/tld_eco_change.txt | grep -v '^removed '

# Equivalence of the ECO's final netlist to the patched RTL
eco-equiv: eco-final
	$(MAKE) -f $(PROJECT_DIR)/tools/equiv.mk BUILD_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" \
	  SYNTH_NETLIST=$(ECO_SYNTH) EQUIV_NETLIST=$(ECO_FINAL_NETLIST) \
	  -o $(ECO_ROUTED) -o $(ECO_FLOW)/route/tld_routed.def -o $(ECO_FINAL_NETLIST) equiv

# Own checks of the ECO's final layout, as for release 1.0. The outline
# and its settings are release 1.0's, and the placed DEF before the
# change is release 1.0's too.
ECO_OWN_CHECKS := eco-frozen-check eco-check-constraint-log eco-check-withdrawn eco-check-slvt eco-floorplan-check \
  eco-check-clock-tree eco-check-scan eco-xcheck
.PHONY: eco-own-checks eco-equiv $(ECO_OWN_CHECKS)
eco-own-checks: eco-final
	$(MAKE) -k $(ECO_OWN_CHECKS)

eco-check-constraint-log:
	checks/constraint_log.sh $(ECO_FLOW)/synth/synth.log $(ECO_FLOW)/eco/eco.log $(ECO_FLOW)/final/final.log

eco-check-withdrawn:
	checks/withdrawn_macro.sh $(ECO_SYNTH) $(PLACED_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

eco-check-slvt:
	checks/slvt_share $(ECO_FINAL_DEF)

eco-floorplan-check:
	env CHECK_DEF=$(ECO_FINAL_DEF) CHECK_SETTINGS=$(BUILD_DIR)/floorplan/tld_floorplan.settings FLOW_BUILD=$(BUILD_DIR) \
	  openroad -no_init -exit checks/floorplan.tcl

eco-check-clock-tree:
	checks/clock_tree.py $(ECO_FLOW)/final/tld_final_summary.txt

eco-check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "eco-check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(ECO_FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(ECO_FLOW)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED)

# The four-state run of the patched bench on the patched RTL. Its file
# list is written here, since the copy's bench needs the folder of its
# cases as a define, and the release bench's rule is then up to date.
ECO_BENCH_BUILD := build/eco/bench
ECO_BENCH_FILES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(ECO_SRC)/tb/models/fakeram_256x64.sv $(ECO_SRC)/tb/models/fakeram7_256x34.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null) \
  $(ECO_SRC)/tb/tld_tb_memory.sv $(ECO_SRC)/tb/tld_tb.sv
eco-xcheck: $(ECO_DESIGN)
	@mkdir -p $(ECO_BENCH_BUILD)
	@printf '%s\n' -I$(ECO_SRC)/rtl '+define+TLD_CASES=\"$(ECO_SRC)/tests/cases/\"' $(ECO_BENCH_FILES) \
	  > $(ECO_BENCH_BUILD)/xcheck.f
	$(MAKE) -f tb/bench.mk xcheck BENCH_BUILD=$(ECO_BENCH_BUILD) BENCH_RTL= BENCH_TB= BENCH_MODELS=

# The [frozen] table of the ECO's sign-off, from the change record
ECO_FROZEN := signoff/tld_eco_frozen.toml
ECO_FROZEN_ARGS = --change $(ECO_FLOW)/eco/tld_eco_change.txt --patch $(ECO_PATCH) --start build/flow/final/tld_final.def

eco-frozen: $(ECO_ROUTED)
	python3 flow/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

eco-frozen-check:
	@mkdir -p $(ECO_DIR)
	python3 flow/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_DIR)/tld_eco_frozen.toml
	@diff $(ECO_FROZEN) $(ECO_DIR)/tld_eco_frozen.toml \
	  || { echo "eco-frozen-check: FAIL $(ECO_FROZEN) differs from the ECO's change record"; exit 1; }

# Pictures: the whole routed block, and the region of the change with the
# added cells highlighted
ECO_PICTURE := $(ECO_FLOW)/final/tld_final.png
ECO_REGION_PICTURE := $(ECO_FLOW)/final/tld_eco_region.png
.PHONY: eco-pictures
$(ECO_PICTURE): $(ECO_FINAL_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

$(ECO_REGION_PICTURE): $(ECO_FINAL_DEF) $(PROJECT_DIR)/flow/eco_picture.tcl
	$(call run_highlight_picture,$<,$@,$(ECO_FLOW),flow/eco_picture.tcl)

eco-pictures: $(ECO_PICTURE) $(ECO_REGION_PICTURE)
	convert $(ECO_PICTURE) -resize 560x -colors 64 -strip doc/tld_layout.png
	convert $(ECO_REGION_PICTURE) -resize 800x -colors 64 -strip doc/tld_eco_region.png
