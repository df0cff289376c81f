# Revision 1.3: revision 1.2 with the new ID and IRQ_ENABLE reset value
#
# Revision 1.2's source and revision 1.1's bench are copied to
# build/metal/src, where eco/metal_rtl.patch and eco/metal_bench.patch are
# applied. The design file is revision 1.2's with the copy's paths.

METAL_DIR := $(PROJECT_DIR)/build/metal
METAL_SRC := build/metal/src
METAL_PATCHES := eco/metal_rtl.patch eco/metal_bench.patch
METAL_DESIGN := $(METAL_DIR)/design.json

.PHONY: metal-source metal-design metal-cases-check

metal-source: $(METAL_SRC)/rtl/tld.sv

$(METAL_SRC)/rtl/tld.sv: $(ECO_DESIGN) $(GATED_SRC)/rtl/tld.sv $(METAL_PATCHES)
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(GATED_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	@touch $@

metal-design: $(METAL_DESIGN)

$(METAL_DESIGN): $(GATED_DESIGN) $(METAL_SRC)/rtl/tld.sv eco/metal_design_json.py
	python3 eco/metal_design_json.py $(GATED_DESIGN) $(METAL_SRC) $(GATED_SRC) $(ECO_SRC) > $@.new
	mv $@.new $@

# The patched cases are the patched generator's output.
metal-cases-check: $(METAL_DESIGN)
	@rm -rf $(METAL_DIR)/cases && mkdir -p $(METAL_DIR)/cases
	python3 $(METAL_SRC)/model/gen_cases.py --out $(METAL_DIR)/cases
	diff -r $(METAL_SRC)/tests/cases $(METAL_DIR)/cases
