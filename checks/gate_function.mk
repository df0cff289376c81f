# Function of revision 1.2's clock gating against revision 1.1
#
#   make gate-assertions      the gating assertions on every case, both revisions
#   make port-compare         every port at every edge, revision 1.2 against 1.1
#   make port-compare-fault   the comparison must find the line-gate fault
#   make xcheck-workload-r11  four-state workload run of revision 1.1 with the assertions

GATECHECK_DIR := build/gatecheck
GATECHECK_JOBS ?= 4
GATECHECK_RUNS ?= 4
GATECHECK_PERIOD_NS ?= 1.066
GATECHECK_CASES := $(GATED_DESIGN)
GATECHECK_FAULT := tests/faults/line_gate_no_reset.patch
GATECHECK_CHECKS := checks/gate_assertions.sv checks/port_trace.sv
GATECHECK_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(ECO_SRC)/tb/models/fakeram_256x64.sv $(ECO_SRC)/tb/models/fakeram7_256x34.sv
GATECHECK_TB := $(ECO_SRC)/tb/tld_tb_memory.sv $(ECO_SRC)/tb/tld_tb.sv
GATECHECK_R11_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
GATECHECK_R12_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_DESIGN)"))["files"]))' 2>/dev/null)
GATECHECK_FAULT_SRC := $(GATECHECK_DIR)/fault/src
GATECHECK_FAULT_RTL = $(subst $(GATED_SRC)/rtl/,$(GATECHECK_FAULT_SRC)/rtl/,$(GATECHECK_R12_RTL))

.PHONY: gate-assertions port-compare port-compare-fault xcheck-workload-r11

# Bench with the assertions and the port trace bound in
# $(1): build folder, $(2): RTL folder, $(3): RTL files
define gatecheck_build
	@mkdir -p $(1)
	verilator --binary --timing --assert --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  -j $(GATECHECK_JOBS) --top-module tld_tb -I$(2) '+define+TLD_CASES="$(ECO_SRC)/tests/cases/"' \
	  --Mdir $(1)/obj -o $(abspath $(1))/Vtld_tb \
	  $(GATECHECK_MODELS) $(3) $(GATECHECK_TB) $(GATECHECK_CHECKS) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

$(GATECHECK_DIR)/r11/Vtld_tb: $(ECO_DESIGN) $(GATECHECK_CHECKS)
	$(call gatecheck_build,$(GATECHECK_DIR)/r11,$(ECO_SRC)/rtl,$(GATECHECK_R11_RTL))

# One build at a time, also under make -j, to keep to GATECHECK_JOBS threads
$(GATECHECK_DIR)/r12/Vtld_tb: $(GATED_DESIGN) $(GATED_SRC)/rtl/tld.sv $(GATECHECK_CHECKS) | $(GATECHECK_DIR)/r11/Vtld_tb
	$(call gatecheck_build,$(GATECHECK_DIR)/r12,$(GATED_SRC)/rtl,$(GATECHECK_R12_RTL))

$(GATECHECK_FAULT_SRC)/rtl/tld.sv: $(GATED_SRC)/rtl/tld.sv $(GATECHECK_FAULT)
	@rm -rf $(GATECHECK_FAULT_SRC) && mkdir -p $(GATECHECK_FAULT_SRC)
	cp -r $(GATED_SRC)/rtl $(GATECHECK_FAULT_SRC)/
	patch -s -p1 -d $(GATECHECK_FAULT_SRC) < $(GATECHECK_FAULT)
	@touch $@

$(GATECHECK_DIR)/fault/Vtld_tb: $(GATED_DESIGN) $(GATECHECK_FAULT_SRC)/rtl/tld.sv $(GATECHECK_CHECKS) \
  | $(GATECHECK_DIR)/r12/Vtld_tb
	$(call gatecheck_build,$(GATECHECK_DIR)/fault,$(GATECHECK_FAULT_SRC)/rtl,$(GATECHECK_FAULT_RTL))

