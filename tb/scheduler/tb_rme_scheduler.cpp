// Page scheduler, walker and band fetcher testbench
#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <numeric>
#include <string>
#include <vector>

#include "Vrme_scheduler.h"
#include "../coverage.h"
#include "cases.h"
#include "rme.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

using namespace rme;

namespace {

constexpr int lanes = 8;
constexpr int lane_capacity = 1018;
constexpr uint64_t retry_cycles = 3000;

// ---------------------------------------------------------------------------
// Random source
// ---------------------------------------------------------------------------

uint64_t random_state = 0x2545F4914F6CDD1Dull;

uint32_t random32()
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return uint32_t(random_state >> 11);
}

bool chance(int percent) { return int(random32() % 100) < percent; }
int uniform(int low, int high) { return low + int(random32() % uint32_t(high - low + 1)); }

std::string failure;
int failure_count = 0;
std::vector<std::pair<long long, long long>> late_sweep;  // raised and band end, cycles after the last data word
constexpr int late_sweep_last = 16;
int known_count = 0;
std::string known_pattern;  // the failure of a listed known miss
bool run_on = false;        // a known miss runs to the end so that every other error is seen

bool keep_going = false;
bool finish_log = false;
std::string trace_path;

void fail(const std::string& reason)
{
    if (keep_going)
        std::printf("  check failed: %s\n", reason.c_str());
    if (failure.empty())
        failure = reason;
    failure_count++;
    if (!known_pattern.empty() && reason.find(known_pattern) != std::string::npos)
        known_count++;
}

uint32_t word_at(const HyperRam& ram, uint32_t word_address) { return ram.read32(word_address * 4u); }

uint32_t load32(const uint8_t* p) { return uint32_t(p[0]) << 24 | uint32_t(p[1]) << 16 | uint32_t(p[2]) << 8 | p[3]; }

void store32(uint8_t* p, uint32_t value)
{
    for (int i = 0; i < 4; i++)
        p[i] = uint8_t(value >> (24 - 8 * i));
}

// ---------------------------------------------------------------------------
// Expected lane streams, from the specification
// ---------------------------------------------------------------------------

struct LaneWord {
    int kind = 0;
    uint32_t data = 0;
};

// What a lane must get for one band of one page
struct Segment {
    int page = 0;      // index in the scenario's page list
    int band = 0;
    int global = 0;    // band count since reset
    bool last = false;
    bool exact = true;           // compare word by word
    bool spoiled_end = false;    // band end must carry the spoiled bit
    bool only_end = false;       // nothing but the band end word
    std::vector<LaneWord> words;  // without the band end word
};

struct PageSpec {
    uint32_t address = 0;
    uint32_t size = 0;
    std::string name;

    // expectations
    bool admitted = true;
    int refuse_reason = 0;
    int refuse_detail = 0;
    uint16_t number = 0;
    int bands = 0;
    int spoil_band = -1;
    int spoil_reason = 0;
    bool fetch_spoil = false;  // found by the fetcher: later bands are band ends only
    int exact_bands = -1;      // bands checked word by word, -1 for every band before the spoil
    bool spoil_band_any = false;  // spoiled from a band that depends on timing
    bool report_band_any = false; // reported in a band that depends on timing
    std::vector<CorruptReport> reports;
    std::vector<BandFigures> measured;
    std::vector<BandFigures> budgeted;
    std::vector<uint32_t> format_lane;  // busiest lane figures by the specification's cost, where checked
    int status_band = -1;               // spoiled band whose status must carry status_figures
    BandFigures status_figures;         // reads, bytes and busiest lane counted up to the spoil
};

// Tile-row addresses of an object, walked from its base
uint32_t tile_row_address(const HyperRam& ram, uint32_t base, int row, int height)
{
    uint32_t address = base;
    for (int r = 0; r < row; r++) {
        (void)height;
        address += ram.read32(address) & 0xFFFFFFu;
    }
    return address;
}

// Descriptor word 0 as the spot format gives it, from the record's word 0 and the
// page header's word 6: object, mode, mask and enables copied, and the clear set in
// [25:22], the group's colors that a knockout placement does not enable
uint32_t format_descriptor_word0(uint32_t record_word0, uint32_t word6)
{
    uint32_t enables = record_word0 >> 18 & 0xF;
    uint32_t group = record_word0 >> 22 & 3;
    bool knockout = !(record_word0 >> 16 & 1);
    uint32_t table = group ? word6 >> (4 * group) & 0xF : 0;
    uint32_t clears = knockout ? table & ~enables & 0xF : 0;
    return (record_word0 & 0x3F07FFu) | clears << 22;
}

// Lane cost of one placement line as the specification gives it
uint32_t format_line_cost(uint32_t descriptor_word0, int width, uint32_t mask_bytes, bool masked,
                          const LineBlockBytes& blocks)
{
    uint32_t enables = descriptor_word0 >> 18 & 0xF;
    uint32_t clears = descriptor_word0 >> 22 & 0xF;
    uint32_t cost = 16;
    if (masked)
        cost += mask_bytes / 2 + uint32_t(width + 31) / 32 + 8;
    for (int color = 0; color < colors; color++) {
        if (((enables | clears) >> color & 1) == 0)
            continue;
        for (int column = 0; column < tile_columns(width); column++)
            cost += uint32_t(tile_column_width(width, column)) / 8 + 6;
    }
    uint32_t disabled = 0;
    for (int color = 0; color < colors; color++)
        if ((enables >> color & 1) == 0)
            disabled += blocks[color];
    return cost + (disabled + 3) / 4;
}

// Streams of every lane for bands [0, limit) of a page, and with lane_figures the
// busiest lane figure of each of those bands by the specification's cost
std::vector<std::array<std::vector<LaneWord>, lanes>> expected_bands(const HyperRam& ram, const Directory& directory,
                                                                      uint32_t page_address, int limit,
                                                                      std::vector<uint32_t>* lane_figures = nullptr,
                                                                      bool without_clears = false)
{
    std::vector<uint8_t> header_bytes = ram.read(page_address, page_header_bytes);
    PageHeader header = PageHeader::decode(header_bytes.data());
    uint32_t word6 = load32(&header_bytes[24]);
    int count = header.placements;
    std::vector<PlacementRecord> records;
    for (int i = 0; i < count; i++) {
        std::vector<uint8_t> bytes = ram.read(page_address + header.list_offset + 24u * i, 24);
        records.push_back(PlacementRecord::decode(bytes.data()));
    }
    std::vector<int> order(count);
    std::iota(order.begin(), order.end(), 0);
    std::stable_sort(order.begin(), order.end(),
                     [&](int a, int b) { return records[a].paint_order < records[b].paint_order; });

    std::vector<std::array<std::vector<LaneWord>, lanes>> out(limit);
    for (int band = 0; band < limit; band++) {
        std::array<uint32_t, lanes> lane_cost{};
        for (int index : order) {
            const PlacementRecord& r = records[index];
            if (band < r.first_band() || band > r.last_band())
                continue;
            int top = std::max(band * band_lines, r.y) - r.y;
            int bottom = std::min((band + 1) * band_lines, r.y + r.height) - r.y;

            // mask chunk of this band
            MaskChunk chunk;
            std::vector<uint8_t> chunk_bytes;
            if (r.mask_present) {
                uint32_t address = page_address + r.mask_offset;
                uint32_t length = r.mask_first_length;
                for (int b = r.first_band(); b < band; b++) {
                    uint32_t next = (ram.read32(address + 4) & 0xFFFF) * 4;
                    address += length;
                    length = next;
                }
                chunk_bytes = ram.read(address, length);
                chunk = parse_mask_chunk(chunk_bytes.data(), chunk_bytes.size(), bottom - top, r.width);
            }

            uint32_t base = directory[r.object].base_address();
            for (int line = top; line < bottom; line++) {
                int lane = (r.y + line) % band_lines;
                int row = line / tile_height;
                int in_row = line % tile_height;
                int row_lines = tile_row_lines(r.height, row);
                uint32_t row_address = tile_row_address(ram, base, row, r.height);
                std::vector<uint8_t> row_header = ram.read(row_address, 8u * row_lines + 8u);
                HeaderCheck check = parse_tile_row_header(row_header.data(), row_header.size(), row_lines);
                const LineBlockBytes& blocks = check.header.blocks[in_row];
                uint32_t offset = 8u * row_lines + 8u;
                for (int l = 0; l < in_row; l++)
                    offset += line_block_bytes(check.header.blocks[l]);

                uint32_t mask_bytes = r.mask_present ? chunk.line_bytes.at(line - top) : 0;
                std::vector<LaneWord>& words = out[band][lane];
                uint32_t record_word0 = ram.read32(page_address + header.list_offset + 24u * uint32_t(index));
                uint32_t d0 = format_descriptor_word0(record_word0, word6);
                words.push_back({0, d0});
                uint32_t cost_word0 = without_clears ? d0 & ~(0xFu << 22) : d0;
                lane_cost[lane] += format_line_cost(cost_word0, r.width, mask_bytes, r.mask_present, blocks);
                words.push_back({0, uint32_t(r.x) | uint32_t(r.width) << 16});
                words.push_back({0, uint32_t(blocks[0]) << 16 | blocks[1]});
                words.push_back({0, uint32_t(blocks[2]) << 16 | blocks[3]});
                words.push_back({0, mask_bytes | uint32_t(in_row) << 16 | uint32_t(row) << 20});
                if (r.mask_present) {
                    uint32_t at = 24;
                    for (int l = 0; l < line - top; l++)
                        at += chunk.line_bytes[l];
                    for (uint32_t w = 0; w < mask_bytes / 4; w++)
                        words.push_back({1, load32(&chunk_bytes[at + 4 * w])});
                }
                uint32_t code_words = line_block_bytes(blocks) / 4;
                for (uint32_t w = 0; w < code_words; w++)
                    words.push_back({2, ram.read32(row_address + offset + 4 * w)});
            }
        }
        if (lane_figures)
            lane_figures->push_back(*std::max_element(lane_cost.begin(), lane_cost.end()));
    }
    return out;
}

// ---------------------------------------------------------------------------
// Scenario: image, directory, pages and injected faults
// ---------------------------------------------------------------------------

struct LaneReport {
    int page = 0;
    int band = 0;
    uint16_t object = 0;
    int tile_row = 0;
    int line = 0;
    int code = 0;
    int color = 0;
    int column = 0;
};

struct Scenario {
    std::string name;
    HyperRam ram;
    Directory directory;
    std::vector<PageSpec> pages;
    std::vector<LaneReport> lane_reports;
    int memory_error_band = -1;      // rd_error while this band of page 0 is fetched
    int memory_error_port = 0;       // 0 fetcher, 1 walker
    int memory_error_words = 0;      // only a burst of at least this many words gets the error
    bool abort_timing = false;       // time the fetch abort of page 0's spoiled band
    int missing_object = -1;         // object left loading until the scheduler waits
    bool stall_lanes = true;
    int lane_rate = 70;              // percent of cycles a lane takes a word
    int ready_rate = 90;             // percent of cycles a lane with room is ready
    uint64_t lanes_hold_until = 0;   // lanes take nothing before this cycle
    uint64_t band_period = 0;        // lanes start band n at n periods, its band store half held until then
    int array_lost_band = -1;        // the HyperRAM array is lost while this band is fetched
    bool device_timing = false;      // memory at the finish figure's burst timing, lanes never hold back
    int late_spoil_band = -1;        // spoil page 0 after every lane has this band's last data word
    int late_spoil_offset = 0;       // cycles after that word
    bool late_spoil_lost = false;    // by the array-lost input, else by a lane report
    LaneReport late_spoil_report;    // the lane report raised
};

uint32_t load_u32(const std::vector<uint8_t>& bytes, size_t at) { return load32(&bytes[at]); }
void store_u32(std::vector<uint8_t>& bytes, size_t at, uint32_t value) { store32(&bytes[at], value); }

// Put a case's objects and pages in an image
void load_case(Scenario& scenario, const casegen::Case& c)
{
    for (const casegen::CaseObject& object : c.objects) {
        scenario.ram.write(object.base, object.encoded.bytes);
        DirectoryEntry& entry = scenario.directory[object.number];
        entry.base_words = object.base / 4;
        entry.size_words = uint32_t((object.encoded.bytes.size() + 3) / 4);
        entry.state = EntryState::resident;
        entry.pins = 0;
    }
    for (const casegen::CasePage& page : c.pages) {
        scenario.ram.write(page.address, page.build.bytes);
        PageSpec spec;
        spec.address = page.address;
        spec.size = uint32_t(page.build.bytes.size());
        spec.name = page.note;
        scenario.pages.push_back(spec);
    }
}

// Expected outcome of every page from the model
void expect_pages(Scenario& scenario)
{
    for (PageSpec& page : scenario.pages) {
        std::vector<LineOutput> lines;
        PageResult result = render_page(scenario.ram, scenario.directory, page.address, RenderOptions{}, lines);
        page.number = result.page_number;
        page.bands = result.bands;
        page.measured = result.measured;
        page.budgeted = result.budgeted;
        page.reports = result.reports;
        page.admitted = result.admission == Admission::admitted || result.admission == Admission::not_resident;
        if (result.admission == Admission::bad_page || result.admission == Admission::over_budget) {
            page.refuse_reason = int(result.refusal);
            page.refuse_detail = int(result.refusal_argument());
        }
        if (result.spoiled) {
            page.spoil_band = result.spoil_line / band_lines;
            page.fetch_spoil = true;
            if (result.cause == SpoilCause::budget_difference) {
                page.spoil_reason = 4;
            } else {
                const CorruptReport& first = result.reports.front();
                page.spoil_reason = first.code == CorruptCode::mask ? 2 : 1;
            }
        }
    }
}

Scenario from_case(const std::string& kind, int lines, uint64_t seed = 1)
{
    Scenario scenario;
    scenario.name = kind;
    casegen::Spec spec;
    spec.kind = kind;
    spec.seed = seed;
    spec.lines = lines;
    casegen::Case c = casegen::make_case(spec);
    load_case(scenario, c);
    expect_pages(scenario);
    return scenario;
}

// A refusal's record as the scenario works it out, which the model must give too
void require_detail(const PageSpec& page, int detail)
{
    if (page.refuse_detail != detail)
        throw std::logic_error(page.name + ": the model names record or band " + std::to_string(page.refuse_detail) +
                               ", the scenario " + std::to_string(detail));
}

