#!/usr/bin/env python3
# Content stamps of flow results
import argparse
import hashlib
import os
import subprocess
import sys

TOOLS = {
    "synth": [["yosys", "-V"]],
    "route": [["yosys", "-V"], ["nextpnr-ecp5", "--version"]],
}

SYNTH_FILES = ["fpga/flow/synth.tcl", "fpga/flow/synth.sh"]
ROUTE_FILES = ["fpga/rme_top.lpf", "fpga/flow/full_run.sh", "fpga/flow/ram_lock.py", "fpga/flow/ram_bels.txt"]


class StampError(Exception):
    pass


def fail(text):
    print("FAIL flow_stamp: %s" % text, flush=True)
    sys.exit(2)


def sources():
    # Take the same files as fpga/flow/synth.tcl, which reads every .v under rtl and fpga
    found = []
    for top in ("rtl", "fpga"):
        if not os.path.isdir(top):
            raise StampError("folder %s is missing" % top)
        for folder, _, names in os.walk(top):
            found.extend(os.path.join(folder, name) for name in names if name.endswith(".v"))
    if not found:
        raise StampError("no Verilog source under rtl or fpga")
    return sorted(found)


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise StampError("cannot read %s: %s" % (path, error))
    return digest.hexdigest()


def tool_version(command):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise StampError("cannot run %s: %s" % (" ".join(command), error))
    text = result.stdout.decode(errors="replace").strip().splitlines()
    if result.returncode != 0 or not text:
        raise StampError("%s gave no version" % " ".join(command))
    return text[0].strip()


def inputs(stage, netlist, settings):
    lines = []
    files = sources() + SYNTH_FILES
    if stage == "route":
        files += ROUTE_FILES
    for path in files:
        lines.append("file %s %s" % (file_digest(path), path))
    if stage == "route":
        if not netlist:
            raise StampError("a route stamp needs --netlist")
        lines.append("netlist %s" % file_digest(netlist))
    for command in TOOLS[stage]:
        lines.append("tool %s: %s" % (command[0], tool_version(command)))
    for setting in settings:
        lines.append("setting %s" % setting)
    total = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return ["stage %s" % stage, "digest %s" % total] + lines


def read_stamp(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except FileNotFoundError:
        return None
    except OSError as error:
        raise StampError("cannot read %s: %s" % (path, error))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write", "show"])
    parser.add_argument("stage", choices=sorted(TOOLS))
    parser.add_argument("stamp", help="stamp file beside the result")
    parser.add_argument("--result", action="append", default=[], help="file the stamp vouches for")
    parser.add_argument("--netlist", help="synthesized netlist, for a route stamp")
    parser.add_argument("--setting", action="append", default=[], help="option that changes the result")
    parser.add_argument("--inputs", help="inputs taken by 'show' before the stage ran, for 'write'")
    args = parser.parse_args()

    try:
        # Stamp the inputs as they were when the stage started, not as they are now
        if args.action == "write" and args.inputs:
            current = read_stamp(args.inputs)
            if not current or len(current) < 3 or current[0] != "stage %s" % args.stage:
                fail("%s holds no %s inputs" % (args.inputs, args.stage))
        else:
            current = inputs(args.stage, args.netlist, args.setting)
        if args.action == "show":
            print("\n".join(current))
            return

        if args.action == "write":
            for path in args.result:
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    fail("result %s is missing or empty, so no stamp is written" % path)
            current += ["result %s %s" % (file_digest(path), path) for path in args.result]
            temporary = args.stamp + ".new"
            with open(temporary, "w") as handle:
                handle.write("\n".join(current) + "\n")
            os.replace(temporary, args.stamp)
            print("flow_stamp: %s stamp %s written" % (args.stage, current[1].split()[1][:16]))
            return

        # Compare the inputs and then the results themselves
        stored = read_stamp(args.stamp)
        if stored is None:
            print("flow_stamp: no %s stamp at %s, the stage runs" % (args.stage, args.stamp))
            sys.exit(1)
        inputs_stored = [line for line in stored if not line.startswith("result ")]
        if inputs_stored != current:
            changed = sorted(set(inputs_stored) ^ set(current))
            changed = [line for line in changed if not line.startswith(("digest ", "stage "))]
            print("flow_stamp: %s inputs changed, the stage runs (first difference: %s)" %
                  (args.stage, changed[0] if changed else "order of inputs"))
            sys.exit(1)
        results = [line.split(" ", 2) for line in stored if line.startswith("result ")]
        if not results:
            print("flow_stamp: %s stamp at %s names no result, the stage runs" % (args.stage, args.stamp))
            sys.exit(1)
        for _, digest, path in results:
            if not os.path.isfile(path) or file_digest(path) != digest:
                print("flow_stamp: result %s is missing or differs from its stamp, the stage runs" % path)
                sys.exit(1)
        print("flow_stamp: %s stamp %s matches every input and result, the stage is skipped" %
              (args.stage, current[1].split()[1][:16]))
    except StampError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
