#!/usr/bin/env python3
# Reset domains of the flattened prototype core
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict, deque

FLOPS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
    "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
}
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr", "$sr")
TABLE_TITLE = "Allowed reset crossings"
TRACE_LIMIT = 20000


def fail(text):
    print("FAIL reset_domains: %s" % text, flush=True)
    sys.exit(1)


def read_exceptions(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))

    # Find the table, then take the first three cells of every row
    start = None
    for number, line in enumerate(lines):
        if line.strip() == ".. list-table:: %s" % TABLE_TITLE:
            start = number + 1
            break
    if start is None:
        fail("%s has no table '%s'" % (path, TABLE_TITLE))
    rows = []
    cells = None
    for line in lines[start:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith("* - "):
            if cells is not None:
                rows.append(cells)
            cells = [text[4:]]
        elif text.startswith("- ") and cells is not None:
            cells.append(text[2:])
        elif text and cells is not None and not text.startswith(":"):
            cells[-1] += " " + text
    if cells is not None:
        rows.append(cells)
    if not rows or rows[0][0] != "Flip-flops":
        fail("the table '%s' in %s must start with a header row naming Flip-flops" % (TABLE_TITLE, path))
    exceptions = []
    for cells in rows[1:]:
        if len(cells) < 4 or not cells[3].strip():
            fail("a row of '%s' in %s has no reason: %s" % (TABLE_TITLE, path, cells))
        pattern, clocks, sources = (cell.replace("``", "").strip() for cell in cells[:3])
        exceptions.append({"pattern": pattern, "clocks": [name.strip() for name in clocks.split(",")],
                           "sources": [name.strip() for name in sources.split(",")], "used": 0})
    return exceptions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON of the flattened design after proc")
    parser.add_argument("--top", default="rme_prototype")
    parser.add_argument("--root-clock", default="ref_clk",
                        help="clock of the reset controller, which may assert any release stage")
    parser.add_argument("--doc", default="doc/clocks_resets.rst")
    args = parser.parse_args()

    exceptions = read_exceptions(args.doc)
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.netlist, error))
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail("%s has no module %s" % (args.netlist, args.top))
    cells = module["cells"]

    # Map every bit to its driver and its name
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", name, index)
    for name, cell in cells.items():
        if cell["type"] in LATCHES:
            fail("latch %s (%s) in the design" % (name, cell["type"]))
        directions = cell.get("port_directions")
        if directions is None:
            fail("cell %s has no port directions" % name)
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = ("cell", name, port, index)
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
            rank = (hidden, label.count("$"), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)

    def bit_name(bit):
        return names[bit][1] if bit in names else "bit %s" % bit

    # Trace a bit back through logic to flops and ports
    def sources(bit):
        found = set()
        queue = deque([bit])
        seen = {bit}
        while queue:
            current = queue.popleft()
            if not isinstance(current, int):
                continue
            if len(seen) > TRACE_LIMIT:
                fail("the trace from %s passes more than %d bits" % (bit_name(bit), TRACE_LIMIT))
            source = driver.get(current)
            if source is None:
                fail("%s has no driver" % bit_name(current))
            if source[0] == "port":
                found.add(("port", source[1]))
                continue
            cell = cells[source[1]]
            if cell["type"] in FLOPS:
                found.add(("flop", source[1], source[3]))
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for item in bits:
                        if isinstance(item, int) and item not in seen:
                            seen.add(item)
                            queue.append(item)
        return found

    clock_cache = {}

    def clock_of(name):
        if name not in clock_cache:
            cell = cells[name]
            found = sources(cell["connections"]["CLK"][0])
            ports = sorted(item[1] for item in found if item[0] == "port")
            if len(found) != 1 or len(ports) != 1:
                fail("the clock of %s does not come from exactly one input port: %s" %
                     (flop_name(name), sorted(str(item) for item in found)))
            clock_cache[name] = ports[0]
        return clock_cache[name]

    def flop_name(name, index=0):
        return re.sub(r"\[\d+\]$", "", bit_name(cells[name]["connections"]["Q"][index]))

    # Release stages take a constant one or the stage before them, with the same clock and reset
    async_flops = [name for name, cell in cells.items() if FLOPS.get(cell["type"])]
    print("reset_domains: %d flip-flop cells with an asynchronous control in %s" %
          (len(async_flops), args.top), flush=True)
    release = set()
    changed = True
    while changed:
        changed = False
        for name in async_flops:
            cell = cells[name]
            if cell["type"] != "$adff":
                continue
            for index, data in enumerate(cell["connections"]["D"]):
                if (name, index) in release:
                    continue
                source = driver.get(data) if isinstance(data, int) else None
                if data == "1" or (source and source[0] == "cell" and (source[1], source[3]) in release and
                                   cells[source[1]]["connections"]["CLK"] == cell["connections"]["CLK"] and
                                   cells[source[1]]["connections"]["ARST"] == cell["connections"]["ARST"]):
                    release.add((name, index))
                    changed = True
    release_cells = set(name for name, index in release
                        if len(cells[name]["connections"]["Q"]) ==
                        sum(1 for other in release if other[0] == name))

    # Every asynchronous control must come from flops of the same clock
    offenders = defaultdict(set)
    allowed = defaultdict(set)
    checked = 0
    for name in sorted(async_flops):
        cell = cells[name]
        clock = clock_of(name)
        for port in FLOPS[cell["type"]]:
            for bit in cell["connections"][port]:
                if not isinstance(bit, int):
                    continue
                checked += 1
                for item in sources(bit):
                    if item[0] == "port":
                        key = (flop_name(name), clock, "pin " + item[1], "")
                        offenders[key].add(name)
                        continue
                    source_clock = clock_of(item[1])
                    if source_clock == clock:
                        continue
                    if source_clock == args.root_clock and name in release_cells:
                        continue
                    label = flop_name(name)
                    key = (label, clock, source_clock, flop_name(item[1], item[2]))
                    match = [entry for entry in exceptions
                             if fnmatch.fnmatchcase(label, entry["pattern"]) and clock in entry["clocks"]
                             and source_clock in entry["sources"]]
                    if match:
                        match[0]["used"] += 1
                        allowed[key].add(name)
                    else:
                        offenders[key].add(name)
    print("reset_domains: %d asynchronous control bits traced, %d release stage bits, the reset controller's "
          "clock %s" % (checked, len(release), args.root_clock), flush=True)

    # Count the flops that each offender resets in turn
    reset_by = defaultdict(int)
    offending_cells = set()
    for cells_of_key in offenders.values():
        offending_cells |= cells_of_key
    if offending_cells:
        for name in async_flops:
            cell = cells[name]
            for port in FLOPS[cell["type"]]:
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        for item in sources(bit):
                            if item[0] == "flop" and item[1] in offending_cells:
                                reset_by[item[1]] += len(cell["connections"]["Q"])

    for key in sorted(allowed):
        label, clock, source_clock, source = key
        print("reset_domains: allowed  %s (%s) asserted by %s (%s)" % (label, clock, source, source_clock))
    for entry in exceptions:
        if entry["used"] == 0:
            fail("the allowed crossing %s (%s from %s) in %s matches nothing" %
                 (entry["pattern"], ", ".join(entry["clocks"]), ", ".join(entry["sources"]), args.doc))
    for key in sorted(offenders):
        label, clock, source_clock, source = key
        fanout = sum(reset_by[name] for name in offenders[key])
        if source_clock.startswith("pin "):
            print("reset_domains: offender %s (%s) asserted directly from %s" % (label, clock, source_clock))
        else:
            print("reset_domains: offender %s (%s) asserted by %s (%s), so %d flip-flop bits of %s are "
                  "cleared between %s edges" % (label, clock, source, source_clock, fanout, clock, clock))
    if offenders:
        fail("%d registers take an asynchronous reset from another clock domain" % len(offenders))
    print("PASS reset_domains: every asynchronous reset comes from its own clock domain, %d allowed "
          "crossings listed in %s" % (len(allowed), args.doc))


if __name__ == "__main__":
    main()