// Reports of tile-line and run faults come from the lanes; the stubs raise them
void lane_faults_from_model(Scenario& scenario, bool lane_side)
{
    for (size_t p = 0; p < scenario.pages.size(); p++) {
        PageSpec& page = scenario.pages[p];
        if (page.reports.empty())
            continue;
        const CorruptReport& report = page.reports.front();
        LaneReport lane;
        lane.page = int(p);
        lane.band = report.band;
        lane.object = report.object;
        lane.tile_row = report.tile_row;
        lane.line = report.line;
        lane.code = int(report.code);
        lane.color = report.color;
        lane.column = report.column;
        if (lane_side) {
            scenario.lane_reports.push_back(lane);
            page.fetch_spoil = false;
        }
    }
}

// Rewrite a page in the image, with its header, table or record CRC fixed up on request
void rewrite_page(Scenario& scenario, int index, const std::function<void(std::vector<uint8_t>&)>& change)
{
    PageSpec& page = scenario.pages[index];
    std::vector<uint8_t> bytes = scenario.ram.read(page.address, page.size);
    change(bytes);
    scenario.ram.write(page.address, bytes);
}

void fix_table_crc(std::vector<uint8_t>& bytes)
{
    uint32_t bands = load_u32(bytes, 4) >> 16;
    uint32_t table = load_u32(bytes, 12);
    store_u32(bytes, table + 16 * bands, crc32(&bytes[table], 16 * bands));
}

void fix_record_crc(std::vector<uint8_t>& bytes, int record)
{
    uint32_t list = load_u32(bytes, 16) + 24u * record;
    store_u32(bytes, list + 20, crc32(&bytes[list], 20));
}

// ---------------------------------------------------------------------------
// Device models
// ---------------------------------------------------------------------------

struct Burst {
    int port = 0;
    uint32_t address = 0;
    int words = 0;
    uint64_t ready_at = 0;
    int sent = 0;
    bool error = false;
};

struct DirectoryRequest {
    int op = 0;
    int object = 0;
    uint64_t due = 0;
    bool ok = false;
    std::array<uint32_t, 3> entry{};
};

struct Lane {
    std::deque<LaneWord> fifo;
    std::deque<Segment> expected;
    size_t position = 0;          // words of the front segment checked
    int parse_state = 0;          // structural: 0 want d0 or end, 1..4 descriptor, 5 body
    uint32_t parse_mask = 0;
    uint32_t parse_code = 0;
    uint32_t descriptor[5]{};
    int stalled_until = 0;
    uint64_t stall_end = 0;

    // consumer side
    int pop_words = 0;            // words of the current placement popped
    uint32_t pop_d0 = 0;
    uint64_t bands_popped = 0;
    std::deque<uint64_t> completions;   // time of each band's merge end
    std::array<uint64_t, 4> color_last{};
    std::array<std::deque<uint64_t>, 4> color_due;
    uint64_t completed = 0;
    std::array<bool, 4> color_done{};
    uint64_t report_due = 0;
    bool report_pending = false;
    LaneReport report;
};

uint64_t pack_bits(const uint32_t* words, int bit, int width)
{
    uint64_t value = 0;
    for (int i = 0; i < width; i++)
        if (words[(bit + i) / 32] >> ((bit + i) % 32) & 1)
            value |= uint64_t(1) << i;
    return value;
}

template <typename Wide>
void set_bits(Wide& wide, int bit, int width, uint64_t value)
{
    for (int i = 0; i < width; i++) {
        uint32_t mask = 1u << ((bit + i) % 32);
        if (value >> i & 1)
            wide[(bit + i) / 32] |= mask;
        else
            wide[(bit + i) / 32] &= ~mask;
    }
}

// ---------------------------------------------------------------------------
// Run one scenario
// ---------------------------------------------------------------------------

struct AdmittedPage {
    int page = 0;      // scenario index
    int start = 0;     // global band of band 0
    int bands = 0;
    bool done_sent = false;
    uint64_t done_due = 0;
    int spoil_band = -1;
    int spoil_reason = 0;
};

class Bench {
public:
    Bench(Scenario& scenario) : s_(scenario)
    {
        dut_ = std::make_unique<Vrme_scheduler>();
#if VM_TRACE
        if (!trace_path.empty()) {
            Verilated::traceEverOn(true);
            trace_ = std::make_unique<VerilatedVcdC>();
            dut_->trace(trace_.get(), 99);
            trace_->open(trace_path.c_str());
        }
#endif
        directory_ = scenario.directory;
        if (scenario.missing_object >= 0)
            directory_[scenario.missing_object].state = EntryState::loading;
        build_expectations();
    }

    ~Bench() { write_coverage(); }

    bool run(uint64_t limit)
    {
        reset();
        size_t queued = 0;
        bool done = false;
        while (cycle_ < limit && (failure.empty() || keep_going || run_on)) {
            // queue the next page while there is room
            bool queue_now = queued < s_.pages.size() && !dut_->status_queue_full && chance(20);
            dut_->queue_valid = queue_now;
            if (queue_now) {
                dut_->queue_address = s_.pages[queued].address;
                dut_->queue_size = s_.pages[queued].size;
                busy_pages_.push_back({int(queued), cycle_ + 1});
                queued++;
            }
            step();
            if (finished(queued)) {
                done = true;
                break;
            }
        }
        if ((failure.empty() || run_on) && !done && cycle_ >= limit) {
            fail("time-out after " + std::to_string(cycle_) + " cycles");
            dump();
        }
        if (failure.empty() || run_on)
            final_checks();
        check_late_spoil();
        // read data held back for long means a lane was fed beyond its free space
        if (max_stall_ > 64)
            fail("port 0 read data held for " + std::to_string(max_stall_) + " cycles");
        return failure.empty();
    }

    uint64_t cycles() const { return cycle_; }
    uint64_t max_stall() const { return max_stall_; }

    void dump()
    {
        std::printf("  state: admission %u, fetch %u band %u, admitted %u, queue %u, bursts %zu, merge band %u\n",
                    unsigned(dut_->status_admission_state), unsigned(dut_->status_fetch_state),
                    unsigned(dut_->status_fetch_band), unsigned(dut_->status_pages_admitted),
                    unsigned(dut_->status_queue_count), bursts_.size(), unsigned(dut_->status_merge_band));
        for (int l = 0; l < lanes; l++)
            std::printf("  lane %d: %zu segments left, fifo %zu, completed %llu, position %zu\n", l,
                        lane_[l].expected.size(), lane_[l].fifo.size(), (unsigned long long)lane_[l].completed,
                        lane_[l].position);
    }

private:
    Scenario& s_;
    std::unique_ptr<Vrme_scheduler> dut_;
#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
#endif
    Directory directory_;
    uint64_t cycle_ = 0;

    // memory
    std::deque<Burst> bursts_;
    bool error_injected_ = false;

    // directory
    std::deque<DirectoryRequest> s_queue_, f_queue_;

    // lanes
    std::array<Lane, lanes> lane_;
    int global_bands_ = 0;

    // sequencer
    std::vector<AdmittedPage> admitted_;
    std::vector<int> refused_;
    size_t expected_admissions_ = 0;
    size_t next_expected_page_ = 0;
    std::vector<int> admission_order_;
    bool end_pulse_ = false;
    uint64_t stall_run_ = 0;
    uint64_t max_stall_ = 0;
    std::vector<std::pair<int, uint64_t>> busy_pages_;   // queued and not yet refused or done, from cycle
    bool missing_resolved_ = false;
    uint64_t band_status_count_ = 0;
    int status_bands_seen_ = 0;
    uint64_t finish_count_ = 0;
    std::vector<uint64_t> completed_at_;
    int64_t finish_margin_ = INT64_MAX;
    int finish_margin_band_ = -1;
    int reports_seen_ = 0;

    void build_expectations()
    {
        for (size_t p = 0; p < s_.pages.size(); p++)
            if (s_.pages[p].admitted)
                admission_order_.push_back(int(p));
    }

    // segments of a page, added when its descriptor is taken
    void add_segments(int page_index, int start)
    {
        PageSpec& page = s_.pages[page_index];
        int limit = page.spoil_band >= 0 ? page.spoil_band : page.bands;
        if (page.exact_bands >= 0)
            limit = std::min(limit, page.exact_bands);
        auto exact = expected_bands(s_.ram, directory_, page.address, limit);
        if (page_index == 0 && s_.late_spoil_band >= 0) {
            auto words = expected_bands(s_.ram, directory_, page.address, s_.late_spoil_band + 1);
            for (int lane = 0; lane < lanes; lane++)
                late_words_[lane] = words[s_.late_spoil_band][lane].size();
        }
        for (int band = 0; band < page.bands; band++) {
            for (int lane = 0; lane < lanes; lane++) {
                Segment segment;
                segment.page = page_index;
                segment.band = band;
                segment.global = start + band;
                segment.last = band == page.bands - 1;
                if (band < limit) {
                    segment.exact = true;
                    segment.words = exact[band][lane];
                } else {
                    segment.exact = false;
                    segment.spoiled_end = page.fetch_spoil && band >= page.spoil_band;
                    segment.only_end = page.fetch_spoil && band > page.spoil_band;
                }
                lane_[lane].expected.push_back(segment);
            }
        }
    }

    void reset()
    {
        dut_->clk = 0;
        dut_->rst = 1;
        dut_->eval();
        for (int i = 0; i < 4; i++) {
            dut_->clk = 1;
            dut_->eval();
            dut_->clk = 0;
            dut_->eval();
        }
        dut_->rst = 0;
        dut_->eval();
    }

    bool finished(size_t queued)
    {
        if (queued < s_.pages.size())
            return false;
        if (admitted_.size() + refused_.size() < s_.pages.size())
            return false;
        for (const AdmittedPage& page : admitted_)
            if (!page.done_sent)
                return false;
        for (const Lane& lane : lane_)
            if (!lane.expected.empty() || !lane.fifo.empty())
                return false;
        return dut_->status_pages_admitted == 0 && dut_->status_admission_state == 0 && s_queue_.empty();
    }

    // ------------------------------------------------------------------
    void step()
    {
        drive_inputs();
        dut_->clk = 0;
        dut_->eval();

        // fixed priorities that depend on valid
        bool accept0 = dut_->hr0_req_valid && bursts_.size() < 16 && chance(80);
        bool accept1 = !accept0 && dut_->hr1_req_valid && bursts_.size() < 16 && chance(80);
        dut_->hr0_req_ready = accept0;
        dut_->hr1_req_ready = accept1;
        bool accept_s = dut_->s_req_valid && chance(75);
        bool accept_f = !accept_s && dut_->f_req_valid && chance(75);
        dut_->s_req_ready = accept_s;
        dut_->f_req_ready = accept_f;
        dut_->eval();

        sample_transfers(accept0, accept1, accept_s, accept_f);
        arm_late_spoil();
        check_busy();

        // The arbiter drains downloads only under the hold, so every read of a page
        // must start under it
        if ((accept0 || accept1) && !dut_->hr_other_hold)
            fail(std::string("port ") + (accept0 ? "0" : "1") + " read started with ports 1 and 2 not held");
        if (dut_->hr0_rd_valid && !dut_->hr0_rd_ready) {
            if (++stall_run_ > max_stall_)
                max_stall_ = stall_run_;
        } else {
            stall_run_ = 0;
        }

        dut_->clk = 1;
        dut_->eval();
#if VM_TRACE
        if (trace_)
            trace_->dump(2 * cycle_ + 1);
#endif
        cycle_++;
        dut_->clk = 0;
        dut_->eval();
#if VM_TRACE
        if (trace_)
            trace_->dump(2 * cycle_);
#endif
    }

    // inputs that depend only on the models' own state
    Burst* head() { return bursts_.empty() ? nullptr : &bursts_.front(); }

    bool rd_presented_ = false;
    int rd_port_ = 0;

