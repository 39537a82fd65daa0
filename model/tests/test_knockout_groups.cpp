// Spot-color knockout group tests
#include <stdexcept>

#include "check.h"
#include "reference.h"
#include "scene.h"

using ref::Bytes;
using scene::Scene;
using scene::Spot;

static ref::Raster pattern_raster(int width, int height, int offset)
{
    ref::Raster raster(width, height);
    for (int c = 0; c < 4; c++)
        for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++)
                raster.at(c, x, y) = static_cast<uint8_t>((x + 2 * y + c + offset) & 3);
    return raster;
}

static std::vector<std::vector<uint8_t>> stripe_mask(int width, int height, int period)
{
    std::vector<std::vector<uint8_t>> mask(height, std::vector<uint8_t>(width, 0));
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
            mask[y][x] = ((x + y) / period) % 2;
    return mask;
}

static std::vector<rme::LineOutput> render_and_compare(Scene& page)
{
    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    REQUIRE(result.admission == rme::Admission::admitted);
    CHECK(!result.spoiled);
    CHECK(result.cause == rme::SpoilCause::none);
    EXPECT_LINES(lines, page.expected(), -1);
    return lines;
}

// Background of level 3 in every color, so a clear shows as level 0
static void add_background(Scene& page, int width, int height) { page.add_object(1, scene::flat_raster(width, height, 3)); }

static Spot spot(uint16_t object, int x, int y, int order, int enables, int group)
{
    Spot placement{object, x, y, order};
    placement.enables = enables;
    placement.group = group;
    return placement;
}

static std::string admission_detail(Scene& page)
{
    rme::PageResult result = rme::admit_page(page.ram, page.directory, page.page_address);
    std::printf("    admission %d: %s\n", static_cast<int>(result.admission), result.admission_detail.c_str());
    return result.admission == rme::Admission::bad_page ? result.admission_detail : "not refused as a bad page";
}

// Rewrite a page header word and the header CRC
static void set_header_word(Scene& page, int word, uint32_t value)
{
    ref::set_word(page.page.bytes, 4 * word, value);
    ref::set_word(page.page.bytes, 28, ref::crc32(Bytes(page.page.bytes.begin(), page.page.bytes.begin() + 28)));
    page.ram.write(page.page_address, page.page.bytes);
}

// Rewrite word 0 of a placement record and the record CRC
static void set_record_word0(Scene& page, int index, uint32_t value)
{
    const uint32_t at = ref::word_at(page.page.bytes, 16) + 24 * index;
    ref::set_word(page.page.bytes, at, value);
    ref::set_word(page.page.bytes, at + 20,
                  ref::crc32(Bytes(page.page.bytes.begin() + at, page.page.bytes.begin() + at + 20)));
    page.ram.write(page.page_address, page.page.bytes);
}

static uint32_t record_word0(const Scene& page, int index)
{
    return ref::word_at(page.page.bytes, ref::word_at(page.page.bytes, 16) + 24 * index);
}

TEST(clear_formula)
{
    const rme::GroupTable groups = {0, 0xF, 0x6, 0x1};
    CHECK_EQ(rme::clear_colors(rme::MergeMode::knockout, 1, 0x8, groups), uint8_t(0x7));
    CHECK_EQ(rme::clear_colors(rme::MergeMode::knockout, 2, 0x2, groups), uint8_t(0x4));
    CHECK_EQ(rme::clear_colors(rme::MergeMode::knockout, 2, 0x0, groups), uint8_t(0x6));
    CHECK_EQ(rme::clear_colors(rme::MergeMode::knockout, 3, 0x1, groups), uint8_t(0x0));
    CHECK_EQ(rme::clear_colors(rme::MergeMode::knockout, 0, 0x1, groups), uint8_t(0x0));
    CHECK_EQ(rme::clear_colors(rme::MergeMode::overprint, 1, 0x1, groups), uint8_t(0x0));
}

