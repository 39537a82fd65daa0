// Page builder and admission budget tests
#include <stdexcept>

#include "check.h"
#include "reference.h"
#include "scene.h"

using ref::Bytes;
using scene::Scene;
using scene::Spot;

static std::vector<std::vector<uint8_t>> full_mask(int width, int height)
{
    return std::vector<std::vector<uint8_t>>(height, std::vector<uint8_t>(width, 1));
}

static void expect_figures(const rme::BandFigures& figures, uint32_t reads, uint32_t bytes, uint32_t lane,
                           uint32_t placements, int band)
{
    std::printf("    band %d: %u bursts, %u bytes, %u lane cycles, %u placements\n", band, figures.reads, figures.bytes,
                figures.lane_cycles, figures.placements);
    CHECK_EQ(figures.reads, reads);
    CHECK_EQ(figures.bytes, bytes);
    CHECK_EQ(figures.lane_cycles, lane);
    CHECK_EQ(figures.placements, placements);
}

// Budget table entry as stored in the page
static rme::BandFigures stored_figures(const Scene& page, int band)
{
    const uint32_t table = ref::word_at(page.page.bytes, 12);
    const Bytes& bytes = page.page.bytes;
    uint32_t word3 = ref::word_at(bytes, table + 16 * band + 12);
    return {ref::word_at(bytes, table + 16 * band), ref::word_at(bytes, table + 16 * band + 4),
            ref::word_at(bytes, table + 16 * band + 8), word3 & 0xFFFF, word3 >> 16};
}

TEST(page_header_fields)
{
    Scene page;
    page.add_object(3, scene::flat_raster(64, 5, 1));
    page.add_object(2047, scene::flat_raster(32, 9, 2));
    Spot masked{2047, 8000, 11, 6};
    masked.mask = full_mask(32, 9);
    masked.overprint = true;
    masked.enables = 0x9;
    page.build(0x1234, 20, {Spot{3, 5, 0, 2}, masked, Spot{3, 8128, 15, 65535}});
    const Bytes& bytes = page.page.bytes;

    CHECK_EQ(ref::word_at(bytes, 0), 0x52504147u);
    CHECK_EQ(ref::word_at(bytes, 4), (3u << 16) | 0x1234u);
    CHECK_EQ(ref::word_at(bytes, 8), 3u);
    CHECK_EQ(ref::word_at(bytes, 20), static_cast<uint32_t>(bytes.size()));
    CHECK_EQ(ref::word_at(bytes, 24), 0u);
    CHECK_EQ(ref::word_at(bytes, 28), ref::crc32(Bytes(bytes.begin(), bytes.begin() + 28)));
    CHECK_EQ(bytes.size() % 4, size_t(0));

    const uint32_t table = ref::word_at(bytes, 12);
    const uint32_t list = ref::word_at(bytes, 16);
    CHECK_EQ(table % 4, 0u);
    CHECK_EQ(list % 4, 0u);
    REQUIRE(table >= 32 && table + 3 * 16 + 4 <= bytes.size());
    REQUIRE(list >= 32 && list + 3 * 24 <= bytes.size());
    CHECK_EQ(ref::word_at(bytes, table + 48), ref::crc32(Bytes(bytes.begin() + table, bytes.begin() + table + 48)));

    // records sorted: band 0 (order 2), band 1 (order 6), band 1 (order 65535)
    const uint32_t expected_word0[3] = {3u | (0xFu << 18), 2047u | (1u << 16) | (1u << 17) | (0x9u << 18),
                                        3u | (0xFu << 18)};
    const uint32_t expected_word1[3] = {5u, 8000u | (11u << 16), 8128u | (15u << 16)};
    const uint32_t expected_word2[3] = {64u | (5u << 16), 32u | (9u << 16), 64u | (5u << 16)};
    // the masked record's first chunk holds lines 11 to 15: 28 + 5 x 4 bytes, 12 words
    const uint32_t expected_word3[3] = {2u, 6u | (12u << 16), 65535u};
    for (int r = 0; r < 3; r++) {
        const uint32_t at = list + 24 * r;
        CHECK_EQ(ref::word_at(bytes, at), expected_word0[r]);
        CHECK_EQ(ref::word_at(bytes, at + 4), expected_word1[r]);
        CHECK_EQ(ref::word_at(bytes, at + 8), expected_word2[r]);
        CHECK_EQ(ref::word_at(bytes, at + 12), expected_word3[r]);
        CHECK_EQ(ref::word_at(bytes, at + 20), ref::crc32(Bytes(bytes.begin() + at, bytes.begin() + at + 20)));
        if (r != 1)
            CHECK_EQ(ref::word_at(bytes, at + 16), 0u);
    }
    const uint32_t mask = ref::word_at(bytes, list + 24 + 16);
    CHECK(mask != 0 && mask % 4 == 0 && mask + 24 <= bytes.size());
}