    void drive_inputs()
    {
        // read data in request order, random gaps
        dut_->hr0_rd_valid = 0;
        dut_->hr1_rd_valid = 0;
        Burst* b = head();
        if (b && cycle_ >= b->ready_at && (rd_presented_ || s_.device_timing || chance(85))) {
            rd_presented_ = true;
            rd_port_ = b->port;
            uint32_t data = word_at(s_.ram, b->address + uint32_t(b->sent));
            bool last = b->sent == b->words - 1;
            bool error = b->error;
            if (b->port == 0) {
                dut_->hr0_rd_valid = 1;
                dut_->hr0_rd_data = data;
                dut_->hr0_rd_last = last;
                dut_->hr0_rd_error = error;
            } else {
                dut_->hr1_rd_valid = 1;
                dut_->hr1_rd_data = data;
                dut_->hr1_rd_last = last;
                dut_->hr1_rd_error = error;
            }
        }

        // directory responses after three cycles
        dut_->s_rsp_valid = 0;
        dut_->f_rsp_valid = 0;
        if (!s_queue_.empty() && cycle_ >= s_queue_.front().due) {
            DirectoryRequest& r = s_queue_.front();
            dut_->s_rsp_valid = 1;
            dut_->s_rsp_ok = r.ok;
            for (int i = 0; i < 3; i++)
                dut_->s_rsp_entry[i] = r.entry[i];
        }
        if (!f_queue_.empty() && cycle_ >= f_queue_.front().due) {
            DirectoryRequest& r = f_queue_.front();
            dut_->f_rsp_valid = 1;
            dut_->f_rsp_ok = r.ok;
            for (int i = 0; i < 3; i++)
                dut_->f_rsp_entry[i] = r.entry[i];
        }

        // lanes: free space, random back-pressure, merge ends, reports
        uint32_t ready = 0, corrupt = 0, end_taken = 0;
        for (int l = 0; l < lanes; l++) {
            Lane& lane = lane_[l];
            int used = int(lane.fifo.size());
            set_bits(dut_->lane_in_space, 11 * l, 11, uint64_t(lane_capacity - used));
            if (used < lane_capacity && (s_.device_timing || chance(s_.ready_rate)))
                ready |= 1u << l;
            for (int c = 0; c < 4; c++)
                if (!lane.color_due[c].empty() && cycle_ >= lane.color_due[c].front() && !lane.color_done[c]) {
                    end_taken |= 1u << (4 * l + c);
                    lane.color_due[c].pop_front();
                    lane.color_done[c] = true;
                }
            if (lane.color_done[0] && lane.color_done[1] && lane.color_done[2] && lane.color_done[3]) {
                lane.color_done = {};
                lane.completed++;
            }
            if (lane.report_pending && cycle_ >= lane.report_due) {
                lane.report_pending = false;
                corrupt |= 1u << l;
                const LaneReport& r = lane.report;
                dut_->corrupt_code = (dut_->corrupt_code & ~(0xFu << (4 * l))) | uint32_t(r.code) << (4 * l);
                set_bits(dut_->corrupt_object, 11 * l, 11, r.object);
                set_bits(dut_->corrupt_tile_row, 12 * l, 12, uint64_t(r.tile_row));
                dut_->corrupt_line = (dut_->corrupt_line & ~(0xFu << (4 * l))) | uint32_t(r.line) << (4 * l);
                dut_->corrupt_color = uint16_t((dut_->corrupt_color & ~(0x3u << (2 * l))) | uint32_t(r.color) << (2 * l));
                dut_->corrupt_column = (dut_->corrupt_column & ~(uint64_t(0x1F) << (5 * l))) |
                                       uint64_t(r.column) << (5 * l);
            }
        }
        // band store halves held until the band that merges into them is due
        uint8_t handed = 0;
        if (s_.band_period) {
            uint64_t next = min_completed();
            for (int half = 0; half < 2; half++)
                if (cycle_ < half_release(next % 2 == uint64_t(half) ? next : next + 1))
                    handed |= uint8_t(0x55 << half);
        }
        dut_->merge_handed = handed;

        // cycle at which every lane has ended each band
        while (completed_at_.size() < min_completed())
            completed_at_.push_back(cycle_);

        // the timed spoil, by lane 0 or by the array
        bool late_now = late_armed_ && !late_raised_ && cycle_ >= late_armed_ + uint64_t(s_.late_spoil_offset);
        if (late_now && !s_.late_spoil_lost) {
            const LaneReport& r = s_.late_spoil_report;
            corrupt |= 1u;
            dut_->corrupt_code = (dut_->corrupt_code & ~0xFu) | uint32_t(r.code);
            set_bits(dut_->corrupt_object, 0, 11, r.object);
            set_bits(dut_->corrupt_tile_row, 0, 12, uint64_t(r.tile_row));
            dut_->corrupt_line = (dut_->corrupt_line & ~0xFu) | uint32_t(r.line);
            dut_->corrupt_color = uint16_t((dut_->corrupt_color & ~0x3u) | uint32_t(r.color));
            dut_->corrupt_column = (dut_->corrupt_column & ~uint64_t(0x1F)) | uint64_t(r.column);
        }
        if (late_now) {
            late_raised_ = cycle_;
            std::printf("  cycle %llu %s raised %llu cycles after band %d's last data word\n", (unsigned long long)cycle_,
                        s_.late_spoil_lost ? "array lost" : "lane 0 report", (unsigned long long)(cycle_ - late_armed_),
                        s_.late_spoil_band);
        }

        dut_->lane_in_ready = uint8_t(ready);
        dut_->lane_end_taken = end_taken;
        dut_->corrupt_valid = uint8_t(corrupt);

        // sequencer
        dut_->page_ready = chance(50);
        dut_->page_done_valid = 0;
        for (AdmittedPage& page : admitted_) {
            if (page.done_sent)
                continue;
            // pages end in order
            if (page.done_due && cycle_ >= page.done_due) {
                page.done_sent = true;
                unbusy(page.page);
                dut_->page_done_valid = 1;
                dut_->page_done_number = s_.pages[page.page].number;
                dut_->page_done_spoiled = page.spoil_band >= 0;
                dut_->page_done_reason = uint8_t(page.spoil_reason);
                dut_->page_done_line = uint16_t(page.spoil_band >= 0 ? page.spoil_band * 8 : 0);
            }
            break;
        }

        // the missing object arrives once the scheduler has given back its pins
        dut_->object_end_seen = 0;
        if (s_.missing_object >= 0 && !missing_resolved_ && dut_->status_waiting && dut_->status_retries >= 2 &&
            s_queue_.empty()) {
            for (int o = 0; o < directory_entries; o++)
                if (directory_[o].pins != s_.directory[o].pins)
                    fail("pins held while the page waits for object " + std::to_string(s_.missing_object));
            directory_[s_.missing_object].state = EntryState::resident;
            dut_->object_end_seen = 1;
            missing_resolved_ = true;
            std::printf("  object %d made resident after %u retries at cycle %llu\n", s_.missing_object,
                        unsigned(dut_->status_retries), (unsigned long long)cycle_);
        }
        if (s_.abort_timing && abort_band_start_ == 0 && dut_->status_fetch_state != 0 &&
            dut_->status_fetch_band == uint32_t(s_.pages[0].spoil_band))
            abort_band_start_ = cycle_;

        // the array is lost: the directory clears every entry
        dut_->hyperram_array_lost = 0;
        bool lost_late = s_.late_spoil_lost && late_raised_ == cycle_ && late_raised_ != 0;
        if (lost_late || (s_.array_lost_band >= 0 && !array_lost_ && dut_->status_fetch_state == 3 &&
                          dut_->status_fetch_band == uint32_t(s_.array_lost_band))) {
            array_lost_ = true;
            dut_->hyperram_array_lost = 1;
            for (DirectoryEntry& entry : directory_.entries) {
                entry.state = EntryState::free;
                entry.pins = 0;
            }
            std::printf("  array lost at cycle %llu\n", (unsigned long long)cycle_);
        }
    }
    bool array_lost_ = false;

    // spoil of page 0 timed from its band's last data word
    std::array<size_t, lanes> late_words_{};
    uint64_t late_armed_ = 0;
    uint64_t late_end_ = 0;
    uint64_t late_raised_ = 0;

    void arm_late_spoil()
    {
        if (s_.late_spoil_band < 0 || late_armed_ || admitted_.empty() || admitted_[0].page != 0)
            return;
        for (const Lane& lane : lane_) {
            if (lane.expected.empty())
                return;
            const Segment& seg = lane.expected.front();
            if (seg.page != 0 || seg.band != s_.late_spoil_band || lane.position != late_words_[&lane - &lane_[0]])
                return;
        }
        late_armed_ = cycle_;
    }

    void check_late_spoil()
    {
        if (s_.late_spoil_band < 0)
            return;
        if (!late_raised_) {
            fail("late spoil never raised: band " + std::to_string(s_.late_spoil_band) + " data " +
                 (late_armed_ ? "complete" : "never complete") + " in every lane");
            return;
        }
        long long end = late_end_ ? (long long)(late_end_ - late_armed_) : -1;
        if (end >= 0)
            std::printf("  band %d's first end word %lld cycles after its last data word\n", s_.late_spoil_band, end);
        else
            std::printf("  band %d's end words never sent\n", s_.late_spoil_band);
        late_sweep.push_back({(long long)(late_raised_ - late_armed_), end});
    }

    // abort of page 0's spoiled band
    uint64_t abort_fault_ = 0;
    uint64_t abort_band_start_ = 0;
    std::array<uint64_t, lanes> abort_end_{};
    uint64_t abort_descriptors_ = 0;
    uint64_t abort_data_ = 0;

    void time_abort(int l, const LaneWord& word)
    {
        const Lane& lane = lane_[l];
        if (lane.expected.empty() || abort_fault_ == 0)
            return;
        const Segment& seg = lane.expected.front();
        if (seg.page != 0 || seg.band != s_.pages[0].spoil_band)
            return;
        if (word.kind == 3)
            abort_end_[l] = cycle_;
        else if (word.kind == 0)
            abort_descriptors_++;
        else
            abort_data_++;
    }

    // The specification bounds no abort as such. Every band, a spoiled one included,
    // must still reach its lanes' band ends within the finish limit of its start, or
    // its blank lines miss their deadline. The band is timed here from the cycle the
    // fetcher moved to it, which is no later than the start the finish figure counts.
    void check_abort()
    {
        int band = s_.pages[0].spoil_band;
        uint64_t last = *std::max_element(abort_end_.begin(), abort_end_.end());
        uint64_t first = *std::min_element(abort_end_.begin(), abort_end_.end());
        std::printf("  abort: error word taken at cycle %llu, band %d fetched from cycle %llu, %llu descriptor and "
                    "%llu data words after the error, band ends from cycle %llu to %llu\n",
                    (unsigned long long)abort_fault_, band, (unsigned long long)abort_band_start_,
                    (unsigned long long)abort_descriptors_, (unsigned long long)abort_data_,
                    (unsigned long long)first, (unsigned long long)last);
        if (abort_fault_ == 0 || abort_band_start_ == 0 || first == 0) {
            fail("abort not timed: no error word, band start or band end seen");
            return;
        }
        std::printf("  abort: %llu cycles from the error word to the last band end, band %d ended %llu cycles "
                    "after its fetch started (limit %u)\n",
                    (unsigned long long)(last - abort_fault_), band, (unsigned long long)(last - abort_band_start_),
                    unsigned(budget_finish_cycles));
        if (abort_descriptors_ == 0)
            fail("no descriptor word was pending at the abort");
        if (last - abort_band_start_ > budget_finish_cycles)
            fail("spoiled band " + std::to_string(band) + " ended " + std::to_string(last - abort_band_start_) +
                 " cycles after its start, over the finish limit");
    }

    static std::array<uint32_t, 3> pack_entry(const DirectoryEntry& entry)
    {
        std::array<uint8_t, 9> bytes = entry.pack();
        std::array<uint32_t, 3> words{};
        for (int i = 0; i < 9; i++)
            words[i / 4] |= uint32_t(bytes[i]) << (8 * (i % 4));
        return words;
    }

