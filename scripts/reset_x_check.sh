#!/bin/sh
# =============================================================================
# reset_x_check.sh - four-state reset simulation of frltx
# =============================================================================

set -e

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/scan/reset_x}
simulate=${SIM_RUN:-$root/tools/sim_run.sh}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The RTL list comes from design.json, and RTL_DIR runs it from a patched
# copy of rtl/, such as an ECO tree. A netlist given as the argument runs on
# the kit's cell models instead, with copies renamed for LVT and SLVT.
netlist=$1
if [ -n "$netlist" ]; then
    mode=gate
    readlink -f "$netlist" > "$work/files.f"
    mkdir -p "$work/cells"
    for model in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
        echo "$model" >> "$work/files.f"
        for vt in L SL; do
            copy=$work/cells/$(basename "$model" .v)_$vt.v
            sed "s/^\(module [A-Za-z0-9_]*\)_ASAP7_75t_R\b/\1_ASAP7_75t_$vt/" "$model" > "$copy"
            echo "$copy" >> "$work/files.f"
        done
    done
else
    mode=rtl
    python3 -c '
import json
import sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
for name in design["files"]:
    print(Path(sys.argv[2]) / Path(name).relative_to("rtl"))
' "$root/design.json" "$rtl" > "$work/files.f"
    echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$work/files.f"
fi
ls "$root"/tb/models/fakeram*.sv >> "$work/files.f"
echo "$root/tests/reset_x/reset_x_tb.sv" >> "$work/files.f"

# -----------------------------------------------------------------------------
# Clock gate probes
# -----------------------------------------------------------------------------

