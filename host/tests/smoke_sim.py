#!/usr/bin/env python3
# Socket mode smoke test

import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from rme_host import sim  # noqa: E402

IDENTIFICATION = 0x524D4531


def crc8(data):
    crc = 0
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def main():
    if len(sys.argv) != 2:
        print("usage: smoke_sim.py SOCKET_DIR")
        return 2
    started = time.monotonic()
    stream, link = sim.connect(sys.argv[1])
    print(f"smoke_sim: connected to {sys.argv[1]}")
    failed = []

    # Read the identification with a local register read
    command = bytes([0xA5, 0x04, 0x00, 0x00])
    stream.write(command + bytes([crc8(command)]))
    response = stream.read(7, 0.1)
    print(f"smoke_sim: response {response.hex()} at {stream.now() * 1e3:.3f} ms of simulated time")
    if len(response) != 7:
        failed.append(f"{len(response)} response bytes within 100 ms, expected 7")
    elif response[0] != 0x5A or response[1] != 0 or response[6] != crc8(response[:6]):
        failed.append(f"response {response.hex()} has a wrong sync byte, status or CRC")
    elif int.from_bytes(response[2:6], "big") != IDENTIFICATION:
        failed.append(f"identification {response[2:6].hex()}, expected {IDENTIFICATION:08x}")

    # The run stops at the response, long before the read's time-out
    if stream.now() > 0.01:
        failed.append(f"the read returned at {stream.now() * 1e3:.3f} ms, not when its response arrived")
    testbench_time = int(stream.control("time"))
    if testbench_time != round(stream.now() * 1e12):
        failed.append(f"testbench time {testbench_time} ps, host clock {stream.now() * 1e12:.0f} ps")
    if link.now() != stream.now():
        failed.append("the frame link's clock differs from the byte stream's")

    verdict = stream.finish()
    print(verdict, end="" if verdict.endswith("\n") else "\n")
    wall = time.monotonic() - started
    print(f"smoke_sim: {stream.now() * 1e3:.3f} ms simulated in {wall:.1f} s")
    if not verdict.rstrip().splitlines()[-1].startswith("PASS"):
        failed.append("the testbench's verdict is not a pass")
    for text in failed:
        print(f"FAIL smoke_sim: {text}")
    if not failed:
        print("PASS smoke_sim")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
