# Host port codec tests
import unittest

from rme_host import codec
from port_engine import crc8 as reference_crc8


class Crc8(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(codec.crc8(b"123456789"), 0xF4)

    def test_known_vectors(self):
        vectors = [
            (b"", 0x00),
            (b"\x00", 0x00),
            (b"\x01", 0x07),
            (b"\x80", 0x89),
            (b"\xff", 0xF3),
            (bytes.fromhex("A5040000"), 0x1A),
            (bytes.fromhex("5A00524D4531"), 0xBF),
        ]
        for data, crc in vectors:
            with self.subTest(data=data.hex()):
                self.assertEqual(codec.crc8(data), crc)

    def test_against_bitwise_reference(self):
        for length in range(0, 40):
            data = bytes((index * 37 + length * 11) & 0xFF for index in range(length))
            self.assertEqual(codec.crc8(data), reference_crc8(data))
        for byte in range(256):
            self.assertEqual(codec.crc8(bytes([byte, 0xA5])), reference_crc8(bytes([byte, 0xA5])))


class Commands(unittest.TestCase):
    def test_constants(self):
        self.assertEqual((codec.SYNC_COMMAND, codec.SYNC_RESPONSE), (0xA5, 0x5A))
        self.assertEqual((codec.OP_WRITE, codec.OP_READ, codec.OP_LOCAL_WRITE, codec.OP_LOCAL_READ,
                          codec.OP_TRACE_READ), (1, 2, 3, 4, 5))
        self.assertEqual((codec.STATUS_DONE, codec.STATUS_DROPPED, codec.STATUS_NOT_READY,
                          codec.STATUS_TIMEOUT), (0, 1, 2, 3))

    def test_every_command_byte_for_byte(self):
        cases = [
            ("register write", codec.encode_command(codec.OP_WRITE, 0x0004, 0x00000001),
             "A501000400000001D9"),
            ("register read", codec.encode_command(codec.OP_READ, 0x0008), "A50200085F"),
            ("local write", codec.encode_command(codec.OP_LOCAL_WRITE, 0x0010, 0x00000001),
             "A503001000000001DD"),
            ("local read", codec.encode_command(codec.OP_LOCAL_READ, 0x0000), "A50400001A"),
            ("trace read", codec.encode_command(codec.OP_TRACE_READ, first=0, count=8192),
             "A50500001FFFD0"),
        ]
        for name, encoded, expected in cases:
            with self.subTest(command=name):
                self.assertEqual(encoded.hex().upper(), expected)

    def test_fields_most_significant_byte_first(self):
        encoded = codec.encode_command(codec.OP_WRITE, 0x1234, 0x89ABCDEF)
        self.assertEqual(encoded[:8], bytes.fromhex("A501123489ABCDEF"))
        self.assertEqual(encoded[8], reference_crc8(encoded[:8]))

        encoded = codec.encode_command(codec.OP_TRACE_READ, first=0x1FFE, count=4)
        self.assertEqual(encoded[:6], bytes.fromhex("A5051FFE0003"))
        self.assertEqual(encoded[6], reference_crc8(encoded[:6]))

    def test_trace_count_range(self):
        self.assertEqual(codec.encode_command(codec.OP_TRACE_READ, first=5, count=1)[:6],
                         bytes.fromhex("A50500050000"))
        for count in (0, 8193):
            with self.subTest(count=count), self.assertRaises(Exception):
                codec.encode_command(codec.OP_TRACE_READ, first=0, count=count)

    def test_response_lengths(self):
        for opcode in (codec.OP_WRITE, codec.OP_READ, codec.OP_LOCAL_WRITE, codec.OP_LOCAL_READ):
            self.assertEqual(codec.response_length(opcode), 7)
        for count in (1, 2, 2048, 8192):
            self.assertEqual(codec.response_length(codec.OP_TRACE_READ, count), 3 + 5 * count)


class Responses(unittest.TestCase):
    def test_every_status(self):
        frames = {
            codec.STATUS_DONE: "5A00524D4531BF",
            codec.STATUS_DROPPED: "5A010000000097",
            codec.STATUS_NOT_READY: "5A020000000031",
            codec.STATUS_TIMEOUT: "5A030000000053",
        }
        for status, text in frames.items():
            for opcode in (codec.OP_WRITE, codec.OP_READ, codec.OP_LOCAL_WRITE, codec.OP_LOCAL_READ):
                with self.subTest(status=status, opcode=opcode):
                    decoded = codec.decode_response(bytes.fromhex(text), opcode)
                    self.assertEqual(decoded[0], status)
                    self.assertEqual(bytes(decoded[1]), bytes.fromhex(text)[2:6])

    def test_trace_response(self):
        samples = [0xF_0000_0001, 0x0_8000_0000, 0x5_A5A5_A5A5]
        body = bytes([0x5A, 0x00]) + b"".join(sample.to_bytes(5, "big") for sample in samples)
        frame = body + bytes([reference_crc8(body)])
        status, data = codec.decode_response(frame, codec.OP_TRACE_READ, 3)
        self.assertEqual(status, 0)
        self.assertEqual(bytes(data), body[2:])
        self.assertEqual(bytes(data)[0], 0x0F)

    def test_bad_sync(self):
        frame = bytes.fromhex("A500524D4531")
        with self.assertRaises(codec.CodecError):
            codec.decode_response(frame + bytes([reference_crc8(frame)]), codec.OP_LOCAL_READ)

    def test_bad_crc(self):
        for flipped in range(7):
            frame = bytearray.fromhex("5A00524D4531BF")
            frame[flipped] ^= 0x10
            if flipped == 0:
                frame[6] = reference_crc8(frame[:6])
            with self.subTest(byte=flipped), self.assertRaises(codec.CodecError):
                codec.decode_response(bytes(frame), codec.OP_LOCAL_READ)

    def test_bad_length(self):
        for frame in (bytes.fromhex("5A00524D45"), bytes.fromhex("5A00524D4531BF00")):
            with self.subTest(length=len(frame)), self.assertRaises(codec.CodecError):
                codec.decode_response(frame, codec.OP_LOCAL_READ)
        with self.assertRaises(codec.CodecError):
            codec.decode_response(bytes.fromhex("5A00524D4531BF"), codec.OP_TRACE_READ, 1)


if __name__ == "__main__":
    unittest.main()
