#!/usr/bin/env python3
"""Plant faults in copies of the directory RTL and check that the testbench fails on each."""

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "download", "directory", "mutants")
RTL = os.path.join(ROOT, "rtl", "directory", "rme_directory.v")
LIB = os.path.join(ROOT, "fpga", "lib", "rme_sram_1r1w.v")
TB = os.path.join(ROOT, "tb", "directory", "tb_rme_directory.cpp")

# text, replacement, what the fault does
MUTANTS = [
    ("wire bypass_written = written_valid && written_object == read_object;",
     "wire bypass_written = 1'b0;", "second bypass removed (read meets a write two clocks ahead)"),
    ("wire bypass_modify  = modify_valid && new_write && modify_object == read_object;",
     "wire bypass_modify  = 1'b0;", "stated bypass removed"),
    ("assign d_req_ready = !busy;", "assign d_req_ready = 1'b1;", "download port ready during a walk"),
    ("new_ok = entry_state == STATE_RESIDENT && entry_pins != PIN_LIMIT;",
     "new_ok = entry_state == STATE_RESIDENT;", "pin count wraps at the limit"),
    ("wire       keep_mark   = modify_object == 11'd0 && modify_entry[71];",
     "wire       keep_mark   = 1'b0;", "a core reset cuts a clear walk short"),
    ("WALK_SWEEP: changed_entry = {keep_mark, 14'd0, entry_size, 13'd0, swept_state, entry_base};",
     "WALK_SWEEP: changed_entry = {keep_mark, 14'd0, entry_size, entry_pins, swept_state, entry_base};",
     "sweep keeps the pin counts"),
    ("wire walk_last = walk_clear ? walk_step == 12'd2048 : walk_step == 12'd2047;",
     "wire walk_last = walk_clear ? walk_step == 12'd2048 : walk_step == 12'd2046;",
     "sweep misses the last entry"),
    ("assign s_req_ready = !busy && !d_req_valid;",
     "assign s_req_ready = !busy;", "admission port ready beside a download request"),
]


def run(index):
    text, replacement, description = MUTANTS[index]
    folder = os.path.join(BUILD, str(index))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(RTL) as handle:
        source = handle.read()
    if source.count(text) != 1:
        return index, "NOT PLANTED", "text found %d times" % source.count(text)
    path = os.path.join(folder, "rme_directory.v")
    with open(path, "w") as handle:
        handle.write(source.replace(text, replacement))
    build = ["verilator", "--cc", "--exe", "--build", "-j", "1", "+define+RME_SRAM_SCRAMBLE_IDLE", "--top-module", "rme_directory",
             "-Mdir", os.path.join(folder, "obj"), "-CFLAGS", "-O2 -std=c++17", path, LIB, TB]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        return index, "NOT BUILT", result.stderr.strip().splitlines()[-1:]
    try:
        result = subprocess.run([os.path.join(folder, "obj", "Vrme_directory")], capture_output=True, text=True,
                                timeout=300)
    except subprocess.TimeoutExpired:
        return index, "caught", "time-out"
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    return index, "caught" if result.returncode != 0 else "MISSED", lines[-1] if lines else "no status line"


def main():
    print("planting %d faults in rme_directory" % len(MUTANTS))
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(run, range(len(MUTANTS))))
    missed = 0
    for index, verdict, detail in results:
        print("  %-11s %s: %s" % (verdict, MUTANTS[index][2], detail))
        missed += verdict != "caught"
    print("%d of %d faults caught" % (len(MUTANTS) - missed, len(MUTANTS)))
    print("PASS directory mutants" if missed == 0 else "FAIL directory mutants: %d not caught" % missed)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
