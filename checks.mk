# =============================================================================
# checks.mk - verification and continuous integration targets
# =============================================================================

SIGNOFF_CONFIG    ?= signoff/frltx_1500.toml
SIGNOFF_NAME      ?= frltx_1500
SIGNOFF_OUT       ?= build/signoff
SIM_THREADS       ?= 4

# Work folders of the checks, one a product, so that both products' runs can
# go side by side
CHECKS            ?= $(BUILD)/checks

.PHONY: ci ci-function ci-layout bench bench-edges bench-grade bench-base bench-lp bench-all function function-lp model-test \
        sram-model-check sram-model-check-negative reset-x reset-x-negative reset-x-gate \
        reset-x-gate-negative early negative-checks \
        layout-checks scan-flush scan-capture scan-capture-negative picture-final

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# The bench with coverage and mutants, as CI runs it
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/function

# The same for derivative LP, under its own configuration and folder
function-lp:
	$(MAKE) function PRODUCT=lp

model-test:
	python3 -m pytest -q model

# The workload and the crossing runs with core_clk and dma_clk at the grade's
# periods. The registers run's timed starts take their window of delays from
# the core_clk and reg_clk periods, so every run must pass here.
BENCH_GRADE_DIR  := $(CHECKS)/bench_grade
BENCH_GRADE_RUNS := workload resets reset_min three_lanes capture registers reset_read reset_frame

bench-grade:
	rm -rf $(BENCH_GRADE_DIR)
	mkdir -p $(BENCH_GRADE_DIR)
	status=0; \
	for run in $(BENCH_GRADE_RUNS); do \
	    log=$(BENCH_GRADE_DIR)/$$run.log; \
	    THREADS=$(SIM_THREADS) sh tools/sim_run.sh frltx_tb tb/frltx_tb.f rtl +test=$$run +period_ns=0.66667 > $$log 2>&1; \
	    last=$$(tail -n 1 $$log); \
	    if [ "$$last" = "BENCH PASS" ]; then \
	        echo "$$run: BENCH PASS"; \
	        continue; \
	    fi; \
	    echo "$$run: $$last ($$log)"; \
	    status=1; \
	done; \
	exit $$status

# The timed re-arm run classifies each trial by a probe of internal signals,
# which the sign-off bench cannot compile, so it runs here with the file list
# that names the probe: the base design at the core_clk periods of 1.35 and
# 1.5 GHz, and LP at 1.5 GHz
BENCH_EDGES_DIR := $(CHECKS)/bench_edges

