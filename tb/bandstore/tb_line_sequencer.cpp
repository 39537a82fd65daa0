// Band store and line sequencer testbench
#include "Vtb_sequencer_harness.h"
#include "../coverage.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

const int DEADLINE = 6779;
const int WORDS = 512;
const int TRANSFERS = 256;
const int NONE = 0xFFFF;

std::mt19937 rng;
int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

Vtb_sequencer_harness *top;
long cycle = 0;
int errors = 0;

#define CHECK(cond, ...)                                   \
    do {                                                   \
        if (!(cond)) {                                     \
            if (errors < 10) {                             \
                printf("FAIL tb_line_sequencer: cycle %ld: ", cycle); \
                printf(__VA_ARGS__);                       \
                printf("\n");                              \
            }                                              \
            errors++;                                      \
        }                                                  \
    } while (0)

uint32_t pattern(int page, int band, int color, int line, int word) {
    uint32_t x = uint32_t(page) * 0x9E3779B1u ^ uint32_t(band) * 0x85EBCA77u ^
                 uint32_t(color * 8 + line) * 0xC2B2AE3Du ^ uint32_t(word) * 0x27D4EB2Fu;
    x ^= x >> 15;
    x *= 0x2C1B3C6Du;
    x ^= x >> 12;
    return x;
}

// Scenario definitions
struct Scenario {
    std::string name;
    int pages = 1;
    int bands = 1;
    int period = 2500;
    int back_to_back = -1;
    int burst = -1, burst_lines = 3;
    int form_after_last = -1, form_during_line = -1;
    bool early = false;
    int late_line = -1, late_side = 0, late_extra = 0;
    int cut_line = -1, cut_side = 0, cut_after = 0;
    int down_line = -1, down_side = 0, down_length = 0;
    int spoil_band = -1, spoil_reason = 0;
    int spoil_at_page = -1, spoil_at_band = -1;
    int hold_first = 0;
    bool clear_latency = false;
    std::vector<int> page_first, page_reason;
    int reset_line = -1;
    int expect_first = NONE, expect_reason = 0;
    int rush_page = -1, rush_line = -1, rush_gaps = 0, next_lead = 500;
    std::vector<std::pair<int, int>> dropped;
    std::vector<int> owed;
};

struct PageInfo {
    int number = 0;
    int bands = 0;
    int expect_first = NONE;
    int expect_reason = 0;
    bool lost = false;
    bool done = false;
    int last_line[2] = {-1, -1};
    bool faulted[2] = {false, false};
    std::map<int, long> trigger_cycle;
    std::map<int, int> sent_sides;
    std::set<int> dropped;
};

std::map<int, PageInfo> pages;
const Scenario *scenario = nullptr;
long tb_latency_max = 0;
long lines_both_sent = 0;
long triggers_sent = 0, tofs_sent = 0;
bool latency_clear_next = false;
long drops_expected = 0;

// Pin pulses
struct Pulse { long when; int pin; int page; int line; };
std::deque<Pulse> pulses;
int pin_hold[2] = {0, 0};

// Pages waiting for admission
std::deque<std::pair<int, int>> admit_queue;

int scenario_pages[8];
int scenario_page_count = 0;

// Merge side: fills one band at a time into alternating buffers
struct BandFill { int page; int band; long hold_until; };
struct MergeStub {
    std::deque<BandFill> queue;
    int handed[2] = {1, 1};
    int release_delay[2] = {0, 0};
    int buffer = 0;
    enum { IDLE, CHECK, WRITE } state = IDLE;
    int index = 0;
    BandFill current = {};
    int check_pending = -1;
    long bands_filled = 0;

    void reset() {
        queue.clear();
        handed[0] = handed[1] = 1;
        release_delay[0] = release_delay[1] = 0;
        buffer = 0;
        state = IDLE;
        check_pending = -1;
    }
} merge;

// Link side stub with the core-side behavior of a link side
struct SideStub {
    int side = 0;
    enum { IDLE, DATA, DROP } state = IDLE;
    bool side_reset = true;
    bool expect_abort = true;
    int page = 0, line = 0, words = 0;
    bool spoiled = false, abort = false;
    int last_page = -1;
    long down_until = 0;
    bool down = false;
    std::deque<std::pair<long, int>> sent_queue;
    int cut_after = -1;
    long extra_delay = 0;

