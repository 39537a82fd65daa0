#!/usr/bin/env python3
# Sender frame rate over a veth pair
import argparse
import os
import select
import socket
import struct
import subprocess
import sys
import time

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, HOST)

from rme_host import download  # noqa: E402
from rme_host.transport import ETHERTYPE_DOWNLOAD, RawSocketLink  # noqa: E402

NAMESPACE = "rme-rate"
HOST_SIDE, ENGINE_SIDE = "rme-host0", "rme-engine0"
WIRE_RATE = 125e6


def respond(interface: str, seconds: float) -> None:
    # Acknowledge in order like the engine, merging the acknowledges of every frame
    # that is waiting when the socket is read.
    sock = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, socket.htons(ETHERTYPE_DOWNLOAD))
    sock.bind((interface, ETHERTYPE_DOWNLOAD))
    mac = sock.getsockname()[4][:6]
    sock.setblocking(False)
    session = None
    expected = 0
    host = None
    end = time.monotonic() + seconds
    print(f"responder: on {interface}", flush=True)
    while time.monotonic() < end:
        select.select([sock], [], [], 0.1)
        advanced = False
        replay = False
        while True:
            try:
                frame, address = sock.recvfrom(2048)
            except BlockingIOError:
                break
            if address[2] == socket.PACKET_OUTGOING:
                continue
            kind, _, _, sequence, frame_session = struct.unpack(">BBHIH", frame[14:24])
            if kind == 1 and frame_session != session:
                session, expected, host = frame_session, (sequence + 1) & 0xFFFFFFFF, frame[6:12]
                advanced = True
            elif frame_session == session and sequence == expected:
                expected = (expected + 1) & 0xFFFFFFFF
                advanced = True
            elif frame_session == session and 0 < ((sequence - expected) & 0xFFFFFFFF) < 0x80000000:
                replay = True
        if session is None or not (advanced or replay):
            continue
        kind = 0x81 if advanced else 0x82
        header = struct.pack(">BBHIHHI", kind, 0, 0, expected, session, 0, 0)
        sock.send(host + mac + ETHERTYPE_DOWNLOAD.to_bytes(2, "big") + header + bytes(16))


def measure(interface: str, objects: int, object_bytes: int, rounds: int, window: int) -> None:
    frames = []
    for number in range(objects):
        frames += download.object_frames(number + 1, number * object_bytes, bytes(object_bytes))
    data_bytes = objects * object_bytes
    wire_bytes = sum(max(60, 14 + download.HEADER_BYTES + len(frame.data)) + 4 + 8 + 12 for frame in frames)
    wire_rate = data_bytes / (wire_bytes / WIRE_RATE) / 1e6
    print(f"sender: {objects} objects of {object_bytes} bytes, {len(frames)} frames, "
          f"wire rate of the object data {wire_rate:.2f} MB/s", flush=True)

    link = RawSocketLink(interface)

    # encode alone
    started = time.perf_counter()
    for sequence, frame in enumerate(frames):
        frame.encode(1, sequence, link.mac, download.ENGINE_MAC)
    encode = (time.perf_counter() - started) / len(frames)

    # encode and send, no acknowledges
    started = time.perf_counter()
    for sequence, frame in enumerate(frames):
        link.send(frame.encode(1, sequence, link.mac, download.ENGINE_MAC))
    send = (time.perf_counter() - started) / len(frames)
    print(f"sender: encode {encode * 1e6:.2f} us a frame, encode and send {send * 1e6:.2f} us a frame "
          f"({1 / send:.0f} frames/s)", flush=True)

    # the whole protocol
    rates = []
    for round_number in range(rounds):
        sender = download.Sender(link, window=window, timeout=2.0)
        sender.open_session()
        started = time.perf_counter()
        cpu = time.process_time()
        refusals = sender.send(frames)
        elapsed = time.perf_counter() - started
        cpu = time.process_time() - cpu
        rate = data_bytes / elapsed / 1e6
        rates.append(rate)
        print(f"round {round_number + 1}: {len(frames)} frames in {elapsed * 1000:.1f} ms, "
              f"{len(frames) / elapsed:.0f} frames/s, {rate:.1f} MB/s of object data "
              f"({100 * rate / wire_rate:.1f}% of the wire), sender cpu {cpu / len(frames) * 1e6:.2f} us a frame, "
              f"{sender.resends} resends, "
              f"{sender.replays} replay requests, {len(refusals)} refused", flush=True)
    link.close()
    rates.sort()
    print(f"rate: median {rates[len(rates) // 2]:.1f} MB/s, least {rates[0]:.1f}, most {rates[-1]:.1f} over "
          f"{rounds} rounds, against {wire_rate:.2f} MB/s on the wire", flush=True)


def main() -> int:
    parser = argparse.ArgumentParser(description="Sender frame rate over a veth pair in a network namespace")
    parser.add_argument("--respond", metavar="IFACE", help=argparse.SUPPRESS)
    parser.add_argument("--send", metavar="IFACE", help=argparse.SUPPRESS)
    parser.add_argument("--objects", type=int, default=256)
    parser.add_argument("--object-bytes", type=int, default=16384)
    parser.add_argument("--rounds", type=int, default=10)
    parser.add_argument("--window", type=int, default=32, help="frames unacknowledged (the protocol's is 32)")
    args = parser.parse_args()
    if args.respond:
        respond(args.respond, 120.0)
        return 0
    if args.send:
        measure(args.send, args.objects, args.object_bytes, args.rounds, args.window)
        return 0

    # set up the namespace and the pair, run both ends in it, and remove it again
    commands = [["ip", "netns", "add", NAMESPACE],
                ["ip", "-n", NAMESPACE, "link", "add", HOST_SIDE, "type", "veth", "peer", "name", ENGINE_SIDE],
                ["ip", "-n", NAMESPACE, "link", "set", HOST_SIDE, "up"],
                ["ip", "-n", NAMESPACE, "link", "set", ENGINE_SIDE, "up"]]
    responder = None
    try:
        for command in commands:
            subprocess.run(command, check=True)
        script = os.path.abspath(__file__)
        responder = subprocess.Popen(["ip", "netns", "exec", NAMESPACE, sys.executable, script,
                                      "--respond", ENGINE_SIDE])
        time.sleep(0.5)
        result = subprocess.run(["ip", "netns", "exec", NAMESPACE, sys.executable, script, "--send", HOST_SIDE,
                                 "--objects", str(args.objects), "--object-bytes", str(args.object_bytes),
                                 "--rounds", str(args.rounds), "--window", str(args.window)], timeout=300)
        return result.returncode
    except (subprocess.CalledProcessError, OSError) as error:
        print(f"FAIL sender_rate: {error}")
        return 1
    finally:
        if responder is not None:
            responder.terminate()
            responder.wait()
        subprocess.run(["ip", "netns", "delete", NAMESPACE], check=False)


if __name__ == "__main__":
    sys.exit(main())
