# Download protocol sender
import os
import random
import struct
from dataclasses import dataclass

from .transport import ETHERNET_MINIMUM, ETHERTYPE_DOWNLOAD, FrameLink

SESSION_START, OBJECT_START, OBJECT_DATA, OBJECT_END, OBJECT_FREE, PAGE_DATA = 1, 2, 3, 4, 5, 6
ACKNOWLEDGE, REPLAY, REFUSED, STATUS = 0x81, 0x82, 0x83, 0x84

EVENT_CORE_RESET, EVENT_PAGE_DONE, EVENT_CORRUPT, EVENT_ARRAY_LOST, EVENT_PAGE_REFUSED = 1, 2, 3, 4, 5

HEADER_BYTES = 16
MINIMUM_WAIT = 50e-6
DATA_MAX = 1024
ENGINE_MAC = bytes.fromhex("02524D450001")
BROADCAST = bytes(6 * [0xFF])

REFUSAL_PINNED, REFUSAL_NOT_LOADING, REFUSAL_RANGE, REFUSAL_PAGE_BUSY, REFUSAL_FORMAT = 1, 2, 3, 4, 5
REFUSAL_REASONS = {1: "pinned", 2: "not loading", 3: "range", 4: "page busy", 5: "format"}
EVENT_NAMES = {
    EVENT_CORE_RESET: "core reset",
    EVENT_PAGE_DONE: "page done",
    EVENT_CORRUPT: "corrupt tile or mask",
    EVENT_ARRAY_LOST: "HyperRAM array lost",
    EVENT_PAGE_REFUSED: "page refused",
}
TYPE_NAMES = {
    SESSION_START: "session start",
    OBJECT_START: "object start",
    OBJECT_DATA: "object data",
    OBJECT_END: "object end",
    OBJECT_FREE: "object free",
    PAGE_DATA: "page data",
}


class DownloadError(Exception):
    pass


class DownloadTimeout(DownloadError):
    pass


class SessionError(DownloadError):
    pass


class CoreResetSeen(Exception):
    def __init__(self, pending: list[int], refused: list[tuple[int, int]]):
        self.pending = pending
        self.refused = refused
        super().__init__(f"core reset seen, {len(pending)} frames to send again")


@dataclass
class DownloadFrame:
    type: int
    object: int = 0
    field: int = 0
    data: bytes = b""

    def encode(self, session: int, sequence: int, source: bytes, destination: bytes) -> bytes:
        header = struct.pack(">BBHIHHI", self.type, 0, len(self.data), sequence & 0xFFFFFFFF,
                             session, self.object, self.field)
        frame = destination + source + ETHERTYPE_DOWNLOAD.to_bytes(2, "big") + header + self.data
        if len(frame) < ETHERNET_MINIMUM:
            frame += bytes(ETHERNET_MINIMUM - len(frame))
        return frame

    def describe(self) -> str:
        name = TYPE_NAMES.get(self.type, f"type 0x{self.type:02X}")
        if self.type == PAGE_DATA:
            return f"{name} at 0x{self.field:06X}"
        return f"{name} of object {self.object}"


@dataclass
class EngineFrame:
    type: int
    sequence: int
    session: int
    object: int
    field: int
    data: bytes


def parse_engine_frame(frame: bytes) -> EngineFrame | None:
    if len(frame) < 14 + HEADER_BYTES or int.from_bytes(frame[12:14], "big") != ETHERTYPE_DOWNLOAD:
        return None
    kind, _, length, sequence, session, number, field = struct.unpack(">BBHIHHI", frame[14:14 + HEADER_BYTES])
    data = frame[14 + HEADER_BYTES:14 + HEADER_BYTES + length]
    return EngineFrame(kind, sequence, session, number, field, data)


def read_frames_file(path: str) -> list[DownloadFrame]:
    with open(path, "rb") as handle:
        content = handle.read()
    frames = []
    offset = 0
    while offset < len(content):
        if offset + 4 > len(content):
            raise ValueError(f"{path}: cut frame length at byte {offset}")
        length = int.from_bytes(content[offset:offset + 4], "big")
        payload = content[offset + 4:offset + 4 + length]
        if length < HEADER_BYTES or len(payload) != length:
            raise ValueError(f"{path}: frame at byte {offset} of {length} bytes is cut or too short")
        kind, zero, data_length, _, _, number, field = struct.unpack(">BBHIHHI", payload[:HEADER_BYTES])
        if zero or data_length != length - HEADER_BYTES:
            raise ValueError(f"{path}: frame at byte {offset} has a bad header")
        frames.append(DownloadFrame(kind, number, field, bytes(payload[HEADER_BYTES:])))
        offset += 4 + length
    return frames


def frames_from_case(case_dir: str) -> list[DownloadFrame]:
    # The sender opens its own sessions, so the case's session start is left out.
    frames = read_frames_file(os.path.join(case_dir, "frames.bin"))
    if not frames or frames[0].type != SESSION_START:
        raise ValueError(f"{case_dir}/frames.bin does not start with a session start")
    return [frame for frame in frames if frame.type != SESSION_START]


