#!/usr/bin/env python3
"""Plant faults in copies of the decoder RTL and check that the testbench fails on each."""

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "decoder", "mutants")
RTL = os.path.join(ROOT, "rtl", "decoder")
LIB = os.path.join(ROOT, "fpga", "lib", "rme_sram_1r1w.v")
TB = os.path.join(ROOT, "tb", "decoder", "tb_rme_decoder_lane.cpp")
PROBE = os.path.join(ROOT, "tb", "decoder", "buffer_probe.vlt")
MODEL = sorted(os.path.join(ROOT, "model", "src", name)
               for name in os.listdir(os.path.join(ROOT, "model", "src")) if name.endswith(".cpp"))

# file, text, replacement, what the fault does
MUTANTS = [
    ("rme_decoder_crc8.v", "8'h07", "8'h05", "wrong CRC-8 polynomial"),
    ("rme_decoder_token.v", "d2_bypass <= distance == 5'd0;", "d2_bypass <= 1'b0;",
     "copy from the previous group reads the buffer being written"),
    ("rme_decoder_token.v", "detect = 4'd2;", "detect = 4'd3;", "overrun reported as distance"),
    ("rme_decoder_token.v", "close_leftover <= last_line && (block_left != 16'd2);",
     "close_leftover <= 1'b0;", "bytes after the last column not flagged"),
    ("rme_decoder_mask_expander.v", "polarity    <= 1'b1;", "polarity    <= 1'b0;",
     "mask line starts with a set run"),
    ("rme_decoder_output.v", "< 4'd4;", "< 4'd2;", "output queue credit halves the release rate"),
    ("rme_decoder_lane.v", "next_place <= line_word + ((total_bytes + 18'd3) >> 2);",
     "next_place <= line_word + (total_bytes >> 2);", "line block padding not skipped"),
    ("rme_decoder_code_buffer.v", "(18'd1 << ADDR_WIDTH) - 18'd6", "(18'd1 << ADDR_WIDTH) - 18'd1",
     "code buffer reserve too small for a rewind"),
    ("rme_decoder_code_buffer.v", "write ? space_left(stored_more)", "write ? space_left(stored_next)",
     "registered free space misses the cycle's write"),
    # Clear slots, each with the case that must catch it
    ("rme_decoder_lane.v", "colors_left <= enables | clears;", "colors_left <= enables;",
     "cleared colors never opened", "clear_order"),
    ("rme_decoder_output.v", "wire [15:0] pixels = issued_clear ? 16'd0 : tile_rd_data;",
     "wire [15:0] pixels = tile_rd_data;", "clear groups carry the stale tile line", "clear_order"),
    ("rme_decoder_output.v", "masked[s] <= line_masked;", "masked[s] <= line_masked && !line_clear;",
     "clears sent without the placement's mask", "clear_order"),
    ("rme_decoder_token.v", "line_open   <= 1'b1;\n                    line_groups <= last_wait ? last_groups : 6'd32;",
     "line_open   <= 1'b1;\n                    line_groups <= 6'd32;",
     "a narrow last column cleared 256 pixels wide", "clear_order"),
    ("rme_decoder_output.v", "|| (holds_clear != 3'd0);", ";",
     "band end word taken with clear slots open", "clear_band_last"),
    ("rme_decoder_output.v", "assign bank_busy    = {|holds_bank1, |holds_bank0};",
     "assign bank_busy    = {|(holds_bank1 & ~holds_clear), |(holds_bank0 & ~holds_clear)};",
     "mask bank reused under open clear slots", "clear_bank_reuse"),
    ("rme_decoder_output.v", "wire       head_quiet = (hold[out_slot] || dropped[out_slot]) && !head_bad;",
     "wire       head_quiet = ((hold[out_slot] && !clear[out_slot]) || dropped[out_slot]) && !head_bad;",
     "clears of a placement held for its mask sent", "clear_held"),
    ("rme_decoder_token.v", "if (!have_token)\n                detect = 4'd5;",
     "if (!have_token)\n                detect = 4'd0;", "an exhausted color block is not reported", "empty_block"),
    ("rme_decoder_output.v", "< 4'd4;", "< 4'd2;", "output queue credit halves the clear rate", "clear_cost"),
    ("rme_decoder_output.v", "< 4'd4;", "< 4'd2;", "the same behind merge pipelines", "clear_merge_unit"),
    ("rme_decoder_output.v", "< 4'd4;", "< 4'd2;", "the same behind a fetcher in bursts", "clear_input_bursts"),
    ("rme_decoder_output.v",
     ("|| (holds_clear != 3'd0);", "wire end_now = (state[newest_slot] == SLOT_FREE) ||"),
     (";", "wire end_now = (state[newest_slot] == SLOT_FREE) || clear[newest_slot] ||"),
     "band end marker ahead of open clear slots", "clear_band_last_stalled"),
    ("rme_decoder_token.v", "end else if (slot_free[next_slot]) begin\n                    clear_open  <= 1'b1;",
     "end else if (1'b1) begin\n                    clear_open  <= 1'b1;",
     "a clear opens a slot still being checked", "clear_corrupt"),
    ("rme_decoder_lane.v", ".color_clear   (!enables[next_color]),", ".color_clear   (1'b0),",
     "a cleared color's block decoded and checked", "clear_corrupt"),
    ("rme_decoder_lane.v",
     "next_color       = colors_left[0] ? 2'd0 : colors_left[1] ? 2'd1 : colors_left[2] ? 2'd2 : 2'd3;",
     "next_color       = colors_left[3] ? 2'd3 : colors_left[2] ? 2'd2 : colors_left[1] ? 2'd1 : 2'd0;",
     "colors taken from 3 down to 0", "clear_order"),
]


