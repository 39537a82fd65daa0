#!/usr/bin/env python3
"""Line coverage of the RTL from the testbenches' Verilator coverage files."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

THRESHOLD = 90.0
SOURCE_SUFFIXES = (".v", ".sv", ".vh", ".svh")

# Device primitives that only the whole-design synthesis resolves
PRIMITIVES = (
    "BB", "IB", "OB", "OBZ", "ILVDS", "OLVDS", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB",
    "ECLKBRIDGECS", "CLKDIVF", "DELAYF", "DELAYG", "DQSBUFM", "IDDRX1F", "IDDRX2F",
    "ODDRX1F", "ODDRX2F", "IDDR71B", "ODDR71B", "TSHX2DQA", "TSHX2DQSA", "ODDRX2DQA",
    "ODDRX2DQSB", "IDDRX2DQA", "USRMCLK", "GSR", "SGSR", "OSCG",
)
PRIMITIVE_PATTERN = re.compile(r"^\s*(%s)\s*(#|[A-Za-z_])" % "|".join(PRIMITIVES), re.M)
PROCEDURAL_PATTERN = re.compile(r"\b(always|always_ff|always_comb|initial|function|task)\b")
INSTANCE_PATTERN = re.compile(r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.", re.S)
MODULE_PATTERN = re.compile(r"^\s*module\s+(\w+)", re.M)
DATA_LINE = re.compile(r"^C '([^']*)' (\d+)$")


class Failure(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_data_file(path):
    """Return the points of one .dat file as (file, page) pairs, failing on any odd line."""
    points = []
    with open(path, encoding="utf-8", errors="strict") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != "# SystemC::Coverage-3":
        raise Failure(f"{path}: no SystemC::Coverage-3 header")
    for number, line in enumerate(lines[1:], start=2):
        match = DATA_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: cannot parse: {line[:80]!r}")
        fields = {}
        for item in match.group(1).split("\x01")[1:]:
            key, separator, value = item.partition("\x02")
            if not separator:
                raise Failure(f"{path}:{number}: key without value: {item[:40]!r}")
            fields[key] = value
        for key in ("f", "l", "page", "h"):
            if key not in fields:
                raise Failure(f"{path}:{number}: point without '{key}'")
        if not fields["page"].startswith(("v_line/", "v_branch/")):
            raise Failure(f"{path}:{number}: not a line coverage point: {fields['page']}")
        points.append((fields["f"], fields["h"]))
    if not points:
        raise Failure(f"{path}: no coverage points")
    return points


def read_info(path):
    """Return {file: {line: count}} from an lcov file written by verilator_coverage."""
    files = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("TN:"):
                continue
            if line.startswith("SF:"):
                if current is not None:
                    raise Failure(f"{path}:{number}: SF inside a record")
                current = files.setdefault(line[3:], {})
                continue
            if line == "end_of_record":
                if current is None:
                    raise Failure(f"{path}:{number}: end_of_record outside a record")
                current = None
                continue
            if current is None:
                raise Failure(f"{path}:{number}: line outside a record: {line[:80]!r}")
            match = re.match(r"^DA:(\d+),(\d+)$", line)
            if match:
                lineno, count = int(match.group(1)), int(match.group(2))
                current[lineno] = current.get(lineno, 0) + count
                continue
            if re.match(r"^(BRDA:\d+,\d+,\d+,(\d+|-)|BRF:\d+|BRH:\d+|LF:\d+|LH:\d+)$", line):
                continue
            raise Failure(f"{path}:{number}: cannot parse: {line[:80]!r}")
    if current is not None:
        raise Failure(f"{path}: last record not closed")
    return files


def run_tool(arguments):
    tool = shutil.which(arguments[0])
    if tool is None:
        raise Failure(f"{arguments[0]} not found")
    result = subprocess.run([tool] + arguments[1:], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{' '.join(arguments[:3])} ... exited with {result.returncode}: "
                      f"{(result.stderr or result.stdout).strip()[:300]}")
    return result.stdout


def collect_runs(data, units):
    """Return {unit: [data files]}, failing on a missing or unannounced file."""
    runs = {}
    announced = set()
    for unit in units:
        folder = os.path.join(data, unit)
        markers = sorted(glob.glob(os.path.join(folder, "*.expected")))
        if not markers:
            raise Failure(f"tb/{unit}: no run left a coverage marker in {folder}")
        files = []
        for marker in markers:
            stem = marker[: -len(".expected")]
            first = stem + ".dat"
            if not os.path.isfile(first):
                raise Failure(f"tb/{unit}: run {os.path.basename(stem)} wrote no {first}")
            parts = [first] + sorted(glob.glob(glob.escape(stem) + ".[0-9]*.dat"),
                                     key=lambda name: int(name.rsplit(".", 2)[1]))
            for index, part in enumerate(parts[1:], start=2):
                if part != f"{stem}.{index}.dat":
                    raise Failure(f"tb/{unit}: parts of {os.path.basename(stem)} not numbered "
                                  f"from 2 without a gap ({os.path.basename(part)})")
            files += parts
        announced.update(files)
        runs[unit] = files
    for path in glob.glob(os.path.join(data, "**", "*.dat"), recursive=True):
        if path not in announced:
            raise Failure(f"{path}: data file that no listed run announced")
    return runs


def classify(root, path):
    real = os.path.realpath(path)
    relative = os.path.relpath(real, root)
    if relative.startswith(".."):
        return "outside", real
    top = relative.split(os.sep)[0]
    if top in ("rtl", "fpga"):
        return "rtl", relative
    if top == "tb":
        return "tb", relative
    return "outside", relative


def line_ranges(lines):
    """Group sorted line numbers into (first, last, count) runs."""
    ranges = []
    for line in lines:
        if ranges and line - ranges[-1][1] <= 1:
            ranges[-1] = (ranges[-1][0], line, ranges[-1][2] + 1)
        else:
            ranges.append((line, line, 1))
    return ranges


def uncovered_regions(counts):
    """Runs of uncovered lines with no covered line between them."""
    regions = []
    start = None
    size = 0
    last = None
    for line in sorted(counts):
        if counts[line] == 0:
            if start is None:
                start, size = line, 0
            size += 1
            last = line
        elif start is not None:
            regions.append((start, last, size))
            start = None
    if start is not None:
        regions.append((start, last, size))
    return regions


def merge_info(files, target):
    run_tool(["verilator_coverage", "--write-info", target] + files)
    return read_info(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--data", required=True, help="folder of <unit>/<run>.dat files")
    parser.add_argument("--units", required=True, help="testbench folders under tb/ that must have data")
    parser.add_argument("--report", required=True, help="folder for the merged data and the annotated sources")
    parser.add_argument("--threshold", type=float, default=THRESHOLD)
    parser.add_argument("--regions", type=int, default=30, help="largest uncovered regions to list")
    options = parser.parse_args()
    root = os.path.realpath(options.root)
    units = options.units.split()

    # Check and read every data file
    runs = collect_runs(os.path.realpath(options.data), units)
    every_file = [path for unit in units for path in runs[unit]]
    points_by_file = defaultdict(list)
    for path in every_file:
        for source, hierarchy in read_data_file(path):
            points_by_file[source].append(hierarchy)
    print(f"coverage: {len(every_file)} data files from {len(units)} testbenches, "
          f"{sum(len(v) for v in points_by_file.values())} points")

    # Merge them and take the line counts
    os.makedirs(options.report, exist_ok=True)
    merged = os.path.join(options.report, "merged.dat")
    run_tool(["verilator_coverage", "--write", merged] + every_file)
    info = merge_info([merged], os.path.join(options.report, "merged.info"))
    if set(info) != set(points_by_file):
        missing = sorted(set(points_by_file) ^ set(info))
        raise Failure(f"merged line counts and data files name different sources: {missing[:4]}")
    annotate = os.path.join(options.report, "annotated")
    run_tool(["verilator_coverage", "--annotate", annotate, "--annotate-min", "1", merged])

    # Sort the sources
    counts = {}
    hierarchies = {}
    others = defaultdict(list)
    for source, lines in info.items():
        kind, name = classify(root, source)
        if kind == "rtl":
            if name in counts:
                raise Failure(f"{name} is named by two paths in the data")
            counts[name] = lines
            hierarchies[name] = points_by_file[source]
        else:
            others[kind].append(name)

    # Every RTL source, with the files that only the whole-design synthesis uses
    sources = sorted(os.path.relpath(os.path.join(folder, name), root)
                     for top in ("rtl", "fpga")
                     for folder, _, names in os.walk(os.path.join(root, top))
                     for name in names if name.endswith(SOURCE_SUFFIXES))
    modules = {}
    texts = {}
    for name in sources:
        with open(os.path.join(root, name), encoding="utf-8") as handle:
            texts[name] = strip_comments(handle.read())
        for module in MODULE_PATTERN.findall(texts[name]):
            modules[module] = name
    for name in counts:
        if name not in texts:
            raise Failure(f"{name} has coverage data but is not an RTL source of the repository")

    scopes = {scope for source in points_by_file.values() for hierarchy in source
              for scope in hierarchy.split(".")}
    excluded = []
    structural = []
    failures = []
    for name in sources:
        text = texts[name]
        if name.startswith("fpga/") and PRIMITIVE_PATTERN.search(text):
            primitives = sorted({match[0] for match in PRIMITIVE_PATTERN.findall(text)})
            if name in counts:
                failures.append(f"{name} instantiates device primitives but has coverage data, "
                                f"so the exclusion rule no longer holds for it")
            excluded.append((name, ", ".join(primitives)))
            continue
        if name in counts and counts[name]:
            continue
        if PROCEDURAL_PATTERN.search(text):
            failures.append(f"{name}: no coverage points, no testbench reached it")
            continue
        # A file of instances and assignments has no line points of its own; it
        # must still have been elaborated, shown by points under one of its instances
        instances = [(kind, label) for kind, label in INSTANCE_PATTERN.findall(text) if kind in modules]
        seen = [label for kind, label in instances if label in scopes]
        if not seen:
            failures.append(f"{name}: structural, and no point lies under any of its "
                            f"{len(instances)} instances")
        else:
            structural.append((name, len(instances), len(seen)))

    # Per file, per folder and in total
    table = []
    folders = defaultdict(lambda: [0, 0])
    for name in sorted(counts):
        lines = counts[name]
        if not lines:
            continue
        covered = sum(1 for count in lines.values() if count > 0)
        missed = sorted(line for line, count in lines.items() if count == 0)
        table.append((name, len(lines), covered, missed))
        folder = os.path.dirname(name)
        folders[folder][0] += len(lines)
        folders[folder][1] += covered
    total = sum(row[1] for row in table)
    covered = sum(row[2] for row in table)

    print()
    print(f"{'RTL file':48s} {'lines':>6s} {'covered':>8s} {'%':>6s}  uncovered lines")
    for name, lines, hit, missed in table:
        spans = ",".join(f"{a}" if a == b else f"{a}-{b}" for a, b, _ in line_ranges(missed))
        if len(spans) > 60:
            spans = spans[:57] + "..."
        print(f"{name:48s} {lines:6d} {hit:8d} {100.0 * hit / lines:6.1f}  {spans}")
    print()
    print(f"{'RTL folder':48s} {'lines':>6s} {'covered':>8s} {'%':>6s}")
    for folder in sorted(folders):
        lines, hit = folders[folder]
        print(f"{folder:48s} {lines:6d} {hit:8d} {100.0 * hit / lines:6.1f}")
    print(f"{'total':48s} {total:6d} {covered:8d} {100.0 * covered / max(total, 1):6.1f}")

    # Each testbench alone, over the RTL files it builds
    print()
    print(f"{'testbench':48s} {'lines':>6s} {'covered':>8s} {'%':>6s}  files")
    for unit in units:
        alone = merge_info(runs[unit], os.path.join(options.report, f"{unit}.info"))
        lines = hit = files = 0
        for source, values in alone.items():
            kind, name = classify(root, source)
            if kind != "rtl" or name in dict(excluded):
                continue
            files += 1
            lines += len(values)
            hit += sum(1 for count in values.values() if count > 0)
        print(f"{'tb/' + unit:48s} {lines:6d} {hit:8d} {100.0 * hit / max(lines, 1):6.1f}  {files}")

    print()
    regions = sorted(((size, name, first, last)
                      for name, lines in counts.items()
                      for first, last, size in uncovered_regions(lines)),
                     key=lambda item: (-item[0], item[1], item[2]))
    print(f"largest uncovered regions (uncovered lines, first and last line):")
    for size, name, first, last in regions[: options.regions]:
        print(f"  {size:4d}  {name}:{first}-{last}")

    print()
    for name, primitives in excluded:
        print(f"excluded: {name}: instantiates {primitives}, built only by the whole-design synthesis "
              f"or under Icarus with behavioural cells")
    for name, instances, seen in structural:
        print(f"structural: {name}: instances and assignments only, no line points; "
              f"{seen} of {instances} instances reached")
    for kind in sorted(others):
        print(f"not counted ({'testbench and device models' if kind == 'tb' else 'outside rtl/ and fpga/'}): "
              f"{len(others[kind])} files")
    print(f"merged data {merged}, annotated sources in {annotate}")

    for failure in failures:
        print(f"FAIL coverage: {failure}")
    if failures:
        return 1
    percent = 100.0 * covered / max(total, 1)
    if total == 0 or percent < options.threshold:
        print(f"FAIL coverage: {percent:.1f}% of {total} RTL lines covered, under {options.threshold:g}%")
        return 1
    print(f"PASS coverage: {percent:.1f}% of {total} RTL lines covered, at least {options.threshold:g}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL coverage: {error}")
        sys.exit(1)
