# Simulation transport

import collections
import math
import os
import select
import socket
import struct
import time

HEADER = struct.Struct("<c3xIQ")
HOST_MAC = bytes.fromhex("020000000010")
BYTES, FRAMES = 0, 1
SOCKET_NAMES = ("bytes.sock", "frames.sock")


class SimError(Exception):
    pass


class Testbench:
    """Both sockets of one testbench run and the simulated clock they share."""

    def __init__(self, socket_dir, connect_timeout=30.0):
        self.time_ps = 0
        self.received = bytearray()
        self.frames = collections.deque()
        self.verdict = None
        self.sockets = []
        deadline = time.monotonic() + connect_timeout
        for name in SOCKET_NAMES:
            path = os.path.join(socket_dir, name)
            while True:
                connection = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                try:
                    connection.connect(path)
                    break
                except (FileNotFoundError, ConnectionRefusedError):
                    connection.close()
                    if time.monotonic() > deadline:
                        self.close()
                        raise SimError(f"no testbench listening on {path}")
                    time.sleep(0.1)
            self.sockets.append(connection)

    def now(self):
        return self.time_ps / 1.0e12

    # Round a time-out up to whole picoseconds, so that a host loop on float seconds
    # always moves the clock on and ends
    def deadline(self, timeout):
        return self.time_ps + max(0, math.ceil(timeout * 1.0e12))

    def send(self, index, kind, payload=b"", time_ps=None):
        if self.verdict is not None or not self.sockets:
            raise SimError("the testbench run has ended")
        stamp = self.time_ps if time_ps is None else time_ps
        self.sockets[index].sendall(HEADER.pack(kind, len(payload), stamp) + payload)

    def run(self, index, until_ps):
        """Let the testbench run to until_ps or to its first data on socket index."""
        self.send(index, b"R", time_ps=until_ps)
        self.wait_for(index, b"T")

    def control(self, command):
        self.send(BYTES, b"C", command.encode("ascii"))
        answer = self.wait_for(BYTES, b"K").decode("ascii", "replace")
        if answer.startswith("error"):
            raise SimError(answer)
        return answer

    def finish(self):
        if self.verdict is None:
            self.send(BYTES, b"X")
            self.wait_for(BYTES, b"E")
        self.close()
        return self.verdict

    def close(self):
        for connection in self.sockets:
            connection.close()
        self.sockets = []

    def wait_for(self, index, kind):
        """Take messages from both sockets until one of this kind arrives on index."""
        target = self.sockets[index]
        while True:
            readable, _, _ = select.select(self.sockets, [], [])
            for connection in readable:
                got, payload = self.take(self.sockets.index(connection))
                if got == b"E" and kind == b"E":
                    return payload
                if got == b"E":
                    raise SimError("the testbench ended its run:\n" + self.verdict)
                if got == kind and connection is target:
                    self.take_waiting()
                    return payload

    def take_waiting(self):
        """Take every message already sent, so no data is left behind an answer."""
        while self.verdict is None:
            readable, _, _ = select.select(self.sockets, [], [], 0)
            if not readable:
                return
            for connection in readable:
                self.take(self.sockets.index(connection))

    def take(self, index):
        kind, length, time_ps = HEADER.unpack(self.read(index, HEADER.size))
        payload = self.read(index, length)
        self.time_ps = max(self.time_ps, time_ps)
        if kind == b"D" and index == BYTES:
            self.received += payload
        elif kind == b"D":
            self.frames.append(payload)
        elif kind == b"E":
            self.verdict = payload.decode("ascii", "replace")
        elif kind not in (b"T", b"K"):
            raise SimError(f"message {kind!r} from the testbench")
        return kind, payload

    def read(self, index, count):
        data = bytearray()
        while len(data) < count:
            chunk = self.sockets[index].recv(count - len(data))
            if not chunk:
                raise SimError(f"the testbench closed {SOCKET_NAMES[index]}")
            data += chunk
        return bytes(data)


class SimByteStream:
    """Host port byte stream through the testbench's FT232H model."""

    def __init__(self, testbench):
        self.testbench = testbench

    def write(self, data):
        self.testbench.send(BYTES, b"W", bytes(data))

    def read(self, count, timeout):
        testbench = self.testbench
        until = testbench.deadline(timeout)
        while len(testbench.received) < count and testbench.time_ps < until:
            testbench.run(BYTES, until)
        data = bytes(testbench.received[:count])
        del testbench.received[:count]
        return data

    def drain(self):
        if self.testbench.sockets:
            self.testbench.take_waiting()
        data = bytes(self.testbench.received)
        self.testbench.received.clear()
        return data

    def now(self):
        return self.testbench.now()

    def control(self, command):
        return self.testbench.control(command)

    def finish(self):
        return self.testbench.finish()

    def close(self):
        self.testbench.close()


class SimFrameLink:
    """Ethernet frames through the host side of the testbench's RGMII PHY model."""

    mac = HOST_MAC

    def __init__(self, testbench):
        self.testbench = testbench

    def send(self, frame):
        self.testbench.send(FRAMES, b"W", bytes(frame))

    def receive(self, timeout):
        testbench = self.testbench
        until = testbench.deadline(timeout)
        while not testbench.frames and testbench.time_ps < until:
            testbench.run(FRAMES, until)
        return testbench.frames.popleft() if testbench.frames else None

    def now(self):
        return self.testbench.now()

    def close(self):
        self.testbench.close()


def connect(socket_dir):
    """Both transports of the testbench listening in socket_dir, on one simulated clock."""
    testbench = Testbench(socket_dir)
    return SimByteStream(testbench), SimFrameLink(testbench)