    void sample_transfers(bool accept0, bool accept1, bool accept_s, bool accept_f)
    {
        // requests
        for (int port = 0; port < 2; port++) {
            bool accepted = port == 0 ? accept0 : accept1;
            if (!accepted)
                continue;
            Burst b;
            b.port = port;
            b.address = port == 0 ? dut_->hr0_req_addr : dut_->hr1_req_addr;
            b.words = port == 0 ? dut_->hr0_req_words : dut_->hr1_req_words;
            if ((port == 0 ? dut_->hr0_req_write : dut_->hr1_req_write))
                fail("write request on a read-only port");
            if (b.words < 1 || b.words > 128)
                fail("request of " + std::to_string(b.words) + " words");
            uint64_t previous = bursts_.empty() ? 0 : bursts_.back().ready_at;
            if (s_.device_timing) {
                // the read cost's overhead a burst in core cycles, then a word a cycle
                uint64_t end = bursts_.empty() ? 0 : bursts_.back().ready_at + bursts_.back().words;
                b.ready_at = std::max(end, cycle_ + 1) + (clocks_per_burst_doubled + 1) / 2;
            } else {
                b.ready_at = std::max(previous, cycle_ + uint64_t(uniform(8, 40)));
            }
            uint32_t phase = s_.memory_error_port == 0 ? 3 : 2;
            if (port == s_.memory_error_port && s_.memory_error_band >= 0 && !error_injected_ &&
                b.words >= s_.memory_error_words && dut_->status_fetch_band == uint32_t(s_.memory_error_band) && dut_->status_fetch_state == phase) {
                b.error = true;
                error_injected_ = true;
                std::printf("  read error injected in band %d at cycle %llu\n", s_.memory_error_band,
                            (unsigned long long)cycle_);
            }
            bursts_.push_back(b);
        }

        // read data
        Burst* b = head();
        if (b && rd_presented_) {
            bool taken = rd_port_ == 0 ? (dut_->hr0_rd_valid && dut_->hr0_rd_ready)
                                       : (dut_->hr1_rd_valid && dut_->hr1_rd_ready);
            if (taken) {
                if (b->error && rd_port_ == 0 && abort_fault_ == 0)
                    abort_fault_ = cycle_;
                rd_presented_ = false;
                if (++b->sent == b->words)
                    bursts_.pop_front();
            }
        }

        // directory requests
        auto handle = [&](bool s_port) {
            DirectoryRequest r;
            r.op = s_port ? dut_->s_req_op : dut_->f_req_op;
            r.object = s_port ? dut_->s_req_object : dut_->f_req_object;
            r.due = cycle_ + 3;
            DirectoryEntry& entry = directory_[r.object];
            r.entry = pack_entry(entry);
            if (r.op == 0) {
                r.ok = true;
            } else if (r.op == 1) {
                r.ok = entry.state == EntryState::resident && entry.pins < pin_count_max;
                if (r.ok)
                    entry.pins++;
            } else if (r.op == 2) {
                r.ok = entry.pins > 0;
                if (r.ok)
                    entry.pins--;
                else
                    fail("unpin of object " + std::to_string(r.object) + " with no pin");
            } else {
                fail("directory op " + std::to_string(r.op) + " on port " + (s_port ? "S" : "F"));
            }
            if (!s_port && r.op != 0)
                fail("port F op other than lookup");
            if (s_port && r.op == 0)
                fail("lookup on port S");
            (s_port ? s_queue_ : f_queue_).push_back(r);
        };
        if (accept_s)
            handle(true);
        if (accept_f)
            handle(false);
        if (dut_->s_rsp_valid)
            s_queue_.pop_front();
        if (dut_->f_rsp_valid)
            f_queue_.pop_front();

        // lanes
        for (int l = 0; l < lanes; l++) {
            Lane& lane = lane_[l];
            if ((dut_->lane_in_valid >> l & 1) && (dut_->lane_in_ready >> l & 1)) {
                LaneWord word;
                word.kind = int(dut_->lane_in_kind >> (2 * l) & 3);
                word.data = dut_->lane_in_data[l];
                if (int(lane.fifo.size()) >= lane_capacity)
                    fail("lane " + std::to_string(l) + " written beyond its free space");
                lane.fifo.push_back(word);
                if (s_.abort_timing)
                    time_abort(l, word);
                check_lane_word(l, word);
            }
            consume(l);
        }

        // page descriptors
        if (dut_->page_valid && dut_->page_ready) {
            if (next_expected_page_ >= admission_order_.size()) {
                fail("page descriptor for an unexpected page " + std::to_string(dut_->page_number));
            } else {
                int index = admission_order_[next_expected_page_++];
                PageSpec& page = s_.pages[index];
                if (dut_->page_number != page.number || dut_->page_bands != uint32_t(page.bands))
                    fail("page descriptor " + std::to_string(dut_->page_number) + "/" +
                         std::to_string(dut_->page_bands) + " but page " + std::to_string(page.number) + "/" +
                         std::to_string(page.bands) + " expected");
                AdmittedPage a;
                a.page = index;
                a.start = global_bands_;
                a.bands = page.bands;
                global_bands_ += page.bands;
                admitted_.push_back(a);
                add_segments(index, a.start);
                check_pins();
                std::printf("  page %u admitted at cycle %llu (%d bands, %s)\n", unsigned(page.number),
                            (unsigned long long)cycle_, page.bands, page.name.c_str());
            }
        }

        // refusals
        if (dut_->refuse_valid) {
            int index = -1;
            for (size_t p = 0; p < s_.pages.size(); p++)
                if (!s_.pages[p].admitted && s_.pages[p].number == dut_->refuse_number &&
                    std::find(refused_.begin(), refused_.end(), int(p)) == refused_.end()) {
                    index = int(p);
                    break;
                }
            std::printf("  page %u refused, reason %u, detail %u\n", unsigned(dut_->refuse_number),
                        unsigned(dut_->refuse_reason), unsigned(dut_->refuse_detail));
            if (index < 0) {
                fail("page " + std::to_string(dut_->refuse_number) + " refused but expected to be admitted");
            } else {
                PageSpec& page = s_.pages[index];
                int outcome = ((page.refuse_reason >= 3 && page.refuse_reason <= 7) || page.refuse_reason == 14) ? 2 : 1;
                if (int(dut_->refuse_outcome) != outcome)
                    fail("refusal outcome " + std::to_string(dut_->refuse_outcome));
                if (int(dut_->refuse_reason) != page.refuse_reason || int(dut_->refuse_detail) != page.refuse_detail)
                    fail("page " + std::to_string(page.number) + " refused with reason " +
                         std::to_string(dut_->refuse_reason) + " detail " + std::to_string(dut_->refuse_detail) +
                         ", expected " + std::to_string(page.refuse_reason) + " detail " +
                         std::to_string(page.refuse_detail));
                refused_.push_back(index);
                unbusy(index);
            }
        }

        // spoils, against the page the lanes are merging
        if (dut_->spoil_valid) {
            AdmittedPage* merging = merge_page();
            if (!merging) {
                fail("spoil with no page being merged");
            } else {
                int band = int(dut_->spoil_band);
                uint64_t slowest = min_completed();
                std::printf("  cycle %llu spoil of page %u from band %d, reason %u, lanes at band %llu\n", (unsigned long long)cycle_, unsigned(s_.pages[merging->page].number),
                            band, unsigned(dut_->spoil_reason), (unsigned long long)slowest);
                if (band >= merging->bands)
                    fail("spoil band beyond the page");
                if (slowest > uint64_t(merging->start + band))
                    fail("spoil of band " + std::to_string(band) + " after its merge ended");
                if (merging->spoil_band < 0 || band < merging->spoil_band) {
                    merging->spoil_band = band;
                    merging->spoil_reason = int(dut_->spoil_reason);
                }
            }
        }

        // reports
        if (dut_->report_valid) {
            reports_seen_++;
            std::printf("  cycle %llu report: page %u source %u code %u object %u tile row %u line %u color %u column %u band %u\n",
                        (unsigned long long)cycle_, unsigned(dut_->report_page), unsigned(dut_->report_source), unsigned(dut_->report_code), unsigned(dut_->report_object),
                        unsigned(dut_->report_tile_row), unsigned(dut_->report_line), unsigned(dut_->report_color),
                        unsigned(dut_->report_column), unsigned(dut_->report_band));
            check_report();
        }

        // band figures against the model's recount
        if (dut_->band_status_valid) {
            band_status_count_++;
            check_band_status();
        }

        // band finish against the figure in its budget entry
        if (dut_->finish_valid) {
            finish_count_++;
            int64_t margin = int64_t(dut_->finish_figure) - int64_t(dut_->finish_cycles);
            if (margin < finish_margin_) {
                finish_margin_ = margin;
                finish_margin_band_ = int(dut_->finish_band);
            }
            if (finish_log)
                std::printf("  band %u measured %u cycles, figure %u, bands ended by every lane %llu\n",
                            unsigned(dut_->finish_band), unsigned(dut_->finish_cycles), unsigned(dut_->finish_figure),
                            (unsigned long long)min_completed());
            // the band measured must be the one that every lane has just ended
            if (pairing_checked()) {
                uint32_t band = dut_->finish_band;
                if (band >= completed_at_.size() || cycle_ - completed_at_[band] > 8)
                    fail("finish pairing: band " + std::to_string(band) + " measured at cycle " +
                         std::to_string(cycle_) + ", " + std::to_string(completed_at_.size()) +
                         " bands ended by every lane");
            }
            if (margin < 0 && s_.device_timing)
                fail("band " + std::to_string(dut_->finish_band) + " finished in " +
                     std::to_string(dut_->finish_cycles) + " cycles, over its figure of " +
                     std::to_string(dut_->finish_figure));
        }

        // page done once every lane merged its last band
        for (AdmittedPage& page : admitted_) {
            if (page.done_due == 0 && min_completed() >= uint64_t(page.start + page.bands))
                page.done_due = cycle_ + uint64_t(uniform(20, 400));
        }
    }

    // every page from its queueing to its page done must be in the busy ranges
    void check_busy()
    {
        for (const auto& [index, from] : busy_pages_) {
            if (cycle_ < from)
                continue;
            const PageSpec& page = s_.pages[index];
            bool found = false;
            for (int r = 0; r < 4; r++) {
                if (!(dut_->busy_valid >> r & 1))
                    continue;
                uint64_t begin = pack_bits(dut_->busy_begin.data(), 23 * r, 23);
                uint64_t end = pack_bits(dut_->busy_end.data(), 24 * r, 24);
                found = found || (begin == page.address && end == uint64_t(page.address) + page.size);
            }
            if (!found)
                fail("page at " + std::to_string(page.address) + " missing from the busy ranges");
        }
    }

    void unbusy(int index)
    {
        busy_pages_.erase(std::remove_if(busy_pages_.begin(), busy_pages_.end(),
                                         [&](const std::pair<int, uint64_t>& b) { return b.first == index; }),
                          busy_pages_.end());
    }

    // pins of every page in flight are held
    void check_pins()
    {
        std::map<int, int> wanted;
        for (const AdmittedPage& a : admitted_) {
            if (a.done_sent)
                continue;
            const PageSpec& page = s_.pages[a.page];
            std::vector<uint8_t> bytes = s_.ram.read(page.address, page.size);
            PageHeader header = PageHeader::decode(bytes.data());
            for (int i = 0; i < header.placements; i++)
                wanted[PlacementRecord::decode(&bytes[header.list_offset + 24u * i]).object]++;
        }
        for (const auto& [object, count] : wanted)
            if (directory_[object].pins < count)
                fail("object " + std::to_string(object) + " has " + std::to_string(directory_[object].pins) +
                     " pins while its pages print, " + std::to_string(count) + " wanted");
    }

    AdmittedPage* merge_page()
    {
        uint64_t slowest = min_completed();
        for (AdmittedPage& page : admitted_)
            if (uint64_t(page.start + page.bands) > slowest)
                return &page;
        return nullptr;
    }

    // Pair each finish with the band that every lane ended, on one-page timed scenarios.
    // A page whose fetch is aborted is left out, because its bands are not measured reliably.
    bool pairing_checked() const
    {
        return s_.device_timing && s_.pages.size() == 1 && s_.memory_error_band < 0 && s_.array_lost_band < 0 &&
               s_.late_spoil_band < 0;
    }

    uint64_t half_release(uint64_t band) const
    {
        return s_.band_period ? s_.lanes_hold_until + band * s_.band_period : 0;
    }

    uint64_t min_completed() const
    {
        uint64_t slowest = ~uint64_t(0);
        for (const Lane& lane : lane_)
            slowest = std::min(slowest, lane.completed);
        return slowest;
    }

    void check_report()
    {
        AdmittedPage* page = nullptr;
        for (AdmittedPage& a : admitted_)
            if (s_.pages[a.page].number == dut_->report_page)
                page = &a;
        if (!page) {
            fail("report for an unknown page");
            return;
        }
        const PageSpec& spec = s_.pages[page->page];
        bool found = false;
        for (const CorruptReport& r : spec.reports) {
            bool same = int(r.code) == int(dut_->report_code) && r.object == dut_->report_object &&
                        r.tile_row == int(dut_->report_tile_row) && r.line == int(dut_->report_line) &&
                        r.color == int(dut_->report_color) && r.column == int(dut_->report_column) &&
                        (spec.report_band_any || r.band == int(dut_->report_band));
            found = found || same;
        }
        if (!found)
            fail("report not among the model's reports for page " + std::to_string(spec.number));
    }

    void check_band_status()
    {
        int index = -1;
        for (const AdmittedPage& a : admitted_)
            if (s_.pages[a.page].number == dut_->band_status_page)
                index = a.page;
        if (index < 0) {
            fail("band status of an unknown page");
            return;
        }
        const PageSpec& page = s_.pages[index];
        int band = int(dut_->band_status_band);
        if (dut_->band_status_spoiled && page.spoil_band < 0) {
            char text[200];
            std::snprintf(text, sizeof text, "page %u band %d spoiled: %u/%u/%u/%u, table %u/%u/%u/%u",
                          unsigned(page.number), band, unsigned(dut_->band_status_reads),
                          unsigned(dut_->band_status_bytes), unsigned(dut_->band_status_lane),
                          unsigned(dut_->band_status_places), page.budgeted[band].reads, page.budgeted[band].bytes,
                          page.budgeted[band].lane_cycles, page.budgeted[band].placements);
            fail(text);
        }
        if (page.status_band >= 0 && band == page.status_band) {
            status_bands_seen_++;
            const BandFigures& f = page.status_figures;
            std::printf("  page %u band %d status after the spoil: %u bursts, %u bytes, lane %u, expected %u, %u, %u\n",
                        unsigned(page.number), band, unsigned(dut_->band_status_reads),
                        unsigned(dut_->band_status_bytes), unsigned(dut_->band_status_lane), f.reads, f.bytes,
                        f.lane_cycles);
            if (!dut_->band_status_spoiled || dut_->band_status_reads != f.reads ||
                dut_->band_status_bytes != f.bytes || dut_->band_status_lane != f.lane_cycles)
                fail("page " + std::to_string(page.number) + " band " + std::to_string(band) + " status " +
                     std::to_string(dut_->band_status_reads) + "/" + std::to_string(dut_->band_status_bytes) + "/" +
                     std::to_string(dut_->band_status_lane) + (dut_->band_status_spoiled ? " spoiled" : " not spoiled") +
                     ", expected " + std::to_string(f.reads) + "/" + std::to_string(f.bytes) + "/" +
                     std::to_string(f.lane_cycles) + " spoiled");
        } else if (page.status_band >= 0 && band > page.status_band) {
            fail("page " + std::to_string(page.number) + " band " + std::to_string(band) +
                 " gave a status after the spoil of band " + std::to_string(page.status_band));
        }
        if (dut_->band_status_spoiled)
            return;
        if (band >= int(page.budgeted.size())) {
            fail("band status beyond the page's bands");
            return;
        }
        // the model stops recounting at a fault, and counts a faulty chunk's lines as empty
        bool recounted = page.spoil_band < 0 || band < page.spoil_band;
        const BandFigures& m = recounted ? page.measured[band] : page.budgeted[band];
        if (dut_->band_status_reads != m.reads || dut_->band_status_bytes != m.bytes ||
            dut_->band_status_lane != m.lane_cycles || dut_->band_status_places != m.placements)
            fail("page " + std::to_string(page.number) + " band " + std::to_string(band) + " figures " +
                 std::to_string(dut_->band_status_reads) + "/" + std::to_string(dut_->band_status_bytes) + "/" +
                 std::to_string(dut_->band_status_lane) + "/" + std::to_string(dut_->band_status_places) +
                 ", model " + std::to_string(m.reads) + "/" + std::to_string(m.bytes) + "/" +
                 std::to_string(m.lane_cycles) + "/" + std::to_string(m.placements));
        if (recounted && band < int(page.format_lane.size()) && dut_->band_status_lane != page.format_lane[band])
            fail("page " + std::to_string(page.number) + " band " + std::to_string(band) + " busiest lane " +
                 std::to_string(dut_->band_status_lane) + ", the specification's cost gives " +
                 std::to_string(page.format_lane[band]));
        if (band == 0 || dut_->band_status_reads > 100 || band % 64 == 0)
            std::printf("  page %u band %d: %u bursts, %u bytes, lane %u, %u placements, %u wait, %u cycles\n",
                        unsigned(page.number), band, unsigned(dut_->band_status_reads),
                        unsigned(dut_->band_status_bytes), unsigned(dut_->band_status_lane),
                        unsigned(dut_->band_status_places), unsigned(dut_->band_status_wait),
                        unsigned(dut_->band_status_cycles));
    }

    // ------------------------------------------------------------------
    // Lane stream checks
    // ------------------------------------------------------------------
    void check_lane_word(int l, const LaneWord& word)
    {
        Lane& lane = lane_[l];
        if (lane.expected.empty()) {
            fail("lane " + std::to_string(l) + " got a word with nothing expected");
            return;
        }
        Segment& seg = lane.expected.front();
        std::string where = "lane " + std::to_string(l) + " page " + std::to_string(s_.pages[seg.page].number) +
                            " band " + std::to_string(seg.band) + " word " + std::to_string(lane.position);
        uint32_t end_word = uint32_t(seg.band & 0x1FFF) | uint32_t(seg.last) << 16;

        if (word.kind == 3 && seg.page == 0 && seg.band == s_.late_spoil_band && !late_end_)
            late_end_ = cycle_;

        if (seg.exact) {
            if (lane.position < seg.words.size()) {
                const LaneWord& want = seg.words[lane.position];
                if (word.kind != want.kind || word.data != want.data) {
                    char text[160];
                    std::snprintf(text, sizeof text, ": kind %d data %08x, expected kind %d data %08x", word.kind,
                                  word.data, want.kind, want.data);
                    fail(where + text);
                }
                lane.position++;
                return;
            }
            if (word.kind != 3 || word.data != end_word) {
                char text[160];
                std::snprintf(text, sizeof text, ": kind %d data %08x, expected band end %08x", word.kind, word.data,
                              end_word);
                fail(where + text);
            }
            lane.expected.pop_front();
            lane.position = 0;
            return;
        }

        // structural check of a spoiled band
        if (lane.parse_state == 0) {
            if (word.kind == 3) {
                if ((word.data & ~(1u << 17)) != end_word)
                    fail(where + ": wrong band end word");
                if (seg.spoiled_end && !(word.data >> 17 & 1))
                    fail(where + ": band end without the spoiled bit");
                if (seg.only_end && lane.position != 0)
                    fail(where + ": words sent for a band after the spoil");
                lane.expected.pop_front();
                lane.position = 0;
                return;
            }
            if (word.kind != 0)
                fail(where + ": expected a descriptor");
            lane.descriptor[0] = word.data;
            lane.parse_state = 1;
        } else if (lane.parse_state < 5) {
            if (word.kind != 0)
                fail(where + ": short descriptor");
            lane.descriptor[lane.parse_state] = word.data;
            if (++lane.parse_state == 5) {
                uint32_t* d = lane.descriptor;
                lane.parse_mask = (d[4] & 0xFFFF) / 4;
                uint32_t sum = (d[2] >> 16) + (d[2] & 0xFFFF) + (d[3] >> 16) + (d[3] & 0xFFFF);
                lane.parse_code = (sum + 3) / 4;
                if (lane.parse_mask == 0 && lane.parse_code == 0)
                    lane.parse_state = 0;
            }
        } else {
            if (lane.parse_mask > 0) {
                if (word.kind != 1)
                    fail(where + ": expected a mask word");
                lane.parse_mask--;
            } else {
                if (word.kind != 2)
                    fail(where + ": expected a code word");
                lane.parse_code--;
            }
            if (lane.parse_mask == 0 && lane.parse_code == 0)
                lane.parse_state = 0;
        }
        lane.position++;
    }

