# Fake engine for the smoke checks
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from rme_host import codec  # noqa: E402
from rme_host.download import ENGINE_MAC  # noqa: E402
from rme_host.registers import IDENTIFICATION, REGISTERS  # noqa: E402
from rme_host.transport import ByteStream, FrameLink  # noqa: E402

HOST_MAC = bytes.fromhex("020000000001")
FRAME_TIME = 8.8e-6
RESPONSE_TIME = 0.0011


class Clock:
    def __init__(self):
        self.time = 0.0
        self.timers = []

    def at(self, when, action):
        self.timers.append((when, action))
        self.timers.sort(key=lambda timer: timer[0])

    def advance(self, until, ready):
        # Run timed actions until ready() holds or the time is reached.
        while True:
            if ready():
                return True
            if self.timers and self.timers[0][0] <= until:
                when, action = self.timers.pop(0)
                self.time = max(self.time, when)
                action()
                continue
            self.time = max(self.time, until)
            return ready()


class Engine:
    def __init__(self, clock):
        self.clock = clock
        self.session = None
        self.expected = 0
        self.refused_count = 0
        self.replay_sent = False
        self.objects = {}
        self.memory = {}
        self.outgoing = []
        self.host_frames = 0
        self.drop_host = set()
        self.drop_refused = set()
        self.refused_sent = 0
        self.refuse_objects = {}
        self.refuse_until = float("inf")
        self.page_refusals = {}
        self.page_spoils = {}
        self.queue = []
        self.printing = None
        self.print_time = 0.002
        self.status_count = 0
        self.events = 0x20
        self.last_page = 0
        self.reset_after_frames = None
        self.reset_while_printing = False
        self.drop_reset_status = False
        self.stale_acknowledge = None
        self.accepted = 0

    def reply(self, kind, sequence, number=0, argument=0, data=b""):
        header = struct.pack(">BBHIHHI", kind, 0, len(data), sequence & 0xFFFFFFFF, self.session or 0, number, argument)
        frame = HOST_MAC + ENGINE_MAC + (0x88B5).to_bytes(2, "big") + header + data
        self.clock.at(self.clock.time + FRAME_TIME, lambda: self.outgoing.append(frame))

    def status(self, code, *arguments):
        arguments = list(arguments) + [0] * (3 - len(arguments))
        data = struct.pack(">IIII", code, *arguments)
        header = struct.pack(">BBHIHHI", 0x84, 0, 16, self.status_count, self.session or 0, 0, 0)
        self.status_count += 1
        frame = HOST_MAC + ENGINE_MAC + (0x88B5).to_bytes(2, "big") + header + data
        self.clock.at(self.clock.time + FRAME_TIME, lambda: self.outgoing.append(frame))

    def core_reset(self):
        self.session = None
        self.queue = []
        self.printing = None
        self.events |= 0x20
        for entry in self.objects.values():
            if entry["state"] == "loading":
                entry["state"] = "free"
            entry["pins"] = 0
        if self.drop_reset_status:
            self.status_count += 1
        else:
            self.status(1)

    def process(self, kind, number, argument, data):
        if kind == 1:
            return 0
        if kind in (2, 3, 4, 5):
            entry = self.objects.setdefault(number, {"state": "free", "pins": 0, "base": 0, "size": 0})
            if kind == 2:
                if entry["pins"] or (self.refuse_objects.get(number) == 1 and self.clock.time < self.refuse_until):
                    return 1
                entry.update(state="loading", base=argument, size=int.from_bytes(data[:4], "big"))
            elif kind == 3:
                if entry["state"] != "loading":
                    return 2
                if argument + len(data) > entry["size"]:
                    return 3
                for offset, byte in enumerate(data):
                    self.memory[entry["base"] + argument + offset] = byte
            elif kind == 4:
                if entry["state"] != "loading":
                    return 2
                entry["state"] = "resident"
            else:
                if entry["pins"]:
                    return 1
                entry["state"] = "free"
            return 0
        if kind == 6:
            for offset, byte in enumerate(data):
                self.memory[argument + offset] = byte
            return 0
        return 5

    def receive(self, frame):
        self.host_frames += 1
        if self.host_frames in self.drop_host:
            return
        if self.reset_after_frames is not None and self.host_frames == self.reset_after_frames:
            self.reset_after_frames = None
            self.core_reset()
            return
        kind, _, length, sequence, session, number, argument = struct.unpack(">BBHIHHI", frame[14:30])
        data = frame[30:30 + length]
        if kind == 1 and session != self.session:
            self.session = session
            self.expected = (sequence + 1) & 0xFFFFFFFF
            self.refused_count = 0
            self.replay_sent = False
            self.reply(0x81, self.expected, 0, 0)
            return
        if self.session is None or session != self.session:
            return
        ahead = (sequence - self.expected) & 0xFFFFFFFF
        if ahead:
            if ahead < 0x80000000:
                if not self.replay_sent:
                    self.replay_sent = True
                    self.reply(0x82, self.expected)
            else:
                self.reply(0x81, self.expected, 0, self.refused_count)
            return
        if self.stale_acknowledge is not None:
            self.reply(0x81, self.expected + self.stale_acknowledge, 0, self.refused_count)
            self.stale_acknowledge = None
        refusal = self.process(kind, number, argument, data)
        if refusal:
            self.refused_count += 1
            self.refused_sent += 1
            if self.refused_sent not in self.drop_refused:
                self.reply(0x83, sequence, number, refusal)
        else:
            self.accepted += 1
        self.expected = (self.expected + 1) & 0xFFFFFFFF
        self.replay_sent = False
        self.reply(0x81, self.expected, 0, self.refused_count)

    def read_word(self, address):
        return int.from_bytes(bytes(self.memory.get(address + k, 0) for k in range(4)), "big")

    def queue_page(self, address, size):
        if len(self.queue) >= 2:
            self.events |= 0x40
            return
        self.queue.append((address, size))
        self.clock.at(self.clock.time + 0.0001, self.admit)

    def admit(self):
        if self.printing is not None or not self.queue:
            return
        address, _ = self.queue.pop(0)
        number = self.read_word(address + 4) & 0xFFFF
        if number in self.page_refusals:
            reason, band = self.page_refusals[number]
            self.events |= 0x04
            self.status(5, number, reason, band)
            self.clock.at(self.clock.time + 0.0001, self.admit)
            return
        self.printing = number
        started = self.clock.time

        def done():
            if self.printing != number or self.clock.time < started:
                return
            self.printing = None
            spoil = self.page_spoils.pop(number, None)
            self.events |= 0x01
            if spoil:
                reason, line = spoil
                self.events |= 0x02
                self.last_page = number | 1 << 16 | reason << 20
                self.status(2, number, 1 | reason << 4, line)
            else:
                self.last_page = number
                self.status(2, number, 0, 0)
            self.admit()

        if self.reset_while_printing:
            self.reset_while_printing = False
            self.clock.at(self.clock.time + self.print_time / 2, self.core_reset)
        self.clock.at(self.clock.time + self.print_time, done)