bench-edges:
	rm -rf $(BENCH_EDGES_DIR)
	mkdir -p $(BENCH_EDGES_DIR)
	status=0; \
	for case in base:0.74075 base:0.66667 lp:0.66667; do \
	    product=$${case%%:*}; \
	    period=$${case##*:}; \
	    defines=; \
	    if [ $$product = lp ]; then defines=-DFRLTX_LP; fi; \
	    log=$(BENCH_EDGES_DIR)/$${product}_$$period.log; \
	    THREADS=$(SIM_THREADS) sh tools/sim_run.sh frltx_tb tb/frltx_tb.f rtl $$defines +test=rearm_edges \
	        +period_ns=$$period > $$log 2>&1; \
	    last=$$(tail -n 1 $$log); \
	    echo "rearm_edges, $$product at $$period ns: $$last"; \
	    if [ "$$last" != "BENCH PASS" ]; then \
	        grep -E '^(ERROR|BENCH)' $$log | tail -20; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# Every run of both sign-off benches, on each product, at the grade's core_clk
# period. A run passes only with BENCH PASS as its last line.
BENCH_RUNS     := workload model decode burst log loads resets reset_min three_lanes capture registers scan \
                  table_wrap table_loop load_traffic fault_every product_field reset_read reset_frame
BENCH_BASE_DIR := $(CHECKS)/bench_base
BENCH_LP_DIR   := $(CHECKS)/bench_lp

# Folder, then the simulator's defines
define bench_product
	rm -rf $(1)
	mkdir -p $(1)
	status=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(1)/$$run.log; \
	    THREADS=$(SIM_THREADS) sh tools/sim_run.sh frltx_tb tb/frltx_tb.f rtl $(2) +test=$$run +period_ns=0.66667 \
	        > $$log 2>&1; \
	    last=$$(tail -n 1 $$log); \
	    echo "$$run: $$last"; \
	    if [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status
endef

bench-base:
	$(call bench_product,$(BENCH_BASE_DIR),)

bench-lp:
	$(call bench_product,$(BENCH_LP_DIR),-DFRLTX_LP)

bench-all: bench-base bench-lp

sram-model-check:
	scripts/check_sram_models.sh tb/models $(CHECKS)/sram_models

# The model check must find a 256x128 model that keeps only the low half of
# a written word
SRAM_MODELS_BAD := $(CHECKS)/sram_models_bad

sram-model-check-negative:
	rm -rf $(SRAM_MODELS_BAD)
	mkdir -p $(SRAM_MODELS_BAD)
	cp -r tb/models $(SRAM_MODELS_BAD)/models
	sed -f tests/cases/sram_models/upper_half_lost.sed tb/models/fakeram_256x128.sv \
	    > $(SRAM_MODELS_BAD)/models/fakeram_256x128.sv
	! cmp -s tb/models/fakeram_256x128.sv $(SRAM_MODELS_BAD)/models/fakeram_256x128.sv
	! scripts/check_sram_models.sh $(SRAM_MODELS_BAD)/models $(SRAM_MODELS_BAD)/work > $(SRAM_MODELS_BAD)/check.log 2>&1
	grep -c '^256x128 addr ' $(SRAM_MODELS_BAD)/check.log

reset-x:
	WORK_DIR=$(CHECKS)/reset_x scripts/reset_x_check.sh

# The reset check must find an SRAM clock gate that stays open after reset
reset-x-negative:
	rm -rf $(CHECKS)/reset_x_bad
	mkdir -p $(CHECKS)/reset_x_bad
	cp -r rtl $(CHECKS)/reset_x_bad/rtl
	sed -f tests/cases/reset_x/sram_gate_open.sed rtl/frltx_sram_256x34.sv \
	    > $(CHECKS)/reset_x_bad/rtl/frltx_sram_256x34.sv
	! cmp -s rtl/frltx_sram_256x34.sv $(CHECKS)/reset_x_bad/rtl/frltx_sram_256x34.sv
	! RTL_DIR=$(CHECKS)/reset_x_bad/rtl WORK_DIR=$(CHECKS)/reset_x_bad/work \
	    scripts/reset_x_check.sh > $(CHECKS)/reset_x_bad/check.log 2>&1
	grep -c '^FAIL: u_reencode_buffer_[0-7].u_clock_gate.u_icg open after reset' $(CHECKS)/reset_x_bad/check.log

# The same on the routed netlist, whose clock gates the layout has resized
reset-x-gate: $(BUILD)/final.def
	WORK_DIR=$(CHECKS)/reset_x_gate scripts/reset_x_check.sh $(BUILD)/final.v

# The netlist run must find a resized SRAM clock gate that is tied open
reset-x-gate-negative: $(BUILD)/final.def
	rm -rf $(CHECKS)/reset_x_gate_bad
	mkdir -p $(CHECKS)/reset_x_gate_bad
	sed -f tests/cases/reset_x/netlist_gate_open.sed $(BUILD)/final.v > $(CHECKS)/reset_x_gate_bad/final.v
	! cmp -s $(BUILD)/final.v $(CHECKS)/reset_x_gate_bad/final.v
	! WORK_DIR=$(CHECKS)/reset_x_gate_bad/work \
	    scripts/reset_x_check.sh $(CHECKS)/reset_x_gate_bad/final.v > $(CHECKS)/reset_x_gate_bad/check.log 2>&1
	grep -c '^FAIL: u_reencode_buffer_2.u_clock_gate.u_icg open after reset' $(CHECKS)/reset_x_gate_bad/check.log

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/early

# The routed design: legal placement and macros, connected supplies, every
# net routed without a router DRC marker, and no negative slack in either
# mode at any corner. Unconstrained endpoints and constraints that match
# nothing are judged by the early run.
layout-checks: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) \
	    --only placement,macros,grid,routing,slack \
	    --out $(SIGNOFF_OUT)/layout

OUTLINE_CASE := tests/cases/floorplan_check/other_outline$(if $(filter 1,$(LONG_PATTERNS)),_lp).sed

# The floorplan check must reject settings that break the plan, a die off the
# frozen outline, a north pin on another layer and a west pin off its frozen
# place, the trunk check a core_clk trunk on a low layer with its mux at the
# edge, the clock report an SRAM clocked after the registers, and the final
# timing summary a slack line that it can't read
negative-checks: $(BUILD)/place.def $(BUILD)/final.def
	mkdir -p $(CHECKS)
	! python3 scripts/floorplan_check.py $(BUILD)/place.def \
	    --settings tests/cases/floorplan_check/wide_layers.tcl > $(CHECKS)/floorplan_bad.log 2>&1
	grep '^FAIL  signal layers ' $(CHECKS)/floorplan_bad.log
	sed -f $(OUTLINE_CASE) $(BUILD)/place.def > $(CHECKS)/other_outline.def
	! cmp -s $(BUILD)/place.def $(CHECKS)/other_outline.def
	! python3 scripts/floorplan_check.py $(CHECKS)/other_outline.def > $(CHECKS)/outline_bad.log 2>&1
	grep '^FAIL  die ' $(CHECKS)/outline_bad.log
	sed -f tests/cases/floorplan_check/pin_layer.sed $(BUILD)/place.def > $(CHECKS)/pin_layer.def
	! python3 scripts/floorplan_check.py $(CHECKS)/pin_layer.def > $(CHECKS)/pin_layer_bad.log 2>&1
	grep '^FAIL  north and south pin layer ' $(CHECKS)/pin_layer_bad.log
	sed -f tests/cases/floorplan_check/moved_side_pin.sed $(BUILD)/place.def > $(CHECKS)/moved_side_pin.def
	! cmp -s $(BUILD)/place.def $(CHECKS)/moved_side_pin.def
	! python3 scripts/floorplan_check.py $(CHECKS)/moved_side_pin.def > $(CHECKS)/side_pin_bad.log 2>&1
	grep '^FAIL  west and east pins as frozen ' $(CHECKS)/side_pin_bad.log
	! python3 scripts/clock_trunk.py tests/cases/clock_trunk/low_trunk.def > $(CHECKS)/trunk_bad.log 2>&1
	! CORNER=SS LAYOUT_DEF=$(BUILD)/final.def LAYOUT_EDIT=tests/cases/clock_report/late_sram.tcl \
	    $(PNR_COMMAND) scripts/clock_report.tcl > $(CHECKS)/clocks_bad.log 2>&1
	grep -E '^SS +core_clk +[0-9]+ .* PASS$$' $(CHECKS)/clocks_bad.log
	grep "SRAM clock pins outside the registers' spread  FAIL" $(CHECKS)/clocks_bad.log
	rm -rf $(CHECKS)/final_timing_bad
	mkdir -p $(CHECKS)/final_timing_bad
	cp $(BUILD)/final_merged.log $(BUILD)/final_func.log $(BUILD)/final_shift.log $(BUILD)/final_*_negative.txt \
	    $(CHECKS)/final_timing_bad
	sed -i -f tests/cases/final_timing/unread_line.sed $(CHECKS)/final_timing_bad/final_shift.log
	! cmp -s $(BUILD)/final_shift.log $(CHECKS)/final_timing_bad/final_shift.log
	! python3 scripts/final_timing.py $(CHECKS)/final_timing_bad > $(CHECKS)/final_timing_bad.log 2>&1
	grep '^FAIL .*final_shift.log: unread line: slack shift ' $(CHECKS)/final_timing_bad.log

# Picture of the routed design
$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(BUILD)/picture_final.log 2>&1 || { tail -20 $(BUILD)/picture_final.log; exit 1; }

# The README's small copy, in 256 colours
$(BUILD)/final_small.png: $(BUILD)/final.png
	convert $< -resize 720x -colors 256 $@

picture-final: $(BUILD)/final.png $(BUILD)/final_small.png

# -----------------------------------------------------------------------------
# Scan on the final netlist
# -----------------------------------------------------------------------------

scan-flush: $(BUILD)/final.def
	THREADS=4 python3 scripts/scan_flush.py $(BUILD)/final.v $(BUILD)/chains.txt --work $(BUILD)/scan_flush

scan-capture: $(BUILD)/final.def
	THREADS=4 python3 scripts/scan_capture.py $(BUILD)/final.v $(BUILD)/chains.txt --work $(BUILD)/capture

# The capture check must see a domain whose clock never pulses
scan-capture-negative: $(BUILD)/final.def
	mkdir -p $(BUILD)/capture_bad
	sed -f tests/cases/scan_capture/dead_reg_clock.sed $(BUILD)/final.v > $(BUILD)/capture_bad/final.v
	! cmp -s $(BUILD)/final.v $(BUILD)/capture_bad/final.v
	! THREADS=4 python3 scripts/scan_capture.py $(BUILD)/capture_bad/final.v $(BUILD)/chains.txt \
	    --work $(BUILD)/capture_bad > $(BUILD)/capture_bad/check.log 2>&1
	grep 'reg: no flop captured a new value in 16 draws' $(BUILD)/capture_bad/check.log

# -----------------------------------------------------------------------------
# Equivalence of the flow's netlists with the RTL
# -----------------------------------------------------------------------------

EQUIV_LAYOUT ?= $(BUILD)/final.odb

.PHONY: equiv equiv-reference equiv-negative

equiv: equiv-reference $(BUILD)/final.def
	tools/equiv.sh check synth $(BUILD)/synth.v
	tools/equiv.sh check layout $(EQUIV_LAYOUT)

equiv-reference: $(BUILD)/synth.v
	tools/equiv.sh reference $(BUILD)/synth.v

# A netlist with one gate changed must be found different
equiv-negative: equiv-reference
	tools/equiv.sh negative $(BUILD)/synth.v

# -----------------------------------------------------------------------------
# SRAM clock gates on the workload
# -----------------------------------------------------------------------------

SIGNOFF_RUN ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)