// Word 6 holds group g in [4g+3:4g]; word 0 of a record the group in [23:22]; word 0 of
// the lane descriptor the clear set in [25:22]
TEST(word6_record_and_descriptor_fields)
{
    Scene page;
    add_background(page, 256, 8);
    page.add_object(2, pattern_raster(64, 4, 0));
    page.groups = {0, 0x1, 0x7, 0xF};
    Spot masked = spot(2, 32, 2, 1, 0x8, 2);
    masked.mask = stripe_mask(64, 4, 5);
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), masked});

    CHECK_EQ(ref::word_at(page.page.bytes, 24), 0x0000F710u);
    CHECK_EQ(page.page.header.reserved, 0u);
    CHECK(page.page.header.valid());
    CHECK_EQ(page.page.header.groups[2], uint8_t(0x7));
    CHECK_EQ(rme::group_table_word(rme::group_table_of_word(0xF710)), 0xF710u);

    CHECK_EQ(record_word0(page, 0), uint32_t(1 | 0xF << 18));
    CHECK_EQ(record_word0(page, 1), uint32_t(2 | 1 << 17 | 0x8 << 18 | 2 << 22));
    const rme::PlacementRecord& record = page.page.records[1];
    CHECK_EQ(record.group, uint8_t(2));
    CHECK(record.reserved_bits_zero);
    CHECK_EQ(record.lane_descriptor_word0(page.page.header.groups), uint32_t(2 | 1 << 17 | 0x8 << 18 | 0x7 << 22));
    CHECK_EQ(page.page.records[0].lane_descriptor_word0(page.page.header.groups), record_word0(page, 0));
    render_and_compare(page);
}

TEST(cleared_colors_under_rectangle)
{
    Scene page;
    add_background(page, 1024, 16);
    page.add_object(2, pattern_raster(256, 8, 1));
    page.groups = {0, 0xF, 0, 0};
    page.build(1, 16, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 100, 4, 1, 0x8, 1)});
    std::vector<rme::LineOutput> lines = render_and_compare(page);
    REQUIRE(lines.size() == 16);
    for (int c = 0; c < 3; c++) {
        CHECK_EQ(lines[4].merged.level(c, 100), 0);
        CHECK_EQ(lines[11].merged.level(c, 355), 0);
        CHECK_EQ(lines[4].merged.level(c, 99), 3);
        CHECK_EQ(lines[4].merged.level(c, 356), 3);
        CHECK_EQ(lines[3].merged.level(c, 200), 3);
        CHECK_EQ(lines[12].merged.level(c, 200), 3);
    }
    CHECK_EQ(lines[4].merged.level(3, 100), (0 + 0 + 3 + 1) & 3);
    CHECK_EQ(lines[4].merged.level(3, 99), 3);
}

TEST(cleared_colors_under_mask)
{
    Scene page;
    add_background(page, 1024, 16);
    page.add_object(2, pattern_raster(256, 8, 2));
    page.groups = {0, 0, 0xF, 0};
    Spot masked = spot(2, 96, 4, 1, 0x1, 2);
    masked.mask = stripe_mask(256, 8, 7);
    page.build(1, 16, {spot(1, 0, 0, 0, 0xF, 0), masked});
    std::vector<rme::LineOutput> lines = render_and_compare(page);
    REQUIRE(lines.size() == 16);
    // line 4 is mask line 0: bits set for x in 7..13, clear for 0..6
    CHECK_EQ(lines[4].merged.level(1, 96 + 7), 0);
    CHECK_EQ(lines[4].merged.level(3, 96 + 13), 0);
    CHECK_EQ(lines[4].merged.level(1, 96 + 6), 3);
    CHECK_EQ(lines[4].merged.level(2, 96 + 14), 3);
}

