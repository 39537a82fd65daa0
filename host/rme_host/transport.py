# Byte stream and frame link transports
import select
import socket
import time

ETHERTYPE_DOWNLOAD = 0x88B5
ETHERNET_MINIMUM = 60


class TransportError(Exception):
    pass


class ByteStream:
    def write(self, data: bytes) -> None:
        raise NotImplementedError

    def read(self, count: int, timeout: float) -> bytes:
        raise NotImplementedError

    def drain(self) -> bytes:
        raise NotImplementedError

    def now(self) -> float:
        raise NotImplementedError

    def close(self) -> None:
        pass


class FrameLink:
    mac: bytes = bytes(6)

    def send(self, frame: bytes) -> None:
        raise NotImplementedError

    def receive(self, timeout: float) -> bytes | None:
        raise NotImplementedError

    def now(self) -> float:
        raise NotImplementedError

    def close(self) -> None:
        pass


class Ft232hStream(ByteStream):
    def __init__(self, url="ftdi://ftdi:232h/1", latency_ms=1):
        # Import here so that the rest of the package runs without pyftdi.
        try:
            from pyftdi.ftdi import Ftdi
        except ImportError as error:
            raise TransportError(f"the FT232H transport needs pyftdi ({error})") from None

        self._ftdi = Ftdi()
        self._pending = bytearray()
        self._ftdi.open_from_url(url)
        try:
            # Switch to synchronous 245 FIFO. The EEPROM must already select 245 FIFO
            # mode for channel A, or the device stays in its UART personality.
            self._ftdi.set_bitmode(0xFF, Ftdi.BitMode.RESET)
            self._ftdi.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
            self._ftdi.set_latency_timer(latency_ms)
            self._ftdi.set_flowctrl("hw")
            self._ftdi.read_data_set_chunksize(0x10000)
            self._ftdi.write_data_set_chunksize(0x10000)
            self._ftdi.purge_buffers()
        except Exception:
            self._ftdi.close()
            raise

    def write(self, data: bytes) -> None:
        written = self._ftdi.write_data(data)
        if written != len(data):
            raise TransportError(f"FT232H took {written} of {len(data)} bytes")

    def read(self, count: int, timeout: float) -> bytes:
        deadline = time.monotonic() + timeout
        while True:
            if len(self._pending) < count:
                self._pending += self._ftdi.read_data_bytes(count - len(self._pending), attempt=1)
            if len(self._pending) >= count or time.monotonic() >= deadline:
                break
            time.sleep(0.0002)
        data = bytes(self._pending[:count])
        del self._pending[:count]
        return data

    def drain(self) -> bytes:
        data = bytes(self._pending)
        self._pending.clear()
        while True:
            chunk = self._ftdi.read_data_bytes(4096, attempt=1)
            if not chunk:
                return data
            data += bytes(chunk)

    def now(self) -> float:
        return time.monotonic()

    def close(self) -> None:
        self._ftdi.close()


class RawSocketLink(FrameLink):
    def __init__(self, interface: str):
        self._socket = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, socket.htons(ETHERTYPE_DOWNLOAD))
        try:
            self._socket.bind((interface, ETHERTYPE_DOWNLOAD))
            self.mac = bytes(self._socket.getsockname()[4][:6])
            self._socket.setblocking(False)
        except OSError:
            self._socket.close()
            raise
        self.interface = interface

    def send(self, frame: bytes) -> None:
        if len(frame) < ETHERNET_MINIMUM:
            frame = frame + bytes(ETHERNET_MINIMUM - len(frame))
        while True:
            try:
                sent = self._socket.send(frame)
                break
            except BlockingIOError:
                select.select([], [self._socket], [], 0.01)
        if sent != len(frame):
            raise TransportError(f"raw socket sent {sent} of {len(frame)} bytes")

    def receive(self, timeout: float) -> bytes | None:
        deadline = time.monotonic() + timeout
        while True:
            try:
                frame, address = self._socket.recvfrom(2048)
            except BlockingIOError:
                left = deadline - time.monotonic()
                if left <= 0:
                    return None
                select.select([self._socket], [], [], left)
                continue

            # Skip our own frames, which a packet socket also sees on the way out.
            if address[2] == socket.PACKET_OUTGOING:
                continue
            return frame

    def now(self) -> float:
        return time.monotonic()

    def close(self) -> None:
        self._socket.close()
