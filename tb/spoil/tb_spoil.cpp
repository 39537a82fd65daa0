// Spoil unit testbench
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "../coverage.h"
#include "Vrme_scheduler_spoil.h"
#include "verilated.h"

namespace {

constexpr int lanes = 8;
constexpr int colors = 4;
constexpr int source_fetcher = 8;
constexpr int source_lost = 9;

// The end marker reaches the sequencer's hand-over at least 6 clocks after it
// is taken, and the sequencer waits 16 more. A line of the band can start in the
// clock after the hand-over, so the spoil must be at the sequencer's input one
// clock before it.
constexpr int end_to_handover = 6;
constexpr int settle = 16;
constexpr int deadline_after_end = end_to_handover + settle - 1;

constexpr int no_band = 1 << 20;

constexpr int reason_tile = 1;
constexpr int reason_mask = 2;
constexpr int reason_memory = 3;
constexpr int code_mask = 8;

struct Report {
    long cycle = 0;
    int source = 0;
    int code = 0;
    int object = 0;
    int row = 0;
    int line = 0;
    int color = 0;
    int column = 0;
    // fetcher only
    int slot = 0;
    int band = 0;
    int reason = 0;
    bool with_report = true;
};

struct Page {
    int number = 0;
    int bands = 0;
    int slot = 0;
    long begin = 0;
    int start = 0;
};

// Reports that spoil one page, as the testbench attributes them
struct Expected {
    int page = 0;
    int band = -1;
    std::vector<int> reasons;
    long raised = 0;
    long deadline = 0;
    long band_end = 0;
    std::vector<Report> reported;
    long first_lane_cycle = -1;
    std::vector<int> first_lanes;
    long lost_cycle = -1;
    long fetch_report_cycle = -1;
    int reports_seen = 0;
};

struct Scenario {
    std::string name;
    std::vector<Page> pages;
    // end cycle of each color, per lane and band counted from the first page
    std::vector<std::vector<std::array<long, colors>>> ends;
    std::vector<Report> reports;
    long length = 0;

    Scenario() : ends(lanes) {}

    void page(int number, int bands, int slot, long begin)
    {
        Page page;
        page.number = number;
        page.bands = bands;
        page.slot = slot;
        page.begin = begin;
        page.start = pages.empty() ? 0 : pages.back().start + pages.back().bands;
        pages.push_back(page);
    }

    // every lane and color of the next band ends at cycle, with a skew per lane
    void band_end(long cycle, const std::array<int, lanes>& skew = {})
    {
        for (int lane = 0; lane < lanes; lane++)
            lane_end(lane, cycle + skew[lane]);
    }

    void lane_end(int lane, long cycle, const std::array<int, colors>& early = {})
    {
        std::array<long, colors> end;
        for (int color = 0; color < colors; color++)
            end[color] = cycle - early[color];
        ends[lane].push_back(end);
    }

    void lane_report(long cycle, int lane, int code = 6, int object = 0x123, int row = 0x456, int line = 5,
                     int color = 2, int column = 17)
    {
        Report report;
        report.cycle = cycle;
        report.source = lane;
        report.code = code;
        report.object = object & 0x7FF;
        report.row = row & 0xFFF;
        report.line = line & 0xF;
        report.color = color & 3;
        report.column = column & 0x1F;
        reports.push_back(report);
    }

    void fetch(long cycle, int slot, int band, int reason, bool with_report, int code = 7, int object = 0x2AB,
               int row = 0x3CD, int line = 9)
    {
        Report report;
        report.cycle = cycle;
        report.source = source_fetcher;
        report.slot = slot;
        report.band = band;
        report.reason = reason;
        report.with_report = with_report;
        report.code = code;
        report.object = object;
        report.row = row;
        report.line = line;
        reports.push_back(report);
    }

    void lost(long cycle)
    {
        Report report;
        report.cycle = cycle;
        report.source = source_lost;
        reports.push_back(report);
    }

