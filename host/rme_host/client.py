# Host port client
from . import codec
from .codec import CodecError
from .registers import IDENTIFICATION, LOCAL_REGISTERS, REGISTERS, RESET_DOMAINS
from .transport import ByteStream

RESYNC_ZEROS = 8
RESYNC_ATTEMPTS = 10
RESYNC_SETTLE = 0.005

# A simulated clock moves only while a call waits, so never wait for less than this.
MINIMUM_WAIT = 1e-6


class HostPortError(Exception):
    def __init__(self, status: int, message: str = ""):
        self.status = status
        name = codec.STATUS_NAMES.get(status, "unknown")
        super().__init__(message or f"host port status {status} ({name})")


class HostPortTimeout(Exception):
    pass


def register_address(register: str | int, table: dict) -> int:
    if isinstance(register, int):
        return register
    if register in table:
        return table[register].address
    try:
        return int(register, 0)
    except ValueError:
        raise KeyError(f"unknown register {register}") from None


class HostPort:
    # The default is well above the engine's own 17.5 ms time-out plus the FT232H
    # latency timer, so a late status-3 response is never taken for the next one.
    def __init__(self, stream: ByteStream, timeout: float = 0.1):
        self.stream = stream
        self.timeout = timeout

    def _transaction(self, command: bytes, opcode: int, count: int = 0) -> bytes:
        expected = codec.response_length(opcode, count)
        self.stream.write(command)
        deadline = self.stream.now() + self.timeout
        response = b""
        while len(response) < expected:
            left = deadline - self.stream.now()
            if left < MINIMUM_WAIT:
                break
            response += self.stream.read(expected - len(response), left)
        if len(response) < expected:
            self.resync()
            raise HostPortTimeout(f"no response within {self.timeout * 1000:.0f} ms "
                                  f"({len(response)} of {expected} bytes)")
        try:
            status, data = codec.decode_response(response, opcode, count)
        except CodecError:
            self.resync()
            raise
        if status != codec.STATUS_DONE:
            raise HostPortError(status)
        return data

    def read(self, register: str | int) -> int:
        address = register_address(register, REGISTERS)
        data = self._transaction(codec.encode_command(codec.OP_READ, address), codec.OP_READ)
        return int.from_bytes(data, "big")

    def write(self, register: str | int, value: int) -> None:
        address = register_address(register, REGISTERS)
        self._transaction(codec.encode_command(codec.OP_WRITE, address, value), codec.OP_WRITE)

    def local_read(self, register: str | int) -> int:
        address = register_address(register, LOCAL_REGISTERS)
        data = self._transaction(codec.encode_command(codec.OP_LOCAL_READ, address), codec.OP_LOCAL_READ)
        return int.from_bytes(data, "big")

    def local_write(self, register: str | int, value: int) -> None:
        address = register_address(register, LOCAL_REGISTERS)
        self._transaction(codec.encode_command(codec.OP_LOCAL_WRITE, address, value), codec.OP_LOCAL_WRITE)

    def reset(self, domains: list[str]) -> None:
        unknown = [domain for domain in domains if domain not in RESET_DOMAINS]
        if unknown or not domains:
            raise ValueError(f"reset domains must be among {', '.join(RESET_DOMAINS)}")
        request = 0
        for domain in domains:
            request |= 1 << RESET_DOMAINS.index(domain)
        self.local_write("RESET_REQUEST", request)

        # A usb reset cuts whatever the engine was doing, so start again from a known point.
        if "usb" in domains:
            self.resync()

    def identify(self) -> int:
        return self.local_read("IDENTIFICATION")

    def resync(self) -> None:
        command = codec.encode_command(codec.OP_LOCAL_READ, LOCAL_REGISTERS["IDENTIFICATION"].address)
        answer = codec.SYNC_RESPONSE.to_bytes(1, "big") + bytes([codec.STATUS_DONE]) + IDENTIFICATION.to_bytes(4, "big")
        answer += bytes([codec.crc8(answer)])
        for _ in range(RESYNC_ATTEMPTS):
            self.stream.drain()
            self.stream.write(bytes(RESYNC_ZEROS) + command)
            deadline = self.stream.now() + self.timeout
            received = b""
            while answer not in received:
                left = deadline - self.stream.now()
                if left < MINIMUM_WAIT:
                    break
                received += self.stream.read(len(answer), left)
            if answer in received:
                # Drop a second answer from an earlier attempt that the engine took late.
                settle = self.stream.now() + RESYNC_SETTLE
                while settle - self.stream.now() >= MINIMUM_WAIT:
                    self.stream.read(4096, settle - self.stream.now())
                self.stream.drain()
                return
        raise HostPortTimeout(f"no identification 0x{IDENTIFICATION:08X} after {RESYNC_ATTEMPTS} attempts to resynchronize")

    def trace_read(self, first: int, count: int) -> list[int]:
        command = codec.encode_command(codec.OP_TRACE_READ, first=first, count=count)
        data = self._transaction(command, codec.OP_TRACE_READ, count)
        return codec.decode_samples(data)