    void reset() {
        state = IDLE;
        side_reset = true;
        expect_abort = true;
        down = false;
        sent_queue.clear();
        cut_after = -1;
        last_page = -1;
    }

    void cut() {
        side_reset = true;
        if (state == DATA)
            state = DROP;
        sent_queue.clear();
    }
} sides[2];

bool line_ready[2], data_ready[2];

void drive_side(SideStub &s) {
    if (s.down && cycle >= s.down_until) {
        s.down = false;
        printf("  %s side link back up\n", s.side ? "right" : "left");
    }
    line_ready[s.side] = s.state != SideStub::DATA && !s.down && uniform(0, 9) < 7;
    data_ready[s.side] = s.state == SideStub::DROP || (s.state == SideStub::DATA && uniform(0, 9) < 8);
}

// Returns the line whose frame left, -1 for an abort frame, -2 for none
int side_line_sent(SideStub &s) {
    if (!s.sent_queue.empty() && s.sent_queue.front().first <= cycle) {
        int line = s.sent_queue.front().second;
        s.sent_queue.pop_front();
        return line;
    }
    return -2;
}

void take_descriptor(SideStub &s, int page, int line, bool spoiled, bool abort, bool last) {
    const char *name = s.side ? "right" : "left";
    s.side_reset = false;
    if (s.expect_abort) {
        CHECK(abort, "%s side: first descriptor after reset is not an abort", name);
        s.expect_abort = false;
    } else {
        CHECK(!abort, "%s side: unexpected abort descriptor", name);
    }
    if (abort) {
        s.sent_queue.push_back({cycle + 80, -1});
        return;
    }
    auto found = pages.find(page);
    CHECK(found != pages.end(), "%s side: descriptor for unknown page %d", name, page);
    if (found == pages.end())
        return;
    PageInfo &info = found->second;
    int lines = info.bands * 8;
    CHECK(line < lines, "%s side: page %d line %d beyond its %d lines", name, page, line, lines);
    CHECK(!info.dropped.count(line), "%s side: page %d line %d sent, its trigger was dropped", name, page, line);

    // Expect the next line whose trigger was not dropped
    int expected = info.last_line[s.side] + 1;
    while (info.dropped.count(expected))
        expected++;
    if (info.faulted[s.side])
        CHECK(line > info.last_line[s.side], "%s side: page %d line %d out of order", name, page, line);
    else
        CHECK(line == expected, "%s side: page %d line %d after line %d", name, page, line,
              info.last_line[s.side]);

    // Check that the page before has ended with its last line
    if (s.last_page >= 0 && s.last_page != page) {
        const PageInfo &before = pages[s.last_page];
        CHECK(before.lost || before.faulted[s.side] || before.last_line[s.side] == before.bands * 8 - 1,
              "%s side: page %d line %d after page %d ended at line %d", name, page, line, s.last_page,
              before.last_line[s.side]);
    }
    s.last_page = page;
    info.last_line[s.side] = line;
    bool expect_spoiled = line >= info.expect_first;
    CHECK(spoiled == expect_spoiled, "%s side: page %d line %d spoiled flag %d, expected %d", name, page,
          line, spoiled, expect_spoiled);
    CHECK(last == (line == lines - 1), "%s side: page %d line %d last flag %d", name, page, line, last);
    s.page = page;
    s.line = line;
    s.spoiled = spoiled;
    s.words = 0;
    s.state = SideStub::DATA;
    s.cut_after = -1;
    s.extra_delay = 0;
    if (scenario) {
        if (scenario->cut_line == line && scenario->cut_side == s.side)
            s.cut_after = scenario->cut_after;
        if (scenario->late_line == line && scenario->late_side == s.side)
            s.extra_delay = scenario->late_extra;
    }
}

