#!/usr/bin/env python3
# Scheduler testbench against mutated fetchers
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
FETCHER = os.path.join(ROOT, "rtl", "scheduler", "rme_scheduler_fetcher.v")
OTHERS = ["rme_scheduler_crc32.v", "rme_scheduler_port_mux.v", "rme_scheduler_admission.v",
          "rme_scheduler_walker.v", "rme_scheduler_spoil.v", "rme_scheduler_finish.v", "rme_scheduler.v"]

WAIT = "!(t_kind == TAG_HEADER && (desc_busy_r != 8'd0 || cost_walk))"

# name, text in the fetcher, replacement, cases that must fail
MUTANTS = [
    ("header_after_descriptors", WAIT, "!(t_kind == TAG_HEADER && cost_walk)",
     ["header_wait", "header_wait_held"]),
    ("header_after_cost_walk", WAIT, "!(t_kind == TAG_HEADER && desc_busy_r != 8'd0)",
     ["header_wait", "header_wait_held"]),
]


def say(text):
    print(text, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scheduler_mutants"))
    args = parser.parse_args()

    with open(FETCHER) as f:
        original = f.read()

    missed = 0
    for name, text, replacement, cases in MUTANTS:
        # apply the mutant to a copy in the build folder
        if original.count(text) != 1:
            say("FAIL mutant %s: its text is found %d times in the fetcher" % (name, original.count(text)))
            missed += 1
            continue
        folder = os.path.join(args.build, name)
        os.makedirs(folder, exist_ok=True)
        mutated = os.path.join(folder, "rme_scheduler_fetcher.v")
        with open(mutated, "w") as f:
            f.write(original.replace(text, replacement))

        # build the testbench against it
        rtl = [os.path.join(ROOT, "rtl", "scheduler", n) for n in OTHERS[:4]] + [mutated] + \
              [os.path.join(ROOT, "rtl", "scheduler", n) for n in OTHERS[4:]]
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
    say("PASS mutants: %d mutants caught" % len(MUTANTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