// A group that lies inside the enables clears nothing: same lines and figures as release 1.1
TEST(group_inside_enables_merges_as_before)
{
    Scene grouped;
    add_background(grouped, 1024, 16);
    grouped.add_object(2, pattern_raster(512, 8, 3));
    grouped.groups = {0, 0x3, 0, 0};
    Spot inside = spot(2, 40, 6, 1, 0xB, 1);
    inside.mask = stripe_mask(512, 8, 9);
    grouped.build(1, 16, {spot(1, 0, 0, 0, 0xF, 0), inside});
    CHECK_EQ(grouped.page.records[1].clear_colors(grouped.page.header.groups), uint8_t(0));

    Scene plain;
    add_background(plain, 1024, 16);
    plain.add_object(2, pattern_raster(512, 8, 3));
    inside.group = 0;
    plain.build(1, 16, {spot(1, 0, 0, 0, 0xF, 0), inside});

    std::vector<rme::LineOutput> with_group = render_and_compare(grouped);
    std::vector<rme::LineOutput> without = render_and_compare(plain);
    REQUIRE(with_group.size() == without.size());
    for (size_t line = 0; line < without.size(); line++)
        CHECK(with_group[line].merged == without[line].merged);
    REQUIRE(grouped.page.figures.size() == plain.page.figures.size());
    for (size_t band = 0; band < plain.page.figures.size(); band++) {
        CHECK(grouped.page.figures[band] == plain.page.figures[band]);
        CHECK_EQ(grouped.page.figures[band].finish, plain.page.figures[band].finish);
    }
}

// No color enabled and a non-empty clear set: the placement only erases
TEST(eraser_without_enabled_colors)
{
    Scene page;
    add_background(page, 1024, 8);
    page.add_object(2, pattern_raster(256, 8, 0));
    page.groups = {0, 0, 0, 0x6};
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 512, 0, 1, 0x0, 3)});
    std::vector<rme::LineOutput> lines = render_and_compare(page);
    REQUIRE(lines.size() == 8);
    for (int y = 0; y < 8; y++) {
        CHECK_EQ(lines[y].merged.level(0, 600), 3);
        CHECK_EQ(lines[y].merged.level(1, 600), 0);
        CHECK_EQ(lines[y].merged.level(2, 767), 0);
        CHECK_EQ(lines[y].merged.level(3, 512), 3);
        CHECK_EQ(lines[y].merged.level(1, 768), 3);
    }
}

// 784 pixels (tile columns of 256, 256, 256 and 16) from x = 4,093: the clear starts
// three pixels before a 16-pixel word edge and the side boundary, and ends mid-word
TEST(clear_across_tile_columns_and_word_edge)
{
    Scene page;
    page.add_object(1, scene::flat_raster(8192, 8, 3));
    page.add_object(2, pattern_raster(784, 8, 1));
    page.groups = {0, 0xD, 0, 0};
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 4093, 0, 1, 0x1, 1)});
    std::vector<rme::LineOutput> lines = render_and_compare(page);
    REQUIRE(lines.size() == 8);
    for (int c : {2, 3}) {
        CHECK_EQ(lines[0].merged.level(c, 4092), 3);
        CHECK_EQ(lines[0].merged.level(c, 4093), 0);
        CHECK_EQ(lines[0].merged.level(c, 4095), 0);
        CHECK_EQ(lines[0].merged.level(c, 4096), 0);
        CHECK_EQ(lines[0].merged.level(c, 4093 + 256), 0);
        CHECK_EQ(lines[7].merged.level(c, 4093 + 783), 0);
        CHECK_EQ(lines[7].merged.level(c, 4093 + 784), 3);
    }
    CHECK_EQ(lines[0].merged.level(1, 4100), 3);
}

// Lines 5 to 16 cross bands 0, 1 and 2, so the walker carries the placement on
TEST(clear_continues_from_band_above)
{
    Scene page;
    add_background(page, 1024, 24);
    page.add_object(2, pattern_raster(272, 12, 2));
    page.groups = {0, 0, 0, 0x5};
    Spot masked = spot(2, 300, 5, 1, 0x2, 3);
    masked.mask = stripe_mask(272, 12, 11);
    page.build(1, 24, {spot(1, 0, 0, 0, 0xF, 0), masked});
    REQUIRE(page.page.figures.size() == 3);
    CHECK_EQ(page.page.figures[1].placements, 2u);
    CHECK_EQ(page.page.figures[2].placements, 2u);
    std::vector<rme::LineOutput> lines = render_and_compare(page);
    REQUIRE(lines.size() == 24);
    // line 16 is mask line 11: bits set for x + 11 in 11..21, so x = 0 is set
    CHECK_EQ(lines[16].merged.level(0, 300), 0);
    CHECK_EQ(lines[16].merged.level(2, 300), 0);
    CHECK_EQ(lines[16].merged.level(3, 300), 3);
    // line 15 is mask line 10: x = 0 is clear and x = 1 set; line 17 is below the placement
    CHECK_EQ(lines[15].merged.level(0, 300), 3);
    CHECK_EQ(lines[15].merged.level(0, 301), 0);
    CHECK_EQ(lines[17].merged.level(0, 301), 3);
}

