#!/usr/bin/env python3
"""Check the pin and bank plan of rme_top and write doc/pin_plan.rst."""

import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Bank supply voltages of the plan
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "3.3", 3: "2.5", 6: "2.5", 7: "3.3"}
FORBIDDEN_BANKS = {4, 8}
TRUE_LVDS_BANKS = {2, 3, 6, 7}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}

# Bank of every interface, by port name
INTERFACE_BANKS = [
    (r"ref_clk_ul$", 7, "reference clock"),
    (r"ref_clk_ur$", 2, "reference clock"),
    (r"ref_clk_ll$", 6, "reference clock"),
    (r"ref_clk_lr$", 3, "reference clock"),
    (r"(board_rst_n|encoder_trigger|top_of_form|status_led)$", 1, "board controls and LEDs"),
    (r"hyperram_", 7, "HyperRAM"),
    (r"(rgmii_|mdc$|mdio$)", 2, "RGMII and MDIO"),
    (r"usb_", 0, "FT232H"),
    (r"link_left$", 6, "head links, left"),
    (r"link_right$", 3, "head links, right"),
]

# Pins that must sit on a dedicated function
DEDICATED = {
    "ref_clk_ul": "ULC_GPLL0T_IN",
    "ref_clk_ur": "URC_GPLL0T_IN",
    "ref_clk_ll": "LLC_GPLL0T_IN",
    "ref_clk_lr": "LRC_GPLL0T_IN",
    "rgmii_rxc": "PCLKT2_0",
    "usb_clkout": "PCLKT0_0",
}

LVDS_PORTS = {"link_left", "link_right"}

# LPF of the release commit, and what its runs showed of it
ROUTED_LPF_SHA256 = "669dc97ab146bac4b60b2ce2509a63d36965dac5dbe1c86289701d4eb43a8750"
ROUTED_TEXT = """This LPF has not changed since commit 97d0b77. It is the one of release 1.1
(929aae4), of release 2.0 (84d4040) and of commits 2232eb7, 89de0ea and acf48ca,
which are not releases, so the spot-color change and the work after it close on the
pins, I/O standards and clock constraints of release 1.1 (``git diff 929aae4 acf48ca
-- fpga/rme_top.lpf`` is empty). In the release run of 929aae4 nextpnr placed every
port on the same site and with the same I/O settings as in the release run of
77c7327 (run record Release 1.1 run on commit 929aae4). In the release run of
84d4040 nextpnr placed every port of seed 1 on the same site and with the same I/O
settings as seed 1 of 929aae4 (run record Release 2.0 run on commit 84d4040). In the
full run of commit 2232eb7 nextpnr placed the 64 I/O cells of every seed on the
sites of the LPF with its I/O type, drive, slew rate and pull mode, and the four
seeds have the same 36 IOLOGIC cells and the same PIO, IOLOGIC and bank settings in
their configurations (run record Full run of commit 2232eb7). Every seed of the
full run of commit 89de0ea has the same I/O cells, sites and settings, the same
IOLOGIC cells and the same PIO, IOLOGIC and bank settings as seed 1 of 2232eb7 (run
record Full run of commit 89de0ea), and every seed of the full run of commit acf48ca
has them all as seed 1 of 89de0ea (run record Full run of commit acf48ca). The only
warning of every seed of these three runs was ``Use of IDDRXN and ODDRXN primitives
on the same pin is unofficial and unsupported!``, which the HyperRAM read capture
causes. The whole-design runs of commits bc92983, 35f04e1, 6150407, 038033c, 77c7327
and 93878f9 used the same LPF, and ecppack packed seed 1 of bc92983, 6150407,
77c7327, 93878f9, 2232eb7, 89de0ea and acf48ca (run records Whole design on commit
bc92983, Whole design on commit 6150407, without the link regions, Release 1.0 run on
commit 77c7327, Routing levers on commit 93878f9, Full run of commit 2232eb7, Full
run of commit 89de0ea, and Full run of commit acf48ca)."""
CHANGED_TEXT = """This LPF differs from the one of the release commit 84d4040, so it has not yet
been placed and routed."""