.PHONY: check-sram-gates check-sram-gates-negative

# Each SRAM's gated clock must run on exactly the cycles with its chip enable
# high, in the workload that the sign-off's power figure comes from
check-sram-gates:
	python3 scripts/sram_gate_check.py $(SIGNOFF_RUN)/activity/activity.tcl

# The check must find a gate that runs its SRAM's clock on every cycle
check-sram-gates-negative:
	mkdir -p $(CHECKS)
	sed -f tests/cases/sram_gates/open_gate.sed $(SIGNOFF_RUN)/activity/activity.tcl \
	    > $(CHECKS)/activity_open_gate.tcl
	! cmp -s $(SIGNOFF_RUN)/activity/activity.tcl $(CHECKS)/activity_open_gate.tcl
	! python3 scripts/sram_gate_check.py $(CHECKS)/activity_open_gate.tcl \
	    > $(CHECKS)/sram_gates_bad.log 2>&1
	grep -E '^u_reencode_buffer_0 .* FAIL$$' $(CHECKS)/sram_gates_bad.log

# -----------------------------------------------------------------------------
# Whole sign-off, outside CI
# -----------------------------------------------------------------------------

.PHONY: signoff release

SIGNOFF_FLAGS ?=

# Hand-off views and their checks. LP's pins are also held to the order of
# the base design's slot.
SIGNOFF_HANDOFF := handoff-check handoff-negative handoff-pins handoff-pins-negative \
                   $(if $(filter 1,$(LONG_PATTERNS)),handoff-order handoff-order-negative)

