# Block RAM locations held for every seed

# Run by nextpnr-ecp5 before placement (--pre-place). Each DP16KD whose name starts
# with the table's prefix (the band store's 64 RAMs) is given the BEL attribute of
# fpga/flow/ram_bels.txt, as the LPF does for a pad, so the static placer places the
# logic around band RAMs that no longer move with the seed. The other block RAMs
# stay free. scripts/ram_bels.py writes the table from a placed netlist.

TABLE = "fpga/flow/ram_bels.txt"


class RamLockError(Exception):
    pass


def read_table(path):
    bels = {}
    prefix = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2:
                raise RamLockError("%s line %d is not understood: %r" % (path, number, line))
            if fields[0] == "prefix":
                prefix = fields[1]
                continue
            if fields[0] in bels:
                raise RamLockError("%s line %d names %s twice" % (path, number, fields[0]))
            bels[fields[0]] = fields[1]
    if not bels:
        raise RamLockError("%s lists no block RAM" % path)
    if not prefix:
        raise RamLockError("%s gives no prefix line" % path)
    for name in bels:
        if not name.startswith(prefix):
            raise RamLockError("%s lists %s, outside its prefix %s" % (path, name, prefix))
    return prefix, bels


def apply(context, path=TABLE):
    prefix, bels = read_table(path)
    taken = set()
    held = 0
    for name, cell in context.cells:
        if cell.type != "DP16KD" or not name.startswith(prefix):
            continue
        if name not in bels:
            raise RamLockError("block RAM %s is not in %s; rewrite the table for this netlist" % (name, path))
        bel = bels.pop(name)
        if bel in taken:
            raise RamLockError("%s is given to two block RAMs" % bel)
        taken.add(bel)
        cell.setAttr("BEL", bel)
        held += 1
    if bels:
        raise RamLockError("%d block RAMs of %s are not in the netlist, first %s" %
                           (len(bels), path, sorted(bels)[0]))
    print("ram_lock: %d block RAMs under %s held at the locations of %s" % (held, prefix, path), flush=True)


if "ctx" in globals():
    apply(ctx)  # noqa: F821 (nextpnr defines ctx)