void take_word(SideStub &s, const uint32_t *word) {
    const char *name = s.side ? "right" : "left";
    if (s.state == SideStub::DATA) {
        PageInfo &info = pages[s.page];
        int band = s.line / 8, band_line = s.line % 8;
        for (int c = 0; c < 4; c++) {
            uint32_t want = s.spoiled ? 0 : pattern(s.page, band, c, band_line, s.side * TRANSFERS + s.words);
            if (word[c] != want) {
                CHECK(false, "%s side: page %d line %d transfer %d color %d: %08x, expected %08x", name,
                      s.page, s.line, s.words, c, word[c], want);
                break;
            }
        }
        s.words++;
        if (s.words == s.cut_after) {
            printf("  %s side: link reset %d transfers into page %d line %d\n", name, s.words, s.page, s.line);
            info.faulted[s.side] = true;
            s.cut();
        } else if (s.words == TRANSFERS) {
            s.state = SideStub::IDLE;
            s.sent_queue.push_back({cycle + 700 + uniform(0, 40) + s.extra_delay, s.line});
        }
    } else if (s.state == SideStub::DROP) {
        s.words++;
        if (s.words == TRANSFERS)
            s.state = SideStub::IDLE;
    } else {
        CHECK(false, "%s side: data transfer with no line", name);
    }
}

void note_sent(SideStub &s, int line) {
    if (line < 0)
        return;
    PageInfo &info = pages[s.page];
    if (++info.sent_sides[line] == 2) {
        lines_both_sent++;
        auto t = info.trigger_cycle.find(line);
        if (t != info.trigger_cycle.end()) {
            long latency = cycle - t->second;
            if (latency > tb_latency_max)
                tb_latency_max = latency;
        }
    }
}

// Wide port helpers
void set_bit(uint32_t *words, int bit, bool value) {
    if (value)
        words[bit / 32] |= 1u << (bit % 32);
    else
        words[bit / 32] &= ~(1u << (bit % 32));
}

void set_field(uint32_t *words, int low, int width, uint32_t value) {
    for (int b = 0; b < width; b++)
        set_bit(words, low + b, (value >> b) & 1);
}

void drive_merge() {
    uint32_t *wr_addr = top->merge_wr_addr.data();
    uint32_t *rd_addr = top->merge_rd_addr.data();
    uint32_t *data0 = top->merge_wr_data0.data();
    uint32_t *data1 = top->merge_wr_data1.data();
    top->merge_wr_en = 0;
    top->merge_rd_en = 0;
    top->spoil_valid = 0;
    top->array_lost = 0;

    // The merge units drive zero on a data bus they are not writing
    for (int w = 0; w < 32; w++)
        data0[w] = data1[w] = 0;

    switch (merge.state) {
    case MergeStub::IDLE:
        if (!merge.queue.empty() && !merge.handed[merge.buffer] && cycle >= merge.queue.front().hold_until) {
            merge.current = merge.queue.front();
            merge.queue.pop_front();
            merge.state = MergeStub::CHECK;
            merge.index = 0;
        }
        break;
    case MergeStub::CHECK: {
        // Raise a scheduler spoil part way into the band's merge
        bool spoil_now = false;
        if (scenario && merge.index == 100) {
            if (scenario->spoil_at_band >= 0)
                spoil_now = merge.current.page == scenario_pages[scenario->spoil_at_page] &&
                            merge.current.band == scenario->spoil_at_band;
            else
                spoil_now = scenario->spoil_band == merge.current.band;
        }
        if (spoil_now) {
            top->spoil_valid = 1;
            top->spoil_band = scenario->spoil_band;
            top->spoil_reason = scenario->spoil_reason;
            printf("  scheduler spoil for band %d while page %d band %d is merged\n", scenario->spoil_band,
                   merge.current.page, merge.current.band);
        }

        // Read every word of the buffer before writing it: it must be blank
        top->merge_rd_en = 0xFFFFFFFFu;
        top->merge_rd_buffer = merge.buffer ? 0xFFFFFFFFu : 0;
        for (int p = 0; p < 32; p++)
            set_field(rd_addr, 9 * p, 9, merge.index);
        merge.check_pending = merge.index;
        if (++merge.index == WORDS) {
            merge.state = MergeStub::WRITE;
            merge.index = 0;
        }
        return;
    }
    case MergeStub::WRITE:
        top->merge_wr_en = 0xFFFFFFFFu;
        top->merge_wr_buffer = merge.buffer ? 0xFFFFFFFFu : 0;
        for (int p = 0; p < 32; p++) {
            set_field(wr_addr, 9 * p, 9, merge.index);
            uint32_t value = pattern(merge.current.page, merge.current.band, p / 8, p % 8, merge.index);
            data0[p] = merge.buffer ? 0 : value;
            data1[p] = merge.buffer ? value : 0;
        }
        if (++merge.index == WORDS) {
            merge.handed[merge.buffer] = 1;
            merge.buffer ^= 1;
            merge.state = MergeStub::IDLE;
            merge.bands_filled++;
        }
        break;
    }
    merge.check_pending = -1;
}

