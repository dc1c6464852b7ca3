# =============================================================================
# Makefile - build of the frltx block
# =============================================================================

include tools/tools.mk

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

THREADS      ?= 8
RULE_COUNT   ?= 33
BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_SDC    ?= constraints/frltx_func.sdc
FLOW_SDC     ?= constraints/frltx_flow.sdc

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.sv)
endif

export PLATFORM_DIR THREADS RULE_COUNT SYNTH_SDC FLOW_SDC
export FLOW_BUILD    := $(BUILD)
export FLOW_NETLIST  := $(BUILD)/synth.v
export SYNTH_NETLIST := $(BUILD)/synth.v

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_SDC)

.PHONY: synth floorplan place picture density check-floorplan clean-flow FORCE

synth:     $(BUILD)/synth.v $(BUILD)/synth_units.rpt
floorplan: $(BUILD)/scan.odb
place:     $(BUILD)/place.def
picture:   $(BUILD)/place.png
density:   $(BUILD)/density.rpt

check-floorplan: $(BUILD)/place.def
	python3 scripts/floorplan_check.py $(BUILD)/place.def

clean-flow:
	rm -rf $(BUILD)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs again when the checksum of its inputs changes, not when only a
# date does: each stamp is rewritten only if its content differs.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_$*)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_synth      := RULE_COUNT=$(RULE_COUNT)
INPUTS_synth      = $(RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk
INPUTS_floorplan  = $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
INPUTS_taps       = $(BUILD)/floorplan.odb flow/taps.tcl $(FLOW_COMMON)
INPUTS_pdn        = $(BUILD)/taps.odb flow/pdn.tcl $(FLOW_COMMON)
INPUTS_pins       = $(BUILD)/pdn.odb flow/pins.tcl $(FLOW_COMMON)
INPUTS_scan       = $(BUILD)/pins.odb flow/scan_swap.tcl $(FLOW_COMMON)
INPUTS_place      = $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON)

$(BUILD)/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/taps.sum:      $(BUILD)/floorplan.odb
$(BUILD)/pdn.sum:       $(BUILD)/taps.odb
$(BUILD)/pins.sum:      $(BUILD)/pdn.odb
$(BUILD)/scan.sum:      $(BUILD)/pins.odb
$(BUILD)/place.sum:     $(BUILD)/scan.odb

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(SYNTH_COMMAND) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }

$(BUILD)/synth_units.rpt: $(BUILD)/synth.v scripts/unit_cells.py
	python3 scripts/unit_cells.py $< > $@

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

# $(1) is the script in flow/, $(2) the stage whose log it writes
define run_stage
	$(PNR_COMMAND) flow/$(1).tcl > $(BUILD)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(2).log; exit 1; }
endef

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,floorplan,floorplan)

$(BUILD)/taps.odb: $(BUILD)/taps.sum
	$(call run_stage,taps,taps)

$(BUILD)/pdn.odb: $(BUILD)/pdn.sum
	$(call run_stage,pdn,pdn)

$(BUILD)/pins.odb: $(BUILD)/pins.sum
	$(call run_stage,pins,pins)

$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(call run_stage,scan_swap,scan)

$(BUILD)/place.def: $(BUILD)/place.sum
	$(call run_stage,place,place)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

$(BUILD)/place.png: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

$(BUILD)/density.rpt: $(BUILD)/place.def scripts/region_density.py flow/settings.tcl
	python3 scripts/region_density.py $< > $@
	cat $@

include checks.mk
