#!/usr/bin/env python3
# Reference line sequencer for the equivalence proof
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="rme_line_sequencer.v of the reference commit")
parser.add_argument("output")
parser.add_argument("--colors", type=int, default=4)
args = parser.parse_args()

text = open(args.source).read()
width = 9 * args.colors

# Rename the module, so that both sequencers can be read into one design
header = "module rme_line_sequencer #("
if text.count(header) != 1:
    sys.exit("FAIL sequencer_reference: '%s' not found once in %s" % (header, args.source))
text = text.replace(header, "module rme_line_sequencer_ref #(")

# Fan each single address register out to one copy per color on the new port width
for name in ("store_rd_addr", "store_wr_addr"):
    declaration = "    output reg  [8:0]   %s," % name
    if text.count(declaration) != 1:
        sys.exit("FAIL sequencer_reference: the port declaration of %s is not the single "
                 "9-bit register it replaces" % name)
    text = text.replace(declaration, "    output wire [%d:0]  %s_port," % (width - 1, name))
    text = re.sub(r"\b%s\b" % name, name + "_single", text)
    text = text.replace("%s_port," % name, "%s," % name)

body = "\n);\n"
if body not in text:
    sys.exit("FAIL sequencer_reference: the end of the port list was not found")
text = text.replace(body, body + """
    reg [8:0] store_rd_addr_single;
    reg [8:0] store_wr_addr_single;

    assign store_rd_addr = {%d{store_rd_addr_single}};
    assign store_wr_addr = {%d{store_wr_addr_single}};
""" % (args.colors, args.colors), 1)

# Give the reference the printing flag of STATUS bit 5 from its own queue flags, so
# the new port is compared and every other port stays as it was
last_port = "    output wire [2:0]   status_pages_queued\n);"
if last_port not in text or "status_page_printing" in text:
    sys.exit("FAIL sequencer_reference: status_pages_queued is not the last port of %s" % args.source)
text = text.replace(last_port, "    output wire [2:0]   status_pages_queued,\n"
                               "    output wire         status_page_printing\n);")
# Gate the reference's top-of-form edge with print enable, where release 1.1 gated
# the pin ahead of the sequencer
port = "    input  wire         top_of_form,\n"
edge = "    wire top_of_form_edge     = pins[1] && !pins_last[1];"
if text.count(port) != 1 or text.count(edge) != 1 or "print_enable" in text:
    sys.exit("FAIL sequencer_reference: the top-of-form port or edge of %s is not the ungated one" % args.source)
text = text.replace(port, port + "    input  wire         print_enable,\n")
text = text.replace(edge, edge[:-1] + " && print_enable;")

end = "\nendmodule"
if text.count(end) != 1:
    sys.exit("FAIL sequencer_reference: the end of the module was not found once")
text = text.replace(end, "\n    assign status_page_printing = |(queue_started & ~queue_reported);\n" + end)

open(args.output, "w").write(text)
print("sequencer_reference: %s written, address registers fanned out to %d colors, printing flag and top-of-form gate added"
      % (args.output, args.colors))