    // all lanes, the fetcher and a HyperRAM error in one clock
    void burst(long cycle, int fetch_slot, int fetch_band, bool fetch_report = true)
    {
        for (int lane = 0; lane < lanes; lane++)
            lane_report(cycle, lane, lane == 4 ? code_mask : 1 + lane % 6, 0x100 + lane, 0x200 + lane, lane,
                        lane & 3, 3 * lane);
        fetch(cycle, fetch_slot, fetch_band, reason_tile, fetch_report);
        lost(cycle);
    }
};

long band_finish(const std::array<long, colors>& end) { return *std::max_element(end.begin(), end.end()); }

// Bands a lane had completed before a cycle, counted from the first page
int completed_before(const Scenario& scenario, int lane, long cycle)
{
    int count = 0;
    for (const auto& end : scenario.ends[lane])
        if (band_finish(end) < cycle)
            count++;
    return count;
}

int page_of(const Scenario& scenario, int global_band)
{
    for (size_t page = 0; page < scenario.pages.size(); page++)
        if (global_band < scenario.pages[page].start + scenario.pages[page].bands)
            return int(page);
    return -1;
}

// The oldest page that some lane has not finished before a cycle
int merge_page(const Scenario& scenario, long cycle)
{
    int least = 1 << 30;
    for (int lane = 0; lane < lanes; lane++)
        least = std::min(least, completed_before(scenario, lane, cycle));
    return page_of(scenario, least);
}

long band_end_cycle(const Scenario& scenario, int global_band)
{
    long last = -1;
    for (int lane = 0; lane < lanes; lane++)
        if (global_band < int(scenario.ends[lane].size()))
            last = std::max(last, band_finish(scenario.ends[lane][global_band]));
    return last;
}

class Bench {
public:
    explicit Bench(const Scenario& scenario) : s_(scenario), dut_(new Vrme_scheduler_spoil) {}

    bool run();
    const std::vector<Expected>& expected() const { return expected_; }
    int reports_counted() const { return reports_counted_; }
    // failures other than a lost spoil or a lost status report
    int other_errors() const { return other_errors_; }

private:
    void attribute();
    void drive(long cycle);
    void observe(long cycle);
    void check_end();
    void error(const std::string& text, bool known_kind = false)
    {
        std::printf("  error: %s\n", text.c_str());
        errors_++;
        if (!known_kind)
            other_errors_++;
    }

    const Scenario& s_;
    std::unique_ptr<Vrme_scheduler_spoil> dut_;
    std::vector<Expected> expected_;
    std::vector<int> sequencer_hits(long cycle, int band) const;

