# Tile-list decoder: build, checks and sign-off
#
#   make ci        what CI runs on every landing
#   make signoff   release 1.0, the compact derivative, the 938 MHz grade,
#                  the clock-gated grade (revision 1.2), its spare-cell
#                  layout and revision 1.4's layout from a clean checkout
#                  to GDS, then the sign-off of all six
#   make model     the Murphi models (outside CI)

.DEFAULT_GOAL := ci

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=
COMPACT_SIGNOFF_FLAGS ?=
FAST_SIGNOFF_FLAGS ?=
CONFIG := signoff/tld.toml
ECO_CONFIG := signoff/tld_eco.toml

include flow/flow.mk
include tools/equiv.mk
include checks/scan_shift.mk
include checks/handoff_views.mk
include checks/handoff_timing.mk
include tb/bench.mk
include model/model.mk
include eco/eco.mk
include flow/compact.mk
include flow/fast.mk
include flow/gated.mk
include flow/spare.mk
include checks/spare_cells.mk
include checks/gate_function.mk
include tools/equiv_revisions.mk
include checks/drop_share.mk
include checks/clock_gates.mk
include flow/timing_study.mk
include flow/slack_gap.mk
include eco/metal.mk
include checks/metal_function.mk
include flow/metal.mk
include checks/metal_spare.mk
include checks/gds_layers.mk
include repair/repair.mk
include flow/repair.mk

.PHONY: ci ci-function ci-early ci-checks ci-release-layout ci-compact-layout ci-fast-layout ci-gated-layout \
  ci-spare-layout ci-repair cases-check

# CI: function, and the flows of release 1.0, the compact derivative, the
# 938 MHz grade, revision 1.2, its spare-cell layout and revision 1.4
# through placement, each with its equivalence proof, early sign-off and
# the project's own checks, side by side
ci: tools-check
	@start=$$(date +%s); \
	$(MAKE) -O -j 7 ci-function ci-release-layout ci-compact-layout ci-fast-layout ci-gated-layout \
	  ci-spare-layout ci-repair || exit 1; \
	echo "ci: every step passed in $$(( $$(date +%s) - start )) s"

ci-release-layout: place equiv ci-early ci-checks xcheck
ci-compact-layout: compact-place compact-equiv-placed compact-early compact-ci-checks
ci-fast-layout: fast-place fast-equiv-placed fast-early fast-ci-checks
ci-gated-layout: gated-place gated-equiv-placed gated-early gated-ci-checks gated-function
ci-spare-layout: spare-place spare-equiv-placed spare-early spare-ci-checks

# Revision 1.4: bench, mutants and coverage through sign-off, its cases,
# the new cases on revision 1.3, the four-state runs, then its flow through
# placement with the proof, early sign-off and the placed-layout checks
REPAIR_CI_CHECKS := lock,design,bench,mutants,coverage
ci-repair: repair-function repair-place repair-equiv-placed repair-early repair-ci-checks

