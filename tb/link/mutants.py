#!/usr/bin/env python3
"""Build planted faults of the link side and check that tb_link_side fails on each."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.environ.get("MUTANTS_BUILD", os.path.join(ROOT, "build", "link", "mutants"))

# name, file, then pairs of original text and replacement
MUTANTS = [
    ("crc_nibble_order", "rme_link_framer.v",
     "phase[0] ? shift[3:0] : shift[11:8]", "phase[0] ? shift[11:8] : shift[3:0]"),
    ("lane_5_starts_late", "rme_link_framer.v",
     "if (plan_start)\n                    next_word = START_WORD;",
     "if (plan_start && lane != 5)\n                    next_word = START_WORD;"),
    ("min_idle_3", "rme_link_framer.v",
     "localparam [8:0] MIN_IDLE   = 9'd4;", "localparam [8:0] MIN_IDLE   = 9'd3;"),
    ("reset_idle_40", "rme_link_framer.v",
     "localparam [8:0] RESET_IDLE = 9'd400;", "localparam [8:0] RESET_IDLE = 9'd40;"),
    ("flush_does_not_poison", "rme_link_framer.v",
     "(row_flush && framing && !frame_own && !in_last)", "1'b0"),
    ("start_without_payload_row", "rme_link_framer.v",
     "held_valid && (held_flags[1] || row_valid)", "held_valid"),
    ("packer_carry_order", "rme_link_packer.v",
     "2'd1:    data_row = {data_word[63:0], carry[31:0]};",
     "2'd1:    data_row = {carry[31:0], data_word[63:0]};"),
    ("binary_pointer_crossing", "rme_link_fifo.v",
     "bin_to_gray = bin ^ (bin >> 1);", "bin_to_gray = bin;",
     "gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];", "gray_to_bin[i] = gray[i];"),
    ("reader_keeps_pointer", "rme_link_fifo.v",
     "!read_keep ? 10'd0 : read_step ? read_bin_plus : read_bin;",
     "!read_keep ? read_bin : read_step ? read_bin_plus : read_bin;",
     "!read_keep ? 10'd1 : read_step ? read_bin_plus + 10'd1 : read_bin_plus;",
     "!read_keep ? read_bin_plus : read_step ? read_bin_plus + 10'd1 : read_bin_plus;"),
    ("ports_close_on_request", "rme_link_side.v",
     "assign line_ready = packer_line_ready & ~closed;", "assign line_ready = packer_line_ready & ~closed & ~link_closing;",
     "assign data_ready = packer_data_ready & ~closed;", "assign data_ready = packer_data_ready & ~closed & ~link_closing;"),
    ("acknowledge_before_close", "rme_link_side.v",
     "assign link_closed = closed;", "assign link_closed = closing_core;"),
    ("sent_pulse_registered", "rme_link_framer.v",
     "assign sent = slot_end && plan_done && !frame_own && !flushed && !row_flush && !poison_now;",
     "reg sent_late;\n    always @(posedge clk or posedge rst)\n        if (rst) sent_late <= 1'b0;\n"
     "        else sent_late <= slot_end && plan_done && !frame_own && !flushed && !row_flush && !poison_now;\n"
     "    assign sent = sent_late;"),
]

SOURCES = ["rme_link_side.v", "rme_link_packer.v", "rme_link_fifo.v", "rme_link_framer.v"]
SEEDS = ["1", "2", "3"]


def build(folder, sync):
    rtl = [os.path.join(folder, name) for name in SOURCES]
    command = ["verilator", "--cc", "--exe", "--build", "-O2", "+define+RME_SRAM_SCRAMBLE_IDLE", "-Wno-fatal", "--top-module", "rme_link_side",
               "-GSIDE=1", "-CFLAGS", f"-O2 -I{ROOT}/tb/link", "-Mdir", os.path.join(folder, "obj")] + rtl + [
        f"{ROOT}/fpga/lib/rme_sram_2c.v", sync,
        f"{ROOT}/tb/link/tb_link_side.cpp", f"{ROOT}/tb/link/link_receiver.cpp"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def main():
    missed = 0
    for name, source, *edits in MUTANTS:
        folder = os.path.join(BUILD, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for file in SOURCES:
            shutil.copy(os.path.join(ROOT, "rtl", "link", file), folder)
        path = os.path.join(folder, source)
        text = open(path).read()
        pairs = list(zip(edits[0::2], edits[1::2]))
        if any(text.count(original) != 1 for original, _ in pairs):
            print(f"mutant {name}: line not found in {source}")
            missed += 1
            continue
        for original, replacement in pairs:
            text = text.replace(original, replacement)
        open(path, "w").write(text)

        ok, log = build(folder, f"{ROOT}/tb/link/jitter/rme_sync_bit.v")
        if not ok:
            print(f"mutant {name}: does not build")
            print(log[-2000:])
            missed += 1
            continue

        # Caught when any seed fails
        caught = None
        for seed in SEEDS:
            run = subprocess.run([os.path.join(folder, "obj", "Vrme_link_side"), f"+seed={seed}",
                                  f"+verilator+seed+{seed}"], capture_output=True, text=True, timeout=120)
            if run.returncode != 0:
                lines = [line for line in run.stdout.splitlines() if "error:" in line or line.startswith("FAIL")]
                caught = (seed, lines[0].strip() if lines else "exit %d" % run.returncode)
                break
        if caught:
            print(f"mutant {name}: caught on seed {caught[0]} ({caught[1]})")
        else:
            print(f"mutant {name}: NOT caught")
            missed += 1

    if missed:
        print(f"FAIL mutants: {missed} of {len(MUTANTS)} not caught")
        return 1
    print(f"PASS mutants: {len(MUTANTS)} of {len(MUTANTS)} caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
