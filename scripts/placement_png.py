#!/usr/bin/env python3
# Placement picture of a routed rme_top
import argparse
import json
import os
import re
import struct
import sys
import zlib

TILE = 6

GROUPS = [
    ("decoder lanes", (214, 39, 40)),
    ("merge units", (31, 119, 180)),
    ("band store", (255, 127, 14)),
    ("link sides", (44, 160, 44)),
    ("HyperRAM", (148, 103, 189)),
    ("MAC", (140, 86, 75)),
    ("scheduler", (227, 119, 194)),
    ("download", (188, 189, 34)),
    ("host port", (23, 190, 207)),
    ("trace", (0, 0, 128)),
    ("other", (40, 40, 40)),
]

# Unit of each module, by module name
MODULE_GROUPS = [
    (r"^rme_decoder_", "decoder lanes"),
    (r"^rme_merge_", "merge units"),
    (r"^rme_(band_store|line_sequencer|line_side_port)$", "band store"),
    (r"^rme_link_", "link sides"),
    (r"^rme_(hyperram|directory)", "HyperRAM"),
    (r"^rme_(eth_|rgmii_)", "MAC"),
    (r"^rme_scheduler", "scheduler"),
    (r"^rme_download", "download"),
    (r"^rme_(host_|ft232h_|registers$)", "host port"),
    (r"^rme_trace", "trace"),
]

# Fallback by instance name when the netlist carries no scope records
NAME_GROUPS = [
    (r"decoder|(^|\.)lanes?\[", "decoder lanes"),
    (r"merge", "merge units"),
    (r"band_store|bandstore|sequencer", "band store"),
    (r"link_(left|right|side)", "link sides"),
    (r"hyperram|directory", "HyperRAM"),
    (r"(^|\.)(mac|rgmii_phy|eth)", "MAC"),
    (r"scheduler", "scheduler"),
    (r"download", "download"),
    (r"host_port|registers", "host port"),
    (r"trace", "trace"),
]

BACKGROUND = {
    "empty": (255, 255, 255),
    "logic": (226, 226, 226),
    "ram": (240, 222, 190),
    "dsp": (222, 214, 236),
    "io": (196, 206, 220),
    "other": (245, 245, 245),
}

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")

FONT = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    " ": ["00000"] * 7,
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "/": ["00001", "00001", "00010", "00100", "01000", "10000", "10000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
}


def fail(text):
    print("FAIL placement_png: %s" % text, flush=True)
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))


def top_module(netlist, path):
    modules = netlist.get("modules", {})
    for name, module in modules.items():
        if str(module.get("attributes", {}).get("top", "0")).strip("0") != "":
            return module
    if len(modules) == 1:
        return next(iter(modules.values()))
    fail("%s has no single top module" % path)


def scope_modules(cells):
    scopes = {}
    for name, cell in cells.items():
        if cell.get("type") == "$scopeinfo":
            module = cell.get("attributes", {}).get("module")
            if module:
                scopes[name] = module
    return scopes


def build_classifier(scopes):
    cache = {}

    def module_group(module):
        # Parameterized modules are named like $paramod\rme_link_side\SIDE=1
        match = re.search(r"(rme_\w+?)(?:\\|$)", module)
        if not match:
            return None
        for pattern, group in MODULE_GROUPS:
            if re.search(pattern, match.group(1)):
                return group
        return None

    def scope_group(scope):
        if scope in cache:
            return cache[scope]
        group = module_group(scopes[scope])
        if group is None:
            parent = enclosing(scope)
            group = scope_group(parent) if parent else "other"
        cache[scope] = group
        return group

    def enclosing(name):
        cut = len(name)
        while True:
            cut = name.rfind(".", 0, cut)
            if cut <= 0:
                return None
            if name[:cut] in scopes:
                return name[:cut]

    def by_name(name):
        path = name.rsplit(".", 1)[0] if "." in name else ""
        for pattern, group in NAME_GROUPS:
            if re.search(pattern, path):
                return group
        return "other"

    def classify(name):
        if scopes:
            scope = enclosing(name)
            return scope_group(scope) if scope else "other"
        return by_name(name)

    return classify


def naming_cells(cells):
    # Cells that nextpnr created (carry chain ends) take the name of the cell
    # that drives them, so they count with their unit
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    def named(name):
        for _ in range(8):
            if not name.startswith("$nextpnr"):
                return name
            cell = cells[name]
            directions = cell.get("port_directions", {})
            sources = [driver[bit] for port, bits in sorted(cell.get("connections", {}).items())
                       if directions.get(port) == "input" for bit in bits if bit in driver]
            if not sources:
                return name
            name = sources[0]
        return name

    return named


def device_background(database, device):
    path = os.path.join(database, "ECP5", device, "tilegrid.json")
    try:
        with open(path) as handle:
            tiles = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read the device tile grid %s: %s" % (path, error))
    rank = {"logic": 5, "ram": 4, "dsp": 3, "io": 2, "other": 1}
    grid = {}
    for name, tile in tiles.items():
        match = re.search(r"R(\d+)C(\d+)", name)
        if not match:
            continue
        kind = tile.get("type", "")
        if kind.startswith("PLC"):
            role = "logic"
        elif "EBR" in kind:
            role = "ram"
        elif "DSP" in kind:
            role = "dsp"
        elif kind.startswith(("PIC", "PIO")):
            role = "io"
        else:
            role = "other"
        key = (int(match.group(2)), int(match.group(1)))
        if rank[role] > rank.get(grid.get(key), 0):
            grid[key] = role
    return grid


