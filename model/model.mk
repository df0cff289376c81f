# Murphi models of the read protocol and the shadow pipeline (make model)

MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE := $(patsubst %/,%,$(dir $(MODEL_MAKEFILE)))/murphi
MODEL_BUILD ?= $(abspath $(MODEL_SOURCE)/../../build/model)
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_PASS := read_protocol shadow_pipeline shadow_pipeline_plan_stall
MODEL_FAIL := read_protocol_generation shadow_pipeline_no_stall

# first error each broken variant must report
MODEL_EXPECT_read_protocol_generation := stale beat taken as live
MODEL_EXPECT_shadow_pipeline_no_stall := write-back buffer overrun

.PHONY: model model-tool
.SECONDARY: $(foreach name,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).verifier)

model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@cat $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# variants
$(MODEL_BUILD)/read_protocol.m: $(MODEL_SOURCE)/read_protocol.m | model-tool
	cp $< $@

$(MODEL_BUILD)/read_protocol_generation.m: $(MODEL_SOURCE)/read_protocol.m | model-tool
	sed 's/^  GENERATION_BIT: false;/  GENERATION_BIT: true;/' $< > $@
	grep -q '^  GENERATION_BIT: true;' $@

$(MODEL_BUILD)/shadow_pipeline.m: $(MODEL_SOURCE)/shadow_pipeline.m | model-tool
	cp $< $@

$(MODEL_BUILD)/shadow_pipeline_plan_stall.m: $(MODEL_SOURCE)/shadow_pipeline.m | model-tool
	sed -e 's/^  STALL_RULE: 2;/  STALL_RULE: 1;/' -e 's/^  STALL_LIMIT: 1;/  STALL_LIMIT: 2;/' $< > $@
	grep -q '^  STALL_RULE: 1;' $@
	grep -q '^  STALL_LIMIT: 2;' $@

$(MODEL_BUILD)/shadow_pipeline_no_stall.m: $(MODEL_SOURCE)/shadow_pipeline.m | model-tool
	sed 's/^  STALL_RULE: 2;/  STALL_RULE: 0;/' $< > $@
	grep -q '^  STALL_RULE: 0;' $@

# Broken variants run on one thread, so the search is breadth first and the trace is the shortest.
$(MODEL_FAIL:%=$(MODEL_BUILD)/%.c): MODEL_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_MAKEFILE) | model-tool
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A time-out or crash is a failure, as is any error in a model that must pass.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* failed (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi
	@echo "$*: pass, $$(grep -h 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')" > $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (must fail)"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "model: $* gave exit $$status instead of a counterexample, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi; \
	if ! grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | grep -qF '$(MODEL_EXPECT_$*)'; then \
	  echo "model: $* failed, but not with '$(MODEL_EXPECT_$*)', see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi
	@grep -E '^(Startstate|Rule) ' $(MODEL_BUILD)/$*.log > $(MODEL_BUILD)/$*.trace
	@echo "$*: expected counterexample '$(MODEL_EXPECT_$*)' after $$(grep -c '^Rule' $(MODEL_BUILD)/$*.trace) rules, trace in $(MODEL_BUILD)/$*.trace" > $@
