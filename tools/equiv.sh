#!/bin/bash
# =============================================================================
# equiv.sh - eqcheck of the flow's netlists against the RTL
# =============================================================================

set -eu

usage="usage: tools/equiv.sh reference NETLIST | check NAME NETLIST | negative NETLIST"
[ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
action=$1
shift

# eqcheck refuses a path through a symbolic link, which build/ is, and inputs
# in its working folder. It runs in the real folder with its inputs in in/.
work=${EQUIV_DIR:-build/equiv}
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
platform=$(cd "${PLATFORM_DIR:?}" && pwd -P)
threads=${THREADS:-4}

scan_outputs="scan_out"
held_inputs="{scan_en: 0, test_mode: 0}"
wall_seconds=1800

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------

# EQUIV_DESIGN names the design description of a patched copy, such as an
# ECO's, whose synthesis also takes SYNTH_ROOT and SYNTH_LIKE from the caller.
{ read -r top; read -r sources; read -r clocks; read -r macros; } < <(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(", ".join(clock["port"] for clock in design["clocks"]))
print(" ".join(design["macros"]))
' "${EQUIV_DESIGN:-design.json}")

libraries=""
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib; do
        libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$group"
    done
done
for macro in $macros; do
    libraries="$libraries $platform/lib/NLDM/$macro.lib"
done

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------

# Turns the scan outputs into internal wires. With three more arguments
# (cell, new cell, instance prefix) the first such instance gets the new cell.
edit_netlist() {
    python3 - "$@" <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(source).read()

start = text.index('module ')
end = text.index(');', start)
header = text[start:end]
body = text[end:]
for port in ports:
    name = re.escape(port)
    header, count = re.subn(r',\s*' + name + r'\b|\b' + name + r'\s*,\s*', '', header, count=1)
    if count != 1:
        sys.exit(f'{source}: no port {port} in the module header')
    body, count = re.subn(r'^(\s*)output(\s*(\[[^\]]*\])?\s*' + name + r'\s*;)', r'\1wire\2',
                          body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no declaration of output {port} on its own')
text = text[:start] + header + body

if len(sys.argv) > 4:
    cell, new_cell, prefix = sys.argv[4:7]
    pattern = r'^(\s*)' + cell + r'(\s+\\' + re.escape(prefix) + r'\S*\s)'
    match = re.search(pattern, text, flags=re.M)
    if not match:
        sys.exit(f'{source}: no {cell} under {prefix}')
    print(f'changed {cell} to {new_cell} at{match.group(2).rstrip()}')
    text = text[:match.start()] + match.group(1) + new_cell + match.group(2) + text[match.end():]

open(target, 'w').write(text)
EOF
}

# Taps, decaps and fill have no function and no timing view, so they are left
# out of a netlist written from a layout.
write_layout_netlist() {
    cat > "$work/$2.tcl" <<EOF
read_db $1
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [\$library getMasters] {
        set signal_pins 0
        foreach mterm [\$master getMTerms] {
            if {[\$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {\$signal_pins == 0} {
            lappend physical [\$master getName]
        }
    }
}
write_verilog -remove_cells \$physical $3
EOF
    laypnr -exit "$work/$2.tcl" > "$work/$2_write.log" 2>&1 || { tail -20 "$work/$2_write.log"; exit 1; }
}

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

write_job() {
    cat > "$work/$1.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$1.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$(echo $libraries | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: $held_inputs
hints: ['in/st']
budget_wall_s: $wall_seconds
threads: $threads
report_json: $1.json
log_file: $1.log
EOF
}

need_reference() {
    [ -f "$work/in/ref.v" ] || { echo "$work/in/ref.v is missing: run tools/equiv.sh reference first" >&2; exit 1; }
}

# Prints the verdict and returns the exit code of eqcheck
run_job() {
    local status=0
    local started=$SECONDS
    (cd "$work" && eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
    grep -h -E 'Found difference|suspect:|Verdict:' "$work/$1.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
    echo "$1: exit $status after $((SECONDS - started)) s (report $work/$1.out)"
    return $status
}

case $action in

# -----------------------------------------------------------------------------
# Reference and stages
# -----------------------------------------------------------------------------

reference)
    netlist=$1

    # The stages only fit a netlist that is byte for byte the flow's
    rm -rf "$work/in/st" "$work/synth"
    mkdir -p "$work/synth"
    SYNTH_NETLIST=$work/synth/synth.v SYNTH_STAGES=$work/in/st \
        gatesyn tools/synth.tcl > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; exit 1; }
    if ! cmp -s "$work/synth/synth.v" "$netlist"; then
        echo "$netlist differs from what synthesis now writes from the RTL" >&2
        exit 1
    fi

    remove_ports=""
    for port in $scan_outputs; do
        remove_ports="$remove_ports --remove-port $port"
    done
    gatesyn ref --top "$top" -G RULE_COUNT="${RULE_COUNT:?}" -G LONG_PATTERNS="${LONG_PATTERNS:-0}" \
        $(printf -- '--lib %s ' $libraries) \
        --threads "$threads" --ignore-assertions $remove_ports \
        --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources \
        > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
    echo "reference of $top written, stages of $netlist in $work/in/st"
    ;;

# -----------------------------------------------------------------------------
# Check of one netlist
# -----------------------------------------------------------------------------

check)
    [ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
    name=$1
    need_reference
    source=$(cd "$(dirname "$2")" && pwd -P)/$(basename "$2")

    case $source in
        *.odb) write_layout_netlist "$source" "$name" "$work/in/${name}_written.v"
               edit_netlist "$work/in/${name}_written.v" "$work/in/$name.v" "$scan_outputs"
               rm "$work/in/${name}_written.v" ;;
        *.v)   edit_netlist "$source" "$work/in/$name.v" "$scan_outputs" ;;
        *)     echo "$source: a netlist (.v) or layout database (.odb) is needed" >&2; exit 2 ;;
    esac

    write_job "$name"
    status=0
    run_job "$name" || status=$?
    if [ $status -eq 2 ]; then
        echo "$name: eqcheck gave no answer, which counts as a failure"
    fi
    exit $status
    ;;

# -----------------------------------------------------------------------------
# Negative check
# -----------------------------------------------------------------------------

# One NOR of the capture pipe becomes a NAND, which the check must report as
# a difference (exit 1). No answer (exit 2) fails this check too.
negative)
    need_reference
    source=$(cd "$(dirname "$1")" && pwd -P)/$(basename "$1")
    edit_netlist "$source" "$work/in/negative.v" "$scan_outputs" \
        NOR2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R u_capture_pipe.

    write_job negative
    status=0
    run_job negative || status=$?
    if [ $status -ne 1 ]; then
        echo "negative: the changed netlist was not found different" >&2
        exit 1
    fi
    ;;

*)
    echo "$usage" >&2
    exit 2
    ;;
esac
