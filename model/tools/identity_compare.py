#!/usr/bin/env python3
# Release 1.1 case comparison at the read cost
import argparse
import os
import re
import struct
import sys
import zlib

RELEASE_HEADER = "  band   reads    bytes  lane  placements  clocks@13  clocks@19  finish"
CURRENT_HEADER = "  band   reads    bytes  lane  placements  clocks@20  clocks@26  finish"
RELEASE_COST = (13, 19)
CURRENT_COST = (20, 26)
PAGE_DATA = 0x06


class Difference(Exception):
    pass


def read(path):
    with open(path, "rb") as handle:
        return handle.read()


def image_segments(path):
    data = read(path)
    if data[:4] != b"RMEH":
        raise Difference(f"{path} is not an image file")
    (count,) = struct.unpack_from(">I", data, 4)
    position = 8
    segments = []
    for _ in range(count):
        address, length = struct.unpack_from(">II", data, position)
        position += 8
        segments.append((address, data[position:position + length]))
        position += length
    if position != len(data):
        raise Difference(f"{path} has {len(data) - position} bytes after its last segment")
    return segments


class Image:
    def __init__(self, segments):
        self.segments = segments

    def byte(self, address):
        for base, data in self.segments:
            if base <= address < base + len(data):
                return data[address - base]
        raise Difference(f"address 0x{address:06X} is in no image segment")

    def bytes(self, address, length):
        return bytes(self.byte(address + i) for i in range(length))

    def word(self, address):
        return struct.unpack(">I", self.bytes(address, 4))[0]


def queued_pages(path):
    pages = []
    for line in read(path).decode().splitlines():
        fields = line.split()
        if fields and fields[0] == "page":
            pages.append((int(fields[1], 16), int(fields[2]), int(fields[3])))
    return pages


def budget_tables(image, pages):
    # (page number, table address, bands) of every queued page
    tables = []
    for address, number, bands in pages:
        word1 = image.word(address + 4)
        if word1 & 0xFFFF != number or (word1 >> 16) & 0x1FFF != bands:
            raise Difference(f"page header at 0x{address:06X} does not match queue.txt")
        tables.append((number, address + image.word(address + 12), bands))
    return tables


def compare_images(release_path, current_path, tables):
    release = image_segments(release_path)
    current = image_segments(current_path)
    if [(a, len(d)) for a, d in release] != [(a, len(d)) for a, d in current]:
        raise Difference("hyperram.bin segments differ in address or length")

    # the words that may differ: finish fields and the table CRC
    finish_bytes = {}
    crc_bytes = {}
    for number, table, bands in tables:
        for band in range(bands):
            entry = table + 16 * band + 12
            finish_bytes[entry] = finish_bytes[entry + 1] = (number, band)
        for offset in range(4):
            crc_bytes[table + 16 * bands + offset] = number

    for (base, old), (_, new) in zip(release, current):
        if old == new:
            continue
        for offset in range(len(old)):
            if old[offset] != new[offset]:
                address = base + offset
                if address not in finish_bytes and address not in crc_bytes:
                    raise Difference(f"hyperram.bin differs at 0x{address:06X}, outside every finish field and table CRC")

    old_image = Image(release)
    new_image = Image(current)
    changed = []
    for number, table, bands in tables:
        table_changed = False
        for band in range(bands):
            entry = table + 16 * band + 12
            old_finish = old_image.word(entry) >> 16
            new_finish = new_image.word(entry) >> 16
            if old_finish != new_finish:
                table_changed = True
                changed.append((number, band, old_finish, new_finish))
                if new_finish < old_finish:
                    raise Difference(f"page {number} band {band}: finish figure fell from {old_finish} to {new_finish}")
        crc_address = table + 16 * bands
        entries = new_image.bytes(table, 16 * bands)
        if new_image.word(crc_address) != zlib.crc32(entries):
            raise Difference(f"page {number}: table CRC does not match its entries")
        if not table_changed and new_image.word(crc_address) != old_image.word(crc_address):
            raise Difference(f"page {number}: table CRC changed with no finish field changed")
    return old_image, new_image, set(finish_bytes) | set(crc_bytes), changed


def frames(path):
    data = read(path)
    position = 0
    out = []
    while position < len(data):
        (length,) = struct.unpack_from(">I", data, position)
        out.append(data[position + 4:position + 4 + length])
        position += 4 + length
    if position != len(data):
        raise Difference(f"{path} ends inside a frame")
    return out


def compare_frames(release_path, current_path, masked, new_image):
    old_frames = frames(release_path)
    new_frames = frames(current_path)
    if len(old_frames) != len(new_frames):
        raise Difference(f"frames.bin has {len(new_frames)} frames against {len(old_frames)}")
    touched = 0
    for index, (old, new) in enumerate(zip(old_frames, new_frames)):
        if old == new:
            continue
        if len(old) != len(new) or old[:16] != new[:16] or old[0] != PAGE_DATA:
            raise Difference(f"frames.bin frame {index} differs outside page data")
        (address,) = struct.unpack_from(">I", new, 12)
        for offset in range(16, len(new)):
            if old[offset] != new[offset]:
                where = address + offset - 16
                if where not in masked or new[offset] != new_image.byte(where):
                    raise Difference(f"frames.bin frame {index} differs at 0x{where:06X}")
        touched += 1
    return touched


