// Subsystem stand-in: download engine and line source from the model
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <string>
#include <vector>

#include "rme.h"
#include "svdpi.h"

namespace {

const rme::MacAddress kStationMac = {0x02, 0x52, 0x4D, 0x45, 0x00, 0x01};

constexpr int kRegisterIdentification = 0x0000;
constexpr int kRegisterPageAddress = 0x0100;
constexpr int kRegisterPageBytes = 0x0104;
constexpr int kRegisterQueue = 0x0108;
constexpr int kRegisterStatus = 0x010C;

struct Page {
    uint16_t number = 0;
    int lines = 0;
    std::vector<rme::LineOutput> output;
    int spoil_from = -1;
    int reason = 0;
};

struct Stub {
    rme::Engine engine;
    std::vector<uint8_t> rx;
    std::deque<std::vector<uint8_t>> tx;
    size_t tx_word = 0;
    bool tx_started = false;
    uint32_t page_address = 0;
    uint32_t page_bytes = 0;
    std::deque<Page> queue;
    Page current;
    bool printing = false;
    int line = 0;
    std::deque<std::pair<uint32_t, uint16_t>> writes;
    uint32_t last_page = 0;
    uint32_t spoil_line = 0;
    uint32_t refusal = 0;
    int max_latency = 0;
    std::string fault = std::getenv("STUB_FAULT") ? std::getenv("STUB_FAULT") : "";
    int core_resets = 0;
};

Stub stub;

// Engine frame in the MAC's word layout: two pad bytes, addresses, EtherType, payload
void send(const rme::Frame& payload)
{
    std::vector<uint8_t> bytes = {0, 0};
    static const rme::MacAddress broadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    const rme::MacAddress& host = stub.engine.session_set() ? stub.engine.host_address() : broadcast;
    bytes.insert(bytes.end(), host.begin(), host.end());
    bytes.insert(bytes.end(), kStationMac.begin(), kStationMac.end());
    bytes.push_back(uint8_t(rme::ethertype_download >> 8));
    bytes.push_back(uint8_t(rme::ethertype_download));
    bytes.insert(bytes.end(), payload.begin(), payload.end());

    // Merge an acknowledge into one that waits
    bool ack = payload[0] == uint8_t(rme::FrameType::acknowledge);
    size_t waiting = stub.tx.size() - (stub.tx_started ? 1 : 0);
    if (ack && waiting > 0 && stub.tx.back()[16] == uint8_t(rme::FrameType::acknowledge)) {
        stub.tx.back() = bytes;
        return;
    }
    stub.tx.push_back(bytes);
}

}  // namespace

