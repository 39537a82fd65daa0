#!/usr/bin/env python3
# Host software against the RTL in co-simulation
import argparse
import os
import re
import signal
import subprocess
import sys
import time

TESTS = os.path.dirname(os.path.abspath(__file__))
HOST = os.path.dirname(TESTS)
ROOT = os.path.dirname(HOST)
sys.path[:0] = [HOST, os.path.join(ROOT, "tb", "top")]

from rme_host import codec, sim  # noqa: E402
from rme_host.client import HostPort, HostPortError  # noqa: E402
from rme_host.download import Sender, frames_from_case  # noqa: E402
from rme_host.jobs import capture_trace, print_case, write_vcd  # noqa: E402
import socket_run  # noqa: E402

CORE_ID = 0x524D4501
IDENTIFICATION = 0x524D4531
ENGINE_TIMEOUT = 2 ** 20 / 60e6
LEFT_LINE_SENT = 1 << 14
DETAIL_REASONS = {"lane_cycles": 3, "placements": 4, "bursts": 5, "bytes": 6, "clocks": 7, "finish": 14}

# A print job makes a few dozen register accesses, and each waits for the FT232H
# latency timer, so the print runs set it to 50 us to stay within the CI time. The
# stall run keeps the device's 1 ms.
FAST_USB = "+usb_latency_us=50"


class CosimError(Exception):
    pass


class Run:
    def __init__(self, name, build, sim_path, cases, plusargs):
        self.name = name
        self.build = build
        self.cases = cases
        self.socket_dir = os.path.join(build, "sockets", f"cosim_{name}")
        self.testbench_log = os.path.join(build, "logs", f"cosim_{name}_tb.log")
        self.sim_path = sim_path
        self.plusargs = [f"+scenario=cosim_{name}"] + plusargs
        self.failures = []
        self.stream = self.link = None

    def say(self, text):
        print(f"cosim {self.name}: {text}", flush=True)

    def check(self, condition, text):
        if not condition:
            self.failures.append(text)
            self.say(f"error: {text}")

    def case_dir(self, case):
        return os.path.join(self.build, "cases", case)

    def start(self):
        socket_run.start(self.sim_path, self.socket_dir, self.testbench_log, ",".join(self.cases),
                         os.path.join(self.build, "cases"), plusargs=self.plusargs)
        self.say(f"testbench listening, cases '{','.join(self.cases)}', log {self.testbench_log}")

    def connect(self):
        self.stream, self.link = sim.connect(self.socket_dir)
        return self.stream, self.link

    def end(self, verdict=None):
        if verdict is None and self.stream is not None:
            testbench = self.stream.testbench
            verdict = testbench.verdict if testbench.verdict is not None or not testbench.sockets \
                else self.stream.finish()
        result = socket_run.wait_end(self.socket_dir, self.testbench_log, 120)
        for line in (verdict or "").splitlines():
            self.say(f"testbench: {line}")
        self.check(result.startswith("PASS tb_top"), f"testbench result '{result}'")

    def testbench_lines(self, pattern):
        with open(self.testbench_log, errors="replace") as log:
            return [line.rstrip() for line in log if re.search(pattern, line)]


def expected_pages(case_dir):
    # queue.txt lines: page address number bands admission detail spoil_line cause
    pages = []
    with open(os.path.join(case_dir, "queue.txt")) as queue:
        for line in queue:
            words = line.split()
            if words and words[0] == "page":
                pages.append(dict(number=int(words[2]), admission=words[4], detail=words[5],
                                  spoil_line=int(words[6])))
    bands = {}
    with open(os.path.join(case_dir, "summary.txt")) as summary:
        for line in summary:
            found = re.match(r"page (\d+) at .*: over_budget \S+ in band (\d+)", line)
            if found:
                bands[int(found.group(1))] = int(found.group(2))
    for page in pages:
        page["band"] = bands.get(page["number"])
    return pages


def wait_ready(run, port):
    run.check(port.identify() == IDENTIFICATION, "wrong host port identification")
    deadline = run.stream.now() + 0.05
    while port.read("STATUS") & 0x14 != 0x10:
        if run.stream.now() > deadline:
            raise CosimError("HyperRAM not ready, or the directory still busy, 50 ms after start")
    run.say(f"engine ready at {run.stream.now() * 1e3:.3f} ms")


def check_printed(run, case, outcomes):
    expected = [page["number"] for page in expected_pages(run.case_dir(case))]
    run.check([outcome.page for outcome in outcomes] == expected,
              f"{case}: outcomes for pages {[outcome.page for outcome in outcomes]}, expected {expected}")
    for outcome in outcomes:
        run.check(outcome.kind == "printed", f"{case}: page {outcome.page} {outcome.kind}, not printed")


