#!/usr/bin/env bash
# Prototype core netlist for the smoke test
set -u

if [ $# -ne 1 ]; then
    echo "usage: fpga/flow/netlist.sh <build folder>" >&2
    exit 2
fi
build=$1
mkdir -p "$build" || exit 2
export TMPDIR=/tmp

# Synthesize from scratch, so that a failed run leaves no netlist behind
rm -f "$build/rme_prototype_netlist.v" "$build/netlist_utilization.txt"
echo "netlist: yosys with rme_prototype as top, log in $build/netlist.log"
start=$(date +%s)
if ! FLOW_BUILD=$build yosys -q -l "$build/netlist.log" -c fpga/flow/netlist.tcl > "$build/netlist.out" 2>&1; then
    grep "ERROR" "$build/netlist.out"
    echo "FAIL netlist: yosys failed, see $build/netlist.log"
    exit 1
fi
echo "netlist: synthesis took $(( $(date +%s) - start )) s"

# Check the log and the netlist's top
python3 scripts/flow_report.py synth "$build/netlist.log" || exit 1
if ! grep -q "^module rme_prototype(" "$build/rme_prototype_netlist.v"; then
    echo "FAIL netlist: $build/rme_prototype_netlist.v holds no module rme_prototype"
    exit 1
fi
echo "PASS netlist: $build/rme_prototype_netlist.v"
