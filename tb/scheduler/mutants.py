#!/usr/bin/env python3
# Scheduler testbench against mutated scheduler RTL
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
SOURCES = ["rme_scheduler_crc32.v", "rme_scheduler_port_mux.v", "rme_scheduler_admission.v",
           "rme_scheduler_walker.v", "rme_scheduler_fetcher.v", "rme_scheduler_spoil.v", "rme_scheduler_finish.v",
           "rme_scheduler.v"]
FETCHER = "rme_scheduler_fetcher.v"
WALKER = "rme_scheduler_walker.v"
ADMISSION = "rme_scheduler_admission.v"

WAIT = "!(t_kind == TAG_HEADER && (desc_busy_r != 8'd0 || cost_walk))"

# name, file, text, replacement, cases that must fail
MUTANTS = [
    ("header_after_descriptors", FETCHER, WAIT, "!(t_kind == TAG_HEADER && cost_walk)",
     ["header_wait", "header_wait_held"]),
    ("header_after_cost_walk", FETCHER, WAIT, "!(t_kind == TAG_HEADER && desc_busy_r != 8'd0)",
     ["header_wait", "header_wait_held"]),
    # knockout groups
    ("clear_set_with_enables", WALKER, "rec_group_set & ~rec_word0[21:18];", "rec_group_set;",
     ["spot_descriptor"]),
    ("group_3_as_group_2", WALKER, "(rec_group == 2'd3) ? groups[11:8] : 4'd0;", "(rec_group == 2'd3) ? groups[7:4] : 4'd0;",
     ["spot_descriptor"]),
    ("clear_set_not_sent", FETCHER, "visit_word = {6'd0, ctx_entry[187:184],", "visit_word = {6'd0, 4'd0,",
     ["spot_descriptor"]),
    ("clear_set_lost_in_next_band", FETCHER, "assign list_wr_data = {ctx_entry[187:184],",
     "assign list_wr_data = {4'd0,", ["spot_descriptor", "spot_budget"]),
    ("cost_without_clears", FETCHER, "cost_colors  = e_attr[4:1] | e_clear;", "cost_colors  = e_attr[4:1];",
     ["spot_budget"]),
    ("zero_color_set_admitted", ADMISSION, "(rec_word0[16] || rec_group_set == 4'd0)", "rec_word0[16]",
     ["spot_refusals"]),
    ("overprint_group_admitted", ADMISSION, "(rec_word0[16] || rec_group_set == 4'd0)", "(rec_group_set == 4'd0)",
     ["spot_refusals"]),
    ("word6_low_bits_unchecked", ADMISSION, "if (rd_data[31:16] != 16'd0 || rd_data[3:0] != 4'd0)",
     "if (rd_data[31:16] != 16'd0)", ["spot_refusals"]),
    ("record_bit_24_unchecked", ADMISSION, "32'hFF00F800", "32'hFE00F800", ["spot_refusals"]),
]


def say(text):
    print(text, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scheduler_mutants"))
    parser.add_argument("names", nargs="*", help="mutants to run, all by default")
    args = parser.parse_args()

    missed = 0
    chosen = [m for m in MUTANTS if not args.names or m[0] in args.names]
    for name, source, text, replacement, cases in chosen:
        # apply the mutant to a copy in the build folder
        with open(os.path.join(ROOT, "rtl", "scheduler", source)) as f:
            original = f.read()
        if original.count(text) != 1:
            say("FAIL mutant %s: its text is found %d times in %s" % (name, original.count(text), source))
            missed += 1
            continue
        folder = os.path.join(args.build, name)
        os.makedirs(folder, exist_ok=True)
        mutated = os.path.join(folder, source)
        with open(mutated, "w") as f:
            f.write(original.replace(text, replacement))

        # build the testbench against it
        rtl = [mutated if n == source else os.path.join(ROOT, "rtl", "scheduler", n) for n in SOURCES]
        say("mutant %s: building" % name)
        build = subprocess.run(["make", "-C", HERE, "BUILD=" + folder, "RTL=" + " ".join(rtl),
                                os.path.join(folder, "obj", "Vrme_scheduler")],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if build.returncode != 0:
            say(build.stdout[-3000:])
            say("FAIL mutant %s: the testbench did not build" % name)
            missed += 1
            continue

        # every listed case must fail on it
        for case in cases:
            run = subprocess.run([os.path.join(folder, "obj", "Vrme_scheduler"), "+case=" + case],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
            lines = [line for line in run.stdout.splitlines() if line.startswith("case %s:" % case)]
            result = lines[-1] if lines else "no result line"
            if run.returncode != 0 and "FAIL" in result:
                say("caught mutant %s with %s: %s" % (name, case, result))
            else:
                say("FAIL mutant %s not caught by %s: %s" % (name, case, result))
                missed += 1

    if missed:
        say("FAIL mutants: %d misses" % missed)
        return 1
    say("PASS mutants: %d mutants caught" % len(chosen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
