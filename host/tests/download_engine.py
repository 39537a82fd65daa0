# Download engine stand-in
import heapq
import struct

ENGINE_MAC = bytes.fromhex("02524D450001")
HOST_MAC = bytes.fromhex("020000000010")
BROADCAST = bytes(6 * [0xFF])
ETHERTYPE = 0x88B5
HEADER = ">BBHIHHI"
HEADER_BYTES = 16

SESSION_START, OBJECT_START, OBJECT_DATA, OBJECT_END, OBJECT_FREE, PAGE_DATA = 1, 2, 3, 4, 5, 6
ACKNOWLEDGE, REPLAY, REFUSED, STATUS = 0x81, 0x82, 0x83, 0x84
PINNED, NOT_LOADING, RANGE, PAGE_BUSY, FORMAT = 1, 2, 3, 4, 5
FREE, LOADING, RESIDENT = 0, 1, 2

MEMORY_BYTES = 8 << 20
OBJECTS = 2048
STATUS_INTERVAL = 0.010
WIRE_BYTE = 8e-9
PROCESS_TIME = 4e-6


def wire_time(frame):
    return (max(len(frame), 60) + 4 + 8 + 12) * WIRE_BYTE


def ahead(sequence, expected):
    return 1 <= (sequence - expected) % 2 ** 32 <= 2 ** 31 - 1


def parse(frame):
    if len(frame) < 14 + HEADER_BYTES or int.from_bytes(frame[12:14], "big") != ETHERTYPE:
        return None
    kind, zero, length, sequence, session, number, field = struct.unpack(HEADER, frame[14:30])
    return dict(destination=frame[:6], source=frame[6:12], type=kind, zero=zero, length=length,
                sequence=sequence, session=session, object=number, field=field,
                data=frame[30:30 + length], payload=len(frame) - 14)


# Engine side of the download protocol, one frame at a time
class DownloadEngine:
    def __init__(self, link):
        self.link = link
        self.session = None
        self.expected = 0
        self.refused_count = 0
        self.replay_for = None
        self.host_mac = HOST_MAC
        self.objects = {}
        self.memory = bytearray(MEMORY_BYTES)
        self.busy_pages = []
        self.status_count = 0
        self.reset_pending = False

        # record of what the engine did
        self.processed = []
        self.sessions = []
        self.refusals = []
        self.acknowledges = 0

        # behaviour
        self.confirm_delay = PROCESS_TIME
        self.pinned = set()
        self.bogus_acknowledge = None

    def entry(self, number):
        return self.objects.setdefault(number, dict(state=FREE, base=0, size=0, pins=0))

    def reply(self, kind, sequence, number=0, field=0, data=b"", delay=PROCESS_TIME):
        header = struct.pack(HEADER, kind, 0, len(data), sequence % 2 ** 32, self.session or 0, number, field)
        frame = self.host_mac + ENGINE_MAC + ETHERTYPE.to_bytes(2, "big") + header + data
        frame += bytes(max(0, 60 - len(frame)))
        self.link.from_engine(frame, delay)

    def acknowledge(self, delay=PROCESS_TIME):
        self.acknowledges += 1
        self.reply(ACKNOWLEDGE, self.expected, field=self.refused_count, delay=delay)

    def status(self, code, *arguments):
        arguments = list(arguments) + [0] * (3 - len(arguments))
        data = struct.pack(">IIII", code, *arguments)
        header = struct.pack(HEADER, STATUS, 0, 16, self.status_count, self.session or 0, 0, 0)
        self.status_count += 1
        frame = self.host_mac + ENGINE_MAC + ETHERTYPE.to_bytes(2, "big") + header + data
        self.link.from_engine(frame, PROCESS_TIME)

    # arrival of one host frame
    def receive(self, frame):
        fields = parse(frame)
        if fields is None or fields["destination"] not in (ENGINE_MAC, BROADCAST):
            return
        if self.reset_pending and fields["type"] != SESSION_START:
            return
        sequence = fields["sequence"]

        # session start of a new session
        if fields["type"] == SESSION_START and (self.session is None or fields["session"] != self.session):
            self.reset_pending = False
            self.session = fields["session"]
            self.expected = (sequence + 1) % 2 ** 32
            self.refused_count = 0
            self.replay_for = None
            self.host_mac = fields["source"]
            self.sessions.append((self.link.time, self.session, sequence))
            self.acknowledge()
            return
        if fields["session"] != self.session:
            return

        # order
        if sequence != self.expected:
            if ahead(sequence, self.expected):
                if self.replay_for != self.expected:
                    self.replay_for = self.expected
                    self.reply(REPLAY, self.expected)
            else:
                self.acknowledge()
            return

        reason = self.check(fields)
        self.processed.append((sequence, fields["type"], fields["object"], fields["field"],
                               bytes(fields["data"]), reason))
        if reason:
            self.refused_count += 1
            self.refusals.append((sequence, fields["object"], reason))
            self.reply(REFUSED, sequence, fields["object"], reason)
        self.expected = (self.expected + 1) % 2 ** 32
        self.acknowledge(self.confirm_delay)
        if self.bogus_acknowledge is not None:
            self.reply(ACKNOWLEDGE, self.bogus_acknowledge(self), field=self.refused_count)

    # accept or refuse one frame in order, with its effect
    def check(self, fields):
        kind, number, field, data = fields["type"], fields["object"], fields["field"], fields["data"]
        length = fields["length"]
        if kind not in range(1, 7) or length % 4 or length > 1024 or length > fields["payload"] - HEADER_BYTES:
            return FORMAT
        if kind == SESSION_START:
            return 0
        if kind == PAGE_DATA:
            if field % 4 or field + length > MEMORY_BYTES:
                return RANGE
            if any(field < end and start < field + length for start, end in self.busy_pages):
                return PAGE_BUSY
            self.memory[field:field + length] = data
            return 0
        if number >= OBJECTS:
            return RANGE
        entry = self.entry(number)
        pinned = number in self.pinned or entry["pins"]
        if kind == OBJECT_START:
            if pinned:
                return PINNED
            size = int.from_bytes(data[:4], "big") if length >= 4 else 0
            if field % 4 or size % 4 or field + size > MEMORY_BYTES:
                return RANGE
            entry.update(state=LOADING, base=field, size=size)
            return 0
        if kind == OBJECT_FREE:
            if pinned:
                return PINNED
            entry.update(state=FREE)
            return 0
        if entry["state"] != LOADING:
            return NOT_LOADING
        if kind == OBJECT_DATA:
            if field % 4 or field + length > entry["size"]:
                return RANGE
            start = entry["base"] + field
            self.memory[start:start + length] = data
            return 0
        entry.update(state=RESIDENT)
        return 0

    # core reset: session lost, loading entries freed, status every 10 ms
    def core_reset(self):
        self.session = None
        self.reset_pending = True
        for entry in self.objects.values():
            entry["pins"] = 0
            if entry["state"] == LOADING:
                entry["state"] = FREE
        self.remind()

    def remind(self):
        if self.reset_pending:
            self.status(1)
            self.link.at(self.link.time + STATUS_INTERVAL, self.remind)

    def accepted(self):
        return [(kind, number, field, data) for _, kind, number, field, data, reason in self.processed
                if not reason and kind != SESSION_START]