.PHONY: repair-function
repair-function: repair-design
	@mkdir -p build/signoff
	$(SIGNOFF) run $(REPAIR_CONFIG) --only $(REPAIR_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_repair
	$(MAKE) repair-cases-check repair-cases-before repair-xcheck

# Revision 1.2's function: the locked bench through sign-off, then the
# gating assertions on both revisions, the port comparison with its fault
# and the four-state workload run of revision 1.1
.PHONY: gated-function
gated-function: gated-design
	@mkdir -p build/signoff
	$(SIGNOFF) run $(GATED_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_gated
	$(MAKE) gate-assertions port-compare port-compare-fault xcheck-workload-r11

# Release 1.0
CI_CHECKS := lock,design,bench,mutants,coverage
ci-function:
	@mkdir -p build/signoff
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

ci-checks: place cases-check eco-cases-check scan-check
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

# Sign-off: every stage from a clean checkout to GDS and the checked
# hand-off views, the project's own checks on the final layout, then the
# whole run of each configuration. SIGNOFF_STREAMS configurations go side
# by side, each from its build to its sign-off run, longest first. Two
# sign-off runs of eight jobs used up to about 32 GB; three used all of a
# 48 GB machine and one was stopped for want of memory (run 021). The
# sources that several configurations share are made first, and the check
# of the released layouts runs last, so that no two streams build one file.
SIGNOFF_STREAMS ?= 2
# Longest first, from each configuration's build and sign-off minutes in
# run 026 (the spare level's from run 025's first whole run): make starts
# them in this order and the next one as a stream frees.
SIGNOFF_RUNS := signoff-tld_repair signoff-tld_spare signoff-tld_gated signoff-tld_fast signoff-tld_compact signoff-tld
.PHONY: signoff signoff-sources $(SIGNOFF_RUNS) own-checks handoff-checks released-check
signoff:
	@start=$$(date +%s); \
	$(MAKE) signoff-sources || exit 1; \
	$(MAKE) -O -j $(SIGNOFF_STREAMS) $(SIGNOFF_RUNS) || exit 1; \
	$(MAKE) released-check || exit 1; \
	echo "signoff: $(words $(SIGNOFF_RUNS)) configurations in $$(( ($$(date +%s) - start) / 60 )) min"

signoff-sources: tools-check eco-source fast-design gated-design metal-design repair-design

# One configuration: its build and checks, then its sign-off run, each timed
# $(1): configuration name, $(2): build and check targets, $(3): sign-off configuration and flags
define signoff_stream
	@start=$$(date +%s); \
	$(MAKE) $(2) || exit 1; \
	built=$$(date +%s); \
	$(SIGNOFF) run $(3) || exit 1; \
	echo "signoff-$(1): built in $$(( (built - start) / 60 )) min, signed off in $$(( ($$(date +%s) - built) / 60 )) min"
endef

signoff-tld:
	$(call signoff_stream,tld,final handoff own-checks,$(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))

signoff-tld_compact:
	$(call signoff_stream,tld_compact,compact-handoff compact-own-checks compact-equiv compact-check-drop,\
	  $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(COMPACT_SIGNOFF_FLAGS))

signoff-tld_fast:
	$(call signoff_stream,tld_fast,fast-handoff fast-own-checks fast-equiv fast-check-drop,\
	  $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(FAST_SIGNOFF_FLAGS))

signoff-tld_gated:
	$(call signoff_stream,tld_gated,\
	  gated-handoff gated-own-checks gated-equiv gated-equiv-rtl gated-check-drop gated-function,\
	  $(GATED_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(GATED_SIGNOFF_FLAGS))

signoff-tld_spare:
	$(call signoff_stream,tld_spare,spare-handoff spare-own-checks spare-equiv spare-check-drop,\
	  $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SPARE_SIGNOFF_FLAGS))

signoff-tld_repair:
	$(call signoff_stream,tld_repair,\
	  repair-handoff repair-own-checks repair-equiv repair-check-drop repair-function,\
	  $(REPAIR_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(REPAIR_SIGNOFF_FLAGS))

# The layouts that make still builds come out as released: their final
# DEFs and netlists equal those of run 010 (1.0), run 013 (2.0), run 017
# (3.0), run 022 (4.0), run 027 (4.1) and run 036 (4.3). Revision 1.1's ECO and release
# 4.2's metal-only change are no longer built (README, section Status).
released-check: final compact-final fast-final gated-final spare-final repair-final
	grep -v ' build/eco/' runs/released.sha256 | sha256sum -c

# The views are built by the flow, then checked against the layout.
handoff:
	$(MAKE) -k -j 3 handoff-checks

HANDOFF_CHECKS := handoff-check-lef handoff-check-netlist pin-table-check handoff-check-timing \
  handoff-check-integration
handoff-checks: $(HANDOFF_CHECKS)

# Own checks of the final layout. Each reads the files as they are and
# rebuilds nothing, so that a damaged copy can be checked.
OWN_CHECKS := check-constraint-log check-withdrawn check-slvt floorplan-check check-clock-tree check-scan xcheck
own-checks: final
	$(MAKE) -k $(OWN_CHECKS) CHECK_DEF=$(FINAL_DEF)

.PHONY: $(OWN_CHECKS)
check-constraint-log:
	checks/constraint_log.sh $(BUILD_DIR)/synth/synth.log $(BUILD_DIR)/floorplan/floorplan.log $(BUILD_DIR)/place/place.log

check-withdrawn:
	checks/withdrawn_macro.sh $(SYNTH_NETLIST) $(PLACED_DEF) $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS)

check-slvt:
	checks/slvt_share $(FINAL_DEF)

check-clock-tree:
	checks/clock_tree.py $(BUILD_DIR)/final/tld_final_summary.txt

check-scan:
	@test -n "$(SCAN_PERIOD_NS)" || { echo "check-scan: no shift period in tld_shift.sdc"; exit 1; }
	checks/scan_shift $(FINAL_NETLIST) --simulator "$(FOUR_STATE_SIM)" \
	  --out $(BUILD_DIR)/scan_check_final --period-ns $(SCAN_PERIOD_NS) --seed $(SCAN_SEED)