TEST(placement_list_sorted_by_band_then_paint_order)
{
    Scene page;
    for (uint16_t object = 1; object <= 5; object++)
        page.add_object(object, scene::flat_raster(16, 4, object & 3));
    page.build(1, 32, {Spot{1, 0, 20, 1}, Spot{2, 0, 0, 5}, Spot{3, 0, 3, 2}, Spot{4, 0, 7, 2}, Spot{5, 0, 16, 0}});

    const uint16_t expected[5] = {3, 4, 2, 5, 1};
    REQUIRE(page.page.records.size() == 5);
    const uint32_t list = ref::word_at(page.page.bytes, 16);
    for (int r = 0; r < 5; r++) {
        CHECK_EQ(page.page.records[r].object, expected[r]);
        CHECK_EQ(ref::word_at(page.page.bytes, list + 24 * r) & 0x7FF, static_cast<uint32_t>(expected[r]));
    }
}

// Chunks for bands 0, 1 and 2 of lines 4 to 16, back to back
TEST(mask_chunks_in_band_order)
{
    Scene page;
    page.add_object(8, scene::flat_raster(48, 13, 3));
    Spot masked{8, 0, 4, 0};
    masked.mask = full_mask(48, 13);
    for (int y = 0; y < 13; y++)
        for (int x = 0; x < 48; x++)
            masked.mask[y][x] = (x >= y && x < 2 * y + 5) ? 1 : 0;
    page.build(1, 24, {masked});

    std::vector<std::vector<uint16_t>> runs;
    for (int y = 0; y < 13; y++)
        runs.push_back(ref::mask_runs(masked.mask[y]));
    Bytes expected;
    const int first[3] = {0, 4, 12};
    const int count[3] = {4, 8, 1};
    uint32_t next_words = 0;
    std::vector<Bytes> chunks(3);
    for (int band = 2; band >= 0; band--) {
        chunks[band] = ref::mask_chunk(
            std::vector<std::vector<uint16_t>>(runs.begin() + first[band], runs.begin() + first[band] + count[band]),
            next_words);
        next_words = static_cast<uint32_t>(chunks[band].size() / 4);
    }
    for (const Bytes& chunk : chunks)
        expected.insert(expected.end(), chunk.begin(), chunk.end());
    const uint32_t record = ref::word_at(page.page.bytes, 16);
    CHECK_EQ(ref::word_at(page.page.bytes, record + 12) >> 16, next_words);

    const uint32_t offset = ref::word_at(page.page.bytes, ref::word_at(page.page.bytes, 16) + 16);
    REQUIRE(offset + expected.size() <= page.page.bytes.size());
    CHECK(Bytes(page.page.bytes.begin() + offset, page.page.bytes.begin() + offset + expected.size()) == expected);
}

TEST(lane_cost_formula)
{
    CHECK_EQ(rme::placement_line_cost(272, 0xF, -1), 200u);
    CHECK_EQ(rme::placement_line_cost(16, 0x1, 4), 35u);
    CHECK_EQ(rme::placement_line_cost(272, 0x3, 8), 129u);
    CHECK_EQ(rme::placement_line_cost(32, 0x5, -1), 36u);
    CHECK_EQ(rme::placement_line_cost(8192, 0xF, -1), 4880u);
    CHECK_EQ(rme::placement_line_cost(80, 0x1, 4), 45u);
    CHECK_EQ(rme::placement_line_cost(64, 0x0, -1), 16u);
    CHECK_EQ(rme::read_bursts(512), 1u);
    CHECK_EQ(rme::read_bursts(513), 2u);
    CHECK_EQ(rme::read_bursts(1184), 3u);
}