void check_merge_read() {
    if (merge.check_pending < 0)
        return;
    const uint32_t *data = top->merge_rd_data.data();
    for (int p = 0; p < 32; p++) {
        if (data[p] != 0) {
            CHECK(false, "buffer %d color %d line %d word %d not blank before page %d band %d: %08x",
                  merge.buffer, p / 8, p % 8, merge.check_pending, merge.current.page, merge.current.band,
                  data[p]);
            break;
        }
    }
}

void core_reset(int length) {
    top->rst = 1;
    merge.reset();
    sides[0].reset();
    sides[1].reset();
    for (auto &entry : pages)
        if (!entry.second.done)
            entry.second.lost = true;
    pulses.clear();
    admit_queue.clear();
    pin_hold[0] = pin_hold[1] = 0;
    for (int i = 0; i < length; i++) {
        top->clk = 0; top->eval();
        top->clk = 1; top->eval();
        cycle++;
    }
    top->rst = 0;
    triggers_sent = tofs_sent = lines_both_sent = drops_expected = 0;
    tb_latency_max = 0;
}

void step() {
    cycle++;

    // Pins
    while (!pulses.empty() && pulses.front().when <= cycle) {
        Pulse pulse = pulses.front();
        pulses.pop_front();
        pin_hold[pulse.pin] = 4;
        if (pulse.pin == 0) {
            triggers_sent++;
            if (pulse.page >= 0)
                pages[pulse.page].trigger_cycle[pulse.line] = cycle;
            if (scenario && pulse.page >= 0 && scenario->down_line == pulse.line) {
                SideStub &s = sides[scenario->down_side];
                printf("  %s side link down for %d cycles before line %d\n", s.side ? "right" : "left",
                       scenario->down_length, pulse.line);
            }
        } else {
            tofs_sent++;

            // Check that a top-of-form meant to start a page while the previous
            // page's last line is still out really falls in that line
            if (scenario && scenario->form_after_last >= 0 && pulse.page >= 0) {
                PageInfo &before = pages[pulse.page];
                int last = before.bands * 8 - 1;
                bool triggered = before.trigger_cycle.count(last) > 0;
                bool out = triggered && before.sent_sides[last] < 2;
                printf("  top-of-form %ld cycles after page %d's last trigger, its last line %s\n",
                       triggered ? cycle - before.trigger_cycle[last] : -1L, pulse.page,
                       out ? "still being sent" : "not in flight");
                CHECK(out, "top-of-form for the next page does not fall while page %d's last line is sent",
                      pulse.page);
            }
        }
    }
    top->encoder_trigger = pin_hold[0] > 0;
    top->top_of_form = pin_hold[1] > 0;
    for (int p = 0; p < 2; p++)
        if (pin_hold[p] > 0)
            pin_hold[p]--;

    // Page admission
    top->page_valid = !admit_queue.empty();
    if (!admit_queue.empty()) {
        top->page_number = admit_queue.front().first;
        top->page_bands = admit_queue.front().second;
    }

    drive_merge();
    for (int s = 0; s < 2; s++)
        drive_side(sides[s]);
    top->left_line_ready = line_ready[0];
    top->right_line_ready = line_ready[1];
    top->left_data_ready = data_ready[0];
    top->right_data_ready = data_ready[1];
    int sent[2] = {side_line_sent(sides[0]), side_line_sent(sides[1])};
    top->left_line_sent = sent[0] != -2;
    top->right_line_sent = sent[1] != -2;
    top->left_side_reset = sides[0].side_reset;
    top->right_side_reset = sides[1].side_reset;
    top->left_sent_window = 0;
    top->right_sent_window = 0;
    top->latency_clear = latency_clear_next;
    latency_clear_next = false;
    uint8_t handed = 0;
    for (int c = 0; c < 4; c++)
        handed |= (merge.handed[0] << (2 * c)) | (merge.handed[1] << (2 * c + 1));
    top->merge_handed = handed;

    top->clk = 0;
    top->eval();

    // Handshakes
    if (top->page_valid && top->page_ready)
        admit_queue.pop_front();
    if (top->left_line_valid && line_ready[0])
        take_descriptor(sides[0], top->left_line_page, top->left_line_number, top->left_line_spoiled,
                        top->left_line_abort, top->left_line_last);
    if (top->right_line_valid && line_ready[1])
        take_descriptor(sides[1], top->right_line_page, top->right_line_number, top->right_line_spoiled,
                        top->right_line_abort, top->right_line_last);
    if (top->left_data_valid && data_ready[0])
        take_word(sides[0], top->left_data_word.data());
    if (top->right_data_valid && data_ready[1])
        take_word(sides[1], top->right_data_word.data());
    for (int s = 0; s < 2; s++)
        if (sent[s] != -2)
            note_sent(sides[s], sent[s]);

    top->clk = 1;
    top->eval();

    check_merge_read();

    // Releases reach the merge flags two cycles later
    for (int b = 0; b < 2; b++) {
        if ((top->merge_release >> b) & 1) {
            CHECK(merge.handed[b] && merge.release_delay[b] == 0, "release of buffer %d that was not handed over", b);
            merge.release_delay[b] = 2;
        } else if (merge.release_delay[b] > 0 && --merge.release_delay[b] == 0) {
            merge.handed[b] = 0;
        }
    }

    if (top->page_done_valid) {
        int number = top->page_done_number;
        auto found = pages.find(number);
        CHECK(found != pages.end() && !found->second.done && !found->second.lost, "page_done for page %d", number);
        if (found != pages.end()) {
            PageInfo &info = found->second;
            info.done = true;
            bool spoiled = info.expect_first != NONE;
            printf("  page %d done: spoiled %d reason %d line %d\n", number, top->page_done_spoiled,
                   top->page_done_reason, top->page_done_line);
            CHECK(top->page_done_spoiled == spoiled, "page %d done spoiled %d, expected %d", number,
                  top->page_done_spoiled, spoiled);
            if (spoiled) {
                CHECK(top->page_done_reason == info.expect_reason, "page %d reason %d, expected %d", number,
                      top->page_done_reason, info.expect_reason);
                CHECK(top->page_done_line == info.expect_first, "page %d first spoiled line %d, expected %d",
                      number, top->page_done_line, info.expect_first);
            }
            for (int s = 0; s < 2; s++)
                if (!info.faulted[s])
                    CHECK(info.last_line[s] == info.bands * 8 - 1, "page %d %s side ended at line %d", number,
                          s ? "right" : "left", info.last_line[s]);
        }
    }

    // Scenario faults keyed to cycles
    if (scenario && scenario->down_line >= 0) {
        SideStub &s = sides[scenario->down_side];
        for (auto &entry : pages) {
            PageInfo &info = entry.second;
            if (info.done || info.lost)
                continue;
            auto t = info.trigger_cycle.find(scenario->down_line - 1);
            if (t != info.trigger_cycle.end() && cycle == t->second + 2000) {
                s.down = true;
                s.down_until = cycle + scenario->down_length;
                info.faulted[s.side] = true;
                s.cut();
            }
        }
    }
}

