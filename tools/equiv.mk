# Equivalence of the last layout netlist to the RTL, by eqcheck
#
#   make -f tools/equiv.mk equiv
#   make -f tools/equiv.mk equiv EQUIV_NETLIST=build/flow/route/tld_routed.v

# Alone, it brings in the flow; the top Makefile includes it after the flow.
ifndef PLACED_DB
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
.DEFAULT_GOAL := equiv
endif

EQUIV_TOOL ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_NETLIST ?= $(BUILD_DIR)/place/tld_placed.v

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder and reads from the folders
# below it: equiv/, synth/stages/ and platform/lib/.
EQUIV_ROOT = $(realpath $(BUILD_DIR))
EQUIV_DIR = $(EQUIV_ROOT)/equiv
EQUIV_REF = $(BUILD_DIR)/equiv/ref.v
EQUIV_COPY_NAME := $(basename $(notdir $(EQUIV_NETLIST)))_functional.v
SCAN_OUTPUTS := scan_out

# Libraries of the flow's own copy, which synthesis fills
EQUIV_LIBS = $(sort $(wildcard $(BUILD_DIR)/platform/lib/asap7sc7p5t_*_SS_*)) \
  $(addprefix $(BUILD_DIR)/platform/lib/,fakeram_256x64.lib fakeram7_256x34.lib)
comma := ,
space := $(subst ,, )

.PHONY: equiv equiv-ref equiv-pair equiv-pair-fault

$(BUILD_DIR)/place/tld_placed.v: $(PLACED_DB)

# Reference
# Scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they leave both sides.
equiv-ref: $(EQUIV_REF)

$(EQUIV_REF): $(RTL_FILES) $(PROJECT_DIR)/design.json $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	$(SYNTHESIS_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -I $(PROJECT_DIR)/rtl $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $@.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	@grep -v -E '^(wire|memory|module|file|box) ' $@.findings | sed 's/^/ref finding: /' || true

# Proof
equiv: $(EQUIV_REF) $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@test -s $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -d $(BUILD_DIR)/synth/stages || { echo "equiv: no synthesis stages in $(BUILD_DIR)/synth"; exit 1; }
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/$(EQUIV_COPY_NAME) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS))
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@NETLIST@|$(EQUIV_COPY_NAME)|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst $(BUILD_DIR)/%,'%',$(EQUIV_LIBS)))|" \
	  $(PROJECT_DIR)/tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	@rm -f $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	@cd $(EQUIV_ROOT) && start=$$(date +%s); \
	  $(EQUIV_TOOL) --config equiv/job.yaml > equiv/run.log 2>&1; status=$$?; \
	  grep -h -e 'Verdict' -e 'Found difference for' equiv/run.log | sed 's/^.*\] //'; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIV_DIR)/run.log"; \
	  test $$status -eq 0

# Netlist against netlist, register by register
# EQUIV_GOLDEN_NETLIST is proved against EQUIV_NETLIST with registers
# paired (tools/equiv_pair.yaml.in); the job, its report and log are named
# EQUIV_PAIR_NAME in the equiv folder.
EQUIV_PAIR_NAME ?= pair
equiv-pair: $(EQUIV_GOLDEN_NETLIST) $(EQUIV_NETLIST)
	@test -s "$(EQUIV_GOLDEN_NETLIST)" || { echo "equiv-pair: no golden netlist '$(EQUIV_GOLDEN_NETLIST)'"; exit 1; }
	@test -s $(EQUIV_NETLIST) || { echo "equiv-pair: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py $(EQUIV_GOLDEN_NETLIST) $(EQUIV_DIR)/$(EQUIV_PAIR_NAME)_golden.v \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS))
	python3 $(PROJECT_DIR)/tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/$(EQUIV_PAIR_NAME)_candidate.v \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS))
	sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@GOLDEN@|$(EQUIV_PAIR_NAME)_golden.v|' \
	  -e 's|@CANDIDATE@|$(EQUIV_PAIR_NAME)_candidate.v|' -e 's|@NAME@|$(EQUIV_PAIR_NAME)|g' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	  -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst $(BUILD_DIR)/%,'%',$(EQUIV_LIBS)))|" \
	  $(PROJECT_DIR)/tools/equiv_pair.yaml.in > $(EQUIV_DIR)/$(EQUIV_PAIR_NAME).yaml
	@rm -f $(EQUIV_DIR)/$(EQUIV_PAIR_NAME).json $(EQUIV_DIR)/$(EQUIV_PAIR_NAME).log
	@cd $(EQUIV_ROOT) && start=$$(date +%s); \
	  $(EQUIV_TOOL) --config equiv/$(EQUIV_PAIR_NAME).yaml > equiv/$(EQUIV_PAIR_NAME).out 2>&1; status=$$?; \
	  grep -h -e 'Verdict' -e 'Found difference for' equiv/$(EQUIV_PAIR_NAME).out | sed 's/^.*\] //'; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQUIV_DIR)/$(EQUIV_PAIR_NAME).out"; \
	  test $$status -eq 0

# A fault: the paired proof of EQUIV_NETLIST must fail, and its verdict
# must name EQUIV_FAULT_REGISTER (a pattern) as the register that differs.
# The inner make takes both netlists as they are (-o is not passed down).
equiv-pair-fault:
	@test -n "$(EQUIV_FAULT_REGISTER)" || { echo "equiv-pair-fault: no EQUIV_FAULT_REGISTER"; exit 1; }
	@$(MAKE) --no-print-directory -f $(PROJECT_DIR)/tools/equiv.mk -o $(EQUIV_GOLDEN_NETLIST) -o $(EQUIV_NETLIST) equiv-pair \
	  > $(EQUIV_DIR)/$(EQUIV_PAIR_NAME).make.log 2>&1; \
	  status=$$?; grep -e 'Verdict' -e 'eqcheck exit' $(EQUIV_DIR)/$(EQUIV_PAIR_NAME).make.log; \
	  test $$status -ne 0 && grep -q 'Verdict: .*$(EQUIV_FAULT_REGISTER).*differs' $(EQUIV_DIR)/$(EQUIV_PAIR_NAME).make.log
