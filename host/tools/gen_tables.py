#!/usr/bin/env python3
# Register and probe table generator
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

ACCESS_WORDS = {"read": "RO", "write": "WO", "read, write": "RW"}
ACCESS_CODES = {"RO", "WO", "RW", "RW1C"}
NAME_PATTERN = re.compile(r"^[A-Z][A-Z0-9_]*$")
PROBE_PATTERN = re.compile(r"^``([a-z][a-z0-9_]*)``$")
BITS_PATTERN = re.compile(r"^\[(\d+)(?::(\d+))?\]$")
FIELD_PATTERN = re.compile(r"(?:^|(?<=, )|(?<=: )|(?<=\. ))\[(\d+)(?::(\d+))?\] ")


class TableError(Exception):
    pass


def list_tables(path):
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. list-table:: (.+)$", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1).strip()
        rows = []
        cell = None
        while index < len(lines):
            text = lines[index]
            if text.strip() == "" or re.match(r"^   :[\w-]+:", text):
                index += 1
                continue
            if not text.startswith("   "):
                break
            row_start = re.match(r"^   \* - ?(.*)$", text)
            cell_start = re.match(r"^     - ?(.*)$", text)
            if row_start:
                rows.append([row_start.group(1)])
                cell = rows[-1]
            elif cell_start and cell is not None:
                cell.append(cell_start.group(1))
            elif text.startswith("       ") and cell is not None:
                cell[-1] = cell[-1] + " " + text.strip()
            else:
                raise TableError(f"{path}: table '{title}': unparsed line {index + 1}: {text!r}")
            index += 1
        if title in tables:
            raise TableError(f"{path}: two tables named '{title}'")
        tables[title] = rows
    return tables


def table(tables, path, title, header):
    if title not in tables:
        raise TableError(f"{path}: table '{title}' is missing")
    rows = tables[title]
    if not rows or rows[0] != header:
        raise TableError(f"{path}: table '{title}' has header {rows[0] if rows else None}, expected {header}")
    for row in rows[1:]:
        if len(row) != len(header):
            raise TableError(f"{path}: table '{title}': row {row} has {len(row)} cells, expected {len(header)}")
    return rows[1:]


def number(text, where):
    try:
        return int(text.replace(",", ""), 0)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None


def bit_range(text, where):
    match = BITS_PATTERN.match(text)
    if not match:
        raise TableError(f"{where}: '{text}' is not a bit range")
    msb = int(match.group(1))
    lsb = int(match.group(2)) if match.group(2) is not None else msb
    if lsb > msb:
        raise TableError(f"{where}: bit range {text} runs upwards")
    return msb, lsb


def fields_from_text(text):
    starts = list(FIELD_PATTERN.finditer(text))
    fields = []
    for position, match in enumerate(starts):
        end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
        description = text[match.end():end].split(". ")[0].strip().rstrip(",.").strip()
        if description == "used":
            description = text[:match.start()].strip().rstrip(",").strip() + ", " + match.group(0) + "used"
        msb = int(match.group(1))
        lsb = int(match.group(2)) if match.group(2) is not None else msb
        fields.append((msb, lsb, description))
    if not fields:
        fields.append((31, 0, text.strip().rstrip(".")))
    return fields


def core_registers(path):
    tables = list_tables(path)
    rows = table(tables, path, "Core registers", ["Address", "Name", "Access", "Reset", "Fields"])
    registers = []
    for address_text, name, access, reset_text, field_text in rows:
        where = f"{path}: register {name}"
        if address_text.startswith("0x0400 to"):
            continue
        if not NAME_PATTERN.match(name):
            raise TableError(f"{where}: bad name")
        if access not in ACCESS_CODES:
            raise TableError(f"{where}: unknown access '{access}'")
        address = number(address_text, where)
        if reset_text in ("live", "see below"):
            reset = None
        elif reset_text.startswith("reads "):
            reset = number(reset_text[6:], where)
        else:
            reset = number(reset_text, where)
        if field_text == "See below":
            title = f"{name} (0x{address:04X})"
            matches = [key for key in tables if key == title or key.startswith(title + ",")]
            if len(matches) != 1:
                raise TableError(f"{where}: field table '{title}' is missing")
            fields = []
            for bits, description in table(tables, path, matches[0], tables[matches[0]][0]):
                msb, lsb = bit_range(bits, f"{where} field")
                fields.append((msb, lsb, description.rstrip(".")))
        else:
            fields = fields_from_text(field_text)
        registers.append((name, address, access, reset, fields))

    # the MAC counters have their own table
    for address_text, name, counter, cleared in table(tables, path, "MAC counters",
                                                       ["Address", "Name", "Counter", "Cleared by"]):
        where = f"{path}: MAC counter {name}"
        if not NAME_PATTERN.match(name):
            raise TableError(f"{where}: bad name")
        registers.append((name, number(address_text, where), "RO", 0, [(31, 0, f"{counter}, cleared by {cleared}")]))
    return registers


def probe_table(path):
    tables = list_tables(path)
    rows = table(tables, path, "Trace probes", ["Bits", "Name", "Meaning"])
    probes = []
    for bits, name_text, meaning in rows:
        match = PROBE_PATTERN.match(name_text)
        if not match:
            raise TableError(f"{path}: probe name '{name_text}' is not a literal signal name")
        msb, lsb = bit_range(bits, f"{path}: probe {match.group(1)}")
        probes.append((match.group(1), msb, lsb, meaning.rstrip(".")))
    covered = sorted(bit for _, msb, lsb, _ in probes for bit in range(lsb, msb + 1))
    if covered != list(range(36)):
        raise TableError(f"{path}: the probe table does not cover bits 0 to 35 exactly once")
    return probes