    // lane consumer: random rate and stalls, merge ends after each band end word
    void consume(int l)
    {
        Lane& lane = lane_[l];
        if (s_.stall_lanes && cycle_ >= lane.stall_end && chance(1) && chance(20))
            lane.stall_end = cycle_ + uint64_t(uniform(50, 600));
        if (cycle_ < lane.stall_end || cycle_ < s_.lanes_hold_until || lane.fifo.empty() || !chance(s_.lane_rate))
            return;
        if (cycle_ < half_release(lane.bands_popped))
            return;
        LaneWord word = lane.fifo.front();
        lane.fifo.pop_front();
        if (word.kind == 3) {
            uint64_t when = cycle_ + uint64_t(uniform(2, 30));
            if (lane.report_pending)
                when = std::max(when, lane.report_due + 4);
            for (int c = 0; c < 4; c++) {
                uint64_t t = std::max(when + uint64_t(uniform(0, 6)), lane.color_last[c] + 1);
                lane.color_last[c] = t;
                lane.color_due[c].push_back(t);
            }
            lane.bands_popped++;
            lane.pop_words = 0;
            return;
        }
        if (word.kind != 0) {
            lane.pop_words = 0;
            return;
        }
        {
            if (lane.pop_words == 0 || lane.pop_words >= 5)
                lane.pop_words = 0;
            if (lane.pop_words == 0)
                lane.pop_d0 = word.data;
            lane.pop_words++;
            if (lane.pop_words == 5) {
                // a corrupt line that only the lane can find
                for (const LaneReport& r : s_.lane_reports) {
                    const AdmittedPage* page = nullptr;
                    for (const AdmittedPage& a : admitted_)
                        if (a.page == r.page)
                            page = &a;
                    if (!page || uint64_t(page->start + r.band) != lane.bands_popped)
                        continue;
                    if ((lane.pop_d0 & 0x7FF) == r.object && int(word.data >> 20) == r.tile_row &&
                        int(word.data >> 16 & 0xF) == r.line) {
                        lane.report = r;
                        lane.report_pending = true;
                        lane.report_due = cycle_ + uint64_t(uniform(1, 8));
                    }
                }
            }
        }
    }

    void final_checks()
    {
        if (finish_count_)
            std::printf("  finish: %llu bands measured of %zu ended by every lane, smallest margin %lld cycles in band %d\n",
                        (unsigned long long)finish_count_, completed_at_.size(), (long long)finish_margin_,
                        finish_margin_band_);
        if (s_.device_timing && !admitted_.empty() && finish_count_ == 0)
            fail("no band finish measured");
        if (pairing_checked() && finish_count_ != completed_at_.size())
            fail("finish pairing: " + std::to_string(finish_count_) + " bands measured, " +
                 std::to_string(completed_at_.size()) + " ended by every lane");
        if (s_.device_timing && dut_->status_finish_overruns != 0)
            fail("overrun count " + std::to_string(dut_->status_finish_overruns) + ", largest " +
                 std::to_string(dut_->status_finish_worst) + " cycles in band " +
                 std::to_string(dut_->status_finish_worst_band));
        for (int o = 0; o < directory_entries; o++)
            if (directory_[o].pins != s_.directory[o].pins)
                fail("object " + std::to_string(o) + " has " + std::to_string(directory_[o].pins) + " pins, " +
                     std::to_string(s_.directory[o].pins) + " before the case");
        for (const AdmittedPage& a : admitted_) {
            const PageSpec& page = s_.pages[a.page];
            if (page.spoil_band_any ? (a.spoil_band < 0 || a.spoil_reason != page.spoil_reason)
                                    : (a.spoil_band != page.spoil_band ||
                                       (page.spoil_band >= 0 && a.spoil_reason != page.spoil_reason)))
                fail("page " + std::to_string(page.number) + " spoiled from band " + std::to_string(a.spoil_band) +
                     " reason " + std::to_string(a.spoil_reason) + ", expected band " +
                     std::to_string(page.spoil_band) + " reason " + std::to_string(page.spoil_reason));
        }
        if (next_expected_page_ != admission_order_.size())
            fail("only " + std::to_string(next_expected_page_) + " of " + std::to_string(admission_order_.size()) +
                 " pages admitted");
        if (s_.memory_error_band >= 0 && !error_injected_)
            fail("read error never injected");
        if (s_.abort_timing)
            check_abort();
        if (s_.missing_object >= 0 && !missing_resolved_)
            fail("missing object never made resident");
        bool any_report = false;
        for (const PageSpec& page : s_.pages)
            any_report = any_report || !page.reports.empty();
        if (any_report && reports_seen_ == 0)
            fail("no corrupt report raised");
        int status_bands = 0;
        for (const PageSpec& page : s_.pages)
            status_bands += page.status_band >= 0;
        if (status_bands_seen_ != status_bands)
            fail(std::to_string(status_bands_seen_) + " band statuses of spoiled bands, expected " +
                 std::to_string(status_bands));
    }
};

// ---------------------------------------------------------------------------
// Scenarios
// ---------------------------------------------------------------------------

Scenario scenario_invalid()
{
    Scenario scenario = from_case("short", 16, 5);
    casegen::Spec spec;
    spec.kind = "short";
    spec.seed = 5;
    spec.lines = 16;
    casegen::Case c = casegen::make_case(spec);

    // six faulty copies of the page, then a good one
    const std::vector<uint8_t>& good = c.pages[0].build.bytes;
    uint32_t address = c.pages[0].address;
    scenario.pages.clear();
    auto add = [&](const std::string& name, const std::function<void(std::vector<uint8_t>&)>& change) {
        address = (address + uint32_t(good.size()) + 255u) & ~255u;
        std::vector<uint8_t> bytes = good;
        change(bytes);
        scenario.ram.write(address, bytes);
        PageSpec spec_page;
        spec_page.address = address;
        spec_page.size = uint32_t(bytes.size());
        spec_page.name = name;
        scenario.pages.push_back(spec_page);
    };
    add("bad magic", [](std::vector<uint8_t>& b) { b[0] ^= 0x01; });
    add("bad table CRC", [](std::vector<uint8_t>& b) {
        uint32_t table = load_u32(b, 12);
        uint32_t bands = load_u32(b, 4) >> 16;
        b[table + 16 * bands + 3] ^= 0x80;
    });
    add("bad record CRC", [](std::vector<uint8_t>& b) {
        uint32_t list = load_u32(b, 16);
        b[list + 24 * 2 + 23] ^= 0x04;
    });
    add("record zero bit", [](std::vector<uint8_t>& b) {
        uint32_t list = load_u32(b, 16);
        b[list + 24 * 1 + 1] |= 0x80;
        fix_record_crc(b, 1);
    });
    add("record outside", [](std::vector<uint8_t>& b) {
        uint32_t list = load_u32(b, 16);
        uint32_t word1 = load_u32(b, list + 24 * 3 + 4);
        store_u32(b, list + 24 * 3 + 4, (word1 & 0xFFFF0000u) | 8000u);
        fix_record_crc(b, 3);
    });
    add("list order", [](std::vector<uint8_t>& b) {
        uint32_t list = load_u32(b, 16);
        uint32_t word3 = load_u32(b, list + 24 * 1 + 12);
        store_u32(b, list + 24 * 1 + 12, word3 & 0xFFFF0000u);
        uint32_t first = load_u32(b, list + 12);
        store_u32(b, list + 12, (first & 0xFFFF0000u) | 9u);
        fix_record_crc(b, 0);
        fix_record_crc(b, 1);
    });
    add("good", [](std::vector<uint8_t>&) {});
    expect_pages(scenario);

    require_detail(scenario.pages[2], 2);
    require_detail(scenario.pages[3], 1);
    require_detail(scenario.pages[4], 3);
    require_detail(scenario.pages[5], 1);
    return scenario;
}

// A page queued with a size one byte short of the length in its header
Scenario scenario_page_over_size()
{
    Scenario scenario = from_case("short", 16, 5);
    PageSpec& page = scenario.pages[0];
    std::vector<uint8_t> bytes = scenario.ram.read(page.address, page.size);
    page.size = PageHeader::decode(bytes.data()).length - 1;
    page.admitted = false;
    page.refuse_reason = 1;
    page.refuse_detail = 0;
    return scenario;
}

Scenario scenario_budget_difference()
{
    Scenario scenario = from_case("short", 24, 7);
    rewrite_page(scenario, 0, [](std::vector<uint8_t>& b) {
        uint32_t table = load_u32(b, 12);
        store_u32(b, table + 16 * 1 + 4, load_u32(b, table + 16 * 1 + 4) + 4);
        fix_table_crc(b);
    });
    expect_pages(scenario);
    return scenario;
}

Scenario scenario_memory_error()
{
    Scenario scenario = from_case("dense", 32, 3);
    scenario.memory_error_band = 1;
    PageSpec& page = scenario.pages[0];
    page.spoil_band = 1;
    page.spoil_reason = 3;
    page.fetch_spoil = true;
    page.reports.clear();
    return scenario;
}

Scenario scenario_pins()
{
    Scenario scenario = from_case("mask_edges", 64, 2);
    // the object placed last in the list stays loading
    std::vector<uint8_t> bytes = scenario.ram.read(scenario.pages[0].address, scenario.pages[0].size);
    PageHeader header = PageHeader::decode(bytes.data());
    PlacementRecord last = PlacementRecord::decode(&bytes[header.list_offset + 24u * (header.placements - 1)]);
    scenario.missing_object = last.object;
    return scenario;
}

Scenario scenario_lane_fault(const std::string& kind)
{
    Scenario scenario = from_case(kind, 64, 1);
    lane_faults_from_model(scenario, true);
    return scenario;
}

// The finish figure is checked only where the testbench's memory and lanes are at least
// as fast as the figure assumes
Scenario timed(Scenario scenario)
{
    scenario.device_timing = true;
    scenario.stall_lanes = false;
    scenario.lane_rate = 100;
    return scenario;
}

// Busy bands between long runs of empty ones, with every band held to its own band
// period as the band store holds it. The walker runs far ahead over the empty bands.
Scenario scenario_paint_order_paced()
{
    Scenario scenario = timed(from_case("paint_order", 4096, 1));
    scenario.band_period = 12000;
    return scenario;
}

// A read error on a line block burst, while the later lanes' descriptors still wait,
// with the memory and lanes at the finish figure's pace
Scenario scenario_abort_pending()
{
    Scenario scenario = timed(from_case("dense", 32, 3));
    scenario.memory_error_band = 1;
    scenario.memory_error_words = 128;
    scenario.abort_timing = true;
    PageSpec& page = scenario.pages[0];
    page.spoil_band = 1;
    page.spoil_reason = 3;
    page.fetch_spoil = true;
    page.reports.clear();
    return scenario;
}

Scenario scenario_slow_lanes()
{
    Scenario scenario = from_case("dense", 24, 9);
    scenario.lane_rate = 12;
    return scenario;
}

Scenario scenario_walker_error()
{
    Scenario scenario = from_case("short", 24, 4);
    scenario.memory_error_band = 1;
    scenario.memory_error_port = 1;
    PageSpec& page = scenario.pages[0];
    page.spoil_band = 1;
    page.spoil_reason = 3;
    page.fetch_spoil = true;
    page.reports.clear();
    return scenario;
}

// An empty page, then a page whose tile-row fault the fetcher finds while the
// lanes still merge the empty page
Scenario scenario_deferred_spoil()
{
    Scenario scenario;
    scenario.name = "deferred_spoil";
    casegen::Spec spec;
    spec.kind = "corrupt_7_length";
    spec.lines = 64;
    casegen::Case c = casegen::make_case(spec);
    const casegen::CaseObject& target = c.objects[1];
    scenario.ram.write(target.base, target.encoded.bytes);
    DirectoryEntry& entry = scenario.directory[target.number];
    entry.base_words = target.base / 4;
    entry.size_words = uint32_t(target.encoded.bytes.size() / 4);
    entry.state = EntryState::resident;

    std::map<uint16_t, ObjectLayout> layouts{{target.number, target.encoded.layout}};
    Placement placement;
    placement.object = target.number;
    placement.x = 100;
    placement.y = 0;
    PageBuild empty = build_page(11, 16, {}, layouts);
    PageBuild faulty = build_page(12, 48, {placement}, layouts);
    uint32_t address = 0x400000;
    for (const PageBuild* build : {&empty, &faulty}) {
        scenario.ram.write(address, build->bytes);
        PageSpec page;
        page.address = address;
        page.size = uint32_t(build->bytes.size());
        page.name = build == &empty ? "empty" : "faulty";
        scenario.pages.push_back(page);
        address += 0x1000;
    }
    expect_pages(scenario);
    scenario.lanes_hold_until = 20000;
    return scenario;
}

