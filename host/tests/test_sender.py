# Download sender tests
import contextlib
import os
import random
import struct
import tempfile
import unittest
from unittest import mock

from rme_host.download import CoreResetSeen, DownloadFrame, Sender, frames_from_case, frames_from_files
from download_engine import (ACKNOWLEDGE, ENGINE_MAC, HOST_MAC, NOT_LOADING, OBJECT_DATA, OBJECT_END,
                             OBJECT_START, PAGE_BUSY, PAGE_DATA, PINNED, REFUSED, REPLAY, RESIDENT,
                             SESSION_START, SimulatedLink, parse)

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESEND = 0.002


def content(number, size):
    generator = random.Random(number)
    return bytes(generator.getrandbits(8) for _ in range(size))


def object_frames(number, address, size):
    data = content(number, size)
    frames = [DownloadFrame(type=OBJECT_START, object=number, field=address, data=size.to_bytes(4, "big"))]
    for offset in range(0, size, 1024):
        frames.append(DownloadFrame(type=OBJECT_DATA, object=number, field=offset, data=data[offset:offset + 1024]))
    frames.append(DownloadFrame(type=OBJECT_END, object=number, field=0, data=b""))
    return frames


def page_frames(address, size, seed=500):
    data = content(seed, size)
    return [DownloadFrame(type=PAGE_DATA, object=0, field=address + offset, data=data[offset:offset + 1024])
            for offset in range(0, size, 1024)]


def job(objects=6, object_bytes=3072, page_bytes=4096):
    frames = []
    for number in range(1, objects + 1):
        frames += object_frames(number, 0x10000 * number, object_bytes)
    return frames + page_frames(0x700000, page_bytes)


def as_tuples(frames):
    return [(frame.type, frame.object, frame.field, bytes(frame.data)) for frame in frames]


@contextlib.contextmanager
def first_sequence(value):
    # Force the draw of the first sequence number, which the package takes from the
    # whole 32-bit range, so that a test can place it just below the wrap.
    original = random.Random.randint

    def forced(self, low, high):
        if (low, high) == (0, 0xFFFFFFFF):
            return value
        return original(self, low, high)

    with mock.patch.object(random.Random, "randint", forced), \
            mock.patch.object(random, "randint", lambda low, high: forced(random._inst, low, high)):
        yield


class SenderCase(unittest.TestCase):
    def setUp(self):
        self.link = SimulatedLink()
        self.engine = self.link.engine
        self.sender = Sender(self.link)

    def check_delivered(self, frames):
        self.assertEqual(self.engine.accepted(), as_tuples(frames),
                         "the engine must process every frame exactly once, in order")
        for frame in frames:
            if frame.type == OBJECT_END:
                self.assertEqual(self.engine.objects[frame.object]["state"], RESIDENT)

    def data_frames_sent(self):
        return [(time, position, parse(frame)) for time, position, frame in self.link.sent
                if parse(frame)["type"] != SESSION_START]


