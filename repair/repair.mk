# Revision 1.4: revision 1.3 with three faults mended
#
# Revision 1.3's source and bench are copied to build/repair/src, where
# repair/rtl.patch and repair/bench.patch are applied. The design file is
# revision 1.3's with the copy's paths and the new cases.

REPAIR_DIR := $(PROJECT_DIR)/build/repair
REPAIR_SRC := build/repair/src
REPAIR_PATCHES := repair/rtl.patch repair/bench.patch
REPAIR_DESIGN := $(REPAIR_DIR)/design.json
# Cases that hold the new tests
REPAIR_CASES := reset errors directed

.PHONY: repair-source repair-design repair-cases-check

repair-source: $(REPAIR_SRC)/rtl/tld.sv

$(REPAIR_SRC)/rtl/tld.sv: $(METAL_DESIGN) $(METAL_SRC)/rtl/tld.sv $(REPAIR_PATCHES)
	@rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/tests $(REPAIR_SRC)/
	for patch in $(REPAIR_PATCHES); do patch -s -p1 -d $(REPAIR_SRC) < $$patch || exit 1; done
	@touch $@

repair-design: $(REPAIR_DESIGN)

$(REPAIR_DESIGN): $(METAL_DESIGN) $(REPAIR_SRC)/rtl/tld.sv repair/design_json.py
	python3 repair/design_json.py $(METAL_DESIGN) $(REPAIR_SRC) $(METAL_SRC) > $@.new
	mv $@.new $@

# The patched cases are the patched generator's output.
repair-cases-check: $(REPAIR_DESIGN)
	@rm -rf $(REPAIR_DIR)/cases && mkdir -p $(REPAIR_DIR)/cases
	python3 $(REPAIR_SRC)/model/gen_cases.py --out $(REPAIR_DIR)/cases
	diff -r $(REPAIR_SRC)/tests/cases $(REPAIR_DIR)/cases

# Revision 1.4's bench on revision 1.3's RTL: each case that holds a new
# test must fail there, since each test was written to find one of the
# three faults, and every other case must pass.
REPAIR_BEFORE_DIR := build/repair/before
REPAIR_BEFORE_PERIOD_NS ?= 1.066
REPAIR_BEFORE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)
.PHONY: repair-cases-before

$(REPAIR_BEFORE_DIR)/Vtld_tb: $(REPAIR_DESIGN)
	@mkdir -p $(REPAIR_BEFORE_DIR)
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module tld_tb -I$(METAL_SRC)/rtl '+define+TLD_CASES="$(REPAIR_SRC)/tests/cases/"' \
	  --Mdir $(REPAIR_BEFORE_DIR)/obj -o $(abspath $@) \
	  $(REPAIR_SRC)/tb/models/fakeram_256x64.sv $(REPAIR_SRC)/tb/models/fakeram7_256x34.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(REPAIR_BEFORE_RTL) $(REPAIR_SRC)/tb/tld_tb_memory.sv $(REPAIR_SRC)/tb/tld_tb.sv \
	  > $(REPAIR_BEFORE_DIR)/build.log 2>&1 || { tail -30 $(REPAIR_BEFORE_DIR)/build.log; exit 1; }

repair-cases-before: $(REPAIR_BEFORE_DIR)/Vtld_tb
	@python3 -c 'import json; print("\n".join(json.load(open("$(REPAIR_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(REPAIR_BEFORE_DIR)/plusargs.txt
	@wrong=0; runs=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+case=//; s/ .*//'); \
	  runs=$$((runs + 1)); \
	  $(REPAIR_BEFORE_DIR)/Vtld_tb $$arguments +period_ns=$(REPAIR_BEFORE_PERIOD_NS) \
	    > $(REPAIR_BEFORE_DIR)/$$name.log 2>&1; \
	  if grep -q 'BENCH FAIL' $(REPAIR_BEFORE_DIR)/$$name.log \
	    || [ "$$(grep -v '^- ' $(REPAIR_BEFORE_DIR)/$$name.log | tail -1)" != "BENCH PASS" ]; then \
	    verdict=fails; else verdict=passes; fi; \
	  case " $(REPAIR_CASES) " in *" $$name "*) want=fails;; *) want=passes;; esac; \
	  printf '%-13s %-6s on revision 1.3, wanted %s\n' $$name $$verdict $$want; \
	  if [ $$verdict != $$want ]; then wrong=$$((wrong + 1)); fi; \
	  grep -m 2 'BENCH FAIL' $(REPAIR_BEFORE_DIR)/$$name.log | cut -c1-150 | sed 's/^/  /'; \
	done < $(REPAIR_BEFORE_DIR)/plusargs.txt; \
	test $$runs -gt 0 && test $$wrong -eq 0 || { echo "repair-cases-before: FAIL, $$wrong of $$runs cases"; exit 1; }; \
	echo "repair-cases-before: $$runs cases as they must be on revision 1.3"

# Other draws of the sustained workload (run 038): the workload case made
# with other seeds of its generator, each run on revision 1.4's bench. A
# measurement, not a test: the table is in $(REPAIR_DRAWS_DIR)/draws.txt.
REPAIR_DRAWS_DIR := build/repair/draws
REPAIR_DRAWS_SEEDS ?= $(shell seq 1001 1064)
REPAIR_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_DESIGN)"))["files"]))' 2>/dev/null)
.PHONY: repair-workload-draws

$(REPAIR_DRAWS_DIR)/Vtld_tb: $(REPAIR_DESIGN)
	@mkdir -p $(REPAIR_DRAWS_DIR)
	verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module tld_tb -I$(REPAIR_SRC)/rtl '+define+TLD_CASES="cases/"' \
	  --Mdir $(REPAIR_DRAWS_DIR)/obj -o $(abspath $@) \
	  $(REPAIR_SRC)/tb/models/fakeram_256x64.sv $(REPAIR_SRC)/tb/models/fakeram7_256x34.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(REPAIR_RTL) $(REPAIR_SRC)/tb/tld_tb_memory.sv $(REPAIR_SRC)/tb/tld_tb.sv \
	  > $(REPAIR_DRAWS_DIR)/build.log 2>&1 || { tail -30 $(REPAIR_DRAWS_DIR)/build.log; exit 1; }

repair-workload-draws: $(REPAIR_DRAWS_DIR)/Vtld_tb model/workload_draws.py
	@rm -rf $(REPAIR_DRAWS_DIR)/cases
	python3 model/workload_draws.py $(REPAIR_SRC)/model $(REPAIR_DRAWS_DIR)/Vtld_tb \
	  $(REPAIR_DRAWS_DIR)/cases 11 $(REPAIR_DRAWS_SEEDS) > $(REPAIR_DRAWS_DIR)/draws.txt.new
	mv $(REPAIR_DRAWS_DIR)/draws.txt.new $(REPAIR_DRAWS_DIR)/draws.txt
	@cat $(REPAIR_DRAWS_DIR)/draws.txt