// An object pinned 8,191 times by other pages: a bad page, not a retry
Scenario scenario_pin_limit()
{
    Scenario scenario = from_case("short", 16, 6);
    std::vector<uint8_t> bytes = scenario.ram.read(scenario.pages[0].address, scenario.pages[0].size);
    PageHeader header = PageHeader::decode(bytes.data());
    PlacementRecord record = PlacementRecord::decode(&bytes[header.list_offset + 24u * 2]);
    scenario.directory[record.object].pins = pin_count_max;
    expect_pages(scenario);
    require_detail(scenario.pages[0], 2);
    return scenario;
}

// A missing object and a bad record later in the list: the record check decides
Scenario scenario_missing_and_bad()
{
    Scenario scenario = from_case("short", 16, 8);
    rewrite_page(scenario, 0, [](std::vector<uint8_t>& b) {
        uint32_t list = load_u32(b, 16);
        b[list + 24 * 3 + 20] ^= 0x10;
    });
    std::vector<uint8_t> bytes = scenario.ram.read(scenario.pages[0].address, scenario.pages[0].size);
    PageHeader header = PageHeader::decode(bytes.data());
    PlacementRecord record = PlacementRecord::decode(&bytes[header.list_offset + 24u * 1]);
    scenario.directory[record.object].state = EntryState::loading;
    expect_pages(scenario);
    require_detail(scenario.pages[0], 3);
    return scenario;
}

// A tile-row header whose line block is longer than 4,032 bytes, with every sum
// and the CRC made consistent. The model does not check the limit, so the report
// is the fetcher's own: code 7 against the first line of the row in the band.
Scenario scenario_long_line_block()
{
    Scenario scenario;
    scenario.name = "long_line_block";
    casegen::Spec spec;
    spec.kind = "corrupt_6";
    spec.lines = 64;
    casegen::Case c = casegen::make_case(spec);
    casegen::CaseObject& target = c.objects[1];
    const TileRowLayout& row = target.encoded.layout.rows[1];
    uint8_t* header = &target.encoded.bytes[row.offset];
    uint32_t word0 = load32(header);
    store32(header, word0 + 4096);
    uint32_t line4 = load32(header + 4 + 8 * 4);
    store32(header + 4 + 8 * 4, line4 + (4096u << 16));
    store32(header + row.header_bytes() - 4, crc32(header, row.header_bytes() - 4));
    load_case(scenario, c);
    expect_pages(scenario);
    PageSpec& page = scenario.pages[0];
    page.spoil_band = 2;
    page.spoil_reason = 1;
    page.fetch_spoil = true;
    CorruptReport report;
    report.code = CorruptCode::header;
    report.object = target.number;
    report.tile_row = 1;
    report.line = 0;
    report.band = 2;
    page.reports = {report};
    return scenario;
}

// ---------------------------------------------------------------------------
// Budget pages built here: the model's case generator has no HyperRAM limit pages
// for the raised budgets
// ---------------------------------------------------------------------------

class PageMaker {
public:
    explicit PageMaker(Scenario& scenario) : s_(scenario) {}

    uint16_t object(int width, int height, bool noise)
    {
        ObjectRaster raster(width, height);
        uint32_t seed = 12345u + uint32_t(width) * 7u + uint32_t(height);
        for (int c = 0; c < colors; c++)
            for (int y = 0; y < height; y++)
                for (int x = 0; x < width; x++) {
                    seed = seed * 1103515245u + 12345u;
                    raster.set(c, x, y, noise ? uint8_t(seed >> 16 & 3) : uint8_t((c + y / 4 + x / 512) & 3));
                }
        return add_object(build_object(raster));
    }

    uint16_t add_object(const EncodedObject& encoded)
    {
        uint16_t number = uint16_t(next_number_);
        next_number_ += 3;
        s_.ram.write(next_address_, encoded.bytes);
        DirectoryEntry& entry = s_.directory[number];
        entry.base_words = next_address_ / 4;
        entry.size_words = uint32_t(encoded.bytes.size() / 4);
        entry.state = EntryState::resident;
        next_address_ = (next_address_ + uint32_t(encoded.bytes.size()) + 255u) & ~255u;
        layouts_[number] = encoded.layout;
        return number;
    }

    // An object whose line blocks are all empty. It is only valid under a placement
    // that enables no color, because the lanes then decode none of its blocks.
    uint16_t hollow(int width, int height)
    {
        EncodedObject encoded;
        encoded.layout.width = width;
        encoded.layout.height = height;
        for (int top = 0; top < height; top += tile_height) {
            TileRowLayout row;
            row.offset = uint32_t(encoded.bytes.size());
            row.lines = std::min(tile_height, height - top);
            row.length = row.header_bytes();
            row.blocks.assign(size_t(row.lines), LineBlockBytes{});
            row.line_offsets.assign(size_t(row.lines), row.offset + row.length);
            std::vector<uint8_t> header = encode_tile_row_header(row.length, row.blocks);
            encoded.bytes.insert(encoded.bytes.end(), header.begin(), header.end());
            encoded.layout.rows.push_back(row);
        }
        encoded.layout.size = uint32_t(encoded.bytes.size());
        return add_object(encoded);
    }

    PageBuild build(uint16_t number, int lines, const std::vector<Placement>& placements,
                    const GroupTable& groups = {}) const
    {
        return build_page(number, lines, placements, layouts_, groups);
    }

    void add(const PageBuild& build, const std::string& name) { add_bytes(build.bytes, name); }

    void add_bytes(const std::vector<uint8_t>& bytes, const std::string& name)
    {
        uint32_t address = page_address_;
        s_.ram.write(address, bytes);
        page_address_ = (page_address_ + uint32_t(bytes.size()) + 4095u) & ~4095u;
        PageSpec page;
        page.address = address;
        page.size = uint32_t(bytes.size());
        page.name = name;
        s_.pages.push_back(page);
    }

private:
    Scenario& s_;
    std::map<uint16_t, ObjectLayout> layouts_;
    int next_number_ = 7;
    uint32_t next_address_ = 0;
    uint32_t page_address_ = 0x600000;
};

Placement place(uint16_t object, int x, int y, uint8_t enables = 0xF, uint16_t order = 0)
{
    Placement p;
    p.object = object;
    p.x = x;
    p.y = y;
    p.color_enables = enables;
    p.paint_order = order;
    return p;
}

// Mask line with exactly `runs` runs (even), clear first
void mask_runs(MaskRaster& mask, int y, int runs)
{
    int x = 0;
    for (int r = 0; r < runs - 1 && x < mask.width; r++)
        mask.set(x++, y, r % 2 == 1);
    for (; x < mask.width; x++)
        mask.set(x, y, (runs - 1) % 2 == 1);
}

Scenario scenario_budget_limit()
{
    Scenario scenario;
    scenario.name = "budget_limit";
    PageMaker maker(scenario);

    // busiest lane exactly 48,000: nine full-width layers and one of 6,832 pixels
    uint16_t full = maker.object(page_width, 8, false);
    uint16_t rest = maker.object(6832, 8, false);
    std::vector<Placement> lane;
    for (int i = 0; i < 9; i++)
        lane.push_back(place(full, 0, 16, 0xF, uint16_t(i)));
    lane.push_back(place(rest, 0, 16, 0xF, 9));
    PageBuild lane_page = maker.build(21, 24, lane);
    if (lane_page.figures[2].lane_cycles != budget_lane_cycles)
        throw std::logic_error("lane page missed its figure");
    maker.add(lane_page, "at lane cycles");

    // 256 placements in band 2
    uint16_t small = maker.object(16, 8, false);
    std::vector<Placement> many;
    for (int i = 0; i < int(budget_placements); i++)
        many.push_back(place(small, (i * 16) % (page_width - 16), 16, 1, uint16_t(i)));
    maker.add(maker.build(22, 24, many), "at placements");

    // HyperRAM bytes exactly 131,072: noise layers, then mask runs make up the rest
    uint16_t heavy = maker.object(2048, 8, true);
    uint16_t wide = maker.object(1024, 8, false);
    std::vector<Placement> bytes_page;
    for (int i = 0; i < 7; i++)
        bytes_page.push_back(place(heavy, 1024 * (i % 3), 16, 0xF, uint16_t(i)));
    Placement masked = place(wide, 4096, 16, 0xF, 7);
    masked.mask = MaskRaster(1024, 8, 1);
    bytes_page.push_back(masked);
    uint32_t base = maker.build(23, 24, bytes_page).figures[2].bytes;
    if (base > budget_bytes || (budget_bytes - base) % 4)
        throw std::logic_error("bytes page starts above its figure");
    int extra = int(budget_bytes - base) / 2;   // runs to add, 2 bytes each
    for (int y = 0; y < 8; y++) {
        int add = std::min(extra, 1000) & ~1;
        mask_runs(*bytes_page.back().mask, y, 2 + add);
        extra -= add;
    }
    PageBuild bytes_build = maker.build(23, 24, bytes_page);
    if (extra || bytes_build.figures[2].bytes != budget_bytes || check_page_budget(bytes_build.figures).budget != Budget::none)
        throw std::logic_error("bytes page missed its figure: " + std::to_string(bytes_build.figures[2].bytes));
    maker.add(bytes_build, "at bytes");

    expect_pages(scenario);
    return scenario;
}

// Back-to-back placements whose next header could overtake the previous placement.
// A hollow placement sends no line block, so its tags end while its descriptors still
// go out (eight lanes) or while its cost walk still reads the mask lengths (one masked
// lane at lane 7, walked last). The header after it is a short one on another lane.
// Lane 7 carries the most work, so a wrong cost there changes the band's figure.
Scenario scenario_header_wait(const std::string& name, int ready_rate)
{
    Scenario scenario;
    scenario.name = name;
    scenario.ready_rate = ready_rate;
    PageMaker maker(scenario);
    uint16_t tall = maker.hollow(16, 8);
    uint16_t one = maker.hollow(16, 1);
    uint16_t small = maker.object(16, 1, true);

    std::vector<Placement> list;
    auto add = [&](Placement p) {
        p.paint_order = uint16_t(list.size());
        list.push_back(p);
    };
    for (int band = 0; band < 2; band++) {
        int top = 8 * band;
        for (int k = 0; k < 40; k++) {
            // fill every mask length entry with other values now and then
            if (k % 5 == 0) {
                Placement spread = place(tall, 16 * k, top, 0, 0);
                spread.mask = MaskRaster(16, 8, 1);
                for (int y = 0; y < 8; y++)
                    mask_runs(*spread.mask, y, 2 + 2 * ((y + k) % 6));
                add(spread);
            }

            // one masked lane, then a header on another lane
            Placement masked = place(one, 16 * k, top + 7, 0, 0);
            masked.mask = MaskRaster(16, 1, 1);
            mask_runs(*masked.mask, 0, 2 + 2 * (k % 6));
            add(masked);
            Placement next = place(small, 16 * k + 640, top + k % 7, uint8_t(1 + k % 15), 0);
            if (k % 2) {
                next.mask = MaskRaster(16, 1, 1);
                mask_runs(*next.mask, 0, 4 + 2 * (k % 4));
            }
            add(next);

            // every lane's descriptor, then a header on a late lane
            add(place(tall, 16 * k + 1280, top, 0, 0));
            Placement late = place(small, 16 * k + 1920, top + 6 + k % 2, 0xF, 0);
            if (k % 3 == 0) {
                late.mask = MaskRaster(16, 1, 1);
                mask_runs(*late.mask, 0, 6);
            }
            add(late);
        }
    }
    maker.add(maker.build(50, 16, list), name);
    expect_pages(scenario);
    return scenario;
}

// One band's table entry moved to a budget, or one past it. A page at the limit is
// admitted and then spoiled from that band because its count differs.
Scenario scenario_budget_table(bool over)
{
    Scenario scenario = from_case("short", 24, 12);
    PageSpec original = scenario.pages[0];
    std::vector<uint8_t> good = scenario.ram.read(original.address, original.size);
    scenario.pages.clear();
    struct Change { const char* name; int word; uint32_t value; int word2; uint32_t value2; };
    const Change changes[] = {
        {"lane cycles", 2, budget_lane_cycles, -1, 0},
        {"placements", 3, budget_placements, -1, 0},
        {"bursts", 0, budget_bursts, -1, 0},
        {"bytes", 1, budget_bytes, -1, 0},
        {"clocks", 0, 1200, 1, 2 * (budget_clocks - clocks_per_burst_doubled * 1200)},
        {"finish", 3, budget_finish_cycles << 16, -1, 0},
    };
    uint32_t address = original.address;
    uint16_t number = 30;
    for (const Change& change : changes) {
        std::vector<uint8_t> bytes = good;
        uint32_t table = load_u32(bytes, 12);
        uint32_t word1 = load_u32(bytes, 4);
        store_u32(bytes, 4, (word1 & 0xFFFF0000u) | number);
        store_u32(bytes, 28, crc32(bytes.data(), 28));
        uint32_t entry = table + 16 * 2;
        uint32_t bump = over ? (change.word == 1 ? 4 : 1) : 0;
        if (change.value >> 16) {
            // the finish field beside the band's own placement count
            uint32_t places = load_u32(bytes, entry + 4 * change.word) & 0xFFFF;
            store_u32(bytes, entry + 4 * change.word, places | (change.value + (bump << 16)));
        } else if (change.word2 >= 0) {
            store_u32(bytes, entry + 4 * change.word, change.value);
            store_u32(bytes, entry + 4 * change.word2, change.value2 + 2 * bump);
        } else {
            store_u32(bytes, entry + 4 * change.word, change.value + bump);
        }
        fix_table_crc(bytes);
        address = (address + uint32_t(bytes.size()) + 255u) & ~255u;
        scenario.ram.write(address, bytes);
        PageSpec page;
        page.address = address;
        page.size = uint32_t(bytes.size());
        page.name = std::string(over ? "over " : "at ") + change.name;
        scenario.pages.push_back(page);
        number++;
    }
    expect_pages(scenario);
    return scenario;
}

