#!/bin/bash
# Plant known bugs in copies of the MAC and check that the testbench fails on each
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD:-$root/build/ethernet}/mutants"
lib="$root/rtl/lib/rme_reset_handshake.v $root/rtl/lib/rme_sync_bit.v $root/rtl/lib/rme_reset_sync.v $root/fpga/lib/rme_sram_2c.v"
tb="$root/tb/ethernet/rme_eth_tb_pkg.sv $root/tb/ethernet/rme_eth_phy_model.sv $root/tb/ethernet/rme_eth_mac_tb.sv $root/tb/lib/tb_edge_check.sv"

# name|file|pattern|replacement, with <OR> for a logical or and \n for a new line.
# flush_kept is equivalent: a flush closes the FIFO for longer than one word time, so
# the next word write fails and drops the frame anyway. It stays listed and must survive.
equivalent="flush_kept"
mutants=(
    "fcs_ignored|rme_eth_rx.v|(crc != CRC_RESIDUE)<OR>line_error|line_error"
    "flush_kept|rme_eth_rx.v|if (!fifo_open)\n                        dropped <= 1'b1;|if (1'b0)\n                        dropped <= 1'b1;"
    "no_rx_flush|rme_eth_frame_fifo.v|rd_flush       <= read_open_next & ~rd_open & flushed;|rd_flush       <= 1'b0;"
    "no_xoff|rme_eth_tx.v|xoff_due <= pause_request && (!xoff_active<OR>refresh_due);|xoff_due <= 1'b0;"
    "no_refresh|rme_eth_tx.v|refresh_due <= 1'b1;\n            end|refresh_due <= 1'b0;\n            end"
    "short_pad|rme_eth_tx.v|LAST_SHORT = 11'd58|LAST_SHORT = 11'd40"
)

survivors=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file pattern replacement <<< "$entry"
    dir="$build/$name"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$root"/rtl/ethernet/*.v "$dir/rtl/"
    before=$(md5sum < "$dir/rtl/$file")
    python3 - "$dir/rtl/$file" "$pattern" "$replacement" <<'PY'
import sys
path, pattern, replacement = sys.argv[1:]
decode = lambda text: text.replace("<OR>", " || ").replace("\\n", "\n")
source = open(path).read()
open(path, "w").write(source.replace(decode(pattern), decode(replacement), 1))
PY
    if [ "$(md5sum < "$dir/rtl/$file")" = "$before" ]; then
        echo "mutant $name: pattern not found in $file"
        survivors=$((survivors + 1))
        continue
    fi
    echo "mutant $name: building"
    if ! verilator --binary --timing -O2 -j 3 +define+RME_SRAM_SCRAMBLE_IDLE -Wno-fatal -Wno-lint -Wno-style \
            --top-module rme_eth_mac_tb -Mdir "$dir/obj" $tb $lib "$dir"/rtl/*.v > "$dir/build.log" 2>&1; then
        echo "mutant $name: build failed, see $dir/build.log"
        survivors=$((survivors + 1))
        continue
    fi
    "$dir/obj/Vrme_eth_mac_tb" > "$dir/run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] && grep -q "^FAIL rme_eth_mac_tb" "$dir/run.log"; then
        echo "mutant $name: caught ($(grep -m1 -E '^ERROR|^FAIL' "$dir/run.log"))"
    elif [ "$name" = "$equivalent" ] && grep -q "^PASS rme_eth_mac_tb" "$dir/run.log"; then
        echo "mutant $name: survived, listed as equivalent"
    else
        echo "mutant $name: NOT caught"
        survivors=$((survivors + 1))
    fi
done

if [ $survivors -eq 0 ]; then
    echo "PASS rme_eth_mutants"
else
    echo "FAIL rme_eth_mutants: $survivors mutants not caught"
    exit 1
fi
