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
]


def run(index):
    name, text, replacement, description = MUTANTS[index]
    folder = os.path.join(BUILD, str(index))
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(RTL, os.path.join(folder, "rtl"))
    path = os.path.join(folder, "rtl", name)
    with open(path) as handle:
        source = handle.read()
    if source.count(text) != 1:
        return index, "NOT PLANTED", "text found %d times" % source.count(text)
    with open(path, "w") as handle:
        handle.write(source.replace(text, replacement))

    sources = sorted(os.path.join(folder, "rtl", f) for f in os.listdir(os.path.join(folder, "rtl")))
    build = ["verilator", "--cc", "--exe", "--build", "-j", "1", "+define+RME_SRAM_SCRAMBLE_IDLE", "--top-module", "rme_decoder_lane",
             "-Mdir", os.path.join(folder, "obj"), "-CFLAGS", "-O2 -std=c++17 -I" + os.path.join(ROOT, "model", "include")]
    result = subprocess.run(build + [PROBE] + sources + [LIB, TB] + MODEL, capture_output=True, text=True)
    if result.returncode != 0:
        return index, "NOT BUILT", result.stderr.strip().splitlines()[-1:]
    result = subprocess.run([os.path.join(folder, "obj", "Vrme_decoder_lane")], capture_output=True, text=True,
                            timeout=600)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    return index, "caught" if result.returncode != 0 else "MISSED", last


def main():
    os.makedirs(BUILD, exist_ok=True)
    missed = 0
    with ThreadPoolExecutor(max_workers=2) as pool:
        for index, verdict, detail in pool.map(run, range(len(MUTANTS))):
            print("mutant %d %-11s %-60s %s" % (index, verdict, MUTANTS[index][3], detail), flush=True)
            missed += verdict != "caught"
    print("%d passed, %d failed" % (len(MUTANTS) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
