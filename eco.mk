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

.PHONY: eco eco-src eco-synth eco-place eco-route eco-final eco-checks eco-negative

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
INPUTS_eco/synth  = $(ECO)/design.json $(BUILD)/synth_choices.txt $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk
INPUTS_eco/plan   = $(BUILD)/final.odb flow/eco_scan_plan.tcl $(ECO_FLOW)
INPUTS_eco/scan   = $(ECO)/synth.v $(ECO)/scan_plan.txt $(BUILD)/chains.txt flow/eco_scan.tcl $(ECO_FLOW)
INPUTS_eco/place  = $(ECO)/start.odb $(ECO)/scan.v flow/eco_place.tcl $(ECO_NETLIST_TCL) $(ECO_FLOW)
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
