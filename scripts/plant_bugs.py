#!/usr/bin/env python3
# Planted-bug draw and check
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted_bugs.csv")
FIELDS = ["id", "status", "file", "anchor", "operator", "original", "replacement",
          "check", "note"]

# Fault operators, tried in this order on a drawn line
RTL_OPERATORS = [
    ("eq_to_ne", r"==", "!="),
    ("ne_to_eq", r"!=", "=="),
    ("lt_to_ge", r" < ", " >= "),
    ("gt_to_le", r" > ", " <= "),
    ("ge_to_lt", r" >= ", " < "),
    ("land_to_lor", r"&&", "||"),
    ("lor_to_land", r"\|\|", "&&"),
    ("plus_to_minus", r" \+ ", " - "),
    ("minus_to_plus", r" - ", " + "),
    ("bitand_to_bitor", r" & ", " | "),
    ("bitor_to_bitand", r" \| ", " & "),
    ("drop_not", r"!(?!=)", ""),
    ("drop_bitnot", r"~(?!\^)", ""),
    ("const_plus_one", r"\b(\d+)'d(\d+)\b", None),
    ("true_to_false", r"1'b1\b", "1'b0"),
    ("false_to_true", r"1'b0\b", "1'b1"),
]
CONSTRAINT_OPERATORS = [
    ("freq_halved", r"FREQUENCY PORT \"(\S+)\" ([0-9.]+) MHZ", None),
    ("iotype_lvds_to_lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("iotype_33_to_25", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
]
FLOW_OPERATORS = [
    ("package_changed", r"CABGA756", "CABGA381"),
    ("speed_changed", r"--speed 8", "--speed 6"),
    ("freq_changed", r"--freq ([0-9.]+)", None),
]


def say(text):
    print(text, flush=True)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def operators_for(path):
    if path.endswith(".lpf"):
        return CONSTRAINT_OPERATORS
    if path.endswith((".tcl", ".mk", "Makefile")) or "/flow/" in path:
        return FLOW_OPERATORS
    return RTL_OPERATORS


def apply_operator(name, pattern, replacement, line):
    match = re.search(pattern, line)
    if not match:
        return None
    if replacement is not None:
        return match.group(0), re.sub(pattern, replacement, match.group(0), count=1)
    text = match.group(0)
    if name == "const_plus_one":
        width, value = match.group(1), int(match.group(2))
        return text, "%s'd%d" % (width, value + 1)
    if name == "freq_halved":
        value = float(match.group(2))
        return text, text.replace(match.group(2), "%g" % (value / 2))
    if name == "freq_changed":
        value = float(match.group(1))
        return text, "--freq %g" % (value / 2)
    return None


def is_code_line(path, line):
    stripped = line.strip()
    if not stripped:
        return False
    if path.endswith(".lpf"):
        return not stripped.startswith("#")
    return not stripped.startswith(("//", "#", "`"))


def changed_lines(path, since):
    """Line indices of path that were added or changed after commit since"""
    diff = subprocess.run(["git", "diff", "-U0", since, "--", path], cwd=ROOT, capture_output=True,
                          text=True, check=True).stdout
    lines = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.M):
        start, count = int(match.group(1)), int(match.group(2) or "1")
        lines.update(range(start - 1, start - 1 + count))
    return sorted(lines)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = []
    for pattern in args.files:
        for dirpath, _, names in os.walk(os.path.join(ROOT, pattern)):
            for name in sorted(names):
                files.append(os.path.relpath(os.path.join(dirpath, name), ROOT))
        if os.path.isfile(os.path.join(ROOT, pattern)):
            files.append(pattern)
    files = sorted(set(f for f in files if f.endswith((".v", ".lpf", ".tcl", ".mk"))
                       or f.endswith("Makefile")))
    changed = {}
    if args.since:
        changed = {f: changed_lines(f, args.since) for f in files}
        files = [f for f in files if changed[f]]
        say("drawing from the lines changed since %s: %s" % (args.since, ", ".join(
            "%s (%d)" % (f, len(changed[f])) for f in files)))
    if not files:
        sys.exit("plant_bugs: no files to draw from")
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    added = 0
    tries = 0
    while added < args.count:
        tries += 1
        if tries > 10000:
            sys.exit("plant_bugs: could not draw enough lines")
        path = rng.choice(files)
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        index = rng.choice(changed[path]) if args.since else rng.randrange(len(lines))
        line = lines[index]
        if not is_code_line(path, line) or [l.strip() for l in lines].count(line.strip()) != 1:
            continue
        candidates = []
        for name, pattern, replacement in operators_for(path):
            result = apply_operator(name, pattern, replacement, line)
            if result:
                candidates.append((name, result))
        if not candidates:
            continue
        name, (original, mutated) = rng.choice(candidates)
        if any(r["file"] == path and r["anchor"] == line.strip() for r in rows):
            continue
        rows.append({"id": str(next_id), "status": "active", "file": path,
                     "anchor": line.strip(), "operator": name, "original": original,
                     "replacement": mutated, "check": args.check,
                     "note": "drawn with seed %d%s" % (args.seed, " from the lines changed since %s"
                                                       % args.since if args.since else "")})
        say("drew %d: %s: %s (%s)" % (next_id, path, line.strip(), name))
        next_id += 1
        added += 1
    write_table(rows)


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    lines = open(path).read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError("anchor of bug %s found %d times in %s; follow the line "
                           "and update the row" % (row["id"], len(hits), row["file"]))
    line = lines[hits[0]]
    if row["original"] not in line:
        raise RuntimeError("bug %s: '%s' not in its line" % (row["id"], row["original"]))
    lines[hits[0]] = line.replace(row["original"], row["replacement"], 1)
    open(path, "w").write("\n".join(lines))


