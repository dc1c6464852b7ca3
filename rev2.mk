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

.PHONY: rev2 rev2-src rev2-synth rev2-route rev2-final rev2-model-test rev2-bench rev2-bench-edges rev2-ci

rev2:       $(REV2)/final.gds
rev2-src:   $(REV2)/design.json
rev2-synth: $(REV2)/synth.v
rev2-route: $(REV2)/route.odb
rev2-final: $(REV2)/final.def

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

REV2_FLOW := flow/setup.tcl flow/settings.tcl $(FLOW_SDC)

INPUTS_rev2/src   = $(REV2_PATCHES) $(ECO_PATCHES) $(ECO_COPIED)
INPUTS_rev2/synth = $(REV2)/design.json $(addprefix $(REV2_SRC)/,$(RTL)) $(BUILD)/synth_choices.txt $(SYNTH_SDC) \
                    $(SYNTH_SCRIPT) tools/tools.mk
INPUTS_rev2/route = $(REV2)/start.odb $(ECO)/chains.txt flow/rev2_eco.tcl flow/rev2_mapping.tcl $(REV2_FLOW)
INPUTS_rev2/final = $(REV2)/route.odb flow/final.tcl $(REV2_FLOW)
INPUTS_rev2/gds   = $(REV2)/final.def flow/stream.py

$(REV2)/synth.sum: $(REV2)/design.json $(BUILD)/synth.v
$(REV2)/route.sum: $(REV2)/start.odb $(ECO)/chains.txt
$(REV2)/final.sum: $(REV2)/route.odb
$(REV2)/gds.sum:   $(REV2)/final.def

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

$(REV2)/design.json: $(REV2)/src.sum
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(REV2_SRC)
	for patch in $(ECO_PATCHES) $(REV2_PATCHES); do patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"$(REV2_SRC)/\1/#' $(REV2_SRC)/design.json > $@

# -----------------------------------------------------------------------------
# Synthesis of the revision 2 sources
# -----------------------------------------------------------------------------