def draw_text(pixels, width, x, y, text, colour):
    for character in text.upper():
        glyph = FONT.get(character, FONT[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    pixels[(y + row) * width + x + column] = colour
        x += 6


def write_png(path, width, height, pixels, palette, comment):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width:(row + 1) * width])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(struct.pack("BBB", *colour) for colour in palette)
    text = b"Comment\x00" + comment.encode("latin-1", "replace")
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte) + chunk(b"tEXt", text) + \
        chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--netlist", help="synthesized JSON, for the module of every scope")
    parser.add_argument("--title", default="")
    parser.add_argument("--device", default="LFE5U-85F")
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    args = parser.parse_args()

    print("placement_png: reading %s" % args.routed, flush=True)
    cells = top_module(load(args.routed), args.routed).get("cells", {})
    scopes = scope_modules(cells)
    if not scopes and args.netlist:
        print("placement_png: reading scopes from %s" % args.netlist, flush=True)
        scopes = scope_modules(top_module(load(args.netlist), args.netlist).get("cells", {}))
    if not scopes:
        print("placement_png: no scope records, grouping by instance name", flush=True)
    classify = build_classifier(scopes)
    named = naming_cells(cells)

    # Place every cell in its tile and slice
    group_index = {name: index for index, (name, _) in enumerate(GROUPS)}
    counts = [0] * len(GROUPS)
    spread = [([], []) for _ in GROUPS]
    slices = {}
    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            fail("cell %s has an unreadable BEL %s" % (name, bel))
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        index = group_index[classify(named(name))]
        counts[index] += 1
        spread[index][0].append(x)
        spread[index][1].append(y)
        placed += 1
        slice_match = re.match(r"^SLICE([A-D])", site)
        if slice_match:
            key = (x, y, "ABCD".index(slice_match.group(1)))
            slices.setdefault(key, [0] * len(GROUPS))[index] += 1
        else:
            tiles.setdefault((x, y), [0] * len(GROUPS))[index] += 1
    if not placed:
        fail("%s has no placed cell" % args.routed)

    background = device_background(args.database, args.device)
    columns = 1 + max([key[0] for key in background] + [key[0] for key in tiles] + [key[0] for key in slices])
    rows = 1 + max([key[1] for key in background] + [key[1] for key in tiles] + [key[1] for key in slices])

    # Lay out the grid above the legend
    palette = [(255, 255, 255), (0, 0, 0)]
    shade = {}
    for role, colour in BACKGROUND.items():
        shade[role] = len(palette)
        palette.append(colour)
    first_group = len(palette)
    palette.extend(colour for _, colour in GROUPS)
    title_height = 14 if args.title else 0
    grid_top = title_height
    legend_top = grid_top + rows * TILE + 8
    legend_rows = (len(GROUPS) + 2) // 3
    width = max(columns * TILE, 3 * 250)
    height = legend_top + legend_rows * 12 + 4
    pixels = bytearray(width * height)

    for (column, row), role in background.items():
        for dy in range(TILE):
            start = (grid_top + row * TILE + dy) * width + column * TILE
            pixels[start:start + TILE] = bytes([shade[role]]) * TILE

    def fill(x0, y0, size, colour):
        for dy in range(size):
            start = (grid_top + y0 + dy) * width + x0
            pixels[start:start + size] = bytes([colour]) * size

    for (x, y), tally in tiles.items():
        fill(x * TILE, y * TILE, TILE, first_group + tally.index(max(tally)))
    half = TILE // 2
    for (x, y, z), tally in slices.items():
        fill(x * TILE + (z % 2) * half, y * TILE + (z // 2) * half, half, first_group + tally.index(max(tally)))

    # Draw the title and the legend with cell counts
    if args.title:
        draw_text(pixels, width, 2, 3, args.title, 1)
    for index, (name, _) in enumerate(GROUPS):
        x = (index % 3) * 250 + 2
        y = legend_top + (index // 3) * 12
        for dy in range(8):
            start = (y + dy) * width + x
            pixels[start:start + 8] = bytes([first_group + index]) * 8
        draw_text(pixels, width, x + 12, y, "%s %d" % (name, counts[index]), 1)

    comment = "Generated by scripts/placement_png.py from %s" % os.path.basename(args.routed)
    size = write_png(args.png, width, height, pixels, palette, comment)
    print("placement_png: %d placed cells on a %d by %d grid, %d by %d pixels, %d bytes" %
          (placed, columns, rows, width, height, size))
    # Give the box that holds the middle 80% of each unit's cells
    for index, (name, _) in enumerate(GROUPS):
        if not counts[index]:
            print("placement_png: %-14s %7d cells" % (name, 0))
            continue
        xs, ys = sorted(spread[index][0]), sorted(spread[index][1])
        low, high = int(0.1 * (len(xs) - 1)), int(0.9 * (len(xs) - 1))
        print("placement_png: %-14s %7d cells, columns %3d to %3d, rows %3d to %3d (middle 80%%)" %
              (name, counts[index], xs[low], xs[high], ys[low], ys[high]))
    if size > 100 * 1024:
        fail("%s is %d bytes, above 100 KB" % (args.png, size))
    print("PASS placement_png: %s" % args.png)


if __name__ == "__main__":
    main()
