#!/usr/bin/env python3
"""Census of the unknown values in a one-instant VCD snapshot of rme_top."""

import argparse
import re
import sys
from collections import Counter

# Names that read as control state rather than data
CONTROL = re.compile(
    r"(valid|ready|state|busy|active|pending|enable|request|ack|_en|_oe|hold|"
    r"running|flush|open|done|start|owner|own|lock|_rst|reset)(\[\d+\])?$",
    re.IGNORECASE)


def read_snapshot(path):
    scopes = []
    names = {}
    values = {}
    in_dump = False
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                # Parameters carry no value in the dump
                if words[1] == "parameter":
                    continue
                code = words[3]
                name = ".".join(scopes + [words[4]])
                names.setdefault(code, []).append(name)
            elif words[0] == "$dumpvars":
                in_dump = True
            elif words[0] == "$end" and in_dump:
                break
            elif in_dump:
                if words[0][0] in "bBrR":
                    values[words[1]] = words[0][1:]
                else:
                    values[words[0][1:]] = words[0][0]
    return names, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("snapshot")
    parser.add_argument("--list", type=int, default=60, help="control-like names to print")
    parser.add_argument("--depth", type=int, default=4, help="hierarchy levels of a unit")
    args = parser.parse_args()

    try:
        names, values = read_snapshot(args.snapshot)
    except (OSError, IndexError, UnicodeDecodeError) as error:
        print(f"FAIL census: cannot read {args.snapshot}: {error}")
        return 1
    if not names or not values:
        print(f"FAIL census: no variables or no dump in {args.snapshot}")
        return 1
    missing = [code for code in names if code not in values]
    if missing:
        print(f"FAIL census: {len(missing)} variables without a value in the dump")
        return 1

    unknown = [code for code in names if re.search(r"[xXzZ]", values[code])]
    print(f"census: {len(names)} signals, {len(unknown)} with an unknown bit")

    # Count by the unit that holds the signal, the shortest of its names
    units = Counter()
    control = []
    for code in unknown:
        name = min(names[code], key=len)
        parts = name.split(".")
        unit = re.sub(r"\[\d+\]", "[*]", ".".join(parts[1:-1][: args.depth]))
        units[unit or "(top)"] += 1
        if CONTROL.search(parts[-1]):
            control.append(re.sub(r"\[\d+\]", "[*]", name))
    for unit, count in sorted(units.items()):
        print(f"census:   {count:6d}  {unit}")

    # Name each control-like signal once, with the number of its instances
    kinds = Counter(control)
    print(f"census: {len(control)} unknown signals with control-like names, {len(kinds)} kinds")
    for name, count in sorted(kinds.items())[: args.list]:
        print(f"census:   {count:4d}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