// A budget table that leaves the last placement of band 0 out of band 0, with band
// 0's figures made to match and band 1's grown by the record read the walker makes
// there. The walker reads that record in band 1, sees that it starts in band 0 and
// spoils from band 1 (reason 4). Band 0 itself cannot be caught and is sent without
// the placement.
Scenario scenario_hidden_record()
{
    casegen::Spec spec;
    spec.kind = "short";
    spec.seed = 13;
    spec.lines = 16;
    casegen::Case c = casegen::make_case(spec);
    Scenario scenario;
    scenario.name = "hidden_record";
    load_case(scenario, c);

    std::map<uint16_t, ObjectLayout> layouts;
    for (const casegen::CaseObject& object : c.objects)
        layouts[object.number] = object.encoded.layout;
    const PageBuild& build = c.pages[0].build;
    std::vector<Placement> fewer;
    for (size_t i = 0; i + 1 < build.list_to_input.size(); i++)
        fewer.push_back(c.pages[0].placements[build.list_to_input[i]]);
    PageBuild without = build_page(build.header.page_number, 16, fewer, layouts);
    rewrite_page(scenario, 0, [&](std::vector<uint8_t>& b) {
        uint32_t table = load_u32(b, 12);
        store_u32(b, table + 0, without.figures[0].reads);
        store_u32(b, table + 4, without.figures[0].bytes);
        store_u32(b, table + 8, without.figures[0].lane_cycles);
        store_u32(b, table + 12, without.figures[0].placements);
        // band 1 also counts the record read that the walker will make there
        store_u32(b, table + 16, load_u32(b, table + 16) + 1);
        store_u32(b, table + 20, load_u32(b, table + 20) + 24);
        fix_table_crc(b);
    });
    expect_pages(scenario);
    PageSpec& page = scenario.pages[0];
    page.spoil_band = 1;
    page.spoil_reason = 4;
    page.fetch_spoil = true;
    page.exact_bands = 0;
    page.measured = {without.figures[0]};
    return scenario;
}

// Band 1's budget entry one placement over or under the placements that cross it. With
// one over, the walker reads the first record of band 2 and spoils before band 1 is
// fetched. The spoiled band's status must carry the figures counted up to the
// difference, which the case gives, and the bands ended after it must give none.
Scenario scenario_budget_places(bool more)
{
    casegen::Spec spec;
    spec.kind = more ? "budget_places_more" : "budget_places_fewer";
    spec.lines = 24;
    casegen::Case c = casegen::make_case(spec);
    Scenario scenario;
    scenario.name = spec.kind;
    load_case(scenario, c);
    expect_pages(scenario);
    PageSpec& page = scenario.pages[0];
    if (page.spoil_band != c.counted_band || page.spoil_reason != 4)
        throw std::logic_error("the model does not spoil band " + std::to_string(c.counted_band) + " with reason 4");
    page.status_band = c.counted_band;
    page.status_figures = c.counted;
    return scenario;
}

// A masked line whose segment is exactly 1,018 words, printed clean. Grown, its
// tile-row header takes one word more with every length and the CRC kept
// consistent: a segment of 1,019 words, code 7 against that line
Scenario scenario_segment(bool grow)
{
    Scenario scenario;
    scenario.name = grow ? "long_segment" : "segment_at_limit";
    PageMaker maker(scenario);
    int width = 0;
    uint16_t object = 0;
    uint32_t block = 0;
    for (int w = 3712; w >= 1024 && !width; w -= 64) {
        try {
            Scenario probe;
            PageMaker trial(probe);
            uint16_t number = trial.object(w, 16, true);
            (void)number;
            width = w;
        } catch (const std::invalid_argument&) {
        }
    }
    object = maker.object(width, 16, true);
    DirectoryEntry entry = scenario.directory[object];
    std::vector<uint8_t> header = scenario.ram.read(entry.base_address(), 8 * 16 + 8);
    HeaderCheck check = parse_tile_row_header(header.data(), header.size(), 16);
    block = line_block_bytes(check.header.blocks[4]) / 4;
    if (block > 1007 || block < 900)
        throw std::logic_error("no line block for the segment case");

    // mask line 4 takes the rest of the code buffer
    Placement masked = place(object, 0, 0, 0xF, 0);
    masked.mask = MaskRaster(width, 16, 1);
    int mask_words = int(1013 - block);
    for (int y = 0; y < 16; y++)
        mask_runs(*masked.mask, y, y == 4 ? 2 * mask_words : 2);
    PageBuild build = maker.build(40, 16, {masked});
    maker.add(build, grow ? "segment at 1,018 words, then grown" : "segment at 1,018 words");
    if (!grow) {
        expect_pages(scenario);
        if (!scenario.pages[0].reports.empty() || scenario.pages[0].spoil_band >= 0)
            throw std::logic_error("the model spoils a segment at the limit");
        return scenario;
    }

    // grow line 4's color 3 block by 4 bytes
    header[3] += 4;
    if (header[3] < 4)
        throw std::logic_error("row length carry");
    uint32_t second = load32(&header[8 + 8 * 4]);
    store32(&header[8 + 8 * 4], second + 4);
    store32(&header[8 * 16 + 4], crc32(header.data(), 8 * 16 + 4));
    scenario.ram.write(entry.base_address(), header);
    scenario.directory[object].size_words += 1;

    expect_pages(scenario);
    return scenario;
}

// The HyperRAM array is lost while band 1 is fetched: the page is spoiled with
// reason 3, and its pins stay out of the cleared directory
Scenario scenario_array_lost()
{
    Scenario scenario = from_case("dense", 32, 4);
    scenario.array_lost_band = 1;
    PageSpec& page = scenario.pages[0];
    page.spoil_band = 1;
    page.spoil_band_any = true;
    page.spoil_reason = 3;
    page.fetch_spoil = false;
    page.exact_bands = 0;
    return scenario;
}

// Smoke check of knockout groups: the spot page of spot_short and the same placements
// without groups, both printed clean, then the spot page again with the budget table of
// the page without groups. That table leaves out the clears' lane cycles, so the third
// page must be spoiled from band 0 for a budget difference (reason 4).
Scenario scenario_spot_smoke()
{
    Scenario scenario = from_case("spot_short", 24, 1);
    scenario.name = "spot_smoke";
    const PageSpec spot = scenario.pages[0];
    std::vector<uint8_t> bytes = scenario.ram.read(spot.address, spot.size);
    std::vector<uint8_t> plain = scenario.ram.read(scenario.pages[1].address, scenario.pages[1].size);
    uint32_t table = load_u32(bytes, 12);
    uint32_t plain_table = load_u32(plain, 12);
    uint32_t bands = load_u32(bytes, 4) >> 16;
    if (load_u32(bytes, 24) == 0 || load_u32(plain, 24) != 0 || (load_u32(plain, 4) >> 16) != bands)
        throw std::logic_error("spot_short no longer gives a spot page and a page without groups");
    std::copy(plain.begin() + plain_table, plain.begin() + plain_table + 16 * bands, bytes.begin() + table);
    fix_table_crc(bytes);
    store_u32(bytes, 4, (load_u32(bytes, 4) & 0xFFFF0000u) | 3u);
    store_u32(bytes, 28, crc32(bytes.data(), 28));

    PageSpec stale;
    stale.address = (scenario.pages[1].address + scenario.pages[1].size + 4095u) & ~4095u;
    stale.size = uint32_t(bytes.size());
    stale.name = "spot page with a budget table without clears";
    scenario.ram.write(stale.address, bytes);
    scenario.pages.push_back(stale);
    expect_pages(scenario);
    if (scenario.pages[2].spoil_band != 0 || scenario.pages[2].spoil_reason != 4)
        throw std::logic_error("the model does not spoil the spot page with the stale table from band 0");
    return scenario;
}

// ---------------------------------------------------------------------------
// Knockout groups, checked against the spot format rather than the model
// ---------------------------------------------------------------------------

const GroupTable spot_table = {0, 0xF, 0x6, 0x9};

// A page of three bands with every kind of descriptor word 0: a knockout placement
// with a clear set continuing over the bands, an overprint placement, a group inside
// its enables (empty clear set), an eraser of an object with empty line blocks, a
// placement without a group and a masked spot placement
PageBuild spot_page(PageMaker& maker, uint16_t number, bool with_groups)
{
    uint16_t tall = maker.object(512, 20, false);
    uint16_t noisy = maker.object(272, 9, true);
    uint16_t wide = maker.object(1024, 8, false);
    uint16_t hollow = maker.hollow(528, 16);

    std::vector<Placement> list;
    auto add = [&](Placement p, MergeMode mode, uint8_t group) {
        p.mode = mode;
        p.group = with_groups ? group : 0;
        p.paint_order = uint16_t(list.size());
        list.push_back(p);
    };
    Placement continuing = place(tall, 100, 2, 0x1);
    continuing.mask = MaskRaster(512, 20, 1);
    for (int y = 0; y < 20; y++)
        for (int x = 0; x < 512; x++)
            continuing.mask->set(x, y, (x / 29 + y) % 3 != 0);
    add(continuing, MergeMode::knockout, 1);
    add(place(noisy, 300, 5, 0xF), MergeMode::overprint, 0);
    add(place(wide, 2000, 8, 0x7), MergeMode::knockout, 2);
    add(place(hollow, 4000, 4, 0x0), MergeMode::knockout, 3);
    add(place(noisy, 7000, 12, 0xF), MergeMode::knockout, 0);
    Placement masked = place(wide, 6000, 16, 0x8);
    masked.mask = MaskRaster(1024, 8, 1);
    for (int y = 0; y < 8; y++)
        mask_runs(*masked.mask, y, 2 + 4 * y);
    add(masked, MergeMode::knockout, 2);
    return maker.build(number, 24, list, with_groups ? spot_table : GroupTable{});
}

int record_with(const PageBuild& build, const std::function<bool(const PlacementRecord&)>& test)
{
    for (size_t i = 0; i < build.records.size(); i++)
        if (test(build.records[i]))
            return int(i);
    throw std::logic_error("the spot page has no record of the kind the scenario needs");
}

void set_page_number(std::vector<uint8_t>& bytes, uint16_t number)
{
    store_u32(bytes, 4, (load_u32(bytes, 4) & 0xFFFF0000u) | number);
    store_u32(bytes, 28, crc32(bytes.data(), 28));
}

// The spot page printed clean, its descriptors and busiest lane figures checked against
// the format, then a copy whose budget table gives the lane figures of the release 1.1
// cost without the clears, which must spoil for a budget difference (reason 4) from
// the first band whose figure differs
Scenario scenario_spot_budget()
{
    Scenario scenario;
    scenario.name = "spot_budget";
    PageMaker maker(scenario);
    PageBuild build = spot_page(maker, 41, true);
    maker.add(build, "spot page");

    std::vector<uint8_t> bytes = build.bytes;
    uint32_t table = load_u32(bytes, 12);
    set_page_number(bytes, 42);
    std::vector<uint32_t> figures;
    std::vector<uint32_t> release;
    expected_bands(scenario.ram, scenario.directory, scenario.pages[0].address, 3, &figures);
    expected_bands(scenario.ram, scenario.directory, scenario.pages[0].address, 3, &release, true);
    int differs = -1;
    for (int band = 0; band < 3; band++) {
        if (load_u32(build.bytes, table + 16 * band + 8) != figures[band])
            throw std::logic_error("the page builder's busiest lane figure of band " + std::to_string(band) + " is " +
                                   std::to_string(load_u32(build.bytes, table + 16 * band + 8)) +
                                   ", the specification's cost gives " + std::to_string(figures[band]));
        store_u32(bytes, table + 16 * band + 8, release[band]);
        if (differs < 0 && release[band] != figures[band])
            differs = band;
        std::printf("  band %d: busiest lane %u with the clears, %u by the release 1.1 cost\n", band, figures[band],
                    release[band]);
    }
    if (differs < 0)
        throw std::logic_error("the clears change no band's busiest lane figure");
    fix_table_crc(bytes);
    maker.add_bytes(bytes, "spot page with the release 1.1 lane figures");
    expect_pages(scenario);

    scenario.pages[0].format_lane = figures;
    PageSpec& stale = scenario.pages[1];
    if (stale.spoil_band != differs || stale.spoil_reason != 4)
        std::printf("  note: the model spoils the stale page from band %d reason %d\n", stale.spoil_band,
                    stale.spoil_reason);
    stale.admitted = true;
    stale.refuse_reason = 0;
    stale.spoil_band = differs;
    stale.spoil_reason = 4;
    stale.fetch_spoil = true;
    stale.format_lane = figures;
    return scenario;
}

// The descriptor word 0 of every kind of placement; the segments compare each lane
// word with the format's word 0, and the page must hold each kind
Scenario scenario_spot_descriptor()
{
    Scenario scenario;
    scenario.name = "spot_descriptor";
    PageMaker maker(scenario);
    PageBuild build = spot_page(maker, 43, true);
    uint32_t word6 = load_u32(build.bytes, 24);
    uint32_t list = load_u32(build.bytes, 16);
    int with_clears = 0, overprint = 0, empty_clears = 0, continuing = 0;
    for (size_t i = 0; i < build.records.size(); i++) {
        uint32_t d0 = format_descriptor_word0(load_u32(build.bytes, list + 24 * uint32_t(i)), word6);
        const PlacementRecord& r = build.records[i];
        with_clears += (d0 >> 22) != 0;
        overprint += r.mode == MergeMode::overprint && (d0 >> 22) == 0;
        empty_clears += r.group != 0 && (d0 >> 22) == 0;
        continuing += (d0 >> 22) != 0 && r.last_band() > r.first_band();
    }
    std::printf("  descriptor word 0 kinds: %d with a clear set (%d continuing), %d overprint, %d group inside "
                "the enables\n",
                with_clears, continuing, overprint, empty_clears);
    if (!with_clears || !overprint || !empty_clears || !continuing)
        throw std::logic_error("the spot page lacks a kind of descriptor word 0");
    maker.add(build, "spot page");
    maker.add(spot_page(maker, 44, false), "the same placements without groups");
    expect_pages(scenario);
    std::vector<uint32_t> figures;
    expected_bands(scenario.ram, scenario.directory, scenario.pages[0].address, 3, &figures);
    scenario.pages[0].format_lane = figures;
    return scenario;
}