def object_frames(number: int, address: int, content: bytes) -> list[DownloadFrame]:
    frames = [DownloadFrame(OBJECT_START, number, address, len(content).to_bytes(4, "big"))]
    for offset in range(0, len(content), DATA_MAX):
        frames.append(DownloadFrame(OBJECT_DATA, number, offset, content[offset:offset + DATA_MAX]))
    frames.append(DownloadFrame(OBJECT_END, number))
    return frames


def page_frames(address: int, content: bytes) -> list[DownloadFrame]:
    return [DownloadFrame(PAGE_DATA, 0, address + offset, content[offset:offset + DATA_MAX])
            for offset in range(0, len(content), DATA_MAX)]


def frames_from_files(objects: list[tuple[int, int, str]], pages: list[tuple[int, str]]) -> list[DownloadFrame]:
    frames = []
    for number, address, path in objects:
        with open(path, "rb") as handle:
            content = handle.read()
        if not content or len(content) % 4 or address % 4:
            raise ValueError(f"{path}: object {number} must be a non-empty whole number of words at a word address")
        frames += object_frames(number, address, content)
    for address, path in pages:
        with open(path, "rb") as handle:
            content = handle.read()
        if not content or len(content) % 4 or address % 4:
            raise ValueError(f"{path}: a page must be a non-empty whole number of words at a word address")
        frames += page_frames(address, content)
    return frames


def frame_units(frames: list[DownloadFrame]) -> list[int]:
    # An object is sent again from its start frame and a page from its first data
    # frame, so number the frames by the object or page they belong to.
    units = []
    unit = -1
    page_end = None
    current_object = None
    for frame in frames:
        if frame.type == OBJECT_START or frame.type == OBJECT_FREE:
            unit += 1
            current_object = frame.object if frame.type == OBJECT_START else None
            page_end = None
        elif frame.type in (OBJECT_DATA, OBJECT_END):
            if current_object != frame.object:
                unit += 1
                current_object = frame.object
            page_end = None
        elif frame.type == PAGE_DATA:
            if page_end != frame.field:
                unit += 1
            page_end = frame.field + len(frame.data)
            current_object = None
        else:
            unit += 1
            current_object = None
            page_end = None
        units.append(unit)
    return units