// ceil(disabled bytes / 4) over the colors a placement leaves off
TEST(disabled_color_cycles_formula)
{
    CHECK_EQ(rme::disabled_color_cycles({7, 7, 7, 7}, 0xF), 0u);
    CHECK_EQ(rme::disabled_color_cycles({7, 7, 7, 7}, 0x1), 6u);      // 21 bytes
    CHECK_EQ(rme::disabled_color_cycles({5, 6, 7, 8}, 0x0), 7u);      // 26 bytes
    CHECK_EQ(rme::disabled_color_cycles({4, 4, 4, 4}, 0x5), 2u);      // 8 bytes
    CHECK_EQ(rme::disabled_color_cycles({1, 0, 0, 0}, 0xE), 1u);      // 1 byte
    CHECK_EQ(rme::disabled_color_cycles({9, 3, 9, 9}, 0xD), 1u);      // color 1 only, 3 bytes
    CHECK_EQ(rme::disabled_color_cycles({74, 74, 74, 74}, 0x3), 37u); // 148 bytes
    CHECK_EQ(rme::disabled_color_cycles({1008, 1008, 1008, 1008}, 0x0), 1008u);
}

// Three lines of 16 pixels with color blocks {4, 7, 4, 4}, {7, 7, 7, 4} and {4, 4, 4, 4}
// bytes: a run of two groups codes in 4 bytes and a literal of two groups in 7.
static Bytes uneven_object(ref::Raster& raster)
{
    raster = ref::Raster(16, 3);
    const uint16_t a = ref::group(0, 1, 2, 3, 3, 2, 1, 0);
    const uint16_t b = ref::group(2, 2, 0, 0, 1, 1, 3, 3);
    auto run_code = [](int level) { return ref::TileLine().run(2, level).end().bytes; };
    auto literal_code = [&]() { return ref::TileLine().literal({a, b}).end().bytes; };

    std::vector<std::array<Bytes, 4>> lines(3);
    lines[0] = {run_code(1), literal_code(), run_code(2), run_code(3)};
    lines[1] = {literal_code(), literal_code(), literal_code(), run_code(1)};
    lines[2] = {run_code(3), run_code(2), run_code(1), run_code(0)};

    std::vector<uint8_t> literal_pixels = ref::group_pixels(a);
    std::vector<uint8_t> second = ref::group_pixels(b);
    literal_pixels.insert(literal_pixels.end(), second.begin(), second.end());
    const int levels[3][4] = {{1, -1, 2, 3}, {-1, -1, -1, 1}, {3, 2, 1, 0}};
    for (int y = 0; y < 3; y++)
        for (int c = 0; c < 4; c++)
            for (int x = 0; x < 16; x++)
                raster.at(c, x, y) = levels[y][c] < 0 ? literal_pixels[x] : static_cast<uint8_t>(levels[y][c]);
    return ref::tile_row(lines);
}

// One masked placement with color 1 enabled and one with no color, both on lines 3 to 5
static void build_uneven_page(Scene& page)
{
    ref::Raster raster;
    Bytes object = uneven_object(raster);
    REQUIRE(ref::parse_object(object, 16, 3).empty());
    page.add_hand_object(6, raster, object);
    Spot one_color{6, 100, 3, 0};
    one_color.mask = full_mask(16, 3);
    one_color.enables = 0x2;
    Spot no_color{6, 5000, 3, 1};
    no_color.enables = 0x0;
    page.build(1, 8, {one_color, no_color});
}

