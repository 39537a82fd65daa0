#!/usr/bin/env python3
"""Page-side mutants of the top-level testbench.

The write step copies the line sequencer and the trace capture with every mutant
behind a +mutant=<n> plusarg, so that one simulator holds them all. Each edit must
match its source text exactly once. The run step runs each mutant's scenario and
fails unless the run fails with the expected error.
"""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

SELECT = """    integer mutant = 0;
    initial
        if ($value$plusargs("mutant=%d", mutant))
            $display("mutant %0d in %m", mutant);
"""

# Source file, anchor text, replacement
EDITS = [
    # 1: the trace ring stores probe bit 5 inverted
    ("fpga/trace/rme_trace_capture.v",
     "    // Register the probes and compare them\n",
     SELECT + "\n    // Register the probes and compare them\n"),
    ("fpga/trace/rme_trace_capture.v",
     "        sample    <= probe_reg;\n",
     "        sample    <= probe_reg ^ ((mutant == 1) ? 36'h20 : 36'h0);\n"),

    ("rtl/bandstore/rme_line_sequencer.v",
     "    localparam [15:0] NO_SPOIL = 16'hFFFF;\n",
     SELECT + "\n    localparam [15:0] NO_SPOIL = 16'hFFFF;\n"),

    # 2: a top-of-form during the page starts it again from line 0
    ("rtl/bandstore/rme_line_sequencer.v",
     "            // Start a page at top-of-form\n",
     "            if (mutant == 2 && top_of_form_edge && trigger_page_valid)\n"
     "                trigger_line <= 16'd0;\n\n"
     "            // Start a page at top-of-form\n"),

    # 3: a top-of-form with no admitted page is kept and starts the next page at once
    # 6: a top-of-form in the clock of a trigger is ignored even with no page active
    ("rtl/bandstore/rme_line_sequencer.v",
     "    wire        page_start  = top_of_form_edge && !trigger_page_valid && start_found;\n",
     "    reg         mutant_form = 1'b0;\n"
     "    wire        page_start  = (top_of_form_edge || (mutant == 3 && mutant_form)) && !trigger_page_valid &&\n"
     "                              start_found && !(mutant == 6 && trigger_edge);\n"
     "    always @(posedge clk)\n"
     "        if (mutant == 3 && top_of_form_edge && !start_found)\n"
     "            mutant_form <= 1'b1;\n"
     "        else if (page_start)\n"
     "            mutant_form <= 1'b0;\n"),

    # 7: a trigger in the clock of a top-of-form is ignored during the page
    ("rtl/bandstore/rme_line_sequencer.v",
     "    wire        trigger_take  = trigger_edge && trigger_page_valid;\n",
     "    wire        trigger_take  = trigger_edge && trigger_page_valid && !(mutant == 7 && top_of_form_edge);\n"),

    # 4: TRIGGERS counts only the triggers that a page takes
    ("rtl/bandstore/rme_line_sequencer.v",
     "            if (trigger_edge)\n                status_trigger_count",
     "            if (trigger_edge && (mutant != 4 || trigger_page_valid))\n                status_trigger_count"),

    # 5: an early first trigger does not spoil the page
    ("rtl/bandstore/rme_line_sequencer.v",
     "            if (trigger_take && trigger_line == 16'd0 && queue_handed[trigger_slot] == 13'd0) begin\n",
     "            if (trigger_take && trigger_line == 16'd0 && queue_handed[trigger_slot] == 13'd0 && mutant != 5) begin\n"),

    # 9: the top-of-form starts line 0 at once, as if it were the page's first trigger
    ("rtl/bandstore/rme_line_sequencer.v",
     "                trigger_line              <= 16'd0;\n",
     "                trigger_line              <= (mutant == 9) ? 16'd1 : 16'd0;\n"),
    ("rtl/bandstore/rme_line_sequencer.v",
     "            // Queue a trigger's line\n",
     "            if (mutant == 9 && page_start && job_count == 3'd0 && !job_push) begin\n"
     "                job_valid[0]  <= 1'b1;\n"
     "                job_slot[0]   <= start_slot;\n"
     "                job_line[0]   <= 16'd0;\n"
     "                job_last[0]   <= 1'b0;\n"
     "                job_time[0]   <= 16'd1;\n"
     "            end\n\n"
     "            // Queue a trigger's line\n"),

    # 10: the sequencer takes a band one clock sooner after the hand-over
    ("rtl/bandstore/rme_line_sequencer.v",
     "            handed_all   <= handed_delay[2*SPOIL_SETTLE-1 -: 2];\n",
     "            handed_all   <= (mutant == 10) ? handed_delay[2*SPOIL_SETTLE-3 -: 2] :\n"
     "                                           handed_delay[2*SPOIL_SETTLE-1 -: 2];\n"),

    # 8: a dropped trigger keeps its line for the next trigger
    ("rtl/bandstore/rme_line_sequencer.v",
     "            // Assign a trigger to the next line\n            if (trigger_take) begin\n",
     "            // Assign a trigger to the next line\n"
     "            if (trigger_take && !(mutant == 8 && job_count - {2'd0, retire} == 3'd4)) begin\n"),
]