class FakeLink(FrameLink):
    def __init__(self, engine):
        self.engine = engine
        self.mac = HOST_MAC
        self.sent = []

    def send(self, frame):
        self.sent.append(frame)
        self.engine.clock.at(self.engine.clock.time + FRAME_TIME, lambda: self.engine.receive(frame))
        self.engine.clock.time += FRAME_TIME

    def receive(self, timeout):
        clock = self.engine.clock
        if clock.advance(clock.time + timeout, lambda: bool(self.engine.outgoing)):
            return self.engine.outgoing.pop(0)
        return None

    def now(self):
        return self.engine.clock.time


class FakeStream(ByteStream):
    def __init__(self, engine):
        self.engine = engine
        self.incoming = bytearray()
        self.outgoing = bytearray()
        self.registers = {register.address: register.reset or 0 for register in REGISTERS.values()}
        self.registers[REGISTERS["MAC_LOW"].address] = int.from_bytes(ENGINE_MAC[2:], "big")
        self.registers[REGISTERS["MAC_HIGH"].address] = int.from_bytes(ENGINE_MAC[:2], "big")
        self.local = {0x0000: IDENTIFICATION, 0x0008: 0xFF}
        self.stall_next = False
        self.corrupt_next = False
        self.commands = []
        self.samples = [(k * 0x123456789) & 0xFFFFFFFFF for k in range(codec.TRACE_SAMPLES)]

    def respond(self, status, data, delay=RESPONSE_TIME):
        frame = bytes([codec.SYNC_RESPONSE, status]) + data
        frame += bytes([codec.crc8(frame)])
        if self.corrupt_next:
            self.corrupt_next = False
            frame = frame[:-1] + bytes([frame[-1] ^ 1])
        self.engine.clock.at(self.engine.clock.time + delay, lambda: self.outgoing.extend(frame))

    def parse(self):
        while self.incoming:
            if self.incoming[0] != codec.SYNC_COMMAND:
                del self.incoming[0]
                continue
            if len(self.incoming) < 2:
                return
            opcode = self.incoming[1]
            length = {1: 9, 2: 5, 3: 9, 4: 5, 5: 7}.get(opcode)
            if length is None:
                del self.incoming[0]
                continue
            if len(self.incoming) < length:
                return
            command = bytes(self.incoming[:length])
            del self.incoming[:length]
            if codec.crc8(command[:-1]) != command[-1]:
                continue
            self.commands.append(command)
            self.execute(opcode, command)

    def execute(self, opcode, command):
        address = int.from_bytes(command[2:4], "big")
        if opcode in (1, 2) and self.stall_next:
            self.stall_next = False
            self.respond(codec.STATUS_TIMEOUT, bytes(4), delay=0.0175 + 0.001)
            return
        if opcode == 1:
            value = int.from_bytes(command[4:8], "big")
            if address == REGISTERS["PAGE_QUEUE"].address:
                self.engine.queue_page(self.registers[0x100], self.registers[0x104])
            elif address == REGISTERS["EVENTS"].address:
                self.engine.events &= ~value
            else:
                self.registers[address] = value
            self.respond(0, bytes(4))
        elif opcode == 2:
            if address == REGISTERS["EVENTS"].address:
                value = self.engine.events
            elif address == REGISTERS["QUEUE_STATUS"].address:
                value = len(self.engine.queue) | (4 if len(self.engine.queue) >= 2 else 0)
            elif address == REGISTERS["LAST_PAGE"].address:
                value = self.engine.last_page
            else:
                value = self.registers.get(address, 0)
            self.respond(0, value.to_bytes(4, "big"))
        elif opcode == 3:
            value = int.from_bytes(command[4:8], "big")
            if address == 0x0004 and value & 1:
                self.engine.clock.at(self.engine.clock.time + RESPONSE_TIME + 0.0001, self.engine.core_reset)
            if address == 0x0010:
                value = 0xF if value & 1 else 0
            self.local[address] = value
            self.respond(0, bytes(4))
        elif opcode == 4:
            value = self.local.get(address, 0)
            if address == 0x0028:
                value = 100 | 200 << 16
            self.respond(0, value.to_bytes(4, "big"))
        elif opcode == 5:
            first = int.from_bytes(command[2:4], "big")
            count = int.from_bytes(command[4:6], "big") + 1
            data = b"".join(bytes([self.samples[(first + k) % 8192] >> 32]) +
                            (self.samples[(first + k) % 8192] & 0xFFFFFFFF).to_bytes(4, "big") for k in range(count))
            self.respond(0, data)

    def write(self, data):
        self.incoming += data
        self.parse()

    def read(self, count, timeout):
        clock = self.engine.clock
        clock.advance(clock.time + timeout, lambda: len(self.outgoing) >= count)
        data = bytes(self.outgoing[:count])
        del self.outgoing[:count]
        return data

    def drain(self):
        data = bytes(self.outgoing)
        self.outgoing.clear()
        return data

    def now(self):
        return self.engine.clock.time


def fake_pair():
    engine = Engine(Clock())
    return engine, FakeStream(engine), FakeLink(engine)