// Two placements of the uneven object on lanes 3 to 5:
//   masked, color 1 only: 16 + (2 + 1 + 8) + 8 = 35, plus colors 0, 2 and 3 of each line,
//     line 0: 4 + 4 + 4 = 12 bytes, 3 cycles (38); line 1: 7 + 7 + 4 = 18, 5 (40);
//     line 2: 12, 3 (38)
//   no color enabled: 16, plus every block, line 0: 19 bytes, 5 cycles (21);
//     line 1: 25, 7 (23); line 2: 16, 4 (20)
// Lanes 3, 4 and 5 take 59, 63 and 58 cycles, so the band figure is 63. The first rule
// without the disabled term gave 35 + 16 = 51 on every lane.
// Reads: entry 16, records 48, chunk 8 + 16 + 3 x 4 + 4 = 40, then for each placement
// a 32-byte header and line blocks of 20 + 28 + 16 = 64 bytes.
TEST(budget_figures_disabled_colors_by_hand)
{
    Scene page;
    build_uneven_page(page);
    REQUIRE(page.page.figures.size() == 1);

    expect_figures(page.page.figures[0], 7, 16 + 48 + 40 + 32 + 64 + 32 + 64, 40 + 23, 2, 0);
    expect_figures(stored_figures(page, 0), 7, 296, 63, 2, 0);

    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    REQUIRE(result.admission == rme::Admission::admitted);
    CHECK(!result.spoiled);
    REQUIRE(result.measured.size() == 1);
    CHECK_EQ(result.measured[0].lane_cycles, 63u);
    EXPECT_LINES(lines, page.expected(), -1);
}

// A budget entry with the figure of the rule without the disabled term is a difference
TEST(budget_entry_without_disabled_term_spoils)
{
    Scene page;
    build_uneven_page(page);
    const uint32_t old_rule[4] = {7, 296, 51, 2};
    page.set_budget_entry(0, old_rule);

    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    REQUIRE(result.admission == rme::Admission::admitted);
    std::printf("    entry of 51 lane cycles: spoil line %d, difference in band %d\n", result.spoil_line,
                result.budget_difference_band);
    CHECK(result.spoiled);
    CHECK_EQ(result.spoil_line, 0);
    CHECK(result.cause == rme::SpoilCause::budget_difference);
    CHECK_EQ(result.budget_difference_band, 0);
    CHECK(result.reports.empty());
    EXPECT_LINES(lines, page.expected(), 0);
}

// Literal 272 x 10 object: 67 + 7 bytes a color, 296-byte line blocks, 88-byte header
// Literal 16 x 2 object: 7 bytes a color, 28-byte line blocks, 24-byte header
// Lane costs: wide 16 + 4 x (38 + 8) = 200 with every color enabled; small one-color
// masked 16 + (2 + 1 + 8) + 8 = 35, plus ceil(3 x 7 / 4) = 6 for colors 1 to 3
// Two placements on lane 0 whose segments cannot both be held, so the second waits for
// lane room. Other ports' bursts delay the band start, the first placement and every
// later wait for room, and under plain priority also every turnaround and set-up.
TEST(finish_figure_counts_other_ports_bursts)
{
    rme::FinishPlacement placement;
    placement.rows.push_back({64, {{0, 2000}}});
    placement.words[0] = 600;
    placement.cost[0] = 3000;
    std::vector<rme::FinishPlacement> band = {placement, placement};

    uint32_t quiet = rme::finish_cycles(0, band, {rme::FinishGaps::none, 0, 0});
    uint32_t long_waits = rme::finish_cycles(0, band, {rme::FinishGaps::long_waits, 200, 0});
    uint32_t every_gap = rme::finish_cycles(0, band, {rme::FinishGaps::every_gap, 200, 0});
    CHECK_EQ(long_waits, quiet + 300);
    CHECK_EQ(every_gap, quiet + 500);
    CHECK_EQ(rme::finish_cycles(0, band, {rme::FinishGaps::none, 200, 0}), quiet);

    // the default counts one burst of the other ports and its write data at each long wait
    CHECK_EQ(rme::finish_other_burst_clocks, 538u);
    CHECK_EQ(rme::finish_cycles(0, band),
             rme::finish_cycles(0, band, {rme::FinishGaps::long_waits, rme::finish_other_burst_clocks}));
    CHECK(rme::finish_cycles(0, band) > quiet);
}

