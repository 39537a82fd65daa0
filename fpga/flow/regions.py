# Placement regions of the head link sides

# Run by nextpnr-ecp5 before placement (--pre-place). The static placer ignores
# regions while it spreads the cells and keeps them when it legalises and refines,
# so a region must leave room for the cells of other units moved out of it.

# Side, cell name prefixes, columns and rows of the die grid (inclusive)
REGIONS = [
    ("link_left", ("prototype.subsystem.link_left.", "link_left_phy."), (0, 21), (57, 82)),
    ("link_right", ("prototype.subsystem.link_right.", "link_right_phy."), (105, 126), (57, 82)),
]

# A side may fill at most this share of the region's sites of any type
FILL_LIMIT = 0.5

# Every side must have cells of each of these types
EXPECTED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "IOLOGIC", "TRELLIS_IO")


class RegionError(Exception):
    pass


def bel_xy(name):
    # Bel names read X<column>/Y<row>/<site>
    fields = name.split("/")
    if len(fields) < 3 or not fields[0].startswith("X") or not fields[1].startswith("Y"):
        raise RegionError("cannot read the bel name %s" % name)
    return int(fields[0][1:]), int(fields[1][1:])


def inside(region, x, y):
    _, _, columns, rows = region
    return columns[0] <= x <= columns[1] and rows[0] <= y <= rows[1]


def side_of(name):
    for region in REGIONS:
        if name.startswith(region[1]):
            return region
    return None


def count_sites(context):
    sites = {region[0]: {} for region in REGIONS}
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        for region in REGIONS:
            if inside(region, location.x, location.y):
                kind = context.getBelType(bel)
                sites[region[0]][kind] = sites[region[0]].get(kind, 0) + 1
    return sites


def apply(context):
    # Sort the cells of each side by type
    members = {region[0]: [] for region in REGIONS}
    for name, cell in context.cells:
        region = side_of(name)
        if region is not None:
            members[region[0]].append((name, cell))
    sites = count_sites(context)

    for region in REGIONS:
        side, _, columns, rows = region
        cells = members[side]
        used = {}
        for _, cell in cells:
            used[cell.type] = used.get(cell.type, 0) + 1

        # Refuse a netlist whose names no longer match
        missing = [kind for kind in EXPECTED_TYPES if not used.get(kind)]
        if missing:
            raise RegionError("%s: no %s cell matches %s" % (side, ", ".join(missing), " or ".join(region[1])))

        # Check the room in the region for every type
        for kind, count in sorted(used.items()):
            available = sites[side].get(kind, 0)
            if count > FILL_LIMIT * available:
                raise RegionError("%s: %d %s cells need more than %.0f%% of the %d sites in columns %d to %d, "
                                  "rows %d to %d" % (side, count, kind, 100 * FILL_LIMIT, available,
                                                     columns[0], columns[1], rows[0], rows[1]))
            print("regions: %s %-13s %5d of %5d sites (%4.1f%%)" %
                  (side, kind, count, available, 100.0 * count / available), flush=True)

        # Pads must already sit in the region. The LPF places them through the BEL
        # attribute, which the placer binds only after this script has run.
        for name, cell in cells:
            location = cell.bel or (cell.attrs["BEL"] if "BEL" in cell.attrs else None)
            if location:
                x, y = bel_xy(str(location))
                if not inside(region, x, y):
                    raise RegionError("%s: %s is placed at %s, outside the region" % (side, name, location))
            elif cell.type == "TRELLIS_IO":
                raise RegionError("%s: pad %s has no location" % (side, name))

        context.createRectangularRegion(side, columns[0], rows[0], columns[1], rows[1])
        for name, _ in cells:
            context.constrainCellToRegion(name, side)
        print("regions: %s: %d cells held to columns %d to %d, rows %d to %d" %
              (side, len(cells), columns[0], columns[1], rows[0], rows[1]), flush=True)


def restore(context, strength):
    # Collect the free bels of each region once
    free = {region[0]: [] for region in REGIONS}
    for bel in context.getBels():
        location = context.getBelLocation(bel)
        for region in REGIONS:
            if inside(region, location.x, location.y) and context.checkBelAvail(bel):
                free[region[0]].append((bel, location.x, location.y))

    for region in REGIONS:
        side, _, columns, rows = region
        moved = 0
        for name, cell in context.cells:
            if not name.startswith(region[1]):
                continue
            if not cell.bel:
                raise RegionError("%s: %s has no bel after placement" % (side, name))
            old = cell.bel
            x, y = bel_xy(old)
            if inside(region, x, y):
                continue

            # Try the free bels nearest the old one until the slice stays legal
            candidates = [entry for entry in free[side] if context.isValidBelForCellType(cell.type, entry[0])]
            candidates.sort(key=lambda entry: (abs(entry[1] - x) + abs(entry[2] - y), entry[0]))
            context.unbindBel(old)
            target = None
            for bel, _, _ in candidates:
                if not context.checkBelAvail(bel):
                    continue
                context.bindBel(bel, cell, strength)
                if context.isBelLocationValid(bel, False) and context.isBelLocationValid(old, False):
                    target = bel
                    break
                context.unbindBel(bel)
            if target is None:
                context.bindBel(old, cell, strength)
                raise RegionError("%s: no legal free bel in the region for %s at %s" % (side, name, old))

            # Update the attribute too, because nextpnr writes it from the bel only at the end of a stage
            cell.setAttr("NEXTPNR_BEL", target)
            print("regions: %s: moved %s from %s back to %s" % (side, name, old, target), flush=True)
            moved += 1

        # Confirm that every cell of the side is now inside
        for name, cell in context.cells:
            if name.startswith(region[1]):
                x, y = bel_xy(cell.bel)
                if not inside(region, x, y):
                    raise RegionError("%s: %s is still at %s, outside the region" % (side, name, cell.bel))
        print("regions: %s: %d cells moved back into columns %d to %d, rows %d to %d" %
              (side, moved, columns[0], columns[1], rows[0], rows[1]), flush=True)


# nextpnr defines ctx, and scripts/placement_png.py imports REGIONS alone.
# fpga/flow/regions_restore.py sets REGIONS_STAGE to run restore() after placement.
if "ctx" in globals():
    if globals().get("REGIONS_STAGE") == "restore":
        restore(ctx, STRENGTH_WEAK)  # noqa: F821
    else:
        apply(ctx)  # noqa: F821