# The netlist that the sign-off's equivalence check compares the layout's
# with. The layout itself is made in metal, by the stage below.
$(REV2)/synth.v: $(REV2)/synth.sum
	SYNTH_ROOT=$(REV2_SRC) SYNTH_LIKE=$(BUILD)/synth_choices.txt SYNTH_NETLIST=$@ $(SYNTH_COMMAND) > $(REV2)/synth.log 2>&1 \
	    || { tail -20 $(REV2)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Metal-only layout on release 1.3's database
# -----------------------------------------------------------------------------

$(REV2)/start.odb: $(ECO)/final.def
	mkdir -p $(REV2)
	cp $(ECO)/final.odb $@

$(REV2)/route.odb $(REV2)/chains.txt &: $(REV2)/route.sum
	FLOW_BUILD=$(REV2) REV2_START_CHAINS=$(ECO)/chains.txt REV2_CHAINS=$(REV2)/chains.txt \
	    $(PNR_COMMAND) flow/rev2_eco.tcl > $(REV2)/route.log 2>&1 || { tail -20 $(REV2)/route.log; exit 1; }

$(REV2)/final.def: $(REV2)/final.sum
	FLOW_BUILD=$(REV2) $(PNR_COMMAND) flow/final.tcl > $(REV2)/final.log 2>&1 || { tail -20 $(REV2)/final.log; exit 1; }

$(REV2)/final.gds: $(REV2)/gds.sum
	$(PYTHON_EXE) flow/stream.py $(REV2)/final.def $@ > $(REV2)/gds.log 2>&1 || { tail -20 $(REV2)/gds.log; exit 1; }

# The reference model's tests on the revision 2 copy
rev2-model-test: rev2-src
	cd $(REV2_SRC) && python3 -m pytest -q model

# The revision 2 bench under its own configuration
rev2-bench: rev2-src
	signoff run $(REV2_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SIGNOFF_OUT)/rev2_bench

# The timed re-arm run on the revision 2 copy, with the probe that only its
# file list names (the run of release 1.3, eco-bench-edges)
rev2-bench-edges: rev2-src
	cd $(REV2_SRC) && THREADS=$(THREADS) sh $(CURDIR)/tools/sim_run.sh frltx_tb tb/frltx_tb.f rtl +test=rearm_edges \
	    > $(abspath $(REV2))/bench_edges.log 2>&1 || { tail -20 $(abspath $(REV2))/bench_edges.log; exit 1; }
	grep -qx 'BENCH PASS' $(REV2)/bench_edges.log || { grep -E '^(ERROR|BENCH)' $(REV2)/bench_edges.log | tail -20; exit 1; }

# -----------------------------------------------------------------------------
# Masks that change
# -----------------------------------------------------------------------------

.PHONY: rev2-masks rev2-masks-negative

REV2_LYP := $(PLATFORM_DIR)/KLayout/asap7.lyp

rev2-masks: $(REV2)/masks.txt

$(REV2)/masks.txt: $(ECO)/final.gds $(REV2)/final.gds scripts/gds_masks.py
	$(PYTHON_EXE) scripts/gds_masks.py $(ECO)/final.gds $(REV2)/final.gds --lyp $(REV2_LYP) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -3 $@

# The comparison must fail on a GDS with one shape added on a base layer
rev2-masks-negative: $(REV2)/final.gds
	mkdir -p build/checks
	$(PYTHON_EXE) tests/cases/gds_masks/base_shape.py $(REV2)/final.gds build/checks/rev2_base_shape.gds
	! $(PYTHON_EXE) scripts/gds_masks.py $(ECO)/final.gds build/checks/rev2_base_shape.gds --lyp $(REV2_LYP) \
	    > build/checks/rev2_masks_bad.txt
	grep -x 'changed base layers: 11/0 Active drawing' build/checks/rev2_masks_bad.txt

# -----------------------------------------------------------------------------
# Project's checks on revision 2's database
# -----------------------------------------------------------------------------

# Its placement is release 1.3's, whose placed DEF the floorplan and density
# checks read.
REV2_AS_BUILD := BUILD=$(REV2) -o $(REV2)/final.def -o $(REV2)/place.def -o $(REV2)/final.gds

.PHONY: rev2-checks rev2-handoff rev2-handoff-compare

$(REV2)/place.def: $(ECO)/place.def
	cp $< $@

rev2-checks: $(REV2)/final.gds $(REV2)/place.def
	$(call layout_checks,$(REV2),$(REV2_SRC),rev2)

# Hand-off views of revision 2's layout, with their check and negative cases
rev2-handoff: $(REV2)/final.gds
	$(MAKE) $(REV2_AS_BUILD) handoff-check handoff-negative

# LEF pins and model arcs of revision 2's views against release 1.3's
rev2-handoff-compare: scripts/handoff_compare.py
	$(MAKE) eco-handoff rev2-handoff
	python3 scripts/handoff_compare.py $(ECO)/handoff $(REV2)/handoff

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The metal-only stage on the ECO's layout, the model's tests, the revision
# 2 bench under its configuration and its timed run. The mask comparison
# with its negative case and the sign-off's equivalence checks go with make
# signoff, for time.
rev2-ci:
	$(MAKE) rev2 rev2-model-test
	$(MAKE) rev2-bench rev2-bench-edges

# -----------------------------------------------------------------------------
# Picture of the spares
# -----------------------------------------------------------------------------

.PHONY: rev2-picture

rev2-picture: $(REV2)/final_spares.png

# The layout viewer cannot highlight cells in batch mode, so the spares are
# drawn over its plain picture afterwards.
$(REV2)/final_spares.png: $(REV2)/final.def flow/eco_picture.tcl scripts/mark_spares.py
	PICTURE_DEF=$(REV2)/final.def PICTURE_PNG=$(REV2)/final_plain.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/eco_picture.tcl > $(REV2)/picture.log 2>&1 || { tail -20 $(REV2)/picture.log; exit 1; }
	$(PYTHON_EXE) scripts/mark_spares.py $(REV2)/final.def $(REV2)/final_plain.png $@ > $(REV2)/final_spares.txt
	cat $(REV2)/final_spares.txt

# -----------------------------------------------------------------------------
# Equivalence of revision 2's netlist with its RTL
# -----------------------------------------------------------------------------

.PHONY: rev2-equiv

REV2_EQUIV := EQUIV_DESIGN=$(REV2)/design.json SYNTH_ROOT=$(REV2_SRC) SYNTH_LIKE=$(BUILD)/synth_choices.txt \
              EQUIV_DIR=build/equiv_rev2

rev2-equiv: $(REV2)/final.def $(REV2)/synth.v
	$(REV2_EQUIV) tools/equiv.sh reference $(REV2)/synth.v
	$(REV2_EQUIV) tools/equiv.sh check rev2 $(REV2)/final.odb
