# Smoke checks against the fake engine
import contextlib
import io
import os
import tempfile
import unittest

from smoke_fake import fake_pair

from rme_host import cli, codec, download, jobs
from rme_host.client import HostPort, HostPortError, HostPortTimeout
from rme_host.codec import CodecError

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SHORT = os.path.join(ROOT, "tests", "cases", "short")


def quiet(_text):
    pass


class ClientSmoke(unittest.TestCase):
    def test_read_write(self):
        engine, stream, _ = fake_pair()
        port = HostPort(stream)
        self.assertEqual(port.identify(), 0x524D4531)
        self.assertEqual(port.read("ID"), 0x524D4501)
        port.write("CONTROL", 0)
        self.assertEqual(port.read("CONTROL"), 0)

    def test_late_status_timeout(self):
        engine, stream, _ = fake_pair()
        port = HostPort(stream)
        stream.stall_next = True
        with self.assertRaises(HostPortError) as raised:
            port.read("CONTROL")
        self.assertEqual(raised.exception.status, codec.STATUS_TIMEOUT)
        port.write("CONTROL", 0)
        self.assertEqual(port.read("CONTROL"), 0)

    def test_short_timeout_resyncs(self):
        engine, stream, _ = fake_pair()
        port = HostPort(stream, timeout=0.0175)
        stream.stall_next = True
        with self.assertRaises(HostPortTimeout):
            port.read("CONTROL")
        port.write("CONTROL", 0)
        self.assertEqual(port.read("CONTROL"), 0)

    def test_bad_crc(self):
        engine, stream, _ = fake_pair()
        port = HostPort(stream)
        stream.corrupt_next = True
        with self.assertRaises(CodecError):
            port.read("ID")
        self.assertEqual(port.read("ID"), 0x524D4501)

    def test_trace_read(self):
        engine, stream, _ = fake_pair()
        port = HostPort(stream)
        self.assertEqual(port.trace_read(8190, 4), [stream.samples[k % 8192] for k in range(8190, 8194)])


class SenderSmoke(unittest.TestCase):
    def frames(self):
        return download.frames_from_case(SHORT)

    def test_clean(self):
        engine, _, link = fake_pair()
        sender = download.Sender(link, session=77)
        self.assertEqual(sender.open_session(), 77)
        self.assertEqual(sender.send(self.frames()), [])
        self.assertEqual(engine.accepted, len(self.frames()))
        self.assertEqual(sender.resends, 0)

    def test_drops_and_replays(self):
        engine, _, link = fake_pair()
        engine.drop_host = {3, 10, 11, 40, 41, 42}
        sender = download.Sender(link)
        sender.open_session()
        self.assertEqual(sender.send(self.frames()), [])
        self.assertEqual(engine.accepted, len(self.frames()))
        self.assertGreater(sender.replays + sender.resends, 0)

    def test_same_session_collision(self):
        engine, _, link = fake_pair()
        first = download.Sender(link, session=5)
        first.open_session()
        first.send(self.frames()[:3])
        second = download.Sender(link, session=5)
        session = second.open_session()
        self.assertNotEqual(session, 5)
        self.assertEqual(second.send(self.frames()), [])

    def test_acknowledge_beyond_sent(self):
        engine, _, link = fake_pair()
        sender = download.Sender(link)
        sender.open_session()
        engine.stale_acknowledge = 1000
        self.assertEqual(sender.send(self.frames()), [])
        self.assertEqual(engine.accepted, len(self.frames()))

    def test_refusal_reported(self):
        engine, _, link = fake_pair()
        engine.refuse_objects = {402: 1}
        sender = download.Sender(link)
        refusals = sender.send(self.frames())
        frames = self.frames()
        self.assertTrue(refusals)
        self.assertEqual(frames[refusals[0][0]].type, download.OBJECT_START)
        self.assertEqual(refusals[0][1], 1)
        self.assertTrue(all(frames[index].object == 402 for index, _ in refusals))

    def test_lost_refusal_learned(self):
        engine, _, link = fake_pair()
        engine.refuse_objects = {402: 1}
        engine.drop_refused = {1}
        sender = download.Sender(link)
        refusals = sender.send(self.frames())
        self.assertEqual(sender.repeats, 1)
        self.assertIn(download.OBJECT_START, [self.frames()[index].type for index, _ in refusals])

    def test_core_reset_mid_download(self):
        engine, _, link = fake_pair()
        engine.reset_after_frames = 20
        sender = download.Sender(link)
        with self.assertRaises(download.CoreResetSeen) as raised:
            sender.send(self.frames())
        self.assertTrue(raised.exception.pending)
        sender.open_session()
        frames = self.frames()
        self.assertEqual(sender.send([frames[index] for index in raised.exception.pending]), [])