extern "C" {

void stub_core_cycle(int in_reset)
{
    if (!in_reset)
        return;
    stub.rx.clear();
    stub.tx.clear();
    stub.tx_started = false;
    stub.tx_word = 0;
    stub.queue.clear();
    stub.printing = false;
    stub.core_resets++;
    send(stub.engine.core_reset());
    if (stub.core_resets == 1)
        send(stub.engine.status_frame(rme::StatusEvent::device_reset));
}

int stub_abort_after_reset() { return stub.core_resets > 1; }

void stub_rx_word(int data, int first, int last, int last_bytes)
{
    if (first)
        stub.rx.clear();
    int count = last ? (last_bytes ? last_bytes : 4) : 4;
    for (int i = 0; i < count; i++)
        stub.rx.push_back(uint8_t(uint32_t(data) >> (24 - 8 * i)));
    if (!last)
        return;
    if (stub.rx.size() < 16)
        return;
    rme::MacAddress source;
    std::copy(stub.rx.begin() + 8, stub.rx.begin() + 14, source.begin());
    rme::Frame payload(stub.rx.begin() + 16, stub.rx.end());
    if (std::getenv("STUB_DEBUG"))
        std::printf("stub: frame of %zu bytes, type %02X\n", stub.rx.size(), payload[0]);
    uint32_t expected = stub.engine.expected();
    std::vector<rme::Frame> replies = stub.engine.receive(payload, source);
    bool refused = false;
    for (const rme::Frame& reply : replies) {
        refused = refused || reply[0] == uint8_t(rme::FrameType::refused);
        send(reply);
    }

    // Mirror accepted writes into the HyperRAM model's array
    rme::FrameHeader header;
    if (!refused && stub.engine.expected() == expected + 1 && rme::decode_frame_header(payload, header)) {
        uint32_t address = 0;
        bool write = true;
        if (header.type == uint8_t(rme::FrameType::page_data))
            address = header.argument;
        else if (header.type == uint8_t(rme::FrameType::object_data))
            address = stub.engine.directory()[header.object].base_address() + header.argument;
        else
            write = false;
        for (uint32_t i = 0; write && i + 1 < header.length; i += 2)
            stub.writes.push_back({(address + i) / 2, uint16_t(payload[16 + i] << 8 | payload[17 + i])});
    }
    stub.rx.clear();
}

void stub_rx_flush() { stub.rx.clear(); }

int stub_memory_write(int* address, int* value)
{
    if (stub.writes.empty())
        return 0;
    *address = int(stub.writes.front().first);
    *value = stub.writes.front().second;
    stub.writes.pop_front();
    return 1;
}

int stub_tx_word(int* data, int* first, int* last, int* last_bytes)
{
    if (stub.tx.empty())
        return 0;
    const std::vector<uint8_t>& frame = stub.tx.front();
    size_t offset = 4 * stub.tx_word;
    uint32_t word = 0;
    for (size_t i = 0; i < 4; i++)
        word |= uint32_t(offset + i < frame.size() ? frame[offset + i] : 0) << (24 - 8 * i);
    *data = int(word);
    *first = stub.tx_word == 0;
    *last = offset + 4 >= frame.size();
    *last_bytes = int(frame.size() - offset) & 3;
    stub.tx_started = true;
    return 1;
}

void stub_tx_taken()
{
    if (stub.tx.empty())
        return;
    stub.tx_word++;
    if (4 * stub.tx_word >= stub.tx.front().size()) {
        stub.tx.pop_front();
        stub.tx_word = 0;
        stub.tx_started = false;
    }
}

int stub_register(int write, int address, int data)
{
    if (!write) {
        switch (address) {
        case kRegisterIdentification:
            return 0x53545542;
        case 0x0008:
            return int(!stub.queue.empty()) << 6 | int(stub.printing) << 5 | 1 << 4;
        case kRegisterStatus:
            return int(stub.queue.size());
        case 0x0110:
            return int(stub.last_page);
        case 0x0114:
            return int(stub.spoil_line);
        case 0x0118:
            return int(stub.refusal);
        case 0x0204:
            return stub.max_latency;
        default:
            return 0;
        }
    }
    if (address == kRegisterPageAddress)
        stub.page_address = uint32_t(data);
    else if (address == kRegisterPageBytes)
        stub.page_bytes = uint32_t(data);
    else if (address == kRegisterQueue) {
        Page page;
        rme::RenderOptions options;
        rme::PageResult result =
            rme::render_page(stub.engine.ram(), stub.engine.directory(), stub.page_address, options, page.output);
        if (result.admission != rme::Admission::admitted) {
            send(stub.engine.status_frame(rme::StatusEvent::page_refused, result.page_number,
                                          uint32_t(result.refusal), result.refusal_argument()));
            stub.refusal = result.page_number | uint32_t(result.admission) << 16;
            return 0;
        }
        page.number = result.page_number;
        page.lines = result.bands * 8;
        page.spoil_from = result.spoil_line;
        page.reason = result.cause == rme::SpoilCause::corrupt ? 1 : 4;
        for (const rme::CorruptReport& report : result.reports) {
            uint32_t where = uint32_t(report.tile_row) << 16 | uint32_t(report.line) << 8 |
                             uint32_t(report.color) << 5 | uint32_t(report.column);
            send(stub.engine.status_frame(rme::StatusEvent::corrupt_tile, uint32_t(report.code), report.object,
                                          where));
            break;
        }
        stub.queue.push_back(page);
    }
    return 0;
}

int stub_page_start(int* number, int* lines)
{
    if (stub.queue.empty())
        return 0;
    stub.current = stub.queue.front();
    stub.queue.pop_front();
    stub.printing = true;
    *number = stub.current.number;
    *lines = stub.current.lines;
    return 1;
}

void stub_line_start(int line, int* spoiled, int* last)
{
    stub.line = line;
    bool spoil = (stub.current.spoil_from >= 0 && line >= stub.current.spoil_from) ||
                 (stub.fault == "spoil" && line == 9);
    *spoiled = spoil;
    *last = line == stub.current.lines - 1;
    if (spoil)
        stub.current.output[size_t(line)].merged = rme::BandLine();
    stub.current.output[size_t(line)].spoiled = spoil;
}

int stub_word(int side, int k, int color)
{
    const rme::LineOutput& output = stub.current.output.at(size_t(stub.line));
    uint32_t word = output.merged.words[size_t(color)][size_t(256 * side + k)];
    if (stub.fault == "pixel" && stub.line == 5 && side == 0 && k == 10 && color == 2)
        word ^= 0x10;
    return int(word);
}

// Planted faults of the stand-in, to see the checks fail
int stub_line_delay(int line)
{
    if (stub.fault == "late" && line == 3)
        return 7000;
    if (stub.fault == "slow" && line == 4)
        return 1500;
    return 0;
}

int stub_line_skip(int line) { return stub.fault == "skip" && line == 7; }
int stub_line_repeat(int line) { return stub.fault == "extra" && line == 2; }

void stub_side_reset(int side, int next_line)
{
    (void)side;
    if (stub.current.spoil_from < 0 || next_line < stub.current.spoil_from) {
        stub.current.spoil_from = next_line;
        stub.current.reason = 7;
    }
}

void stub_latency(int cycles) { stub.max_latency = std::max(stub.max_latency, cycles); }

void stub_page_end()
{
    const Page& page = stub.current;
    bool spoiled = page.spoil_from >= 0;
    send(stub.engine.status_frame(rme::StatusEvent::page_done, page.number,
                                  uint32_t(spoiled) | uint32_t(spoiled ? page.reason : 0) << 4,
                                  uint32_t(spoiled ? page.spoil_from : 0)));
    stub.printing = false;
    stub.last_page = page.number | uint32_t(spoiled) << 16 | uint32_t(spoiled ? page.reason : 0) << 20;
    if (spoiled)
        stub.spoil_line = uint32_t(page.spoil_from);
}

}  // extern "C"
