#!/usr/bin/env python3
# Planted faults in copies of the host package
import argparse
import ast
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TESTS = os.path.dirname(os.path.abspath(__file__))
HOST = os.path.dirname(TESTS)
PACKAGE = os.path.join(HOST, "rme_host")
TABLE = os.path.join(TESTS, "mutants.csv")
FIELDS = ["id", "status", "file", "anchor", "operator", "original", "replacement", "note"]
RUN_LIMIT = 300

# Fault operators, tried in this order on a drawn line
OPERATORS = [
    ("eq_to_ne", r" == ", " != "),
    ("ne_to_eq", r" != ", " == "),
    ("lt_to_le", r" < ", " <= "),
    ("le_to_lt", r" <= ", " < "),
    ("gt_to_ge", r" > ", " >= "),
    ("ge_to_gt", r" >= ", " > "),
    ("plus_to_minus", r" \+ ", " - "),
    ("minus_to_plus", r" - ", " + "),
    ("and_to_or", r" and ", " or "),
    ("or_to_and", r" or ", " and "),
    ("drop_not", r"\bnot ", ""),
    ("xor_to_or", r" \^ ", " | "),
    ("shift_left_to_right", r" << ", " >> "),
    ("const_plus_one", r"(?<![\w.])(\d+)(?![\w.])", None),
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
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def scope_lines(path, scope):
    # Lines of code inside the named class or function, or the whole module
    with open(path) as handle:
        text = handle.read()
    lines = text.splitlines()
    first, last = 1, len(lines)
    if scope:
        for node in ast.walk(ast.parse(text)):
            if isinstance(node, (ast.ClassDef, ast.FunctionDef)) and node.name == scope:
                first, last = node.lineno, node.end_lineno
                break
        else:
            raise SystemExit(f"FAIL mutants: no {scope} in {path}")
    chosen = []
    for number in range(first, last + 1):
        line = lines[number - 1]
        stripped = line.strip()
        if not stripped or stripped.startswith(("#", "def ", "class ", "raise ", "self._note", "import ", "from ")):
            continue
        if '"' in stripped or "'" in stripped:
            continue
        chosen.append(line)
    return chosen


def mutate(line, operator):
    for name, pattern, replacement in OPERATORS:
        if name != operator:
            continue
        match = re.search(pattern, line)
        if not match:
            return None
        if replacement is None:
            replacement = str(int(match.group(1)) + 1)
        return match.group(0), replacement
    raise SystemExit(f"FAIL mutants: unknown operator {operator}")


def draw(arguments):
    rows = read_table()
    path = os.path.join(PACKAGE, arguments.file)
    lines = scope_lines(path, arguments.scope)
    generator = random.Random(arguments.seed)
    taken = {(row["file"], row["anchor"]) for row in rows}
    for _ in range(1000):
        line = generator.choice(lines)
        if (arguments.file, line.strip()) in taken:
            continue
        for name, _, _ in OPERATORS:
            change = mutate(line, name)
            if change:
                rows.append(dict(id=str(len(rows) + 1), status="active", file=arguments.file,
                                 anchor=line.strip(), operator=name, original=change[0],
                                 replacement=change[1],
                                 note=f"drawn with seed {arguments.seed} from {arguments.scope or 'the module'}"))
                write_table(rows)
                say(f"mutants: drew row {len(rows)}: {arguments.file}: {line.strip()} ({name})")
                return 0
    raise SystemExit("FAIL mutants: no line with an operator drawn")


def plant(copy, row):
    path = os.path.join(copy, "rme_host", row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(found) != 1:
        return f"its line occurs {len(found)} times in {row['file']}"
    line = lines[found[0]]
    if row["original"] not in line:
        return f"'{row['original']}' is not in its line"
    lines[found[0]] = line.replace(row["original"], row["replacement"], 1)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_tests(copy):
    environment = dict(os.environ, PYTHONPATH=os.pathsep.join([copy, TESTS]), PYTHONDONTWRITEBYTECODE="1")
    probe = subprocess.run([sys.executable, "-c", "import rme_host; print(rme_host.__file__)"],
                           env=environment, capture_output=True, text=True, cwd=copy)
    if not probe.stdout.strip().startswith(os.path.join(copy, "rme_host")):
        return "wrong package", probe.stdout + probe.stderr
    try:
        result = subprocess.run([sys.executable, "-m", "unittest", "discover", "-s", TESTS, "-p", "test_*.py"],
                                env=environment, capture_output=True, text=True, cwd=copy, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        return "time-out", ""
    summary = [line for line in result.stderr.splitlines() if line.startswith(("Ran ", "OK", "FAILED"))]
    return ("passed" if result.returncode == 0 else "failed"), " ".join(summary)


def check(arguments):
    rows = [row for row in read_table() if row["status"] == "active"]
    if not rows:
        say("FAIL mutants: the table has no active row")
        return 1
    failures = 0
    with tempfile.TemporaryDirectory(prefix="rme-host-mutants-") as work:
        clean = os.path.join(work, "clean")
        shutil.copytree(PACKAGE, os.path.join(clean, "rme_host"))
        outcome, summary = run_tests(clean)
        say(f"mutants: unchanged package: tests {outcome} ({summary})")
        if outcome != "passed":
            say("FAIL mutants: the tests do not pass on the unchanged package")
            return 1

        for row in rows:
            copy = os.path.join(work, f"mutant_{row['id']}")
            shutil.copytree(PACKAGE, os.path.join(copy, "rme_host"))
            problem = plant(copy, row)
            label = f"row {row['id']} {row['file']} {row['operator']}"
            if problem:
                say(f"FAIL mutants: {label} cannot be planted, {problem}")
                failures += 1
                continue
            outcome, summary = run_tests(copy)
            if outcome == "failed":
                say(f"mutants: {label} caught ({summary})")
            else:
                say(f"FAIL mutants: {label} not caught, tests {outcome} ({summary})")
                failures += 1
    if failures:
        say(f"FAIL mutants: {failures} of {len(rows)} planted faults not caught")
        return 1
    say(f"PASS mutants: every one of {len(rows)} planted faults caught by the unit tests")
    return 0


def main():
    parser = argparse.ArgumentParser(description="plant faults in copies of rme_host and run the unit tests")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="draw one more row into the table")
    drawing.add_argument("--file", required=True, help="module under rme_host, e.g. codec.py")
    drawing.add_argument("--scope", default="", help="class or function to draw from")
    drawing.add_argument("--seed", type=int, required=True)
    commands.add_parser("check", help="plant every active row and run the unit tests")
    arguments = parser.parse_args()
    return draw(arguments) if arguments.command == "draw" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