// A read at R = 11 holds CS# for ceil(11 / 2) + 1 = 7 clocks after its last data clock,
// so a burst costs 15 + 4 + 7 = 26 clocks beyond its data at doubled latency and 20 at
// single. A read of 1,184 bytes is three bursts: 3 x 26 + 592 = 670 clocks.
TEST(read_cost_at_longest_round_trip)
{
    CHECK_EQ(rme::read_end_hold_clocks, 7u);
    CHECK_EQ(rme::clocks_per_burst_doubled, 26u);
    CHECK_EQ(rme::clocks_per_burst_single, 20u);
    CHECK_EQ(rme::read_clocks(1184), 670u);
    CHECK_EQ(rme::read_clocks(16), 34u);

    rme::BandFigures band;
    band.reads = 1001;
    band.bytes = 110708;
    CHECK_EQ(band.clocks(), 81380u);
    CHECK_EQ(band.clocks(rme::clocks_per_burst_single), 75374u);
}

// The phase tracking's holds delay the whole band: one hop and one keep-alive of
// settling reads, and 28 spaced tap moves
TEST(finish_figure_counts_phase_tracking)
{
    rme::FinishPlacement placement;
    placement.rows.push_back({64, {{0, 2000}}});
    placement.words[0] = 600;
    placement.cost[0] = 3000;
    std::vector<rme::FinishPlacement> band = {placement, placement};

    CHECK_EQ(rme::finish_tracking_clocks, 50u * 50u + 28u * 8u);
    uint32_t quiet = rme::finish_cycles(0, band, {rme::FinishGaps::none, 0, 0});
    CHECK_EQ(rme::finish_cycles(0, band, {rme::FinishGaps::none, 0, rme::finish_tracking_clocks}),
             quiet + rme::finish_tracking_clocks / 2);
    CHECK_EQ(rme::finish_cycles(0, band),
             rme::finish_cycles(0, band, {rme::FinishGaps::long_waits, rme::finish_other_burst_clocks, 0}) +
                 rme::finish_tracking_clocks / 2);
}

TEST(budget_figures_two_placements_by_hand)
{
    scene::Random random(41);
    ref::Raster wide = scene::random_raster(272, 10, random);
    ref::Raster small = scene::random_raster(16, 2, random);
    Scene page;
    page.add_hand_object(1, wide, ref::literal_object(wide));
    page.add_hand_object(2, small, ref::literal_object(small));
    Spot masked{2, 3000, 6, 1};
    masked.mask = full_mask(16, 2);
    masked.enables = 0x1;
    page.build(1, 16, {Spot{1, 100, 4, 0}, masked});
    REQUIRE(page.page.figures.size() == 2);

    // band 0: entry 16, records 48, header 88, blocks 4 x 296, chunk 36, header 24, blocks 56
    expect_figures(page.page.figures[0], 1 + 1 + 1 + 3 + 1 + 1 + 1, 16 + 48 + 88 + 1184 + 36 + 24 + 56, 200 + 35 + 6, 2,
                   0);
    // band 1: entry 16, header 88, blocks 6 x 296
    expect_figures(page.page.figures[1], 1 + 1 + 4, 16 + 88 + 1776, 200, 1, 1);
    expect_figures(stored_figures(page, 0), 9, 1452, 241, 2, 0);
    expect_figures(stored_figures(page, 1), 6, 1880, 200, 1, 1);

    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    CHECK(result.admission == rme::Admission::admitted);
    CHECK(!result.spoiled);
    CHECK_EQ(result.budget_difference_band, -1);
}

// Literal 32 x 20 object over two tile rows: 11 bytes a color, 44-byte line blocks
// Colors 0 and 2 enabled: 16 + 2 x (4 + 6) = 36, plus ceil((11 + 11) / 4) = 6 for colors 1 and 3
TEST(budget_figures_tile_row_crossing_by_hand)
{
    scene::Random random(42);
    ref::Raster raster = scene::random_raster(32, 20, random);
    Scene page;
    page.add_hand_object(1, raster, ref::literal_object(raster));
    Spot spot{1, 0, 12, 0};
    spot.enables = 0x5;
    page.build(1, 32, {spot});
    REQUIRE(page.page.figures.size() == 4);

    expect_figures(page.page.figures[0], 1, 16, 0, 0, 0);
    expect_figures(page.page.figures[1], 4, 16 + 24 + 136 + 176, 36 + 6, 1, 1);
    expect_figures(page.page.figures[2], 3, 16 + 136 + 352, 36 + 6, 1, 2);
    expect_figures(page.page.figures[3], 5, 16 + 136 + 176 + 40 + 176, 36 + 6, 1, 3);

    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    CHECK(result.admission == rme::Admission::admitted);
    CHECK(!result.spoiled);
}