# Benches of the product: the base design's also at the grade's clocks, with
# the reference model's tests
SIGNOFF_BENCH := $(if $(filter 1,$(LONG_PATTERNS)),bench-lp,bench-base bench-grade model-test)

# The layout, the project's checks on it, the hand-off views and the
# sign-off of the product's configuration (PRODUCT=lp for derivative LP)
signoff:
	mkdir -p $(CHECKS)
	$(MAKE) flow
	$(MAKE) check-floorplan density negative-checks reset-x reset-x-negative reset-x-gate reset-x-gate-negative \
	    scan-flush scan-capture scan-capture-negative equiv equiv-negative bench-edges $(SIGNOFF_BENCH)
	$(MAKE) $(SIGNOFF_HANDOFF) picture-final
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
	$(MAKE) check-sram-gates check-sram-gates-negative

# The same from the sources, with the release bars: nothing may be pending
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The release's bench under its own configuration, LP's function with
# coverage and mutants and every run on both products, beside LP's layout
# through detailed routing with its checks
ci:
	mkdir -p $(CHECKS)
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) bench function-lp
	$(MAKE) model-test sram-model-check sram-model-check-negative reset-x reset-x-negative bench-grade bench-edges \
	    bench-all
	$(MAKE) PRODUCT=lp reset-x

ci-layout:
	$(MAKE) PRODUCT=lp final density check-floorplan check-clocks check-trunk negative-checks reset-x-gate \
	    reset-x-gate-negative
	$(MAKE) PRODUCT=lp layout-checks
	$(MAKE) PRODUCT=lp equiv scan-flush
	$(MAKE) PRODUCT=lp early