# Name, scenario, case, mutant, extra plusargs, expected error
RUNS = [
    ("trace_bit", "trace_capture", "short", 1, [], r"trace on a line sent: sample \d+ is"),
    ("form_restart", "form_rules", "short", 2, [], r"frame page \d+ line 0, expected page \d+ line [1-9]"),
    ("form_kept", "form_rules", "short", 3, [], r"extra line frame"),
    ("triggers_count", "form_rules", "short", 4, [], r"TRIGGERS rose by 0 with no page"),
    ("early_kept", "early_trigger", "masked256_worst", 5, ["+form_lead_lines=8"], r"LAST_PAGE .*expected spoiled with reason 8"),
    ("form_with_trigger", "trigger_rules", "short", 6, [], r"time-out printing page"),
    ("trigger_with_form", "trigger_rules", "short", 7, [], r"page \d+ line 2 left .* above the line period"),
    ("form_starts_line", "trigger_rules", "short", 9, [], r"page \d+ line 0 sent before its trigger"),
    ("drop_keeps_line", "trigger_drop", "short", 8, [], r"line \d+\.12 sent, its trigger must be dropped"),
    ("glitch_seen", "trigger_rules", "short", 0, ["+glitch_ns=60"], r"TRIGGERS rose by 2 across the short pulse"),
    ("settle_short", "clean", "short", 10, [], r"band handed over 21 core cycles after its last end marker"),
]


def run_one(args, run):
    name, scenario, case, mutant, extra, expected = run
    log = pathlib.Path(args.logs) / f"mutant_{name}.log"
    command = [args.sim, f"+scenario={scenario}", f"+case={args.cases}/{case}", f"+seed={args.seed}",
               f"+verilator+seed+{args.seed}", f"+mutant={mutant}"] + extra
    with open(log, "w") as output:
        try:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return name, False, f"wall-clock time-out, see {log}"
    text = log.read_text(errors="replace")
    result = re.search(rf"^(PASS|FAIL) tb_top {scenario}.*$", text, re.M)
    error = re.search(rf"^  error: .*{expected}.*$", text, re.M)
    if result and result.group(1) == "FAIL" and error:
        return name, True, f"{result.group(0)}; {error.group(0).strip()}"
    return name, False, f"{result.group(0) if result else 'no result line'}; expected error not seen, see {log}"


def run(args):
    pathlib.Path(args.logs).mkdir(parents=True, exist_ok=True)
    runs = [item for item in RUNS if not args.only or item[0] in args.only]
    if not runs:
        print(f"FAIL page_mutants: no mutant named {' '.join(args.only)}")
        return 1
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args, item) for item in runs]
        for item in runs:
            print(f"page_mutants: {item[0]}: mutant {item[3]} on {item[1]}", flush=True)
        for future in futures:
            name, caught, text = future.result()
            print(f"page_mutants: {name} {'caught' if caught else 'NOT caught'}: {text}", flush=True)
            missed += not caught
    if missed:
        print(f"FAIL page_mutants: {missed} of {len(runs)} not caught")
        return 1
    print(f"PASS page_mutants: {len(runs)} of {len(runs)} caught")
    return 0


def write(args):
    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Apply the edits file by file
    texts = {}
    for path, anchor, replacement in EDITS:
        text = texts.setdefault(path, (root / path).read_text())
        count = text.count(anchor)
        if count != 1:
            print(f"page_mutants: {path}: anchor found {count} times, expected once:\n{anchor}", file=sys.stderr)
            return 1
        texts[path] = text.replace(anchor, replacement)
    for path, text in texts.items():
        # Leave an unchanged copy alone, so that the simulator is not built again
        target = out / pathlib.Path(path).name
        if target.exists() and target.read_text() == text:
            continue
        target.write_text(text)
        print(f"page_mutants: wrote {target}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("write")
    step.add_argument("--root", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("run")
    step.add_argument("--sim", required=True)
    step.add_argument("--cases", required=True)
    step.add_argument("--logs", required=True)
    step.add_argument("--seed", default="1")
    step.add_argument("--jobs", type=int, default=3)
    step.add_argument("--timeout", type=int, default=900)
    step.add_argument("--only", nargs="*", default=[])
    args = parser.parse_args()
    return write(args) if args.step == "write" else run(args)


if __name__ == "__main__":
    sys.exit(main())
