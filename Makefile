# =============================================================================
# Makefile - build of the frltx block
# =============================================================================

include tools/tools.mk

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

THREADS      ?= 8
RULE_COUNT   ?= 33

# PRODUCT=lp builds derivative LP, with pattern tables of 128-bit words, in a
# folder and a sign-off configuration of its own
PRODUCT      ?= base
ifeq ($(PRODUCT),lp)
LONG_PATTERNS  := 1
BUILD          ?= build/lp
SIGNOFF_CONFIG ?= signoff/frltx_lp.toml
SIGNOFF_NAME   ?= frltx_lp
SIGNOFF_OUT    ?= build/signoff_lp
export EQUIV_DESIGN ?= design_lp.json
export EQUIV_DIR    ?= build/equiv_lp
else
LONG_PATTERNS  := 0
endif
BUILD        ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_SDC    ?= constraints/frltx_func.sdc
FLOW_SDC     ?= constraints/frltx_flow.sdc
PYTHON_EXE   ?= python3

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(wildcard rtl/*.sv)
endif

export PLATFORM_DIR THREADS RULE_COUNT LONG_PATTERNS SYNTH_SDC FLOW_SDC
export FLOW_BUILD    := $(BUILD)
export FLOW_NETLIST  := $(BUILD)/synth.v
export SYNTH_NETLIST := $(BUILD)/synth.v

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(if $(filter 1,$(LONG_PATTERNS)),flow/settings_lp.tcl) $(FLOW_SDC)

.PHONY: synth floorplan place cts route trim final gds flow picture density checks \
        check-floorplan check-clocks check-trunk check-hold check-vt check-utilization clean-flow FORCE

synth:     $(BUILD)/synth.v $(BUILD)/synth_units.rpt
floorplan: $(BUILD)/scan.odb
place:     $(BUILD)/place.def
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb
trim:      $(BUILD)/trim.odb
final:     $(BUILD)/final.def
gds:       $(BUILD)/final.gds
flow:      gds checks
picture:   $(BUILD)/place.png
density:   $(BUILD)/density.rpt
checks:    check-clocks check-trunk check-hold check-vt check-utilization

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

STAMP_synth      := RULE_COUNT=$(RULE_COUNT) LONG_PATTERNS=$(LONG_PATTERNS)
STAMP_tree       := CTS_ARGS=$(CTS_ARGS)
INPUTS_synth      = $(RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk
INPUTS_floorplan  = $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON)
INPUTS_taps       = $(BUILD)/floorplan.odb flow/taps.tcl $(FLOW_COMMON)
INPUTS_pdn        = $(BUILD)/taps.odb flow/pdn.tcl $(FLOW_COMMON)
INPUTS_pins       = $(BUILD)/pdn.odb flow/pins.tcl flow/side_pins.tcl $(FLOW_COMMON)
INPUTS_scan       = $(BUILD)/pins.odb flow/scan_swap.tcl $(FLOW_COMMON)
INPUTS_place      = $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON)
INPUTS_stitch     = $(BUILD)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
INPUTS_detail     = $(BUILD)/stitch.odb flow/detail_place.tcl flow/spares.tcl $(FLOW_COMMON)
INPUTS_tree       = $(BUILD)/place.odb flow/cts.tcl flow/sram_clock.tcl $(FLOW_COMMON)
INPUTS_cts        = $(BUILD)/clock_tree.odb flow/cts_repair.tcl $(FLOW_COMMON)
INPUTS_route      = $(BUILD)/cts.odb flow/route.tcl $(POST_DETAIL_ROUTE_TCL) $(FLOW_COMMON)
INPUTS_trim       = $(BUILD)/route.odb flow/clock_trim.tcl flow/sram_clock.tcl constraints/frltx_func.sdc \
                    $(EDIT_ROUTE_TCL) $(FLOW_COMMON)
INPUTS_final      = $(BUILD)/trim.odb flow/final.tcl flow/final_report.tcl scripts/final_timing.py \
                    constraints/frltx_func.sdc constraints/frltx_shift.sdc $(FLOW_COMMON)
INPUTS_gds        = $(BUILD)/final.def flow/stream.py

$(BUILD)/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/taps.sum:      $(BUILD)/floorplan.odb
$(BUILD)/pdn.sum:       $(BUILD)/taps.odb
$(BUILD)/pins.sum:      $(BUILD)/pdn.odb
$(BUILD)/scan.sum:      $(BUILD)/pins.odb
$(BUILD)/place.sum:     $(BUILD)/scan.odb
$(BUILD)/stitch.sum:    $(BUILD)/global_place.odb
$(BUILD)/detail.sum:    $(BUILD)/stitch.odb
$(BUILD)/tree.sum:      $(BUILD)/place.def
$(BUILD)/cts.sum:       $(BUILD)/clock_tree.odb
$(BUILD)/route.sum:     $(BUILD)/cts.odb
$(BUILD)/trim.sum:      $(BUILD)/route.odb
$(BUILD)/final.sum:     $(BUILD)/trim.odb
$(BUILD)/gds.sum:       $(BUILD)/final.def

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

$(BUILD)/global_place.odb: $(BUILD)/place.sum
	$(call run_stage,place,place)

$(BUILD)/stitch.odb: $(BUILD)/stitch.sum
	$(call run_stage,scan_stitch,stitch)

$(BUILD)/place.def: $(BUILD)/detail.sum
	$(call run_stage,detail_place,detail_place)

# -----------------------------------------------------------------------------
# Clock trees, routing and GDS
# -----------------------------------------------------------------------------

$(BUILD)/clock_tree.odb: $(BUILD)/tree.sum
	$(call run_stage,cts,cts)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_stage,cts_repair,cts_repair)

$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call run_stage,route,route)

$(BUILD)/trim.odb: $(BUILD)/trim.sum
	$(call run_stage,clock_trim,clock_trim)

# The final report times the extracted layout under each sign-off mode's
# constraints and under the merged ones, a session each
$(BUILD)/final.def: $(BUILD)/final.sum
	$(call run_stage,final,final)
	for mode in merged func shift; do \
	    REPORT_MODE=$$mode $(PNR_COMMAND) flow/final_report.tcl > $(BUILD)/final_$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/final_$$mode.log; exit 1; }; \
	done
	python3 scripts/final_timing.py $(BUILD) > $(BUILD)/final_timing.rpt; status=$$?; cat $(BUILD)/final_timing.rpt; \
	    [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# The kit's cell layouts are merged by KLayout. The SRAMs have LEF views only
# and stay empty cells, which sign-off takes as black boxes.
$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(PYTHON_EXE) flow/stream.py $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

$(BUILD)/place.png: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

$(BUILD)/density.rpt: $(BUILD)/place.def scripts/region_density.py flow/settings.tcl
	python3 scripts/region_density.py $< > $@
	cat $@

# Power of a sign-off run by group, unit and clock tree, read with the layout
# that it measured. POWER_BEFORE, an earlier sign-off folder and its layout,
# adds a table of both.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
POWER_OUT     ?= $(BUILD)/power
POWER_LIMITS  ?= $(SIGNOFF_CONFIG:.toml=.limits.toml)

.PHONY: power-breakdown

power-breakdown: scripts/power_breakdown.py scripts/power_pins.tcl
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(BUILD)/final.odb --timer '$(PNR_COMMAND)' \
	    --out $(POWER_OUT) --limits $(POWER_LIMITS) $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

include checks.mk

# Each corner in its own session, so no corner's timing mixes with another's
check-clocks: $(BUILD)/final.def scripts/clock_report.tcl
	@for corner in SS TT FF; do \
	    CORNER=$$corner LAYOUT_DEF=$(BUILD)/final.def $(PNR_COMMAND) scripts/clock_report.tcl \
	        > $(BUILD)/clocks_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(corner|SS|TT|FF|clock trees)' $(BUILD)/clocks_$$corner.log | grep -v -E 'sram +[0-9.]+  u_'; \
	    [ $$status -eq 0 ] || exit 1; \
	done

check-trunk: $(BUILD)/final.def scripts/clock_trunk.py
	python3 scripts/clock_trunk.py $(BUILD)/final.def

check-hold: $(BUILD)/final.def scripts/hold_cells.py
	python3 scripts/hold_cells.py $(BUILD)/final.def

check-vt: $(BUILD)/final.def scripts/vt_share.py
	python3 scripts/vt_share.py $(BUILD)/final.def

check-utilization: $(BUILD)/final.def scripts/utilization.py
	python3 scripts/utilization.py $(BUILD)/final.def

# Endpoints within PATHS_SLACK ps of failing, by path class, at each mode and
# corner, with the parasitics of a sign-off run (SIGNOFF_RUN)
PATHS_SLACK ?= 0
PATHS_OUT   ?= $(BUILD)/paths

.PHONY: path-classes

path-classes: $(BUILD)/final.def scripts/path_classes.tcl scripts/path_classes.py
	@mkdir -p $(PATHS_OUT)
	@for mode in func shift; do for corner in SS TT FF; do \
	    CORNER=$$corner MODE=$$mode SLACK_MAX=$(PATHS_SLACK) LAYOUT_DEF=$(BUILD)/final.def \
	        SPEF=$(SIGNOFF_RUN)/parasitics/$$corner.spef PATHS_OUT=$(PATHS_OUT)/$${mode}_$$corner.tsv \
	        $(PNR_COMMAND) scripts/path_classes.tcl > $(PATHS_OUT)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(PATHS_OUT)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/path_classes.py $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)=$(PATHS_OUT)/$(mode)_$(corner).tsv))

# Workload power of one stage's database on estimated wires, with the
# activity and port loads of a sign-off run
POWER_STAGE ?= cts

.PHONY: power-estimate

power-estimate: $(BUILD)/$(POWER_STAGE).odb scripts/power_estimate.tcl
	LAYOUT_ODB=$(BUILD)/$(POWER_STAGE).odb POWER_ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl \
	    POWER_PORTS=$(SIGNOFF_RUN)/power/ports.sdc $(PNR_COMMAND) scripts/power_estimate.tcl \
	    > $(BUILD)/power_$(POWER_STAGE).log 2>&1 || { tail -20 $(BUILD)/power_$(POWER_STAGE).log; exit 1; }
	@tail -5 $(BUILD)/power_$(POWER_STAGE).log

# Routed wire length by class of net, which must add up to the router's
# total. WIRE_SIGNOFF, the sign-off run of the same layout, adds its total
# and the nets' switching power.
WIRE_LEF     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_256x34, \
                   $(PLATFORM_DIR)/lef/$(macro).lef)
WIRE_SIGNOFF ?=
WIRE_ARGS     = --lef $(WIRE_LEF) --router-log $(BUILD)/route.log \
                $(if $(WIRE_SIGNOFF),--report $(WIRE_SIGNOFF)/report.json --power $(WIRE_SIGNOFF)/power/instances.tsv)

.PHONY: wire-classes wire-classes-negative

wire-classes: $(BUILD)/final.def scripts/wire_classes.py
	python3 scripts/wire_classes.py $(BUILD)/final.def $(WIRE_ARGS)

# The classes must miss the router's total once wires are dropped
wire-classes-negative: $(BUILD)/final.def scripts/wire_classes.py
	mkdir -p $(CHECKS)
	sed -f tests/cases/wire_classes/lost_wires.sed $(BUILD)/final.def > $(CHECKS)/lost_wires.def
	! cmp -s $(BUILD)/final.def $(CHECKS)/lost_wires.def
	! python3 scripts/wire_classes.py $(CHECKS)/lost_wires.def $(WIRE_ARGS) > $(CHECKS)/lost_wires.log 2>&1
	grep "^FAIL  total .* of the router's log" $(CHECKS)/lost_wires.log

# Congestion map of a fresh global route on a stage's DEF, with the pattern
# tables outlined, and its small copy for the documents. The picture session
# ends with status 0 even after an error, so its log and picture decide.
CONGESTION_STAGE ?= cts
CONGESTION_OUT   ?= $(BUILD)/congestion

.PHONY: congestion-picture

congestion-picture: $(BUILD)/$(CONGESTION_STAGE).def scripts/congestion_picture.tcl
	@mkdir -p $(CONGESTION_OUT)
	rm -f $(CONGESTION_OUT)/congestion.png
	CONGESTION_DEF=$(BUILD)/$(CONGESTION_STAGE).def CONGESTION_PNG=$(CONGESTION_OUT)/congestion.png \
	    CONGESTION_REPORT=$(CONGESTION_OUT)/congestion.rpt CONGESTION_GRID=$(CONGESTION_OUT)/grid.csv \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui scripts/congestion_picture.tcl \
	    > $(CONGESTION_OUT)/picture.log 2>&1 || { tail -20 $(CONGESTION_OUT)/picture.log; exit 1; }
	! grep -E '^(Error|\[ERROR)' $(CONGESTION_OUT)/picture.log
	test -s $(CONGESTION_OUT)/congestion.png
	grep '^pattern table ' $(CONGESTION_OUT)/picture.log
	convert $(CONGESTION_OUT)/congestion.png -resize 960x -colors 64 $(CONGESTION_OUT)/congestion_small.png

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF          := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_MODES    := func shift
HANDOFF_CORNERS  := SS TT FF
HANDOFF_SCENES   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_VIEWS    := frltx.gds frltx.lef frltx.spef frltx.v $(HANDOFF_SCENES:%=frltx_%.sdc) \
                    $(HANDOFF_CORNERS:%=frltx_%.lib) $(HANDOFF_CORNERS:%=frltx_shift_%.lib)
HANDOFF_FLOW     := flow/handoff.tcl flow/handoff_corner.tcl
HANDOFF_TIMING   := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_WORK)/slack_$(scene)_block.txt \
                        $(HANDOFF_WORK)/slack_$(scene)_plain.txt $(HANDOFF_WORK)/arcs_$(scene).txt)
HANDOFF_CHECK    := scripts/handoff_check.py scripts/handoff_place.py scripts/layout_def.py
HANDOFF_SETTINGS := $(filter flow/settings%.tcl,$(FLOW_COMMON))
HANDOFF_ARGS     := --layout $(BUILD)/final.def \
                    --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    --settings $(HANDOFF_SETTINGS)
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative
HANDOFF_CASES    := $(wildcard tests/cases/handoff_check/*.txt)

.PHONY: handoff handoff-check handoff-negative handoff-pins handoff-pins-negative handoff-order \
        handoff-order-negative

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

$(HANDOFF)/frltx.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/frltx.v: $(BUILD)/final.def
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

# The chip top reads the constraints without the sign-off helper, so the
# port budgets are written out as numbers from a session on the routed
# block, one a mode and corner, since the clock arrival that they hold
# changes with the corner. The same session gives the slack of every port
# and the slews that the driving cell gives the inputs. The block is then
# timed again with the plain constraints, and its boundary arcs are timed in
# place for the timing models, each in a session of its own.
# $(1) is the mode, $(2) the corner
define handoff_scene
$(HANDOFF)/frltx_$(1)_$(2).sdc $(HANDOFF_WORK)/slack_$(1)_$(2)_block.txt $(HANDOFF_WORK)/ports_$(1)_$(2).txt &: \
        constraints/frltx_$(1).sdc $(HANDOFF)/frltx.spef flow/handoff_sdc.tcl flow/handoff_corner.tcl
	HANDOFF_CORNER=$(2) HANDOFF_SDC=$$< HANDOFF_PLAIN=$(HANDOFF)/frltx_$(1)_$(2).sdc.new \
	    HANDOFF_SLACK=$(HANDOFF_WORK)/slack_$(1)_$(2)_block.txt HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$(1)_$(2).txt \
	    $(PNR_COMMAND) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
	mv $(HANDOFF)/frltx_$(1)_$(2).sdc.new $(HANDOFF)/frltx_$(1)_$(2).sdc

$(HANDOFF_WORK)/slack_$(1)_$(2)_plain.txt: $(HANDOFF)/frltx_$(1)_$(2).sdc flow/handoff_sdc.tcl flow/handoff_corner.tcl
	HANDOFF_CORNER=$(2) HANDOFF_SDC=$$< HANDOFF_SLACK=$$@ $(PNR_COMMAND) flow/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/slack_$(1)_$(2)_plain.log 2>&1 || { tail -20 $(HANDOFF_WORK)/slack_$(1)_$(2)_plain.log; exit 1; }

$(HANDOFF_WORK)/arcs_$(1)_$(2).txt: $(HANDOFF)/frltx.spef $(HANDOFF_WORK)/frltx_$(1)_model.sdc \
        $(HANDOFF_WORK)/ports_$(1)_$(2).txt flow/handoff_arcs.tcl flow/handoff_corner.tcl
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_WORK)/frltx_$(1)_model.sdc \
	    HANDOFF_PORTS=$(HANDOFF_WORK)/ports_$(1)_$(2).txt HANDOFF_ARCS=$$@.new \
	    $(PNR_COMMAND) flow/handoff_arcs.tcl > $(HANDOFF_WORK)/arcs_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/arcs_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_scene,$(mode),$(corner)))))

# The timing model counts the driving cell of the clock ports into every arc,
# so the views are written from a copy of the constraints without it
$(HANDOFF_MODES:%=$(HANDOFF_WORK)/frltx_%_model.sdc): $(HANDOFF_WORK)/frltx_%_model.sdc: constraints/frltx_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF)/frltx.lef $(HANDOFF)/frltx.spef &: $(BUILD)/final.def flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_VIEW=abstract $(PNR_COMMAND) flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# One session a mode and corner
$(HANDOFF_CORNERS:%=$(HANDOFF)/frltx_shift_%.lib): $(HANDOFF)/frltx_shift_%.lib: \
        $(HANDOFF)/frltx.spef $(HANDOFF_WORK)/frltx_shift_model.sdc $(HANDOFF_FLOW)
	HANDOFF_VIEW=$* HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_WORK)/frltx_shift_model.sdc \
	    $(PNR_COMMAND) flow/handoff.tcl > $(HANDOFF_WORK)/timing_shift_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_shift_$*.log; exit 1; }

$(HANDOFF_CORNERS:%=$(HANDOFF)/frltx_%.lib): $(HANDOFF)/frltx_%.lib: \
        $(HANDOFF)/frltx.spef $(HANDOFF_WORK)/frltx_func_model.sdc $(HANDOFF_FLOW)
	HANDOFF_VIEW=$* HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_WORK)/frltx_func_model.sdc \
	    $(PNR_COMMAND) flow/handoff.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

# The functional constraints of SS timed at FF, which a negative case uses
$(HANDOFF_WORK)/slack_func_SS_plain_at_FF.txt: $(HANDOFF)/frltx_func_SS.sdc flow/handoff_sdc.tcl flow/handoff_corner.tcl
	HANDOFF_CORNER=FF HANDOFF_SDC=$< HANDOFF_SLACK=$@ $(PNR_COMMAND) flow/handoff_sdc.tcl \
	    > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

# Every pin of the abstract must stand where release 1.4's stands, on the same
# layer, with the same direction and use, since the grade takes its slot. LP
# has an outline of its own and is held to its own table.
SLOT_PINS    := flow/slot_pins.txt
PRODUCT_PINS := $(if $(filter 1,$(LONG_PATTERNS)),flow/lp_pins.txt,$(SLOT_PINS))

handoff-pins: $(HANDOFF)/frltx.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $< --compare $(PRODUCT_PINS)

# The comparison must find one pin moved by a track
handoff-pins-negative: $(HANDOFF)/frltx.lef scripts/lef_pins.py
	mkdir -p $(CHECKS)
	sed -f tests/cases/handoff_pins/moved_pin.sed $< > $(CHECKS)/moved_pin.lef
	! cmp -s $< $(CHECKS)/moved_pin.lef
	! python3 scripts/lef_pins.py $(CHECKS)/moved_pin.lef --compare $(PRODUCT_PINS) > $(CHECKS)/moved_pin.log
	grep '^FAIL axis_tdata\[0\]: ' $(CHECKS)/moved_pin.log

# Every edge must hold its pins in the order of the slot's, so that a chip
# routes to either product without crossing wires. The move of every pin
# against the slot is written beside the views.
handoff-order: $(HANDOFF)/frltx.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $< --order $(SLOT_PINS) --moves $(HANDOFF_WORK)/pin_moves.txt

# The order check must find two west pins exchanged
handoff-order-negative: $(HANDOFF)/frltx.lef scripts/lef_pins.py
	mkdir -p $(CHECKS)
	sed -f tests/cases/handoff_pins/swapped_pins.sed $< > $(CHECKS)/swapped_pins.lef
	! cmp -s $< $(CHECKS)/swapped_pins.lef
	! python3 scripts/lef_pins.py $(CHECKS)/swapped_pins.lef --order $(SLOT_PINS) \
	    --moves $(CHECKS)/swapped_pins_moves.txt > $(CHECKS)/swapped_pins.log
	grep '^FAIL west: ' $(CHECKS)/swapped_pins.log

handoff-check: handoff $(HANDOFF_TIMING) $(HANDOFF_CHECK)
	python3 scripts/handoff_check.py $(HANDOFF) $(HANDOFF_ARGS) --timing $(HANDOFF_WORK)

# Each case turns the views into a faulty set and names the checks that must
# fail on it
handoff-negative: handoff $(HANDOFF_TIMING) $(HANDOFF_WORK)/slack_func_SS_plain_at_FF.txt $(HANDOFF_CHECK) \
                  scripts/handoff_case.py $(HANDOFF_CASES)
	rm -rf $(HANDOFF_NEGATIVE)
	for case in $(HANDOFF_CASES); do \
	    folder=$(HANDOFF_NEGATIVE)/$$(basename $$case .txt); \
	    python3 scripts/handoff_case.py $$case --views $(HANDOFF) --out $$folder || exit 1; \
	    timing=$(HANDOFF_WORK); [ -d $$folder/work ] && timing=$$folder/work; \
	    if python3 scripts/handoff_check.py $$folder $(HANDOFF_ARGS) --timing $$timing > $$folder/check.log 2>&1; then \
	        echo "$$case: the check passed"; exit 1; \
	    fi; \
	    grep '^FAIL' $$folder/check.log; \
	    python3 scripts/handoff_case.py $$case --log $$folder/check.log || exit 1; \
	done