def compare_summaries(release_path, current_path, old_image, new_image, tables):
    old_lines = read(release_path).decode().splitlines()
    new_lines = read(current_path).decode().splitlines()
    if len(old_lines) != len(new_lines):
        raise Difference("summary.txt has a different number of lines")
    table_of = {number: table for number, table, _ in tables}
    page = None
    rows = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        match = re.match(r"page (\d+) at ", old)
        if match:
            page = int(match.group(1))
        if old == RELEASE_HEADER and new == CURRENT_HEADER:
            continue
        old_fields = old.split()
        new_fields = new.split()
        if len(old_fields) == 8 and all(field.isdigit() for field in old_fields + new_fields) and len(new_fields) == 8:
            band, reads, size = (int(field) for field in old_fields[:3])
            if old_fields[:5] != new_fields[:5] or page not in table_of:
                raise Difference(f"summary.txt line {number}: band figures differ")
            entry = table_of[page] + 16 * band + 12
            old_expected = [c * reads + size // 2 for c in RELEASE_COST] + [old_image.word(entry) >> 16]
            new_expected = [c * reads + size // 2 for c in CURRENT_COST] + [new_image.word(entry) >> 16]
            if [int(f) for f in old_fields[5:]] != old_expected or [int(f) for f in new_fields[5:]] != new_expected:
                raise Difference(f"summary.txt line {number}: clocks or finish do not follow the read cost and the table")
            rows += 1
            continue
        if old != new:
            raise Difference(f"summary.txt line {number} differs: {new!r} against {old!r}")
    return rows


def ranges(bands):
    spans = []
    for band in sorted(bands):
        if spans and spans[-1][1] == band - 1:
            spans[-1][1] = band
        else:
            spans.append([band, band])
    return ", ".join(f"{a}" if a == b else f"{a} to {b}" for a, b in spans)


def compare_case(release, current, name):
    files = sorted(f for f in os.listdir(release) if not f.endswith(".log"))
    others = sorted(f for f in os.listdir(current) if not f.endswith(".log"))
    if files != others:
        raise Difference(f"files differ: {' '.join(others)} against {' '.join(files)}")
    tables = budget_tables(Image(image_segments(f"{release}/hyperram.bin")), queued_pages(f"{release}/queue.txt"))
    for file in files:
        if file not in ("hyperram.bin", "frames.bin", "summary.txt") and read(f"{release}/{file}") != read(f"{current}/{file}"):
            raise Difference(f"{file} differs")
    old_image, new_image, masked, changed = compare_images(f"{release}/hyperram.bin", f"{current}/hyperram.bin", tables)
    touched = compare_frames(f"{release}/frames.bin", f"{current}/frames.bin", masked, new_image)
    rows = compare_summaries(f"{release}/summary.txt", f"{current}/summary.txt", old_image, new_image, tables)

    by_page = {}
    for number, band, _, _ in changed:
        by_page.setdefault(number, []).append(band)
    band_count = {number: bands for number, _, bands in tables}
    if by_page:
        fields = "; ".join(f"page {number} bands {ranges(bands)} ({len(bands)} of {band_count[number]})"
                           for number, bands in sorted(by_page.items()))
        rise = max(new - old for _, _, old, new in changed)
        print(f"release identity: {name}: finish field (budget entry word 3 [31:16]) changed in {fields}, "
              f"at most {rise} cycles higher, with each of those tables' CRC word; the same bytes in {touched} "
              f"page data frames; {rows} summary rows with clocks@20, clocks@26 and finish; every other byte equal")
    else:
        print(f"release identity: {name}: no finish field changed, {rows} summary rows with clocks@20 and "
              f"clocks@26; every other byte equal")


def plant(folder, kind):
    # one change the comparison must see
    pages = queued_pages(f"{folder}/queue.txt")
    image = image_segments(f"{folder}/hyperram.bin")
    number, table, _ = budget_tables(Image(image), pages)[0]
    data = bytearray(read(f"{folder}/hyperram.bin"))
    position = 8
    for base, segment in image:
        position += 8
        if base <= table < base + len(segment):
            entry = position + table - base
            break
        position += len(segment)
    if kind == "placements":
        data[entry + 15] ^= 1
    elif kind == "finish":
        data[entry + 13] ^= 1
    else:
        raise SystemExit(f"unknown plant {kind}")
    with open(f"{folder}/hyperram.bin", "wb") as handle:
        handle.write(data)
    print(f"release identity: planted a change of the {kind} field of page {number} band 0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("current")
    parser.add_argument("name")
    parser.add_argument("--plant", choices=["placements", "finish"])
    arguments = parser.parse_args()
    if arguments.plant:
        plant(arguments.current, arguments.plant)
    try:
        compare_case(arguments.release, arguments.current, arguments.name)
    except (Difference, OSError, struct.error) as error:
        print(f"release identity: {arguments.name} differs from release 1.1: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