class Download(SenderCase):
    def test_clean(self):
        frames = job()
        refused = self.sender.send(frames)
        self.assertEqual(refused, [])
        self.check_delivered(frames)

        # nothing but the session start goes out before its acknowledge
        first_data = self.data_frames_sent()[0][0]
        first_ack = min(time for time, frame in self.link.delivered if parse(frame)["type"] == ACKNOWLEDGE)
        self.assertGreaterEqual(first_data, first_ack)
        self.assertEqual(len(self.engine.sessions), 1)
        self.assertNotEqual(self.engine.sessions[0][1], 0)

    def test_encoded_frame(self):
        frame = DownloadFrame(type=OBJECT_DATA, object=0x123, field=0x400, data=bytes(range(8)))
        encoded = frame.encode(0xBEEF, 0x01020304, HOST_MAC, ENGINE_MAC)
        self.assertEqual(encoded[:14], ENGINE_MAC + HOST_MAC + b"\x88\xb5")
        self.assertEqual(encoded[14:30], bytes.fromhex("0300000801020304BEEF012300000400"))
        self.assertEqual(encoded[30:38], bytes(range(8)))
        self.assertGreaterEqual(len(encoded), 60)

    def test_lost_frame(self):
        frames = job()
        self.link.host_filter = lambda fields, position, occurrence: [] if position == 5 and occurrence == 0 else [0.0]
        self.assertEqual(self.sender.send(frames), [])
        self.check_delivered(frames)

        # the replay request brings the lost frame back at once, not after 2 ms
        replay = min(time for time, frame in self.link.delivered if parse(frame)["type"] == REPLAY)
        resent = [time for time, position, _ in self.link.sent if position == 5]
        self.assertEqual(len(resent), 2)
        self.assertLess(resent[1] - replay, 0.0002)

    def test_lost_acknowledge(self):
        frames = job()
        final = None
        dropped = []

        def engine_filter(fields):
            nonlocal final
            if final is None:
                final = (self.link.start_sequence + 1 + len(frames)) % 2 ** 32
            if fields["type"] == ACKNOWLEDGE and fields["sequence"] == final and not dropped:
                dropped.append(self.link.time)
                return False
            return True

        self.link.engine_filter = engine_filter
        self.assertEqual(self.sender.send(frames), [])
        self.check_delivered(frames)
        self.assertEqual(len(dropped), 1)

        # the oldest unacknowledged frame goes again 2 ms after the last acknowledge
        last_ack = max(time for time, frame in self.link.delivered
                       if parse(frame)["type"] == ACKNOWLEDGE and time < dropped[0] + 0.001)
        resent = [time for time, position, _ in self.link.sent if position == len(frames) - 1]
        self.assertEqual(len(resent), 2)
        self.assertGreaterEqual(resent[1] - last_ack, RESEND - 1e-6)
        self.assertLess(resent[1] - last_ack, RESEND + 0.0005)

    def test_lost_replay_request(self):
        frames = job()
        dropped = []
        self.link.host_filter = lambda fields, position, occurrence: [] if position == 10 and occurrence == 0 else [0.0]

        def engine_filter(fields):
            if fields["type"] == REPLAY and not dropped:
                dropped.append(fields["sequence"])
                return False
            return True

        self.link.engine_filter = engine_filter
        self.assertEqual(self.sender.send(frames), [])
        self.check_delivered(frames)
        self.assertEqual(len(dropped), 1)

    def test_duplicate_and_reordered(self):
        frames = job()

        def host_filter(fields, position, occurrence):
            if occurrence:
                return [0.0]
            if position == 3:
                return [0.0, 0.0]
            if position == 7:
                return [30e-6]
            if position == 20:
                return [0.0, 150e-6]
            return [0.0]

        self.link.host_filter = host_filter
        self.assertEqual(self.sender.send(frames), [])
        self.check_delivered(frames)

    def test_sequence_wrap(self):
        frames = job()
        with first_sequence(0xFFFFFFF0):
            self.link.host_filter = lambda fields, position, occurrence: \
                [] if position == 15 and occurrence == 0 else [0.0]
            refused = self.sender.send(frames)
        self.assertEqual(self.link.start_sequence, 0xFFFFFFF0,
                         "the first sequence number could not be forced, so the wrap was not tested")
        self.assertEqual(refused, [])
        self.check_delivered(frames)
        self.assertLess(self.engine.expected, 0x100)

    def test_full_window(self):
        frames = job(objects=20)
        self.engine.confirm_delay = 0.0015
        self.assertEqual(self.sender.send(frames), [])
        self.check_delivered(frames)

        acknowledged = []
        for time, frame in self.link.delivered:
            fields = parse(frame)
            if fields["type"] == ACKNOWLEDGE:
                acknowledged.append((time, (fields["sequence"] - self.link.start_sequence - 1) % 2 ** 32))
        largest = 0
        for time, position, fields in self.data_frames_sent():
            covered = max([count for when, count in acknowledged if when <= time] + [0])
            largest = max(largest, position + 1 - covered)
        self.assertEqual(largest, 32)

    def test_status_events(self):
        self.sender.open_session()
        self.engine.status(2, 3, 0x11, 40)
        self.sender.poll(0.005)
        self.assertIn((2, [3, 0x11, 40]), [(code, list(arguments)) for code, arguments in self.sender.events])


class Refusals(SenderCase):
    def test_refusal_learned_after_lost_refusal_frame(self):
        frames = object_frames(3, 0x30000, 2048) + object_frames(7, 0x70000, 2048)
        frames += object_frames(9, 0x90000, 2048) + page_frames(0x600000, 2048)
        self.engine.pinned = {7}
        self.engine.busy_pages = [(0x600400, 0x600800)]
        lost = []

        def engine_filter(fields):
            if fields["type"] == REFUSED and fields["object"] == 7 and len(lost) < 4:
                lost.append(fields["sequence"])
                return False
            return True

        self.link.engine_filter = engine_filter
        refused = dict(self.sender.send(frames))

        expected = {4: PINNED, 5: NOT_LOADING, 6: NOT_LOADING, 7: NOT_LOADING, 13: PAGE_BUSY}
        self.assertEqual(refused, expected)
        self.assertEqual(len(lost), 4)

        # the refused object went twice, and its repeat was not repeated
        seventh = [entry for entry in self.engine.processed if entry[2] == 7]
        self.assertEqual(len(seventh), 8)
        self.assertEqual(self.engine.accepted(), as_tuples(frames[:4] + frames[8:13]))


