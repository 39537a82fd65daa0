# Print jobs, status read-out and trace capture
import os
import struct
from dataclasses import dataclass, field

from .client import HostPort
from .codec import TRACE_SAMPLES
from .download import (EVENT_ARRAY_LOST, EVENT_CORE_RESET, EVENT_CORRUPT, EVENT_PAGE_DONE, EVENT_PAGE_REFUSED,
                       PAGE_DATA, REFUSAL_PAGE_BUSY, REFUSAL_PINNED, REFUSAL_REASONS, CoreResetSeen, DownloadFrame,
                       Sender, frame_units, frames_from_case)
from .probes import PROBES
from .registers import REGISTERS

PAGE_MAGIC = 0x52504147
PAGE_HEADER_BYTES = 32
CORE_PERIOD_NS = 20.0
TRACE_CHUNK = 2048
POLL_INTERVAL = 0.005
EVENTS_INTERVAL = 0.05
BUSY_RETRY = 0.01

SPOIL_REASONS = {
    1: "corrupt tile",
    2: "corrupt mask",
    3: "read error",
    4: "budget differs",
    5: "walker overflow",
    6: "late line",
    7: "link reset",
    8: "early trigger",
}
ADMISSION_REASONS = {
    1: "page header",
    2: "budget table CRC",
    3: "lane cycle budget",
    4: "placement budget",
    5: "burst budget",
    6: "byte budget",
    7: "clock budget",
    8: "placement record CRC",
    9: "placement record zero bits",
    10: "placement geometry",
    11: "placement mask fields",
    12: "placement sort order",
    13: "pin limit",
    14: "finish figure",
}

EVENT_BITS = {name: index for index, name in enumerate(
    ["page_done", "spoiled", "refused", "corrupt", "array_lost", "core_reset", "queue_overflow"])}
QUEUE_FULL = 1 << 2


class TraceTimeout(Exception):
    pass


@dataclass
class PageOutcome:
    page: int
    kind: str
    band: int | None = None
    cause: int | None = None
    first_line: int | None = None
    detail: str = ""


@dataclass
class Page:
    address: int
    size: int
    number: int
    bands: int
    frames: list[int] = field(default_factory=list)


@dataclass
class Trace:
    samples: list[int]
    trigger_index: int
    period_ns: float
    wrapped: bool


def find_pages(frames: list[DownloadFrame]) -> list[Page]:
    # Rebuild each run of page data and walk the pages in it by their byte length.
    runs: list[tuple[int, bytearray, list[int]]] = []
    for index, frame in enumerate(frames):
        if frame.type != PAGE_DATA:
            continue
        if runs and runs[-1][0] + len(runs[-1][1]) == frame.field:
            runs[-1][1].extend(frame.data)
            runs[-1][2].append(index)
        else:
            runs.append((frame.field, bytearray(frame.data), [index]))
    pages = []
    for start, content, members in runs:
        offset = 0
        while offset + PAGE_HEADER_BYTES <= len(content):
            magic, word1, _, _, _, size = struct.unpack(">IIIIII", content[offset:offset + 24])
            if magic != PAGE_MAGIC or size < PAGE_HEADER_BYTES or size % 4 or offset + size > len(content):
                break
            address = start + offset
            covering = [index for index in members
                        if frames[index].field < address + size and frames[index].field + len(frames[index].data) > address]
            pages.append(Page(address, size, word1 & 0xFFFF, word1 >> 16, covering))
            offset += size
        if offset == 0:
            raise ValueError(f"page data at 0x{start:06X} does not start with a page header")
    return pages


def describe_outcome(outcome: PageOutcome) -> str:
    if outcome.kind == "printed":
        return f"page {outcome.page} printed"
    if outcome.kind == "spoiled":
        reason = SPOIL_REASONS.get(outcome.cause, "unknown")
        return f"page {outcome.page} spoiled from line {outcome.first_line} (band {outcome.band}), reason {outcome.cause} ({reason})"
    if outcome.kind == "refused":
        return f"page {outcome.page} refused: {outcome.detail}"
    return f"page {outcome.page} still waiting: {outcome.detail}"


def read_engine_mac(port: HostPort) -> bytes:
    high = port.read("MAC_HIGH")
    low = port.read("MAC_LOW")
    return (high & 0xFFFF).to_bytes(2, "big") + low.to_bytes(4, "big")


