#!/usr/bin/env python3
# Socket mode check with a minimal host

import argparse
import os
import struct
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "host"))
sys.path.insert(0, HERE)

from rme_host import sim  # noqa: E402
import socket_run  # noqa: E402

STATION_MAC = bytes.fromhex("02524D450001")
ETHERTYPE = b"\x88\xb5"
FRAME = struct.Struct(">BBHIHHI")
IDENTIFICATION = 0x524D4531
CORE_IDENTIFICATION = 0x524D4501

SESSION_START, PAGE_DATA = 0x01, 0x06
ACKNOWLEDGE, REPLAY, REFUSED, STATUS = 0x81, 0x82, 0x83, 0x84
EVENT_PAGE_DONE, EVENT_REFUSED = 2, 5

REG_STATUS = 0x0008
REG_PAGE_ADDRESS, REG_PAGE_BYTES, REG_PAGE_QUEUE = 0x0100, 0x0104, 0x0108
LOCAL_TRACE_CONTROL, LOCAL_TRACE_POST, LOCAL_TRACE_WHERE = 0x0010, 0x0014, 0x0028
LEFT_LINE_SENT = 1 << 14


class CheckError(Exception):
    pass


def log(text):
    print(f"socket_check: {text}", flush=True)


def crc8(data):
    crc = 0
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


class Port:
    """Register access through the host port, without retries."""

    def __init__(self, stream):
        self.stream = stream

    def access(self, opcode, address, value=None, timeout=0.1):
        command = bytes([0xA5, opcode]) + address.to_bytes(2, "big")
        if value is not None:
            command += value.to_bytes(4, "big")
        self.stream.write(command + bytes([crc8(command)]))
        response = self.stream.read(7, timeout)
        if len(response) < 7:
            return None, None
        if response[0] != 0x5A or response[6] != crc8(response[:6]):
            raise CheckError(f"response {response.hex()} to opcode {opcode} at {address:04x} is malformed")
        return response[1], int.from_bytes(response[2:6], "big")

    def checked(self, opcode, address, value=None):
        status, data = self.access(opcode, address, value)
        if status != 0:
            raise CheckError(f"opcode {opcode} at {address:04x}: status {status}")
        return data

    def read(self, address):
        return self.checked(0x02, address)

    def write(self, address, value):
        self.checked(0x01, address, value)

    def local_read(self, address):
        return self.checked(0x04, address)

    def local_write(self, address, value):
        self.checked(0x03, address, value)

    def resync(self):
        self.stream.drain()
        self.stream.write(bytes(8))
        for _ in range(4):
            status, data = self.access(0x04, 0x0000)
            if status == 0 and data == IDENTIFICATION:
                return
        raise CheckError("no identification after the resynchronization")

    def trace_read(self, first, count):
        command = bytes([0xA5, 0x05]) + first.to_bytes(2, "big") + (count - 1).to_bytes(2, "big")
        self.stream.write(command + bytes([crc8(command)]))
        response = self.stream.read(3 + 5 * count, 0.1)
        if len(response) != 3 + 5 * count or response[1] != 0 or response[-1] != crc8(response[:-1]):
            raise CheckError(f"trace read of {count} samples: {len(response)} bytes, bad status or CRC")
        body = response[2:-1]
        return [int.from_bytes(body[5 * i:5 * i + 5], "big") for i in range(count)]


class Link:
    """Download frames and the engine's answers through the PHY model."""

    def __init__(self, link):
        self.link = link
        self.events = []
        self.acknowledged = None
        self.replay = None
        self.session = 0

    def send(self, payload):
        self.link.send(STATION_MAC + self.link.mac + ETHERTYPE + payload)

    def poll(self, timeout):
        frame = self.link.receive(timeout)
        if frame is None:
            return
        if frame[12:14] != ETHERTYPE:
            raise CheckError(f"engine frame with EtherType {frame[12:14].hex()}")
        kind, _, _, sequence, session, obj, argument = FRAME.unpack_from(frame, 14)
        if kind == STATUS:
            words = struct.unpack_from(">4I", frame, 14 + FRAME.size)
            self.events.append(words)
            log(f"status event {words[0]} ({words[1]}, 0x{words[2]:x}, {words[3]}) at {self.link.now() * 1e3:.3f} ms")
        elif kind == REFUSED:
            raise CheckError(f"frame 0x{sequence:08x} refused, object {obj} reason {argument}")
        elif session == self.session and kind == ACKNOWLEDGE:
            self.acknowledged = sequence
        elif session == self.session and kind == REPLAY:
            self.replay = sequence

    def wait(self, seconds):
        deadline = self.link.now() + seconds
        while self.link.now() < deadline:
            self.poll(deadline - self.link.now())

    def download(self, frames, session, first):
        """Go-back-N with a window of 32 and a resend 2 ms after the last acknowledge."""
        self.session = session
        plan = []
        for index, frame in enumerate(frames):
            header = list(FRAME.unpack_from(frame))
            header[3] = first + index
            header[4] = session
            plan.append(FRAME.pack(*header) + frame[FRAME.size:])
        acked = sent = resends = 0
        last = self.link.now()
        self.acknowledged = self.replay = None
        while acked < len(plan):
            if self.acknowledged is not None and acked < self.acknowledged - first <= len(plan):
                acked, last = self.acknowledged - first, self.link.now()
                sent = max(sent, acked)
            if self.replay is not None and acked <= self.replay - first < len(plan):
                acked = sent = self.replay - first
                last, resends = self.link.now(), resends + 1
                self.replay = None
            if sent > acked and self.link.now() - last >= 0.002:
                sent, last, resends = acked, self.link.now(), resends + 1
            limit = 1 if acked == 0 else 32
            while sent < len(plan) and sent - acked < limit:
                if sent == acked:
                    last = self.link.now()
                self.send(plan[sent])
                sent += 1
            self.poll(0.0005)
        return resends


