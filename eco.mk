# =============================================================================
# eco.mk - release 1.3 as an ECO on the routed database of release 1.2
# =============================================================================

# The sources of release 1.2 stay as they are. The patches in eco/ are
# applied to a copy in the build folder, and the stages below change the
# routed database that make flow builds.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py model/*.rst) \
               $(wildcard tests/cases/model_scenario/*) design.json
ECO_ENV     := FLOW_BUILD=$(ECO) ECO_NETLIST_TCL=$(ECO_NETLIST_TCL)
ECO_FLOW    := flow/setup.tcl flow/settings.tcl flow/eco_settings.tcl $(FLOW_SDC)

.PHONY: eco eco-src eco-synth eco-place eco-route eco-final eco-checks eco-bench-edges eco-handoff \
        eco-model-test eco-ci eco-handoff-compare

eco:       $(ECO)/final.gds
eco-src:   $(ECO)/design.json
eco-synth: $(ECO)/synth.v
eco-place: $(ECO)/place.odb
eco-route: $(ECO)/route.odb
eco-final: $(ECO)/final.def

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

INPUTS_eco/src    = $(ECO_PATCHES) $(ECO_COPIED)
INPUTS_eco/synth  = $(ECO)/design.json $(addprefix $(ECO_SRC)/,$(RTL)) $(BUILD)/synth_choices.txt $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk
INPUTS_eco/plan   = $(BUILD)/final.odb flow/eco_scan_plan.tcl $(ECO_FLOW)
INPUTS_eco/scan   = $(ECO)/synth.v $(ECO)/scan_plan.txt $(BUILD)/chains.txt flow/eco_scan.tcl $(ECO_FLOW)
INPUTS_eco/place  = $(ECO)/start.odb $(ECO)/scan.v flow/eco_place.tcl flow/eco_rule_patch.tcl $(ECO_NETLIST_TCL) $(ECO_FLOW)
INPUTS_eco/route  = $(ECO)/place.odb flow/eco_route.tcl $(POST_DETAIL_ROUTE_TCL) $(ECO_FLOW)
INPUTS_eco/final  = $(ECO)/route.odb flow/final.tcl $(ECO_FLOW)
INPUTS_eco/gds    = $(ECO)/final.def flow/stream.py

$(ECO)/synth.sum: $(ECO)/design.json $(BUILD)/synth.v
$(ECO)/plan.sum:  $(BUILD)/final.def
$(ECO)/scan.sum:  $(ECO)/synth.v $(ECO)/scan_plan.txt
$(ECO)/place.sum: $(ECO)/scan.v
$(ECO)/route.sum: $(ECO)/place.odb
$(ECO)/final.sum: $(ECO)/route.odb
$(ECO)/gds.sum:   $(ECO)/final.def

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The design description of the copy names its files by their path from the
# project's root, so that the sign-off reads the patched RTL and testbench.
$(ECO)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@

# -----------------------------------------------------------------------------
# Synthesis and scan
# -----------------------------------------------------------------------------

$(ECO)/synth.v: $(ECO)/synth.sum
	SYNTH_ROOT=$(ECO_SRC) SYNTH_LIKE=$(BUILD)/synth_choices.txt SYNTH_NETLIST=$@ $(SYNTH_COMMAND) > $(ECO)/synth.log 2>&1 \
	    || { tail -20 $(ECO)/synth.log; exit 1; }

$(ECO)/start.odb: $(BUILD)/final.def
	cp $(BUILD)/final.odb $@

$(ECO)/scan_plan.txt: $(ECO)/plan.sum $(ECO)/start.odb
	$(ECO_ENV) ECO_SCAN_PLAN=$@ $(PNR_COMMAND) flow/eco_scan_plan.tcl > $(ECO)/scan_plan.log 2>&1 \
	    || { tail -20 $(ECO)/scan_plan.log; exit 1; }

$(ECO)/scan.v $(ECO)/chains.txt &: $(ECO)/scan.sum
	$(ECO_ENV) FLOW_NETLIST=$(ECO)/synth.v ECO_SCAN_PLAN=$(ECO)/scan_plan.txt ECO_SCAN_NETLIST=$(ECO)/scan.v \
	    ECO_START_CHAINS=$(BUILD)/chains.txt ECO_CHAINS=$(ECO)/chains.txt \
	    $(PNR_COMMAND) flow/eco_scan.tcl > $(ECO)/scan.log 2>&1 || { tail -20 $(ECO)/scan.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

$(ECO)/place.odb: $(ECO)/place.sum
	$(ECO_ENV) ECO_SCAN_NETLIST=$(ECO)/scan.v $(PNR_COMMAND) flow/eco_place.tcl > $(ECO)/place.log 2>&1 \
	    || { tail -20 $(ECO)/place.log; exit 1; }

$(ECO)/route.odb: $(ECO)/route.sum
	$(ECO_ENV) $(PNR_COMMAND) flow/eco_route.tcl > $(ECO)/route.log 2>&1 || { tail -20 $(ECO)/route.log; exit 1; }

$(ECO)/final.def: $(ECO)/final.sum
	$(ECO_ENV) $(PNR_COMMAND) flow/final.tcl > $(ECO)/final.log 2>&1 || { tail -20 $(ECO)/final.log; exit 1; }

$(ECO)/final.gds: $(ECO)/gds.sum
	$(PYTHON_EXE) flow/stream.py $(ECO)/final.def $@ > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Timed re-arm run
# -----------------------------------------------------------------------------

# The timed re-arm run of the ECO takes each trial's case from a probe bound
# inside the design, which the sign-off bench cannot compile. It runs here on
# the patched copy, with the file list that names the probe.
eco-bench-edges: eco-src
	cd $(ECO_SRC) && THREADS=$(THREADS) sh $(CURDIR)/tools/sim_run.sh frltx_tb tb/frltx_tb.f rtl +test=rearm_edges \
	    > $(abspath $(ECO))/bench_edges.log 2>&1 || { tail -20 $(abspath $(ECO))/bench_edges.log; exit 1; }
	grep -qx 'BENCH PASS' $(ECO)/bench_edges.log || { grep -E '^(ERROR|BENCH)' $(ECO)/bench_edges.log | tail -20; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence of the ECO's netlists with the patched RTL
# -----------------------------------------------------------------------------

ECO_EQUIV := EQUIV_DESIGN=$(ECO)/design.json SYNTH_ROOT=$(ECO_SRC) SYNTH_LIKE=$(BUILD)/synth_choices.txt \
             EQUIV_DIR=build/equiv_eco

.PHONY: eco-equiv

eco-equiv: $(ECO)/final.def
	$(ECO_EQUIV) tools/equiv.sh reference $(ECO)/synth.v
	$(ECO_EQUIV) tools/equiv.sh check eco $(ECO)/final.odb

# -----------------------------------------------------------------------------
# Exceptions of the frozen check
# -----------------------------------------------------------------------------

# The table is committed. eco-frozen writes it anew, and eco-frozen-check
# fails if the committed one differs from what the layout gives.
ECO_FROZEN := signoff/frltx_eco_frozen.toml

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(BUILD)/final.def $(ECO)/final.def $(ECO)/scan.log --out $(ECO_FROZEN)

eco-frozen-check: $(ECO)/final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(BUILD)/final.def $(ECO)/final.def $(ECO)/scan.log --out $(ECO)/frozen.toml
	cmp $(ECO)/frozen.toml $(ECO_FROZEN)

# -----------------------------------------------------------------------------
# Project's checks on the ECO's database
# -----------------------------------------------------------------------------

# Views of the ECO's folder, taken as a build of its own
ECO_AS_BUILD := BUILD=$(ECO) -o $(ECO)/final.def -o $(ECO)/place.def -o $(ECO)/final.gds

eco-checks: $(ECO)/final.gds
	$(call layout_checks,$(ECO),$(ECO_SRC),eco)

# Hand-off views of the ECO's layout, with their check and negative cases
eco-handoff: $(ECO)/final.gds
	$(MAKE) $(ECO_AS_BUILD) handoff-check handoff-negative

# LEF pins and model arcs of the ECO's views against the start's
eco-handoff-compare: scripts/handoff_compare.py
	$(MAKE) handoff eco-handoff
	python3 scripts/handoff_compare.py $(BUILD)/handoff $(ECO)/handoff

# The reference model's tests on the patched copy
eco-model-test: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q model

# The ECO in CI: the stage on the flow's layout, its frozen table and the
# model's tests. The bench of release 1.3 and its timed run go with make
# signoff-eco, since CI runs revision 2's, which keeps every check of it.
# The equivalence tool gives no answer on the ECO's netlist, and the
# sign-off's equivalence checks run in make signoff-eco only.
eco-ci:
	$(MAKE) eco eco-frozen-check eco-model-test

# -----------------------------------------------------------------------------
# Picture of the change
# -----------------------------------------------------------------------------

.PHONY: eco-picture

eco-picture: $(ECO)/final_eco.png

# The layout viewer cannot highlight cells in batch mode, so the spare and new
# cells are drawn over its plain picture afterwards.
$(ECO)/final_eco.png: $(BUILD)/final.def $(ECO)/final.def flow/eco_picture.tcl scripts/mark_picture.py
	PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$(ECO)/final_plain.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/eco_picture.tcl > $(ECO)/picture.log 2>&1 || { tail -20 $(ECO)/picture.log; exit 1; }
	$(PYTHON_EXE) scripts/mark_picture.py $(BUILD)/final.def $(ECO)/final.def $(ECO)/final_plain.png $@ > $(ECO)/final_eco.txt
	cat $(ECO)/final_eco.txt
