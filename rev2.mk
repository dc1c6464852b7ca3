# =============================================================================
# rev2.mk - release 1.4, a metal-only ECO on release 1.3's spare cells
# =============================================================================

# Design revision 2 is made on the routed database of release 1.3 in the
# metal and via layers alone. Its patches in eco/rev2 are applied to a copy of
# the sources after revision 1's.
REV2         := $(BUILD)/rev2
REV2_SRC     := $(REV2)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_CONFIG  := signoff/frltx_rev2.toml

.PHONY: rev2-src rev2-model-test rev2-bench

rev2-src: $(REV2)/design.json

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

INPUTS_rev2/src = $(REV2_PATCHES) $(ECO_PATCHES) $(ECO_COPIED)

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

$(REV2)/design.json: $(REV2)/src.sum
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(REV2_SRC)
	for patch in $(ECO_PATCHES) $(REV2_PATCHES); do patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"$(REV2_SRC)/\1/#' $(REV2_SRC)/design.json > $@

# The reference model's tests on the revision 2 copy
rev2-model-test: rev2-src
	cd $(REV2_SRC) && python3 -m pytest -q model

# The revision 2 bench under its own configuration
rev2-bench: rev2-src
	signoff run $(REV2_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SIGNOFF_OUT)/rev2_bench