class Sessions(SenderCase):
    def test_new_session_after_core_reset(self):
        frames = job()
        reset = []

        def processed(engine, entry):
            position = (entry[0] - self.link.start_sequence - 1) % 2 ** 32
            if position == 17 and not reset:
                reset.append(self.link.time)
                self.link.at(self.link.time + 1e-6, self.link.core_reset)

        self.link.on_processed = processed
        with self.assertRaises(CoreResetSeen):
            self.sender.send(frames)
        self.assertTrue(reset)
        self.assertLess(self.link.time - reset[0], 0.012)
        old_session = self.engine.sessions[0][1]

        session = self.sender.open_session()
        self.assertNotEqual(session, 0)
        self.assertEqual(self.engine.session, session)
        self.assertEqual(self.engine.sessions[-1][1], session)
        self.assertEqual(len(self.engine.sessions), 2)

        # send again every object not resident, and the page
        again = [frame for frame in frames if frame.type == PAGE_DATA or
                 self.engine.entry(frame.object)["state"] != RESIDENT]
        self.assertLess(len(again), len(frames))
        self.assertEqual(self.sender.send(again), [])
        for frame in frames:
            if frame.type == OBJECT_END:
                self.assertEqual(self.engine.objects[frame.object]["state"], RESIDENT)
        for number in range(1, 7):
            start = 0x10000 * number
            self.assertEqual(bytes(self.engine.memory[start:start + 3072]), content(number, 3072))
        self.assertEqual(bytes(self.engine.memory[0x700000:0x701000]), content(500, 4096))
        self.assertTrue(old_session)

    def run_against_current_session(self, offset):
        # HR-2: the engine already runs session S, and the new job starts session S again
        current = 0x4242
        expected = 0x10000000
        self.engine.session = current
        self.engine.expected = expected
        sender = Sender(self.link, session=current)
        frames = job(objects=2)
        with first_sequence((expected + offset) % 2 ** 32):
            try:
                session = sender.open_session()
            except Exception as error:
                self.assertNotIsInstance(error, AssertionError)
                self.assertEqual(self.data_frames_sent(), [])
                return
        started = [entry[1] for entry in self.engine.sessions]
        self.assertIn(session, started, "the sender took an acknowledge of a session start that began nothing")
        self.assertEqual(self.engine.session, session)
        self.assertEqual(sender.send(frames), [])
        self.check_delivered(frames)

    def test_start_behind_current_session(self):
        self.run_against_current_session(-5)

    def test_start_ahead_of_current_session(self):
        self.run_against_current_session(5)

    def test_acknowledge_beyond_frames_sent(self):
        frames = job(objects=12)
        self.engine.bogus_acknowledge = lambda engine: engine.expected + 40
        self.assertEqual(self.sender.send(frames), [])
        self.check_delivered(frames)

    def test_acknowledge_of_every_frame_at_once(self):
        frames = job(objects=12)
        sent_first = []

        def bogus(engine):
            if not sent_first:
                sent_first.append(True)
                return (self.link.start_sequence + 1 + len(frames)) % 2 ** 32
            return engine.expected

        self.engine.bogus_acknowledge = bogus
        self.assertEqual(self.sender.send(frames), [])
        self.check_delivered(frames)


class Frames(unittest.TestCase):
    def test_frames_from_case(self):
        case = os.path.join(ROOT, "tests", "cases", "short")
        with open(os.path.join(case, "frames.bin"), "rb") as handle:
            raw = handle.read()
        expected = []
        offset = 0
        while offset < len(raw):
            length = int.from_bytes(raw[offset:offset + 4], "big")
            payload = raw[offset + 4:offset + 4 + length]
            kind, _, data_length, _, _, number, field = struct.unpack(">BBHIHHI", payload[:16])
            expected.append((kind, number, field, payload[16:16 + data_length]))
            offset += 4 + length
        self.assertEqual(expected[0][0], SESSION_START)
        self.assertEqual(as_tuples(frames_from_case(case)), expected[1:])

    def test_frames_from_files(self):
        with tempfile.TemporaryDirectory() as folder:
            first = os.path.join(folder, "object.bin")
            page = os.path.join(folder, "page.bin")
            with open(first, "wb") as handle:
                handle.write(content(1, 2600))
            with open(page, "wb") as handle:
                handle.write(content(2, 2048))
            frames = as_tuples(frames_from_files([(5, 0x20000, first)], [(0x400000, page)]))
        expected = [
            (OBJECT_START, 5, 0x20000, (2600).to_bytes(4, "big")),
            (OBJECT_DATA, 5, 0, content(1, 2600)[:1024]),
            (OBJECT_DATA, 5, 1024, content(1, 2600)[1024:2048]),
            (OBJECT_DATA, 5, 2048, content(1, 2600)[2048:]),
            (OBJECT_END, 5, 0, b""),
            (PAGE_DATA, 0, 0x400000, content(2, 2048)[:1024]),
            (PAGE_DATA, 0, 0x400400, content(2, 2048)[1024:]),
        ]
        self.assertEqual(frames, expected)


if __name__ == "__main__":
    unittest.main()
