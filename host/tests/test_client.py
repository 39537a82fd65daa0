# Host port client tests
import inspect
import unittest

from rme_host import codec
from rme_host.client import HostPort, HostPortError, HostPortTimeout
from port_engine import LATENCY_TIMER, ManualByteStream, PortEngine, crc8

ID_READ = bytes.fromhex("A50400001A")


def command(opcode, address, data=None):
    body = bytes([0xA5, opcode]) + address.to_bytes(2, "big")
    if data is not None:
        body += data.to_bytes(4, "big")
    return body + bytes([crc8(body)])


class Access(unittest.TestCase):
    def setUp(self):
        self.engine = PortEngine()
        self.stream = ManualByteStream(self.engine)
        self.port = HostPort(self.stream)

    def last_command(self):
        return self.engine.commands[-1][1]

    def test_read_by_name_and_address(self):
        self.assertEqual(self.port.read("ID"), 0x524D4501)
        self.assertEqual(self.last_command(), command(2, 0x0000))
        self.engine.core[0x010C] = 0x00000006
        self.assertEqual(self.port.read("QUEUE_STATUS"), 6)
        self.assertEqual(self.last_command(), command(2, 0x010C))
        self.assertEqual(self.port.read(0x010C), 6)

    def test_write_by_name(self):
        self.port.write("PAGE_ADDRESS", 0x00123400)
        self.assertEqual(self.last_command(), command(1, 0x0100, 0x00123400))
        self.assertEqual(self.engine.core[0x0100], 0x00123400)
        self.port.write("EVENTS", 0x20)
        self.assertEqual(self.last_command(), command(1, 0x000C, 0x20))

    def test_local_registers(self):
        self.assertEqual(self.port.identify(), 0x524D4531)
        self.assertEqual(self.last_command(), ID_READ)
        self.port.local_write("TRACE_POST", 100)
        self.assertEqual(self.last_command(), command(3, 0x0014, 100))
        self.assertEqual(self.port.local_read("TRACE_POST"), 100)
        self.assertEqual(self.last_command(), command(4, 0x0014))
        self.port.local_write("TRACE_MASK_HIGH", 0xF)
        self.assertEqual(self.last_command(), command(3, 0x001C, 0xF))

    def test_reset_domains_in_bit_order(self):
        domains = ["core", "hyperram", "eth_tx", "eth_rx", "link_left", "link_right", "usb"]
        for bit, domain in enumerate(domains[:-1]):
            with self.subTest(domain=domain):
                self.port.reset([domain])
                self.assertEqual(self.last_command(), command(3, 0x0004, 1 << bit))
        self.port.reset(["core", "eth_rx"])
        self.assertEqual(self.last_command(), command(3, 0x0004, 0x09))

    def test_usb_reset_resynchronizes(self):
        self.port.reset(["usb"])
        request = command(3, 0x0004, 0x40)
        written = bytes(self.engine.written)
        self.assertIn(request + bytes(8) + ID_READ, written)
        self.assertEqual(self.port.read("ID"), 0x524D4501)

    def test_status_raises(self):
        for status in (1, 2, 3):
            with self.subTest(status=status):
                self.engine.status_next = status
                with self.assertRaises(HostPortError) as caught:
                    self.port.read("STATUS")
                self.assertEqual(caught.exception.status, status)
                self.assertEqual(self.port.read("ID"), 0x524D4501)

    def test_trace_read_wraps(self):
        for address in range(8192):
            self.engine.samples[address] = ((address & 0xF) << 32) | (address * 0x10001)
        samples = self.port.trace_read(8190, 4)
        self.assertEqual(self.last_command(), bytes.fromhex("A5051FFE0003") + bytes([crc8(bytes.fromhex("A5051FFE0003"))]))
        expected = [self.engine.samples[address] for address in (8190, 8191, 0, 1)]
        self.assertEqual(samples, expected)
        self.assertEqual(len(self.port.trace_read(0, 8192)), 8192)

    def test_resync_discards_waiting_bytes(self):
        self.engine.delivered.extend(bytes.fromhex("5A00DEADBEEF00") + b"\x13\x5A")
        self.port.resync()
        written = bytes(self.engine.written)
        self.assertTrue(written.startswith(bytes(8) + ID_READ))
        self.engine.core[0x0110] = 0x00010003
        self.assertEqual(self.port.read("LAST_PAGE"), 0x00010003)

    def test_bad_crc_is_reported_and_recovered(self):
        self.engine.core[0x0114] = 77
        self.engine.corrupt_next_response = True
        with self.assertRaises(Exception) as caught:
            self.port.read("SPOIL_LINE")
        self.assertNotIsInstance(caught.exception, AssertionError)
        self.assertEqual(self.port.read("SPOIL_LINE"), 77)


class LateResponse(unittest.TestCase):
    # HR-1: a register access that times out in the engine answers with status 3 after
    # 17.5 ms, and the FT232H holds it for its 1 ms latency timer on top.
    def setUp(self):
        self.engine = PortEngine()
        self.engine.stall_time = 0.0175
        self.stream = ManualByteStream(self.engine)
        self.engine.core[0x0004] = 0x11111111
        self.engine.core[0x0100] = 0x22222222

    def test_default_time_out_is_above_late_response(self):
        default = inspect.signature(HostPort.__init__).parameters["timeout"].default
        self.assertGreater(default, 0.0175 + LATENCY_TIMER)

    def test_late_status_3_then_own_value(self):
        port = HostPort(self.stream)
        self.engine.stall_next_core = True
        start = self.stream.now()
        with self.assertRaises(HostPortError) as caught:
            port.read("CONTROL")
        self.assertEqual(caught.exception.status, codec.STATUS_TIMEOUT)

        # the scenario is what it claims: the response came 18.5 ms after its command
        sent, delivered, _ = self.engine.late_responses[0]
        self.assertAlmostEqual(delivered - sent, 0.0185, places=6)
        self.assertGreaterEqual(self.stream.now() - start, 0.0185 - 1e-9)

        self.assertEqual(port.read("PAGE_ADDRESS"), 0x22222222)
        self.assertEqual(port.read("CONTROL"), 0x11111111)

    def test_short_time_out_resynchronizes_past_late_response(self):
        # A host time-out below the late response must still never pair it with the next read.
        port = HostPort(self.stream, timeout=0.0175)
        self.engine.stall_next_core = True
        with self.assertRaises(HostPortTimeout):
            port.read("CONTROL")
        self.assertEqual(port.read("PAGE_ADDRESS"), 0x22222222)
        self.assertEqual(port.read("CONTROL"), 0x11111111)

    def test_lost_response_times_out_on_transport_clock(self):
        port = HostPort(self.stream)
        self.engine.lose_next_response = True
        start = self.stream.now()
        with self.assertRaises(HostPortTimeout):
            port.read("CONTROL")
        elapsed = self.stream.now() - start
        self.assertGreaterEqual(elapsed, 0.1)
        self.assertLess(elapsed, 0.2)
        written = bytes(self.engine.written)
        self.assertIn(bytes(8) + ID_READ, written)
        self.assertEqual(port.read("PAGE_ADDRESS"), 0x22222222)


if __name__ == "__main__":
    unittest.main()
