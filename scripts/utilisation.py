#!/usr/bin/env python3
# Utilisation of the whole design by unit
import argparse
import json
import re
import sys

# Units of the specification's estimate table, in build order, with the instances
# that make them up. An instance belongs to the unit of its longest listed prefix.
# Everything under no listed prefix (the cells of rme_top, rme_prototype and
# rme_subsystem themselves) is integration logic and goes to the first row.
UNITS = [
    ("Host port, register bus, clock and SRAM wrappers", 1, 2000, 2,
     ["", "prototype.host_port", "prototype.reset_controller", "prototype.rxc_monitor",
      "prototype.usb_clk_monitor", "prototype.status_cross", "prototype.subsystem.registers"]),
    ("RGMII MAC with pause-frame bridge", 1, 3000, 4,
     ["rgmii_phy", "prototype.subsystem.mac", "prototype.subsystem.download"]),
    ("HyperRAM controller and object cache", 1, 2400, 4,
     ["hyperram_phy", "prototype.subsystem.hyperram", "prototype.subsystem.directory"]),
    ("Page scheduler and variable-data walker", 1, 3000, 8,
     ["prototype.subsystem.scheduler"]),
    ("Tile decoder lanes", 8, 20800, 32,
     ["prototype.subsystem.lanes[%d].decoder" % lane for lane in range(8)]),
    ("Place, clip and merge, one per color", 4, 11200, 8,
     ["prototype.subsystem.colors[%d].merge" % color for color in range(4)]),
    ("Band store and line sequencer", 1, 1800, 64,
     ["prototype.subsystem.band_store", "prototype.subsystem.sequencer"]),
    ("Head link transmitters", 12, 4200, 12,
     ["link_left_phy", "link_right_phy", "prototype.subsystem.link_left",
      "prototype.subsystem.link_right"]),
    ("Trace capture", 1, 2000, 16,
     ["prototype.trace_capture"]),
]

# Source folders and files of each unit, for cells whose name is not trusted. The
# shared libraries (rtl/lib, fpga/lib) belong to no unit and are left out.
SOURCES = [
    ["fpga/host/", "fpga/reset/", "fpga/rme_prototype.v", "fpga/rme_top.v", "rtl/rme_registers.v",
     "rtl/rme_subsystem.v"],
    ["fpga/ethernet/", "rtl/ethernet/", "rtl/download/"],
    ["fpga/hyperram/", "rtl/hyperram/", "rtl/directory/"],
    ["rtl/scheduler/"],
    ["rtl/decoder/"],
    ["rtl/merge/"],
    ["rtl/bandstore/"],
    ["fpga/link/", "rtl/link/"],
    ["fpga/trace/"],
]

TYPES = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD"]

# Slice logic cells of each primitive once packed: a carry cell takes two, and a
# DPR16X4 takes four RAM-mode cells and two of the write port
LOGIC_CELLS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}

# Largest net that can place a cell with its neighbours, first pass and second pass
NEIGHBOUR_FANOUT = 16
WIDE_FANOUT = 256

# One step of a name made by Yosys' autoname pass: the type of the cell and the port
# through which the name came, as in x_LUT4_Z_LUT4_A
AUTONAME_STEP = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|PFUMX|L6MUX21)_([A-Z][A-Z0-9]*)")
OUTPUT_PORTS = {"Z", "Q", "S0", "S1", "COUT", "F0", "F1", "OFX", "DO0", "DO1", "DO2", "DO3"}

# Largest difference of the hierarchical synthesis from the flat one, as a fraction
# of the flat count. Without flattening, ABC cannot merge logic across a module
# boundary or drop a port bit that the parent leaves unused, so LUT4 rises most.
TOLERANCE = {"LUT4": 0.20, "CCU2C": 0.15, "TRELLIS_FF": 0.05, "TRELLIS_DPR16X4": 0.01, "DP16KD": 0.0}


def fail(text):
    print("FAIL utilisation: %s" % text, flush=True)
    sys.exit(1)


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def load_json(path):
    print("utilisation: reading %s" % path, flush=True)
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))