def local_registers(path):
    tables = list_tables(path)
    rows = table(tables, path, "Local registers", ["Address", "Name", "Access", "Content"])
    registers = []
    domains = None
    identification = None
    for address_text, name, access_text, content in rows:
        where = f"{path}: local register {name}"
        if not NAME_PATTERN.match(name):
            raise TableError(f"{where}: bad name")
        if access_text not in ACCESS_WORDS:
            raise TableError(f"{where}: unknown access '{access_text}'")
        address = number(address_text, where)
        if name == "RESET_REQUEST":
            listed = re.search(r"bit (0 \w+(?:, \d+ \w+)*)", content)
            if not listed:
                raise TableError(f"{where}: no domain list")
            pairs = [item.split() for item in listed.group(1).split(", ")]
            if [int(bit) for bit, _ in pairs] != list(range(len(pairs))):
                raise TableError(f"{where}: domain bits are not 0 to {len(pairs) - 1} in order")
            domains = [domain for _, domain in pairs]
            fields = [(len(pairs) - 1, 0, "reset request, one bit a domain")]
        elif name == "IDENTIFICATION":
            found = re.search(r"0x[0-9A-Fa-f]{8}", content)
            if not found:
                raise TableError(f"{where}: no identification value")
            identification = int(found.group(0), 16)
            fields = [(31, 0, "identification")]
        else:
            fields = fields_from_text(re.sub(r"^[a-z ]+: ", "", content))
        registers.append((name, address, ACCESS_WORDS[access_text], None, fields))
    if domains is None or identification is None:
        raise TableError(f"{path}: RESET_REQUEST or IDENTIFICATION is missing")
    return registers, domains, identification


def render_register(register):
    name, address, access, reset, fields = register
    lines = [f"    {name!r}: Register({name!r}, 0x{address:04X}, {access!r}, "
             f"{'None' if reset is None else f'0x{reset:08X}'}, ("]
    for msb, lsb, description in fields:
        lines.append(f"        Field({msb}, {lsb}, {description!r}),")
    lines.append("    )),")
    return lines


def render_registers(core, local, domains, identification):
    lines = [
        "# Register tables",
        "# Generated by host/tools/gen_tables.py from doc/interface.rst (Core registers, MAC counters)",
        "# and doc/host_port.rst (Local registers). Do not edit, run the generator.",
        "from .records import Field, Register",
        "",
        "REGISTERS = {",
    ]
    for register in core:
        lines += render_register(register)
    lines += ["}", "", "LOCAL_REGISTERS = {"]
    for register in local:
        lines += render_register(register)
    lines += ["}", "", f"RESET_DOMAINS = {domains!r}", "", f"IDENTIFICATION = 0x{identification:08X}", ""]
    return "\n".join(lines)


def render_probes(probes):
    lines = [
        "# Trace probe table",
        "# Generated by host/tools/gen_tables.py from doc/interface.rst (Trace probes).",
        "# Do not edit, run the generator.",
        "from .records import Probe",
        "",
        "PROBES = [",
    ]
    for name, msb, lsb, meaning in sorted(probes, key=lambda probe: probe[2]):
        lines.append(f"    Probe({name!r}, {msb}, {lsb}, {meaning!r}),")
    lines += ["]", "", "PROBE_BITS = 36", ""]
    return "\n".join(lines)


def rtl_probes(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"assign\s+trace_probe\s*=\s*\{([^}]*)\}\s*;", text)
    if not match:
        raise TableError(f"{path}: no trace_probe assignment")
    names = [name.strip() for name in match.group(1).split(",")]
    widths = []
    for name in names:
        declared = re.search(r"^\s*wire\s*(?:\[(\d+):(\d+)\])?\s*(?:\w+\s*,\s*)*" + re.escape(name) + r"\b", text, re.M)
        if not declared:
            raise TableError(f"{path}: no declaration of {name}")
        widths.append(int(declared.group(1)) - int(declared.group(2)) + 1 if declared.group(1) else 1)
    probes = []
    bit = sum(widths)
    if bit != 36:
        raise TableError(f"{path}: trace_probe is {bit} bits wide")
    for name, width in zip(names, widths):
        probes.append((name, bit - 1, bit - width))
        bit -= width
    return probes


def main():
    parser = argparse.ArgumentParser(description="Generate rme_host/registers.py and rme_host/probes.py")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc"), help="folder with interface.rst and host_port.rst")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "rme_subsystem.v"),
                        help="subsystem source whose trace_probe assignment the probe table must match")
    parser.add_argument("--out", default=os.path.join(ROOT, "host", "rme_host"), help="output folder")
    args = parser.parse_args()

    try:
        interface = os.path.join(args.doc, "interface.rst")
        host_port = os.path.join(args.doc, "host_port.rst")
        core = core_registers(interface)
        local, domains, identification = local_registers(host_port)
        probes = probe_table(interface)

        # check the probe table against the RTL
        documented = sorted((name, msb, lsb) for name, msb, lsb, _ in probes)
        assigned = sorted(rtl_probes(args.rtl))
        if documented != assigned:
            missing = set(assigned) - set(documented)
            extra = set(documented) - set(assigned)
            raise TableError(f"probe table differs from {args.rtl}: not documented {sorted(missing)}, "
                             f"not in the RTL {sorted(extra)}")

        for name, text in (("registers.py", render_registers(core, local, domains, identification)),
                           ("probes.py", render_probes(probes))):
            with open(os.path.join(args.out, name), "w", encoding="utf-8") as handle:
                handle.write(text)
    except (TableError, OSError) as error:
        print(f"FAIL gen_tables: {error}")
        return 1
    print(f"gen_tables: {len(core)} core registers, {len(local)} local registers, {len(domains)} reset domains, "
          f"{len(probes)} probes written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
