// Top-level testbench harness
#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "link_receiver.h"
#include "rme.h"
#include "svdpi.h"

namespace {

constexpr double kLinePeriodNs = 1.0e9 / 7375.0;
constexpr double kSiliconCycleNs = 2.5;
constexpr double kSiliconLimitNs = 16950.0;
constexpr int kMaxMessages = 40;

const rme::MacAddress kStationMac = {0x02, 0x52, 0x4D, 0x45, 0x00, 0x01};
const rme::MacAddress kHostMac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};

int failures = 0;
int messages = 0;
std::vector<std::string> error_lines;

void fail(const char* format, ...)
{
    failures++;
    if (messages++ >= kMaxMessages)
        return;
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("  error: %s\n", text);
    std::fflush(stdout);
    error_lines.push_back(std::string("  error: ") + text);
}

void note(const char* format, ...)
{
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

// Queue file entries
struct CorruptLine {
    int code = 0, object = 0, tile_row = 0, line = 0, color = 0, column = 0, band = 0, source = -1;

    uint32_t where() const
    {
        return uint32_t(tile_row) << 16 | uint32_t(line) << 8 | uint32_t(color) << 5 | uint32_t(column);
    }
};

// A status report as the spoil unit sent it, read from the RTL hierarchy
struct SentReport {
    int page = 0, source = 0, band = 0, code = 0, object = 0;
    uint32_t where = 0;
};

struct QueuedPage {
    uint32_t address = 0;
    uint32_t bytes = 0;
    uint16_t number = 0;
    int bands = 0;
    bool admitted = false;
    std::string admission;
    std::string detail;
    int refusal_reason = 0;  // status event 5 reason of a refused page, from the model
    int refusal_argument = 0;  // and its band or record, 0 when it names neither
    std::string refusal_names;  // "band", "record" or empty
    int spoil_line = -1;
    std::string cause;
    std::vector<CorruptLine> reports;
    int first_frame = -1;  // index of line 0 left in lines.bin
    std::string case_name;
    std::vector<uint32_t> model_clocks;  // HyperRAM clocks of each band in summary.txt
};

// Timing of one line on one side
struct LineTiming {
    long long descriptor_cycle = -1;
    double descriptor_ns = -1;
    double end_ns = -1;
};

// One printing of a queued page, started by one top-of-form
struct Instance {
    int page = 0;
    double form_ns = 0;
    int first_trigger = -1;
    int spoil_from = -1;
    bool spoil_learned = false;
    int allow_low = -1;
    int allow_high = -1;
    int allow_step = 1;
    bool spoil_required = false;
    int spoil_reason = 0;
    int given_reason = 0;
    bool abandoned = false;
    int missing_line = -1;
    int next_line[2] = {0, 0};
    int done_events = 0;
    std::vector<LineTiming> timing[2];
};

// Page scenarios (harness_page.cpp) that let a spoiled line be late
bool page_late_allowed(const Instance& instance, int line);
bool page_late_expected();

// Socket mode (harness_socket.cpp)
void socket_summary();
void socket_check_printed();

// Tolerance after a reset that reaches a side
struct Window {
    bool open = false;
    std::string cause;
    double opened_ns = 0;
    int aborts = 0;
    int cut_frames = 0;
    bool count_restart = false;
    bool allow_missing_line = false;
};

struct Statistics {
    double prototype_max_ns = 0;
    double silicon_max_ns = 0;
    double silicon_sum_ns = 0;
    long long cycles_max = 0;
    int lines_measured = 0;
    bool silicon_unmeasured = false;
};

struct Harness {
    std::string case_dir;
    std::string scenario;
    uint32_t seed = 1;
    std::mt19937 random;

    std::vector<rme::Frame> frames;
    std::vector<rme::LinkFrame> expected;
    rme::HyperRam image;
    std::vector<QueuedPage> pages;

    // Host
    std::unique_ptr<rme::Host> host;
    uint16_t session = 0;
    uint32_t first_sequence = 0;
    std::vector<uint32_t> object_bases;
    std::vector<rme::DownloadObject> case_objects;
    std::vector<rme::DownloadPage> case_pages;
    std::vector<uint8_t> outgoing;
    int fault_kind = 0;
    int fault_at = 0;
    int frames_polled = 0;
    int faults[5] = {0, 0, 0, 0, 0};
    int drop_percent = 0;
    int fcs_percent = 0;
    int error_percent = 0;
    int cut_percent = 0;
    std::vector<uint8_t> incoming;
    int acknowledges = 0, replays = 0, refusals = 0, status_frames = 0, other_frames = 0;
    bool core_reset_seen = false;
    int core_reset_events = 0;
    int restarts = 0;
    double download_done_ns = -1;
    std::vector<std::array<uint32_t, 4>> page_done_events;
    std::vector<std::array<uint32_t, 3>> corrupt_events;
    std::vector<std::array<uint32_t, 3>> refused_events;
    std::vector<SentReport> sent_reports;
    bool sent_reports_seen = false;

    // Link sides
    LinkReceiver receiver[2];
    size_t receiver_errors_seen[2] = {0, 0};
    Window window[2];
    int frames_seen[2] = {0, 0};
    int aborts_seen[2] = {0, 0};
    int power_up_abort[2] = {0, 0};
    uint16_t count_next[2] = {0, 0};
    bool count_known[2] = {false, false};
    std::vector<Instance> instances;
    int open_instance = -1;

    // Encoder and HyperRAM activity
    std::vector<double> trigger_ns;
    std::vector<long long> trigger_cycle;
    std::vector<long long> trigger_busy;

    // Spoil allowance waiting for the next top-of-form
    bool pending_allow = false;
    Instance pending;
    bool restart_allowed = false;
    int hyperram_resets = 0;
    int array_lost_events = 0;
    bool array_lost_counted = false;  // the scenario checks the array-lost frames itself
    int last_instance = -1;

    Statistics stats;
    std::vector<std::string> latency_rows;

    // Socket mode: the host software in place of the model's host
    bool socket_mode = false;
    bool startup_done = false;
};

Harness* tb = nullptr;

const char* side_name(int side) { return side ? "right" : "left"; }

// Case files
std::vector<QueuedPage> read_queue(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error(path + ": cannot open");
    std::vector<QueuedPage> pages;
    std::string text;
    while (std::getline(in, text)) {
        std::istringstream line(text);
        std::string word;
        if (!(line >> word) || word[0] == '#')
            continue;
        if (word == "page") {
            QueuedPage page;
            std::string address;
            int number = 0;
            line >> address >> number >> page.bands >> page.admission;
            line >> page.detail >> page.spoil_line >> page.cause;
            page.address = uint32_t(std::stoul(address, nullptr, 0));
            page.number = uint16_t(number);
            page.admitted = page.admission == "admitted";
            pages.push_back(page);
        } else if (word == "refusal" && !pages.empty() && !pages.back().admitted && !pages.back().refusal_reason) {
            QueuedPage& page = pages.back();
            std::string key, rest;
            line >> key >> page.refusal_reason;
            if (key != "reason" || page.refusal_reason < 1 || page.refusal_reason > 14)
                throw std::runtime_error(path + ": unparsed line: " + text);
            if (line >> page.refusal_names) {
                if ((page.refusal_names != "band" && page.refusal_names != "record") || !(line >> page.refusal_argument))
                    throw std::runtime_error(path + ": unparsed line: " + text);
            }
            if (line >> rest)
                throw std::runtime_error(path + ": unparsed line: " + text);
        } else if (word == "corrupt" && !pages.empty()) {
            CorruptLine report;
            std::string key;
            line >> report.code;
            while (line >> key) {
                int value = 0;
                line >> value;
                if (key == "object") report.object = value;
                else if (key == "tile_row") report.tile_row = value;
                else if (key == "line") report.line = value;
                else if (key == "color") report.color = value;
                else if (key == "column") report.column = value;
                else if (key == "band") report.band = value;
                else if (key == "source") report.source = value;
            }
            pages.back().reports.push_back(report);
        } else {
            throw std::runtime_error(path + ": unparsed line: " + text);
        }
    }
    for (const QueuedPage& page : pages)
        if ((page.admission == "bad_page" || page.admission == "over_budget") && !page.refusal_reason)
            throw std::runtime_error(path + ": page " + std::to_string(page.number) + " is " + page.admission +
                                     " without a refusal line");
    return pages;
}

// Rebuild the host's objects and pages from the frame stream
void build_host(Harness& h)
{
    rme::FrameHeader header;
    if (h.frames.empty() || !rme::decode_frame_header(h.frames[0], header) ||
        header.type != uint8_t(rme::FrameType::session_start))
        throw std::runtime_error("frames.bin does not start with a session start");
    h.session = header.session;
    h.first_sequence = header.sequence;

    std::vector<rme::DownloadObject> objects;
    std::vector<rme::DownloadPage> pages;
    uint32_t page_end = 0;
    bool page_open = false;
    for (size_t i = 1; i < h.frames.size(); i++) {
        if (!rme::decode_frame_header(h.frames[i], header))
            throw std::runtime_error("frames.bin: short frame");
        const uint8_t* data = h.frames[i].data() + rme::frame_header_bytes;
        switch (rme::FrameType(header.type)) {
        case rme::FrameType::object_start: {
            rme::DownloadObject object;
            object.number = header.object;
            object.base = header.argument;
            uint32_t size = uint32_t(data[0]) << 24 | uint32_t(data[1]) << 16 | uint32_t(data[2]) << 8 | data[3];
            object.bytes.assign(size, 0);
            objects.push_back(object);
            h.object_bases.push_back(object.base);
            page_open = false;
            break;
        }
        case rme::FrameType::object_data:
            if (objects.empty() || header.argument + header.length > objects.back().bytes.size())
                throw std::runtime_error("frames.bin: object data outside its object");
            std::copy(data, data + header.length, objects.back().bytes.begin() + header.argument);
            break;
        case rme::FrameType::object_end:
            break;
        case rme::FrameType::page_data:
            if (!page_open || header.argument != page_end) {
                rme::DownloadPage page;
                page.address = header.argument;
                pages.push_back(page);
            }
            pages.back().bytes.insert(pages.back().bytes.end(), data, data + header.length);
            page_end = header.argument + header.length;
            page_open = header.length == rme::frame_data_max;
            break;
        default:
            throw std::runtime_error("frames.bin: unexpected frame type");
        }
    }
    h.case_objects = objects;
    h.case_pages = pages;
    h.host = std::make_unique<rme::Host>(h.session, h.first_sequence, objects, pages);
    if (h.host->plan() != h.frames)
        throw std::runtime_error("the host model does not reproduce frames.bin");
}

// Band line of one side from a frame's payload
rme::BandLine band_from_payload(const std::array<uint16_t, rme::payload_words>& payload, int side)
{
    rme::BandLine line;
    int first = side ? 256 : 0;
    for (int k = 0; k < 256; k++)
        for (int c = 0; c < 4; c++)
            line.words[c][first + k] = uint32_t(payload[8 * k + 2 * c + 1]) << 16 | payload[8 * k + 2 * c];
    return line;
}

rme::BandLine band_from_pixels(const ::LinkFrame& frame, int side)
{
    rme::BandLine line;
    int first = side ? 256 : 0;
    for (int c = 0; c < 4; c++)
        for (int x = 0; x < 4096; x++)
            line.words[c][first + x / 16] |= uint32_t(frame.pixels[c][x] & 3) << (2 * (x % 16));
    return line;
}

// Expected frame of one line, given the effective spoil line
rme::LinkFrame expected_line(const Harness& h, const Instance& instance, int side, int line, uint16_t count)
{
    const QueuedPage& page = h.pages[instance.page];
    const rme::LinkFrame& reference = h.expected[page.first_frame + 2 * line + side];
    int lines = page.bands * 8;
    bool spoiled = reference.spoiled() || (instance.spoil_from >= 0 && line >= instance.spoil_from);
    rme::Side rside = side ? rme::Side::right : rme::Side::left;
    return rme::make_line_frame(rside, page.number, uint16_t(line), spoiled, line == lines - 1, count,
                                band_from_payload(reference.payload, side));
}

// First difference between two frames, for the message
std::string difference(const rme::LinkFrame& got, const rme::LinkFrame& want)
{
    char text[160];
    if (got.page != want.page || got.line != want.line)
        std::snprintf(text, sizeof text, "page %u line %u, expected page %u line %u", got.page, got.line, want.page,
                      want.line);
    else if (got.flags != want.flags)
        std::snprintf(text, sizeof text, "flags 0x%X, expected 0x%X", got.flags, want.flags);
    else if (got.frame_count != want.frame_count)
        std::snprintf(text, sizeof text, "frame count %u, expected %u", got.frame_count, want.frame_count);
    else {
        for (int i = 0; i < rme::payload_words; i++)
            if (got.payload[i] != want.payload[i]) {
                int k = i / 8, c = (i / 2) % 4;
                std::snprintf(text, sizeof text, "payload word %d (color %d, group %d) 0x%04X, expected 0x%04X", i,
                              c, k, got.payload[i], want.payload[i]);
                return text;
            }
        for (int lane = 0; lane < rme::link_lanes; lane++)
            if (got.lane_crc[lane] != want.lane_crc[lane]) {
                std::snprintf(text, sizeof text, "lane %d CRC 0x%08X, expected 0x%08X", lane, got.lane_crc[lane],
                              want.lane_crc[lane]);
                return text;
            }
        std::snprintf(text, sizeof text, "lane words differ");
    }
    return text;
}

bool pixels_blank(const ::LinkFrame& frame)
{
    for (int c = 0; c < 4; c++)
        for (uint8_t value : frame.pixels[c])
            if (value)
                return false;
    return true;
}

Instance* printing_instance(Harness& h)
{
    for (Instance& instance : h.instances) {
        if (instance.abandoned)
            continue;
        int lines = h.pages[instance.page].bands * 8;
        if (instance.next_line[0] < lines || instance.next_line[1] < lines)
            return &instance;
    }
    return nullptr;
}

int trigger_of(Harness& h, Instance& instance, int line)
{
    if (instance.first_trigger < 0) {
        for (size_t i = 0; i < h.trigger_ns.size(); i++)
            if (h.trigger_ns[i] > instance.form_ns) {
                instance.first_trigger = int(i);
                break;
            }
        if (instance.first_trigger < 0)
            return -1;
    }
    int index = instance.first_trigger + line;
    return index < int(h.trigger_ns.size()) ? index : -1;
}

// Latency of a line once both sides have sent it
void measure_line(Harness& h, Instance& instance, int line)
{
    const LineTiming& left = instance.timing[0][line];
    const LineTiming& right = instance.timing[1][line];
    if (left.end_ns < 0 || right.end_ns < 0)
        return;
    int trigger = trigger_of(h, instance, line);
    if (trigger < 0) {
        fail("page %u line %d sent before its trigger", h.pages[instance.page].number, line);
        return;
    }
    double start = h.trigger_ns[trigger];
    double prototype = std::max(left.end_ns, right.end_ns) - start;
    bool late_allowed = page_late_allowed(instance, line);
    if (prototype > kLinePeriodNs && !late_allowed)
        fail("page %u line %d left %.2f us after its trigger, above the line period of %.2f us",
             h.pages[instance.page].number, line, prototype / 1000.0, kLinePeriodNs / 1000.0);
    double silicon = 0;
    long long cycles_max = 0;
    for (const LineTiming* timing : {&left, &right}) {
        if (h.stats.silicon_unmeasured)
            break;
        if (timing->descriptor_cycle < 0) {
            fail("page %u line %d: no descriptor seen at a side", h.pages[instance.page].number, line);
            return;
        }
        long long cycles = timing->descriptor_cycle - h.trigger_cycle[trigger];
        double value = cycles * kSiliconCycleNs + (timing->end_ns - timing->descriptor_ns);
        silicon = std::max(silicon, value);
        cycles_max = std::max(cycles_max, cycles);
    }
    if (silicon > kSiliconLimitNs && !late_allowed)
        fail("page %u line %d: silicon time %.3f us, above %.2f us", h.pages[instance.page].number, line,
             silicon / 1000.0, kSiliconLimitNs / 1000.0);
    h.stats.prototype_max_ns = std::max(h.stats.prototype_max_ns, prototype);
    h.stats.silicon_max_ns = std::max(h.stats.silicon_max_ns, silicon);
    h.stats.silicon_sum_ns += silicon;
    h.stats.cycles_max = std::max(h.stats.cycles_max, cycles_max);
    h.stats.lines_measured++;
    if ((line < 2 || line % 64 == 0) && h.stats.silicon_unmeasured)
        note("  line %u.%d: trigger to line %.2f us", h.pages[instance.page].number, line, prototype / 1000.0);
    else if (line < 2 || line % 64 == 0)
        note("  line %u.%d: trigger to line %.2f us, %lld core cycles to the first row, silicon %.3f us",
             h.pages[instance.page].number, line, prototype / 1000.0, cycles_max, silicon / 1000.0);
}


void open_window(Harness& h, int side, const std::string& cause, bool count_restart, bool allow_missing, double now)
{
    Window& window = h.window[side];
    if (window.open && window.aborts == 0 && window.cause != "power-up")
        fail("%s side: no abort frame after the %s reset", side_name(side), window.cause.c_str());
    window = Window();
    window.open = true;
    window.cause = cause;
    window.opened_ns = now;
    window.count_restart = count_restart;
    window.allow_missing_line = allow_missing;
}

// A good line frame after the abort frames ends the tolerance
void close_window(Harness& h, int side)
{
    Window& window = h.window[side];
    if (!window.open)
        return;
    note("  %s side: back in sequence after the %s reset (%d abort frames, %d cut frames)", side_name(side),
         window.cause.c_str(), window.aborts, window.cut_frames);
    window.open = false;
}

void take_abort(Harness& h, int side, const ::LinkFrame& frame)
{
    Window& window = h.window[side];
    h.aborts_seen[side]++;
    uint16_t want = uint16_t(rme::flag_abort | rme::flag_spoiled | (side ? rme::flag_right : 0));
    if (frame.flags != want)
        fail("%s side: abort frame page %u line %u with flags 0x%X, an abort frame always carries 0x%X",
             side_name(side), frame.page, frame.line, frame.flags, want);
    if (!window.open) {
        fail("%s side: abort frame (page %u line %u) without a reset", side_name(side), frame.page, frame.line);
        return;
    }
    window.aborts++;
    if (window.aborts > 2)
        fail("%s side: %d abort frames after the %s reset", side_name(side), window.aborts, window.cause.c_str());
    if (!(window.count_restart && window.aborts == 1) && h.count_known[side] && frame.frame_count != h.count_next[side])
        fail("%s side: abort frame count %u, expected %u", side_name(side), frame.frame_count, h.count_next[side]);
    if (window.count_restart && window.aborts == 1) {
        if (frame.page != 0 || frame.line != 0 || frame.frame_count != 0)
            fail("%s side: first abort frame after the %s reset has page %u line %u count %u, expected 0 0 0",
                 side_name(side), window.cause.c_str(), frame.page, frame.line, frame.frame_count);
        if (window.cause == "power-up") {
            const rme::LinkFrame& want = h.expected[side];
            rme::LinkFrame got = rme::make_abort_frame(side ? rme::Side::right : rme::Side::left, frame.page,
                                                       frame.line, frame.frame_count);
            got.flags = frame.flags;
            if (!(got == want))
                fail("%s side: power-up abort frame differs from lines.bin: %s", side_name(side),
                     difference(got, want).c_str());
        }
    }
    note("  %s side: abort frame page %u line %u count %u flags 0x%X (%s reset)", side_name(side), frame.page,
         frame.line, frame.frame_count, frame.flags, window.cause.c_str());
}

void take_line(Harness& h, int side, const ::LinkFrame& frame, double now)
{
    Window& window = h.window[side];

    // Find the page instance the frame belongs to
    Instance* instance = printing_instance(h);
    if (window.open && window.cause == "core") {
        for (Instance& other : h.instances)
            if (other.abandoned && h.pages[other.page].number == frame.page && other.next_line[side] == frame.line) {
                note("  %s side: line %u.%u finished intact after the core reset", side_name(side), frame.page,
                     frame.line);
                other.next_line[side]++;
                return;
            }
    }
    if (!instance) {
        fail("%s side: extra line frame page %u line %u", side_name(side), frame.page, frame.line);
        return;
    }
    const QueuedPage& page = h.pages[instance->page];
    int lines = page.bands * 8;
    int& next = instance->next_line[side];
    // A line whose trigger the device drops is never sent
    if (next == instance->missing_line && frame.page == page.number && frame.line == next + 1) {
        note("  %s side: line %u.%d not sent, its trigger was dropped", side_name(side), page.number, next);
        instance->timing[side][next].end_ns = -2;
        next++;
    } else if (next == instance->missing_line && frame.page == page.number && frame.line == next) {
        fail("%s side: line %u.%d sent, its trigger must be dropped", side_name(side), page.number, next);
    }
    if (frame.page != page.number || frame.line != next) {
        bool cut = window.open && window.allow_missing_line && frame.page == page.number && frame.line == next + 1;
        if (cut) {
            note("  %s side: line %u.%d cut by the %s reset", side_name(side), page.number, next, window.cause.c_str());
            instance->timing[side][next].end_ns = -2;
            next++;
            window.allow_missing_line = false;
        } else {
            fail("%s side: frame page %u line %u, expected page %u line %d", side_name(side), frame.page, frame.line,
                 page.number, next);
            if (frame.page == page.number && frame.line > next && frame.line < lines)
                next = frame.line;
            else
                return;
        }
    }
    int line = next;
    if (window.open && window.aborts == 0 && window.cause != "core")
        fail("%s side: line frame %u.%d before the abort frame after the %s reset", side_name(side), page.number,
             line, window.cause.c_str());

    // Learn a spoil that depends on the device's timing
    const rme::LinkFrame& reference = h.expected[page.first_frame + 2 * line + side];
    bool expect_spoiled = reference.spoiled() || (instance->spoil_from >= 0 && line >= instance->spoil_from);
    if (frame.spoiled() && !expect_spoiled) {
        bool allowed = instance->allow_low >= 0 && !instance->spoil_learned && line >= instance->allow_low &&
                       line <= instance->allow_high && (line - instance->allow_low) % instance->allow_step == 0;
        if (allowed) {
            instance->spoil_from = line;
            instance->spoil_learned = true;
            note("  page %u spoiled by the device from line %d (allowed %d to %d)", page.number, line,
                 instance->allow_low, instance->allow_high);
        } else {
            fail("%s side: line %u.%d spoiled, not expected", side_name(side), page.number, line);
            instance->spoil_from = line;
        }
    } else if (!frame.spoiled() && !expect_spoiled && instance->spoil_required && !instance->spoil_learned &&
               line >= instance->allow_high) {
        fail("%s side: line %u.%d not spoiled, the page must be spoiled by line %d", side_name(side), page.number,
             line, instance->allow_high);
        instance->spoil_required = false;
    }

    // Frame count
    uint16_t count = frame.frame_count;
    if (h.count_known[side] && count != h.count_next[side])
        fail("%s side: line %u.%d frame count %u, expected %u", side_name(side), page.number, line, count,
             h.count_next[side]);

    // Compare the whole frame
    rme::LinkFrame want = expected_line(h, *instance, side, line, count);
    if (frame.flags != want.flags) {
        fail("%s side: line %u.%d flags 0x%X, expected 0x%X", side_name(side), page.number, line, frame.flags,
             want.flags);
    } else if (frame.spoiled() && !pixels_blank(frame)) {
        fail("%s side: spoiled line %u.%d carries pixels", side_name(side), page.number, line);
    } else {
        rme::LinkFrame got = rme::make_line_frame(side ? rme::Side::right : rme::Side::left, frame.page, frame.line,
                                                  frame.spoiled(), frame.last(), count, band_from_pixels(frame, side));
        if (!(got == want))
            fail("%s side: line %u.%d %s", side_name(side), page.number, line, difference(got, want).c_str());
    }
    if (window.open && window.aborts > 0)
        close_window(h, side);

    instance->timing[side][line].end_ns = now;
    next++;
    if (instance->timing[0][line].end_ns >= 0 && instance->timing[1][line].end_ns >= 0)
        measure_line(h, *instance, line);
}

void take_frame(Harness& h, int side, const ::LinkFrame& frame, double now)
{
    h.frames_seen[side]++;
    Window& window = h.window[side];
    if (!frame.good) {
        if (window.open) {
            window.cut_frames++;
            note("  %s side: cut frame (%s) page %u line %u after the %s reset", side_name(side), frame.error.c_str(),
                 frame.page, frame.line, window.cause.c_str());
        } else {
            fail("%s side: bad frame (%s) page %u line %u, CRC lanes 0x%X", side_name(side), frame.error.c_str(),
                 frame.page, frame.line, frame.crc_failed_lanes);
        }
        h.count_known[side] = false;
        return;
    }
    if (frame.side() != side)
        fail("%s side: frame with the side flag of the other side", side_name(side));
    if (frame.abort())
        take_abort(h, side, frame);
    else
        take_line(h, side, frame, now);
    h.count_next[side] = uint16_t(frame.frame_count + 1);
    h.count_known[side] = true;
}

std::vector<uint8_t> ethernet_frame(const rme::Frame& payload)
{
    std::vector<uint8_t> bytes(kStationMac.begin(), kStationMac.end());
    bytes.insert(bytes.end(), kHostMac.begin(), kHostMac.end());
    bytes.push_back(uint8_t(rme::ethertype_download >> 8));
    bytes.push_back(uint8_t(rme::ethertype_download));
    bytes.insert(bytes.end(), payload.begin(), payload.end());

    // Pad to the Ethernet minimum, 60 bytes before the FCS
    if (bytes.size() < 60)
        bytes.resize(60, 0);
    return bytes;
}

uint32_t word_at(const std::vector<uint8_t>& bytes, size_t offset)
{
    if (offset + 4 > bytes.size())
        return 0;
    return uint32_t(bytes[offset]) << 24 | uint32_t(bytes[offset + 1]) << 16 | uint32_t(bytes[offset + 2]) << 8 |
           bytes[offset + 3];
}

// Status frames of the engine
void take_status(Harness& h, const rme::Frame& payload, double now)
{
    h.status_frames++;
    const size_t data = rme::frame_header_bytes;
    uint32_t event = word_at(payload, data);
    uint32_t arg1 = word_at(payload, data + 4), arg2 = word_at(payload, data + 8), arg3 = word_at(payload, data + 12);
    note("  status frame at %.1f us: event %u (%u, 0x%X, %u)", now / 1000.0, event, arg1, arg2, arg3);
    switch (event) {
    case 1:
        h.core_reset_events++;
        if (h.restart_allowed && h.host) {
            h.restart_allowed = false;
            h.session = uint16_t(h.session % 65535 + 1);
            h.first_sequence = h.host->next_unacked_sequence() + 0x1000;
            h.host->restart(h.session, h.first_sequence, uint64_t(now));
            h.restarts++;
            h.core_reset_seen = true;
            note("  host: new session %u from sequence 0x%08X, %zu frames to send", h.session, h.first_sequence,
                 h.host->plan().size());
        }
        break;
    case 2:
        h.page_done_events.push_back({arg1, arg2, arg3, 0});
        break;
    case 3:
        h.corrupt_events.push_back({arg1, arg2, arg3});
        break;
    case 4:
        // The power-up start-up always finds the array lost, and only that one
        if (h.array_lost_events++ && !h.array_lost_counted)
            fail("status frame: HyperRAM array lost, not expected");
        break;
    case 5:
        h.refused_events.push_back({arg1, arg2, arg3});
        break;
    default:
        fail("status frame with unknown event %u", event);
    }
}

// Page done, corrupt and refusal events against the case
void check_events(Harness& h)
{
    std::map<uint16_t, int> used;
    size_t index = 0;
    for (const Instance& instance : h.instances) {
        if (instance.abandoned)
            continue;
        const QueuedPage& page = h.pages[instance.page];
        int spoil = page.spoil_line;
        if (instance.spoil_from >= 0 && (spoil < 0 || instance.spoil_from < spoil))
            spoil = instance.spoil_from;
        while (index < h.page_done_events.size() && h.page_done_events[index][0] != page.number)
            index++;
        if (index >= h.page_done_events.size()) {
            fail("page %u: no page done status frame", page.number);
            continue;
        }
        const auto& event = h.page_done_events[index++];
        bool spoiled = event[1] & 1;
        int reason = (event[1] >> 4) & 15;
        if (spoiled != (spoil >= 0) || (spoiled && int(event[2]) != spoil))
            fail("page %u done: spoiled %d line %u, expected spoiled %d line %d", page.number, spoiled, event[2],
                 spoil >= 0, spoil);
        int want_reason = instance.spoil_learned ? instance.spoil_reason : 0;
        if (!instance.spoil_learned && page.spoil_line >= 0)
            want_reason = page.cause == "corrupt" ? (page.reports.empty() || page.reports[0].code != 8 ? 1 : 2) : 4;
        if (instance.given_reason)
            want_reason = instance.given_reason;
        if (spoiled && want_reason && reason != want_reason)
            fail("page %u done: spoil reason %d, expected %d", page.number, reason, want_reason);
        note("  page %u done: spoiled %d, reason %d, line %d", page.number, spoiled, reason, spoiled ? int(event[2]) : -1);
    }
    size_t printed = 0;
    for (const Instance& instance : h.instances)
        printed += !instance.abandoned;
    if (h.page_done_events.size() > printed)
        fail("%zu page-done status frames for %zu pages printed", h.page_done_events.size(), printed);
    for (const auto& event : h.corrupt_events) {
        bool found = false;
        for (const QueuedPage& page : h.pages)
            for (const CorruptLine& report : page.reports)
                found = found || (event[0] == uint32_t(report.code) && event[1] == uint32_t(report.object) &&
                                  event[2] == report.where());
        if (!found)
            fail("corrupt report code %u object %u at 0x%X is not among the model's reports", event[0], event[1],
                 event[2]);
    }

    // One corrupt status frame for each printing of a page with faults
    size_t corrupt_least = 0, corrupt_most = 0;
    for (const Instance& instance : h.instances)
        if (!h.pages[instance.page].reports.empty()) {
            corrupt_most++;
            corrupt_least += !instance.abandoned;
        }
    if (corrupt_least && h.corrupt_events.empty())
        fail("no corrupt tile status frame");
    else if (h.corrupt_events.size() < corrupt_least || h.corrupt_events.size() > corrupt_most)
        fail("%zu corrupt tile status frames, expected %zu", h.corrupt_events.size(), corrupt_least);

    // Each report the spoil unit sent names its page, band and source as the model does
    if (h.sent_reports_seen) {
        if (h.sent_reports.size() != h.corrupt_events.size())
            fail("%zu corrupt reports left the spoil unit, %zu status frames arrived", h.sent_reports.size(),
                 h.corrupt_events.size());
        for (const SentReport& sent : h.sent_reports) {
            const CorruptLine* match = nullptr;
            for (const QueuedPage& page : h.pages)
                if (page.number == sent.page)
                    for (const CorruptLine& report : page.reports)
                        if (report.code == sent.code && report.object == sent.object && report.where() == sent.where)
                            match = &report;
            if (!match)
                fail("page %d: corrupt report code %d object %d at 0x%X is not among the model's reports", sent.page,
                     sent.code, sent.object, sent.where);
            else if (match->source != sent.source || match->band != sent.band)
                fail("page %d: corrupt report from source %d in band %d, the model has source %d in band %d",
                     sent.page, sent.source, sent.band, match->source, match->band);
            else
                note("  page %d corrupt report: code %d, source %d, band %d, as the model's", sent.page, sent.code,
                     sent.source, sent.band);
        }
    }
    for (const QueuedPage& page : h.pages) {
        if (page.admitted)
            continue;
        const std::array<uint32_t, 3>* refusal = nullptr;
        for (const auto& event : h.refused_events)
            if (event[0] == page.number)
                refusal = &event;
        if (!refusal) {
            fail("page %u: no refusal status frame (%s expected)", page.number, page.admission.c_str());
            continue;
        }
        const char* names = page.refusal_names.empty() ? "argument" : page.refusal_names.c_str();
        note("  page %u refused: reason %u, %s %u; the model gives reason %d, %s %d (%s %s)", page.number,
             (*refusal)[1], names, (*refusal)[2], page.refusal_reason, names, page.refusal_argument,
             page.admission.c_str(), page.detail.c_str());
        if (int((*refusal)[1]) != page.refusal_reason)
            fail("page %u refused with reason %u, the model gives %d (%s %s)", page.number, (*refusal)[1],
                 page.refusal_reason, page.admission.c_str(), page.detail.c_str());
        if ((*refusal)[2] != uint32_t(page.refusal_argument))
            fail("page %u refused naming %s %u, the model gives %d", page.number, names, (*refusal)[2],
                 page.refusal_argument);
    }
}

// Summary of the case whose pages start at queue entry first
void read_summary(Harness& h, const std::string& path, size_t first)
{
    std::ifstream in(path);
    std::string text;
    QueuedPage* page = nullptr;
    while (std::getline(in, text)) {
        std::istringstream line(text);
        std::string word;
        if (!(line >> word))
            continue;
        if (word == "page") {
            int number = -1;
            line >> number;
            page = nullptr;
            for (size_t i = first; i < h.pages.size(); i++)
                if (h.pages[i].number == number)
                    page = &h.pages[i];
            continue;
        }
        if (!page || !std::isdigit(static_cast<unsigned char>(word[0])))
            continue;
        uint32_t values[6] = {};
        for (uint32_t& value : values)
            line >> value;
        page->model_clocks.push_back(values[5]);
    }
}

void band_report(Harness& h, const Instance& instance)
{
    const QueuedPage& page = h.pages[instance.page];
    if (instance.first_trigger < 0)
        return;
    note("  HyperRAM busy per band of page %u (clocks with CS# low between band triggers; budget 108,474 a band):",
         page.number);
    const auto& model = page.model_clocks;
    long long peak = 0;
    for (int band = 0; band + 1 < page.bands; band++) {
        size_t from = size_t(instance.first_trigger + 8 * band), to = from + 8;
        if (to >= h.trigger_busy.size())
            break;
        long long busy = h.trigger_busy[to] - h.trigger_busy[from];
        peak = std::max(peak, busy);
        if (page.bands <= 16 || band % (page.bands / 16) == 0)
            note("    band %4d sent, band %4d fetched: %7lld clocks (%5.1f%%), model %u at 26 a burst", band,
                 band + 1, busy, 100.0 * busy / 108474.0,
                 size_t(band + 1) < model.size() ? model[band + 1] : 0u);
    }
    note("    peak %lld clocks (%.1f%% of the band period)", peak, 100.0 * peak / 108474.0);
}

}  // namespace