class RecordingLink:
    # Frame link that keeps the download header of every host frame
    def __init__(self, link):
        self.inner = link
        self.mac = link.mac
        self.sent = []

    def send(self, frame):
        self.sent.append((self.inner.now(), frame[14], int.from_bytes(frame[18:22], "big"),
                          int.from_bytes(frame[22:24], "big")))
        self.inner.send(frame)

    def receive(self, timeout):
        return self.inner.receive(timeout)

    def now(self):
        return self.inner.now()

    def close(self):
        self.inner.close()


# HR-2: three jobs in one run, each with a sender of its own as a new process has
def scenario_print_twice(run):
    stream, link = run.connect()
    port = HostPort(stream)
    wait_ready(run, port)
    for case in run.cases:
        outcomes = print_case(port, Sender(link), run.case_dir(case), log=run.say)
        check_printed(run, case, outcomes)
    run.end()


# HR-3: a core reset while the page prints, and the job ending it in a new session,
# after a usb reset in a command and a download with a frame dropped on the wire
def scenario_core_reset(run):
    stream, inner = run.connect()
    link = RecordingLink(inner)
    port = HostPort(stream)
    wait_ready(run, port)

    # cut a register write with a usb reset, then resynchronize
    port.write("PAGE_ADDRESS", 0x00123400)
    stream.write(codec.encode_command(codec.OP_WRITE, 0x0100, 0x00055500)[:4])
    run.say(stream.control("usb_reset"))
    stream.read(64, 0.0005)
    port.resync()
    run.say(f"resynchronized at {stream.now() * 1e3:.3f} ms")
    run.check(port.read("PAGE_ADDRESS") == 0x00123400, "PAGE_ADDRESS changed by a write cut by the usb reset")

    run.say(stream.control("drop_frame 6"))
    reset = {}

    def log(text):
        run.say(text)
        if reset or not text.startswith("queued page"):
            return
        deadline = stream.now() + 0.02
        while stream.now() < deadline:
            lines = port.read("LINES_SENT")
            if port.read("STATUS") & 0x20 and lines >= 4:
                reset.update(time=stream.now(), lines=lines)
                run.say(f"core reset after {lines} lines at {stream.now() * 1e3:.3f} ms")
                port.reset(["core"])
                return
        reset.update(time=None)

    outcomes = print_case(port, Sender(link), run.case_dir("short"), log=log)
    run.check(reset.get("time") is not None, "the page never printed four lines, so no reset was made")
    check_printed(run, "short", outcomes)
    sessions = []
    for _, kind, _, session in link.sent:
        if kind == 1 and session not in sessions:
            sessions.append(session)
    run.say(f"sessions {sessions}")
    run.check(len(sessions) == 2, f"{len(sessions)} sessions opened, expected one before and one after the reset")
    numbers = [(session, sequence) for _, kind, sequence, session in link.sent if kind != 1]
    again = len(numbers) - len(set(numbers))
    run.say(f"{len(link.sent)} host frames sent, {again} sent again")
    run.check(again > 0, "a frame was dropped on the wire but none was sent again")
    run.end()
    run.check(run.testbench_lines(r"host frame \d+ of \d+ bytes dropped"), "the testbench dropped no frame")
    run.check(run.testbench_lines(r"^reset of core"), "the testbench log shows no core reset")


# HR-3: the command-line tool on a case whose pages are refused
def scenario_refusals(run):
    case = run.cases[0]
    command = [sys.executable, os.path.join(HOST, "rme-host"), "--sim", run.socket_dir, "--finish",
               "print", run.case_dir(case)]
    run.say("running " + " ".join(command[1:]))
    result = subprocess.run(command, capture_output=True, text=True, timeout=1500)
    lines = result.stdout.splitlines()
    for line in lines + result.stderr.splitlines():
        run.say(f"rme-host: {line}")

    pages = expected_pages(run.case_dir(case))
    want = 0 if all(page["admission"] == "admitted" for page in pages) else 1
    run.check(result.returncode == want, f"rme-host exit code {result.returncode}, expected {want}")
    for page in pages:
        number = page["number"]
        if page["admission"] == "admitted":
            run.check(f"page {number} printed" in lines, f"no line 'page {number} printed'")
            continue
        reason = DETAIL_REASONS[page["detail"]]
        pattern = rf"page {number} refused: .*reason {reason}\b.*\b{page['band']}$"
        run.check(any(re.match(pattern, line) for line in lines),
                  f"no report of page {number} refused with reason {reason} in band {page['band']}")
    verdict = "\n".join(line for line in lines if line.startswith(("PASS tb_top", "FAIL tb_top", "  error")))
    run.end(verdict)


