// Tile decoder lane testbench
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vrme_decoder_lane.h"
#include "Vrme_decoder_lane___024root.h"
#include "../coverage.h"
#include "merge_model.h"
#if VM_TRACE
#include <verilated_vcd_c.h>
#endif
#include "rme/crc.h"
#include "rme/mask.h"
#include "rme/page.h"
#include "rme/tile_code.h"

namespace {

using Rng = std::mt19937;
using Bytes = std::vector<uint8_t>;

int pick(Rng& rng, int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }
bool chance(Rng& rng, double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

// ---------------------------------------------------------------------------
// Stimulus

struct Placement {
    int object = 0;
    int x = 0;
    int width = 16;
    bool overprint = false;
    bool masked = false;
    uint8_t enables = 0xF;
    uint8_t clears = 0;          // clear set of the descriptor, knockout only
    int line_in_row = 0;
    int tile_row = 0;
    std::array<Bytes, 4> block;
    std::vector<uint16_t> runs;  // mask line as sent
    int mask_bytes = -1;         // descriptor field, -1 for 2 x runs
    int intended = 0;            // corrupt code the case means to plant, 0 for none
};

struct Band {
    int number = 0;
    bool last = false;
    std::vector<Placement> placements;
};

struct Group {
    uint16_t pixels = 0;
    uint8_t mask = 0;
    uint16_t x = 0;
    bool mode = false;
    bool end = false;
    bool band_last = false;
    int placement = -1;  // for messages only
    int column = -1;
    bool clear = false;       // level-0 group of a cleared color
    bool optional = false;    // a clear of a placement with a corrupt tile line
    bool slot_first = false;  // first group of its tile-line slot
};

struct Report {
    int code = 0, object = 0, tile_row = 0, line = 0, color = 0, column = 0;
};

struct Word {
    uint32_t data;
    int kind;
};

// Token kinds met in the valid tile lines of a case
struct Census {
    long runs = 0, literals = 0, copies = 0, overlapping = 0, far = 0, single = 0;

    void add(const Bytes& block, int width)
    {
        size_t at = 0;
        for (int column = 0; column < rme::tile_columns(width); column++) {
            rme::TileLineResult line =
                rme::decode_tile_line(block.data() + at, block.size() - at, rme::tile_column_width(width, column));
            if (line.code != rme::CorruptCode::none)
                return;
            size_t end = at + line.bytes_used - 2;
            while (at < end) {
                int kind = block[at] >> 6;
                int groups = (block[at] & 0x3F) + 1;
                single += groups == 1;
                if (kind == 0) {
                    runs++;
                    at += 2;
                } else if (kind == 1) {
                    literals++;
                    at += 1 + 2 * size_t(groups);
                } else {
                    int distance = (block[at + 1] & 0x1F) + 1;
                    copies++;
                    overlapping += distance < groups;
                    far += distance == 31;
                    at += 2;
                }
            }
            at += 2;
        }
    }
};

struct Expected {
    std::vector<Word> stream;
    std::array<std::vector<Group>, 4> groups;
    std::vector<Report> reports;
    std::vector<uint32_t> cost;  // per band
    std::vector<uint32_t> cost_spec;  // per band, the specification's cost with the disabled blocks' term
    std::vector<size_t> reports_through;  // reports of this band and the ones before
    std::vector<size_t> band_first;       // stream index of each band's first word
    std::vector<size_t> band_end_word;    // stream index of each band's end word
    std::vector<std::vector<size_t>> placement_last;   // per band, stream index of each placement's last word
    std::vector<std::vector<uint32_t>> placement_cost; // per band, the specification's cost of each placement
    std::vector<int> intended;   // corrupt codes the case planted
    int placements = 0;
    long group_count = 0;
    Census census;
};

enum class Style { flat, noise, pattern, tokens, short_tokens, model_mix };

// Pixel line for the model encoder
Bytes pixel_line(Rng& rng, int width, Style style)
{
    Bytes pixels(width, 0);
    int x = 0;
    while (x < width) {
        int kind = style == Style::model_mix ? pick(rng, 0, 2) : style == Style::flat ? 0
                   : style == Style::noise ? 1 : 2;
        int length = 8 * pick(rng, 1, 48);
        if (chance(rng, 0.2))
            length += pick(rng, 0, 7);
        length = std::min(width - x, length);
        if (kind == 0) {
            int level = pick(rng, 0, 3);
            for (int i = 0; i < length; i++)
                pixels[x + i] = uint8_t(level);
        } else if (kind == 1) {
            for (int i = 0; i < length; i++)
                pixels[x + i] = uint8_t(pick(rng, 0, 3));
        } else {
            int period = 8 * pick(rng, 1, 40);
            Bytes base(period);
            for (auto& level : base)
                level = uint8_t(pick(rng, 0, 3));
            for (int i = 0; i < length; i++)
                pixels[x + i] = base[i % period];
        }
        x += length;
    }
    return pixels;
}

// One token of a tile line, kept whole so that a case can damage it
struct Token {
    Bytes bytes;
    int groups = 0;
};

int token_length(Rng& rng, int left, bool short_tokens)
{
    int length;
    if (short_tokens)
        length = chance(rng, 0.85) ? 1 : pick(rng, 1, 3);
    else if (chance(rng, 0.6))
        length = pick(rng, 1, 4);
    else if (chance(rng, 0.8))
        length = pick(rng, 1, 16);
    else
        length = pick(rng, 1, 64);
    return std::min(length, left);
}

// Random valid token sequence for a tile line of the given groups
std::vector<Token> random_tokens(Rng& rng, int groups, bool short_tokens)
{
    std::vector<Token> tokens;
    int position = 0;
    while (position < groups) {
        int left = groups - position;
        int length = token_length(rng, left, short_tokens);
        int kind = pick(rng, 0, 99);
        bool run = kind < 30 || (kind >= (short_tokens ? 85 : 70) && position == 0);
        bool literal = !run && kind < (short_tokens ? 85 : 70);
        Token token;
        token.groups = length;
        if (run) {
            token.bytes = {uint8_t(0x00 | (length - 1)), uint8_t(pick(rng, 0, 3))};
        } else if (literal) {
            token.bytes.push_back(uint8_t(0x40 | (length - 1)));
            for (int i = 0; i < 2 * length; i++)
                token.bytes.push_back(uint8_t(pick(rng, 0, 255)));
        } else {
            int limit = std::min(position, 32);
            int distance = pick(rng, 1, limit);
            if (chance(rng, 0.5))
                distance = pick(rng, 1, std::min(limit, 3));
            else if (chance(rng, 0.2))
                distance = limit;
            token.bytes = {uint8_t(0x80 | (length - 1)), uint8_t(distance - 1)};
        }
        tokens.push_back(token);
        position += length;
    }
    return tokens;
}

Bytes serialize(const std::vector<Token>& tokens, uint8_t crc_flip = 0)
{
    Bytes out;
    for (const Token& token : tokens)
        out.insert(out.end(), token.bytes.begin(), token.bytes.end());
    out.push_back(0xC0);
    out.push_back(uint8_t(rme::crc8(out) ^ crc_flip));
    return out;
}

int column_groups(int width, int column) { return rme::tile_column_width(width, column) / 8; }

Bytes encode_block(Rng& rng, int width, Style style)
{
    if (style == Style::tokens || style == Style::short_tokens) {
        Bytes block;
        for (int column = 0; column < rme::tile_columns(width); column++) {
            Bytes line = serialize(random_tokens(rng, column_groups(width, column), style == Style::short_tokens));
            block.insert(block.end(), line.begin(), line.end());
        }
        return block;
    }
    Bytes pixels = pixel_line(rng, width, style);
    rme::EncodeOptions options;
    options.use_runs = !chance(rng, 0.1);
    options.use_copies = !chance(rng, 0.1);
    return rme::encode_color_block(pixels.data(), width, options);
}

Style random_style(Rng& rng)
{
    static const Style styles[] = {Style::flat,   Style::noise,        Style::pattern,
                                   Style::tokens, Style::short_tokens, Style::model_mix};
    return styles[pick(rng, 0, 5)];
}

// Mask line runs whose edges fall near tile column edges
std::vector<uint16_t> random_mask(Rng& rng, int width, bool near_edges)
{
    Bytes bits(width, 0);
    int x = 0;
    bool state = chance(rng, 0.5);
    while (x < width) {
        int length;
        if (near_edges && chance(rng, 0.6)) {
            int edge = 256 * (x / 256 + 1) + pick(rng, -3, 3);
            length = std::max(1, edge - x);
        } else {
            length = chance(rng, 0.7) ? pick(rng, 1, 40) : pick(rng, 1, 1200);
        }
        length = std::min(length, width - x);
        for (int i = 0; i < length; i++)
            bits[x + i] = state;
        x += length;
        state = !state;
    }
    return rme::mask_line_runs(bits.data(), width);
}

Placement random_placement(Rng& rng, int width, uint8_t enables, bool masked)
{
    Placement placement;
    placement.object = pick(rng, 0, 2047);
    placement.width = width;
    placement.x = pick(rng, 0, 8192 - width);
    placement.overprint = chance(rng, 0.5);
    placement.enables = enables;
    placement.line_in_row = pick(rng, 0, 15);
    placement.tile_row = pick(rng, 0, 4095);
    // A disabled color's bytes still cross the 32-bit port, so dense code there makes
    // the lane wait for input. Those cases are in input_bound; here it is kept compact.
    for (int color = 0; color < 4; color++)
        placement.block[color] =
            encode_block(rng, width, ((enables >> color) & 1) ? random_style(rng) : Style::flat);
    placement.masked = masked;
    if (masked)
        placement.runs = random_mask(rng, width, chance(rng, 0.5));
    return placement;
}

int random_width(Rng& rng)
{
    static const int widths[] = {16, 32, 48, 240, 256, 272, 496, 512, 528, 1024, 2000, 4096, 8192};
    if (chance(rng, 0.5))
        return widths[pick(rng, 0, 12)];
    return 16 * pick(rng, 1, 512);
}

// ---------------------------------------------------------------------------
// Expected behaviour from the bit-exact model

// A mask line is corrupt when a run has bits [15:14] set or the runs do not add up
// to the placement width
bool mask_line_check(const Placement& placement, int mask_bytes, Bytes& bits)
{
    if (mask_bytes % 4 != 0)
        return false;
    bool state = false;
    for (int i = 0; i < mask_bytes / 2; i++) {
        uint16_t run = i < int(placement.runs.size()) ? placement.runs[i] : 0;
        if (run & 0xC000)
            return false;
        if (bits.size() + run > size_t(placement.width))
            return false;
        bits.insert(bits.end(), run, state ? 1 : 0);
        state = !state;
    }
    return bits.size() == size_t(placement.width);
}

// Lane cost of one placement line as the specification gives it: 16, the mask line,
// tile width / 8 + 6 for each tile column of each enabled or cleared color, and a
// cycle for every 4 bytes of the colors that are not enabled
uint32_t line_cost(const Placement& p, int mask_bytes)
{
    uint32_t cost = 16;
    if (p.masked)
        cost += uint32_t(mask_bytes / 2 + (p.width + 31) / 32 + 8);
    for (int color = 0; color < 4; color++) {
        if (!(((p.enables | p.clears) >> color) & 1))
            continue;
        for (int column = 0; column < rme::tile_columns(p.width); column++)
            cost += uint32_t(rme::tile_column_width(p.width, column) / 8 + 6);
    }
    uint32_t disabled = 0;
    for (int color = 0; color < 4; color++)
        if (!((p.enables >> color) & 1))
            disabled += uint32_t(p.block[color].size());
    return cost + (disabled + 3) / 4;
}

bool build_expected(const std::vector<Band>& bands, Expected& expected, std::string& error)
{
    for (const Band& band : bands) {
        uint32_t cost = 0;
        uint32_t spec_cost = 0;
        expected.band_first.push_back(expected.stream.size());
        expected.placement_last.emplace_back();
        expected.placement_cost.emplace_back();
        for (const Placement& p : band.placements) {
            expected.placements++;
            int mask_bytes = p.mask_bytes >= 0 ? p.mask_bytes : int(2 * p.runs.size());
            std::array<uint16_t, 4> length{};
            for (int color = 0; color < 4; color++)
                length[color] = uint16_t(p.block[color].size());

            // descriptor, mask words and line block
            expected.stream.push_back({uint32_t(p.object) | uint32_t(p.overprint) << 16 |
                                           uint32_t(p.masked) << 17 | uint32_t(p.enables) << 18 |
                                           uint32_t(p.clears) << 22,
                                       0});
            expected.stream.push_back({uint32_t(p.x) | uint32_t(p.width) << 16, 0});
            expected.stream.push_back({uint32_t(length[0]) << 16 | length[1], 0});
            expected.stream.push_back({uint32_t(length[2]) << 16 | length[3], 0});
            expected.stream.push_back({uint32_t(mask_bytes) | uint32_t(p.line_in_row) << 16 |
                                           uint32_t(p.tile_row) << 20,
                                       0});
            for (int i = 0; i < mask_bytes / 4; i++) {
                uint16_t high = 2 * i < int(p.runs.size()) ? p.runs[2 * i] : 0;
                uint16_t low = 2 * i + 1 < int(p.runs.size()) ? p.runs[2 * i + 1] : 0;
                expected.stream.push_back({uint32_t(high) << 16 | low, 1});
            }
            Bytes line;
            for (int color = 0; color < 4; color++)
                line.insert(line.end(), p.block[color].begin(), p.block[color].end());
            while (line.size() % 4)
                line.push_back(0);
            for (size_t i = 0; i < line.size(); i += 4)
                expected.stream.push_back({uint32_t(line[i]) << 24 | uint32_t(line[i + 1]) << 16 |
                                               uint32_t(line[i + 2]) << 8 | line[i + 3],
                                           2});

            // a cleared color costs what a decoded one does
            cost += rme::placement_line_cost(p.width, p.enables | p.clears, p.masked ? mask_bytes : -1);
            spec_cost += line_cost(p, mask_bytes);
            expected.placement_last.back().push_back(expected.stream.size() - 1);
            expected.placement_cost.back().push_back(line_cost(p, mask_bytes));

            // mask check and report
            Bytes bits;
            bool mask_ok = true;
            if (p.masked) {
                mask_ok = mask_line_check(p, mask_bytes, bits);
                if (!mask_ok)
                    expected.reports.push_back({8, p.object, p.tile_row, p.line_in_row, 0, 0});
            }

            // A corrupt tile line spoils the band, so the placement's clears may or may
            // not be sent. Each clear slot is then optional, but whole and in order.
            bool faulty = false;
            for (int color = 0; color < 4; color++)
                if ((p.enables >> color) & 1)
                    faulty = faulty || rme::decode_color_block(p.block[color].data(), p.block[color].size(),
                                                               p.width).code != rme::CorruptCode::none;

            // decode each enabled color and release the columns before a fault, and
            // knock out each cleared color to level 0 under the shape
            for (int color = 0; color < 4; color++) {
                if (!((p.enables >> color) & 1)) {
                    if (!((p.clears >> color) & 1) || !mask_ok)
                        continue;
                    for (int x = 0; x < p.width; x += 8) {
                        Group group;
                        for (int i = 0; i < 8; i++)
                            group.mask |= uint8_t((!p.masked || bits[x + i]) << i);
                        group.x = uint16_t(p.x + x);
                        group.placement = expected.placements - 1;
                        group.column = x / 256;
                        group.clear = true;
                        group.optional = faulty;
                        group.slot_first = x % 256 == 0;
                        expected.groups[color].push_back(group);
                        expected.group_count++;
                    }
                    continue;
                }
                expected.census.add(p.block[color], p.width);
                rme::ColorBlockResult result =
                    rme::decode_color_block(p.block[color].data(), p.block[color].size(), p.width);
                int columns = rme::tile_columns(p.width);
                if (result.code != rme::CorruptCode::none) {
                    expected.reports.push_back(
                        {int(result.code), p.object, p.tile_row, p.line_in_row, color, result.column});
                    columns = result.column;
                }
                if (!mask_ok)
                    continue;
                for (int x = 0; x < 256 * columns && x < p.width; x += 8) {
                    Group group;
                    for (int i = 0; i < 8; i++) {
                        group.pixels |= uint16_t(result.pixels[x + i] << (2 * i));
                        bool set = !p.masked || bits[x + i];
                        group.mask |= uint8_t(set << i);
                    }
                    group.x = uint16_t(p.x + x);
                    group.mode = p.overprint;
                    group.placement = expected.placements - 1;
                    group.column = x / 256;
                    group.slot_first = x % 256 == 0;
                    expected.groups[color].push_back(group);
                    expected.group_count++;
                }
            }
            if (p.intended)
                expected.intended.push_back(p.intended);
        }
        expected.band_end_word.push_back(expected.stream.size());
        expected.stream.push_back({uint32_t(band.number) | uint32_t(band.last) << 16, 3});
        for (int color = 0; color < 4; color++) {
            Group end;
            end.end = true;
            end.band_last = band.last;
            expected.groups[color].push_back(end);
        }
        expected.cost.push_back(cost);
        expected.cost_spec.push_back(spec_cost);
        expected.reports_through.push_back(expected.reports.size());
    }

    // every planted fault must be one that the model finds
    size_t found = 0;
    for (int code : expected.intended) {
        bool seen = false;
        for (; found < expected.reports.size(); found++)
            if (expected.reports[found].code == code) {
                seen = true;
                found++;
                break;
            }
        if (!seen) {
            error = "planted fault code " + std::to_string(code) + " not found by the model";
            return false;
        }
    }
    return true;
}

// ---------------------------------------------------------------------------
// Simulation

// A fixed port pattern, active in the first `on` cycles of every `period`
struct Pattern {
    int period = 0;  // 0 for none
    int on = 0;
    bool active(long cycle) const { return cycle % period < on; }
};

struct RunOptions {
    double input_rate = 1.0;  // chance that the fetcher offers a word in a cycle
    double ready_rate = 1.0;  // chance that a color unit is ready in a cycle
    Pattern input_pattern;    // replaces input_rate when set
    Pattern ready_pattern;    // replaces ready_rate when set, the same on every color
    bool merge_model = false; // color units ready as the merge pipeline would be
    bool print_timing = false; // print each band's busy and elapsed cycles beside its figures
    bool check_finish = false; // each band must end within its lane finish figure
    bool check_cost = false;  // lane_busy_cycles must stay within the cost formula
    bool print_bands = false; // print each band's busy cycles beside its cost
    bool spec_cost = false;   // check against the specification's cost, disabled blocks included
    long min_bank_waits = 0;  // cycles a placement must have waited for its mask bank
    long interrupt = 0;       // cycles of unchecked traffic cut off by a reset first
    unsigned seed = 1;
};

// A corrupt report must come before its lane's last band end marker. The line
// sequencer waits 16 cycles after a band is handed over for the spoil path, which
// covers a report up to 10 cycles late, so the lane's own order is what counts.
constexpr long report_margin = 1;

struct RunResult {
    bool pass = true;
    std::string error;
    long cycles = 0;
    long min_slack = 1L << 30;
    long min_margin = 1L << 30;  // cycles from a corrupt report to its band's last end marker
    long max_busy = 0;
    long max_cost = 0;
    int max_space_lag = 0;  // words by which lane_in_space under-stated the buffer
    long bank_waits = 0;    // cycles a placement waited for its mask bank
    long clears_sent = 0;   // clear groups taken
    long optional_sent = 0;     // clear slots of placements with a corrupt line that were sent
    long optional_skipped = 0;  // and that were not
    std::vector<std::string> over;  // bands above the cost formula
    std::vector<long> band_busy;       // lane_busy_cycles of each band
    std::vector<long> band_end_cycle;  // cycle in which every color took the band end marker
    std::vector<long> accepted;        // cycle in which each stream word was taken
    long min_finish_margin = 1L << 30; // least cycles between a band's end and its finish figure
    long max_over_cost = -(1L << 30);  // largest busy cycles above the cost of a band
};

class Harness {
public:
    explicit Harness(const std::string& vcd)
        : context_(new VerilatedContext), dut_(new Vrme_decoder_lane(context_.get()))
    {
#if VM_TRACE
        if (!vcd.empty()) {
            context_->traceEverOn(true);
            trace_.reset(new VerilatedVcdC);
            dut_->trace(trace_.get(), 99);
            trace_->open(vcd.c_str());
        }
#else
        (void)vcd;
#endif
    }

    ~Harness()
    {
        write_coverage(context_.get());
#if VM_TRACE
        if (trace_)
            trace_->close();
#endif
    }

    RunResult run(const Expected& expected, const RunOptions& options)
    {
        RunResult result;
        Rng rng(options.seed);
        auto fail = [&](const std::string& message) {
            if (result.pass) {
                result.pass = false;
                result.error = message + " (cycle " + std::to_string(result.cycles) + ")";
            }
        };

        // reset, with the input port held not ready
        auto reset = [&]() {
            dut_->rst = 1;
            dut_->lane_in_valid = 0;
            dut_->merge_ready = 0;
            dut_->eval();
            for (int i = 0; i < 4; i++) {
                tick();
                if (dut_->lane_in_ready)
                    fail("lane_in_ready high in reset");
                if (dut_->merge_valid || dut_->corrupt_valid)
                    fail("output valid in reset");
            }
            dut_->rst = 0;
            dut_->eval();
        };
        dut_->clk = 0;
        reset();

        // traffic cut off in the middle by a reset
        if (options.interrupt > 0) {
            size_t sent = 0;
            for (long cycle = 0; cycle < options.interrupt; cycle++) {
                dut_->lane_in_valid = sent < expected.stream.size();
                if (sent < expected.stream.size()) {
                    dut_->lane_in_data = expected.stream[sent].data;
                    dut_->lane_in_kind = expected.stream[sent].kind;
                }
                dut_->merge_ready = uint8_t(chance(rng, 0.5) ? 0xF : 0x5);
                dut_->eval();
                if (dut_->lane_in_valid && dut_->lane_in_ready)
                    sent++;
                tick();
            }
            reset();
        }

        size_t input = 0;
        bool offering = false;
        std::array<size_t, 4> position{};
        size_t report = 0;
        size_t band = 0;
        bool band_sampled = false;
        long report_cycle = -1;
        long idle = 0;
        uint8_t last_valid = 0;
        Group last_group[4];
        std::array<int, 4> last_key = {-1, -1, -1, -1};
        MergeModel merge[4];
        result.accepted.assign(expected.stream.size(), -1);

        while (result.pass) {
            // fetcher side
            if (!offering && input < expected.stream.size() &&
                (options.input_pattern.period ? options.input_pattern.active(result.cycles)
                                              : chance(rng, options.input_rate)))
                offering = true;
            dut_->lane_in_valid = offering;
            if (offering) {
                dut_->lane_in_data = expected.stream[input].data;
                dut_->lane_in_kind = expected.stream[input].kind;
            }

            // color unit side
            uint8_t ready = 0;
            for (int color = 0; color < 4; color++) {
                bool on = options.merge_model           ? merge[color].ready()
                          : options.ready_pattern.period ? options.ready_pattern.active(result.cycles)
                                                         : chance(rng, options.ready_rate);
                if (on)
                    ready |= uint8_t(1 << color);
            }
            dut_->merge_ready = ready;
            dut_->eval();

            bool progress = false;
            uint8_t valid = dut_->merge_valid;
            Group now;
            now.pixels = dut_->merge_pixels;
            now.mask = dut_->merge_mask;
            now.x = dut_->merge_x;
            now.mode = dut_->merge_mode;
            now.end = dut_->merge_end;
            now.band_last = dut_->merge_band_last;

            if (!now.end && (valid & (valid - 1)))
                fail("group offered to more than one color");
            for (int color = 0; color < 4; color++) {
                bool was = (last_valid >> color) & 1;
                bool is = (valid >> color) & 1;
                if (was && !is)
                    fail("merge_valid dropped before its transfer on color " + std::to_string(color));
                if (was && is && !same(last_group[color], now))
                    fail("merge data changed before its transfer on color " + std::to_string(color));
                if (is)
                    last_group[color] = now;
            }

            // band end: busy cycles are updated with the end marker
            if (now.end && !band_sampled) {
                band_sampled = true;
                if (band < expected.cost.size()) {
                    long busy = dut_->lane_busy_cycles;
                    long cost = (options.spec_cost || options.print_timing) ? expected.cost_spec[band]
                                                                            : expected.cost[band];
                    result.band_busy.push_back(busy);
                    if (cost > 0)
                        result.min_slack = std::min(result.min_slack, cost - busy);
                    result.max_busy = std::max(result.max_busy, busy);
                    result.max_cost = std::max(result.max_cost, cost);
                    if (options.print_bands)
                        printf("  band %zu busy %ld cost %ld\n", band, busy, cost);
                    if ((options.check_cost || options.spec_cost) && busy > cost)
                        result.over.push_back("band " + std::to_string(band) + " took " + std::to_string(busy) +
                                              " busy cycles, cost formula gives " + std::to_string(cost));
                }
            }

            for (int color = 0; color < 4; color++) {
                if (!((valid & ready) >> color & 1))
                    continue;
                progress = true;
                const std::vector<Group>& list = expected.groups[color];
                skip_optional(list, position[color], now, result);
                if (position[color] >= list.size()) {
                    fail("extra output on color " + std::to_string(color));
                    break;
                }
                const Group& want = list[position[color]];
                if (want.end != now.end || (want.end ? want.band_last != now.band_last : !same(want, now))) {
                    char text[256];
                    snprintf(text, sizeof text,
                             "color %d item %zu: got end %d pixels %04x mask %02x x %d mode %d, "
                             "want end %d pixels %04x mask %02x x %d mode %d (placement %d column %d)",
                             color, position[color], now.end, now.pixels, now.mask, now.x, now.mode, want.end,
                             want.pixels, want.mask, want.x, want.mode, want.placement, want.column);
                    fail(text);
                    break;
                }
                if (!want.end) {
                    // slots retire in order: placement, color, tile column, group
                    std::array<int, 4> key = {want.placement, color, want.column, want.x};
                    if (key <= last_key) {
                        char text[200];
                        snprintf(text, sizeof text,
                                 "order: placement %d color %d column %d x %d sent after placement %d color %d "
                                 "column %d x %d",
                                 key[0], key[1], key[2], key[3], last_key[0], last_key[1], last_key[2], last_key[3]);
                        fail(text);
                    }
                    last_key = key;
                    result.clears_sent += want.clear;
                    if (want.optional && want.slot_first)
                        result.optional_sent++;
                }
                position[color]++;
            }
            if (now.end && band_sampled) {
                bool all = true;
                for (int color = 0; color < 4; color++)
                    all = all && !(((valid & ~ready) >> color) & 1);
                if (all) {
                    result.band_end_cycle.push_back(result.cycles);
                    if (band < expected.reports_through.size() && report < expected.reports_through[band])
                        fail("band " + std::to_string(band) + ": band end marker taken before its corrupt report");
                    if (report_cycle >= 0) {
                        long margin = result.cycles - report_cycle;
                        result.min_margin = std::min(result.min_margin, margin);
                        if (margin < report_margin)
                            fail("band " + std::to_string(band) + ": corrupt report only " + std::to_string(margin) +
                                 " cycles before the last band end marker, at least " +
                                 std::to_string(report_margin) + " needed");
                        report_cycle = -1;
                    }
                    band++;
                    band_sampled = false;
                }
            }
            last_valid = valid & ~ready;
            for (int color = 0; color < 4; color++)
                merge[color].step(((valid & ready) >> color) & 1, now.end, now.x, now.mode);

            if (dut_->corrupt_valid) {
                progress = true;
                report_cycle = result.cycles;
                Report got{dut_->corrupt_code,  dut_->corrupt_object, dut_->corrupt_tile_row,
                           dut_->corrupt_line,  dut_->corrupt_color,  dut_->corrupt_column};
                if (report >= expected.reports.size()) {
                    fail("extra corrupt report code " + std::to_string(got.code));
                } else {
                    const Report& want = expected.reports[report];
                    if (got.code != want.code || got.object != want.object || got.tile_row != want.tile_row ||
                        got.line != want.line || got.color != want.color || got.column != want.column) {
                        char text[256];
                        snprintf(text, sizeof text,
                                 "report %zu: got code %d object %d row %d line %d color %d column %d, "
                                 "want code %d object %d row %d line %d color %d column %d",
                                 report, got.code, got.object, got.tile_row, got.line, got.color, got.column,
                                 want.code, want.object, want.tile_row, want.line, want.color, want.column);
                        fail(text);
                    }
                }
                report++;
            }

            if (offering && dut_->lane_in_ready) {
                offering = false;
                result.accepted[input] = result.cycles;
                input++;
                progress = true;
            }

            tick();
            result.cycles++;

            // the registered free space must never exceed the buffer's own
            int true_space = buffer_space();
            if (int(dut_->lane_in_space) > true_space)
                fail("lane_in_space " + std::to_string(dut_->lane_in_space) + " above the buffer's free space " +
                     std::to_string(true_space));
            result.max_space_lag = std::max(result.max_space_lag, true_space - int(dut_->lane_in_space));

            if (dut_->rootp->rme_decoder_lane__DOT__phase == 6)
                result.bank_waits++;

            bool finished = input == expected.stream.size() && report == expected.reports.size();
            for (int color = 0; color < 4; color++)
                finished = finished && position[color] == expected.groups[color].size();
            idle = progress ? 0 : idle + 1;
            if (finished && idle > 300)
                break;
            if (!finished && idle > 20000)
                fail("no progress for 20000 cycles (input " + std::to_string(input) + " of " +
                     std::to_string(expected.stream.size()) + ")");
        }
        if (result.pass && result.bank_waits < options.min_bank_waits)
            fail("no placement waited for its mask bank, so the case did not exercise the bank hold");
        if (result.pass && (options.print_timing || options.check_finish))
            finish_figures(expected, options, result);
        if (!result.over.empty() && result.pass) {
            result.pass = false;
            result.error = result.over[0];
            for (size_t i = 1; i < result.over.size(); i++)
                result.error += "; " + result.over[i];
        }
        return result;
    }

private:
    // Each band against its cost and a lane finish figure formed as the specification
    // forms it from arrival times. The band starts when its first word arrives or the
    // band before has ended, whichever is later. Each placement starts when the one
    // before has finished and its last word has arrived, and takes its cost. The band
    // end word must have arrived, and 64 cycles follow for the last groups to drain.
    static void finish_figures(const Expected& expected, const RunOptions& options, RunResult& result)
    {
        long previous_end = 0;
        for (size_t band = 0; band < expected.band_first.size(); band++) {
            if (band >= result.band_end_cycle.size() || band >= result.band_busy.size()) {
                result.pass = false;
                result.error = "band " + std::to_string(band) + " has no band end or busy figure";
                return;
            }
            long start = std::max(previous_end, result.accepted[expected.band_first[band]]);
            long finish = start;
            for (size_t i = 0; i < expected.placement_last[band].size(); i++)
                finish = std::max(finish, result.accepted[expected.placement_last[band][i]]) +
                         long(expected.placement_cost[band][i]);
            finish = std::max(finish, result.accepted[expected.band_end_word[band]]) + 64;
            long end = result.band_end_cycle[band];
            long busy = result.band_busy[band];
            long cost = long(expected.cost_spec[band]);
            result.min_finish_margin = std::min(result.min_finish_margin, finish - end);
            if (cost > 0)
                result.max_over_cost = std::max(result.max_over_cost, busy - cost);
            if (options.print_timing)
                printf("  band %zu cost %ld busy %ld (%+ld) elapsed %ld figure %ld (%+ld)\n", band, cost, busy,
                       busy - cost, end - start, finish - start, end - finish);
            if (options.check_finish && end > finish && result.pass) {
                result.pass = false;
                result.error = "band " + std::to_string(band) + " ended " + std::to_string(end - start) +
                               " cycles after its start, its finish figure gives " + std::to_string(finish - start);
            }
            previous_end = end;
        }
    }

    // Pass over optional clear slots that were not sent. A slot is skipped whole, and
    // only at its first group, so a clear slot is either sent whole or not at all.
    static void skip_optional(const std::vector<Group>& list, size_t& position, const Group& now, RunResult& result)
    {
        while (position < list.size()) {
            const Group& want = list[position];
            if (!want.optional || !want.slot_first || (!now.end && same(want, now)))
                return;
            result.optional_skipped++;
            size_t next = position + 1;
            while (next < list.size() && list[next].optional && !list[next].slot_first &&
                   list[next].placement == want.placement && list[next].column == want.column)
                next++;
            position = next;
        }
    }

    static bool same(const Group& a, const Group& b)
    {
        if (a.end || b.end)
            return a.end == b.end && a.band_last == b.band_last;
        return a.pixels == b.pixels && a.mask == b.mask && a.x == b.x && a.mode == b.mode;
    }

    // free space from the code buffer's pointers, as the unregistered figure was formed
    int buffer_space() const
    {
        const int limit = 1018;
        const auto* root = dut_->rootp;
        if (!root->rme_decoder_lane__DOT__code_buffer__DOT__open)
            return 0;
        uint32_t stored = (root->rme_decoder_lane__DOT__code_buffer__DOT__write_pointer -
                           root->rme_decoder_lane__DOT__code_buffer__DOT__read_pointer) & 0x3FFFF;
        if (stored & 0x20000)
            return limit;
        return stored >= uint32_t(limit) ? 0 : limit - int(stored);
    }

    void tick()
    {
        dut_->clk = 1;
        dut_->eval();
#if VM_TRACE
        if (trace_)
            trace_->dump(2 * time_ + 1);
#endif
        dut_->clk = 0;
        dut_->eval();
#if VM_TRACE
        if (trace_)
            trace_->dump(2 * time_ + 2);
#endif
        time_++;
    }

    uint64_t time_ = 0;
#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
#endif

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vrme_decoder_lane> dut_;
};

// ---------------------------------------------------------------------------
// Cases

struct Case {
    const char* name;
    bool in_default;
    std::function<bool(Rng&, std::vector<Band>&, RunOptions&)> build;
};

void number_bands(std::vector<Band>& bands)
{
    for (size_t i = 0; i < bands.size(); i++) {
        bands[i].number = int(i);
        bands[i].last = i + 1 == bands.size();
    }
}

// Corrupt one tile line of a color block in the requested way
Placement corrupt_placement(Rng& rng, int code, int variant)
{
    static const int widths[] = {16, 256, 272, 768, 2048};
    int width = widths[pick(rng, 0, 4)];
    bool masked = chance(rng, 0.3);
    Placement p = random_placement(rng, width, 0xF, masked);
    int color = pick(rng, 0, 3);
    int columns = rme::tile_columns(width);
    int target = pick(rng, 0, columns - 1);
    p.intended = code;

    Bytes block;
    for (int column = 0; column < columns; column++) {
        int groups = column_groups(width, column);
        bool far_copy = column == target && code == 3 && variant == 1;
        std::vector<Token> tokens = random_tokens(rng, far_copy ? groups - 1 : groups, chance(rng, 0.5));
        if (far_copy)
            tokens.push_back(Token{{0x80, 0x1F}, 1});  // distance 32 from the last group
        uint8_t flip = 0;
        if (column == target) {
            if (code == 1 && variant == 0) {
                size_t at = size_t(pick(rng, 0, int(tokens.size()) - 1));
                tokens.insert(tokens.begin() + long(at), Token{{uint8_t(pick(rng, 0xC1, 0xFF))}, 0});
            } else if (code == 1) {
                // reserved bits in a run value or a copy distance
                Token bad;
                bad.groups = 1;
                if (variant == 2) {
                    bad.bytes = {0x80, uint8_t(0x20 << pick(rng, 0, 2))};
                    tokens.insert(tokens.begin(), bad);
                    tokens.insert(tokens.begin(), Token{{0x00, 0x01}, 1});
                } else {
                    bad.bytes = {0x00, uint8_t(0x04 << pick(rng, 0, 5))};
                    tokens.insert(tokens.begin(), bad);
                }
            } else if (code == 2) {
                Token& lastToken = tokens.back();
                int position = groups - lastToken.groups;
                int n = std::min(64, groups - position + pick(rng, 1, 8));
                lastToken.bytes[0] = uint8_t((lastToken.bytes[0] & 0xC0) | (n - 1));
            } else if (code == 3 && variant == 0) {
                tokens.insert(tokens.begin(), Token{{0x80, uint8_t(pick(rng, 0, 31))}, 1});
            } else if (code == 4) {
                tokens.pop_back();
            } else if (code == 6) {
                flip = uint8_t(1 << pick(rng, 0, 7));
            }
        }
        Bytes line = serialize(tokens, flip);
        if (column == target && code == 5) {
            if (variant == 0)
                line.resize(size_t(pick(rng, 1, int(line.size()) - 1)));  // cut inside the line
            else if (variant == 1)
                line.pop_back();  // CRC byte missing
        }
        block.insert(block.end(), line.begin(), line.end());
        if (column == target && code == 5 && variant <= 1)
            break;
    }
    if (code == 5 && variant == 2) {
        // bytes left after the last column
        for (int i = pick(rng, 1, 6); i > 0; i--)
            block.push_back(uint8_t(pick(rng, 0, 255)));
    }
    if (code == 5 && variant == 3) {
        // the block ends after a column that is not the last
        if (columns > 1) {
            Bytes cut;
            size_t offset = 0;
            for (int column = 0; column < columns - 1; column++) {
                rme::TileLineResult line =
                    rme::decode_tile_line(block.data() + offset, block.size() - offset,
                                          rme::tile_column_width(width, column));
                offset += line.bytes_used;
            }
            block.resize(offset);
        } else {
            block.clear();
        }
    }
    p.block[color] = block;
    return p;
}

Placement mask_fault_placement(Rng& rng, int variant)
{
    int width = 16 * pick(rng, 1, 64);
    uint8_t enables = uint8_t(pick(rng, 1, 15));
    Placement p = random_placement(rng, width, enables, true);
    p.intended = 8;
    if (variant == 0) {
        size_t at = size_t(pick(rng, 0, int(p.runs.size()) - 1));
        p.runs[at] |= uint16_t(0x4000 << pick(rng, 0, 1));
    } else if (variant == 1) {
        p.runs[0] += uint16_t(pick(rng, 1, 5));  // sum past the width
    } else if (variant == 2) {
        // sum short of the width
        int removed = 0;
        for (auto& run : p.runs)
            if (run > 0 && removed == 0) {
                run--;
                removed = 1;
            }
    } else if (variant == 3) {
        p.mask_bytes = int(2 * p.runs.size()) - 2;  // not a multiple of 4
    } else {
        p.runs.clear();  // no runs at all
    }
    return p;
}

// Knockout placement with a clear set, its enabled colors coded in one style and the
// other colors' blocks in another
Placement spot_placement(Rng& rng, int width, uint8_t enables, uint8_t clears, bool masked,
                         Style enabled_style = Style::short_tokens, Style other_style = Style::flat)
{
    Placement p = random_placement(rng, width, enables, masked);
    p.overprint = false;
    p.clears = clears;
    for (int color = 0; color < 4; color++)
        p.block[color] = encode_block(rng, width, ((enables >> color) & 1) ? enabled_style : other_style);
    if (masked)
        p.runs = random_mask(rng, width, true);
    return p;
}

// Recode the largest block of a color the placement does not decode as flat until its
// segment fits the code buffer, as a page within the specification's limits does
void fit_segment(Rng& rng, Placement& p)
{
    auto words = [&]() {
        size_t bytes = 0;
        for (const Bytes& block : p.block)
            bytes += block.size();
        return 5 + (p.masked ? (2 * p.runs.size() + 3) / 4 : 0) + (bytes + 3) / 4;
    };
    for (int round = 0; round < 4 && words() > 1018; round++) {
        int largest = -1;
        for (int color = 0; color < 4; color++)
            if (!((p.enables >> color) & 1) && (largest < 0 || p.block[color].size() > p.block[largest].size()))
                largest = color;
        if (largest < 0)
            break;
        p.block[largest] = encode_block(rng, p.width, Style::flat);
    }
}

// A clear set of colors outside the enables, never empty unless every color is enabled
uint8_t random_clears(Rng& rng, uint8_t enables)
{
    uint8_t outside = uint8_t(~enables & 0xF);
    uint8_t clears = uint8_t(pick(rng, 1, 15) & outside);
    return clears ? clears : outside;
}

// Bands that end in clears: a spot placement last in its band, then a band that must
// hold none of its clears
void band_last_bands(Rng& rng, std::vector<Band>& bands)
{
    auto single = [&](std::vector<Placement> placements) {
        Band band;
        band.placements = placements;
        bands.push_back(band);
    };
    Placement wide = spot_placement(rng, 8192, 0x1, 0xE, false);
    wide.x = 0;
    single({random_placement(rng, 512, 0xF, true), wide});
    single({spot_placement(rng, 16, 0x8, 0x7, false)});
    single({spot_placement(rng, 272, 0x0, 0xF, true)});
    single({});
    single({spot_placement(rng, 528, 0x2, 0xD, true)});
    single({random_placement(rng, 16, 0x1, false)});
    Placement last = spot_placement(rng, 8192, 0x4, 0xB, true);
    last.x = 0;
    single({last});
}

// Spot layers against the lane cost: full-width placements with flat and with real
// code in the cleared colors, small spot placements, erasers and masked tiles
void spot_cost_bands(Rng& rng, std::vector<Band>& bands)
{
    for (int color = 0; color < 4; color++) {
        Band band;
        Placement p = spot_placement(rng, 8192, uint8_t(1 << color), uint8_t(0xF & ~(1 << color)),
                                     color % 2 == 1, Style::short_tokens, Style::flat);
        p.x = 0;
        band.placements.push_back(p);
        bands.push_back(band);
    }
    // cleared colors with real code, passed over at one word a cycle
    for (int color = 0; color < 4; color++) {
        Band band;
        Placement p = spot_placement(rng, 8192, uint8_t(1 << color), uint8_t(0xF & ~(1 << color)),
                                     color % 2 == 0, Style::model_mix, Style::model_mix);
        p.x = 0;
        fit_segment(rng, p);
        band.placements.push_back(p);
        bands.push_back(band);
    }
    Band small;
    for (int i = 0; i < 60; i++)
        small.placements.push_back(spot_placement(rng, 16, uint8_t(1 << (i % 4)),
                                                  uint8_t(0xF & ~(1 << (i % 4))), i % 3 == 0,
                                                  Style::short_tokens, Style::short_tokens));
    bands.push_back(small);
    Band erasers;
    for (int i = 0; i < 40; i++)
        erasers.placements.push_back(spot_placement(rng, 16, 0x0, 0xF, i % 3 == 0, Style::flat,
                                                    Style::short_tokens));
    bands.push_back(erasers);
    Band tiles;
    for (int i = 0; i < 16; i++) {
        int color = i % 4;
        Placement p = spot_placement(rng, 256, uint8_t(1 << color), uint8_t(0xF & ~(1 << color)), true,
                                     Style::short_tokens, Style::model_mix);
        p.x = 256 * i + pick(rng, 0, 7);
        tiles.placements.push_back(p);
    }
    bands.push_back(tiles);
    // Erasers of one color across 16-pixel word edges, each opened while the one
    // before still streams, so that a merge pipeline's overflow word holds the lane
    Band same_color;
    for (int i = 0; i < 24; i++) {
        Placement p = spot_placement(rng, 512, 0x0, 0x2, i % 2 == 0, Style::flat, Style::flat);
        p.x = 16 * pick(rng, 0, 479) + pick(rng, 9, 15);
        same_color.placements.push_back(p);
    }
    bands.push_back(same_color);
}

Rng case_rng(const std::string& name, unsigned seed)
{
    return Rng(seed * 7919u + unsigned(std::hash<std::string>{}(name) & 0xFFFF));
}

const std::vector<Case>& cases()
{
    static const std::vector<Case> list = {
        {"tokens", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.check_cost = true;
             for (int b = 0; b < 6; b++) {
                 Band band;
                 for (int i = pick(rng, 1, 6); i > 0; i--)
                     {
                     int width = random_width(rng);
                     band.placements.push_back(random_placement(rng, width, 0xF, false));
                 }
                 bands.push_back(band);
             }
             return true;
         }},
        {"widths", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.check_cost = true;
             for (int width : {16, 256, 272, 8192}) {
                 Band band;
                 for (int i = 0; i < 3; i++)
                     band.placements.push_back(random_placement(rng, width, 0xF, i == 1));
                 bands.push_back(band);
             }
             return true;
         }},
        {"masks", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.check_cost = true;
             for (int b = 0; b < 5; b++) {
                 Band band;
                 for (int i = pick(rng, 2, 6); i > 0; i--) {
                     int width = 16 * pick(rng, 16, 200);
                     uint8_t enables = uint8_t(pick(rng, 1, 15));
                     Placement p = random_placement(rng, width, enables, true);
                     p.runs = random_mask(rng, p.width, true);
                     band.placements.push_back(p);
                 }
                 bands.push_back(band);
             }
             return true;
         }},
        {"enables", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions&) {
             // Placements without an enabled color cost 16 cycles but still bring their
             // code words, so this case checks the output only (see input_bound).
             for (int b = 0; b < 5; b++) {
                 Band band;
                 for (int i = pick(rng, 2, 6); i > 0; i--) {
                     uint8_t enables = uint8_t(pick(rng, 0, 15));
                     int width = random_width(rng);
                     bool masked = chance(rng, 0.3);
                     band.placements.push_back(random_placement(rng, width, enables, masked));
                 }
                 bands.push_back(band);
             }
             bands.push_back(Band{});  // a band with no placement
             return true;
         }},
        {"corrupt", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions&) {
             const int plan[][2] = {{1, 0}, {1, 1}, {1, 2}, {2, 0}, {3, 0}, {3, 1}, {4, 0}, {5, 0},
                                    {5, 1}, {5, 2}, {5, 3}, {6, 0}, {8, 0}, {8, 1}, {8, 2},
                                    {8, 3}, {8, 4}};
             for (int round = 0; round < 3; round++)
                 for (const auto& item : plan) {
                     Band band;
                     bool masked = chance(rng, 0.5);
                     band.placements.push_back(random_placement(rng, 512, 0xF, masked));
                     band.placements.push_back(item[0] == 8 ? mask_fault_placement(rng, item[1])
                                                            : corrupt_placement(rng, item[0], item[1]));
                     int width = random_width(rng);
                     masked = chance(rng, 0.5);
                     band.placements.push_back(random_placement(rng, width, 0xF, masked));
                     bands.push_back(band);
                 }
             return true;
         }},
        {"corrupt_last", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // the corrupt placement ends its band, so the band end marker follows
             // the report as closely as the lane allows
             options.ready_rate = 1.0;
             const int plan[][2] = {{1, 0}, {1, 2}, {2, 0}, {3, 1}, {4, 0}, {5, 0}, {5, 3}, {6, 0},
                                    {8, 0}, {8, 2}, {8, 4}};
             for (int round = 0; round < 2; round++)
                 for (const auto& item : plan) {
                     Band band;
                     band.placements.push_back(random_placement(rng, 512, 0xF, chance(rng, 0.5)));
                     band.placements.push_back(item[0] == 8 ? mask_fault_placement(rng, item[1])
                                                            : corrupt_placement(rng, item[0], item[1]));
                     bands.push_back(band);
                 }
             return true;
         }},
        {"backpressure", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.ready_rate = 0.4;
             for (int b = 0; b < 4; b++) {
                 Band band;
                 for (int i = pick(rng, 1, 5); i > 0; i--)
                 {
                     int width = random_width(rng);
                     uint8_t enables = uint8_t(pick(rng, 1, 15));
                     bool masked = chance(rng, 0.4);
                     band.placements.push_back(random_placement(rng, width, enables, masked));
                 }
                 bands.push_back(band);
             }
             return true;
         }},
        {"starvation", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.input_rate = 0.3;
             options.ready_rate = 0.8;
             for (int b = 0; b < 4; b++) {
                 Band band;
                 for (int i = pick(rng, 1, 5); i > 0; i--)
                 {
                     int width = random_width(rng);
                     uint8_t enables = uint8_t(pick(rng, 1, 15));
                     bool masked = chance(rng, 0.4);
                     band.placements.push_back(random_placement(rng, width, enables, masked));
                 }
                 bands.push_back(band);
             }
             return true;
         }},
        {"reset", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.check_cost = true;
             options.interrupt = 700;
             for (int b = 0; b < 3; b++) {
                 Band band;
                 for (int i = 0; i < 3; i++) {
                     int width = random_width(rng);
                     bool masked = chance(rng, 0.5);
                     band.placements.push_back(random_placement(rng, width, 0xF, masked));
                 }
                 bands.push_back(band);
             }
             return true;
         }},
        {"full_rate", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.check_cost = true;
             // four full-width layers of single-group tokens, three code bytes a group
             Band wide;
             for (int layer = 0; layer < 4; layer++) {
                 Placement p = random_placement(rng, 8192, 0xF, false);
                 p.x = 0;
                 for (int color = 0; color < 4; color++)
                     p.block[color] = encode_block(rng, 8192, Style::short_tokens);
                 wide.placements.push_back(p);
             }
             bands.push_back(wide);
             // A band without placements while the last line above still drains, with
             // the code buffer full: its band end word comes with four words read ahead.
             bands.push_back(Band{});
             // four layers of 256-pixel masked objects over the band
             Band tiles;
             for (int layer = 0; layer < 4; layer++)
                 for (int x = 0; x < 8192; x += 256) {
                     Placement p = random_placement(rng, 256, 0xF, true);
                     p.x = x;
                     for (int color = 0; color < 4; color++)
                         p.block[color] = encode_block(rng, 256, Style::short_tokens);
                     tiles.placements.push_back(p);
                 }
             bands.push_back(tiles);
             // smallest objects, where the fixed costs dominate
             Band small;
             for (int i = 0; i < 60; i++)
                 small.placements.push_back(random_placement(rng, 16, 0xF, i % 3 == 0));
             bands.push_back(small);
             Band odd;
             for (int i = 0; i < 20; i++)
             {
                 uint8_t enables = uint8_t(pick(rng, 1, 15));
                 odd.placements.push_back(random_placement(rng, 272, enables, i % 2 == 0));
             }
             bands.push_back(odd);
             return true;
         }},
        {"clear_smoke", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // spot layers that enable one color and clear the other three
             options.check_cost = true;
             options.print_bands = true;
             auto spot = [&](int width, int color, bool masked) {
                 Placement p = random_placement(rng, width, uint8_t(1 << color), masked);
                 p.overprint = false;
                 p.clears = uint8_t(0xF & ~(1 << color));
                 p.block[color] = encode_block(rng, width, Style::short_tokens);
                 return p;
             };
             for (int color : {0, 3}) {
                 Band wide;
                 wide.placements.push_back(spot(8192, color, color == 3));
                 wide.placements.back().x = 0;
                 bands.push_back(wide);
             }
             // a band of one small placement behind a band that ends in clears
             {
                 Band wide;
                 wide.placements.push_back(spot(8192, 0, false));
                 wide.placements.back().x = 0;
                 bands.push_back(wide);
                 Band single;
                 single.placements.push_back(spot(16, 0, false));
                 bands.push_back(single);
             }
             for (int color = 0; color < 4; color++)
                 for (bool masked : {false, true}) {
                     Band single;
                     single.placements.push_back(spot(16, color, masked));
                     bands.push_back(single);
                 }
             Band small;
             for (int i = 0; i < 60; i++)
                 small.placements.push_back(spot(16, i % 4, i % 3 == 0));
             bands.push_back(small);
             // a placement held for its corrupt mask holds its clears
             Band held;
             held.placements.push_back(spot(272, 2, true));
             Placement bad = mask_fault_placement(rng, 0);
             bad.overprint = false;
             bad.clears = uint8_t(0xF & ~bad.enables);
             held.placements.push_back(bad);
             held.placements.push_back(spot(272, 1, true));
             bands.push_back(held);
             // erasers and partial groups between overprint placements
             Band mixed;
             for (int i = 0; i < 12; i++) {
                 int width = random_width(rng);
                 uint8_t enables = uint8_t(i % 4 == 0 ? 0 : pick(rng, 0, 15));
                 Placement p = random_placement(rng, width, enables, chance(rng, 0.5));
                 if (!p.overprint)
                     p.clears = uint8_t(pick(rng, 1, 15) & ~enables);
                 mixed.placements.push_back(p);
             }
             bands.push_back(mixed);
             return true;
         }},
        {"clear_order", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // spot placements of every enable and clear pattern between process and
             // overprint placements, checked group by group and in retire order
             options.ready_rate = 0.7;
             for (int b = 0; b < 6; b++) {
                 Band band;
                 for (int i = pick(rng, 3, 6); i > 0; i--) {
                     int width = random_width(rng);
                     bool masked = chance(rng, 0.5);
                     if (chance(rng, 0.25)) {
                         band.placements.push_back(random_placement(rng, width, uint8_t(pick(rng, 1, 15)), masked));
                         continue;
                     }
                     uint8_t enables = uint8_t(pick(rng, 0, 14));
                     Style other = chance(rng, 0.5) ? Style::flat : Style::model_mix;
                     Placement p = spot_placement(rng, width, enables, random_clears(rng, enables), masked,
                                                  random_style(rng), other);
                     fit_segment(rng, p);
                     band.placements.push_back(p);
                 }
                 bands.push_back(band);
             }
             return true;
         }},
        {"clear_band_last", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             options.spec_cost = true;
             options.print_bands = true;
             band_last_bands(rng, bands);
             return true;
         }},
        {"clear_band_last_stalled", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // slow color units keep the last placement's clear slots open at the band end
             options.ready_rate = 0.35;
             band_last_bands(rng, bands);
             return true;
         }},
        {"clear_bank_reuse", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // The third of three masked placements takes the first one's mask bank
             // while the first's clear slots are still open behind slow color units.
             options.ready_rate = 0.3;
             options.min_bank_waits = 1;
             static const int widths[] = {512, 528, 1024};
             for (int b = 0; b < 3; b++) {
                 Band band;
                 for (int triple = 0; triple < 4; triple++) {
                     int width = widths[pick(rng, 0, 2)];
                     Placement first = spot_placement(rng, width, 0x1, 0xE, true);
                     Placement second;
                     if (triple % 3 == 0) {
                         second = random_placement(rng, 16 * pick(rng, 1, 4), 0x0, true);
                     } else if (triple % 3 == 1) {
                         second = spot_placement(rng, 32, 0x0, 0xF, true);
                     } else {
                         second = spot_placement(rng, 48, 0x8, 0x0, true);
                     }
                     Placement third = spot_placement(rng, width, 0x2, 0xD, true);
                     third.x = first.x;
                     band.placements.push_back(first);
                     band.placements.push_back(second);
                     band.placements.push_back(third);
                 }
                 bands.push_back(band);
             }
             return true;
         }},
        {"clear_corrupt", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // a corrupt tile line in a placement with clears: the line is reported and
             // never merged, and the clears that are sent keep their place in order
             options.ready_rate = 0.6;
             const int plan[][2] = {{1, 0}, {1, 2}, {2, 0}, {3, 0}, {3, 1}, {4, 0}, {5, 0}, {5, 1}, {5, 3}, {6, 0}};
             for (int round = 0; round < 2; round++)
                 for (const auto& item : plan) {
                     Placement bad = corrupt_placement(rng, item[0], item[1]);
                     int faulty = -1;
                     for (int color = 0; color < 4 && faulty < 0; color++)
                         if (rme::decode_color_block(bad.block[color].data(), bad.block[color].size(), bad.width)
                                 .code != rme::CorruptCode::none)
                             faulty = color;
                     bad.overprint = false;
                     bad.enables = uint8_t(1 << faulty);
                     if (chance(rng, 0.5))
                         bad.enables |= uint8_t(pick(rng, 0, 15));
                     bad.clears = random_clears(rng, bad.enables);
                     Band band;
                     band.placements.push_back(spot_placement(rng, 512, 0x1, 0xE, chance(rng, 0.5)));
                     band.placements.push_back(bad);
                     band.placements.push_back(spot_placement(rng, random_width(rng), 0x4, 0x3, chance(rng, 0.5)));
                     bands.push_back(band);
                 }
             // A failed CRC in the last tile column of a color ends that color while the
             // next color, a cleared one, has already started.
             for (int color = 0; color < 3; color++)
                 for (int width : {256, 768}) {
                     Placement bad = spot_placement(rng, width, uint8_t(1 << color), uint8_t(0xF & ~(1 << color)),
                                                    chance(rng, 0.5));
                     bad.block[color].back() ^= uint8_t(1 << pick(rng, 0, 7));
                     bad.intended = 6;
                     Band band;
                     band.placements.push_back(bad);
                     band.placements.push_back(spot_placement(rng, 272, 0x8, 0x7, true));
                     bands.push_back(band);
                 }
             // a cleared color's block is never decoded, so bytes that are no tile code
             // there are never reported
             for (int color = 0; color < 4; color++) {
                 Placement p = spot_placement(rng, 528, uint8_t(1 << color), uint8_t(0xF & ~(1 << color)),
                                              chance(rng, 0.5));
                 for (int other = 0; other < 4; other++)
                     if (other != color) {
                         p.block[other].assign(size_t(pick(rng, 1, 120)), 0);
                         for (auto& byte : p.block[other])
                             byte = uint8_t(pick(rng, 0xC1, 0xFF));
                     }
                 Band band;
                 band.placements.push_back(p);
                 bands.push_back(band);
             }
             return true;
         }},
        {"clear_held", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // a placement held for a corrupt mask sends none of its lines or clears
             options.ready_rate = 0.8;
             const uint8_t patterns[][2] = {{0x0, 0xF}, {0x1, 0xE}, {0x8, 0x7}, {0x5, 0xA}, {0x2, 0x1}};
             for (int variant = 0; variant < 5; variant++)
                 for (const auto& pattern : patterns) {
                     Placement held = mask_fault_placement(rng, variant);
                     held.overprint = false;
                     held.enables = pattern[0];
                     held.clears = pattern[1];
                     Band band;
                     band.placements.push_back(spot_placement(rng, 272, 0x2, 0xD, true));
                     band.placements.push_back(held);
                     if (variant % 2 == 0)
                         band.placements.push_back(spot_placement(rng, 528, 0x4, 0xB, true));
                     bands.push_back(band);
                 }
             return true;
         }},
        {"clear_cost", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // lane busy cycles against the specification's cost of spot layers
             options.spec_cost = true;
             options.check_finish = true;
             options.print_timing = true;
             spot_cost_bands(rng, bands);
             return true;
         }},
        // The bands of clear_cost, from that case's seed, behind slower color units and
        // a slower fetcher. The merge pipeline's own pattern is held to the cost and the
        // finish figure, and a slow fetcher to the finish figure, because the cost
        // assumes an input always offered. The fixed ready patterns are slower than any
        // merge pipeline and are measured only.
        {"clear_merge_unit", true,
         [](Rng&, std::vector<Band>& bands, RunOptions& options) {
             options.merge_model = true;
             options.spec_cost = true;
             options.check_finish = true;
             options.print_timing = true;
             Rng same = case_rng("clear_cost", options.seed);
             spot_cost_bands(same, bands);
             return true;
         }},
        {"clear_ready_3of4", true,
         [](Rng&, std::vector<Band>& bands, RunOptions& options) {
             options.ready_pattern = {4, 3};
             options.print_timing = true;
             Rng same = case_rng("clear_cost", options.seed);
             spot_cost_bands(same, bands);
             return true;
         }},
        {"clear_ready_1of2", true,
         [](Rng&, std::vector<Band>& bands, RunOptions& options) {
             options.ready_pattern = {2, 1};
             options.print_timing = true;
             Rng same = case_rng("clear_cost", options.seed);
             spot_cost_bands(same, bands);
             return true;
         }},
        {"clear_input_1of2", true,
         [](Rng&, std::vector<Band>& bands, RunOptions& options) {
             options.input_pattern = {2, 1};
             options.check_finish = true;
             options.print_timing = true;
             Rng same = case_rng("clear_cost", options.seed);
             spot_cost_bands(same, bands);
             return true;
         }},
        {"clear_input_1of4", true,
         [](Rng&, std::vector<Band>& bands, RunOptions& options) {
             options.input_pattern = {4, 1};
             options.check_finish = true;
             options.print_timing = true;
             Rng same = case_rng("clear_cost", options.seed);
             spot_cost_bands(same, bands);
             return true;
         }},
        {"clear_input_bursts", true,
         [](Rng&, std::vector<Band>& bands, RunOptions& options) {
             // 16 words at one a cycle, then 48 idle cycles
             options.input_pattern = {64, 16};
             options.check_finish = true;
             options.print_timing = true;
             Rng same = case_rng("clear_cost", options.seed);
             spot_cost_bands(same, bands);
             return true;
         }},
        {"clear_input_merge", true,
         [](Rng&, std::vector<Band>& bands, RunOptions& options) {
             options.input_pattern = {2, 1};
             options.merge_model = true;
             options.check_finish = true;
             options.print_timing = true;
             Rng same = case_rng("clear_cost", options.seed);
             spot_cost_bands(same, bands);
             return true;
         }},
        {"empty_block", true,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // Line blocks whose four color blocks are all empty. A color that is not
             // enabled is never decoded, so the lane takes such a placement without
             // sending anything; an enabled color with an empty block is corrupt with
             // code 5 (the color block ends before the end token).
             options.spec_cost = true;
             auto empty = [&](int width, uint8_t enables, uint8_t clears, bool masked) {
                 Placement p = random_placement(rng, width, enables, masked);
                 p.overprint = false;
                 p.clears = clears;
                 for (Bytes& block : p.block)
                     block.clear();
                 return p;
             };
             auto single = [&](std::vector<Placement> placements) {
                 Band band;
                 band.placements = placements;
                 bands.push_back(band);
             };
             single({empty(512, 0x0, 0x0, false)});
             single({empty(272, 0x0, 0x0, true)});
             single({empty(16, 0x0, 0x0, false), empty(8192, 0x0, 0x0, false), empty(528, 0x0, 0x0, true),
                     empty(48, 0x0, 0x0, true), empty(256, 0x0, 0x0, false)});
             single({empty(528, 0x0, 0xF, true)});
             single({spot_placement(rng, 512, 0x1, 0xE, true), empty(1024, 0x0, 0x0, false)});
             Placement bad = empty(512, 0x4, 0x1, false);
             bad.intended = 5;
             single({bad, spot_placement(rng, 256, 0x8, 0x0, false)});
             return true;
         }},
        {"input_bound", false,
         [](Rng& rng, std::vector<Band>& bands, RunOptions& options) {
             // one enabled color and three disabled colors of dense code, then a
             // placement with no enabled color
             options.check_cost = true;
             Band one;
             Placement p = random_placement(rng, 8192, 0x1, false);
             for (int color = 0; color < 4; color++)
                 p.block[color] = encode_block(rng, 8192, Style::short_tokens);
             one.placements.push_back(p);
             bands.push_back(one);
             Band none;
             none.placements.push_back(random_placement(rng, 4096, 0x0, false));
             bands.push_back(none);
             return true;
         }},
    };
    return list;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::string only;
    std::string vcd;
    unsigned seed = 1;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+case=", 6))
            only = argv[i] + 6;
        else if (!strncmp(argv[i], "+vcd=", 5))
            vcd = argv[i] + 5;
        else if (!strncmp(argv[i], "+seed=", 6))
            seed = unsigned(strtoul(argv[i] + 6, nullptr, 0));
    }

    // check the model's CRC-8 against the specification's check value
    const char* check = "123456789";
    if (rme::crc8(reinterpret_cast<const uint8_t*>(check), 9) != 0xF4) {
        printf("FAIL rme_decoder_lane: CRC-8 check value\n");
        return 1;
    }

    int passed = 0;
    int failed = 0;
    std::string first_error;
    for (const Case& item : cases()) {
        if (only.empty() ? !item.in_default : only != item.name)
            continue;
        Rng rng = case_rng(item.name, seed);
        std::vector<Band> bands;
        RunOptions options;
        options.seed = seed;
        item.build(rng, bands, options);
        number_bands(bands);

        Expected expected;
        std::string error;
        RunResult result;
        if (!build_expected(bands, expected, error)) {
            result.pass = false;
            result.error = error;
        } else {
            Harness harness(vcd);
            result = harness.run(expected, options);
        }

        printf("case %-12s bands %3zu placements %4d groups %7ld reports %3zu cycles %8ld", item.name,
               bands.size(), expected.placements, expected.group_count, expected.reports.size(), result.cycles);
        if (result.max_cost)
            printf(" busy max %6ld cost max %6ld least slack %5ld", result.max_busy, result.max_cost, result.min_slack);
        if (result.min_margin < (1L << 30))
            printf(" least report margin %ld", result.min_margin);
        if (result.clears_sent)
            printf(" clears %ld", result.clears_sent);
        if (result.optional_sent + result.optional_skipped)
            printf(" clear slots of corrupt placements sent %ld skipped %ld", result.optional_sent,
                   result.optional_skipped);
        if (options.min_bank_waits)
            printf(" mask bank waits %ld", result.bank_waits);
        if (result.min_finish_margin < (1L << 30))
            printf(" busy over cost at most %ld finish margin least %ld", result.max_over_cost,
                   result.min_finish_margin);
        printf(" space lag %d %s\n", result.max_space_lag, result.pass ? "ok" : "FAILED");
        const Census& census = expected.census;
        printf("  tokens: run %ld literal %ld copy %ld (overlapping %ld, distance 31 %ld), one group %ld\n",
               census.runs, census.literals, census.copies, census.overlapping, census.far, census.single);
        fflush(stdout);
        if (result.pass) {
            passed++;
        } else {
            failed++;
            printf("  %s\n", result.error.c_str());
            if (first_error.empty())
                first_error = std::string(item.name) + ": " + result.error;
        }
    }

    if (passed + failed == 0) {
        printf("FAIL rme_decoder_lane: no case named %s\n", only.c_str());
        return 1;
    }
    printf("%d passed, %d failed\n", passed, failed);
    if (failed) {
        printf("FAIL rme_decoder_lane: %s\n", first_error.c_str());
        return 1;
    }
    printf("PASS rme_decoder_lane\n");
    return 0;
}
