// Page scenes for the model tests
#pragma once

#include <array>
#include <map>
#include <optional>
#include <string>
#include <vector>

#include "check.h"
#include "reference.h"
#include "rme.h"

namespace scene {

// Small linear congruential generator, so every run draws the same cases
struct Random {
    uint32_t state;
    explicit Random(uint32_t seed) : state(seed) {}
    uint32_t next()
    {
        state = state * 1664525u + 1013904223u;
        return state >> 8;
    }
    int range(int low, int high) { return low + static_cast<int>(next() % static_cast<uint32_t>(high - low + 1)); }
};

// Raster with flat runs, repeated patterns and noise, so every token kind is drawn
inline ref::Raster random_raster(int width, int height, Random& random)
{
    ref::Raster raster(width, height);
    for (int c = 0; c < 4; c++)
        for (int y = 0; y < height; y++) {
            int x = 0;
            while (x < width) {
                const int length = random.range(1, 96);
                const int style = random.range(0, 3);
                const int level = random.range(0, 3);
                const int period = random.range(1, 40);
                for (int i = 0; i < length && x < width; i++, x++) {
                    uint8_t value = static_cast<uint8_t>(level);
                    if (style == 1)
                        value = static_cast<uint8_t>(random.range(0, 3));
                    else if (style == 2 && x >= period)
                        value = raster.at(c, x - period, y);
                    else if (style == 3)
                        value = static_cast<uint8_t>((x / 3 + level) & 3);
                    raster.at(c, x, y) = value;
                }
            }
        }
    return raster;
}

inline ref::Raster flat_raster(int width, int height, int level)
{
    ref::Raster raster(width, height);
    for (auto& plane : raster.plane)
        std::fill(plane.begin(), plane.end(), static_cast<uint8_t>(level));
    return raster;
}

inline rme::ObjectRaster to_model(const ref::Raster& raster)
{
    rme::ObjectRaster model(raster.width, raster.height);
    for (int c = 0; c < 4; c++)
        for (int y = 0; y < raster.height; y++)
            for (int x = 0; x < raster.width; x++)
                model.set(c, x, y, raster.at(c, x, y));
    return model;
}

// Object layout read from hand-built bytes, trusting the headers
inline rme::ObjectLayout layout_of(const ref::Bytes& bytes, int width, int height)
{
    rme::ObjectLayout layout;
    layout.width = width;
    layout.height = height;
    uint32_t offset = 0;
    for (int row_top = 0; row_top < height; row_top += 16) {
        rme::TileRowLayout row;
        row.offset = offset;
        row.lines = std::min(16, height - row_top);
        row.length = ref::word_at(bytes, offset) & 0xFFFFFF;
        uint32_t line_offset = offset + row.header_bytes();
        for (int l = 0; l < row.lines; l++) {
            const uint32_t first = ref::word_at(bytes, offset + 4 + 8 * l);
            const uint32_t second = ref::word_at(bytes, offset + 8 + 8 * l);
            rme::LineBlockBytes blocks = {static_cast<uint16_t>(first >> 16), static_cast<uint16_t>(first),
                                          static_cast<uint16_t>(second >> 16), static_cast<uint16_t>(second)};
            row.blocks.push_back(blocks);
            row.line_offsets.push_back(line_offset);
            line_offset += static_cast<uint32_t>(ref::padded(blocks[0] + blocks[1] + blocks[2] + blocks[3]));
        }
        layout.rows.push_back(row);
        offset += row.length;
    }
    layout.size = offset;
    return layout;
}

// Placement as the tests describe it, for both the model and the reference
struct Spot {
    Spot() = default;
    Spot(uint16_t object_number, int x_position, int y_position, int paint_order)
        : object(object_number), x(x_position), y(y_position), order(paint_order)
    {
    }

    uint16_t object = 0;
    int x = 0;
    int y = 0;
    int order = 0;
    bool overprint = false;
    int enables = 0xF;
    int group = 0;  // knockout group of the page's table, 0 for none
    std::vector<std::vector<uint8_t>> mask;  // [line][pixel], empty without mask
};

struct Scene {
    rme::HyperRam ram;
    rme::Directory directory;
    std::map<uint16_t, rme::ObjectLayout> layouts;
    std::map<uint16_t, ref::Raster> rasters;
    std::map<uint16_t, uint32_t> bases;
    std::vector<Spot> spots;
    uint32_t next_address = 0x00010000;
    uint32_t page_address = 0x00600000;
    int bands = 0;
    std::array<uint8_t, 4> groups{};  // word 6 color sets, entry g for group g
    rme::PageBuild page;

    uint32_t place_bytes(const ref::Bytes& bytes)
    {
        const uint32_t base = next_address;
        ram.write(base, bytes);
        next_address = (base + static_cast<uint32_t>(bytes.size()) + 0x103) & ~0xFFu;
        return base;
    }

    void make_resident(uint16_t number, uint32_t base, uint32_t size)
    {
        rme::DirectoryEntry& entry = directory[number];
        entry.base_words = base / 4;
        entry.size_words = size / 4;
        entry.state = rme::EntryState::resident;
        entry.pins = 0;
        bases[number] = base;
    }

    // Object encoded by the model
    void add_object(uint16_t number, const ref::Raster& raster)
    {
        rme::EncodedObject encoded = rme::build_object(to_model(raster));
        const uint32_t base = place_bytes(encoded.bytes);
        make_resident(number, base, static_cast<uint32_t>(encoded.bytes.size()));
        layouts[number] = encoded.layout;
        rasters[number] = raster;
    }

