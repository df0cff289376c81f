# Tile-list decoder: build, checks and sign-off
#
#   make ci        what CI runs on every landing
#   make signoff   every level from a clean checkout to GDS, then sign-off
#   make model     the Murphi models (outside CI)

.DEFAULT_GOAL := ci

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CONFIG := signoff/tld.toml

include flow/flow.mk
include tools/equiv.mk
include checks/scan_shift.mk
include tb/bench.mk
include model/model.mk

.PHONY: ci ci-function ci-early ci-checks cases-check

# CI: function, the flow through placement, equivalence, early sign-off
# and the project's own checks
ci: tools-check ci-function place equiv ci-early ci-checks xcheck
	@echo "ci: every step passed"

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

ci-checks: place cases-check scan-check
	checks/constraint_log.sh $(BUILD_DIR)/synth/synth.log $(BUILD_DIR)/floorplan/floorplan.log $(BUILD_DIR)/place/place.log
	checks/withdrawn_macro.sh $(SYNTH_NETLIST) $(PLACED_DEF) $(PLACED_DB)
	checks/slvt_share $(PLACED_DEF)
	$(MAKE) floorplan-check CHECK_DEF=$(PLACED_DEF)

# Floorplan, frozen outline and scan chains of a placed or routed DEF
CHECK_DEF ?= $(FINAL_DEF)
.PHONY: floorplan-check
floorplan-check:
	env CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(BUILD_DIR)/floorplan/tld_floorplan.settings FLOW_BUILD=$(BUILD_DIR) \
	  openroad -no_init -exit checks/floorplan.tcl

# The committed cases are the generator's output.
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# The README's picture, from the routed layout
FINAL_PICTURE := $(BUILD_DIR)/final/tld_final.png
LAYOUT_PICTURE ?= $(FINAL_PICTURE)

$(FINAL_PICTURE): $(FINAL_DEF) $(PROJECT_DIR)/flow/picture.tcl
	$(call run_picture,$<,$@)

.PHONY: readme-picture
readme-picture: $(LAYOUT_PICTURE)
	convert $(LAYOUT_PICTURE) -resize 560x -colors 64 -strip doc/tld_layout.png

# Sign-off: every stage from a clean checkout to GDS and the hand-off
# views, the project's own checks on the final layout, then the whole run
.PHONY: signoff own-checks
signoff: final handoff own-checks
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS)

own-checks: final xcheck
	checks/constraint_log.sh $(BUILD_DIR)/synth/synth.log $(BUILD_DIR)/floorplan/floorplan.log $(BUILD_DIR)/place/place.log
	checks/withdrawn_macro.sh $(SYNTH_NETLIST) $(PLACED_DEF) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	checks/slvt_share $(FINAL_DEF)
	$(MAKE) floorplan-check CHECK_DEF=$(FINAL_DEF)
	checks/clock_tree.py $(BUILD_DIR)/final/tld_final_summary.txt
	$(MAKE) scan-check SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHECK_DIR=$(BUILD_DIR)/scan_check_final