def unit_of(path):
    best, length = None, -1
    for index, (_, _, _, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if prefix == "" or path == prefix or path.startswith(prefix + "."):
                if len(prefix) > length:
                    best, length = index, len(prefix)
    return best


def parse_stat(path):
    """Split a Yosys stat report into its sections, each a dict of name to count."""
    text = read(path)
    blocks = text.split("Printing statistics.")
    if len(blocks) < 2:
        fail("%s has no statistics section" % path)
    sections = {}
    name = None
    for number, line in enumerate(blocks[-1].splitlines(), 1):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            if name in sections:
                fail("%s: section %s appears twice" % (path, name))
            sections[name] = {}
            continue
        stripped = line.strip()
        if not stripped or stripped[0] in "+|":
            continue
        row = re.match(r"^(\d+|-)\s+(\S.*)$", stripped)
        if not row or name is None:
            fail("%s: line %d of the statistics is not understood: %r" % (path, number, line))
        if row.group(1) != "-":
            # the hierarchy section repeats a count per level, keep the first
            sections[name].setdefault(row.group(2), int(row.group(1)))
    if not sections:
        fail("%s: the statistics have no module section" % path)
    return sections


def hierarchy(directory):
    """Sum the local cell counts of every instance of the kept hierarchy per unit."""
    stat_path = directory + "/utilization.txt"
    netlist_path = directory + "/rme_top.json"
    sections = parse_stat(stat_path)
    modules = load_json(netlist_path).get("modules", {})
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("%s: expected one top module, found %d" % (netlist_path, len(tops)))
    if "design hierarchy" not in sections:
        fail("%s: the design hierarchy section is missing, so the synthesis was flattened" % stat_path)
    totals = sections["design hierarchy"]

    units = [dict.fromkeys(TYPES, 0) for _ in UNITS]
    instances = 0
    found = set()
    stack = [("", tops[0])]
    while stack:
        path, module = stack.pop()
        found.add(path)
        if module not in sections:
            fail("%s: no statistics section for module %s (instance %s)" % (stat_path, module, path or "top"))
        local = sections[module]
        index = unit_of(path)
        for kind in TYPES:
            units[index][kind] += local.get(kind, 0)
        instances += 1
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                stack.append(((path + "." if path else "") + name, kind))

    # Every listed instance must exist, or its cells would go to another row unseen
    for title, _, _, _, prefixes in UNITS:
        for prefix in prefixes:
            if prefix not in found:
                fail("%s: instance %s of unit '%s' is not in the hierarchy" % (netlist_path, prefix, title))

    # Check the walk against the report's own totals
    for kind in TYPES:
        walked = sum(unit[kind] for unit in units)
        if walked != totals.get(kind, 0):
            fail("%s: %s summed over %d instances is %d, the design hierarchy total is %d" %
                 (stat_path, kind, instances, walked, totals.get(kind, 0)))
    print("utilisation: hierarchy: %d instances walked, totals match the design hierarchy section" % instances)
    return units, totals


def flat(path):
    sections = parse_stat(path)
    if len(sections) != 1:
        fail("%s: expected the flat statistics of one module, found %d sections" % (path, len(sections)))
    counts = list(sections.values())[0]
    for kind in ("LUT4", "TRELLIS_FF"):
        if kind not in counts:
            fail("%s: no %s count in the flat statistics" % (path, kind))
    return counts


def placed_report(path):
    text = read(path)
    if "Device utilisation" not in text:
        fail("%s has no device utilisation section" % path)
    section = text.split("Device utilisation")[1]
    rows = dict((name, int(used)) for name, used in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*\d+\s+\d+%", section))
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if name not in rows:
            fail("%s: the utilisation section has no %s row" % (path, name))
    return rows


def trusted(name):
    """Whether a cell name gives the instance that the cell was synthesized in.

    Yosys' autoname pass names every mapped cell after a neighbouring wire or cell and
    repeats this through the netlist, so a LUT several cells away from a synchronizer
    can carry that synchronizer's path. A name is trusted only when it is the RTL name
    itself or one step from a wire that the cell drives.
    """
    if name.startswith("$") or "." not in name:
        return False
    steps = AUTONAME_STEP.findall(name.split("$")[0])
    return not steps or (len(steps) == 1 and steps[0][1] in OUTPUT_PORTS)


def placed(path):
    """Count the slice logic cells of a placed or routed netlist per unit.

    A cell with a trusted name takes the unit of its instance path. Every other cell,
    whether nextpnr added it ($nextpnr_...), autoname derived its name from a
    neighbour, or it is named after a net of rme_top, goes to the unit that most of its
    decided neighbours belong to. Neighbours count only on nets of at most
    NEIGHBOUR_FANOUT cells, so that clocks and resets do not decide, and the cells left
    after that are decided the same way on nets of at most WIDE_FANOUT cells. A cell
    with no such neighbour is integration logic.
    """
    modules = load_json(path).get("modules", {})
    if len(modules) != 1:
        fail("%s: expected the one flat module of a nextpnr netlist, found %d" % (path, len(modules)))
    cells = list(modules.values())[0].get("cells", {})
    if not cells:
        fail("%s has no cells" % path)

    # Index the cells on each net
    on_net = {}
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    on_net.setdefault(bit, []).append(name)

    # Take the unit of every trusted name, else of the project source file
    unit = {}
    derived = 0
    for name, cell in cells.items():
        source = source_unit(cell)
        if trusted(name):
            unit[name] = unit_of(name)
        elif source is not None:
            unit[name] = source
        if AUTONAME_STEP.search(name) and not trusted(name):
            derived += 1
    if not derived:
        fail("%s: no cell name carries an autoname step, so the names are not those this script reads" % path)

    # Decide the other cells by their neighbours, repeating so that a decision spreads
    # from the trusted cells one cell further each round
    def decide(waiting, fanout):
        while waiting:
            decided = {}
            for name in waiting:
                votes = {}
                for bits in cells[name].get("connections", {}).values():
                    for bit in bits:
                        neighbours = on_net.get(bit, []) if isinstance(bit, int) else []
                        if len(neighbours) > fanout:
                            continue
                        for neighbour in neighbours:
                            if neighbour != name and neighbour in unit:
                                votes[unit[neighbour]] = votes.get(unit[neighbour], 0) + 1
                if votes:
                    decided[name] = max(sorted(votes), key=lambda index: votes[index])
            if not decided:
                break
            unit.update(decided)
            waiting = [name for name in waiting if name not in decided]
        return waiting

    waiting = [name for name in cells if name not in unit]
    waiting = decide(waiting, NEIGHBOUR_FANOUT)
    waiting = decide(waiting, WIDE_FANOUT)

    comb = [0] * len(UNITS)
    by_neighbour = [0] * len(UNITS)
    flops = 0
    unplaced = 0
    to_integration = 0
    for name, cell in cells.items():
        kind = cell.get("type")
        if kind == "TRELLIS_FF":
            flops += 1
        if kind != "TRELLIS_COMB":
            continue
        if not cell.get("attributes", {}).get("NEXTPNR_BEL"):
            unplaced += 1
        index = unit.get(name, 0)
        comb[index] += 1
        if name not in unit:
            to_integration += 1
        elif not trusted(name) and source_unit(cell) is None:
            by_neighbour[index] += 1
    if unplaced:
        fail("%s: %d slice logic cells have no placement" % (path, unplaced))
    return comb, by_neighbour, flops, to_integration


def source_unit(cell):
    """Unit of the first project source named in a cell's src attribute, if any."""
    for entry in cell.get("attributes", {}).get("src", "").split("|"):
        path = entry.split(":")[0]
        for index, folders in enumerate(SOURCES):
            if any(path.startswith(folder) for folder in folders):
                return index
    return None


def percent(value, total):
    return "%.1f%%" % (100.0 * value / total) if total else "n/a"


def main():
    parser = argparse.ArgumentParser(description="Utilisation of the whole design by unit")
    parser.add_argument("--hierarchy", required=True, help="folder of the synthesis with the hierarchy kept")
    parser.add_argument("--flat", required=True, help="utilization.txt of the flow's flat synthesis")
    parser.add_argument("--placed", required=True, help="placed or routed netlist of the flat synthesis")
    parser.add_argument("--placed-log", required=True, help="nextpnr log of the placed netlist")
    parser.add_argument("--commit", required=True, help="commit named in the table")
    parser.add_argument("--table", help="write the table as reStructuredText to this file")
    args = parser.parse_args()

    units, totals = hierarchy(args.hierarchy)
    flat_counts = flat(args.flat)
    report = placed_report(args.placed_log)
    comb, by_neighbour, flops, to_integration = placed(args.placed)

    # Compare the hierarchical synthesis with the flat one
    for kind in TYPES:
        kept, flattened = totals.get(kind, 0), flat_counts.get(kind, 0)
        difference = kept - flattened
        share = abs(difference) / flattened if flattened else (0.0 if kept == 0 else 1.0)
        print("utilisation: %-16s hierarchy %6d, flat %6d, difference %+6d (%+.1f%%), limit %.0f%%" %
              (kind, kept, flattened, difference, 100.0 * difference / flattened if flattened else 0.0,
               100.0 * TOLERANCE[kind]))
        if share > TOLERANCE[kind]:
            fail("%s differs from the flat synthesis by more than %.0f%%" % (kind, 100.0 * TOLERANCE[kind]))

    # The placed netlist must be the flat synthesis, cell for cell
    if flops != flat_counts["TRELLIS_FF"] or report["TRELLIS_FF"] != flops:
        fail("the placed netlist has %d flip-flops, its log %d and the flat synthesis %d, so they do not match" %
             (flops, report["TRELLIS_FF"], flat_counts["TRELLIS_FF"]))
    if sum(comb) != report["TRELLIS_COMB"]:
        fail("%d slice logic cells counted by unit, the nextpnr report gives %d" % (sum(comb), report["TRELLIS_COMB"]))
    print("utilisation: placed: %d slice logic cells, %d of them placed by their neighbours, "
          "%d with no decided neighbour counted as integration" % (sum(comb), sum(by_neighbour), to_integration))

    # Print and write the table
    def logic_cells(counts):
        return sum(counts.get(kind, 0) * weight for kind, weight in LOGIC_CELLS.items())

    header = ["Unit", "Count", "Estimate LUTs", "Estimate RAMs", "LUT4", "CCU2C", "FF", "DPR16X4",
              "DP16KD", "Logic cells", "Placed logic cells", "Placed by neighbours"]
    rows = []
    for index, (title, count, estimate, rams, _) in enumerate(UNITS):
        unit = units[index]
        rows.append([title, str(count), "{:,}".format(estimate), str(rams)] +
                    ["{:,}".format(unit[kind]) for kind in TYPES] +
                    ["{:,}".format(logic_cells(unit)), "{:,}".format(comb[index]),
                     "{:,}".format(by_neighbour[index])])
    rows.append(["Total", "", "{:,}".format(sum(u[2] for u in UNITS)), str(sum(u[3] for u in UNITS))] +
                ["{:,}".format(totals.get(kind, 0)) for kind in TYPES] +
                ["{:,}".format(logic_cells(totals)), "{:,}".format(sum(comb)), "{:,}".format(sum(by_neighbour))])
    rows.append(["Flat synthesis", "", "", ""] + ["{:,}".format(flat_counts.get(kind, 0)) for kind in TYPES] +
                ["{:,}".format(logic_cells(flat_counts)), "{:,}".format(report["TRELLIS_COMB"]), ""])
    for row in [header] + rows:
        print("utilisation: " + " | ".join(row))

    if args.table:
        lines = [".. list-table:: Utilisation by unit on commit %s" % args.commit,
                 "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append("   * - " + row[0])
            lines.extend(("     - " + cell).rstrip() for cell in row[1:])
        try:
            with open(args.table, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            fail("cannot write %s: %s" % (args.table, error))

    print("PASS utilisation: %d units, %d slice logic cells placed (%s of 83,640), commit %s" %
          (len(UNITS), sum(comb), percent(sum(comb), 83640), args.commit))


if __name__ == "__main__":
    main()