// Mask runs {10, 100, 162} are padded to four, so line 0 costs two cycles more. Colors
// 0 and 1 enabled: 2 x (38 + 8) = 92, plus ceil((74 + 74) / 4) = 37 for colors 2 and 3.
TEST(budget_figures_mask_padding_by_hand)
{
    scene::Random random(43);
    ref::Raster raster = scene::random_raster(272, 10, random);
    Scene page;
    page.add_hand_object(1, raster, ref::literal_object(raster));
    Spot masked{1, 0, 0, 0};
    masked.mask = full_mask(272, 10);
    for (int x = 0; x < 272; x++)
        masked.mask[0][x] = (x >= 10 && x < 110) ? 1 : 0;
    masked.enables = 0x3;
    page.build(1, 16, {masked});
    REQUIRE(page.page.figures.size() == 2);

    // band 0: entry 16, record 24, chunk 8 + 16 + 8 + 7 x 4 + 4, header 88, blocks 8 x 296
    expect_figures(page.page.figures[0], 1 + 1 + 1 + 1 + 5, 16 + 24 + 64 + 88 + 2368, 16 + (4 + 9 + 8) + 92 + 37, 1,
                   0);
    // band 1: entry 16, chunk 8 + 16 + 8 + 4, header 88, blocks 2 x 296
    expect_figures(page.page.figures[1], 1 + 1 + 1 + 2, 16 + 36 + 88 + 592, 16 + (2 + 9 + 8) + 92 + 37, 1, 1);

    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    CHECK(result.admission == rme::Admission::admitted);
    CHECK(!result.spoiled);
    EXPECT_LINES(lines, page.expected(), -1);
}

// Table entries rewritten to each limit and one past it. Clocks are 26 x bursts +
// bytes / 2: 26 x 1,000 + 110,710 / 2 = 81,355 at the limit, and 110,712 bytes give
// 81,356. The bursts and bytes limits take 26 x 1,280 + 2,000 = 35,280 and
// 26 x 100 + 131,072 / 2 = 68,136 clocks.
struct LimitCase {
    const char* name;
    uint32_t figures[4];  // reads, bytes, lane cycles, placements
    rme::Budget budget;
};

TEST(admission_at_and_over_each_budget)
{
    const LimitCase cases[] = {
        {"lane cycles, placements and clocks at their limits", {1000, 110710, 48000, 256}, rme::Budget::none},
        {"bursts at limit", {1280, 4000, 100, 1}, rme::Budget::none},
        {"bytes at limit", {100, 131072, 100, 1}, rme::Budget::none},
        {"lane cycles one over", {10, 4000, 48001, 1}, rme::Budget::lane_cycles},
        {"placements one over", {10, 4000, 100, 257}, rme::Budget::placements},
        {"bursts one over", {1281, 4000, 100, 1}, rme::Budget::bursts},
        {"bytes one over", {100, 131073, 100, 1}, rme::Budget::bytes},
        {"clocks one over", {1000, 110712, 100, 1}, rme::Budget::clocks},
        {"finish at limit", {10, 4000, 100, 1 | 54000u << 16}, rme::Budget::none},
        {"finish one over", {10, 4000, 100, 1 | 54001u << 16}, rme::Budget::finish},
        {"finish saturated", {10, 4000, 100, 1 | 0xFFFFu << 16}, rme::Budget::finish},
        {"placements one over with the finish field set", {10, 4000, 100, 257 | 40000u << 16}, rme::Budget::placements},
    };
    for (const LimitCase& limit : cases) {
        Scene page;
        page.add_object(1, scene::flat_raster(16, 1, 1));
        page.build(1, 16, {Spot{1, 0, 9, 0}});
        page.set_budget_entry(1, limit.figures);
        rme::PageResult result = rme::admit_page(page.ram, page.directory, page.page_address);
        std::printf("    %s: admission %d, budget %s\n", limit.name, static_cast<int>(result.admission),
                    rme::budget_name(result.budget.budget));
        if (limit.budget == rme::Budget::none) {
            CHECK(result.admission == rme::Admission::admitted);
        } else {
            CHECK(result.admission == rme::Admission::over_budget);
            CHECK(result.budget.budget == limit.budget);
            CHECK_EQ(result.budget.band, 1);
        }
    }
}