# HR-1: a register access that times out in the engine, and the read after it
def scenario_stall(run):
    stream, _ = run.connect()
    port = HostPort(stream)
    wait_ready(run, port)
    port.write("PAGE_BYTES", 0x00000ABC)

    run.say(stream.control("stall_register"))
    start = stream.now()
    try:
        value = port.read("PAGE_BYTES")
        run.check(False, f"the stalled read returned 0x{value:08X} instead of status 3")
    except HostPortError as error:
        held = stream.now() - start
        run.say(f"stalled read: status {error.status} after {held * 1e3:.3f} ms")
        run.check(error.status == codec.STATUS_TIMEOUT, f"status {error.status}, expected 3")
        run.check(held >= ENGINE_TIMEOUT, f"status 3 after {held * 1e3:.3f} ms, before the engine's time-out")
    value = port.read("ID")
    run.say(f"read of ID after the time-out: 0x{value:08X}")
    run.check(value == CORE_ID, "the read after the time-out did not return its own value")
    run.end()
    run.check(run.testbench_lines("held register response handed over"),
              "the testbench never handed the held response to the host port")


def doc_probes():
    # probe names and bits from the trace probe table of the interface document
    with open(os.path.join(ROOT, "doc", "interface.rst")) as document:
        text = document.read()
    section = text[text.index("Trace probes\n"):]
    probes = {}
    for msb, lsb, name in re.findall(r"\* - \[(\d+)(?::(\d+))?\]\n\s+- ``(\w+)``", section):
        probes[name] = (int(msb), int(lsb or msb))
    if sum(msb - lsb + 1 for msb, lsb in probes.values()) != 36:
        raise CosimError("the trace probe table of doc/interface.rst does not give 36 bits")
    return probes


def read_vcd(path, probes):
    with open(path) as vcd:
        text = vcd.read()
    scale = re.search(r"\$timescale\s+(\d+)\s*(ns|ps|us)\s+\$end", text)
    if not scale:
        raise CosimError("the VCD has no time scale")
    unit_ns = int(scale.group(1)) * {"ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    variables = {}
    for width, identifier, name in re.findall(r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\w+)(?:\s+\[[^\]]*\])?\s+\$end", text):
        variables[identifier] = (name, int(width))
    names = {name: width for name, width in variables.values()}
    wanted = {name: msb - lsb + 1 for name, (msb, lsb) in probes.items()}
    wanted["trigger"] = 1
    if names != wanted:
        raise CosimError(f"VCD variables {sorted(names.items())} differ from the probe table")

    body = text[text.index("$enddefinitions"):].split("\n")[1:]
    current = {name: 0 for name in names}
    changes = {}
    time_ns = None
    for line in body:
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            if time_ns is not None:
                changes[time_ns] = dict(current)
            time_ns = int(line[1:]) * unit_ns
            continue
        if line.startswith("b"):
            value, identifier = line[1:].split()
            current[variables[identifier][0]] = int(value, 2)
        else:
            current[variables[line[1:]][0]] = int(line[0])
    return changes