def check(args):
    rows = [r for r in read_table() if r["status"] in ("active", "equivalent")]
    if len([r for r in rows if r["status"] == "active"]) < 3:
        sys.exit("plant_bugs: fewer than three planted bugs in the table")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True,
                             text=True, check=True).stdout.split()
    def copy_tree(tree):
        shutil.rmtree(tree, ignore_errors=True)
        for name in tracked:
            source = os.path.join(ROOT, name)
            if not os.path.isfile(source):
                continue
            target = os.path.join(tree, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)

    # Each check must pass on a clean copy, or a failure would prove nothing
    # Every run has a tree of its own, so the runs go side by side.
    control = os.path.join(args.work, "control")
    copy_tree(control)
    commands = sorted({r["check"] for r in rows if not args.only or r["id"] in args.only})

    def control_run(command):
        log = os.path.join(args.work, "control_%d.log" % abs(hash(command)))
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=control, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        return command, log, result.returncode

    broken = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for command in commands:
            say("control run on a clean copy: %s" % command)
        for command, log, status in pool.map(control_run, commands):
            if status != 0:
                broken.append("'%s' fails on a clean copy (log %s)" % (command, log))
    if broken:
        sys.exit("FAIL plant_bugs: " + "; ".join(broken))

    def bug_run(row):
        tree = os.path.join(args.work, "bug%s" % row["id"])
        copy_tree(tree)
        try:
            plant(row, tree)
        except RuntimeError as error:
            return row, None, str(error)
        log = os.path.join(args.work, "bug%s.log" % row["id"])
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=tree,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        return row, result.returncode, log

    failures = 0
    chosen = [row for row in rows if not args.only or row["id"] in args.only]
    for row in chosen:
        say("planting bug %s in %s (%s), check: %s"
            % (row["id"], row["file"], row["operator"], row["check"]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, status, detail in pool.map(bug_run, chosen):
            if status is None:
                say("FAIL planted bug %s: %s" % (row["id"], detail))
                failures += 1
            elif status == 0:
                if row["status"] == "equivalent":
                    say("bug %s not caught, listed as equivalent" % row["id"])
                    continue
                say("FAIL planted bug %s was not caught (log %s)" % (row["id"], detail))
                failures += 1
            else:
                say("caught planted bug %s (exit %d)" % (row["id"], status))
    if failures:
        sys.exit("plant_bugs: %d planted bug(s) not caught or not planted" % failures)
    say("PASS planted bugs")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--since", help="draw only from lines added or changed after this commit")
    drawing.add_argument("files", nargs="+")
    checking = sub.add_parser("check")
    checking.add_argument("--work", required=True)
    checking.add_argument("--timeout", type=int, default=900)
    checking.add_argument("--only", nargs="*")
    checking.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        os.makedirs(args.work, exist_ok=True)
        check(args)


if __name__ == "__main__":
    main()