class Sender:
    def __init__(self, link: FrameLink, window: int = 32, resend: float = 0.002,
                 timeout: float = 1.0, session: int | None = None):
        self.link = link
        self.window = window
        self.resend = resend
        self.timeout = timeout
        self.destination = ENGINE_MAC
        self.events: list[tuple[int, list[int]]] = []
        self.session: int | None = None
        self.sequence = 0
        self.refusals_seen = 0
        self.core_resets = 0
        self.frames_sent = 0
        self.resends = 0
        self.replays = 0
        self.repeats = 0
        self.log = None
        self._requested_session = session
        self._used_sessions: set[int] = set()
        self._random = random.SystemRandom()

    def _note(self, text: str) -> None:
        if self.log:
            self.log(text)

    def _fresh_session(self) -> int:
        if self._requested_session is not None:
            session = self._requested_session
            self._requested_session = None
            return session
        while True:
            session = self._random.randint(1, 0xFFFF)
            if session not in self._used_sessions:
                return session

    def _status(self, frame: EngineFrame) -> int | None:
        if len(frame.data) < 16:
            return None
        code, *arguments = struct.unpack(">IIII", frame.data[:16])
        self.events.append((code, arguments))
        # A reset status sent before the session start was taken comes ahead of its
        # acknowledge, so only one seen with a session open means a new core reset.
        if code == EVENT_CORE_RESET and self.session is not None:
            self.session = None
            self.core_resets += 1
        return code

    def open_session(self) -> int:
        self.session = None
        for attempt in range(2):
            session = self._fresh_session()
            self._used_sessions.add(session)
            start_sequence = self._random.randint(0, 0xFFFFFFFF)
            start = DownloadFrame(SESSION_START).encode(session, start_sequence, self.link.mac, self.destination)
            began = self.link.now()
            sent_at = None
            while True:
                now = self.link.now()
                if now - began > self.timeout:
                    raise DownloadTimeout(f"session start {session} not acknowledged within {self.timeout:g} s")
                if sent_at is None or now - sent_at >= self.resend:
                    self.link.send(start)
                    self.frames_sent += 1
                    sent_at = now
                frame = self.link.receive(max(MINIMUM_WAIT, sent_at + self.resend - self.link.now()))
                reply = parse_engine_frame(frame) if frame else None
                if reply is None:
                    continue
                if reply.type == STATUS:
                    self._status(reply)
                    continue
                if reply.session != session or reply.type not in (ACKNOWLEDGE, REPLAY):
                    continue
                if reply.type == ACKNOWLEDGE and reply.sequence == (start_sequence + 1) & 0xFFFFFFFF:
                    self.session = session
                    self.sequence = reply.sequence
                    self.refusals_seen = reply.field
                    self._note(f"session {session} open from sequence 0x{reply.sequence:08X}")
                    return session

                # The engine already runs a session of this number and took the start
                # as one of its frames, so try once more with another number.
                self._note(f"session {session}: {'acknowledge' if reply.type == ACKNOWLEDGE else 'replay request'} "
                           f"for 0x{reply.sequence:08X}, expected 0x{(start_sequence + 1) & 0xFFFFFFFF:08X}")
                break
        raise SessionError("the session start's acknowledge named another sequence number twice")

    def poll(self, timeout: float) -> None:
        deadline = self.link.now() + timeout
        while True:
            left = deadline - self.link.now()
            if left < MINIMUM_WAIT:
                return
            frame = self.link.receive(left)
            if frame is not None:
                reply = parse_engine_frame(frame)
                if reply is not None and reply.type == STATUS:
                    self._status(reply)

    def send(self, frames: list[DownloadFrame]) -> list[tuple[int, int]]:
        if self.session is None:
            self.open_session()
        session = self.session
        units = frame_units(frames)
        unit_frames: dict[int, list[int]] = {}
        for index, unit in enumerate(units):
            unit_frames.setdefault(unit, []).append(index)

        # Plan entry k is frames[plan[k]] sent with sequence number first + k.
        plan = list(range(len(frames)))
        latest = {index: index for index in plan}
        first = self.sequence
        acked = 0
        checked = 0
        following = 0
        sent = 0
        repeat: set[int] = set()
        refused: dict[int, int] = {}
        last_ack = self.link.now()
        last_progress = last_ack

        def refusals() -> list[tuple[int, int]]:
            return [(index, refused[latest[index]]) for index in range(len(frames)) if latest[index] in refused]

        def pending() -> list[int]:
            waiting = {units[index] for index in range(len(frames)) if latest[index] >= acked} | repeat
            return [index for index in range(len(frames)) if units[index] in waiting]

        while True:
            now = self.link.now()
            if acked == len(plan):
                if not repeat:
                    break

                # Send every object and page whose refusal was lost again, with new numbers.
                for unit in sorted(repeat):
                    for index in unit_frames[unit]:
                        latest[index] = len(plan)
                        plan.append(index)
                    self.repeats += 1
                self._note(f"repeating {len(repeat)} objects or pages to learn their refusals")
                repeat.clear()
                last_ack = now

            if now - last_progress > self.timeout:
                raise DownloadTimeout(f"no acknowledge for {self.timeout:g} s, "
                                      f"{acked} of {len(plan)} frames acknowledged")

            # go back to the oldest unacknowledged frame after the resend time
            if following > acked and now - last_ack >= self.resend:
                following = acked
                last_ack = now
                self.resends += 1

            # fill the window
            while following < len(plan) and following - acked < self.window:
                if following == acked:
                    last_ack = self.link.now()
                frame = frames[plan[following]]
                self.link.send(frame.encode(session, first + following, self.link.mac, self.destination))
                self.frames_sent += 1
                following += 1
                sent = max(sent, following)

            # take engine frames until the resend time
            # Wait a little at least, because a simulated clock moves only while we wait.
            wait = max(MINIMUM_WAIT, last_ack + self.resend - self.link.now())
            received = self.link.receive(wait)
            while received is not None:
                reply = parse_engine_frame(received)
                if reply is None:
                    pass
                elif reply.type == STATUS:
                    if self._status(reply) == EVENT_CORE_RESET and self.session is None:
                        raise CoreResetSeen(pending(), refusals())
                elif reply.session == session:
                    entry = (reply.sequence - first) & 0xFFFFFFFF
                    if reply.type == ACKNOWLEDGE and acked < entry <= sent:
                        # A count above our own means that a refused frame was lost.
                        if 0 < ((reply.field - self.refusals_seen) & 0xFFFFFFFF) < 0x80000000:
                            for lost in range(checked, entry):
                                repeat.add(units[plan[lost]])
                            self.refusals_seen = reply.field
                        checked = max(checked, entry)
                        acked = entry
                        following = max(following, acked)
                        last_ack = last_progress = self.link.now()
                    elif reply.type == REPLAY and acked <= entry < sent:
                        if entry > acked:
                            last_ack = last_progress = self.link.now()
                        acked = entry
                        following = entry
                        self.replays += 1
                    elif reply.type == REFUSED and entry < sent and entry not in refused:
                        refused[entry] = reply.field
                        self.refusals_seen = (self.refusals_seen + 1) & 0xFFFFFFFF
                received = self.link.receive(0.0)

        self.sequence = (first + len(plan)) & 0xFFFFFFFF
        return refusals()