class JobSmoke(unittest.TestCase):
    def test_print_short(self):
        engine, stream, link = fake_pair()
        outcomes = jobs.print_case(HostPort(stream), download.Sender(link), SHORT, log=quiet)
        self.assertEqual([(outcome.page, outcome.kind) for outcome in outcomes], [(1, "printed")])

    def test_print_twice(self):
        engine, stream, link = fake_pair()
        port = HostPort(stream)
        for _ in range(2):
            outcomes = jobs.print_case(port, download.Sender(link), SHORT, log=quiet)
            self.assertEqual([outcome.kind for outcome in outcomes], ["printed"])

    def test_print_twice_one_sender(self):
        engine, stream, link = fake_pair()
        engine.print_time = 0.05
        port = HostPort(stream)
        sender = download.Sender(link)
        for _ in range(2):
            outcomes = jobs.print_case(port, sender, SHORT, log=quiet)
            self.assertEqual([outcome.kind for outcome in outcomes], ["printed"])
            self.assertIsNone(engine.printing)

    def test_pinned_object_sent_again(self):
        engine, stream, link = fake_pair()
        engine.refuse_objects = {402: 1}
        engine.refuse_until = 0.03
        lines = []
        outcomes = jobs.print_case(HostPort(stream), download.Sender(link), SHORT, log=lines.append)
        self.assertEqual([outcome.kind for outcome in outcomes], ["printed"])
        self.assertTrue(any("pinned or busy" in line for line in lines))
        self.assertFalse(any(line.startswith("refused") for line in lines))
        self.assertEqual(engine.objects[402]["state"], "resident")

    def test_refused_and_spoiled(self):
        engine, stream, link = fake_pair()
        engine.page_refusals = {1: (3, 2)}
        outcomes = jobs.print_case(HostPort(stream), download.Sender(link), SHORT, log=quiet)
        self.assertEqual((outcomes[0].kind, outcomes[0].cause, outcomes[0].band), ("refused", 3, 2))
        engine.page_spoils = {1: (6, 12)}
        engine.page_refusals = {}
        outcomes = jobs.print_case(HostPort(stream), download.Sender(link), SHORT, log=quiet)
        self.assertEqual((outcomes[0].kind, outcomes[0].cause, outcomes[0].first_line, outcomes[0].band),
                         ("spoiled", 6, 12, 1))

    def test_core_reset_mid_page(self):
        engine, stream, link = fake_pair()
        engine.reset_while_printing = True
        lines = []
        outcomes = jobs.print_case(HostPort(stream), download.Sender(link), SHORT, log=lines.append)
        self.assertEqual([outcome.kind for outcome in outcomes], ["printed"])
        self.assertTrue(any(line.startswith("core reset: new session") for line in lines))
        self.assertFalse(any(line.startswith("core reset seen in EVENTS") for line in lines))

    def test_core_reset_status_lost(self):
        engine, stream, link = fake_pair()
        engine.reset_while_printing = True
        engine.drop_reset_status = True
        lines = []
        outcomes = jobs.print_case(HostPort(stream), download.Sender(link), SHORT, log=lines.append)
        self.assertEqual([outcome.kind for outcome in outcomes], ["printed"])
        self.assertTrue(any(line.startswith("core reset seen in EVENTS") for line in lines))

    def test_waiting(self):
        engine, stream, link = fake_pair()
        engine.print_time = 100.0
        outcomes = jobs.print_case(HostPort(stream), download.Sender(link), SHORT, timeout=0.5, log=quiet)
        self.assertEqual(outcomes[0].kind, "waiting")

    def test_trace(self):
        engine, stream, link = fake_pair()
        trace = jobs.capture_trace(HostPort(stream), 1 << 19, 1 << 19, 100)
        self.assertTrue(trace.wrapped)
        self.assertEqual(len(trace.samples), 8192)
        self.assertEqual(trace.samples[0], stream.samples[200])
        self.assertEqual(trace.trigger_index, (100 - 200) % 8192)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "trace.vcd")
            jobs.write_vcd(trace, path)
            with open(path) as handle:
                text = handle.read()
            self.assertIn("$var wire 8 ", text)
            self.assertIn("lane_in_valid", text)
            self.assertIn(f"#{trace.trigger_index * 20}\n", text)


class CommandSmoke(unittest.TestCase):
    def run_tool(self, engine_setup, *arguments):
        engine, stream, link = fake_pair()
        engine_setup(engine, stream)
        original = cli.Transports

        class FakeTransports(original):
            def port(self):
                return HostPort(stream, self.port_timeout)

            def frame_link(self):
                return link

        cli.Transports = FakeTransports
        output = io.StringIO()
        try:
            with contextlib.redirect_stdout(output), contextlib.redirect_stderr(output):
                code = cli.main(list(arguments))
        finally:
            cli.Transports = original
        return code, output.getvalue()

    def test_exit_codes(self):
        def nothing(engine, stream):
            pass

        def refuse(engine, stream):
            engine.page_refusals = {1: (9, 3)}

        def stall(engine, stream):
            stream.stall_next = True

        def corrupt(engine, stream):
            stream.corrupt_next = True

        self.assertEqual(self.run_tool(nothing, "id")[0], 0)
        self.assertEqual(self.run_tool(nothing, "print", SHORT)[0], 0)
        self.assertEqual(self.run_tool(refuse, "print", SHORT)[0], 1)
        self.assertEqual(self.run_tool(nothing, "read", "NO_SUCH_REGISTER")[0], 2)
        self.assertEqual(self.run_tool(nothing, "print", "/no/such/case")[0], 2)
        self.assertEqual(self.run_tool(stall, "read", "STATUS")[0], 3)
        self.assertEqual(self.run_tool(stall, "--port-timeout", "0.01", "read", "STATUS")[0], 3)
        self.assertEqual(self.run_tool(corrupt, "id")[0], 4)
        code, text = self.run_tool(nothing, "read", "QUEUE_STATUS")
        self.assertEqual(code, 0)
        self.assertIn("queue full", text)


if __name__ == "__main__":
    unittest.main()