// Lane 0 of band 0, every object flat, so each tile line is one run token and its end (4 bytes):
//   9 full-width layers             9 x (16 + 4 x 32 x 38)                        = 43,920
//   6,560 pixels, every color       16 + 4 x (25 x 38 + 26)                       =  3,920
//   560 pixels, color 0             16 + 38 + 38 + 12, plus ceil(3 x 12 / 4) = 9  =    113
//   64 pixels, color 0, 4 runs      16 + (4 + 2 + 8) + 14, plus ceil(3 x 4 / 4)   =     47
// which is 48,000. The 80-pixel object with a full mask in place of the last costs
// 16 + (2 + 3 + 8) + 16 + 3 = 48, which gives 48,001.
TEST(admission_lane_cycles_built_page)
{
    for (int over = 0; over < 2; over++) {
        Scene page;
        page.add_object(1, scene::flat_raster(8192, 1, 1));
        page.add_object(2, scene::flat_raster(6560, 1, 2));
        page.add_object(3, scene::flat_raster(560, 1, 3));
        page.add_object(4, scene::flat_raster(64, 1, 1));
        page.add_object(5, scene::flat_raster(80, 1, 2));
        std::vector<Spot> spots;
        for (int i = 0; i < 9; i++)
            spots.push_back(Spot{1, 0, 0, i});
        spots.push_back(Spot{2, 0, 0, 9});
        Spot one_color{3, 0, 0, 10};
        one_color.enables = 0x1;
        spots.push_back(one_color);
        Spot masked{static_cast<uint16_t>(over ? 5 : 4), 0, 0, 11};
        masked.enables = 0x1;
        if (over) {
            masked.mask = full_mask(80, 1);
        } else {
            masked.mask = full_mask(64, 1);
            for (int x = 16; x < 32; x++)
                masked.mask[0][x] = 0;
        }
        spots.push_back(masked);
        page.build(1, 8, spots);

        // color blocks the sums above assume
        const rme::LineBlockBytes three_columns = {12, 12, 12, 12};
        const rme::LineBlockBytes one_column = {4, 4, 4, 4};
        CHECK(page.layouts.at(3).rows[0].blocks[0] == three_columns);
        CHECK(page.layouts.at(over ? 5 : 4).rows[0].blocks[0] == one_column);

        REQUIRE(page.page.figures.size() == 1);
        CHECK_EQ(page.page.figures[0].lane_cycles, over ? 48001u : 48000u);
        rme::PageResult result = rme::admit_page(page.ram, page.directory, page.page_address);
        std::printf("    lane cycles %u: admission %d\n", page.page.figures[0].lane_cycles,
                    static_cast<int>(result.admission));
        if (over) {
            CHECK(result.admission == rme::Admission::over_budget);
            CHECK(result.budget.budget == rme::Budget::lane_cycles);
        } else {
            CHECK(result.admission == rme::Admission::admitted);
        }
    }
}

