# =============================================================================
# checks.mk - verification and continuous integration targets
# =============================================================================

SIGNOFF_CONFIG ?= signoff/frltx_1500.toml
SIGNOFF_NAME   ?= frltx_1500
SIGNOFF_OUT    ?= build/signoff

.PHONY: ci bench bench-edges bench-grade function model-test sram-model-check reset-x reset-x-negative reset-x-gate \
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

model-test:
	python3 -m pytest -q model

# The workload and the crossing runs with core_clk and dma_clk at the grade's
# periods. The registers run's re-arm race sweeps a start over delays of 1 to
# 64 core cycles after a write that reg_clk times, and at 1.5 GHz the delay
# where the outcome changes lies beyond that (94), so the run must end with
# that one error and no other. If it passes, the exception must go.
BENCH_GRADE_DIR  := build/checks/bench_grade
BENCH_GRADE_RUNS := workload resets reset_min three_lanes capture registers
BENCH_GRADE_MISS := rearmed: rearm set while a start waits is taken not yet at delay 1 and not even at delay 64

bench-grade:
	rm -rf $(BENCH_GRADE_DIR)
	mkdir -p $(BENCH_GRADE_DIR)
	status=0; \
	for run in $(BENCH_GRADE_RUNS); do \
	    log=$(BENCH_GRADE_DIR)/$$run.log; \
	    THREADS=4 sh tools/sim_run.sh frltx_tb tb/frltx_tb.f rtl +test=$$run +period_ns=0.66667 > $$log 2>&1; \
	    last=$$(tail -n 1 $$log); \
	    if [ $$run = registers ]; then \
	        errors=$$(sed -n 's/^ERROR [0-9.]* ns: //p' $$log); \
	        if [ "$$last" = "BENCH FAIL 1 errors" ] && [ "$$errors" = "$(BENCH_GRADE_MISS)" ]; then \
	            echo "$$run: the listed miss and nothing else"; \
	            continue; \
	        fi; \
	    elif [ "$$last" = "BENCH PASS" ]; then \
	        echo "$$run: BENCH PASS"; \
	        continue; \
	    fi; \
	    echo "$$run: $$last ($$log)"; \
	    status=1; \
	done; \
	exit $$status

# The timed re-arm run classifies each trial by a probe of internal signals,
# which the sign-off bench cannot compile, so it runs here with the file list
# that names the probe
bench-edges:
	mkdir -p build/checks
	THREADS=$(THREADS) sh tools/sim_run.sh frltx_tb tb/frltx_tb.f rtl +test=rearm_edges \
	    > build/checks/bench_edges.log 2>&1 || { tail -20 build/checks/bench_edges.log; exit 1; }
	grep -qx 'BENCH PASS' build/checks/bench_edges.log \
	    || { grep -E '^(ERROR|BENCH)' build/checks/bench_edges.log | tail -20; exit 1; }

sram-model-check:
	scripts/check_sram_models.sh tb/models build/checks/sram_models

reset-x:
	scripts/reset_x_check.sh

# The reset check must find an SRAM clock gate that stays open after reset
reset-x-negative:
	rm -rf build/checks/reset_x_bad
	mkdir -p build/checks/reset_x_bad
	cp -r rtl build/checks/reset_x_bad/rtl
	sed -f tests/cases/reset_x/sram_gate_open.sed rtl/frltx_sram_256x34.sv \
	    > build/checks/reset_x_bad/rtl/frltx_sram_256x34.sv
	! cmp -s rtl/frltx_sram_256x34.sv build/checks/reset_x_bad/rtl/frltx_sram_256x34.sv
	! RTL_DIR=build/checks/reset_x_bad/rtl WORK_DIR=build/checks/reset_x_bad/work \
	    scripts/reset_x_check.sh > build/checks/reset_x_bad/check.log 2>&1
	grep -c '^FAIL: u_reencode_buffer_[0-7].u_clock_gate.u_icg open after reset' build/checks/reset_x_bad/check.log

# The same on the routed netlist, whose clock gates the layout has resized
reset-x-gate: $(BUILD)/final.def
	WORK_DIR=build/checks/reset_x_gate scripts/reset_x_check.sh $(BUILD)/final.v

# The netlist run must find a resized SRAM clock gate that is tied open
reset-x-gate-negative: $(BUILD)/final.def
	rm -rf build/checks/reset_x_gate_bad
	mkdir -p build/checks/reset_x_gate_bad
	sed -f tests/cases/reset_x/netlist_gate_open.sed $(BUILD)/final.v > build/checks/reset_x_gate_bad/final.v
	! cmp -s $(BUILD)/final.v build/checks/reset_x_gate_bad/final.v
	! WORK_DIR=build/checks/reset_x_gate_bad/work \
	    scripts/reset_x_check.sh build/checks/reset_x_gate_bad/final.v > build/checks/reset_x_gate_bad/check.log 2>&1
	grep -c '^FAIL: u_reencode_buffer_2.u_clock_gate.u_icg open after reset' build/checks/reset_x_gate_bad/check.log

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

