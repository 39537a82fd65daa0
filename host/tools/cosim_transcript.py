#!/usr/bin/env python3
# rme-host commands against the testbench in socket mode
import argparse
import contextlib
import io
import os
import shlex
import sys
import time

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(HOST)
sys.path[:0] = [HOST, os.path.join(ROOT, "tb", "top")]

import socket_run  # noqa: E402
from rme_host import cli, sim  # noqa: E402


def main() -> int:
    parser = argparse.ArgumentParser(description="Run rme-host commands, one after another, on one testbench run "
                                                 "in socket mode and print them as a transcript")
    parser.add_argument("--sim", default=os.path.join(ROOT, "build", "toptb", "real", "Vtb_top"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "toptb"), help="tb/top build folder")
    parser.add_argument("--name", default="cosim_transcript", help="run name for the socket folder and logs")
    parser.add_argument("--cases", default="", help="cases the testbench expects to print, in order")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("commands", nargs="+", help="rme-host command lines without the global options, "
                                                    "each prefixed with its expected exit code, as '1:print ...'")
    args = parser.parse_args()

    socket_dir = os.path.join(args.build, "sockets", args.name)
    log = os.path.join(args.build, "logs", f"{args.name}_tb.log")
    started = time.monotonic()
    try:
        socket_run.start(args.sim, socket_dir, log, args.cases, os.path.join(args.build, "cases"), args.seed,
                         plusargs=[f"+scenario={args.name}"])
    except (RuntimeError, OSError) as error:
        print(f"FAIL cosim_transcript: {error}")
        return 1
    stream, link = sim.connect(socket_dir)
    failures = []

    # run each command on the one connection and show it as typed
    for text in args.commands:
        expected, _, command = text.partition(":")
        argv = shlex.split(command)
        output = io.StringIO()
        with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
            try:
                code = cli.main(argv, connection=(stream, link))
            except SystemExit as stop:
                code = stop.code
        print(f"$ host/rme-host --sim DIR {command}")
        print(output.getvalue(), end="")
        print(f"[exit {code}, simulated time {stream.now() * 1e3:.3f} ms]", flush=True)
        if str(code) != expected:
            failures.append(f"'{command}' exited with {code}, expected {expected}")
        if stream.testbench.verdict is not None:
            failures.append(f"the testbench ended during '{command}'")
            break

    verdict = stream.finish() if stream.testbench.verdict is None else stream.testbench.verdict
    result = socket_run.wait_end(socket_dir, log, 120)
    print(verdict.rstrip())
    print(f"cosim_transcript: {stream.now() * 1e3:.3f} ms simulated in {time.monotonic() - started:.0f} s")
    if not result.startswith("PASS"):
        failures.append(result)
    for failure in failures:
        print(f"FAIL cosim_transcript: {failure}")
    if failures:
        return 1
    print("PASS cosim_transcript")
    return 0


if __name__ == "__main__":
    sys.exit(main())
