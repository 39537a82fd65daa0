#!/usr/bin/env bash
# Full-size place and route of rme_top
set -u

if [ $# -ne 1 ]; then
    echo "usage: fpga/flow/full_run.sh <build folder>" >&2
    exit 2
fi
mkdir -p "$1" || exit 2
build=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
export TMPDIR=/tmp
exec > >(tee "$build/full_run.log") 2>&1
started=$(date +%s)

# Check the tools before anything runs
for tool in yosys nextpnr-ecp5 ecppack python3 timeout /usr/bin/time; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL full_run: $tool is not installed"
        exit 1
    fi
done

# Record what is built
{
    echo "date: $(date -u '+%Y-%m-%d %H:%M UTC')"
    if git rev-parse --git-dir > /dev/null 2>&1; then
        echo "commit: $(git rev-parse HEAD)"
        changed=$(git status --porcelain -- rtl fpga scripts | wc -l)
        echo "uncommitted files under rtl, fpga and scripts: $changed"
    else
        echo "commit: none, $root is not a git checkout"
    fi
    echo "yosys: $(yosys -V)"
    echo "nextpnr: $(nextpnr-ecp5 --version 2>&1 | head -n 1)"
} > "$build/run_info.txt"
sed 's/^/full_run: /' "$build/run_info.txt"

# Synthesize once for every seed, unless the stamp matches the inputs
bash fpga/flow/synth.sh "$build" || exit 1
netlist=$build/rme_top.json

# Place and route one seed on one core
committed_seed=1
seeds=${FLOW_SEEDS:-"$committed_seed 2 3 4"}
jobs=${FLOW_JOBS:-4}
limit=${FLOW_TIMEOUT:-14400}

# The band store's 64 block RAMs held at the locations of fpga/flow/ram_bels.txt on
# every seed: the static placer's first strict legalisation places them, and on
# d3d464e the seed whose legalisation added the most wirelength placed the longest
# and routed last. Holding all 140 block RAMs (a7d111b) routed every seed but cost
# the RGMII receive clock its margin, so the other block RAMs stay free.
ramlock=${FLOW_RAMLOCK:-on}
case $ramlock in
    on) ramlock_options=(--pre-place fpga/flow/ram_lock.py) ;;
    off) ramlock_options=() ;;
    *) echo "FAIL full_run: FLOW_RAMLOCK must be on or off, not $ramlock"; exit 1 ;;
esac
echo "full_run: block RAM locations held $ramlock"
if [ "${seeds%% *}" != "$committed_seed" ]; then
    echo "FAIL full_run: FLOW_SEEDS must start with the committed seed $committed_seed"
    exit 1
fi

place_route() {
    local folder=$build/seed$1
    rm -rf "$folder"
    mkdir -p "$folder"
    python3 scripts/flow_stamp.py show route "$folder/route.stamp" --netlist "$netlist" \
        --setting "seed $1" --setting "ramlock $ramlock" > "$folder/route.inputs" || return
    /usr/bin/time -v -o "$folder/time.txt" timeout "$limit" \
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
            --json "$netlist" --lpf fpga/rme_top.lpf \
            "${ramlock_options[@]}" \
            --placer static --seed "$1" --threads 1 \
            --report "$folder/report.json" --detailed-timing-report \
            --write "$folder/routed.json" --textcfg "$folder/rme_top.config" \
            --log "$folder/nextpnr.log" > "$folder/nextpnr.out" 2>&1
    local status=$?
    echo $status > "$folder/exit_status"

    # Stamp a finished run, but never one stopped at the time limit or a crash
    if [ "$status" -eq 0 ] || { [ "$status" -eq 1 ] && grep -q "^Info: Routing complete" "$folder/nextpnr.log"; }; then
        local results=""
        for file in exit_status nextpnr.out nextpnr.log time.txt report.json routed.json rme_top.config; do
            [ -s "$folder/$file" ] && results="$results --result $folder/$file"
        done
        python3 scripts/flow_stamp.py write route "$folder/route.stamp" --inputs "$folder/route.inputs" \
            $results | sed "s/^/full_run: seed $1: /"
    fi
}

stage() {
    local folder=$build/seed$1
    if [ -f "$folder/exit_status" ]; then
        echo "done (exit $(cat "$folder/exit_status"))"
    elif [ ! -f "$folder/nextpnr.log" ]; then
        echo "starting"
    elif grep -q "^Info: Routing complete" "$folder/nextpnr.log"; then
        echo "timing and writing"
    elif grep -q "^Info: Routing\.\." "$folder/nextpnr.log"; then
        echo "routing"
    elif grep -q "simulated annealing placer" "$folder/nextpnr.log"; then
        echo "refining placement"
    elif grep -q "Static placer" "$folder/nextpnr.log"; then
        echo "placing"
    else
        echo "packing"
    fi
}