class PrintJob:
    def __init__(self, port: HostPort, sender: Sender, frames: list[DownloadFrame], timeout: float, log):
        self.port = port
        self.sender = sender
        self.frames = frames
        self.timeout = timeout
        self.log = log
        self.pages = find_pages(frames)
        self.outcomes: dict[int, PageOutcome] = {}
        self.to_queue: list[int] = []
        self.queued: list[int] = []
        self.event_index = 0
        self.resets_seen = sender.core_resets
        self.last_progress = 0.0

    def now(self) -> float:
        return self.sender.link.now()

    def end(self, index: int, outcome: PageOutcome) -> None:
        self.outcomes[index] = outcome
        if index in self.queued:
            self.queued.remove(index)
        self.last_progress = self.now()
        self.log(describe_outcome(outcome))

    def download(self, indices: list[int]) -> None:
        # Send again what a core reset lost, and objects and pages that were pinned or busy.
        units = frame_units(self.frames)
        began = self.now()
        refused: dict[int, int] = {}
        while indices:
            try:
                if self.sender.session is None:
                    self.sender.open_session()
                    self.log(f"session {self.sender.session} open")
                refusals = self.sender.send([self.frames[index] for index in indices])
            except CoreResetSeen as reset:
                self.log(f"core reset during the download, {len(reset.pending)} of {len(indices)} frames to send again")
                indices = [indices[position] for position in reset.pending]
                self.resets_seen = self.sender.core_resets
                continue
            for index in indices:
                refused.pop(index, None)
            for position, reason in refusals:
                refused[indices[position]] = reason
            self.log(f"download: {len(indices)} frames, {len(refusals)} refused, {self.sender.frames_sent} sent "
                     f"in all, {self.sender.resends} resends, {self.sender.replays} replay requests")

            busy = {units[indices[position]] for position, reason in refusals
                    if reason in (REFUSAL_PINNED, REFUSAL_PAGE_BUSY)}
            if not busy or self.now() - began > self.timeout:
                break
            self.log(f"{len(busy)} objects or pages pinned or busy, sent again in {BUSY_RETRY * 1000:g} ms")
            self.sender.poll(BUSY_RETRY)
            indices = [index for index in indices if units[index] in busy]

        for index, reason in sorted(refused.items()):
            frame = self.frames[index]
            text = REFUSAL_REASONS.get(reason, "unknown")
            self.log(f"refused: {frame.describe()}, reason {reason} ({text})")
            for page_index, page in enumerate(self.pages):
                if page_index not in self.outcomes and index in page.frames:
                    self.end(page_index, PageOutcome(page.number, "refused", cause=reason,
                                                     detail=f"page data refused ({text})"))

    def queue_pages(self) -> None:
        while self.to_queue:
            if self.port.read("QUEUE_STATUS") & QUEUE_FULL:
                return
            index = self.to_queue.pop(0)
            page = self.pages[index]
            self.port.write("PAGE_ADDRESS", page.address)
            self.port.write("PAGE_BYTES", page.size)
            self.port.write("PAGE_QUEUE", 1)
            self.queued.append(index)
            self.log(f"queued page {page.number} at 0x{page.address:06X}, {page.size} bytes, {page.bands} bands")

    def match(self, number: int) -> int | None:
        for index in self.queued:
            if self.pages[index].number == number:
                return index
        return None

    def recover(self, lost_everything: bool) -> None:
        # The page queue is gone, so every page without its end goes round again.
        waiting = [index for index in self.queued + self.to_queue if index not in self.outcomes]
        self.queued = []
        self.to_queue = sorted(set(waiting))
        self.port.write("EVENTS", 1 << EVENT_BITS["core_reset"])
        if lost_everything:
            self.log("HyperRAM array lost: downloading every object and page again")
            self.download(list(range(len(self.frames))))
        else:
            self.sender.open_session()
            self.log(f"session {self.sender.session} open")
        self.resets_seen = self.sender.core_resets
        self.last_progress = self.now()

    def take_events(self) -> None:
        while self.event_index < len(self.sender.events):
            code, arguments = self.sender.events[self.event_index]
            self.event_index += 1
            if code == EVENT_PAGE_DONE:
                number, flags, line = arguments
                index = self.match(number)
                if index is None:
                    self.log(f"page-done for page {number}, which this job has not queued")
                elif flags & 1:
                    reason = (flags >> 4) & 0xF
                    self.end(index, PageOutcome(number, "spoiled", line // 8, reason, line))
                else:
                    self.end(index, PageOutcome(number, "printed"))
            elif code == EVENT_PAGE_REFUSED:
                number, reason, band = arguments
                index = self.match(number)
                if index is None:
                    self.log(f"refusal of page {number}, which this job has not queued")
                else:
                    text = ADMISSION_REASONS.get(reason, "unknown")
                    self.end(index, PageOutcome(number, "refused", band, reason,
                                                detail=f"admission reason {reason} ({text}), band or record {band}"))
            elif code == EVENT_CORRUPT:
                where = arguments[2]
                self.log(f"corrupt report: code {arguments[0]}, object {arguments[1]}, tile row {where >> 16}, "
                         f"line {(where >> 8) & 0xFF}, color {(where >> 5) & 7}, column {where & 0x1F}")
            elif code == EVENT_ARRAY_LOST:
                self.recover(lost_everything=True)
            elif code == EVENT_CORE_RESET and self.sender.core_resets != self.resets_seen:
                self.log("core reset: new session, queueing again every page without its end")
                self.recover(lost_everything=False)

    def waiting_detail(self) -> dict[int, str]:
        status = self.port.read("STATUS")
        details = {}
        for position, index in enumerate(self.queued):
            if position == 0 and status & (1 << 5):
                details[index] = "printing or waiting for triggers"
            elif position <= 1 and status & (1 << 6):
                details[index] = "admitted, waiting for top-of-form"
            else:
                details[index] = "queued, not admitted (waiting for objects)"
        for index in self.to_queue:
            details[index] = "not queued, the page queue stayed full"
        return details

    def run(self) -> list[PageOutcome]:
        self.port.write("EVENTS", 1 << EVENT_BITS["core_reset"])
        self.sender.destination = read_engine_mac(self.port)
        self.log(f"{len(self.frames)} frames, {len(self.pages)} pages, engine {self.sender.destination.hex(':')}")
        self.download(list(range(len(self.frames))))

        # Events that came before the first page was queued are not this job's.
        self.event_index = len(self.sender.events)
        self.to_queue = [index for index in range(len(self.pages)) if index not in self.outcomes]
        self.last_progress = self.now()
        next_check = self.now() + EVENTS_INTERVAL
        while len(self.outcomes) < len(self.pages):
            self.queue_pages()
            self.sender.poll(POLL_INTERVAL)
            self.take_events()

            # A lost reset status frame still leaves its event bit set.
            if self.now() >= next_check:
                next_check = self.now() + EVENTS_INTERVAL
                if self.port.read("EVENTS") & (1 << EVENT_BITS["core_reset"]):
                    self.log("core reset seen in EVENTS: new session, queueing again every page without its end")
                    self.sender.session = None
                    self.sender.core_resets += 1
                    self.recover(lost_everything=False)

            if self.now() - self.last_progress > self.timeout:
                details = self.waiting_detail()
                for index in sorted(set(self.queued + self.to_queue)):
                    self.end(index, PageOutcome(self.pages[index].number, "waiting", detail=details[index]))
                break
        return [self.outcomes[index] for index in sorted(self.outcomes)]


def print_case(port: HostPort, sender: Sender, case_dir: str, timeout: float = 10.0, log=print) -> list[PageOutcome]:
    frames = frames_from_case(case_dir)
    log(f"case {os.path.basename(os.path.normpath(case_dir))}")
    return PrintJob(port, sender, frames, timeout, log).run()


def status(port: HostPort) -> dict[str, int]:
    names = ["STATUS", "EVENTS", "QUEUE_STATUS", "LAST_PAGE", "SPOIL_LINE", "REFUSAL", "POSITION", "LINES_SENT",
             "MAX_LATENCY", "TRIGGERS", "EXPECTED_SEQUENCE", "ACCEPTED", "REFUSED", "DROPPED", "REPLAYS",
             "HYPERRAM_STATUS", "FINISH_OVERRUN"]
    return {name: port.read(name) for name in names}


def events(port: HostPort) -> list[tuple[int, list[int]]]:
    # The event bits say only that something happened, so the last of each kind is read back.
    bits = port.read("EVENTS")
    found = []
    if bits & (1 << EVENT_BITS["core_reset"]):
        found.append((EVENT_CORE_RESET, []))
    if bits & (1 << EVENT_BITS["array_lost"]):
        found.append((EVENT_ARRAY_LOST, []))
    if bits & (1 << EVENT_BITS["page_done"]):
        last = port.read("LAST_PAGE")
        spoiled = (last >> 16) & 1
        line = port.read("SPOIL_LINE") & 0xFFFF if spoiled else 0
        found.append((EVENT_PAGE_DONE, [last & 0xFFFF, spoiled | (((last >> 20) & 0xF) << 4), line]))
    if bits & (1 << EVENT_BITS["corrupt"]):
        code = port.read("CORRUPT_CODE")
        found.append((EVENT_CORRUPT, [code & 0xF, (code >> 16) & 0x7FF, port.read("CORRUPT_WHERE")]))
    if bits & (1 << EVENT_BITS["refused"]):
        refusal = port.read("REFUSAL")
        found.append((EVENT_PAGE_REFUSED, [refusal & 0xFFFF, (refusal >> 16) & 0xF]))
    return found


def arm_trace(port: HostPort, mask: int, value: int, post: int, force: bool = False) -> None:
    if not 0 <= post < TRACE_SAMPLES or mask >> 36 or value >> 36:
        raise ValueError("mask and value are 36 bits and post is below 8,192")

    # set the trigger while disarmed, because the settings cross as static levels
    port.local_write("TRACE_MASK_LOW", mask & 0xFFFFFFFF)
    port.local_write("TRACE_MASK_HIGH", mask >> 32)
    port.local_write("TRACE_VALUE_LOW", value & 0xFFFFFFFF)
    port.local_write("TRACE_VALUE_HIGH", value >> 32)
    port.local_write("TRACE_POST", post)
    port.local_write("TRACE_CONTROL", 1)
    if force:
        port.local_write("TRACE_CONTROL", 2)


def read_trace(port: HostPort, timeout: float = 1.0) -> Trace:
    deadline = port.stream.now() + timeout
    while True:
        control = port.local_read("TRACE_CONTROL")
        if control & 4:
            break
        if port.stream.now() > deadline:
            raise TraceTimeout(f"trace not done within {timeout:g} s (control 0x{control:X})")

    addresses = port.local_read("TRACE_ADDRESSES")
    trigger = addresses & 0x1FFF
    end = (addresses >> 16) & 0x1FFF
    wrapped = bool(control & 8)
    if wrapped:
        first, count = end, TRACE_SAMPLES
    else:
        first, count = 0, end or TRACE_SAMPLES
    samples = []
    while len(samples) < count:
        chunk = min(TRACE_CHUNK, count - len(samples))
        samples += port.trace_read((first + len(samples)) % TRACE_SAMPLES, chunk)
    trigger_index = (trigger - first) % TRACE_SAMPLES
    return Trace(samples, trigger_index, CORE_PERIOD_NS, wrapped)


def capture_trace(port: HostPort, mask: int, value: int, post: int, timeout: float = 1.0,
                  force: bool = False) -> Trace:
    arm_trace(port, mask, value, post, force)
    return read_trace(port, timeout)


def write_vcd(trace: Trace, path: str) -> None:
    identifiers = [chr(33 + position) for position in range(len(PROBES))]
    marker = chr(33 + len(PROBES))
    step = int(round(trace.period_ns))
    with open(path, "w", encoding="ascii") as out:
        out.write("$version rme-host trace capture $end\n")
        out.write(f"$comment trigger at sample {trace.trigger_index}, {len(trace.samples)} samples, "
                  f"{'wrapped' if trace.wrapped else 'not wrapped'} $end\n")
        out.write("$timescale 1ns $end\n$scope module rme_subsystem $end\n")
        for identifier, probe in zip(identifiers, PROBES):
            if probe.width == 1:
                out.write(f"$var wire 1 {identifier} {probe.name} $end\n")
            else:
                out.write(f"$var wire {probe.width} {identifier} {probe.name} [{probe.width - 1}:0] $end\n")
        out.write(f"$var wire 1 {marker} trigger $end\n$upscope $end\n$enddefinitions $end\n")

        previous: list[int | None] = [None] * len(PROBES)
        for position, sample in enumerate(trace.samples):
            changes = []
            for slot, probe in enumerate(PROBES):
                bits = probe.extract(sample)
                if bits != previous[slot]:
                    previous[slot] = bits
                    if probe.width == 1:
                        changes.append(f"{bits}{identifiers[slot]}")
                    else:
                        changes.append(f"b{bits:0{probe.width}b} {identifiers[slot]}")
            if position == 0 or position in (trace.trigger_index, trace.trigger_index + 1):
                changes.append(f"{int(position == trace.trigger_index)}{marker}")
            if changes:
                out.write(f"#{position * step}\n" + "\n".join(changes) + "\n")
        out.write(f"#{len(trace.samples) * step}\n")