def read_frames(path):
    data = open(path, "rb").read()
    frames, offset = [], 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 4], "big")
        frames.append(data[offset + 4:offset + 4 + length])
        offset += 4 + length
    return frames


def read_queue(path):
    pages = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "page":
            pages.append((int(words[1], 0), int(words[2]), words[4] == "admitted"))
    return pages


def page_bytes(frames, address):
    """Length of the page at address, from word 5 of its header in the page data frames."""
    data = bytearray()
    for frame in frames:
        kind, _, length, _, _, _, argument = FRAME.unpack_from(frame)
        if kind == PAGE_DATA and argument == address + len(data):
            data += frame[FRAME.size:FRAME.size + length]
    return int.from_bytes(data[20:24], "big")


def queue_pages(port, link, frames, pages):
    for address, number, _ in pages:
        port.write(REG_PAGE_ADDRESS, address)
        port.write(REG_PAGE_BYTES, page_bytes(frames, address))
        port.write(REG_PAGE_QUEUE, 1)
        log(f"page {number} queued at {link.link.now() * 1e3:.3f} ms")


def wait_events(link, kinds, numbers, since, limit):
    """Wait until every number has an event of one of these kinds after event index since."""
    waiting = set(numbers)
    deadline = link.link.now() + limit
    while waiting and link.link.now() < deadline:
        link.poll(0.001)
        for event in link.events[since:]:
            if event[0] in kinds:
                waiting.discard(event[1])
    return waiting


def print_case(port, link, case_dir, session, drop, core_reset):
    frames = read_frames(os.path.join(case_dir, "frames.bin"))
    pages = read_queue(os.path.join(case_dir, "queue.txt"))
    if drop:
        log(port.stream.control(f"drop_frame {drop}"))
    started = link.link.now()
    resends = link.download(frames, session, 0x100 * session)
    log(f"{os.path.basename(case_dir)}: {len(frames)} frames downloaded in session {session} by "
        f"{link.link.now() * 1e3:.3f} ms, {resends} resends")
    if drop and resends == 0:
        raise CheckError("a frame was dropped but nothing was sent again")
    events_before = len(link.events)
    queue_pages(port, link, frames, pages)

    # Reset the core 1 ms into the page, then download again in a new session and queue again
    if core_reset:
        link.wait(0.001)
        port.local_write(0x0004, 1)
        log(f"core reset requested at {link.link.now() * 1e3:.3f} ms")
        if wait_events(link, (1,), [0], events_before, 0.01):
            raise CheckError("no core reset status event within 10 ms of the request")
        session += 100
        link.download(frames, session, 0x100 * session)
        log(f"downloaded again in session {session} by {link.link.now() * 1e3:.3f} ms")
        events_before = len(link.events)
        queue_pages(port, link, frames, pages)

    waiting = wait_events(link, (EVENT_PAGE_DONE, EVENT_REFUSED), [number for _, number, _ in pages],
                          events_before, 0.1)
    if waiting:
        raise CheckError(f"pages {sorted(waiting)} without an outcome 100 ms after queueing")
    log(f"{os.path.basename(case_dir)} printed in {(link.link.now() - started) * 1e3:.3f} ms of simulated time")


def check_stall(port):
    log(port.stream.control("stall_register"))
    before = port.stream.now()
    status, _ = port.access(0x02, REG_STATUS, timeout=0.1)
    held = port.stream.now() - before
    log(f"stalled read: status {status} after {held * 1e3:.3f} ms")
    if status != 3 or not 0.0175 < held < 0.0195:
        raise CheckError(f"stalled read gave status {status} after {held * 1e3:.3f} ms, expected 3 after 17.5 to 19.5")
    data = port.read(0x0000)
    if data != CORE_IDENTIFICATION:
        raise CheckError(f"the read after the time-out returned {data:08x}, not its own {CORE_IDENTIFICATION:08x}")
    log("read after the time-out returned its own value")