// Overprint placements painted after a spot placement see its level-0 clears, one
// painted before it (although later in the list) is cleared
TEST(overprint_after_spot_placement)
{
    Scene page;
    add_background(page, 1024, 16);
    page.add_object(2, pattern_raster(512, 16, 0));
    page.add_object(3, pattern_raster(256, 16, 1));
    page.groups = {0, 0xF, 0, 0};
    Spot over = spot(3, 128, 0, 2, 0xF, 0);
    over.overprint = true;
    Spot under = spot(3, 384, 0, 0, 0x7, 0);
    under.overprint = true;
    Spot masked_over = spot(3, 0, 0, 3, 0x3, 0);
    masked_over.overprint = true;
    masked_over.mask = stripe_mask(256, 16, 4);
    page.build(1, 16, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 64, 0, 1, 0x8, 1), over, under, masked_over});
    std::vector<rme::LineOutput> lines = render_and_compare(page);
    REQUIRE(lines.size() == 16);
    // pixel 200 on line 0: cleared in colors 0 to 2, then overprinted with (199 + c + 1) & 3
    for (int c = 0; c < 3; c++)
        CHECK_EQ(lines[0].merged.level(c, 200), (72 + c + 1) & 3);
    // pixel 500: the earlier overprint is cleared by the spot placement
    CHECK_EQ(lines[0].merged.level(0, 500), 0);
}

// Lane cost of a spot placement by hand. The object is 784 x 8 pixels of flat level 2 in
// tile columns of 256, 256, 256 and 16: every tile line is one run and its end, 4 bytes,
// so each color block is 16 bytes.
//   enables color 0, group {0, 1, 2} clears colors 1 and 2:
//     16 + 3 colors x (3 x (32 + 6) + (2 + 6)) = 16 + 3 x 122 = 382
//     plus colors 1 to 3 passed over, 48 bytes, 12 cycles: 394
//   the same placement without a group: 16 + 122 + 12 = 150
TEST(spot_lane_cost_by_hand)
{
    CHECK_EQ(rme::placement_line_cost(784, 0x1, -1, 0x6), 382u);
    CHECK_EQ(rme::placement_line_cost(784, 0x1, -1), 138u);
    CHECK_EQ(rme::placement_line_cost(784, 0x0, -1, 0x6), 260u);
    CHECK_EQ(rme::placement_line_cost(8192, 0xF, -1), 4880u);
    CHECK_EQ(rme::placement_line_cost(8192, 0x8, -1, 0x7), 4880u);
    CHECK_EQ(rme::placement_line_cost(256, 0x2, 8, 0x1), 16u + (4 + 8 + 8) + 2 * 38u);

    std::vector<std::array<Bytes, 4>> line_codes(8);
    for (auto& colors : line_codes)
        for (Bytes& block : colors) {
            for (int column = 0; column < 3; column++) {
                Bytes code = ref::TileLine().run(32, 2).end().bytes;
                block.insert(block.end(), code.begin(), code.end());
            }
            Bytes last = ref::TileLine().run(2, 2).end().bytes;
            block.insert(block.end(), last.begin(), last.end());
        }
    REQUIRE(line_codes[0][0].size() == 16);
    ref::Raster raster = scene::flat_raster(784, 8, 2);
    Bytes object = ref::tile_row(line_codes);
    REQUIRE(ref::parse_object(object, 784, 8).empty());

    Scene page;
    page.add_hand_object(4, raster, object);
    page.groups = {0, 0x7, 0, 0};
    page.build(1, 8, {spot(4, 1000, 0, 0, 0x1, 1)});
    std::printf("    spot placement: %u lane cycles\n", page.page.figures[0].lane_cycles);
    CHECK_EQ(page.page.figures[0].lane_cycles, 394u);
    render_and_compare(page);

    Scene plain;
    plain.add_hand_object(4, raster, object);
    plain.build(1, 8, {spot(4, 1000, 0, 0, 0x1, 0)});
    CHECK_EQ(plain.page.figures[0].lane_cycles, 150u);
}