TEST(admission_placements_built_page)
{
    for (int count = 256; count <= 257; count++) {
        Scene page;
        page.add_object(1, scene::flat_raster(16, 1, 1));
        std::vector<Spot> spots;
        for (int i = 0; i < count; i++) {
            Spot spot{1, 16 * (i / 8), i % 8, 0};
            spot.enables = 0x1;
            spots.push_back(spot);
        }
        page.build(1, 8, spots);
        REQUIRE(page.page.figures.size() == 1);
        CHECK_EQ(page.page.figures[0].placements, static_cast<uint32_t>(count));

        // entry, one read of every record, then a 16-byte header and one line block each
        const uint32_t base = page.bases.at(1);
        const uint32_t first = page.ram.read32(base + 4);
        const uint32_t second = page.ram.read32(base + 8);
        const uint32_t block = static_cast<uint32_t>(
            ref::padded((first >> 16) + (first & 0xFFFF) + (second >> 16) + (second & 0xFFFF)));
        const uint32_t records = 24u * static_cast<uint32_t>(count);
        CHECK_EQ(page.page.figures[0].reads, 1 + (records + 511) / 512 + 2u * static_cast<uint32_t>(count));
        CHECK_EQ(page.page.figures[0].bytes, 16 + records + (16 + block) * static_cast<uint32_t>(count));
        rme::PageResult result = rme::admit_page(page.ram, page.directory, page.page_address);
        std::printf("    %d placements: admission %d\n", count, static_cast<int>(result.admission));
        if (count == 257) {
            CHECK(result.admission == rme::Admission::over_budget);
            CHECK(result.budget.budget == rme::Budget::placements);
        } else {
            CHECK(result.admission == rme::Admission::admitted);
        }
    }
}

TEST(admission_refuses_object_not_resident)
{
    Scene page;
    page.add_object(1, scene::flat_raster(16, 1, 1));
    page.add_object(2, scene::flat_raster(16, 1, 1));
    page.build(1, 8, {Spot{1, 0, 0, 0}, Spot{2, 0, 1, 0}});
    page.directory[2].state = rme::EntryState::loading;
    CHECK(rme::admit_page(page.ram, page.directory, page.page_address).admission == rme::Admission::not_resident);
    page.directory[2].state = rme::EntryState::resident;
    page.directory[2].pins = 8191;
    CHECK(rme::admit_page(page.ram, page.directory, page.page_address).admission == rme::Admission::bad_page);
    page.directory[2].pins = 8190;
    CHECK(rme::admit_page(page.ram, page.directory, page.page_address).admission == rme::Admission::admitted);
}

TEST(admission_refuses_bad_page_header)
{
    for (int variant = 0; variant < 4; variant++) {
        Scene page;
        page.add_object(1, scene::flat_raster(16, 1, 1));
        page.build(1, 8, {Spot{1, 0, 0, 0}});
        Bytes header(page.page.bytes.begin(), page.page.bytes.begin() + 32);
        if (variant == 0)
            header[4] ^= 1;
        if (variant == 1)
            ref::set_word(header, 0, 0x52504148);
        if (variant == 2)
            ref::set_word(header, 4, ref::word_at(header, 4) & 0xFFFF);
        if (variant == 3)
            ref::set_word(header, 24, 1);
        if (variant != 0)
            ref::set_word(header, 28, ref::crc32(Bytes(header.begin(), header.begin() + 28)));
        page.ram.write(page.page_address, header);
        CHECK(rme::admit_page(page.ram, page.directory, page.page_address).admission == rme::Admission::bad_page);
    }
}

TEST(empty_page_figures_and_lines)
{
    Scene page;
    page.build(2, 24, {});
    REQUIRE(page.page.figures.size() == 3);
    CHECK_EQ(ref::word_at(page.page.bytes, 8), 0u);
    for (int band = 0; band < 3; band++)
        expect_figures(page.page.figures[band], 1, 16, 0, 0, band);
    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    REQUIRE(result.admission == rme::Admission::admitted);
    EXPECT_LINES(lines, page.expected(), -1);
}

TEST(builder_rejects_placement_outside_page)
{
    Scene page;
    page.add_object(1, scene::flat_raster(64, 9, 1));
    bool thrown = false;
    try {
        page.build(1, 16, {Spot{1, 8192 - 63, 0, 0}});
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
    thrown = false;
    try {
        page.build(1, 16, {Spot{1, 0, 8, 0}});
    } catch (const std::invalid_argument&) {
        thrown = true;
    }
    CHECK(thrown);
    page.build(1, 16, {Spot{1, 8192 - 64, 7, 0}});
    CHECK_EQ(page.page.records.size(), size_t(1));
}

CHECK_MAIN()