def check_usb_reset(port):
    command = bytes([0xA5, 0x04, 0x00, 0x00])
    port.stream.write(command[:3])
    log(port.stream.control("usb_reset"))
    late = port.stream.read(7, 0.0005)
    port.resync()
    log(f"resynchronized after the usb reset at {port.stream.now() * 1e3:.3f} ms ({len(late)} bytes before it)")


def arm_trace(port):
    """Trigger on the first line sent on the left side and keep 2,000 samples after it."""
    port.local_write(LOCAL_TRACE_POST, 2000)
    for address, value in ((0x0018, LEFT_LINE_SENT), (0x001C, 0), (0x0020, LEFT_LINE_SENT), (0x0024, 0)):
        port.local_write(address, value)
    port.local_write(LOCAL_TRACE_CONTROL, 1)
    log(f"trace armed at {port.stream.now() * 1e3:.3f} ms")


def check_trace(port, record_path):
    control = port.local_read(LOCAL_TRACE_CONTROL)
    if control & 0xC != 0xC:
        raise CheckError(f"trace control {control & 0xF:x}, expected done and wrapped")
    where = port.local_read(LOCAL_TRACE_WHERE)
    end = (where >> 16) & 0x1FFF
    samples = []
    for first in range(0, 8192, 2048):
        samples += port.trace_read((end + first) % 8192, 2048)
    log(port.stream.control(f"probe_record {record_path}"))
    record = [line.split() for line in open(record_path) if not line.startswith("#")]
    if [int(address) for address, _, _ in record] != [(end + i) % 8192 for i in range(8192)]:
        raise CheckError(f"the record holds {len(record)} samples, not the ring of 8,192 from address {end}")
    differ = sum(int(value, 16) != sample for (_, _, value), sample in zip(record, samples))
    trigger = (where & 0x1FFF) - end
    log(f"trace: {len(samples)} samples read from address {end}, trigger at sample {trigger % 8192}, "
        f"{differ} differ from the probe record")
    if differ:
        raise CheckError(f"{differ} trace samples differ from the probe record")


def main():
    parser = argparse.ArgumentParser(description="Check the testbench's socket mode with a minimal host")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--build", required=True, help="tb/top build folder (cases, logs, sockets)")
    parser.add_argument("--cases", default="short", help="cases the host prints, in order")
    parser.add_argument("--expect", help="cases the testbench expects, if not those printed")
    parser.add_argument("--must-fail", action="store_true", help="pass only when the testbench fails the run")
    parser.add_argument("--drop", type=int, default=0, help="drop this host frame of the first download")
    parser.add_argument("--core-reset", action="store_true", help="reset the core during the first case's page")
    parser.add_argument("--stall", action="store_true")
    parser.add_argument("--usb-reset", action="store_true")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--name", default="socket_check")
    args = parser.parse_args()

    socket_dir = os.path.join(args.build, "sockets", args.name)
    testbench_log = os.path.join(args.build, "logs", f"{args.name}_tb.log")
    cases = [name for name in args.cases.split(",") if name]
    wall = time.monotonic()
    expected = ",".join(cases) if args.expect is None else args.expect
    socket_run.start(args.sim, socket_dir, testbench_log, expected, os.path.join(args.build, "cases"),
                     plusargs=[f"+scenario={args.name}"])
    stream, frame_link = sim.connect(socket_dir)
    port, link = Port(stream), Link(frame_link)
    failure = None
    try:
        if port.local_read(0x0000) != IDENTIFICATION:
            raise CheckError("wrong identification")
        while (port.read(REG_STATUS) & 0x14) != 0x10:
            pass
        log(f"engine ready at {stream.now() * 1e3:.3f} ms")
        if args.usb_reset:
            check_usb_reset(port)
        if args.trace:
            arm_trace(port)
        for index, name in enumerate(cases):
            print_case(port, link, os.path.join(args.build, "cases", name), index + 1, args.drop if index == 0 else 0,
                       args.core_reset and index == 0)
        if args.stall:
            check_stall(port)
        if args.trace:
            check_trace(port, os.path.join(socket_dir, "probes.txt"))
    except (CheckError, sim.SimError) as error:
        failure = str(error)
    simulated = stream.now()
    verdict = stream.finish() if stream.testbench.verdict is None and stream.testbench.sockets else \
        (stream.testbench.verdict or "")
    result = socket_run.wait_end(socket_dir, testbench_log, 120)
    wall = time.monotonic() - wall
    print(verdict.rstrip())
    log(f"{simulated * 1e3:.3f} ms simulated in {wall:.1f} s, {simulated * 1e3 / wall:.4f} ms a wall second")
    if args.must_fail:
        failure = None if result.startswith("FAIL tb_top") else f"the testbench gave '{result}' where it must fail"
    elif failure is None and not result.startswith("PASS"):
        failure = result
    print(f"FAIL {args.name}: {failure}" if failure else f"PASS {args.name}")
    return 1 if failure else 0


if __name__ == "__main__":
    sys.exit(main())
