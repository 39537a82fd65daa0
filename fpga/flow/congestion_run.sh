#!/usr/bin/env bash
# Congestion of one seed of rme_top under router2
set -u

if [ $# -ne 2 ]; then
    echo "usage: fpga/flow/congestion_run.sh <build folder with rme_top.json> <seed>" >&2
    exit 2
fi
build=$(cd "$1" && pwd) || exit 2
seed=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
netlist=$build/rme_top.json
if [ ! -s "$netlist" ]; then
    echo "FAIL congestion_run: $netlist is missing, run fpga/flow/synth.sh first"
    exit 1
fi

folder=$build/congestion_seed$seed
rm -rf "$folder"
mkdir -p "$folder"

# Route with router2 for a limited time, keeping its heatmaps of every iteration
limit=${FLOW_TIMEOUT:-5400}
echo "congestion_run: seed $seed, router2 for at most $limit s, output in $folder"
DUMP_PLACEMENT=$folder/placement.tsv timeout "$limit" \
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$netlist" --lpf fpga/rme_top.lpf \
        --pre-route fpga/flow/dump_placement.py --placer static --seed "$seed" --threads 1 \
        --router router2 --router2-heatmap "$folder/heat" \
        --log "$folder/nextpnr.log" > "$folder/nextpnr.out" 2>&1
echo "congestion_run: nextpnr exit $?"
grep -E "^Info: +iter=[0-9]+ wires=" "$folder/nextpnr.log" | tail -n 3 | sed 's/^Info: */congestion_run: /'
python3 scripts/congestion_report.py "$folder/heat" --placement "$folder/placement.tsv"