// Each refusal of the format, with its reason and record from the format
Scenario scenario_spot_refusals()
{
    Scenario scenario;
    scenario.name = "spot_refusals";
    PageMaker maker(scenario);
    PageBuild build = spot_page(maker, 50, true);
    uint32_t list = load_u32(build.bytes, 16);
    int grouped = record_with(build, [](const PlacementRecord& r) { return r.group != 0 && r.group != 3; });
    int third = record_with(build, [](const PlacementRecord& r) { return r.group == 3; });
    int later = record_with(build, [&](const PlacementRecord& r) { return r.group != 0 && &r != &build.records[0]; });

    struct Refusal {
        const char* name;
        int reason;
        int detail;
        std::function<void(std::vector<uint8_t>&)> change;
    };
    auto word0 = [&](std::vector<uint8_t>& b, int record, uint32_t set) {
        store_u32(b, list + 24 * uint32_t(record), load_u32(b, list + 24 * uint32_t(record)) | set);
    };
    auto outside = [&](std::vector<uint8_t>& b, int record) {
        uint32_t at = list + 24 * uint32_t(record) + 4;
        int width = build.records[record].width;
        store_u32(b, at, (load_u32(b, at) & 0xFFFF0000u) | uint32_t(page_width - width + 16));
    };
    auto word6 = [&](std::vector<uint8_t>& b, uint32_t value) {
        store_u32(b, 24, value);
        store_u32(b, 28, crc32(b.data(), 28));
    };
    const std::vector<Refusal> refusals = {
        {"overprint placement with a group", 9, grouped,
         [&](std::vector<uint8_t>& b) { word0(b, grouped, 1u << 16); fix_record_crc(b, grouped); }},
        {"group with a zero color set", 9, third,
         [&](std::vector<uint8_t>& b) { word6(b, group_table_word(spot_table) & ~0xF000u); }},
        {"word 6 bit 0", 1, 0, [&](std::vector<uint8_t>& b) { word6(b, group_table_word(spot_table) | 0x1u); }},
        {"word 6 bit 3", 1, 0, [&](std::vector<uint8_t>& b) { word6(b, group_table_word(spot_table) | 0x8u); }},
        {"word 6 bit 16", 1, 0, [&](std::vector<uint8_t>& b) { word6(b, group_table_word(spot_table) | 0x10000u); }},
        {"word 6 bit 31", 1, 0,
         [&](std::vector<uint8_t>& b) { word6(b, group_table_word(spot_table) | 0x80000000u); }},
        {"record bit 24", 9, grouped,
         [&](std::vector<uint8_t>& b) { word0(b, grouped, 1u << 24); fix_record_crc(b, grouped); }},
        {"group fault and geometry fault in one record", 9, grouped,
         [&](std::vector<uint8_t>& b) {
             word0(b, grouped, 1u << 16);
             outside(b, grouped);
             fix_record_crc(b, grouped);
         }},
        {"group fault with a bad record CRC", 8, grouped,
         [&](std::vector<uint8_t>& b) { word0(b, grouped, 1u << 16); }},
        {"geometry fault before a later group fault", 10, 0,
         [&](std::vector<uint8_t>& b) {
             outside(b, 0);
             fix_record_crc(b, 0);
             word0(b, later, 1u << 16);
             fix_record_crc(b, later);
         }},
    };
    uint16_t number = 51;
    for (const Refusal& refusal : refusals) {
        std::vector<uint8_t> bytes = build.bytes;
        refusal.change(bytes);
        set_page_number(bytes, number++);
        maker.add_bytes(bytes, refusal.name);
    }
    maker.add(build, "spot page");
    maker.add(spot_page(maker, number++, false), "the same placements without groups");
    expect_pages(scenario);
    for (size_t i = 0; i < refusals.size(); i++) {
        const PageSpec& page = scenario.pages[i];
        if (page.admitted || page.refuse_reason != refusals[i].reason)
            throw std::logic_error(std::string(refusals[i].name) + ": the model gives reason " +
                                   std::to_string(page.admitted ? 0 : page.refuse_reason) + ", the scenario " +
                                   std::to_string(refusals[i].reason));
        require_detail(page, refusals[i].detail);
    }
    return scenario;
}

// Page 0 of short at three bands spoiled from outside the fetcher after every lane has
// band 1's last data word, while the fetcher waits to hand out band 1's ends. A lane's
// report is followed by a clean copy of the page, which must print in full; the array
// lost frees every object, so nothing follows it.
Scenario scenario_late_spoil(bool lost, int offset)
{
    Scenario scenario = from_case("short", 24, 1);
    scenario.name = lost ? "late_lost" : "late_report";
    scenario.late_spoil_band = 1;
    scenario.late_spoil_offset = offset;
    scenario.late_spoil_lost = lost;
    scenario.device_timing = true;
    scenario.stall_lanes = false;
    scenario.lane_rate = 100;

    PageSpec& page = scenario.pages[0];
    std::vector<uint8_t> bytes = scenario.ram.read(page.address, page.size);
    PageHeader header = PageHeader::decode(bytes.data());
    LaneReport& report = scenario.late_spoil_report;
    report.object = PlacementRecord::decode(&bytes[header.list_offset]).object;
    report.code = int(CorruptCode::crc);
    report.line = 1;
    report.color = 2;
    report.column = 3;
    if (!lost) {
        set_page_number(bytes, uint16_t(page.number + 1));
        uint32_t address = (page.address + page.size + 4095u) & ~4095u;
        scenario.ram.write(address, bytes);
        PageSpec copy;
        copy.address = address;
        copy.size = uint32_t(bytes.size());
        copy.name = "clean copy";
        scenario.pages.push_back(copy);
        expect_pages(scenario);
    }

    PageSpec& spoiled = scenario.pages[0];
    spoiled.spoil_band = 0;
    spoiled.spoil_band_any = true;
    spoiled.spoil_reason = lost ? 3 : 1;
    spoiled.fetch_spoil = false;
    spoiled.exact_bands = 0;
    if (!lost) {
        CorruptReport corrupt;
        corrupt.code = CorruptCode::crc;
        corrupt.object = report.object;
        corrupt.line = report.line;
        corrupt.color = report.color;
        corrupt.column = report.column;
        spoiled.reports = {corrupt};
        spoiled.report_band_any = true;
    }
    return scenario;
}

struct Entry {
    std::string name;
    std::function<Scenario()> make;
    uint64_t limit;
    std::string known_miss = "";  // a design fault that fails the case with this message
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string only;
    uint64_t cycle_limit = 0;
    for (int i = 1; i < argc; i++)
        if (std::strncmp(argv[i], "+case=", 6) == 0)
            only = argv[i] + 6;
        else if (std::strcmp(argv[i], "+keep") == 0)
            keep_going = true;
        else if (std::strcmp(argv[i], "+finish_log") == 0)
            finish_log = true;
        else if (std::strncmp(argv[i], "+vcd=", 5) == 0)
            trace_path = argv[i] + 5;
        else if (std::strncmp(argv[i], "+seed=", 6) == 0)
            random_state = 0x2545F4914F6CDD1Dull ^ (std::strtoull(argv[i] + 6, nullptr, 10) * 0x9E3779B97F4A7C15ull);
        else if (std::strncmp(argv[i], "+limit=", 7) == 0)
            cycle_limit = std::strtoull(argv[i] + 7, nullptr, 10);

    std::vector<Entry> entries = {
        {"dense", [] { return from_case("dense", 32, 1); }, 2000000},
        {"mask_edges", [] { return from_case("mask_edges", 112, 1); }, 2000000},
        {"paint_order", [] { return from_case("paint_order", 4096, 1); }, 8000000},
        {"short", [] { return from_case("short", 16, 1); }, 1000000},
        {"masked256", [] { return from_case("masked256", 16, 1); }, 2000000},
        {"random_7", [] { return from_case("random", 64, 7); }, 2000000},
        {"random_11", [] { return from_case("random", 64, 11); }, 2000000},
        {"long_line_block", scenario_long_line_block, 2000000},
        {"segment_at_limit", [] { return scenario_segment(false); }, 2000000},
        {"long_segment", [] { return scenario_segment(true); }, 2000000},
        {"corrupt_7_segment", [] { return from_case("corrupt_7_segment", 64); }, 2000000},
        {"corrupt_7_length", [] { return from_case("corrupt_7_length", 64); }, 2000000},
        {"corrupt_7", [] { return from_case("corrupt_7", 64); }, 2000000},
        {"corrupt_7_count", [] { return from_case("corrupt_7_count", 64); }, 2000000},
        {"corrupt_8_count", [] { return from_case("corrupt_8_count", 64); }, 2000000},
        {"corrupt_8_crc", [] { return from_case("corrupt_8_crc", 64); }, 2000000},
        {"lane_corrupt_6", [] { return scenario_lane_fault("corrupt_6"); }, 2000000},
        {"lane_corrupt_8", [] { return scenario_lane_fault("corrupt_8"); }, 2000000},
        {"budget_limit", scenario_budget_limit, 6000000},
        {"late_band", [] { return from_case("late_band", 24, 1); }, 2000000},
        {"starved_lane", [] { return from_case("starved_lane", 24, 1); }, 4000000},
        {"dense_timed", [] { return timed(from_case("dense", 32, 1)); }, 2000000},
        {"masked256_timed", [] { return timed(from_case("masked256", 16, 1)); }, 2000000},
        {"random_11_timed", [] { return timed(from_case("random", 64, 11)); }, 2000000},
        {"paint_order_timed", [] { return timed(from_case("paint_order", 256, 1)); }, 2000000},
        {"paint_order_paced", scenario_paint_order_paced, 40000000},
        {"budget_limit_timed", [] { return timed(scenario_budget_limit()); }, 6000000},
        {"budget_all", [] { return from_case("budget_all", 8, 1); }, 6000000},
        {"budget_all_timed", [] { return timed(from_case("budget_all", 8, 1)); }, 6000000},
        {"starved_lane_timed", [] { return timed(from_case("starved_lane", 24, 1)); }, 4000000},
        {"budget_table_at_limit", [] { return scenario_budget_table(false); }, 3000000},
        {"budget_table_over", [] { return scenario_budget_table(true); }, 2000000},
        {"budget_difference", scenario_budget_difference, 2000000},
        {"hidden_record", scenario_hidden_record, 1000000},
        {"budget_places_more", [] { return scenario_budget_places(true); }, 1000000},
        {"budget_places_fewer", [] { return scenario_budget_places(false); }, 1000000},
        {"memory_error", scenario_memory_error, 2000000},
        {"pins_missing", scenario_pins, 3000000},
        {"slow_lanes", scenario_slow_lanes, 4000000},
        {"walker_error", scenario_walker_error, 2000000},
        {"array_lost", scenario_array_lost, 2000000},
        {"abort_pending", scenario_abort_pending, 2000000},
        {"header_wait", [] { return scenario_header_wait("header_wait", 90); }, 2000000},
        {"header_wait_held", [] { return scenario_header_wait("header_wait_held", 40); }, 2000000},
        {"deferred_spoil", scenario_deferred_spoil, 2000000},
        {"invalid_pages", scenario_invalid, 3000000},
        {"page_over_size", scenario_page_over_size, 1000000},
        {"pin_limit", scenario_pin_limit, 1000000},
        {"missing_and_bad", scenario_missing_and_bad, 1000000},
        {"refuse_order", [] { return from_case("refuse_order", 16, 1); }, 2000000},
        {"spot_smoke", scenario_spot_smoke, 3000000},
        {"spot_descriptor", scenario_spot_descriptor, 3000000},
        {"spot_budget", scenario_spot_budget, 3000000},
        {"spot_refusals", scenario_spot_refusals, 3000000},
    };

    // The spoil swept across the end of band 1's fetch, a clock at a time
    for (int offset = 0; offset <= late_sweep_last; offset++) {
        entries.push_back({"late_report_" + std::to_string(offset), [offset] { return scenario_late_spoil(false, offset); },
                           100000});
        entries.push_back({"late_lost_" + std::to_string(offset), [offset] { return scenario_late_spoil(true, offset); },
                           100000});
    }

    int failed = 0;
    int misses = 0;
    int ran = 0;
    for (Entry& entry : entries) {
        if (!only.empty() && entry.name != only)
            continue;
        ran++;
        failure.clear();
        failure_count = 0;
        known_count = 0;
        known_pattern = entry.known_miss;
        run_on = !entry.known_miss.empty();
        std::printf("case %s\n", entry.name.c_str());
        std::fflush(stdout);
        Scenario scenario;
        try {
            scenario = entry.make();
        } catch (const std::exception& error) {
            std::printf("case %s: FAIL: the case cannot be built: %s\n", entry.name.c_str(), error.what());
            failed++;
            continue;
        }
        Bench bench(scenario);
        bool ok = bench.run(cycle_limit ? cycle_limit : entry.limit);
        std::printf("case %s: %s after %llu cycles, longest read stall %llu%s%s\n", entry.name.c_str(),
                    ok ? "pass" : "FAIL", (unsigned long long)bench.cycles(), (unsigned long long)bench.max_stall(),
                    ok ? "" : ": ", ok ? "" : failure.c_str());
        std::fflush(stdout);
        if (!entry.known_miss.empty()) {
            if (ok) {
                std::printf("case %s: FAIL: listed as a known miss but passed\n", entry.name.c_str());
                failed++;
            } else if (failure_count == known_count) {
                std::printf("case %s: MISS (known design fault): %d errors, every one \"%s\"\n", entry.name.c_str(),
                            failure_count, entry.known_miss.c_str());
                misses++;
            } else {
                std::printf("case %s: FAIL: known miss with %d other errors\n", entry.name.c_str(),
                            failure_count - known_count);
                failed++;
            }
        } else if (!ok) {
            failed++;
        }
    }
    if (ran == 0) {
        std::printf("FAIL tb_rme_scheduler: no case named %s\n", only.c_str());
        return 1;
    }

    // the sweep must start before band 1's ends go out and reach past them
    if (only.empty()) {
        long long first_end = -1;
        for (const auto& [raised, end] : late_sweep)
            if (end >= 0 && (first_end < 0 || end < first_end))
                first_end = end;
        bool before = false, after = false;
        for (const auto& [raised, end] : late_sweep) {
            before = before || (first_end >= 0 && raised < first_end);
            after = after || (first_end >= 0 && raised >= first_end);
        }
        std::printf("late spoils: %zu runs, band 1's first end word at the earliest %lld cycles after its last data "
                    "word, spoils raised %s and %s it\n",
                    late_sweep.size(), first_end, before ? "before" : "never before", after ? "after" : "never after");
        if (!before || !after) {
            std::printf("late spoils: FAIL: the sweep does not span the end of band 1's fetch\n");
            failed++;
        }
    }
    if (failed) {
        std::printf("FAIL tb_rme_scheduler: %d of %d cases failed\n", failed, ran);
        return 1;
    }
    if (misses)
        std::printf("PASS tb_rme_scheduler, %d known miss\n", misses);
    else
        std::printf("PASS tb_rme_scheduler\n");
    return 0;
}
