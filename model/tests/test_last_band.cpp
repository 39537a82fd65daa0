// Corrupt last band case
#include "../tools/cases.h"
#include "check.h"

namespace {

// The case's objects and pages in HyperRAM, every object resident
struct Loaded {
    rme::HyperRam ram;
    rme::Directory directory;
    casegen::Case test;

    explicit Loaded(const casegen::Case& built) : test(built)
    {
        for (const casegen::CaseObject& object : test.objects) {
            ram.write(object.base, object.encoded.bytes);
            rme::DirectoryEntry& entry = directory[object.number];
            entry.base_words = object.base / 4;
            entry.size_words = uint32_t(object.encoded.bytes.size() + 3) / 4;
            entry.state = rme::EntryState::resident;
            entry.pins = 0;
        }
        for (const casegen::CasePage& page : test.pages)
            ram.write(page.address, page.build.bytes);
    }

    rme::PageResult render(int page, std::vector<rme::LineOutput>& lines) const
    {
        return rme::render_page(ram, directory, test.pages.at(size_t(page)).address, {}, lines);
    }
};

casegen::Case last_band_case(uint64_t seed = 1)
{
    casegen::Spec spec;
    spec.kind = "last_band";
    spec.seed = seed;
    return casegen::make_case(spec);
}

// The band 2 object, the second placement of page 1
const casegen::CaseObject& band_object(const casegen::Case& test)
{
    uint16_t number = test.pages.at(0).placements.at(1).object;
    for (const casegen::CaseObject& object : test.objects)
        if (object.number == number)
            return object;
    throw std::logic_error("band 2 object missing");
}

}  // namespace

// Page 1 spoiled from its last band's first line, one report a lane, page 2 clean
TEST(last_band_outcome)
{
    Loaded loaded(last_band_case());
    REQUIRE(loaded.test.pages.size() == 2);
    CHECK_EQ(loaded.test.spec.lines, casegen::last_band_lines);

    std::vector<rme::LineOutput> lines;
    rme::PageResult first = loaded.render(0, lines);
    CHECK_EQ(casegen::last_band_problem(first), std::string());
    CHECK_EQ(first.bands, 3);
    CHECK_EQ(first.spoil_line, 16);
    REQUIRE(first.reports.size() == 8);
    for (int lane = 0; lane < 8; lane++) {
        const rme::CorruptReport& report = first.reports[size_t(lane)];
        CHECK(report.code == rme::CorruptCode::crc);
        CHECK_EQ(report.line, lane);
        CHECK_EQ(report.source, lane);
        CHECK_EQ(report.color, 3);
        CHECK_EQ(report.column, 1);
        CHECK_EQ(report.band, 2);
    }
    REQUIRE(lines.size() == 24);
    for (const rme::LineOutput& line : lines) {
        bool spoiled = line.line >= 16;
        CHECK_EQ(line.spoiled, spoiled);
        CHECK_EQ(line.left.spoiled(), spoiled);
        CHECK_EQ(line.right.spoiled(), spoiled);
        CHECK_EQ(line.left.last(), line.line == 23);
        if (spoiled)
            CHECK(line.merged == rme::BandLine{});
    }

    rme::PageResult second = loaded.render(1, lines);
    CHECK(second.admission == rme::Admission::admitted);
    CHECK(!second.spoiled);
    CHECK(second.reports.empty());
    CHECK_EQ(lines.size(), size_t(16));
}

// Every line of the band 2 object holds the same code, so the lanes decode alike
TEST(last_band_lanes_identical)
{
    casegen::Case test = last_band_case();
    const casegen::CaseObject& object = band_object(test);
    const rme::TileRowLayout& row = object.encoded.layout.rows.at(0);
    REQUIRE(row.lines == 8);
    uint32_t length = rme::line_block_bytes(row.blocks[0]);
    for (int line = 1; line < 8; line++) {
        REQUIRE(rme::line_block_bytes(row.blocks[size_t(line)]) == length);
        CHECK(std::equal(object.encoded.bytes.begin() + row.line_offsets[size_t(line)],
                         object.encoded.bytes.begin() + row.line_offsets[size_t(line)] + length,
                         object.encoded.bytes.begin() + row.line_offsets[0]));
    }
}

// With the object's bytes restored the page prints clean, so the flipped bytes are the only fault
TEST(last_band_restored_is_clean)
{
    casegen::Case test = last_band_case();
    for (casegen::CaseObject& object : test.objects)
        object.encoded.bytes = rme::build_object(object.raster).bytes;
    Loaded loaded(test);
    std::vector<rme::LineOutput> lines;
    rme::PageResult first = loaded.render(0, lines);
    CHECK(first.admission == rme::Admission::admitted);
    CHECK(!first.spoiled);
    CHECK(first.reports.empty());
    CHECK(!casegen::last_band_problem(first).empty());
}

// Another seed keeps the outcome
TEST(last_band_seed_two)
{
    Loaded loaded(last_band_case(2));
    std::vector<rme::LineOutput> lines;
    CHECK_EQ(casegen::last_band_problem(loaded.render(0, lines)), std::string());
}

CHECK_MAIN()
