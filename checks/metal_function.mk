# Function of revision 1.3 against revision 1.2

METAL_COMPARE_DIR := build/metal/compare
METAL_COMPARE_JOBS ?= 4
METAL_COMPARE_RUNS ?= 4
METAL_PERIOD_NS ?= 1.066
METAL_FAULT := tests/faults/metal_held_read.patch
METAL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(METAL_SRC)/tb/models/fakeram_256x64.sv $(METAL_SRC)/tb/models/fakeram7_256x34.sv
METAL_TB := $(METAL_SRC)/tb/tld_tb_memory.sv $(METAL_SRC)/tb/tld_tb.sv
METAL_SOURCE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)
METAL_R12_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_DESIGN)"))["files"]))' 2>/dev/null)
METAL_FAULT_SRC := $(METAL_COMPARE_DIR)/fault/src
METAL_FAULT_RTL = $(subst $(METAL_SRC)/rtl/,$(METAL_FAULT_SRC)/rtl/,$(METAL_SOURCE_RTL))

.PHONY: metal-port-compare metal-port-compare-fault metal-xcheck

# Revision 1.3's bench and cases with the port trace bound in, for any RTL
# $(1): build folder, $(2): RTL folder, $(3): RTL files
define metal_compare_build
	@mkdir -p $(1)
	verilator --binary --timing --assert --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  -j $(METAL_COMPARE_JOBS) --top-module tld_tb -I$(2) '+define+TLD_CASES="$(METAL_SRC)/tests/cases/"' \
	  --Mdir $(1)/obj -o $(abspath $(1))/Vtld_tb \
	  $(METAL_MODELS) $(3) $(METAL_TB) checks/port_trace.sv > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

$(METAL_COMPARE_DIR)/r12/Vtld_tb: $(METAL_DESIGN) $(GATED_DESIGN) checks/port_trace.sv
	$(call metal_compare_build,$(METAL_COMPARE_DIR)/r12,$(GATED_SRC)/rtl,$(METAL_R12_RTL))

# One build at a time, also under make -j
$(METAL_COMPARE_DIR)/r13/Vtld_tb: $(METAL_DESIGN) checks/port_trace.sv | $(METAL_COMPARE_DIR)/r12/Vtld_tb
	$(call metal_compare_build,$(METAL_COMPARE_DIR)/r13,$(METAL_SRC)/rtl,$(METAL_SOURCE_RTL))

$(METAL_FAULT_SRC)/rtl/tld.sv: $(METAL_DESIGN) $(METAL_FAULT)
	@rm -rf $(METAL_FAULT_SRC) && mkdir -p $(METAL_FAULT_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_FAULT_SRC)/
	patch -s -p1 -d $(METAL_FAULT_SRC) < $(METAL_FAULT)
	@touch $@

$(METAL_COMPARE_DIR)/fault/Vtld_tb: $(METAL_FAULT_SRC)/rtl/tld.sv checks/port_trace.sv | $(METAL_COMPARE_DIR)/r13/Vtld_tb
	$(call metal_compare_build,$(METAL_COMPARE_DIR)/fault,$(METAL_FAULT_SRC)/rtl,$(METAL_FAULT_RTL))

# Every case of revision 1.3's design file, each traced, so that each port
# of 1.3 can be compared with 1.2 at every edge. Both revisions
# start from the same random state, drawn from the case's own bench seed,
# as in the comparison of revision 1.2 with 1.1. Revision 1.2 fails the
# checks of 1.3's values, so its runs are judged by their traces alone.
# $(1): binary, $(2): log folder
define metal_compare_runs
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(METAL_DESIGN) > $(2)/plusargs.txt
	@test -s $(2)/plusargs.txt || { echo "no cases in $(METAL_DESIGN)"; exit 1; }
	@sed 's/.*+case=//; s/ .*//' $(2)/plusargs.txt > $(2)/cases.txt
	@xargs -P $(METAL_COMPARE_RUNS) -L 1 sh -c ' \
	  name=$$(echo "$$*" | sed "s/.*+case=//; s/ .*//"); seed=$$(echo "$$*" | sed "s/.*+seed=//; s/ .*//"); \
	  start=$$(date +%s.%N); \
	  $(1) "$$@" +period_ns=$(METAL_PERIOD_NS) +verilator+error+limit+1000 +verilator+rand+reset+2 \
	    +verilator+seed+$$seed +port_trace=$(2)/$$name.trace > $(2)/$$name.log 2>&1; \
	  echo $$? > $(2)/$$name.status; \
	  echo "$$(date +%s.%N) - $$start" | bc > $(2)/$$name.seconds' run < $(2)/plusargs.txt
endef

