#!/usr/bin/env python3
# Top-level testbench in socket mode

import argparse
import os
import subprocess
import sys
import time

SOCKET_NAMES = ("bytes.sock", "frames.sock")


def start(sim, socket_dir, log, cases="", case_root=None, seed=1, wall_limit=3600, plusargs=(), wait=120.0):
    """Start the testbench in the background and return its pid once both sockets listen."""
    os.makedirs(socket_dir, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    for name in SOCKET_NAMES + ("testbench.pid",):
        path = os.path.join(socket_dir, name)
        if os.path.exists(path):
            os.unlink(path)
    command = ["timeout", str(wall_limit), sim, f"+host_sockets={os.path.abspath(socket_dir)}",
               f"+host_cases={cases}", f"+seed={seed}", f"+verilator+seed+{seed}"]
    if case_root:
        command.append(f"+case_root={os.path.abspath(case_root)}")
    command += list(plusargs)
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                   start_new_session=True)
    with open(os.path.join(socket_dir, "testbench.pid"), "w") as pid_file:
        pid_file.write(f"{process.pid}\n")

    # Wait for both sockets, or for the testbench to stop without them
    deadline = time.monotonic() + wait
    while not all(os.path.exists(os.path.join(socket_dir, name)) for name in SOCKET_NAMES):
        if process.poll() is not None:
            raise RuntimeError(f"testbench stopped with status {process.returncode} before listening:\n"
                               + tail(log))
        if time.monotonic() > deadline:
            process.kill()
            raise RuntimeError(f"testbench not listening in {socket_dir} after {wait:.0f} s:\n" + tail(log))
        time.sleep(0.05)
    return process.pid


def tail(log, lines=10):
    try:
        with open(log, errors="replace") as text:
            return "".join(text.readlines()[-lines:])
    except OSError:
        return "(no log)\n"


def running(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    return not open(f"/proc/{pid}/stat").read().split(") ")[-1].startswith("Z")


def wait_end(socket_dir, log, limit=600.0):
    """Wait for the testbench to end and return its result line."""
    try:
        with open(os.path.join(socket_dir, "testbench.pid")) as pid_file:
            pid = int(pid_file.read())
    except (OSError, ValueError):
        return f"FAIL socket_run: no testbench started in {socket_dir}"
    deadline = time.monotonic() + limit
    while running(pid):
        if time.monotonic() > deadline:
            return f"FAIL socket_run: testbench {pid} still running after {limit:.0f} s"
        time.sleep(0.2)
    results = [line.rstrip() for line in open(log, errors="replace") if line.startswith(("PASS tb_top", "FAIL tb_top"))]
    return results[-1] if results else "FAIL socket_run: the testbench log has no result line"


def main():
    parser = argparse.ArgumentParser(description="Start the top-level testbench in socket mode, or wait for its end")
    commands = parser.add_subparsers(dest="command", required=True)
    starting = commands.add_parser("start", help="start the testbench and return once its sockets listen")
    starting.add_argument("--sim", required=True, help="the tb/top simulator (build/toptb/real/Vtb_top)")
    starting.add_argument("--dir", required=True, help="socket folder")
    starting.add_argument("--log", required=True, help="testbench log")
    starting.add_argument("--cases", default="", help="cases the host prints, in order, e.g. short,short")
    starting.add_argument("--case-root", help="folder of the expanded cases (build/toptb/cases)")
    starting.add_argument("--seed", type=int, default=1)
    starting.add_argument("--wall-limit", type=int, default=3600, help="wall seconds before the testbench is killed")
    starting.add_argument("plusargs", nargs="*", help="further plusargs, after --")
    waiting = commands.add_parser("wait", help="wait for the testbench to end and print its result line")
    waiting.add_argument("--dir", required=True)
    waiting.add_argument("--log", required=True)
    waiting.add_argument("--limit", type=float, default=600.0, help="wall seconds to wait")
    args = parser.parse_args()

    if args.command == "start":
        try:
            pid = start(args.sim, args.dir, args.log, args.cases, args.case_root, args.seed, args.wall_limit,
                        args.plusargs)
        except (RuntimeError, OSError) as error:
            print(f"FAIL socket_run: {error}")
            return 1
        print(f"socket_run: testbench {pid} listening in {args.dir}, log {args.log}")
        return 0

    result = wait_end(args.dir, args.log, args.limit)
    print(result)
    return 0 if result.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
