# Each rail's static drop against the block's share

COMPACT_DROP := build/signoff/drop_compact
FAST_DROP := build/signoff/drop_fast

.PHONY: compact-drop-run compact-check-drop compact-drop-share fast-drop-run fast-check-drop fast-drop-share

# Release 2.0
# The drop runs on the final layout of each build, every time.
compact-drop-run: compact-final
	@mkdir -p build/signoff
	$(SIGNOFF) run $(COMPACT_CONFIG) --only ir -j $(SIGNOFF_JOBS) --out $(COMPACT_DROP)

compact-check-drop: compact-drop-run
	$(MAKE) compact-drop-share

# The check alone reruns nothing, so that a fault can damage the report
# and check it.
compact-drop-share:
	checks/drop_share.py $(COMPACT_DROP)

# 938 MHz grade
fast-drop-run: fast-final
	@mkdir -p build/signoff
	$(SIGNOFF) run $(FAST_CONFIG) --only ir -j $(SIGNOFF_JOBS) --out $(FAST_DROP)

fast-check-drop: fast-drop-run
	$(MAKE) fast-drop-share

fast-drop-share:
	checks/drop_share.py $(FAST_DROP)

# Release 4.0
GATED_DROP := build/signoff/drop_gated
.PHONY: gated-drop-run gated-check-drop gated-drop-share

gated-drop-run: gated-final
	@mkdir -p build/signoff
	$(SIGNOFF) run $(GATED_CONFIG) --only ir -j $(SIGNOFF_JOBS) --out $(GATED_DROP)

gated-check-drop: gated-drop-run
	$(MAKE) gated-drop-share

gated-drop-share:
	checks/drop_share.py $(GATED_DROP)