bool run_until(long limit, bool (*done)()) {
    long stop = cycle + limit;
    while (cycle < stop && errors == 0) {
        step();
        if (done())
            return true;
    }
    return false;
}

bool scenario_done() {
    for (int i = 0; i < scenario_page_count; i++)
        if (!pages[scenario_pages[i]].done)
            return false;
    return true;
}

void run_scenario(const Scenario &sc, int &next_page) {
    scenario = &sc;
    printf("scenario %s\n", sc.name.c_str());
    scenario_page_count = sc.pages;
    long start = cycle;
    if (sc.clear_latency) {
        latency_clear_next = true;
        step();
        tb_latency_max = 0;
        CHECK(top->status_latency_max == 0, "latency max %u after latency_clear", top->status_latency_max);
    }
    long tof = start + 2500;
    int rush_left = 0;
    for (int i = 0; i < sc.pages; i++) {
        int number = next_page++;
        scenario_pages[i] = number;
        PageInfo info;
        info.number = number;
        info.bands = sc.bands;
        info.expect_first = i < int(sc.page_first.size()) ? sc.page_first[i] : sc.expect_first;
        info.expect_reason = i < int(sc.page_reason.size()) ? sc.page_reason[i] : sc.expect_reason;
        pages[number] = info;
        admit_queue.push_back({number, sc.bands});
        for (int b = 0; b < sc.bands; b++)
            merge.queue.push_back({number, b, (sc.early && b == 0) ? start + 400 :
                                              (i == 0 && b == 0) ? start + sc.hold_first : 0});
        if (sc.early)
            tof = start + 150;

        for (int page : sc.owed)
            if (page == i)
                drops_expected++;
        for (auto &drop : sc.dropped)
            if (drop.first == i) {
                pages[number].dropped.insert(drop.second);
                drops_expected++;
            }

        // Top-of-form, then one trigger a line
        pulses.push_back({tof, 1, i > 0 ? scenario_pages[i - 1] : -1, -1});
        long when = tof + (sc.early ? 60 : rush_left > 0 ? 20 : i > 0 ? sc.next_lead : 500);
        if (rush_left > 0)
            rush_left--;
        long last_trigger = when;
        for (int line = 0; line < sc.bands * 8; line++) {
            pulses.push_back({when, 0, number, line});
            last_trigger = when;
            if (i == 0 && line == sc.form_during_line)
                pulses.push_back({when + 100, 1, -1, -1});
            if (i == sc.rush_page && line == sc.rush_line)
                rush_left = sc.rush_gaps;
            bool close = line == sc.back_to_back ||
                         (sc.burst >= 0 && line >= sc.burst && line < sc.burst + sc.burst_lines - 1);
            if (rush_left > 0 && line < sc.bands * 8 - 1) {
                close = true;
                rush_left--;
            }
            when += close ? 30 : sc.period;
        }
        tof = sc.form_after_last >= 0 ? last_trigger + sc.form_after_last : when + 1000;
    }

    if (sc.reset_line >= 0) {
        int number = scenario_pages[0];
        auto reached = []() {
            PageInfo &info = pages[scenario_pages[0]];
            return info.trigger_cycle.count(scenario->reset_line) > 0;
        };
        run_until(200000, reached);
        long hit = pages[number].trigger_cycle[sc.reset_line] + 300;
        while (cycle < hit && errors == 0)
            step();
        printf("  core reset during page %d line %d\n", number, sc.reset_line);
        core_reset(10);
        for (int i = 0; i < 3000 && errors == 0; i++)
            step();
        CHECK(sides[0].expect_abort == false && sides[1].expect_abort == false,
              "no abort frame on both sides after the core reset");
        scenario = nullptr;
        return;
    }

    if (!run_until(1500000, scenario_done))
        CHECK(false, "scenario %s did not finish", sc.name.c_str());
    for (int i = 0; i < 2000 && errors == 0; i++)
        step();
    scenario = nullptr;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    int seed = 1;
    std::string only;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+seed=", 6))
            seed = atoi(argv[i] + 6);
        if (!strncmp(argv[i], "+scenario=", 10))
            only = argv[i] + 10;
    }
    rng.seed(seed);
    printf("tb_line_sequencer: seed %d\n", seed);

    top = new Vtb_sequencer_harness;
    sides[0].side = 0;
    sides[1].side = 1;
    top->clk = 0;
    top->print_enable = 1;
    core_reset(5);

    std::vector<Scenario> list;
    Scenario s;

    s = Scenario(); s.name = "normal lines at the line rate"; s.bands = 2; s.period = 6780; list.push_back(s);
    s = Scenario(); s.name = "two triggers back to back"; s.bands = 2; s.back_to_back = 5; list.push_back(s);
    s = Scenario(); s.name = "second held trigger"; s.burst = 2; s.expect_first = 3; s.expect_reason = 6;
    list.push_back(s);
    s = Scenario(); s.name = "four lines waiting"; s.bands = 2; s.period = 6000; s.burst = 2; s.burst_lines = 4;
    s.clear_latency = true; s.expect_first = 3; s.expect_reason = 6; list.push_back(s);
    s = Scenario(); s.name = "dropped trigger in the middle of a page"; s.bands = 2; s.burst = 2;
    s.burst_lines = 5; s.expect_first = 3; s.expect_reason = 6; s.dropped = {{0, 6}}; list.push_back(s);
    s = Scenario(); s.name = "dropped trigger on the page after the one being sent"; s.pages = 2;
    s.rush_page = 0; s.rush_line = 6; s.rush_gaps = 4; s.form_after_last = 10; s.period = 6000; s.page_first = {7, 2};
    s.page_reason = {6, 6}; s.dropped = {{1, 2}}; list.push_back(s);
    s = Scenario(); s.name = "dropped last trigger"; s.pages = 2; s.rush_page = 0; s.rush_line = 3;
    s.rush_gaps = 4; s.form_after_last = 10; s.next_lead = 6000; s.page_first = {4, NONE}; s.page_reason = {6, 0};
    s.owed = {0}; list.push_back(s);
    s = Scenario(); s.name = "dropped last trigger with the next page's first behind it"; s.pages = 2;
    s.rush_page = 0; s.rush_line = 3; s.rush_gaps = 4; s.form_after_last = 10; s.page_first = {4, 0};
    s.page_reason = {6, 6}; s.dropped = {{1, 0}}; s.owed = {0}; list.push_back(s);
    s = Scenario(); s.name = "top-of-form during the page and during its last line"; s.pages = 2;
    s.form_during_line = 3; s.form_after_last = 200; list.push_back(s);
    s = Scenario(); s.name = "early trigger"; s.early = true; s.expect_first = 0; s.expect_reason = 8;
    list.push_back(s);
    s = Scenario(); s.name = "line just inside the deadline"; s.period = 6780; s.late_line = 3; s.late_side = 0;
    s.late_extra = 5200; list.push_back(s);
    s = Scenario(); s.name = "late line"; s.bands = 2; s.period = 6780; s.late_line = 4; s.late_side = 1;
    s.late_extra = 5800; s.expect_first = 5; s.expect_reason = 6; list.push_back(s);
    s = Scenario(); s.name = "late line with triggers piling up"; s.bands = 2; s.period = 2000; s.late_line = 4;
    s.late_side = 1; s.late_extra = 6000; s.expect_first = 5; s.expect_reason = 6; list.push_back(s);
    s = Scenario(); s.name = "link reset mid-line"; s.bands = 2; s.cut_line = 6; s.cut_side = 0;
    s.cut_after = 100; s.expect_first = 7; s.expect_reason = 7; list.push_back(s);
    s = Scenario(); s.name = "scheduler spoil"; s.bands = 3; s.period = 2000; s.spoil_band = 1;
    s.spoil_reason = 1; s.expect_first = 8; s.expect_reason = 1; list.push_back(s);
    s = Scenario(); s.name = "scheduler spoil for the next page"; s.pages = 2; s.bands = 2; s.spoil_band = 0;
    s.spoil_reason = 2; s.spoil_at_page = 0; s.spoil_at_band = 1; s.page_first = {NONE, 0};
    s.page_reason = {0, 2}; list.push_back(s);
    s = Scenario(); s.name = "ambiguous scheduler spoil on one-band pages"; s.pages = 3; s.spoil_band = 0;
    s.spoil_reason = 3; s.spoil_at_page = 0; s.spoil_at_band = 0; s.hold_first = 50; s.page_first = {0, 0, 0};
    s.page_reason = {3, 3, 3}; list.push_back(s);
    s = Scenario(); s.name = "link down between lines"; s.bands = 2; s.down_line = 10; s.down_side = 1;
    s.down_length = 4000; s.expect_first = 10; s.expect_reason = 7; list.push_back(s);
    s = Scenario(); s.name = "link down past the deadline"; s.bands = 2; s.down_line = 4; s.down_side = 0;
    s.down_length = 14000; s.expect_first = 4; s.expect_reason = 7; list.push_back(s);
    s = Scenario(); s.name = "three one-band pages queued"; s.pages = 3; s.clear_latency = true;
    list.push_back(s);
    s = Scenario(); s.name = "core reset mid-page"; s.bands = 2; s.reset_line = 3; list.push_back(s);
    s = Scenario(); s.name = "normal page after the reset"; s.bands = 2; list.push_back(s);

    int next_page = 100;
    int scenarios_run = 0;
    for (const Scenario &sc : list) {
        if (errors)
            break;
        if (!only.empty() && sc.name.find(only) == std::string::npos)
            continue;
        scenarios_run++;
        run_scenario(sc, next_page);
        if (errors)
            break;
        printf("  %ld cycles, lines sent %u, latency max %u (testbench %ld), triggers %u, top-of-form %u\n",
               cycle, top->status_lines_sent, top->status_latency_max, tb_latency_max,
               top->status_trigger_count, top->status_top_of_form_count);
        CHECK(top->status_trigger_count == triggers_sent, "trigger count %u, sent %ld", top->status_trigger_count,
              triggers_sent);
        CHECK(top->status_top_of_form_count == tofs_sent, "top-of-form count %u, sent %ld",
              top->status_top_of_form_count, tofs_sent);
        CHECK(top->status_lines_sent == lines_both_sent, "lines sent %u, testbench counted %ld",
              top->status_lines_sent, lines_both_sent);
        CHECK(top->status_triggers_dropped == drops_expected, "triggers dropped %u, expected %ld",
              top->status_triggers_dropped, drops_expected);
        if (sc.reset_line < 0) {
            const PageInfo &last = pages[scenario_pages[sc.pages - 1]];
            CHECK(top->status_page == last.number && top->status_line == last.bands * 8 - 1,
                  "status page %u line %u, expected page %d line %d", top->status_page, top->status_line,
                  last.number, last.bands * 8 - 1);
            CHECK(top->status_line_spoiled == (last.bands * 8 - 1 >= last.expect_first),
                  "status line spoiled %u", top->status_line_spoiled);
            if (last.expect_first != NONE)
                CHECK(top->status_spoil_page == last.number && top->status_spoil_reason == last.expect_reason &&
                      top->status_spoil_line == last.expect_first,
                      "status spoil page %u reason %u line %u", top->status_spoil_page,
                      top->status_spoil_reason, top->status_spoil_line);
        }
        if (sc.clear_latency) {
            long difference = long(top->status_latency_max) - tb_latency_max;
            CHECK(difference >= -8 && difference <= 8, "latency max %u after clear, testbench %ld",
                  top->status_latency_max, tb_latency_max);
        }
        if (sc.name == "four lines waiting")
            CHECK(tb_latency_max > 3500, "latency max %ld in the testbench: the fourth line did not wait behind "
                  "three lines", tb_latency_max);
        if (sc.name == "line just inside the deadline")
            CHECK(tb_latency_max > DEADLINE - 600 && top->status_latency_max <= DEADLINE,
                  "latency max %u (testbench %ld) should sit just inside the deadline", top->status_latency_max,
                  tb_latency_max);
        if (sc.name == "normal lines at the line rate") {
            CHECK(top->status_latency_max > 0 && top->status_latency_max <= DEADLINE, "latency max %u",
                  top->status_latency_max);
            long difference = long(top->status_latency_max) - tb_latency_max;
            CHECK(difference >= -8 && difference <= 8, "latency max %u differs from testbench %ld",
                  top->status_latency_max, tb_latency_max);
        }
    }

    CHECK(scenarios_run > 0, "no scenario matches %s", only.c_str());
    printf("tb_line_sequencer: %ld cycles, %ld bands filled\n", cycle, merge.bands_filled);
    top->final();
    write_coverage();
    delete top;
    if (errors) {
        printf("FAIL tb_line_sequencer: %d errors\n", errors);
        return 1;
    }
    printf("PASS tb_line_sequencer\n");
    return 0;
}