def run(index):
    name, text, replacement, description = MUTANTS[index][:4]
    case = MUTANTS[index][4] if len(MUTANTS[index]) > 4 else None
    folder = os.path.join(BUILD, str(index))
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(RTL, os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", name)
    with open(path) as handle:
        source = handle.read()
    # a fault can change several places, given as tuples
    texts = text if isinstance(text, tuple) else (text,)
    replacements = replacement if isinstance(replacement, tuple) else (replacement,)
    for old, new in zip(texts, replacements):
        if source.count(old) != 1:
            return index, "NOT PLANTED", "text found %d times" % source.count(old)
        source = source.replace(old, new)
    with open(path, "w") as handle:
        handle.write(source)

    sources = sorted(os.path.join(folder, "rtl", f) for f in os.listdir(os.path.join(folder, "rtl")))
    build = ["verilator", "--cc", "--exe", "--build", "-j", "1", "+define+RME_SRAM_SCRAMBLE_IDLE", "--top-module", "rme_decoder_lane",
             "-Mdir", os.path.join(folder, "obj"), "-CFLAGS", "-O2 -std=c++17 -I" + os.path.join(ROOT, "model", "include")]
    result = subprocess.run(build + [PROBE] + sources + [LIB, TB] + MODEL, capture_output=True, text=True)
    if result.returncode != 0:
        return index, "NOT BUILT", result.stderr.strip().splitlines()[-1:]
    command = [os.path.join(folder, "obj", "Vrme_decoder_lane")] + (["+case=" + case] if case else [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return index, "caught", "time-out"
    if case:
        failure = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        return index, "caught" if result.returncode != 0 else "MISSED", (failure or ["no output"])[-1]
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    return index, "caught" if result.returncode != 0 else "MISSED", last


def main():
    os.makedirs(BUILD, exist_ok=True)
    missed = 0
    chosen = [int(arg) for arg in sys.argv[1:]] or list(range(len(MUTANTS)))
    with ThreadPoolExecutor(max_workers=3) as pool:
        for index, verdict, detail in pool.map(run, chosen):
            case = MUTANTS[index][4] if len(MUTANTS[index]) > 4 else "every case"
            print("mutant %d %-11s %-50s %-17s %s" % (index, verdict, MUTANTS[index][3], case, detail), flush=True)
            missed += verdict != "caught"
    print("%d caught, %d missed" % (len(chosen) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
