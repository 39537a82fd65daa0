# Host port command codec
SYNC_COMMAND = 0xA5
SYNC_RESPONSE = 0x5A

OP_WRITE, OP_READ, OP_LOCAL_WRITE, OP_LOCAL_READ, OP_TRACE_READ = 1, 2, 3, 4, 5
STATUS_DONE, STATUS_DROPPED, STATUS_NOT_READY, STATUS_TIMEOUT = 0, 1, 2, 3

STATUS_NAMES = {
    STATUS_DONE: "done",
    STATUS_DROPPED: "dropped",
    STATUS_NOT_READY: "not ready",
    STATUS_TIMEOUT: "time-out",
}

TRACE_SAMPLES = 8192
SAMPLE_BYTES = 5
REGISTER_RESPONSE_BYTES = 7


class CodecError(Exception):
    pass


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc8(data: bytes) -> int:
    crc = 0
    for byte in data:
        crc = _CRC_TABLE[crc ^ byte]
    return crc


def encode_command(opcode: int, address: int = 0, data: int | None = None,
                   first: int = 0, count: int = 0) -> bytes:
    if opcode in (OP_WRITE, OP_LOCAL_WRITE):
        if data is None:
            raise ValueError("a write needs its data")
        if not 0 <= address <= 0xFFFF or not 0 <= data <= 0xFFFFFFFF:
            raise ValueError(f"address 0x{address:X} or data 0x{data:X} out of range")
        body = bytes([SYNC_COMMAND, opcode]) + address.to_bytes(2, "big") + data.to_bytes(4, "big")
    elif opcode in (OP_READ, OP_LOCAL_READ):
        if not 0 <= address <= 0xFFFF:
            raise ValueError(f"address 0x{address:X} out of range")
        body = bytes([SYNC_COMMAND, opcode]) + address.to_bytes(2, "big")
    elif opcode == OP_TRACE_READ:
        if not 1 <= count <= TRACE_SAMPLES or not 0 <= first < TRACE_SAMPLES:
            raise ValueError(f"trace read of {count} samples from {first} out of range")
        body = bytes([SYNC_COMMAND, opcode]) + first.to_bytes(2, "big") + (count - 1).to_bytes(2, "big")
    else:
        raise ValueError(f"unknown opcode {opcode}")
    return body + bytes([crc8(body)])


def response_length(opcode: int, count: int = 0) -> int:
    if opcode == OP_TRACE_READ:
        if not 1 <= count <= TRACE_SAMPLES:
            raise ValueError(f"trace read of {count} samples out of range")
        return 3 + SAMPLE_BYTES * count
    if opcode in (OP_WRITE, OP_READ, OP_LOCAL_WRITE, OP_LOCAL_READ):
        return REGISTER_RESPONSE_BYTES
    raise ValueError(f"unknown opcode {opcode}")


def decode_response(frame: bytes, opcode: int, count: int = 0) -> tuple[int, bytes]:
    expected = response_length(opcode, count)
    if len(frame) != expected:
        raise CodecError(f"response of {len(frame)} bytes, expected {expected}")
    if frame[0] != SYNC_RESPONSE:
        raise CodecError(f"response starts with 0x{frame[0]:02X}, expected 0x{SYNC_RESPONSE:02X}")
    if crc8(frame[:-1]) != frame[-1]:
        raise CodecError(f"response CRC 0x{frame[-1]:02X}, expected 0x{crc8(frame[:-1]):02X}")
    return frame[1], bytes(frame[2:-1])


def decode_samples(data: bytes) -> list[int]:
    if len(data) % SAMPLE_BYTES:
        raise CodecError(f"{len(data)} sample bytes are not whole samples")
    samples = []
    for offset in range(0, len(data), SAMPLE_BYTES):
        high = data[offset]
        if high & 0xF0:
            raise CodecError(f"sample {offset // SAMPLE_BYTES} has bits set above bit 35")
        samples.append((high << 32) | int.from_bytes(data[offset + 1:offset + 5], "big"))
    return samples