    // Object laid out by hand
    void add_hand_object(uint16_t number, const ref::Raster& raster, const ref::Bytes& bytes)
    {
        const uint32_t base = place_bytes(bytes);
        make_resident(number, base, static_cast<uint32_t>(bytes.size()));
        layouts[number] = layout_of(bytes, raster.width, raster.height);
        rasters[number] = raster;
    }

    void build(uint16_t page_number, int lines, const std::vector<Spot>& placed)
    {
        spots = placed;
        std::vector<rme::Placement> placements;
        for (const Spot& spot : placed) {
            rme::Placement placement;
            placement.object = spot.object;
            placement.x = spot.x;
            placement.y = spot.y;
            placement.mode = spot.overprint ? rme::MergeMode::overprint : rme::MergeMode::knockout;
            placement.color_enables = static_cast<uint8_t>(spot.enables);
            placement.paint_order = static_cast<uint16_t>(spot.order);
            placement.group = static_cast<uint8_t>(spot.group);
            if (!spot.mask.empty()) {
                const ref::Raster& raster = rasters.at(spot.object);
                rme::MaskRaster mask(raster.width, raster.height, 0);
                for (int y = 0; y < raster.height; y++)
                    for (int x = 0; x < raster.width; x++)
                        mask.set(x, y, spot.mask[y][x] != 0);
                placement.mask = mask;
            }
            placements.push_back(placement);
        }
        page = rme::build_page(page_number, lines, placements, layouts, groups);
        bands = (lines + 7) / 8;
        ram.write(page_address, page.bytes);
    }

    rme::PageResult render(std::vector<rme::LineOutput>& lines, const rme::RenderOptions& options = {}) const
    {
        lines.clear();
        return rme::render_page(ram, directory, page_address, options, lines);
    }

    // Expected page image from the reference renderer
    ref::PageImage expected() const
    {
        std::vector<ref::Placement> placements;
        for (const Spot& spot : spots) {
            ref::Placement placement;
            placement.object = spot.object;
            placement.x = spot.x;
            placement.y = spot.y;
            placement.order = spot.order;
            placement.overprint = spot.overprint;
            placement.enables = spot.enables;
            // the group's colors that a knockout placement does not enable
            if (spot.group && !spot.overprint)
                placement.clear = groups[spot.group] & ~spot.enables & 0xF;
            placement.raster = &rasters.at(spot.object);
            placement.mask = spot.mask;
            placements.push_back(placement);
        }
        return ref::render(placements, bands);
    }

    // Rewrite one budget table entry and the table CRC
    void set_budget_entry(int band, const uint32_t figures[4])
    {
        const uint32_t table = ref::word_at(page.bytes, 12);
        for (int i = 0; i < 4; i++)
            ref::set_word(page.bytes, table + 16 * band + 4 * i, figures[i]);
        ref::Bytes body(page.bytes.begin() + table, page.bytes.begin() + table + 16 * bands);
        ref::set_word(page.bytes, table + 16 * bands, ref::crc32(body));
        ram.write(page_address, page.bytes);
    }
};

// Compare rendered lines with the expected image; spoiled lines must be blank
inline void expect_lines(const std::vector<rme::LineOutput>& lines, const ref::PageImage& image, int first_spoiled,
                         const char* file, int line_number)
{
    if (static_cast<int>(lines.size()) != image.lines) {
        check::fail(file, line_number,
                    "page gave " + std::to_string(lines.size()) + " lines, expected " + std::to_string(image.lines));
        return;
    }
    for (int y = 0; y < image.lines; y++) {
        const rme::LineOutput& output = lines[y];
        const bool spoiled = first_spoiled >= 0 && y >= first_spoiled;
        if (output.line != y) {
            check::fail(file, line_number, "line index " + std::to_string(output.line) + " at " + std::to_string(y));
            return;
        }
        if (output.spoiled != spoiled) {
            check::fail(file, line_number,
                        "line " + std::to_string(y) + " spoiled is " + std::to_string(output.spoiled) +
                            ", expected " + std::to_string(spoiled));
            return;
        }
        for (int c = 0; c < 4; c++)
            for (int x = 0; x < 8192; x++) {
                const int expected = spoiled ? 0 : image.at(c, x, y);
                const int actual = output.merged.level(c, x);
                if (actual != expected) {
                    check::fail(file, line_number,
                                "line " + std::to_string(y) + " color " + std::to_string(c) + " pixel " +
                                    std::to_string(x) + " is " + std::to_string(actual) + ", expected " +
                                    std::to_string(expected));
                    return;
                }
            }
    }
}

#define EXPECT_LINES(lines, image, first_spoiled) scene::expect_lines(lines, image, first_spoiled, __FILE__, __LINE__)

// Compare one model link frame with the reference frame
inline void expect_frame(const rme::LinkFrame& frame, const ref::LinkFrame& expected, const std::string& what,
                         const char* file, int line_number)
{
    const int slots = static_cast<int>(expected.lanes[0].size());
    if (frame.slot_count != slots) {
        check::fail(file, line_number,
                    what + " slot count " + std::to_string(frame.slot_count) + ", expected " + std::to_string(slots));
        return;
    }
    for (int slot = 0; slot < slots; slot++)
        for (int lane = 0; lane < 6; lane++)
            if (frame.lanes[lane][slot] != expected.lanes[lane][slot]) {
                check::fail(file, line_number,
                            what + " lane " + std::to_string(lane) + " slot " + std::to_string(slot) + " is " +
                                check::show(frame.lanes[lane][slot]) + ", expected " +
                                check::show(expected.lanes[lane][slot]));
                return;
            }
}

#define EXPECT_FRAME(frame, expected, what) scene::expect_frame(frame, expected, what, __FILE__, __LINE__)

}  // namespace scene
