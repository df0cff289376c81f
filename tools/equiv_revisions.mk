# Equivalence of revision 1.2's RTL to revision 1.1's RTL, by eqcheck
#
#   make -f tools/equiv_revisions.mk gated-equiv-rtl

REVISION_PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck

REVISION_TOP := tld
REVISION_THREADS ?= 4
REVISION_WALL_S ?= 540
REVISION_GOLDEN_DESIGN ?= $(REVISION_PROJECT_DIR)/build/eco/src/design.json
REVISION_CANDIDATE_DESIGN ?= $(REVISION_PROJECT_DIR)/build/gated/design.json
REVISION_DIR ?= $(REVISION_PROJECT_DIR)/build/gated/equiv_rtl
REVISION_JOB_DIR = $(notdir $(REVISION_DIR))

revision_design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Libraries
# The macros are boxes, and the RTL instantiates only the clock gate of
# the standard cells, so the references need no more than these three.
REVISION_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REVISION_REF_LIBS := $(REVISION_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(REVISION_LIB_DIR)/fakeram_256x64.lib $(REVISION_LIB_DIR)/fakeram7_256x34.lib
REVISION_CELL_LIBS := $(addprefix $(REVISION_LIB_DIR)/asap7sc7p5t_,SIMPLE_RVT_SS_nldm_211120.lib.gz \
  INVBUF_RVT_SS_nldm_220122.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz) \
  $(REVISION_REF_LIBS)
revision_comma := ,
revision_space := $(subst ,, )
REVISION_LIBERTY = $(subst $(revision_space),$(revision_comma)$(revision_space),$(patsubst %,'%',$(REVISION_CELL_LIBS)))

# Macro clocks
# eqcheck reads a clock gate as an enable only for flops, so a macro whose
# clock comes through a gate differs at its clock pin. Each macro's clock
# net must be the output of a gate on clk, with scan_en on its test enable
# and the macro's own ce_in net on its enable. The copy then clocks the
# macro from clk, and the job compares every other pin.
define REVISION_MACRO_CLOCK_SCRIPT
import re, sys
source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
pins = lambda body: dict(re.findall(r"\.(\w+)\((.*?)\)", body, re.S))
gates = {}
for cell, name, body in instance.findall(text):
    if cell.startswith("ICG"):
        connection = pins(body)
        gates[connection["GCLK"].strip()] = (name.strip(), connection)
faults, macros = [], 0
def retie(match):
    global macros
    cell, name, body = match.groups()
    if not cell.startswith("fakeram"):
        return match.group(0)
    macros += 1
    connection = pins(body)
    clock, enable = connection["clk"].strip(), connection["ce_in"].strip()
    gate = gates.get(clock)
    if gate is None:
        faults.append(f"{name.strip()}: clock {clock} comes from no clock gate")
    elif (gate[1]["CLK"].strip(), gate[1]["SE"].strip(), gate[1]["ENA"].strip()) != ("clk", "scan_en", enable):
        faults.append(f"{name.strip()}: gate {gate[0]} has CLK {gate[1]['CLK'].strip()}, "
                      f"SE {gate[1]['SE'].strip()}, ENA {gate[1]['ENA'].strip()}, not clk, scan_en, {enable}")
    return match.group(0).replace(f".clk({connection['clk']})", ".clk(clk)")
copied = instance.sub(retie, text)
if macros != 24:
    faults.append(f"{macros} macros, not 24")
for fault in faults:
    print("macro clock:", fault)
if faults:
    sys.exit(1)
open(copy, "w").write(copied)
print(f"macro clock: {macros} macros gated by their own ce_in, clocked from clk in {copy}")
endef
export REVISION_MACRO_CLOCK_SCRIPT

# Jobs
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder above the job's, found by the
# shell: make expands the whole recipe before its first line makes the
# folder, so a make function would find nothing on a clean checkout.
# $(1): job name, $(2): golden, $(3): candidate, $(4): clock_gates
define revision_job
	sed -e 's|@TOP@|$(REVISION_TOP)|g' -e 's|@GOLDEN@|$(REVISION_JOB_DIR)/$(2)|g' -e 's|@CANDIDATE@|$(REVISION_JOB_DIR)/$(3)|g' \
	  -e 's|@HINTS@|$(REVISION_JOB_DIR)/candidate/stages|g' -e "s|@LIBERTY@|$(REVISION_LIBERTY)|g" \
	  -e 's|@CLOCK_GATES@|$(4)|g' -e 's|@THREADS@|$(REVISION_THREADS)|g' -e 's|@WALL@|$(REVISION_WALL_S)|g' \
	  -e 's|@REPORT@|$(REVISION_JOB_DIR)/$(1).json|g' -e 's|@LOG@|$(REVISION_JOB_DIR)/$(1).log|g' \
	  $(REVISION_PROJECT_DIR)/tools/equiv_revisions.yaml.in > $(REVISION_DIR)/$(1).yaml
	@rm -f $(REVISION_DIR)/$(1).json $(REVISION_DIR)/$(1).log
	@cd "$$(cd $(dir $(REVISION_DIR)) && pwd -P)" && start=$$(date +%s); \
	  $(EQUIV_TOOL) --config $(REVISION_JOB_DIR)/$(1).yaml > $(REVISION_JOB_DIR)/$(1).out 2>&1; status=$$?; \
	  grep -h -e 'Verdict' -e 'Found difference for' -e 'points that differ' $(REVISION_JOB_DIR)/$(1).out | sed 's/^.*\] //'; \
	  echo "$(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s, log in $(REVISION_DIR)/$(1).out"; \
	  test $$status -eq 0
endef

.PHONY: gated-equiv-rtl

# References, then revision 1.2 mapped to cells with every register kept,
# since eqcheck takes no word-level candidate. The mapped netlist is proved
# against revision 1.2's reference (lowering) and then against revision
# 1.1's (revision).
gated-equiv-rtl:
	$(MAKE) -C $(REVISION_PROJECT_DIR) eco-source gated-design
	@rm -rf $(REVISION_DIR) && mkdir -p $(REVISION_DIR)/golden $(REVISION_DIR)/candidate
	cd $(REVISION_PROJECT_DIR) && for side in golden candidate; do \
	  if [ $$side = golden ]; then design=$(REVISION_GOLDEN_DESIGN); else design=$(REVISION_CANDIDATE_DESIGN); fi; \
	  files=$(call revision_design_files,$$design); test -n "$$files" || exit 1; \
	  $(SYNTHESIS_TOOL) ref --top $(REVISION_TOP) $(addprefix --lib ,$(REVISION_REF_LIBS)) \
	    --findings $(REVISION_DIR)/$$side/ref.v.findings -o $(REVISION_DIR)/$$side/ref.v \
	    $$files > $(REVISION_DIR)/$$side/ref.log 2>&1 || { tail -20 $(REVISION_DIR)/$$side/ref.log; exit 1; }; \
	done
	@grep -H -v -E '^(wire|memory|module|file|box) ' $(REVISION_DIR)/*/ref.v.findings | sed 's/^/ref finding: /' || true
	cd $(REVISION_PROJECT_DIR) && files=$(call revision_design_files,$(REVISION_CANDIDATE_DESIGN)); test -n "$$files" || exit 1; \
	  $(SYNTHESIS_TOOL) -e "set_thread_count $(REVISION_THREADS)" \
	  "read_liberty {$(REVISION_CELL_LIBS)}" "set_design_rules -same_polarity" \
	  "set_register_policy keep" "set_keep_registers" "read_rtl -top $(REVISION_TOP) {$$files}" \
	  "synthesize -provable -stages $(REVISION_DIR)/candidate/stages" \
	  "write_netlist $(REVISION_DIR)/candidate/net.v" > $(REVISION_DIR)/candidate/synth.log 2>&1 \
	  || { tail -20 $(REVISION_DIR)/candidate/synth.log; exit 1; }
	@grep -h -E 'FLOW-040|FLOW-050' $(REVISION_DIR)/candidate/synth.log || true
	python3 -c "$$REVISION_MACRO_CLOCK_SCRIPT" $(REVISION_DIR)/candidate/net.v $(REVISION_DIR)/candidate/net_macro_clock.v
	$(call revision_job,lowering,candidate/ref.v,candidate/net.v,as_cells)
	$(call revision_job,revision,golden/ref.v,candidate/net_macro_clock.v,as_enables)
