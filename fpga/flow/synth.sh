#!/usr/bin/env bash
# Whole-design synthesis, redone only when its inputs change
set -u

if [ $# -ne 1 ]; then
    echo "usage: fpga/flow/synth.sh <build folder>" >&2
    exit 2
fi
build=$1
mkdir -p "$build" || exit 2
export TMPDIR=/tmp

# Compare the stamp with the sources, synth.tcl and the Yosys version
python3 scripts/flow_stamp.py check synth "$build/synth.stamp"
status=$?
if [ "$status" -gt 1 ]; then
    echo "FAIL synth: the synthesis stamp could not be checked"
    exit 1
fi

# Synthesize from scratch, so that a failed run leaves no netlist behind
if [ "$status" -eq 1 ]; then
    rm -f "$build/synth.stamp" "$build/rme_top.json" "$build/utilization.txt"
    python3 scripts/flow_stamp.py show synth "$build/synth.stamp" > "$build/synth.inputs" || exit 1
    echo "synth: yosys, log in $build/synth.log"
    if ! FLOW_BUILD=$build yosys -q -l "$build/synth.log" -c fpga/flow/synth.tcl > "$build/synth.out" 2>&1; then
        grep "ERROR" "$build/synth.out"
        echo "FAIL synth: yosys failed, see $build/synth.log"
        exit 1
    fi
fi

# Check the log, then stamp the netlist with its inputs
python3 scripts/flow_report.py synth "$build/synth.log" || exit 1
if [ "$status" -eq 1 ]; then
    python3 scripts/flow_stamp.py write synth "$build/synth.stamp" --inputs "$build/synth.inputs" \
        --result "$build/rme_top.json" --result "$build/synth.log" --result "$build/utilization.txt" || exit 1
fi