# Every case of the design file, GATECHECK_RUNS side by side
# Assertion runs start from zeros, as the bench's own runs do, because the
# aligner's bound assertion can fire on a random state at the first edge,
# before reset. Comparison runs start from a random state drawn from
# +verilator+seed with the case's own bench seed (+verilator+rand+reset+2).
# Verilator draws each variable from its name, so both revisions start
# every register and memory they share from the same value. The error
# limit lets a run go on past an assertion, so that its port trace is whole.
# $(1): binary, $(2): log folder, $(3): 1 for a comparison run
define gatecheck_runs
	@rm -rf $(2) && mkdir -p $(2)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(GATECHECK_CASES) > $(2)/plusargs.txt
	@test -s $(2)/plusargs.txt || { echo "no cases in $(GATECHECK_CASES)"; exit 1; }
	@xargs -P $(GATECHECK_RUNS) -L 1 sh -c ' \
	  name=$$(echo "$$*" | sed "s/.*+case=//; s/ .*//"); seed=$$(echo "$$*" | sed "s/.*+seed=//; s/ .*//"); \
	  start_state="+verilator+rand+reset+0"; \
	  test "$(3)" = 1 && start_state="+verilator+rand+reset+2 +verilator+seed+$$seed +port_trace=$(2)/$$name.trace"; \
	  start=$$(date +%s.%N); \
	  $(1) "$$@" +period_ns=$(GATECHECK_PERIOD_NS) +verilator+error+limit+1000 $$start_state > $(2)/$$name.log 2>&1; \
	  echo $$? > $(2)/$$name.status; \
	  echo "$$(date +%s.%N) - $$start" | bc > $(2)/$$name.seconds' run < $(2)/plusargs.txt
endef

# One line a run; a run passes on exit 0, BENCH PASS last and no failed
# assertion, of these checks or of the RTL.
# The count of failed runs goes to the folder's file "failed".
# $(1): revision, $(2): log folder
define gatecheck_verdicts
	@failed=0; runs=0; \
	for name in $$(sed 's/.*+case=//; s/ .*//' $(2)/plusargs.txt); do \
	  runs=$$((runs + 1)); \
	  verdict=$$(grep -v '^- ' $(2)/$$name.log | tail -1); \
	  fired=$$(grep -c 'GATE FAIL\|Assertion failed\|%Error' $(2)/$$name.log); \
	  status=$$(cat $(2)/$$name.status); \
	  printf '%-5s %-13s %-11s %3d assertions  %6.2f s\n' $(1) $$name "$$verdict" $$fired $$(cat $(2)/$$name.seconds); \
	  if [ "$$status" != 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ $$fired -gt 0 ] \
	      || grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	    failed=$$((failed + 1)); grep -m 1 'GATE FAIL\|Assertion failed\|%Error\|BENCH FAIL' $(2)/$$name.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$(1): $$((runs - failed)) passed, $$failed failed"; \
	test $$runs -gt 0 || failed=1; \
	echo $$failed > $(2)/failed
endef

# Each case's trace against revision 1.1's
# $(1): revision 1.1's log folder, $(2): other log folder, $(3): 1 when a difference is expected
define gatecheck_compare
	@differ=0; same=0; broken=0; \
	for name in $$(sed 's/.*+case=//; s/ .*//' $(1)/plusargs.txt); do \
	  python3 checks/port_compare.py --case $$name $(1)/$$name.trace $(2)/$$name.trace; \
	  case $$? in 0) same=$$((same + 1));; 1) differ=$$((differ + 1));; *) broken=$$((broken + 1));; esac; \
	done; \
	echo "port-compare: $$same same, $$differ different, $$broken not compared"; \
	test $$broken -eq 0 && test $$((same + differ)) -gt 0 && \
	  if [ "$(3)" = 1 ]; then test $$differ -gt 0; else test $$differ -eq 0; fi
endef

