#!/bin/sh
# HyperRAM place and route runs
# Usage: ooc.sh BUILD_DIR [SEED]
set -e

# Let nextpnr fail on a missed clock, the check at the end reports it. Old
# reports are removed first, so a run that crashes leaves no report.
nextpnr() { nextpnr-ecp5 "$@" || true; }

build=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$build/ooc"
cd "$build/ooc"
export TMPDIR=/tmp

rtl="$root/rtl/hyperram"
lib="$root/rtl/lib"
sequencer="$rtl/rme_hyperram_sequencer.v $rtl/rme_hyperram_capture.v $rtl/rme_hyperram_training.v"
controller="$rtl/rme_hyperram.v $rtl/rme_hyperram_arbiter.v $sequencer \
    $lib/rme_async_fifo.v $lib/rme_sync_bit.v $lib/rme_pulse_sync.v $lib/rme_reset_handshake.v $lib/rme_reset_sync.v \
    $root/fpga/lib/rme_sram_2c.v"

# Synthesize and place one unit out of context
ooc() {
    name=$1 top=$2 freq=$3
    shift 3
    echo "ooc: $name, $top at $freq MHz"
    rm -f "$name.report.json"
    yosys -q -l "$name.synth.log" -p "read_verilog $*; synth_ecp5 -nowidelut -top $top -json $name.json"
    nextpnr --85k --package CABGA756 --speed 8 --json "$name.json" --out-of-context \
        --freq "$freq" --placer static --seed "$seed" --report "$name.report.json" \
        > "$name.pnr.log" 2>&1
    grep -E "Max frequency for clock" "$name.pnr.log" | tail -n 2
}

ooc sequencer rme_hyperram_sequencer 133 $sequencer
ooc arbiter rme_hyperram_arbiter 66.7 "$rtl/rme_hyperram_arbiter.v"

# Place the whole controller, each clock at its own target
echo "ooc: controller, rme_hyperram at 66.7 and 133 MHz"
cat > controller_clocks.py <<EOF
ctx.addClock("core_clk", 66.7)
ctx.addClock("hyperram_clk", 133)
EOF
rm -f controller.report.json
yosys -q -l controller.synth.log -p "read_verilog $controller; synth_ecp5 -nowidelut -top rme_hyperram -json controller.json"
nextpnr --85k --package CABGA756 --speed 8 --json controller.json --out-of-context \
    --pre-pack controller_clocks.py --placer static --seed "$seed" \
    --report controller.report.json > controller.pnr.log 2>&1
grep -E "Max frequency for clock" controller.pnr.log | tail -n 2

# Place the PHY and sequencer on the bank 7 pins, with the PLL made here
for freq in 100 133; do
    echo "phy: harness, hyperram clock $freq MHz"
    edge=$((freq * 2))
    [ "$freq" = 133 ] && edge=266.666
    rm -f "phy_$freq.report.json"
    ecppll -n hyperram_harness_pll --clkin_name ref_clk -i 25 --clkout0_name clk2x \
        -o "$edge" -f "pll_$freq.v" > "pll_$freq.log" 2>&1
    yosys -q -l "phy_$freq.synth.log" -p "read_verilog pll_$freq.v $root/tb/hyperram/phy_harness.v \
        $root/fpga/hyperram/rme_hyperram_phy.v $sequencer $lib/rme_reset_sync.v $lib/rme_sync_bit.v; \
        synth_ecp5 -nowidelut -top phy_harness -json phy_$freq.json"
    nextpnr --85k --package CABGA756 --speed 8 --json "phy_$freq.json" \
        --lpf "$root/tb/hyperram/phy_harness.lpf" --placer static --seed "$seed" \
        --report "phy_$freq.report.json" > "phy_$freq.pnr.log" 2>&1
    grep -E "Max frequency for clock|Max delay" "phy_$freq.pnr.log" | tail -n 3
done

# Check every clock against its target
python3 - <<EOF
import json, sys
targets = {
    "sequencer": {"clk": 133.0},
    "arbiter": {"clk": 66.7},
    "controller": {"core_clk": 66.7, "hyperram_clk": 133.0},
    "phy_100": {"clk": 100.0},
    "phy_133": {"clk": 133.0},
}
failed = False
print("%-12s %-34s %10s %10s" % ("run", "clock", "achieved", "target"))
for run, clocks in targets.items():
    report = json.load(open(run + ".report.json"))
    fmax = report.get("fmax", {})
    for want, target in clocks.items():
        hits = [(name, data["achieved"]) for name, data in fmax.items() if want in name]
        if not hits:
            print("%-12s %-34s %10s %10.1f  missing" % (run, want, "-", target))
            failed = True
            continue
        name, achieved = min(hits, key=lambda hit: hit[1])
        status = "ok" if achieved >= target else "FAIL"
        failed |= achieved < target
        print("%-12s %-34s %10.2f %10.1f  %s" % (run, name, achieved, target, status))
print("FAIL ooc: a clock missed its target" if failed else "PASS ooc")
sys.exit(1 if failed else 0)
EOF