    std::vector<int> spoiled_band_;
    std::vector<long> spoiled_cycle_;
    std::vector<int> spoiled_reason_;
    std::vector<std::string> notes_;
    int errors_ = 0;
    int other_errors_ = 0;
    int reports_counted_ = 0;
    int reports_base_ = -1;
};

void set_field(uint32_t* words, int lsb, int width, uint32_t value)
{
    for (int bit = 0; bit < width; bit++) {
        uint32_t& word = words[(lsb + bit) / 32];
        uint32_t mask = 1u << ((lsb + bit) % 32);
        word = ((value >> bit) & 1) ? (word | mask) : (word & ~mask);
    }
}

// Give every report the page and band it spoils
void Bench::attribute()
{
    expected_.assign(s_.pages.size(), Expected());
    spoiled_band_.assign(s_.pages.size(), no_band);
    spoiled_cycle_.assign(s_.pages.size(), 0);
    spoiled_reason_.assign(s_.pages.size(), 0);
    for (size_t page = 0; page < s_.pages.size(); page++)
        expected_[page].page = int(page);

    for (const auto& report : s_.reports) {
        int page = -1;
        int band = 0;
        if (report.source < lanes) {
            int global = completed_before(s_, report.source, report.cycle);
            page = page_of(s_, global);
            band = global - s_.pages[page].start;
        } else if (report.source == source_fetcher) {
            for (size_t entry = 0; entry < s_.pages.size(); entry++)
                if (s_.pages[entry].slot == report.slot && s_.pages[entry].begin < report.cycle)
                    page = int(entry);
            band = report.band;
        } else {
            page = merge_page(s_, report.cycle);
            int least = 1 << 30;
            for (int lane = 0; lane < lanes; lane++)
                least = std::min(least, completed_before(s_, lane, report.cycle));
            band = least - s_.pages[page].start;
        }

        Expected& entry = expected_[page];
        int reason = report.source < lanes ? (report.code == code_mask ? reason_mask : reason_tile)
                   : report.source == source_fetcher ? report.reason : reason_memory;
        if (entry.band < 0 || band < entry.band) {
            entry.band = band;
            entry.reasons.assign(1, reason);
            entry.raised = report.cycle;
        } else if (band == entry.band) {
            entry.reasons.push_back(reason);
            entry.raised = std::min(entry.raised, report.cycle);
        }
        if (report.source < lanes) {
            if (entry.first_lane_cycle < 0 || report.cycle < entry.first_lane_cycle) {
                entry.first_lane_cycle = report.cycle;
                entry.first_lanes.clear();
            }
            if (report.cycle == entry.first_lane_cycle)
                entry.first_lanes.push_back(report.source);
            Report copy = report;
            copy.band = band;
            entry.reported.push_back(copy);
        } else if (report.source == source_fetcher && report.with_report) {
            if (entry.fetch_report_cycle < 0)
                entry.fetch_report_cycle = report.cycle;
            entry.reported.push_back(report);
        } else if (report.source == source_lost) {
            if (entry.lost_cycle < 0)
                entry.lost_cycle = report.cycle;
        }
    }

    for (auto& entry : expected_) {
        if (entry.band < 0)
            continue;
        const Page& page = s_.pages[entry.page];
        entry.band_end = band_end_cycle(s_, page.start + entry.band);
        entry.deadline = entry.band_end + deadline_after_end;
    }
}

// The line sequencer's reading of a spoil that is at its input during a cycle:
// band b lands on the oldest page not yet handed over when b is one of the
// three bands after its last hand-over, and on the next one or two pages when
// b is 0 or 1 and the oldest page has one or two bands left. Every hand-over is
// taken as early as the end markers allow.
std::vector<int> Bench::sequencer_hits(long cycle, int band) const
{
    std::vector<int> hits;
    int merging = -1;
    int handed = 0;
    for (size_t page = 0; page < s_.pages.size() && merging < 0; page++) {
        handed = 0;
        for (int entry = 0; entry < s_.pages[page].bands; entry++) {
            long end = band_end_cycle(s_, s_.pages[page].start + entry);
            if (end >= 0 && end + end_to_handover + settle < cycle)
                handed++;
        }
        if (handed < s_.pages[page].bands)
            merging = int(page);
    }
    if (merging < 0)
        return hits;

    int bands = s_.pages[merging].bands;
    int left = bands - handed;
    bool has_next = merging + 1 < int(s_.pages.size());
    bool has_after = merging + 2 < int(s_.pages.size());
    bool next_multi = has_next && s_.pages[merging + 1].bands > 1;
    if (band < bands && band >= handed && band - handed < 3)
        hits.push_back(merging);
    if (has_next && ((left == 1 && (band == 0 || (band == 1 && next_multi))) || (left == 2 && band == 0)))
        hits.push_back(merging + 1);
    if (has_after && left == 1 && !next_multi && band == 0)
        hits.push_back(merging + 2);
    return hits;
}

void Bench::drive(long cycle)
{
    dut_->rst = cycle < 4;
    dut_->page_begin = 0;
    dut_->band_pushed = 0;
    dut_->lane_end_taken = 0;
    dut_->corrupt_valid = 0;
    dut_->fetch_spoil_valid = 0;
    dut_->fetch_report_valid = 0;
    dut_->array_lost = 0;

    // pages and their bands pushed to the lanes
    for (const auto& page : s_.pages) {
        if (page.begin == cycle) {
            dut_->page_begin = 1;
            dut_->page_slot = page.slot;
            dut_->page_bands = page.bands;
            dut_->page_number = page.number;
        }
        if (cycle > page.begin && cycle <= page.begin + page.bands)
            dut_->band_pushed = 1;
    }

    // band end markers
    uint32_t taken = 0;
    for (int lane = 0; lane < lanes; lane++)
        for (const auto& end : s_.ends[lane])
            for (int color = 0; color < colors; color++)
                if (end[color] == cycle)
                    taken |= 1u << (4 * lane + color);
    dut_->lane_end_taken = taken;

    // reports
    uint32_t object[3] = {0, 0, 0};
    uint32_t row[3] = {0, 0, 0};
    uint32_t code = 0, line = 0, color = 0;
    uint64_t column = 0;
    for (const auto& report : s_.reports) {
        if (report.cycle != cycle)
            continue;
        if (report.source < lanes) {
            int lane = report.source;
            dut_->corrupt_valid |= 1u << lane;
            set_field(&code, 4 * lane, 4, report.code);
            set_field(object, 11 * lane, 11, report.object);
            set_field(row, 12 * lane, 12, report.row);
            set_field(&line, 4 * lane, 4, report.line);
            set_field(&color, 2 * lane, 2, report.color);
            column |= uint64_t(report.column) << (5 * lane);
        } else if (report.source == source_fetcher) {
            dut_->fetch_spoil_valid = 1;
            dut_->fetch_spoil_slot = report.slot;
            dut_->fetch_spoil_band = report.band;
            dut_->fetch_spoil_reason = report.reason;
            dut_->fetch_report_valid = report.with_report;
            dut_->fetch_report_code = report.code;
            dut_->fetch_report_object = report.object;
            dut_->fetch_report_tile_row = report.row;
            dut_->fetch_report_line = report.line;
        } else {
            dut_->array_lost = 1;
        }
    }
    dut_->corrupt_code = code;
    for (int word = 0; word < 3; word++) {
        dut_->corrupt_object[word] = object[word];
        dut_->corrupt_tile_row[word] = row[word];
    }
    dut_->corrupt_line = line;
    dut_->corrupt_color = color;
    dut_->corrupt_column = column;
}

// Outputs as they stand during a cycle, before its closing edge
void Bench::observe(long cycle)
{
    if (dut_->rst)
        return;
    if (reports_base_ < 0)
        reports_base_ = dut_->status_reports;
    reports_counted_ = int(uint16_t(dut_->status_reports - reports_base_));

    if (dut_->spoil_valid) {
        int band = dut_->spoil_band;
        int reason = dut_->spoil_reason;
        std::vector<int> hits = sequencer_hits(cycle, band);
        std::string taken;
        for (int page : hits) {
            taken += " " + std::to_string(s_.pages[page].number);
            if (band < spoiled_band_[page]) {
                spoiled_band_[page] = band;
                spoiled_cycle_[page] = cycle;
                spoiled_reason_[page] = reason;
            }
        }
        std::printf("  spoil output: band %d reason %d at %ld, pages in the sequencer's window:%s\n", band, reason,
                    cycle, taken.empty() ? " none" : taken.c_str());
        if (hits.empty())
            notes_.push_back("spoil of band " + std::to_string(band) + " at " + std::to_string(cycle) +
                             " names no band in the sequencer's window");
    }

    if (dut_->report_valid) {
        int number = dut_->report_page;
        Expected* entry = nullptr;
        for (auto& candidate : expected_)
            if (s_.pages[candidate.page].number == number)
                entry = &candidate;
        if (!entry) {
            error("status report for page " + std::to_string(number) + ", which has no report");
            return;
        }
        entry->reports_seen++;
        const Report* found = nullptr;
        for (const auto& report : entry->reported)
            if (report.source == dut_->report_source && report.code == dut_->report_code &&
                report.object == dut_->report_object && report.row == dut_->report_tile_row &&
                report.line == dut_->report_line && report.band == dut_->report_band &&
                report.color == (report.source < lanes ? int(dut_->report_color) : report.color) &&
                report.column == (report.source < lanes ? int(dut_->report_column) : report.column) &&
                (report.source < lanes || (dut_->report_color == 0 && dut_->report_column == 0)))
                found = &report;
        std::printf("  report: page %d source %d code %d object %d tile row %d line %d color %d column %d band %d",
                    number, dut_->report_source, dut_->report_code, dut_->report_object, dut_->report_tile_row,
                    dut_->report_line, dut_->report_color, dut_->report_column, dut_->report_band);
        if (found)
            std::printf(", raised at %ld, after %ld clocks\n", found->cycle, cycle - found->cycle);
        else
            std::printf("\n");
        if (!found)
            error("page " + std::to_string(number) + ": status report matches no raised report");
        if (entry->reports_seen > 1)
            error("page " + std::to_string(number) + ": more than one status report");

        // the fetcher's report goes first, then the lowest lane of the first clock
        int source = dut_->report_source;
        if (found && entry->fetch_report_cycle >= 0 &&
            (entry->first_lane_cycle < 0 || entry->fetch_report_cycle <= entry->first_lane_cycle)) {
            if (source != source_fetcher)
                error("page " + std::to_string(number) + ": lane report " + std::to_string(source) +
                      " sent ahead of the fetcher's");
        } else if (found && source < lanes) {
            int lowest = *std::min_element(entry->first_lanes.begin(), entry->first_lanes.end());
            if (source != lowest)
                error("page " + std::to_string(number) + ": report of lane " + std::to_string(source) +
                      " sent, lane " + std::to_string(lowest) + " reported first");
        }
    }
}

void Bench::check_end()
{
    for (const auto& entry : expected_) {
        if (entry.band < 0 && spoiled_band_[entry.page] != no_band)
            notes_.push_back("page " + std::to_string(s_.pages[entry.page].number) + " has no report but is spoiled from band " +
                             std::to_string(spoiled_band_[entry.page]));
        if (entry.band < 0)
            continue;
        int number = s_.pages[entry.page].number;
        int got = spoiled_band_[entry.page];
        if (got > entry.band) {
            error("page " + std::to_string(number) + ": spoiled from band " +
                  (got == no_band ? std::string("none") : std::to_string(got)) + ", band " +
                  std::to_string(entry.band) + " expected (reports raised at " + std::to_string(entry.raised) +
                  ", band end " + std::to_string(entry.band_end) + ", deadline " + std::to_string(entry.deadline) +
                  ")", got == no_band);
        } else {
            long cycle = spoiled_cycle_[entry.page];
            long latency = cycle - entry.raised;
            std::printf("  spoil: page %d band %d reason %d, raised at %ld, at the spoil output after %ld clocks "
                        "(%ld in the sequencer's input register), bound %ld, margin %ld\n",
                        number, got, spoiled_reason_[entry.page], entry.raised, latency, latency + 1,
                        entry.deadline - entry.raised, entry.deadline - cycle);
            if (cycle > entry.deadline)
                error("page " + std::to_string(number) + ": spoil at " + std::to_string(cycle) +
                      ", after its deadline " + std::to_string(entry.deadline));
            if (got < entry.band)
                notes_.push_back("page " + std::to_string(number) + " spoiled from band " + std::to_string(got) +
                                 ", its first report is for band " + std::to_string(entry.band));
            else if (std::find(entry.reasons.begin(), entry.reasons.end(), spoiled_reason_[entry.page]) ==
                     entry.reasons.end())
                error("page " + std::to_string(number) + ": spoil reason " +
                      std::to_string(spoiled_reason_[entry.page]) + " belongs to no report of band " +
                      std::to_string(entry.band));
        }

        // A HyperRAM error raised before the lanes' reports takes their report away
        bool lane_allowed = !entry.first_lanes.empty() &&
                            (entry.lost_cycle < 0 || entry.lost_cycle >= entry.first_lane_cycle);
        bool required = entry.fetch_report_cycle >= 0 || (lane_allowed && entry.lost_cycle < 0);
        bool allowed = entry.fetch_report_cycle >= 0 || lane_allowed;
        if (required && entry.reports_seen == 0)
            error("page " + std::to_string(number) + ": no status report", true);
        if (!allowed && entry.reports_seen != 0)
            error("page " + std::to_string(number) + ": a status report where none is due");
    }
}

bool Bench::run()
{
    attribute();
    dut_->clk = 0;
    for (long cycle = 0; cycle < s_.length; cycle++) {
        drive(cycle);
        dut_->clk = 0;
        dut_->eval();
        observe(cycle);
        dut_->clk = 1;
        dut_->eval();
    }
    check_end();
    for (const auto& note : notes_)
        std::printf("  note: %s\n", note.c_str());
    dut_->final();
    write_coverage();
    return errors_ == 0;
}

// ---------------------------------------------------------------------------
// Scenarios
// ---------------------------------------------------------------------------

constexpr long first_end = 100;
constexpr long band_period = 60;

// Pages back to back, each band ending band_period clocks after the last
void pages_in_order(Scenario& scenario, const std::vector<int>& bands, int first_number = 1)
{
    long begin = 10;
    long end = first_end;
    for (size_t page = 0; page < bands.size(); page++) {
        scenario.page(first_number + int(page), bands[page], int(page % 2), begin);
        for (int band = 0; band < bands[page]; band++) {
            scenario.band_end(end);
            end += band_period;
        }
        // the next page takes the slot freed two pages on
        begin = page == 0 ? begin + 20 : first_end + band_period * (scenario.pages[page - 1].start +
                                                                     scenario.pages[page - 1].bands) + 10;
    }
    scenario.length = end + 200;
}

long end_of(const Scenario& scenario, int global_band) { return band_end_cycle(scenario, global_band); }

Scenario single_lane()
{
    Scenario scenario;
    scenario.name = "single_lane";
    scenario.page(1, 4, 0, 10);
    for (int band = 0; band < 4; band++) {
        long end = first_end + band_period * band;
        for (int lane = 0; lane < lanes; lane++)
            if (lane == 3)
                scenario.lane_end(3, end, {2, 1, 0, 0});
            else
                scenario.lane_end(lane, end - lane);
    }
    scenario.lane_report(end_of(scenario, 1) - 1, 3, 6, 0x5A5, 0xABC, 11, 2, 29);
    scenario.length = first_end + band_period * 4 + 200;
    return scenario;
}

Scenario single_mask()
{
    Scenario scenario;
    scenario.name = "single_mask";
    pages_in_order(scenario, {3});
    scenario.lane_report(end_of(scenario, 2) - 1, 6, code_mask, 0x7FF, 0xFFF, 15, 3, 31);
    return scenario;
}

Scenario single_fetcher()
{
    Scenario scenario;
    scenario.name = "single_fetcher";
    pages_in_order(scenario, {4});
    scenario.fetch(end_of(scenario, 1) + 5, 0, 2, reason_tile, true, 7, 0x401, 0x0F0, 3);
    return scenario;
}

// A HyperRAM error alone spoils from the slowest lane's band, without a report
Scenario single_lost()
{
    Scenario scenario;
    scenario.name = "single_lost";
    scenario.page(1, 4, 0, 10);
    for (int band = 0; band < 4; band++)
        scenario.band_end(first_end + band_period * band, {0, 0, 20, 0, 0, 0, 0, 0});
    scenario.lost(end_of(scenario, 1) - 5);
    scenario.length = first_end + band_period * 4 + 200;
    return scenario;
}

Scenario ten_in_one_clock()
{
    Scenario scenario;
    scenario.name = "ten_in_one_clock";
    pages_in_order(scenario, {4});
    scenario.burst(end_of(scenario, 1) - 1, 0, 2);
    return scenario;
}

// The same without the fetcher's report: the lowest lane reports
Scenario ten_no_fetch_report()
{
    Scenario scenario;
    scenario.name = "ten_no_fetch_report";
    pages_in_order(scenario, {4});
    scenario.burst(end_of(scenario, 1) - 1, 0, 1, false);
    return scenario;
}

// One to ten reports for one band, with a fresh page for each count
Scenario sweep()
{
    Scenario scenario;
    scenario.name = "sweep";
    std::vector<int> bands(10, 3);
    pages_in_order(scenario, bands);
    for (int count = 1; count <= 10; count++) {
        int global = scenario.pages[count - 1].start + 1;
        long cycle = end_of(scenario, global) - 1;
        for (int source = 0; source < count; source++) {
            if (source < lanes)
                scenario.lane_report(cycle, lanes - 1 - source, 1 + source % 6, 0x300 + source, 0x40 + count,
                                     source, source & 3, source);
            else if (source == lanes)
                scenario.fetch(cycle, scenario.pages[count - 1].slot, 2, reason_tile, true);
            else
                scenario.lost(cycle);
        }
    }
    return scenario;
}

// Lanes half a band apart: lanes 4 to 7 still on band 1, lanes 0 to 3 on band 2
Scenario two_bands()
{
    Scenario scenario;
    scenario.name = "two_bands";
    scenario.page(1, 4, 0, 10);
    for (int band = 0; band < 4; band++)
        scenario.band_end(first_end + band_period * band, {0, 0, 0, 0, 30, 30, 30, 30});
    long cycle = end_of(scenario, 1) - 1;
    for (int lane = 0; lane < lanes; lane++)
        scenario.lane_report(cycle, lane, 1 + lane % 6, 0x500 + lane, 0x10 + lane, lane, lane & 3, lane);
    scenario.fetch(cycle, 0, 3, reason_tile, true);
    scenario.lost(cycle);
    scenario.length = first_end + band_period * 4 + 300;
    return scenario;
}

// Reports on the last band of a page
Scenario last_band(const std::string& name, int count, bool next_page)
{
    Scenario scenario;
    scenario.name = name;
    pages_in_order(scenario, next_page ? std::vector<int>{2, 2} : std::vector<int>{2});
    long cycle = end_of(scenario, 1) - 1;
    for (int lane = 0; lane < count && lane < lanes; lane++)
        scenario.lane_report(cycle, lane, 1 + lane % 6, 0x600 + lane, 0x20 + lane, lane, lane & 3, lane);
    if (count > lanes)
        scenario.fetch(cycle, next_page ? 1 : 0, next_page ? 0 : 1, reason_tile, true);
    if (count > lanes + 1)
        scenario.lost(cycle);
    return scenario;
}

// One lane on the last band and the fetcher's spoil of the next page in one clock
Scenario last_band_fetch_next()
{
    Scenario scenario;
    scenario.name = "last_band_fetch_next";
    pages_in_order(scenario, {2, 2});
    long cycle = end_of(scenario, 1) - 1;
    scenario.lane_report(cycle, 2, 6, 0x611, 0x22, 3, 1, 8);
    scenario.fetch(cycle, 1, 0, reason_tile, true, 7, 0x0AA, 0x0BB, 0);
    return scenario;
}

// Two pages at once: lanes 4 to 7 already on page 2 while lanes 0 to 3 finish page 1
Scenario two_slots()
{
    Scenario scenario;
    scenario.name = "two_slots";
    scenario.page(1, 2, 0, 10);
    scenario.page(2, 3, 1, 30);
    for (int band = 0; band < 5; band++)
        scenario.band_end(first_end + band_period * band, {30, 30, 30, 30, 0, 0, 0, 0});
    long cycle = end_of(scenario, 1) - 1;
    for (int lane = 0; lane < lanes; lane++)
        scenario.lane_report(cycle, lane, 1 + lane % 6, 0x700 + lane, 0x30 + lane, lane, lane & 3, lane);
    scenario.fetch(cycle, 1, 2, reason_tile, true);
    scenario.lost(cycle);
    scenario.length = first_end + band_period * 5 + 300;
    return scenario;
}

// A lane's report for the merging page and the fetcher's for the next page in one clock
Scenario reports_two_pages()
{
    Scenario scenario;
    scenario.name = "reports_two_pages";
    pages_in_order(scenario, {3, 2});
    long cycle = end_of(scenario, 1) - 1;
    scenario.lane_report(cycle, 5, 6, 0x155, 0x2AA, 4, 1, 12);
    scenario.fetch(cycle, 1, 0, reason_tile, true, 7, 0x0CC, 0x0DD, 2);
    return scenario;
}

// Bursts on every page, the second right behind the first, then one probe report
Scenario back_to_back()
{
    Scenario scenario;
    scenario.name = "back_to_back";
    std::vector<int> bands(7, 3);
    pages_in_order(scenario, bands);
    for (int page = 0; page < 6; page++) {
        int global = scenario.pages[page].start;
        long cycle = end_of(scenario, global + 1) - 1;
        int slot = scenario.pages[page].slot;
        if (page % 2 == 0) {
            scenario.burst(cycle, slot, 2);
            // a second burst from every source for the next band, one clock behind
            long next = end_of(scenario, global + 1) + 2;
            for (int lane = 0; lane < lanes; lane++)
                scenario.lane_report(next, lane, 2, 0x10 * page + lane, 1, 2, 1, 4);
            scenario.lost(next);
        } else {
            // sources one clock apart, in reverse order
            for (int lane = 0; lane < lanes; lane++)
                scenario.lane_report(cycle - 9 + lane, lanes - 1 - lane, 3, 0x20 * page + lane, 2, 3, 2, 5);
            scenario.fetch(cycle, slot, 1, reason_tile, true);
            scenario.lost(cycle - 10);
        }
    }
    int global = scenario.pages[6].start;
    scenario.lane_report(end_of(scenario, global) - 1, 2, 4, 0x77, 0x88, 6, 1, 9);
    return scenario;
}

std::vector<Scenario> scenarios()
{
    return {single_lane(),
            single_mask(),
            single_fetcher(),
            single_lost(),
            ten_in_one_clock(),
            ten_no_fetch_report(),
            sweep(),
            two_bands(),
            last_band("last_band_one", 1, true),
            last_band("last_band_two", 2, true),
            last_band("last_band_ten", 10, true),
            last_band("last_band_ten_alone", 10, false),
            last_band_fetch_next(),
            two_slots(),
            reports_two_pages(),
            back_to_back()};
}

std::set<std::string> split(const std::string& text)
{
    std::set<std::string> names;
    std::stringstream stream(text);
    std::string name;
    while (std::getline(stream, name, ','))
        if (!name.empty())
            names.insert(name);
    return names;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string only;
    std::set<std::string> known;
    for (int arg = 1; arg < argc; arg++) {
        std::string text = argv[arg];
        if (text.rfind("+scenario=", 0) == 0)
            only = text.substr(10);
        else if (text.rfind("+known_miss=", 0) == 0)
            known = split(text.substr(12));
    }

    int ran = 0, failed = 0, missed = 0;
    std::set<std::string> names;
    for (const auto& scenario : scenarios()) {
        names.insert(scenario.name);
        if (!only.empty() && scenario.name != only)
            continue;
        ran++;
        std::printf("scenario %s\n", scenario.name.c_str());
        Bench bench(scenario);
        bool ok = bench.run();
        std::printf("  status_reports counted %d of %zu reports raised\n", bench.reports_counted(),
                    scenario.reports.size());
        bool listed = known.count(scenario.name) != 0;
        if (listed && !ok && bench.other_errors() == 0) {
            std::printf("MISS tb_spoil %s: known miss\n", scenario.name.c_str());
            missed++;
        } else if (listed && !ok) {
            std::printf("FAIL tb_spoil %s: known miss with other errors\n", scenario.name.c_str());
            failed++;
        } else if (listed) {
            std::printf("FAIL tb_spoil %s: listed as a known miss but passed\n", scenario.name.c_str());
            failed++;
        } else {
            std::printf("scenario %s: %s\n", scenario.name.c_str(), ok ? "pass" : "FAIL");
            failed += ok ? 0 : 1;
        }
    }
    for (const auto& name : known)
        if (!names.count(name)) {
            std::printf("FAIL tb_spoil: known miss %s names no scenario\n", name.c_str());
            failed++;
        }
    if (ran == 0) {
        std::printf("FAIL tb_spoil: no scenario named %s\n", only.c_str());
        return 1;
    }
    if (failed) {
        std::printf("FAIL tb_spoil: %d of %d scenarios failed\n", failed, ran);
        return 1;
    }
    std::printf("PASS tb_spoil: %d scenarios, %d known misses\n", ran, missed);
    return 0;
}
