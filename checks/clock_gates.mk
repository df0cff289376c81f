# Test enable of every clock gate in the listed netlists
#
#   make check-clock-gates NETLISTS="build/fast/flow/synth/tld_synth.v build/fast/flow/final/tld_final.v"

CLOCK_GATES_CHECK := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/clock_gates.py

.PHONY: check-clock-gates

# Every netlist is checked before the target fails, so that one run lists them all.
check-clock-gates:
	@test -n "$(strip $(NETLISTS))" || { echo "check-clock-gates: no NETLISTS given"; exit 1; }
	@failed=0; \
	for netlist in $(NETLISTS); do \
	  echo "$$netlist"; \
	  $(CLOCK_GATES_CHECK) $(if $(PLATFORM_DIR),--platform $(PLATFORM_DIR)) $$netlist || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "check-clock-gates: $$failed netlist(s) failed"; exit 1; }