# One line a run. With $(3) = 1 every run must end on BENCH PASS with exit 0.
# $(1): revision, $(2): log folder, $(3): 1 when the runs must pass
define metal_compare_verdicts
	@failed=0; runs=0; \
	for name in $$(cat $(2)/cases.txt); do \
	  runs=$$((runs + 1)); \
	  verdict=$$(grep -v '^- ' $(2)/$$name.log | tail -1); \
	  bench_failures=$$(grep -c 'BENCH FAIL:' $(2)/$$name.log); \
	  printf '%-5s %-13s %-11s %3d bench failures  %6.2f s\n' $(1) $$name "$$verdict" $$bench_failures \
	    $$(cat $(2)/$$name.seconds); \
	  if [ "$$(cat $(2)/$$name.status)" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ $$bench_failures -gt 0 ]; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$(1): $$((runs - failed)) passed, $$failed failed"; \
	test $$runs -gt 0 && { test "$(3)" != 1 || test $$failed -eq 0; }
endef

metal-port-compare: $(METAL_COMPARE_DIR)/r12/Vtld_tb $(METAL_COMPARE_DIR)/r13/Vtld_tb
	$(call metal_compare_runs,$(METAL_COMPARE_DIR)/r12/Vtld_tb,$(METAL_COMPARE_DIR)/r12/compare)
	$(call metal_compare_runs,$(METAL_COMPARE_DIR)/r13/Vtld_tb,$(METAL_COMPARE_DIR)/r13/compare)
	$(call metal_compare_verdicts,r12,$(METAL_COMPARE_DIR)/r12/compare,0)
	$(call metal_compare_verdicts,r13,$(METAL_COMPARE_DIR)/r13/compare,1)
	python3 checks/port_compare_metal.py $(METAL_COMPARE_DIR)/r12/compare $(METAL_COMPARE_DIR)/r13/compare \
	  $$(cat $(METAL_COMPARE_DIR)/r12/compare/cases.txt)

# The fault sets bit 0 of a held read response while a read of 0x000
# waits. Passes only when the comparison runs, fails and names that bit.
metal-port-compare-fault: $(METAL_COMPARE_DIR)/r12/Vtld_tb $(METAL_COMPARE_DIR)/fault/Vtld_tb
	$(call metal_compare_runs,$(METAL_COMPARE_DIR)/r12/Vtld_tb,$(METAL_COMPARE_DIR)/r12/fault_reference)
	$(call metal_compare_runs,$(METAL_COMPARE_DIR)/fault/Vtld_tb,$(METAL_COMPARE_DIR)/fault/compare)
	$(call metal_compare_verdicts,fault,$(METAL_COMPARE_DIR)/fault/compare,0)
	@python3 checks/port_compare_metal.py $(METAL_COMPARE_DIR)/r12/fault_reference $(METAL_COMPARE_DIR)/fault/compare \
	  $$(cat $(METAL_COMPARE_DIR)/r12/fault_reference/cases.txt) > $(METAL_COMPARE_DIR)/fault/compare.log; \
	status=$$?; cat $(METAL_COMPARE_DIR)/fault/compare.log; \
	if [ $$status -ne 1 ]; then echo "metal-port-compare-fault: FAIL, the comparison ended with $$status, not 1"; exit 1; fi; \
	grep '^  cfg_clk edge .*: s_axil_rdata\[0\].* on a read of 0x' $(METAL_COMPARE_DIR)/fault/compare.log \
	  | grep -qv 'on a read of 0x000$$' \
	  || { echo "metal-port-compare-fault: FAIL, no difference named in s_axil_rdata[0] of a read other than ID"; exit 1; }
	@echo "metal-port-compare-fault: the comparison finds the fault"

# Four-state runs of revision 1.3's bench on its RTL: the errors case, as for
# the other revisions, and the reset case with both resets alone
METAL_XCHECK_BUILD := build/metal/xcheck
METAL_XCHECK_CASES ?= errors reset
metal-xcheck: $(METAL_DESIGN)
	@test -n "$(FOUR_STATE_SIM)" || { echo "metal-xcheck: no four-state simulator set"; exit 1; }
	@for name in $(METAL_XCHECK_CASES); do \
	  mkdir -p $(METAL_XCHECK_BUILD)/$$name; \
	  printf '%s\n' -I$(METAL_SRC)/rtl '+define+TLD_CASES=\"$(METAL_SRC)/tests/cases/\"' $(METAL_MODELS) \
	    $(METAL_SOURCE_RTL) $(METAL_TB) > $(METAL_XCHECK_BUILD)/$$name/xcheck.f; \
	done
	@failed=0; for name in $(METAL_XCHECK_CASES); do \
	  seed=$$(python3 -c 'import json, sys; print([a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.startswith("+case=" + sys.argv[2] + " ")][0].split("+seed=")[1].split()[0])' \
	    $(METAL_DESIGN) $$name) || { echo "metal-xcheck: no $$name case in $(METAL_DESIGN)"; exit 1; }; \
	  echo "metal-xcheck: $$name, seed $$seed"; \
	  $(MAKE) --no-print-directory -f tb/bench.mk xcheck BENCH_BUILD=$(METAL_XCHECK_BUILD)/$$name BENCH_RTL= BENCH_TB= \
	    BENCH_MODELS= XCHECK_CASE=$$name BENCH_SEED=$$seed BENCH_PERIOD_NS=$(METAL_PERIOD_NS) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
