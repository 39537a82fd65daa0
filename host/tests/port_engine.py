# Host port engine stand-in
import heapq

SYNC_COMMAND = 0xA5
SYNC_RESPONSE = 0x5A
COMMAND_BYTES = {1: 9, 2: 5, 3: 9, 4: 5, 5: 7}

USB_CLOCK = 60e6
ENGINE_TIMEOUT = 2 ** 20 / USB_CLOCK
LATENCY_TIMER = 0.001
PACKET_BYTES = 512
ACCESS_TIME = 2e-6

IDENTIFICATION = 0x524D4531
TRACE_SAMPLES = 8192


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def response(status, data):
    body = bytes([SYNC_RESPONSE, status]) + data
    return body + bytes([crc8(body)])


# Command engine and FT232H on a manual clock
class PortEngine:
    def __init__(self):
        self.time = 0.0
        self.busy_until = 0.0
        self.received = bytearray()
        self.timers = []
        self.order = 0
        self.delivered = bytearray()
        self.commands = []
        self.written = bytearray()
        self.core = {0x0000: 0x524D4501, 0x0004: 1}
        self.local = {0x0000: IDENTIFICATION}
        self.samples = [0] * TRACE_SAMPLES
        self.resets = []

        # fault injection
        self.stall_next_core = False
        self.stall_time = ENGINE_TIMEOUT
        self.status_next = None
        self.lose_next_response = False
        self.corrupt_next_response = False
        self.late_responses = []

    # clock
    def at(self, when, action):
        self.order += 1
        heapq.heappush(self.timers, (when, self.order, action))

    def run_until(self, until, ready=lambda: False):
        while not ready():
            if not self.timers or self.timers[0][0] > until:
                self.time = max(self.time, until)
                return ready()
            when, _, action = heapq.heappop(self.timers)
            self.time = max(self.time, when)
            action()
        return True

    # FT232H send side: a short packet waits for the latency timer
    def to_usb(self, data, ready):
        whole = len(data) - len(data) % PACKET_BYTES
        if whole:
            self.at(ready, lambda part=data[:whole]: self.delivered.extend(part))
        if whole < len(data):
            self.at(ready + LATENCY_TIMER, lambda part=data[whole:]: self.delivered.extend(part))

    # command parsing
    def take(self, data):
        self.written.extend(data)
        self.received.extend(data)
        while self.received:
            if self.received[0] != SYNC_COMMAND:
                del self.received[0]
                continue
            if len(self.received) < 2:
                return
            opcode = self.received[1]
            if opcode not in COMMAND_BYTES:
                del self.received[:2]
                continue
            length = COMMAND_BYTES[opcode]
            if len(self.received) < length:
                return
            command = bytes(self.received[:length])
            del self.received[:length]
            if crc8(command[:-1]) != command[-1]:
                continue
            self.execute(command)

    def execute(self, command):
        opcode = command[1]
        start = max(self.time, self.busy_until)
        done = start + ACCESS_TIME
        status = 0
        data = bytes(4)
        address = int.from_bytes(command[2:4], "big")
        self.commands.append((self.time, command))

        if opcode in (1, 2) and self.stall_next_core:
            self.stall_next_core = False
            done = start + self.stall_time
            status = 3
        elif opcode == 1:
            self.core[address] = int.from_bytes(command[4:8], "big")
        elif opcode == 2:
            data = self.core.get(address, 0).to_bytes(4, "big")
        elif opcode == 3:
            value = int.from_bytes(command[4:8], "big")
            if address == 0x0004:
                self.resets.append((done, value))
                if value & 0x40:
                    self.at(done, self.received.clear)
            else:
                self.local[address] = value
        elif opcode == 4:
            data = (self.local.get(address, 0) if address != 0x0004 else 0).to_bytes(4, "big")
        elif opcode == 5:
            first = address
            count = int.from_bytes(command[4:6], "big") + 1
            data = b"".join(self.samples[(first + index) % TRACE_SAMPLES].to_bytes(5, "big")
                            for index in range(count))
            done = start + ACCESS_TIME + len(data) / 20e6

        if self.status_next is not None and status == 0:
            status, self.status_next = self.status_next, None
            data = bytes(4)
        self.busy_until = done
        answer = response(status, data)
        if status == 3:
            self.late_responses.append((self.time, done + LATENCY_TIMER, answer))
        if self.lose_next_response:
            self.lose_next_response = False
            return
        if self.corrupt_next_response:
            self.corrupt_next_response = False
            answer = answer[:-1] + bytes([answer[-1] ^ 0x01])
        self.to_usb(answer, done)


# Byte stream whose clock moves only while the host waits
class ManualByteStream:
    def __init__(self, engine=None):
        self.engine = engine or PortEngine()
        self.idle_calls = 0

    def write(self, data):
        self.engine.take(bytes(data))

    def read(self, count, timeout):
        engine = self.engine
        before = engine.time
        engine.run_until(engine.time + max(0.0, timeout), lambda: len(engine.delivered) > 0)
        data = bytes(engine.delivered[:count])
        del engine.delivered[:count]

        # catch a caller that polls without letting time pass
        self.idle_calls = self.idle_calls + 1 if engine.time == before and not data else 0
        if self.idle_calls > 100000:
            raise RuntimeError("the host polls the stream without letting time pass")
        return data

    def drain(self):
        data = bytes(self.engine.delivered)
        self.engine.delivered.clear()
        return data

    def now(self):
        return self.engine.time

    def close(self):
        pass