def scenario_trace(run):
    stream, link = run.connect()
    port = HostPort(stream)
    wait_ready(run, port)
    probes = doc_probes()
    vcd_path = os.path.join(run.socket_dir, "trace.vcd")
    record_path = os.path.join(run.socket_dir, "probes.txt")
    captured = {}

    def log(text):
        run.say(text)
        if captured or not text.startswith("queued page"):
            return
        trace = capture_trace(port, LEFT_LINE_SENT, LEFT_LINE_SENT, 2000)
        captured["trace"] = trace
        run.say(f"trace: {len(trace.samples)} samples, trigger at {trace.trigger_index}, "
                f"{'wrapped' if trace.wrapped else 'not wrapped'}, done at {stream.now() * 1e3:.3f} ms")
        write_vcd(trace, vcd_path)
        run.say(stream.control(f"probe_record {record_path}"))

        # cut a read-out of the same samples with a usb reset, then read them again
        addresses = port.local_read("TRACE_ADDRESSES")
        first = (addresses >> 16) & 0x1FFF
        stream.write(codec.encode_command(codec.OP_TRACE_READ, first=first, count=8192))
        part = stream.read(2000, 0.0005)
        run.say(f"{len(part)} bytes of a trace read, then {stream.control('usb_reset')}")
        stream.read(1 << 16, 0.001)
        port.resync()
        again = port.trace_read(first, 2048)
        run.check(again == trace.samples[:2048], "the samples read after the usb reset differ from the capture")

    outcomes = print_case(port, Sender(link), run.case_dir("short"), log=log)
    check_printed(run, "short", outcomes)
    if "trace" not in captured:
        raise CosimError("no page was queued, so no trace was captured")
    trace = captured["trace"]

    # record: ring address, core clock, value, oldest first
    with open(record_path) as record_file:
        record = [line.split() for line in record_file if not line.startswith("#")]
    values = [int(value, 16) for _, _, value in record]
    clocks = [int(clock) for _, clock, _ in record]
    run.check(len(values) == 8192, f"the probe record holds {len(values)} samples")
    run.check(all(later - earlier == 1 for earlier, later in zip(clocks, clocks[1:])),
              "the recorded samples are not one per core clock")

    changes = read_vcd(vcd_path, probes)
    samples = []
    trigger_index = None
    times = sorted(changes)
    state = None
    for index in range(len(values)):
        time_ns = index * 20.0
        while times and times[0] <= time_ns:
            state = changes[times.pop(0)]
        if state is None:
            raise CosimError("the VCD has no value at time 0")
        sample = 0
        for name, (msb, lsb) in probes.items():
            sample |= state[name] << lsb
        samples.append(sample)
        if state["trigger"] and trigger_index is None:
            trigger_index = index
    differ = [index for index, (vcd, recorded) in enumerate(zip(samples, values)) if vcd != recorded]
    run.say(f"VCD against the probe record: {len(samples)} samples, {len(differ)} differ")
    run.check(not differ, f"{len(differ)} VCD samples differ from the probe record, first at {differ[:1]}")

    first_match = next((index for index, value in enumerate(values) if value & LEFT_LINE_SENT), None)
    run.say(f"trigger marked at sample {trigger_index}, first recorded match at {first_match}")
    run.check(trigger_index is not None and trigger_index == first_match,
              "the VCD's trigger is not the first recorded sample that meets the trigger")
    run.check(len(values) - 1 - (first_match or 0) == 2000, "the samples after the trigger are not 2,000")
    run.end()


def stop_testbench(run):
    # end a testbench that this run started and left waiting for its host
    try:
        with open(os.path.join(run.socket_dir, "testbench.pid")) as pid_file:
            pid = int(pid_file.read())
    except (OSError, ValueError):
        return
    if socket_run.running(pid):
        run.say(f"stopping testbench {pid}")
        os.killpg(pid, signal.SIGTERM)


SCENARIOS = {
    "print_twice": (["short", "short", "back_to_back"], [FAST_USB], scenario_print_twice),
    "core_reset": (["short"], [FAST_USB], scenario_core_reset),
    "budget_over": (["budget_over"], [FAST_USB], scenario_refusals),
    "starved_lane": (["starved_lane"], [FAST_USB], scenario_refusals),
    "stall": ([], [], scenario_stall),
    "trace": (["short"], [FAST_USB], scenario_trace),
}


def main():
    parser = argparse.ArgumentParser(description="run one co-simulation of the host software")
    parser.add_argument("name", choices=sorted(SCENARIOS))
    parser.add_argument("--sim", required=True, help="the tb/top simulator")
    parser.add_argument("--build", required=True, help="tb/top build folder with the expanded cases")
    arguments = parser.parse_args()

    cases, plusargs, function = SCENARIOS[arguments.name]
    run = Run(arguments.name, arguments.build, arguments.sim, cases, plusargs)
    wall = time.monotonic()
    try:
        run.start()
        function(run)
    except Exception as error:
        run.failures.append(f"{type(error).__name__}: {error}")
        run.say(f"error: {type(error).__name__}: {error}")
        if run.stream is not None and run.stream.testbench.sockets:
            try:
                run.end()
            except Exception as ending:
                run.failures.append(f"ending the run: {ending}")
        stop_testbench(run)
    simulated = run.stream.now() * 1e3 if run.stream is not None else 0.0
    if os.path.exists(run.testbench_log):
        simulated = max([simulated] + [float(line.split()[1]) for line in run.testbench_lines(r"^simulated [0-9.]+ ms")])
    run.say(f"{simulated:.3f} ms simulated in {time.monotonic() - wall:.0f} s")
    if run.failures:
        print(f"FAIL cosim {arguments.name}: {run.failures[0]}", flush=True)
        return 1
    print(f"PASS cosim {arguments.name}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