# FrameLink between the sender and DownloadEngine on one simulated clock
class SimulatedLink:
    def __init__(self):
        self.mac = HOST_MAC
        self.time = 0.0
        self.timers = []
        self.order = 0
        self.inbox = []
        self.engine = DownloadEngine(self)
        self.wire_free = 0.0
        self.return_free = 0.0
        self.generation = 0

        # faults: a host filter gives the extra delays of each copy of a frame, an
        # empty list drops it; an engine filter returns False to drop a frame
        self.host_filter = None
        self.engine_filter = None
        self.on_processed = None

        # records
        self.sent = []
        self.engine_sent = []
        self.delivered = []
        self.start_sequence = None
        self.spin = 0

    def at(self, when, action):
        self.order += 1
        heapq.heappush(self.timers, (when, self.order, action))

    def step_until(self, until):
        while not self.inbox and self.timers and self.timers[0][0] <= until:
            when, _, action = heapq.heappop(self.timers)
            self.time = max(self.time, when)
            action()
        if not self.inbox:
            self.time = max(self.time, until)

    # host side
    def send(self, frame):
        frame = bytes(frame)
        fields = parse(frame)
        if fields and fields["type"] == SESSION_START:
            self.start_sequence = fields["sequence"]
        position = None
        if fields and self.start_sequence is not None:
            position = (fields["sequence"] - self.start_sequence - 1) % 2 ** 32
        occurrence = sum(1 for _, _, earlier in self.sent if earlier == frame)
        self.sent.append((self.time, position, frame))
        delays = [0.0]
        if self.host_filter is not None:
            delays = self.host_filter(fields, position, occurrence)
        start = max(self.time, self.wire_free)
        self.wire_free = start + wire_time(frame)
        for delay in delays:
            self.at(self.wire_free + delay, lambda: self.engine_receive(frame))

    def engine_receive(self, frame):
        before = len(self.engine.processed)
        self.engine.receive(frame)
        if self.on_processed is not None and len(self.engine.processed) > before:
            self.on_processed(self.engine, self.engine.processed[-1])

    def receive(self, timeout):
        before = self.time
        self.step_until(self.time + max(0.0, timeout))
        if self.inbox:
            self.spin = 0
            frame = self.inbox.pop(0)
            self.delivered.append((self.time, frame))
            return frame
        self.spin = self.spin + 1 if self.time == before else 0
        if self.spin > 100000:
            raise RuntimeError("the sender polls the link without letting time pass")
        return None

    def now(self):
        return self.time

    def close(self):
        pass

    # engine side
    def from_engine(self, frame, delay):
        fields = parse(frame)
        self.engine_sent.append((self.time, fields))
        if self.engine_filter is not None and not self.engine_filter(fields):
            return
        start = max(self.time + delay, self.return_free)
        self.return_free = start + wire_time(frame)
        generation = self.generation
        self.at(self.return_free, lambda: generation == self.generation and self.inbox.append(frame))

    # core reset: the engine's transmit queue is flushed with the session
    def core_reset(self):
        self.generation += 1
        self.return_free = self.time
        self.reset_time = self.time
        self.engine.core_reset()

    def acknowledges_to_host(self):
        return [parse(frame) for _, frame in self.delivered if parse(frame)["type"] == ACKNOWLEDGE]