gate-assertions: $(GATECHECK_DIR)/r11/Vtld_tb $(GATECHECK_DIR)/r12/Vtld_tb
	$(call gatecheck_runs,$(GATECHECK_DIR)/r11/Vtld_tb,$(GATECHECK_DIR)/r11/assertions,0)
	$(call gatecheck_runs,$(GATECHECK_DIR)/r12/Vtld_tb,$(GATECHECK_DIR)/r12/assertions,0)
	$(call gatecheck_verdicts,r11,$(GATECHECK_DIR)/r11/assertions)
	$(call gatecheck_verdicts,r12,$(GATECHECK_DIR)/r12/assertions)
	@test "$$(cat $(GATECHECK_DIR)/r11/assertions/failed)" = 0 && test "$$(cat $(GATECHECK_DIR)/r12/assertions/failed)" = 0

port-compare: $(GATECHECK_DIR)/r11/Vtld_tb $(GATECHECK_DIR)/r12/Vtld_tb
	$(call gatecheck_runs,$(GATECHECK_DIR)/r11/Vtld_tb,$(GATECHECK_DIR)/r11/compare,1)
	$(call gatecheck_runs,$(GATECHECK_DIR)/r12/Vtld_tb,$(GATECHECK_DIR)/r12/compare,1)
	$(call gatecheck_compare,$(GATECHECK_DIR)/r11/compare,$(GATECHECK_DIR)/r12/compare,0)

# The fault keeps reset out of the line-state gate, so stale line-valid bits
# survive a reset. Passes only when the comparison finds a difference.
port-compare-fault: $(GATECHECK_DIR)/r11/Vtld_tb $(GATECHECK_DIR)/fault/Vtld_tb
	$(call gatecheck_runs,$(GATECHECK_DIR)/r11/Vtld_tb,$(GATECHECK_DIR)/r11/fault_reference,1)
	$(call gatecheck_runs,$(GATECHECK_DIR)/fault/Vtld_tb,$(GATECHECK_DIR)/fault/compare,1)
	$(call gatecheck_verdicts,fault,$(GATECHECK_DIR)/fault/compare)
	$(call gatecheck_compare,$(GATECHECK_DIR)/r11/fault_reference,$(GATECHECK_DIR)/fault/compare,1)

# Four-state workload run of revision 1.1 with the assertions bound
GATECHECK_XCHECK := $(GATECHECK_DIR)/xcheck
xcheck-workload-r11: $(ECO_DESIGN) $(GATED_DESIGN) checks/gate_assertions.sv
	@test -n "$(FOUR_STATE_SIM)" || { echo "xcheck-workload-r11: no four-state simulator set"; exit 1; }
	@mkdir -p $(GATECHECK_XCHECK)
	@printf '%s\n' -I$(ECO_SRC)/rtl '+define+TLD_CASES=\"$(ECO_SRC)/tests/cases/\"' $(GATECHECK_MODELS) \
	  $(GATECHECK_R11_RTL) $(GATECHECK_TB) checks/gate_assertions.sv > $(GATECHECK_XCHECK)/workload.f
	@arguments=$$(python3 -c 'import json, sys; print([a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.startswith("+case=workload ")][0])' $(GATECHECK_CASES)) \
	  || { echo "xcheck-workload-r11: no workload case in $(GATECHECK_CASES)"; exit 1; }; \
	start=$$(date +%s); \
	$(FOUR_STATE_SIM) -f $(GATECHECK_XCHECK)/workload.f --top tld_tb $$arguments +period_ns=$(GATECHECK_PERIOD_NS) \
	  > $(GATECHECK_XCHECK)/workload.log 2>&1; \
	status=$$?; \
	verdict=$$(grep 'BENCH PASS\|BENCH FAIL' $(GATECHECK_XCHECK)/workload.log | tail -1); \
	fired=$$(grep -c 'GATE FAIL' $(GATECHECK_XCHECK)/workload.log); \
	printf 'r11  %-13s %-11s %3d assertions  %6d s (four-state)\n' workload "$$verdict" $$fired $$(( $$(date +%s) - start )); \
	grep -m 5 'GATE FAIL\|BENCH FAIL' $(GATECHECK_XCHECK)/workload.log | sed 's/^/  /'; \
	test $$status -eq 0 && test "$$verdict" = "BENCH PASS" && test $$fired -eq 0 \
	  && ! grep -q 'BENCH FAIL' $(GATECHECK_XCHECK)/workload.log