# The floorplan check must reject settings that break the plan, a die off the
# frozen outline, a north pin on another layer and a west pin off its frozen
# place, the trunk check a core_clk trunk on a low layer with its mux at the
# edge, and the clock report an SRAM clocked after the registers
negative-checks: $(BUILD)/place.def $(BUILD)/final.def
	! python3 scripts/floorplan_check.py $(BUILD)/place.def \
	    --settings tests/cases/floorplan_check/wide_layers.tcl > build/checks/floorplan_bad.log 2>&1
	sed -f tests/cases/floorplan_check/other_outline.sed $(BUILD)/place.def > build/checks/other_outline.def
	! python3 scripts/floorplan_check.py build/checks/other_outline.def > build/checks/outline_bad.log 2>&1
	grep '^FAIL  die ' build/checks/outline_bad.log
	sed -f tests/cases/floorplan_check/pin_layer.sed $(BUILD)/place.def > build/checks/pin_layer.def
	! python3 scripts/floorplan_check.py build/checks/pin_layer.def > build/checks/pin_layer_bad.log 2>&1
	grep '^FAIL  north and south pin layer ' build/checks/pin_layer_bad.log
	sed -f tests/cases/floorplan_check/moved_side_pin.sed $(BUILD)/place.def > build/checks/moved_side_pin.def
	! cmp -s $(BUILD)/place.def build/checks/moved_side_pin.def
	! python3 scripts/floorplan_check.py build/checks/moved_side_pin.def > build/checks/side_pin_bad.log 2>&1
	grep '^FAIL  west and east pins as frozen ' build/checks/side_pin_bad.log
	! python3 scripts/clock_trunk.py tests/cases/clock_trunk/low_trunk.def > build/checks/trunk_bad.log 2>&1
	! CORNER=SS LAYOUT_DEF=$(BUILD)/final.def LAYOUT_EDIT=tests/cases/clock_report/late_sram.tcl \
	    $(PNR_COMMAND) scripts/clock_report.tcl > build/checks/clocks_bad.log 2>&1
	grep -E '^SS +core_clk +[0-9]+ .* PASS$$' build/checks/clocks_bad.log
	grep "SRAM clock pins outside the registers' spread  FAIL" build/checks/clocks_bad.log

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
	THREADS=4 python3 scripts/scan_flush.py $(BUILD)/final.v $(BUILD)/chains.txt

scan-capture: $(BUILD)/final.def
	THREADS=4 python3 scripts/scan_capture.py $(BUILD)/final.v $(BUILD)/chains.txt --work build/capture

# The capture check must see a domain whose clock never pulses
scan-capture-negative: $(BUILD)/final.def
	mkdir -p build/capture_bad
	sed -f tests/cases/scan_capture/dead_reg_clock.sed $(BUILD)/final.v > build/capture_bad/final.v
	! cmp -s $(BUILD)/final.v build/capture_bad/final.v
	! THREADS=4 python3 scripts/scan_capture.py build/capture_bad/final.v $(BUILD)/chains.txt \
	    --work build/capture_bad > build/capture_bad/check.log 2>&1
	grep 'reg: no flop captured a new value in 16 draws' build/capture_bad/check.log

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
	mkdir -p build/checks
	sed -f tests/cases/sram_gates/open_gate.sed $(SIGNOFF_RUN)/activity/activity.tcl \
	    > build/checks/activity_open_gate.tcl
	! cmp -s $(SIGNOFF_RUN)/activity/activity.tcl build/checks/activity_open_gate.tcl
	! python3 scripts/sram_gate_check.py build/checks/activity_open_gate.tcl \
	    > build/checks/sram_gates_bad.log 2>&1
	grep -E '^u_reencode_buffer_0 .* FAIL$$' build/checks/sram_gates_bad.log

# -----------------------------------------------------------------------------
# Whole sign-off, outside CI
# -----------------------------------------------------------------------------

.PHONY: signoff release

SIGNOFF_FLAGS ?=

# Speed grade 1500: the layout, the project's checks on it, the hand-off
# views and the sign-off of the grade's configuration
signoff:
	mkdir -p build/checks
	$(MAKE) flow
	$(MAKE) check-floorplan density negative-checks reset-x reset-x-negative reset-x-gate reset-x-gate-negative \
	    scan-flush scan-capture scan-capture-negative equiv equiv-negative bench-grade bench-edges model-test
	$(MAKE) handoff-check handoff-negative handoff-pins handoff-pins-negative picture-final
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)
	$(MAKE) check-sram-gates check-sram-gates-negative

# The same from the sources, with the release bars: nothing may be pending
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	mkdir -p build/checks
	$(MAKE) function
	$(MAKE) model-test sram-model-check reset-x reset-x-negative bench-grade bench-edges
	$(MAKE) final density check-floorplan check-trunk negative-checks reset-x-gate reset-x-gate-negative
	$(MAKE) layout-checks
	$(MAKE) equiv scan-flush
	$(MAKE) early