# Every clock and its frequency in MHz
CLOCK_PORTS = {
    "ref_clk_ul": 25.0, "ref_clk_ur": 25.0, "ref_clk_ll": 25.0, "ref_clk_lr": 25.0,
    "rgmii_rxc": 125.0, "usb_clkout": 60.0,
}
CLOCK_NETS = {
    "core_clk": 50.0, "hyperram_clk": 100.0, "hyperram_clk2x": 200.0,
    "eth_tx_clk": 125.0, "eth_tx_clk90": 125.0,
    "link_left_pll_clk": 200.0, "link_right_pll_clk": 200.0,
    "link_left_eclk": 200.0, "link_left_clk": 100.0,
    "link_right_eclk": 200.0, "link_right_clk": 100.0,
}

NOTES = {
    "ref_clk_ul": "also clocks the ref domain",
    "hyperram_rwds": "A or C pad for input gearing",
    "hyperram_reset_n": "driven at power-up and after a loss of lock",
    "rgmii_rxc": "eth_rx clock",
    "usb_clkout": "usb clock",
    "mdio": "external pull-up expected",
}

errors = []


def error(message):
    errors.append(message)
    print("  error: " + message)


def parse_lpf(path):
    """Return sites, buffer settings and frequencies; every line must parse."""
    sites, buffers, ports_freq, nets_freq = {}, {}, {}, {}
    with open(path) as handle:
        text = handle.read()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            if match.group(1) in sites:
                error("line %d: %s located twice" % (number, match.group(1)))
            sites[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;', line)
        if match:
            settings = dict(item.split("=") for item in match.group(2).split())
            if match.group(1) in buffers:
                error("line %d: %s buffered twice" % (number, match.group(1)))
            buffers[match.group(1)] = settings
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if match:
            table = ports_freq if match.group(1) == "PORT" else nets_freq
            table[match.group(2)] = float(match.group(3))
            continue
        error("line %d: cannot parse '%s'" % (number, raw.strip()))
    return sites, buffers, ports_freq, nets_freq


def parse_top(path):
    """Return the top's ports bit by bit and its declared wires."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+rme_top\s*\((.*?)\);", text, re.S)
    if not header:
        error("no rme_top port list in " + path)
        return {}, set()
    ports = {}
    for raw in header.group(1).splitlines():
        line = raw.split("//", 1)[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            error("cannot parse port line '%s'" % raw.strip())
            continue
        direction, name = match.group(1), match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = (direction, name)
        else:
            ports[name] = (direction, name)
    wires = set(re.findall(r"\bwire\s*(?:\[[^\]]+\])?\s*(\w+)", text))
    return ports, wires


def load_pins():
    with open(IODB) as handle:
        database = json.load(handle)
    if PACKAGE not in database["packages"]:
        error("package %s missing from the database" % PACKAGE)
        return {}, {}
    metadata = {(p["col"], p["row"], p["pio"]): p for p in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["col"], location["row"], location["pio"])
        pins[pin] = dict(metadata.get(key, {}), pin=pin, key=key)
    by_key = {value["key"]: pin for pin, value in pins.items()}
    return pins, by_key


def interface_of(base):
    for pattern, bank, label in INTERFACE_BANKS:
        if re.match(pattern, base):
            return bank, label
    return None, None


def check(lpf_path, top_path):
    print("check_pins: reading " + os.path.relpath(lpf_path, ROOT))
    sites, buffers, ports_freq, nets_freq = parse_lpf(lpf_path)
    print("check_pins: reading " + os.path.relpath(top_path, ROOT))
    ports, wires = parse_top(top_path)
    print("check_pins: reading " + IODB)
    pins, by_key = load_pins()
    print("check_pins: %d ports, %d sites, %d package pins" % (len(ports), len(sites), len(pins)))

    for name in sorted(set(sites) | set(buffers)):
        if name not in ports:
            error("%s is constrained but is not a port of rme_top" % name)

    used = {}
    rows = []
    bank_standards = {}
    for name in sorted(ports, key=lambda n: (ports[n][1], n)):
        direction, base = ports[name]
        site = sites.get(name)
        settings = buffers.get(name, {})
        standard = settings.get("IO_TYPE")
        if site is None:
            error("%s has no site" % name)
            continue
        if standard is None:
            error("%s has no IO_TYPE" % name)
        if site not in pins:
            error("%s: site %s is not a %s pin" % (name, site, PACKAGE))
            continue
        pin = pins[site]
        bank = pin.get("bank")
        if bank is None:
            error("%s: site %s has no bank in the database" % (name, site))
            continue
        if site in used:
            error("%s and %s share site %s" % (name, used[site], site))
        used[site] = name

        if bank in FORBIDDEN_BANKS:
            error("%s is in bank %d, which carries no user signals" % (name, bank))
        planned_bank, label = interface_of(base)
        if planned_bank is None:
            error("%s belongs to no interface of the plan" % name)
        elif bank != planned_bank:
            error("%s is in bank %d, the plan puts %s in bank %d" % (name, bank, label, planned_bank))
        if bank not in BANK_VCCIO and bank not in FORBIDDEN_BANKS:
            error("%s is in bank %d, which has no VCCIO in the plan" % (name, bank))
        if standard is not None:
            if standard not in STANDARD_VCCIO:
                error("%s: unknown IO_TYPE %s" % (name, standard))
            elif bank in BANK_VCCIO and STANDARD_VCCIO[standard] != BANK_VCCIO[bank]:
                error("%s: %s needs VCCIO %s V but bank %d is %s V"
                      % (name, standard, STANDARD_VCCIO[standard], bank, BANK_VCCIO[bank]))
            bank_standards.setdefault(bank, set()).add(STANDARD_VCCIO.get(standard))
        if standard == "LVDS" and ("DRIVE" in settings or "PULLMODE" in settings):
            error("%s: DRIVE and PULLMODE do not apply to LVDS" % name)

        function = pin.get("function", "")
        if base in DEDICATED and function != DEDICATED[base]:
            error("%s must be on %s, %s is %s" % (name, DEDICATED[base], site, function or "a plain pin"))

        pair = ""
        if base in LVDS_PORTS:
            if standard != "LVDS":
                error("%s must be LVDS" % name)
            col, row, pio = pin["key"]
            partner = by_key.get((col, row, "B"))
            if pio != "A":
                error("%s: LVDS output on PIO %s of %s, not an A pin" % (name, pio, site))
            elif partner is None:
                error("%s: the B pin of %s is not bonded" % (name, site))
            elif bank not in TRUE_LVDS_BANKS:
                error("%s: bank %d has no true LVDS outputs" % (name, bank))
            else:
                pair = "%s/%s" % (site, partner)
                if partner in used:
                    error("%s: B pin %s is used by %s" % (name, partner, used[partner]))
                used[partner] = name + " (complement)"
        rows.append((name, site, bank, standard or "", pair, pin.get("dqs", ""), function, direction))

    for bank, voltages in sorted(bank_standards.items()):
        if len(voltages) > 1:
            error("bank %d mixes VCCIO %s" % (bank, ", ".join(sorted(v for v in voltages if v))))

    # HyperRAM data and strobe on A or C pads, which take the 4:1 input gearing
    for name in sorted(n for n in ports if re.match(r"hyperram_(dq|rwds)", n)):
        pad = pins.get(sites.get(name, ""), {}).get("key", (0, 0, None))[2]
        if pad not in ("A", "C"):
            error("%s is on pad %s; input gearing needs an A or C pad" % (name, pad))

    # Every clock has its frequency
    for port, frequency in sorted(CLOCK_PORTS.items()):
        if port not in ports:
            error("clock port %s is not a port of rme_top" % port)
        if port not in ports_freq:
            error("clock port %s has no FREQUENCY" % port)
        elif abs(ports_freq[port] - frequency) > 1e-6:
            error("clock port %s is constrained to %g MHz, the plan says %g"
                  % (port, ports_freq[port], frequency))
    for net, frequency in sorted(CLOCK_NETS.items()):
        if net not in wires:
            error("clock net %s is not declared in rme_top" % net)
        if net not in nets_freq:
            error("clock net %s has no FREQUENCY" % net)
        elif abs(nets_freq[net] - frequency) > 1e-6:
            error("clock net %s is constrained to %g MHz, the plan says %g"
                  % (net, nets_freq[net], frequency))
    for name in sorted(set(ports_freq) - set(CLOCK_PORTS)):
        error("FREQUENCY on %s, which is not a clock of the plan" % name)
    for name in sorted(set(nets_freq) - set(CLOCK_NETS)):
        error("FREQUENCY on net %s, which is not a clock of the plan" % name)

    return rows, ports_freq, nets_freq


DOC_HEAD = """Pin and bank plan
=================

.. This file is generated by scripts/check_pins.py --doc from fpga/rme_top.lpf,
   the port list of fpga/rme_top.v and the Trellis database of the device. Edit
   the LPF and run the script again instead of editing this file.

The prototype uses {count} package pins of the LFE5U-85F-8BG756C in six banks.
Every interface sits in one bank, so each bank has a single VCCIO, and banks 4
and 8 carry no user signals. The head links need true LVDS output drivers, which
exist only on the A/B pairs of the left and right banks at 2.5 V (ECP5 and ECP5-5G
sysIO Usage Guide, section on differential I/O standards), so the left side is in
bank 6 and the right side in bank 3. Each LVDS port is constrained on its A pin,
and the B pin of the pair carries the complement.

.. list-table:: Bank supplies
   :header-rows: 1

   * - Bank
     - VCCIO
     - Interfaces
{banks}

The interfaces take the pins below. The FT232H takes CLKOUT, eight data lines and
five controls. The RGMII port takes four data lines, a control line and a clock in
each direction, plus MDC and MDIO. Two board connections are assumed, because no
board drawing exists yet: SIWU# of the FT232H is tied high, and MDIO has its pull-up
resistor on the board.

.. list-table:: Pins per interface
   :header-rows: 1

   * - Interface
     - Bank
     - Pins
   * - Head links, left (six data pairs and a clock pair)
     - 6
     - {pins[head links, left]}
   * - Head links, right
     - 3
     - {pins[head links, right]}
   * - HyperRAM (DQ0 to DQ7, RWDS, CS#, CK, RESET#)
     - 7
     - {pins[HyperRAM]}
   * - RGMII and MDIO
     - 2
     - {pins[RGMII and MDIO]}
   * - FT232H synchronous FIFO
     - 0
     - {pins[FT232H]}
   * - Encoder trigger, top of form, board reset, three LEDs
     - 1
     - {pins[board controls and LEDs]}
   * - Reference clock, one PLL input per corner
     - 7, 2, 6, 3
     - {pins[reference clock]}

The reference oscillator reaches the four PLLs through a four-output buffer, one
output to the dedicated PLL input pin of each corner, and the upper-left copy
also clocks the ref domain. RXC and CLKOUT enter on primary clock pins. The
HyperRAM data and RWDS sit on A and C pads of bank 7, the only pads on which
nextpnr-ecp5 0.11 routes the 4:1 input gearing (IDDRX2F) that the HyperRAM PHY
uses to capture read data (HyperRAM controller and PHY document). The PHY captures
with the edge clock, so the DQS groups of these pads are not used. The seven pairs
of each link side occupy seven consecutive A/B pairs (rows 59 to 77 of the die
edge), with the clock lane in the middle, to keep pair-to-pair skew small.

{routed}

You check the plan with ``make pins``. The script reads the LPF, the port list
of the top level and the pin database of the device, and it fails unless every
port has a site, an IO_TYPE and a bank voltage that match this plan, every clock
has a FREQUENCY, every site is a pin of the package, the link pairs sit on A pins
with a bonded B pin in banks 2, 3, 6 or 7, no user pin is in banks 4 or 8, and
this document matches what the script writes. The list of banks with true LVDS
outputs is written into the script from the sysIO Usage Guide, because the pin
database does not give it. After a change to the LPF you run
``python3 scripts/check_pins.py --doc doc/pin_plan.rst`` and commit both files.

Pins
----

.. list-table:: Package pins
   :header-rows: 1

   * - Signal
     - Site
     - Bank
     - Standard
     - Pair
     - DQS group
     - Notes
"""

DOC_CLOCKS = """
Clock constraints
-----------------

.. list-table:: FREQUENCY constraints
   :header-rows: 1

   * - Port or net
     - MHz
{clocks}
"""


def render_doc(rows, ports_freq, nets_freq, lpf_text):
    interfaces = {}
    for pattern, bank, label in INTERFACE_BANKS:
        if label not in interfaces.setdefault(bank, []):
            interfaces[bank].append(label)
    banks = "".join("   * - %d\n     - %s V\n     - %s\n" % (bank, BANK_VCCIO[bank], ", ".join(interfaces[bank]))
                    for bank in sorted(BANK_VCCIO))
    pins = {}
    for row in rows:
        label = interface_of(re.sub(r"\[\d+\]$", "", row[0]))[1]
        pins[label] = pins.get(label, 0) + (2 if row[4] else 1)
    digest = hashlib.sha256(lpf_text.encode()).hexdigest()
    routed = ROUTED_TEXT if digest == ROUTED_LPF_SHA256 else CHANGED_TEXT
    body = DOC_HEAD.format(count=len(rows) + sum(1 for r in rows if r[4]), banks=banks, pins=pins,
                           routed=routed)
    for name, site, bank, standard, pair, dqs, function, direction in sorted(rows, key=lambda r: (r[2], r[0])):
        base = re.sub(r"\[\d+\]$", "", name)
        notes = [direction]
        if function:
            notes.append(function)
        if base == "link_left" or base == "link_right":
            lane = int(re.search(r"\[(\d+)\]", name).group(1))
            notes.append("clock lane" if lane == 6 else "lane %d" % lane)
        if base in NOTES:
            notes.append(NOTES[base])
        body += "   * - %s\n     - %s\n     - %d\n     - %s\n     - %s\n     - %s\n     - %s\n" % (
            name, site, bank, standard, pair or "", dqs, ", ".join(notes))
    clocks = "".join("   * - %s\n     - %g\n" % (name, value)
                     for name, value in list(sorted(ports_freq.items())) + list(sorted(nets_freq.items())))
    body += DOC_CLOCKS.format(clocks=clocks)
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=os.path.join(ROOT, "fpga", "rme_top.lpf"))
    parser.add_argument("--top", default=os.path.join(ROOT, "fpga", "rme_top.v"))
    parser.add_argument("--doc", help="write the pin plan to this file instead of comparing")
    parser.add_argument("--compare", default=os.path.join(ROOT, "doc", "pin_plan.rst"),
                        help="committed pin plan that must match the generated text")
    args = parser.parse_args()
    try:
        rows, ports_freq, nets_freq = check(args.lpf, args.top)
    except (OSError, ValueError, KeyError) as problem:
        error("check could not run: %s" % problem)
        rows = []
    if not errors:
        with open(args.lpf) as handle:
            lpf_text = handle.read()
        body = render_doc(rows, ports_freq, nets_freq, lpf_text)
        if args.doc:
            with open(args.doc, "w") as handle:
                handle.write(body)
            print("check_pins: wrote " + os.path.relpath(args.doc, ROOT))
        else:
            print("check_pins: comparing " + os.path.relpath(args.compare, ROOT))
            try:
                with open(args.compare) as handle:
                    committed = handle.read()
            except OSError as problem:
                error("cannot read the pin plan: %s" % problem)
            else:
                if committed != body:
                    old = committed.splitlines()
                    new = body.splitlines()
                    line = next((n for n, pair in enumerate(zip(old, new), 1) if pair[0] != pair[1]),
                                min(len(old), len(new)) + 1)
                    error("%s differs from the generated plan from line %d; run with --doc %s"
                          % (os.path.relpath(args.compare, ROOT), line, os.path.relpath(args.compare, ROOT)))
    if errors:
        print("FAIL check_pins: %d errors" % len(errors))
        return 1
    print("PASS check_pins: %d ports, %d clocks" % (len(rows), len(CLOCK_PORTS) + len(CLOCK_NETS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
