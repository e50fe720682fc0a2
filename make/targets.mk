# ============================================================================
# targets.mk : own checks of the targets that sign-off does not measure
# ============================================================================

TARGETS_DIR ?= build/targets

# The check reads the final layouts of both levels and builds nothing. Where
# a final database is missing it fails, unless TARGETS_ARGS names a stage
# (for example TARGETS_ARGS='--stage latest').
TARGETS_ARGS ?=

.PHONY: check-targets

check-targets:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_targets.py --work $(TARGETS_DIR) --report $(TARGETS_DIR)/targets.txt $(TARGETS_ARGS)
