# =============================================================================
# checks.mk - verification and continuous integration targets
# =============================================================================

SIGNOFF_CONFIG := signoff/frltx.toml
SIGNOFF_OUT    := build/signoff

.PHONY: ci bench model-test sram-model-check reset-x early negative-checks

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

model-test:
	python3 -m pytest -q model

sram-model-check:
	scripts/check_sram_models.sh tb/models build/checks/sram_models

reset-x:
	scripts/reset_x_check.sh

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/early

# The floorplan check must reject settings that break the plan
negative-checks: $(BUILD)/place.def
	! python3 scripts/floorplan_check.py $(BUILD)/place.def \
	    --settings tests/cases/floorplan_check/wide_layers.tcl > build/checks/floorplan_bad.log 2>&1

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	mkdir -p build/checks
	$(MAKE) bench
	$(MAKE) model-test
	$(MAKE) sram-model-check
	$(MAKE) reset-x
	$(MAKE) place density check-floorplan
	$(MAKE) negative-checks
	$(MAKE) early
