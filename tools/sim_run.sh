#!/bin/sh
# =============================================================================
# sim_run.sh - four-state simulation with poppy
# =============================================================================

# Arguments: top module, file list, "rtl" or "gate", then plusargs. A netlist
# runs on the kit's cell models, whose specify blocks carry no delays and are
# left out.
top=$1
list=$2
mode=${3:-rtl}
shift 3

options="--top $top -f $list --threads ${THREADS:-4}"
if [ "$mode" = gate ]; then
    options="$options -nospecify"
fi

exec poppy sim $options "$@"