// A budget entry counted without the clear term is a difference, as the walker spoils it
TEST(budget_entry_without_clear_term_spoils)
{
    Scene page;
    add_background(page, 1024, 8);
    page.add_object(2, pattern_raster(256, 8, 0));
    page.groups = {0, 0xF, 0, 0};
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 0, 0, 1, 0x1, 1)});
    const rme::BandFigures figures = page.page.figures[0];
    const uint32_t without_clear[4] = {figures.reads, figures.bytes, figures.lane_cycles - 3 * 38,
                                       figures.placements | figures.finish << 16};
    page.set_budget_entry(0, without_clear);

    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    REQUIRE(result.admission == rme::Admission::admitted);
    CHECK(result.spoiled);
    CHECK(result.cause == rme::SpoilCause::budget_difference);
    CHECK_EQ(result.budget_difference_band, 0);
}

TEST(admission_refuses_overprint_placement_with_group)
{
    Scene page;
    add_background(page, 256, 8);
    page.add_object(2, pattern_raster(64, 8, 0));
    page.groups = {0, 0xF, 0, 0};
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 0, 0, 1, 0x1, 1)});
    CHECK_EQ(admission_detail(page), std::string("not refused as a bad page"));
    set_record_word0(page, 1, record_word0(page, 1) | 1u << 16);
    CHECK_EQ(admission_detail(page), std::string("placement record reserved bits"));
}

TEST(admission_refuses_group_with_zero_entry)
{
    Scene page;
    add_background(page, 256, 8);
    page.add_object(2, pattern_raster(64, 8, 0));
    page.groups = {0, 0xF, 0x3, 0};
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 0, 0, 1, 0x1, 1)});
    set_header_word(page, 6, 0x0300);
    CHECK_EQ(admission_detail(page), std::string("placement record reserved bits"));
    set_header_word(page, 6, 0x0000);
    CHECK_EQ(admission_detail(page), std::string("placement record reserved bits"));
    set_header_word(page, 6, 0x0010);
    CHECK_EQ(admission_detail(page), std::string("not refused as a bad page"));
}

// A release 1.1 page with word 0 bit 23 set names group 2 with a zero entry and keeps
// its reason, as does bit 24, which stays a zero bit
TEST(admission_release_reserved_bits_keep_reason)
{
    for (uint32_t bit : {22u, 23u, 24u, 31u, 11u}) {
        Scene page;
        page.add_object(1, scene::flat_raster(64, 8, 1));
        page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0)});
        set_record_word0(page, 0, record_word0(page, 0) | 1u << bit);
        CHECK_EQ(admission_detail(page), std::string("placement record reserved bits"));
    }
}

TEST(admission_refuses_word6_zero_fields)
{
    for (uint32_t bit : {0u, 1u, 2u, 3u, 16u, 20u, 31u}) {
        Scene page;
        add_background(page, 256, 8);
        page.add_object(2, pattern_raster(64, 8, 0));
        page.groups = {0, 0xF, 0, 0};
        page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 0, 0, 1, 0x1, 1)});
        set_header_word(page, 6, ref::word_at(page.page.bytes, 24) | 1u << bit);
        CHECK_EQ(admission_detail(page), std::string("page header"));
    }
}

// The record checks keep their order: CRC, then zero bits with the group checks, then geometry
TEST(admission_group_check_order)
{
    Scene page;
    add_background(page, 256, 8);
    page.add_object(2, pattern_raster(64, 8, 0));
    page.groups = {0, 0xF, 0, 0};
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 0, 0, 1, 0x1, 1)});
    const uint32_t at = ref::word_at(page.page.bytes, 16) + 24;

    // overprint with a group and a width past the page edge: the group decides
    ref::set_word(page.page.bytes, at + 8, (ref::word_at(page.page.bytes, at + 8) & 0xFFFF0000u) | 0x3FF0u);
    set_record_word0(page, 1, record_word0(page, 1) | 1u << 16);
    CHECK_EQ(admission_detail(page), std::string("placement record reserved bits"));

    // the same with a stale CRC: the CRC decides
    page.page.bytes[at + 20] ^= 0x01;
    page.ram.write(page.page_address, page.page.bytes);
    CHECK_EQ(admission_detail(page), std::string("placement record CRC"));
}

