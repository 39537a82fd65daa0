#!/usr/bin/env python3
"""Planted faults in copies of the spoil unit; the testbench must fail on each."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SOURCE = os.path.join(ROOT, "rtl", "scheduler", "rme_scheduler_spoil.v")


def replace(text, old, new):
    if old not in text:
        raise ValueError("pattern not found: " + old)
    return text.replace(old, new, 1)


def delayed(text, stages):
    """Rename the unit and wrap it so that the spoil leaves later."""
    header, body = text.split(");", 1)
    ports = re.findall(r"^\s*(input|output)\s+(?:wire|reg)\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    core = replace(text, "module rme_scheduler_spoil (", "module rme_scheduler_spoil_core (")
    lines = ["module rme_scheduler_spoil ("]
    lines.append(",\n".join("    %s wire %s %s" % (kind, width or "", name) for kind, width, name in ports))
    lines.append(");")
    delayed_names = ("spoil_valid", "spoil_band", "spoil_reason")
    for kind, width, name in ports:
        if name in delayed_names:
            lines.append("    wire %s early_%s;" % (width or "", name))
            lines.append("    reg  %s stage_%s [0:%d];" % (width or "", name, stages - 1))
            lines.append("    assign %s = stage_%s[%d];" % (name, name, stages - 1))
    connections = ",\n".join("        .%s(%s%s)" % (name, "early_" if name in delayed_names else "", name)
                             for _, _, name in ports)
    lines.append("    rme_scheduler_spoil_core core (\n%s\n    );" % connections)
    lines.append("    integer stage;")
    lines.append("    always @(posedge clk) begin")
    for name in delayed_names:
        lines.append("        stage_%s[0] <= rst ? 0 : early_%s;" % (name, name))
        lines.append("        for (stage = 1; stage < %d; stage = stage + 1)" % stages)
        lines.append("            stage_%s[stage] <= rst ? 0 : stage_%s[stage - 1];" % (name, name))
    lines.append("    end")
    lines.append("endmodule")
    return core.replace("`default_nettype wire", "") + "\n".join(lines) + "\n`default_nettype wire\n"


MUTANTS = [
    ("spoil leaves 11 clocks later", lambda t: delayed(t, 11)),
    ("lane 7's reports dropped", lambda t: replace(t, "pend_valid[s] <= lane_in_r[s];",
                                                  "pend_valid[s] <= lane_in_r[s] && s != 7;")),
    ("HyperRAM error not applied", lambda t: replace(t, "lost_pending <= 1'b1;", "lost_pending <= 1'b0;")),
    ("highest band wins", lambda t: replace(t, "cand_band < from_band[cand_slot]",
                                           "cand_band > from_band[cand_slot]")),
    ("fetcher's status report dropped", lambda t: replace(t, "report_valid        <= 1'b1;",
                                                         "report_valid        <= 1'b0;")),
    ("lane report names lane 0", lambda t: replace(t, "lane_report_lane   <= first_lane;",
                                                  "lane_report_lane   <= 3'd0;")),
    ("mask report spoils as a tile", lambda t: replace(t, "pend_mask[pick_lane] ? REASON_MASK : REASON_TILE",
                                                      "REASON_TILE")),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "spoil", "mutants"))
    parser.add_argument("--known-miss", default="")
    args = parser.parse_args()

    with open(SOURCE) as handle:
        original = handle.read()

    caught = 0
    for index, (name, change) in enumerate(MUTANTS, 1):
        work = os.path.join(args.build, str(index))
        os.makedirs(work, exist_ok=True)
        try:
            text = change(original)
        except ValueError as error:
            print("mutant %d (%s): %s, FAIL" % (index, name, error))
            continue
        rtl = os.path.join(work, "rme_scheduler_spoil.v")
        with open(rtl, "w") as handle:
            handle.write(text)

        print("mutant %d (%s): building" % (index, name), flush=True)
        make = subprocess.run(["make", "-s", "-C", os.path.join(ROOT, "tb", "spoil"), "test", "RTL=" + rtl,
                               "BUILD=" + work, "KNOWN_MISS=" + args.known_miss],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(work, "run.log"), "w") as handle:
            handle.write(make.stdout)
        results = [line for line in make.stdout.splitlines() if re.match(r"^(PASS|FAIL) tb_spoil", line)]
        failures = [line for line in make.stdout.splitlines() if re.match(r"^scenario \w+: FAIL", line)]
        if not results:
            print("mutant %d (%s): no result line, FAIL" % (index, name))
        elif results[-1].startswith("FAIL") and make.returncode != 0:
            print("mutant %d (%s): caught: %s (%s)" % (index, name, results[-1],
                                                      ", ".join(line.split()[1][:-1] for line in failures)))
            caught += 1
        else:
            print("mutant %d (%s): NOT caught: %s" % (index, name, results[-1]))

    print("%d of %d planted faults caught" % (caught, len(MUTANTS)))
    if caught != len(MUTANTS):
        print("FAIL spoil mutants: %d not caught" % (len(MUTANTS) - caught))
        return 1
    print("PASS spoil mutants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