# Keep a seed whose stamp matches the netlist, the scripts and the tools
pending=()
for seed in $seeds; do
    python3 scripts/flow_stamp.py check route "$build/seed$seed/route.stamp" --netlist "$netlist" \
        --setting "seed $seed" --setting "ramlock $ramlock" | sed "s/^/full_run: seed $seed: /"
    case ${PIPESTATUS[0]} in
        0) ;;
        1) pending+=("$seed") ;;
        *) echo "FAIL full_run: the stamp of seed $seed could not be checked"; exit 1 ;;
    esac
done

# Run the seeds side by side and wait for all of them
echo "full_run: nextpnr-ecp5 --placer static on seeds ${pending[*]:-none}, $jobs at a time, $limit s limit each"
running=()
declare -A pid_of
last_report=$(date +%s)
while [ ${#pending[@]} -gt 0 ] || [ ${#running[@]} -gt 0 ]; do
    while [ ${#pending[@]} -gt 0 ] && [ ${#running[@]} -lt "$jobs" ]; do
        seed=${pending[0]}
        pending=("${pending[@]:1}")
        place_route "$seed" &
        pid_of[$seed]=$!
        running+=("$seed")
        echo "full_run: seed $seed started"
    done
    sleep 20
    still=()
    for seed in "${running[@]}"; do
        if kill -0 "${pid_of[$seed]}" 2> /dev/null; then
            still+=("$seed")
        else
            wait "${pid_of[$seed]}"
            echo "full_run: seed $seed finished, nextpnr exit $(cat "$build/seed$seed/exit_status" 2> /dev/null || echo unknown)"
        fi
    done
    running=("${still[@]+"${still[@]}"}")
    if [ $(( $(date +%s) - last_report )) -ge "${FLOW_PROGRESS_SECONDS:-300}" ] && [ ${#running[@]} -gt 0 ]; then
        last_report=$(date +%s)
        minutes=$(( (last_report - started) / 60 ))
        for seed in "${running[@]}"; do
            echo "full_run: $minutes min, seed $seed $(stage "$seed")"
        done
    fi
done

# Report every seed, the committed one first
failed=0
folders=""
for seed in $seeds; do
    folders="$folders $build/seed$seed"
done
echo "full_run: timing and utilization"
python3 scripts/route_report.py --lpf fpga/rme_top.lpf --committed-seed "$committed_seed" --baseline fpga/flow/baseline_62492cc.txt $folders |
    tee "$build/route_report.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

for seed in $seeds; do
    folder=$build/seed$seed

    # Require every block RAM at its held location
    if [ "$ramlock" = on ]; then
        if [ -f "$folder/routed.json" ]; then
            python3 scripts/ram_bels.py "$folder/routed.json" fpga/flow/ram_bels.txt --check |
                sed "s/^/full_run: seed $seed: /"
            [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
        elif ! grep -q "^ram_lock: [0-9]* block RAMs under .* held" "$folder/nextpnr.out" 2> /dev/null; then
            echo "full_run: seed $seed: the block RAM locations were not applied"
            failed=1
        fi
    fi

    echo "full_run: clock crossings of seed $seed"
    python3 scripts/crossing_check.py "$folder/nextpnr.log" --lpf fpga/rme_top.lpf \
        --table fpga/flow/crossings.txt > "$folder/crossings.txt"
    status=$?
    tail -n 1 "$folder/crossings.txt"
    [ "$status" -eq 0 ] || failed=1
    if [ -f "$folder/routed.json" ]; then
        python3 scripts/placement_png.py "$folder/routed.json" "$folder/placement.png" \
            --netlist "$netlist" --title "rme_top seed $seed" > "$folder/placement.txt"
        status=$?
        tail -n 1 "$folder/placement.txt"
        [ "$status" -eq 0 ] || failed=1
    else
        echo "full_run: seed $seed wrote no routed netlist, so no placement picture"
        failed=1
    fi
done

# Pack the committed seed if it routed
folder=$build/seed$committed_seed
if grep -q "^Info: Routing complete" "$folder/nextpnr.log" 2> /dev/null && [ -s "$folder/rme_top.config" ]; then
    echo "full_run: ecppack of seed $committed_seed"
    if ecppack --input "$folder/rme_top.config" --bit "$build/rme_top.bit" > "$build/ecppack.log" 2>&1; then
        echo "full_run: bitstream $build/rme_top.bit, $(stat -c %s "$build/rme_top.bit") bytes"
    else
        echo "full_run: ecppack failed, see $build/ecppack.log"
        failed=1
    fi
else
    echo "full_run: seed $committed_seed did not route, so nothing was packed"
    failed=1
fi

minutes=$(( ($(date +%s) - started) / 60 ))
if [ "$failed" -ne 0 ]; then
    echo "FAIL full_run: a seed missed timing or a check failed, $minutes min, reports in $build"
    exit 1
fi
echo "PASS full_run: every seed met every clock and hold, crossings bounded, $minutes min"