# Every ICG master in the compiled sources gets the probe, on the output of
# its own latch. The layout resizes the gates and swaps their Vt, so a netlist
# holds many masters.
awk '
    /^[ \t]*module[ \t]+ICG/ {
        master = $2
        sub(/[^A-Za-z0-9_].*/, "", master)
        latch = ""
    }
    master != "" && /^[ \t]*altos_latch[ \t(]/ {
        latch = $0
        sub(/^[^(]*\([ \t]*/, "", latch)
        sub(/[^A-Za-z0-9_].*/, "", latch)
    }
    master != "" && /^[ \t]*endmodule/ {
        print master, latch
        master = ""
    }' $(cat "$work/files.f") > "$work/gate_masters.txt"

if [ ! -s "$work/gate_masters.txt" ]; then
    echo "FAIL: no ICG master among the compiled sources"
    exit 1
fi
if awk 'NF != 2 { print "FAIL: no latch found in the model of " $1; bad = 1 } END { exit !bad }' \
    "$work/gate_masters.txt"; then
    exit 1
fi

awk '{
    printf "bind %s reset_x_gate_probe u_reset_x_probe (.enable (ENA), .latch (%s), .gated (GCLK));\n", $1, $2
}' "$work/gate_masters.txt" > "$work/gate_probes.sv"

# The gates that the probes must reach are the netlist's ICG instances, or in
# the RTL each elaborated clock gate wrapper, which reports itself.
if [ $mode = gate ]; then
    awk '$1 ~ /^ICG/ { name = $2; sub(/^\\/, "", name); print name }' "$netlist" > "$work/gates_expected.txt"
else
    echo "bind frltx_clock_gate reset_x_gate_census u_reset_x_census ();" >> "$work/gate_probes.sv"
    : > "$work/gates_expected.txt"
fi
echo "$work/gate_probes.sv" >> "$work/files.f"
echo "$mode run: $(wc -l < "$work/gate_masters.txt") ICG masters probed"

# -----------------------------------------------------------------------------
# Runs at the slowest and fastest phy_clk
# -----------------------------------------------------------------------------

# Every gate must have passed the clock during the reset and be closed after
# it. The lane gates open only while the sequence runs. A gate in an SRAM
# wrapper clocks only its macro, which has no reset, so it may stay closed
# during the reset as well. The pattern table wrappers take a parameter, so
# their instance names stand on a line of their own.
sram_gates=$({
    sed -n 's/^ *frltx_sram_[0-9x]* \(u_[a-z0-9_]*\) (.*/\1.u_clock_gate.u_icg/p' "$rtl/frltx.sv"
    sed -n 's/^ *) \(u_pattern_table_[0-9]\) (.*/\1.u_clock_gate.u_icg/p' "$rtl/frltx.sv"
} | tr '\n' ' ')
if [ -z "$sram_gates" ]; then
    echo "FAIL: no SRAM wrapper found in $rtl/frltx.sv"
    exit 1
fi

# Derivative LP's RTL takes its product from a define
defines=""
if [ $mode = rtl ] && [ "${LONG_PATTERNS:-0}" = 1 ]; then
    defines=-DFRLTX_LP
fi

failed=0
for phy_half in 6.667 1.667; do
    log=$work/reset_x_phy_$phy_half.log
    if ! "$simulate" reset_x_tb "$work/files.f" $mode $defines "+phy_half=$phy_half" > "$log" 2>&1; then
        echo "FAIL: phy_clk half period $phy_half ns: the simulation reported errors, see $log"
        grep -i "error" "$log" | head -20
        failed=1
        continue
    fi

    if ! grep -q "CONTROL OUTPUTS unknown samples 0$" "$log"; then
        echo "FAIL: phy_clk half period $phy_half ns: a control output is unknown, see $log"
        failed=1
    fi

    if ! awk -v half="$phy_half" -v sram_gates="$sram_gates" -v mode=$mode '
        BEGIN {
            count = split(sram_gates, names, " ")
            for (item = 1; item <= count; item++) {
                sram_gate[names[item]] = 1
            }
        }
        FILENAME != ARGV[ARGC - 1] {
            expected[$1] = 1
            designed++
            next
        }
        $1 == "CLOCK_GATE" {
            path = $2
            gsub(/\\/, "", path)
            sub(/^reset_x_tb\.dut\./, "", path)
            sub(/\.u_reset_x_census$/, "", path)
            expected[path] = 1
            designed++
        }
        $1 == "GATE" {
            gates++
            path = $2
            gsub(/\\/, "", path)
            sub(/^reset_x_tb\.dut\./, "", path)
            sub(/\.u_reset_x_probe$/, "", path)

            # An RTL gate is known by its wrapper, the netlist gate by itself
            owner = path
            if (mode == "rtl") {
                sub(/\.[^.]*$/, "", owner)
            }
            probed[owner]++
            if ($4 !~ /^[01]$/ || $6 !~ /^[01]$/ || $12 != 0) {
                printf "FAIL: %s enable %s, latch %s, %d unknown levels\n", path, $4, $6, $12
                bad++
            } else if ($8 == 0 && !(path in sram_gate)) {
                printf "FAIL: %s stayed closed during reset\n", path
                bad++
            } else if ($4 != 0 || $6 != 0 || $10 != 0) {
                printf "FAIL: %s open after reset (enable %s, %d pulses)\n", path, $4, $10
                bad++
            }
        }
        END {
            for (path in expected) {
                if (!(path in probed)) {
                    printf "FAIL: %s not probed\n", path
                    bad++
                }
            }
            for (path in probed) {
                if (!(path in expected)) {
                    printf "FAIL: %s probed but not a clock gate of the design\n", path
                    bad++
                } else if (probed[path] > 1) {
                    printf "FAIL: %s probed %d times\n", path, probed[path]
                    bad++
                }
            }
            if (gates != designed) {
                printf "FAIL: %d clock gates probed, %d in the design\n", gates, designed
                bad++
            }
            printf "phy_clk half period %s ns: %d clock gates, %d failed\n", half, gates, bad
            exit (gates == 0 || bad > 0)
        }' "$work/gates_expected.txt" "$log"; then
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "RESET X CHECK FAIL"
    exit 1
fi
echo "RESET X CHECK PASS"