// DPI functions
extern "C" {

int tb_open(const char* case_dir, int seed, const char* scenario)
{
    try {
        tb = new Harness();
        tb->case_dir = case_dir;
        tb->scenario = scenario;
        tb->seed = uint32_t(seed);
        tb->random.seed(uint32_t(seed) * 2654435761u + 17);
        std::string dir = case_dir;
        tb->frames = rme::read_frames_file(dir + "/frames.bin");
        tb->expected = rme::read_lines_file(dir + "/lines.bin");
        tb->image = rme::read_image_file(dir + "/hyperram.bin");
        tb->pages = read_queue(dir + "/queue.txt");
        read_summary(*tb, dir + "/summary.txt", 0);
        build_host(*tb);

        // Place each admitted page's frames in the line stream
        int frame = 2;
        for (QueuedPage& page : tb->pages) {
            page.bytes = tb->image.read32(page.address + 20);
            if (!page.admitted)
                continue;
            page.first_frame = frame;
            frame += page.bands * 16;
        }
        if (size_t(frame) != tb->expected.size())
            throw std::runtime_error("lines.bin holds " + std::to_string(tb->expected.size()) +
                                     " frames, queue.txt gives " + std::to_string(frame));
        for (int side = 0; side < 2; side++)
            open_window(*tb, side, "power-up", true, false, 0);
        note("case %s: %zu download frames, %zu pages, %zu link frames, session %u from sequence 0x%08X", case_dir,
             tb->frames.size(), tb->pages.size(), tb->expected.size(), tb->session, tb->first_sequence);
        return 0;
    } catch (const std::exception& error) {
        std::printf("  error: %s\n", error.what());
        failures++;
        return 1;
    }
}

void tb_fault_rates(int drop, int fcs, int error, int cut)
{
    tb->drop_percent = drop;
    tb->fcs_percent = fcs;
    tb->error_percent = error;
    tb->cut_percent = cut;
}

int tb_page_count() { return int(tb->pages.size()); }

void tb_page_info(int index, int* address, int* bytes, int* number, int* admitted, int* lines)
{
    const QueuedPage& page = tb->pages.at(size_t(index));
    *address = int(page.address);
    *bytes = int(page.bytes);
    *number = page.number;
    *admitted = page.admitted;
    *lines = page.bands * 8;
}

// Host frames to the PHY model: returns the frame's length, 0 for none
int tb_host_poll(double now_ns)
{
    std::optional<rme::Frame> frame = tb->host->poll(uint64_t(now_ns));
    if (!frame)
        return 0;
    tb->outgoing = ethernet_frame(*frame);
    tb->frames_polled++;

    // Choose a fault: 1 dropped, 2 bad FCS, 3 receive error, 4 cut short
    tb->fault_kind = 0;
    int forced[4] = {3, 6, 9, 12};
    bool faults_on = tb->drop_percent + tb->fcs_percent + tb->error_percent + tb->cut_percent > 0;
    int roll = int(tb->random() % 100);
    for (int kind = 1; kind <= 4 && faults_on; kind++)
        if (tb->frames_polled == forced[kind - 1])
            tb->fault_kind = kind;
    if (faults_on && !tb->fault_kind) {
        int limits[4] = {tb->drop_percent, tb->fcs_percent, tb->error_percent, tb->cut_percent};
        int sum = 0;
        for (int kind = 1; kind <= 4; kind++) {
            sum += limits[kind - 1];
            if (roll < sum) {
                tb->fault_kind = kind;
                break;
            }
        }
    }
    tb->fault_at = int(14 + tb->random() % (tb->outgoing.size() - 14));
    tb->faults[tb->fault_kind]++;
    return int(tb->outgoing.size());
}

int tb_host_byte(int index) { return tb->outgoing.at(size_t(index)); }
int tb_host_fault() { return tb->fault_kind; }
int tb_host_fault_at() { return tb->fault_at; }
int tb_host_done() { return tb->host ? tb->host->done() : 0; }
int tb_host_unacked() { return int(tb->host->plan().size()) - int(tb->host->next_unacked_sequence() - tb->first_sequence); }

int tb_host_restarted()
{
    bool value = tb->core_reset_seen;
    tb->core_reset_seen = false;
    return value;
}

void tb_allow_restart() { tb->restart_allowed = true; }

void tb_host_rx_begin() { tb->incoming.clear(); }
void tb_host_rx_byte(int value) { tb->incoming.push_back(uint8_t(value)); }

void tb_host_rx_end(double now_ns)
{
    std::vector<uint8_t>& bytes = tb->incoming;
    if (bytes.size() < 14 + rme::frame_header_bytes) {
        fail("engine frame of %zu bytes", bytes.size());
        return;
    }
    static const rme::MacAddress broadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    bool to_host = std::equal(kHostMac.begin(), kHostMac.end(), bytes.begin()) ||
                   std::equal(broadcast.begin(), broadcast.end(), bytes.begin());
    if (!to_host ||
        !std::equal(kStationMac.begin(), kStationMac.end(), bytes.begin() + 6) ||
        bytes[12] != uint8_t(rme::ethertype_download >> 8) || bytes[13] != uint8_t(rme::ethertype_download)) {
        fail("engine frame with a wrong address or EtherType");
        return;
    }
    rme::Frame payload(bytes.begin() + 14, bytes.end());
    switch (rme::FrameType(payload[0])) {
    case rme::FrameType::acknowledge:
        tb->acknowledges++;
        break;
    case rme::FrameType::replay:
        tb->replays++;
        break;
    case rme::FrameType::refused: {
        tb->refusals++;
        rme::FrameHeader header;
        rme::decode_frame_header(payload, header);

        // A refusal is the answer the host software must handle, so it fails only the model's host
        if (tb->host)
            fail("frame 0x%08X refused, object %u reason %u", header.sequence, header.object, header.argument);
        else
            note("  engine refused frame 0x%08X, object %u reason %u", header.sequence, header.object,
                 header.argument);
        break;
    }
    case rme::FrameType::status:
        take_status(*tb, payload, now_ns);
        return;
    default:
        tb->other_frames++;
        fail("engine frame of type 0x%02X", payload[0]);
        return;
    }
    if (!tb->host)
        return;
    tb->host->receive(payload, uint64_t(now_ns));
    if (tb->download_done_ns < 0 && tb->host->done()) {
        tb->download_done_ns = now_ns;
        note("download done at %.1f us: %d frames sent, %zu resends, %d acknowledges, %d replays", now_ns / 1000.0,
             tb->frames_polled, tb->host->resends(), tb->acknowledges, tb->replays);
    }
}

// Bytes the download writes, as 16-bit device words (address in device words)
static std::vector<std::pair<uint32_t, uint16_t>> written_words()
{
    std::map<uint32_t, bool> bytes;
    std::map<uint16_t, uint32_t> base;
    for (const rme::Frame& frame : tb->frames) {
        rme::FrameHeader header;
        rme::decode_frame_header(frame, header);
        uint32_t address = 0;
        if (header.type == uint8_t(rme::FrameType::object_start))
            base[header.object] = header.argument;
        if (header.type == uint8_t(rme::FrameType::object_data))
            address = base[header.object] + header.argument;
        else if (header.type == uint8_t(rme::FrameType::page_data))
            address = header.argument;
        else
            continue;
        for (uint32_t i = 0; i < header.length; i += 2)
            bytes[(address + i) / 2] = true;
    }
    std::vector<std::pair<uint32_t, uint16_t>> words;
    for (const auto& entry : bytes) {
        uint32_t byte = entry.first * 2;
        words.push_back({entry.first, uint16_t(tb->image.read8(byte) << 8 | tb->image.read8(byte + 1))});
    }
    return words;
}

int tb_image_words()
{
    return int(written_words().size());
}

void tb_image_segment_list(int index, int* address, int* value)
{
    static std::vector<std::pair<uint32_t, uint16_t>> words;
    if (words.empty())
        words = written_words();
    *address = int(words.at(size_t(index)).first);
    *value = words.at(size_t(index)).second;
}

// Encoder
void tb_trigger(double now_ns, long long core_cycle, long long busy)
{
    tb->trigger_ns.push_back(now_ns);
    tb->trigger_cycle.push_back(core_cycle);
    tb->trigger_busy.push_back(busy);
}

void tb_form(double now_ns, int page_index)
{
    Instance instance;
    if (tb->pending_allow) {
        instance = tb->pending;
        tb->pending_allow = false;
    }
    instance.page = page_index;
    instance.form_ns = now_ns;
    int lines = tb->pages.at(size_t(page_index)).bands * 8;
    instance.timing[0].resize(size_t(lines));
    instance.timing[1].resize(size_t(lines));
    tb->instances.push_back(instance);
    note("top-of-form at %.1f us: page %u, %d lines", now_ns / 1000.0, tb->pages[size_t(page_index)].number, lines);
}

// Link side activity
void tb_link_clock(int side, int bits, double now_ns)
{
    LinkReceiver& receiver = tb->receiver[side];
    receiver.clock(uint32_t(bits));
    while (tb->receiver_errors_seen[side] < receiver.errors.size()) {
        const std::string& text = receiver.errors[tb->receiver_errors_seen[side]++];
        tb->count_known[side] = false;
        if (tb->window[side].open)
            note("  %s receiver after the %s reset: %s", side_name(side), tb->window[side].cause.c_str(), text.c_str());
        else
            fail("%s receiver: %s", side_name(side), text.c_str());
    }
    while (!receiver.frames.empty()) {
        ::LinkFrame frame = receiver.frames.front();
        receiver.frames.pop_front();
        take_frame(*tb, side, frame, now_ns);
    }
}

void tb_descriptor(int side, int page, int line, int is_abort, long long core_cycle, double now_ns)
{
    if (is_abort)
        return;
    for (Instance& instance : tb->instances) {
        if (instance.abandoned || tb->pages[instance.page].number != page)
            continue;
        if (line < 0 || size_t(line) >= instance.timing[side].size())
            continue;
        LineTiming& timing = instance.timing[side][size_t(line)];
        if (timing.descriptor_cycle >= 0 || instance.next_line[side] > line)
            continue;
        timing.descriptor_cycle = core_cycle;
        timing.descriptor_ns = now_ns;
        return;
    }
}

// Resets of one domain: 0 core, 1 hyperram, 2 eth_tx, 3 eth_rx, 4 link_left, 5 link_right, 6 usb
void tb_reset(int domain, double now_ns)
{
    static const char* names[7] = {"core", "hyperram", "eth_tx", "eth_rx", "link_left", "link_right", "usb"};
    note("reset of %s at %.3f us", names[domain], now_ns / 1000.0);
    Instance* instance = printing_instance(*tb);
    bool started = instance && instance->form_ns <= now_ns;
    int triggered = 0;
    if (started) {
        int first = trigger_of(*tb, *instance, 0);
        if (first >= 0)
            triggered = int(tb->trigger_ns.size()) - first;
    }
    int lines = instance ? tb->pages[instance->page].bands * 8 : 0;

    if (domain == 0) {
        for (int side = 0; side < 2; side++)
            open_window(*tb, side, "core", false, false, now_ns);
        if (started) {
            instance->abandoned = true;
            note("  page %u abandoned after %d triggers", tb->pages[instance->page].number, triggered);
        }
        tb->restart_allowed = true;
    } else if (domain == 4 || domain == 5) {
        int side = domain - 4;
        open_window(*tb, side, names[domain], true, true, now_ns);
        Instance& target = started ? *instance : tb->pending;
        if (!started)
            tb->pending_allow = true;
        if (triggered < lines || !started) {
            target.allow_low = triggered;
            target.allow_high = std::min(triggered + 1, std::max(lines - 1, 1));
            target.allow_step = 1;
            target.spoil_required = true;
            target.spoil_reason = 7;
        }
    } else if (domain == 1) {
        tb->hyperram_resets++;
        Instance& target = started ? *instance : tb->pending;
        if (!started)
            tb->pending_allow = true;
        int band = triggered ? (triggered - 1) / 8 : -1;
        target.allow_low = 8 * (band + 1);
        target.allow_high = 8 * (band + 2);
        target.allow_step = 8;
        target.spoil_required = true;
        target.spoil_reason = 3;
        note("  the page may be spoiled from line %d or %d", target.allow_low, target.allow_high);
    }
}

// The printing of queue entry index is spoiled with this reason by the scenario
void tb_page_given_reason(int index, int reason)
{
    Instance* instance = printing_instance(*tb);
    if (!instance || instance->page != index) {
        fail("spoil reason %d given to queue entry %d, which is not printing", reason, index);
        return;
    }
    instance->given_reason = reason;
    note("  page %u must be spoiled with reason %d", tb->pages[index].number, reason);
}

// LAST_PAGE and SPOIL_LINE against the last page printed
void tb_check_last_page(int last_page, int spoil_line)
{
    const Instance* instance = nullptr;
    for (const Instance& candidate : tb->instances)
        if (!candidate.abandoned)
            instance = &candidate;
    if (!instance)
        return;
    const QueuedPage& page = tb->pages[instance->page];
    int spoil = page.spoil_line;
    if (instance->spoil_from >= 0 && (spoil < 0 || instance->spoil_from < spoil))
        spoil = instance->spoil_from;
    bool spoiled = (last_page >> 16) & 1;
    note("  LAST_PAGE 0x%08X, SPOIL_LINE %d", uint32_t(last_page), spoil_line);
    if ((last_page & 0xFFFF) != page.number || spoiled != (spoil >= 0))
        fail("LAST_PAGE 0x%08X, expected page %u spoiled %d", uint32_t(last_page), page.number, spoil >= 0);
    if (spoiled && spoil_line != spoil)
        fail("SPOIL_LINE %d, expected %d", spoil_line, spoil);
    int reason = (last_page >> 20) & 15;
    if (instance->given_reason && reason != instance->given_reason)
        fail("LAST_PAGE spoil reason %d, expected %d", reason, instance->given_reason);
}

// MAX_LATENCY in core cycles against the latency measured at the receivers
void tb_check_latency(int cycles)
{
    double device_ns = cycles * 20.0;
    note("  MAX_LATENCY %d core cycles (%.2f us), receivers measured at most %.2f us", cycles, device_ns / 1000.0,
         tb->stats.prototype_max_ns / 1000.0);
    if (cycles > 6779 && !page_late_expected())
        fail("MAX_LATENCY %d cycles, above the deadline of 6,779", cycles);
    if (tb->stats.lines_measured && std::fabs(device_ns - tb->stats.prototype_max_ns) > 2000.0)
        fail("MAX_LATENCY %.2f us differs from the %.2f us measured by more than 2 us", device_ns / 1000.0,
             tb->stats.prototype_max_ns / 1000.0);
}

// MAC receive counters against the faults put on the wire
void tb_check_mac(int on_wire, int delivered, int fcs, int length, int filtered, int dropped)
{
    int bad = tb->faults[2] + tb->faults[3] + tb->faults[4];
    note("  MAC counters: %d delivered, %d FCS errors, %d length errors, %d filtered, %d dropped; on the wire %d "
         "frames, %d of them bad",
         delivered, fcs, length, filtered, dropped, on_wire, bad);
    if (fcs + length != bad || delivered != on_wire - bad || filtered != 0 || dropped != 0)
        fail("MAC receive counters do not match the frames on the wire");
}

// A corrupt report leaving the spoil unit
void tb_report_sent(int page, int source, int band, int code, int object, int where)
{
    tb->sent_reports_seen = true;
    tb->sent_reports.push_back({page, source, band, code, object, uint32_t(where)});
}

// LAST_PAGE, SPOIL_LINE, CORRUPT_CODE and CORRUPT_WHERE right after one page's done
// frame, against the latest printing of that page in the queue
void tb_check_page_registers(int index, int last_page, int spoil_line, int corrupt_code, int corrupt_where)
{
    const Instance* instance = nullptr;
    for (const Instance& candidate : tb->instances)
        if (!candidate.abandoned && candidate.page == index)
            instance = &candidate;
    if (!instance) {
        fail("registers of queue entry %d read, but it was not printed", index);
        return;
    }
    const QueuedPage& page = tb->pages[instance->page];
    int spoil = page.spoil_line;
    if (instance->spoil_from >= 0 && (spoil < 0 || instance->spoil_from < spoil))
        spoil = instance->spoil_from;
    int reason = (last_page >> 20) & 15;
    int want_reason = page.cause == "corrupt" ? (page.reports.empty() || page.reports[0].code != 8 ? 1 : 2) : 0;
    if (instance->given_reason)
        want_reason = instance->given_reason;
    note("  page %u: LAST_PAGE 0x%08X, SPOIL_LINE %d, CORRUPT_CODE 0x%08X, CORRUPT_WHERE 0x%08X", page.number,
         uint32_t(last_page), spoil_line, uint32_t(corrupt_code), uint32_t(corrupt_where));
    if ((last_page & 0xFFFF) != page.number || ((last_page >> 16) & 1) != (spoil >= 0))
        fail("LAST_PAGE 0x%08X, expected page %u spoiled %d", uint32_t(last_page), page.number, spoil >= 0);
    if (spoil >= 0 && spoil_line != spoil)
        fail("SPOIL_LINE %d, expected %d", spoil_line, spoil);
    if (want_reason && reason != want_reason)
        fail("LAST_PAGE spoil reason %d, expected %d", reason, want_reason);
    if (page.reports.empty())
        return;
    bool found = false;
    for (const CorruptLine& report : page.reports)
        found = found || (uint32_t(corrupt_code) == (uint32_t(report.code) | uint32_t(report.object) << 16) &&
                          uint32_t(corrupt_where) == report.where());
    if (!found)
        fail("CORRUPT_CODE 0x%08X, CORRUPT_WHERE 0x%08X are not among the model's reports of page %u",
             uint32_t(corrupt_code), uint32_t(corrupt_where), page.number);
}

// Byte address of the case's object in download order
int tb_object_base(int index)
{
    if (index < 0 || size_t(index) >= tb->object_bases.size()) {
        fail("object %d asked for, the case has %zu", index, tb->object_bases.size());
        return 0;
    }
    return int(tb->object_bases[size_t(index)]);
}

// REFUSAL after a refused page: its number and outcome (1 bad page, 2 over budget)
void tb_check_refusal(int index, int refusal)
{
    const QueuedPage& page = tb->pages[size_t(index)];
    int outcome = page.admission == "over_budget" ? 2 : page.admission == "bad_page" ? 1 : -1;
    note("  page %u: REFUSAL 0x%08X", page.number, uint32_t(refusal));
    if ((refusal & 0xFFFF) != page.number || (outcome >= 0 && ((refusal >> 16) & 15) != outcome))
        fail("REFUSAL 0x%08X, expected page %u with outcome %d", uint32_t(refusal), page.number, outcome);
}

int tb_instance_abandoned() { return !tb->instances.empty() && tb->instances.back().abandoned; }

// Every page printed or abandoned
int tb_instances_done()
{
    return printing_instance(*tb) == nullptr;
}

int tb_lines_received(int side) { return tb->frames_seen[side]; }
int tb_page_done_events() { return int(tb->page_done_events.size()); }
int tb_refused_events() { return int(tb->refused_events.size()); }
int tb_host_resends() { return tb->host ? int(tb->host->resends()) : 0; }

void tb_fail(const char* text) { fail("%s", text); }

// No descriptor is seen in a gate-level netlist, so the silicon time is left out
void tb_silicon_unmeasured() { tb->stats.silicon_unmeasured = true; }
int tb_failures() { return failures; }

// Final checks and figures
int tb_finish(int stuck)
{
    for (int side = 0; side < 2; side++) {
        LinkReceiver& receiver = tb->receiver[side];
        if (receiver.clock_errors)
            fail("%s side: %u clock lane errors", side_name(side), receiver.clock_errors);
        if (tb->window[side].open && tb->window[side].aborts == 0)
            fail("%s side: no abort frame after the %s reset", side_name(side), tb->window[side].cause.c_str());
    }
    for (const Instance& instance : tb->instances) {
        const QueuedPage& page = tb->pages[instance.page];
        int lines = page.bands * 8;
        if (!instance.abandoned && (instance.next_line[0] < lines || instance.next_line[1] < lines))
            fail("page %u: lines missing, left %d and right %d of %d received", page.number, instance.next_line[0],
                 instance.next_line[1], lines);
        if (!instance.abandoned && instance.spoil_required && !instance.spoil_learned)
            fail("page %u: not spoiled by the device after the reset", page.number);
    }
    if (!stuck)
        check_events(*tb);
    if (!stuck && tb->array_lost_events != 1 && !tb->array_lost_counted && !(tb->socket_mode && !tb->startup_done))
        fail("%d array-lost status frames, expected the one of the power-up start-up", tb->array_lost_events);
    if (tb->socket_mode)
        socket_check_printed();
    for (const Instance& instance : tb->instances)
        if (!instance.abandoned)
            band_report(*tb, instance);
    if (tb->stats.lines_measured && tb->stats.silicon_unmeasured)
        note("lines: %d measured, trigger to line at most %.2f us (limit %.2f us), silicon time not measured",
             tb->stats.lines_measured, tb->stats.prototype_max_ns / 1000.0, kLinePeriodNs / 1000.0);
    else if (tb->stats.lines_measured)
        note("lines: %d measured, trigger to line at most %.2f us (limit %.2f us), silicon at most %.3f us, mean %.3f "
             "us (limit %.2f us), at most %lld core cycles from trigger to first row",
             tb->stats.lines_measured, tb->stats.prototype_max_ns / 1000.0, kLinePeriodNs / 1000.0,
             tb->stats.silicon_max_ns / 1000.0, tb->stats.silicon_sum_ns / tb->stats.lines_measured / 1000.0,
             kSiliconLimitNs / 1000.0, tb->stats.cycles_max);
    note("link: left %d frames (%d abort), right %d frames (%d abort), receiver locks %u and %u",
         tb->frames_seen[0], tb->aborts_seen[0], tb->frames_seen[1], tb->aborts_seen[1], tb->receiver[0].lock_count,
         tb->receiver[1].lock_count);
    if (tb->host)
        note("host: %d frames sent (%d dropped, %d bad FCS, %d receive errors, %d cut), %zu resends, %d "
             "acknowledges, %d replays, %d status frames, %d session restarts",
             tb->frames_polled, tb->faults[1], tb->faults[2], tb->faults[3], tb->faults[4], tb->host->resends(),
             tb->acknowledges, tb->replays, tb->status_frames, tb->restarts);
    else
        socket_summary();
    return failures;
}

}  // extern "C"

#include "harness_page.cpp"
#include "harness_network.cpp"
#include "harness_socket.cpp"
#include "harness_status.cpp"