TEST(builder_rejects_bad_groups)
{
    auto refused = [](const rme::GroupTable& groups, int group, bool overprint) {
        Scene page;
        page.add_object(1, scene::flat_raster(64, 8, 1));
        page.groups = groups;
        Spot placement = spot(1, 0, 0, 0, 0x1, group);
        placement.overprint = overprint;
        try {
            page.build(1, 8, {placement});
        } catch (const std::invalid_argument&) {
            return true;
        }
        return false;
    };
    CHECK(refused({0, 0xF, 0, 0}, 1, true));
    CHECK(refused({0, 0xF, 0, 0}, 2, false));
    CHECK(refused({0, 0xF, 0, 0}, 4, false));
    CHECK(refused({1, 0xF, 0, 0}, 1, false));
    CHECK(refused({0, 0x1F, 0, 0}, 1, false));
    CHECK(!refused({0, 0xF, 0, 0}, 1, false));
    CHECK(!refused({0, 0xF, 0, 0}, 0, true));
}

// Line 9, in band 1, carries a bad CRC-8 in color 3, the enabled color: the page is
// spoiled from band 1 and the clears above it stay
TEST(corrupt_tile_in_spot_placement)
{
    Scene page;
    add_background(page, 1024, 24);
    page.add_object(2, pattern_raster(512, 16, 1));
    page.groups = {0, 0xF, 0, 0};
    page.build(1, 24, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 200, 2, 1, 0x8, 1)});

    const rme::TileRowLayout& row = page.layouts.at(2).rows[0];
    const rme::LineBlockBytes& blocks = row.blocks[7];
    const uint32_t last = page.bases.at(2) + row.line_offsets[7] + blocks[0] + blocks[1] + blocks[2] + blocks[3] - 1;
    std::vector<uint8_t> byte = page.ram.read(last, 1);
    byte[0] ^= 0x01;
    page.ram.write(last, byte);

    std::vector<rme::LineOutput> lines;
    rme::PageResult result = page.render(lines);
    REQUIRE(result.admission == rme::Admission::admitted);
    CHECK(result.spoiled);
    CHECK_EQ(result.spoil_line, 8);
    CHECK(result.cause == rme::SpoilCause::corrupt);
    REQUIRE(result.reports.size() == 1);
    CHECK(result.reports[0].code == rme::CorruptCode::crc);
    CHECK_EQ(result.reports[0].color, 3);
    CHECK_EQ(result.reports[0].column, 1);
    CHECK_EQ(result.reports[0].line, 7);
    EXPECT_LINES(lines, page.expected(), 8);
    REQUIRE(lines.size() == 24);
    CHECK_EQ(lines[2].merged.level(0, 200), 0);
}

// A cleared color's block is passed over like a disabled one, so a fault in it is never
// decoded or reported, and the color is still cleared
TEST(fault_in_cleared_color_not_decoded)
{
    Scene page;
    add_background(page, 1024, 8);
    page.add_object(2, pattern_raster(512, 8, 2));
    page.groups = {0, 0xF, 0, 0};
    page.build(1, 8, {spot(1, 0, 0, 0, 0xF, 0), spot(2, 300, 0, 1, 0x1, 1)});

    const rme::TileRowLayout& row = page.layouts.at(2).rows[0];
    const rme::LineBlockBytes& blocks = row.blocks[3];
    const uint32_t last = page.bases.at(2) + row.line_offsets[3] + blocks[0] + blocks[1] - 1;
    std::vector<uint8_t> byte = page.ram.read(last, 1);
    byte[0] ^= 0x01;
    page.ram.write(last, byte);

    std::vector<rme::LineOutput> lines = render_and_compare(page);
    REQUIRE(lines.size() == 8);
    CHECK_EQ(lines[3].merged.level(1, 300 + 511), 0);
}

CHECK_MAIN()
