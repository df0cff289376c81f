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
	env CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=$(BUILD_DIR)/floorplan/tld_floorplan.settings FLOW_BUILD=$(BUILD_DIR) \
	  openroad -no_init -exit checks/floorplan.tcl

# The committed cases are the generator's output.
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# The README's picture, from the latest layout picture
LAYOUT_PICTURE ?= $(PLACED_PICTURE)
.PHONY: readme-picture
readme-picture: $(LAYOUT_PICTURE)
	convert $(LAYOUT_PICTURE) -resize 560x -colors 64 -strip doc/tld_layout.png
