// Test case construction
#include "cases.h"

#include <algorithm>
#include <cmath>
#include <functional>
#include <stdexcept>

namespace casegen {

using namespace rme;

namespace {

// Deterministic generator, independent of the standard library's distributions
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull) {}
    uint64_t next()
    {
        uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
    int uniform(int low, int high) { return low + int(next() % uint64_t(high - low + 1)); }
    bool chance(int percent) { return uniform(0, 99) < percent; }

private:
    uint64_t state_;
};

enum class Content { flat, structured, noise, text, panel, smooth, quarter };

// Raw bytes of one color of a full tile line, and the code that 4:1 gives it
constexpr int quarter_code_bytes = tile_width_max * 2 / 8 / 4;

// Seven flat runs on every tile line of one color, drawn again until the line encodes
// to exactly a quarter of its raw bytes: seven run tokens, the end token and the CRC-8
void fill_quarter_line(uint8_t* line, int width, Random& random)
{
    if (width % tile_width_max != 0)
        throw std::logic_error("4:1 content needs whole 256-pixel tile columns");
    const int groups = tile_width_max / group_pixels;
    for (uint8_t* tile = line; tile < line + width; tile += tile_width_max) {
        for (;;) {
            std::vector<int> cuts = {0, groups};
            while (cuts.size() < 8) {
                int cut = random.uniform(1, groups - 1);
                if (std::find(cuts.begin(), cuts.end(), cut) == cuts.end())
                    cuts.push_back(cut);
            }
            std::sort(cuts.begin(), cuts.end());
            int level = random.uniform(0, 3);
            for (size_t run = 0; run + 1 < cuts.size(); run++) {
                std::fill(tile + cuts[run] * group_pixels, tile + cuts[run + 1] * group_pixels, uint8_t(level));
                level = (level + random.uniform(1, 3)) % 4;
            }
            if (encode_tile_line(tile, tile_width_max).size() == size_t(quarter_code_bytes))
                break;
        }
    }
}

// Fill one line of one plane
void fill_line(uint8_t* line, int width, Content content, Random& random, int color, int y)
{
    switch (content) {
    case Content::flat:
        std::fill(line, line + width, uint8_t((color + y / 16) % 4));
        break;
    case Content::noise:
        for (int x = 0; x < width; x++)
            line[x] = uint8_t(random.uniform(0, 3));
        break;
    case Content::panel:
        for (int x = 0; x < width; x++)
            line[x] = uint8_t(1 + ((x / 64 + y / 32 + color) % 2));
        break;
    case Content::text: {
        // glyph bars at level 3 on level 0, changing every 16 pixels
        for (int x = 0; x < width; x++) {
            int cell = x / 16;
            bool bar = ((cell * 7 + y / 4 + color) % 5) < 2 && (x % 16) < 12 && (y % 12) < 9;
            line[x] = bar ? 3 : 0;
        }
        break;
    }
    case Content::quarter:
        fill_quarter_line(line, width, random);
        break;
    case Content::structured:
    case Content::smooth: {
        // segments of flat runs, short repeats and noise, in whole groups
        bool smooth = content == Content::smooth;
        int x = 0;
        while (x < width) {
            int groups = random.uniform(smooth ? 4 : 1, smooth ? 40 : 24);
            int end = std::min(width, x + groups * group_pixels);
            int kind = random.uniform(0, 99);
            if (smooth && kind >= 98)
                kind = 99;
            else if (smooth)
                kind = kind * 90 / 98;
            if (kind < 62) {
                std::fill(line + x, line + end, uint8_t(random.uniform(0, 3)));
            } else if (kind < 90) {
                int period = group_pixels * random.uniform(1, 3);
                for (int p = 0; p < period && x + p < end; p++)
                    line[x + p] = uint8_t(random.uniform(0, 3));
                for (int p = x + period; p < end; p++)
                    line[p] = line[p - period];
            } else {
                for (int p = x; p < end; p++)
                    line[p] = uint8_t(random.uniform(0, 3));
            }
            x = end;
        }
        break;
    }
    }
}

ObjectRaster make_raster(int width, int height, Content content, uint64_t seed)
{
    ObjectRaster raster(width, height);
    Random random(seed);
    for (int color = 0; color < colors; color++)
        for (int y = 0; y < height; y++)
            fill_line(&raster.planes[color][size_t(y) * width], width, content, random, color, y);
    return raster;
}

// Mask line from runs, clear first
void set_mask_line(MaskRaster& mask, int y, const std::vector<int>& runs)
{
    int x = 0;
    bool state = false;
    for (int run : runs) {
        for (int i = 0; i < run; i++)
            mask.set(x++, y, state);
        state = !state;
    }
    if (x != mask.width)
        throw std::logic_error("mask runs do not add up to the width");
}

// Mask line with exactly `runs` runs (even, 2 to width)
void set_mask_runs(MaskRaster& mask, int y, int runs)
{
    std::vector<int> lengths(runs, 1);
    lengths[0] = 0;
    if (runs > 2)
        lengths[0] = 1;
    int sum = 0;
    for (int length : lengths)
        sum += length;
    lengths.back() += mask.width - sum;
    set_mask_line(mask, y, lengths);
}

class Builder {
public:
    explicit Builder(Case& out) : out_(out) {}

    uint16_t add_object(const ObjectRaster& raster, const EncodeOptions& options = {})
    {
        CaseObject object;
        object.number = uint16_t((out_.objects.size() * 397 + 5) % directory_entries);
        object.encoded = build_object(raster, options);
        object.raster = raster;
        layouts_[object.number] = object.encoded.layout;
        out_.objects.push_back(std::move(object));
        return out_.objects.back().number;
    }

    // An object built outside build_object, with the raster the reference paints from
    uint16_t add_encoded(const EncodedObject& encoded, const ObjectRaster& raster)
    {
        CaseObject object;
        object.number = uint16_t((out_.objects.size() * 397 + 5) % directory_entries);
        object.encoded = encoded;
        object.raster = raster;
        layouts_[object.number] = object.encoded.layout;
        out_.objects.push_back(std::move(object));
        return out_.objects.back().number;
    }

    const ObjectLayout& layout(uint16_t object) const { return layouts_.at(object); }
    CaseObject& object(uint16_t number)
    {
        for (CaseObject& object : out_.objects)
            if (object.number == number)
                return object;
        throw std::logic_error("unknown object");
    }

    PageBuild try_page(uint16_t number, int lines, const std::vector<Placement>& placements,
                       const GroupTable& groups = {}) const
    {
        return build_page(number, lines, placements, layouts_, groups);
    }

    CasePage& add_page(int lines, const std::vector<Placement>& placements, const std::string& note = "",
                       const GroupTable& groups = {})
    {
        CasePage page;
        page.build = try_page(uint16_t(out_.pages.size() + 1), lines, placements, groups);
        page.placements = placements;
        page.note = note;
        out_.pages.push_back(std::move(page));
        return out_.pages.back();
    }

    // Give every object and page its HyperRAM address
    void place()
    {
        uint32_t address = 0;
        for (CaseObject& object : out_.objects) {
            object.base = address;
            address += (uint32_t(object.encoded.bytes.size()) + 255u) & ~255u;
        }
        address = (address + 4095u) & ~4095u;
        for (CasePage& page : out_.pages) {
            page.address = address;
            address += (uint32_t(page.build.bytes.size()) + 255u) & ~255u;
        }
        if (address > hyperram_bytes)
            throw std::runtime_error("case does not fit in 8 MB of HyperRAM (" + std::to_string(address) + " bytes)");
    }

private:
    Case& out_;
    std::map<uint16_t, ObjectLayout> layouts_;
};

int round_up_lines(int lines) { return (lines + band_lines - 1) / band_lines * band_lines; }

Placement placement(uint16_t object, int x, int y, MergeMode mode = MergeMode::knockout, uint8_t enables = 0xF,
                    uint16_t order = 0)
{
    Placement p;
    p.object = object;
    p.x = x;
    p.y = y;
    p.mode = mode;
    p.color_enables = enables;
    p.paint_order = order;
    return p;
}

// Four full-width layers over every pixel
void make_dense(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    int height = std::min(64, lines);
    std::vector<Placement> placements;
    for (int layer = 0; layer < 4; layer++) {
        uint16_t tall = builder.add_object(make_raster(page_width, height, Content::structured, spec.seed * 16 + layer));
        int rest = lines % height;
        uint16_t tail = tall;
        if (rest)
            tail = builder.add_object(make_raster(page_width, rest, Content::structured, spec.seed * 16 + 8 + layer));
        MergeMode mode = layer % 2 ? MergeMode::overprint : MergeMode::knockout;
        for (int y = 0; y < lines; y += height)
            placements.push_back(placement(y + height <= lines ? tall : tail, 0, y, mode, 0xF, uint16_t(layer)));
    }
    builder.add_page(lines, placements, "four full-width layers");
}

// Masks with edges on and next to tile edges, tile rows and bands
void make_mask_edges(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    Random random(spec.seed);
    std::vector<Placement> placements;
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::flat, spec.seed));
    placements.push_back(placement(background, 0, 0, MergeMode::knockout, 0xF, 0));

    const int widths[] = {512, 784, 272, 1024};
    std::vector<uint16_t> objects;
    for (int i = 0; i < 4; i++)
        objects.push_back(builder.add_object(make_raster(widths[i], 40, Content::structured, spec.seed * 8 + i)));

    int order = 1;
    for (int top = 3; top + 40 <= lines; top += 53) {
        for (int i = 0; i < 4; i++) {
            int width = widths[i];
            int x = (i * 2000 + top * 7) % (page_width - width);
            if (i == 3)
                x = 4096 - 500;  // across the side boundary
            Placement p = placement(objects[i], x, top + i, i % 2 ? MergeMode::overprint : MergeMode::knockout,
                                    uint8_t(i == 2 ? 0x5 : 0xF), uint16_t(order++));
            MaskRaster mask(width, 40, 0);
            for (int y = 0; y < 40; y++) {
                int variant = (y + i + top) % 6;
                for (int x0 = 0; x0 < width; x0++) {
                    int within = x0 % 256;
                    bool bit = false;
                    switch (variant) {
                    case 0: bit = within >= 255 || within == 0; break;                // edges at 255 and 256
                    case 1: bit = within <= 256 - 1 - (y % 3) && within > 128; break;
                    case 2: bit = x0 < 257; break;                                    // starts set
                    case 3: bit = (x0 / 16 + y) % 3 == 0; break;
                    case 4: bit = y % 16 == 15 || y % 16 == 0; break;                // tile-row edge lines
                    default: bit = random.chance(50); break;
                    }
                    mask.set(x0, y, bit);
                }
            }
            p.mask = mask;
            placements.push_back(p);
        }
    }
    builder.add_page(lines, placements, "mask edges");
}

// Panel under and headline over, the headline starting in an earlier band
void make_paint_order(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    int panel_y = 3000, panel_h = 1000, headline_y = 2990, headline_h = 110;
    if (lines < 4096) {
        panel_y = band_lines * std::max(1, lines * 3000 / 8192 / band_lines);
        headline_y = panel_y >= 10 ? panel_y - 10 : panel_y - 6;
        panel_h = std::max(8, std::min(lines - panel_y, lines * 1000 / 8192));
        headline_h = std::min(lines - headline_y, std::max(110 * lines / 8192, panel_y - headline_y + 6));
    }
    uint16_t panel = builder.add_object(make_raster(4096, panel_h, Content::panel, spec.seed));
    uint16_t headline = builder.add_object(make_raster(3072, headline_h, Content::text, spec.seed + 1));
    std::vector<Placement> placements;
    placements.push_back(placement(panel, 2048, panel_y, MergeMode::knockout, 0xF, 10));
    placements.push_back(placement(headline, 2560, headline_y, MergeMode::knockout, 0xF, 20));
    builder.add_page(lines, placements, "panel under, headline over");
}

// Four layers of 256-pixel objects under masks
void make_masked256(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    Random random(spec.seed);
    int height = std::min(64, lines);
    std::vector<uint16_t> objects;
    for (int i = 0; i < 16; i++)
        objects.push_back(builder.add_object(make_raster(256, height, Content::smooth, spec.seed * 32 + i)));
    uint16_t tail = 0;
    if (lines % height)
        tail = builder.add_object(make_raster(256, lines % height, Content::smooth, spec.seed * 32 + 31));

    std::vector<Placement> placements;
    for (int layer = 0; layer < 4; layer++)
        for (int y = 0; y < lines; y += height)
            for (int column = 0; column < page_width / 256; column++) {
                int h = std::min(height, lines - y);
                uint16_t object = h == height ? objects[random.uniform(0, 15)] : tail;
                Placement p = placement(object, column * 256, y, layer % 2 ? MergeMode::overprint : MergeMode::knockout,
                                        0xF, uint16_t(layer));
                // ellipse of random size
                MaskRaster mask(256, h, 0);
                int radius_x = random.uniform(64, 128), radius_y = random.uniform(h / 4 + 1, h / 2 + 1);
                int center_y = h / 2;
                for (int line = 0; line < h; line++)
                    for (int x = 0; x < 256; x++) {
                        double dx = (x - 128) / double(radius_x), dy = (line - center_y) / double(radius_y);
                        mask.set(x, line, dx * dx + dy * dy <= 1.0);
                    }
                p.mask = mask;
                placements.push_back(p);
            }
    builder.add_page(lines, placements, "four layers of masked 256-pixel objects");
}

// A masked line whose lane segment is exactly 1,018 words, then grown by one word:
// line 4's color 3 block takes 4 more bytes, inserted at the end of its line block,
// with the row length and the CRC-32 of the tile-row header updated. Every other
// length and line stays consistent, so only the segment limit is broken.
void make_segment(Builder& builder, Case& out, const Spec& spec)
{
    int lines = std::max(48, round_up_lines(spec.lines));
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::smooth, spec.seed));

    // widest noise object whose line blocks stay within 4,032 bytes
    uint16_t target = 0;
    bool found = false;
    for (int width = 3712; width >= 1024 && !found; width -= 64) {
        try {
            target = builder.add_object(make_raster(width, 16, Content::noise, spec.seed + 1));
            found = true;
        } catch (const std::invalid_argument&) {
        }
    }
    const ObjectLayout& layout = builder.layout(target);
    const TileRowLayout& row = layout.rows[0];
    uint32_t block_words = line_block_bytes(row.blocks[4]) / 4;
    if (!found || block_words < 900 || block_words > segment_words_max - segment_descriptor_words - 6)
        throw std::logic_error("no line block for the segment case");

    // mask line 4 fills the segment to the limit, two runs on every other line
    int mask_words = int(segment_words_max - segment_descriptor_words - block_words);
    Placement p = placement(target, 3000, 16, MergeMode::knockout, 0xF, 1);
    MaskRaster mask(layout.width, 16, 1);
    for (int y = 0; y < 16; y++)
        set_mask_runs(mask, y, y == 4 ? 2 * mask_words : 2);
    p.mask = mask;
    std::vector<Placement> placements = {placement(background, 0, 0, MergeMode::knockout, 0xF, 0), p};

    // check that the segment is at the limit: one more mask word is refused
    Placement longer = p;
    set_mask_runs(*longer.mask, 4, 2 * mask_words + 2);
    bool refused = false;
    try {
        builder.try_page(1, lines, {placements[0], longer});
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    if (!refused)
        throw std::logic_error("segment case is not at 1,018 words");
    builder.add_page(lines, placements, "corrupt 7_segment");

    // grow line 4's color 3 block by one word
    std::vector<uint8_t>& bytes = builder.object(target).encoded.bytes;
    uint8_t* header = &bytes[row.offset];
    uint32_t length = ((uint32_t(header[1]) << 16) | (uint32_t(header[2]) << 8) | header[3]) + 4;
    header[1] = uint8_t(length >> 16);
    header[2] = uint8_t(length >> 8);
    header[3] = uint8_t(length);
    uint8_t* color3 = header + 4 + 8 * 4 + 6;
    uint16_t grown = uint16_t(((color3[0] << 8) | color3[1]) + 4);
    color3[0] = uint8_t(grown >> 8);
    color3[1] = uint8_t(grown);
    uint32_t crc = crc32(header, row.header_bytes() - 4);
    for (int i = 0; i < 4; i++)
        header[row.header_bytes() - 4 + i] = uint8_t(crc >> (24 - 8 * i));
    uint32_t block_end = row.line_offsets[4] + line_block_bytes(row.blocks[4]);
    bytes.insert(bytes.begin() + block_end, 4, uint8_t(0));
    out.corruption = "tile row 0, line 4: segment of 1,018 words grown to 1,019 by 4 bytes in color 3, "
                     "header CRC-32 updated";
}

// The object of the segment case alone on the page at line 8, with every mask line
// filling its lane's segment to exactly 1,018 words, then every line's color 3 block made 4 bytes
// longer (row length and CRC-32 updated), so every segment is one word over beside
// a valid mask line and the fetcher reports tile row 0, line 0 in band 1.
void make_segment_band_1(Builder& builder, Case& out, const Spec& spec)
{
    int lines = std::max(24, round_up_lines(spec.lines));
    uint16_t target = 0;
    bool found = false;
    for (int width = 3712; width >= 1024 && !found; width -= 64) {
        try {
            target = builder.add_object(make_raster(width, 16, Content::noise, spec.seed + 1));
            found = true;
        } catch (const std::invalid_argument&) {
        }
    }
    const ObjectLayout& layout = builder.layout(target);
    const TileRowLayout& row = layout.rows[0];
    if (!found || row.lines != 16)
        throw std::logic_error("no object for the segment case");

    // every mask line fills its segment to the limit
    Placement p = placement(target, 3000, 8, MergeMode::knockout, 0xF, 1);
    MaskRaster mask(layout.width, 16, 1);
    std::vector<int> mask_words(16);
    for (int y = 0; y < 16; y++) {
        mask_words[y] = int(segment_words_max - segment_descriptor_words) - int(line_block_bytes(row.blocks[y]) / 4);
        if (mask_words[y] < 1 || 2 * mask_words[y] > layout.width)
            throw std::logic_error("line block of line " + std::to_string(y) + " leaves no room for its mask line");
        set_mask_runs(mask, y, 2 * mask_words[y]);
    }
    p.mask = mask;
    Placement longer = p;
    set_mask_runs(*longer.mask, 0, 2 * mask_words[0] + 2);
    bool refused = false;
    try {
        builder.try_page(1, lines, {longer});
    } catch (const std::invalid_argument&) {
        refused = true;
    }
    if (!refused)
        throw std::logic_error("segment case is not at 1,018 words");
    builder.add_page(lines, {p}, "long segments in band 1");

    // grow every line's color 3 block by one word, the last line first
    std::vector<uint8_t>& bytes = builder.object(target).encoded.bytes;
    uint8_t* header = &bytes[row.offset];
    uint32_t length = ((uint32_t(header[1]) << 16) | (uint32_t(header[2]) << 8) | header[3]) + 4 * 16;
    header[1] = uint8_t(length >> 16);
    header[2] = uint8_t(length >> 8);
    header[3] = uint8_t(length);
    for (int line = 0; line < 16; line++) {
        uint8_t* color3 = header + 4 + 8 * line + 6;
        uint16_t grown = uint16_t(((color3[0] << 8) | color3[1]) + 4);
        color3[0] = uint8_t(grown >> 8);
        color3[1] = uint8_t(grown);
    }
    uint32_t crc = crc32(header, row.header_bytes() - 4);
    for (int i = 0; i < 4; i++)
        header[row.header_bytes() - 4 + i] = uint8_t(crc >> (24 - 8 * i));
    for (int line = 15; line >= 0; line--) {
        uint32_t block_end = row.line_offsets[line] + line_block_bytes(row.blocks[line]);
        bytes.insert(bytes.begin() + block_end, 4, uint8_t(0));
    }
    out.corruption = "tile row 0: every segment of 1,018 words grown to 1,019 by 4 bytes in color 3, "
                     "header CRC-32 updated";
}

// Masked 256-pixel placement with an ellipse of random size
Placement masked256_placement(uint16_t object, int column, int y, int height, int layer, Random& random)
{
    Placement p = placement(object, column * 256, y, layer % 2 ? MergeMode::overprint : MergeMode::knockout, 0xF,
                            uint16_t(layer));
    MaskRaster mask(256, height, 0);
    int radius_x = random.uniform(64, 128), radius_y = random.uniform(height / 4 + 1, height / 2 + 1);
    int center_y = height / 2;
    for (int line = 0; line < height; line++)
        for (int x = 0; x < 256; x++) {
            double dx = (x - 128) / double(radius_x), dy = (line - center_y) / double(radius_y);
            mask.set(x, line, dx * dx + dy * dy <= 1.0);
        }
    p.mask = mask;
    return p;
}

// The masked design case's worst band: one row of four masked layers ends after the
// band's fourth line and the next row starts on its fifth, so 256 placements cross
// band 1 and 128 of them start there
void make_masked256_worst(Builder& builder, const Spec& spec)
{
    int lines = std::max(16, round_up_lines(spec.lines));
    Random random(spec.seed);
    const int first_height = 12;
    std::vector<uint16_t> first, second;
    for (int i = 0; i < 8; i++) {
        first.push_back(builder.add_object(make_raster(256, first_height, Content::smooth, spec.seed * 32 + i)));
        second.push_back(
            builder.add_object(make_raster(256, lines - first_height, Content::smooth, spec.seed * 32 + 16 + i)));
    }
    std::vector<Placement> placements;
    for (int layer = 0; layer < 4; layer++)
        for (int column = 0; column < page_width / 256; column++)
            placements.push_back(
                masked256_placement(first[random.uniform(0, 7)], column, 0, first_height, layer, random));
    for (int layer = 0; layer < 4; layer++)
        for (int column = 0; column < page_width / 256; column++)
            placements.push_back(masked256_placement(second[random.uniform(0, 7)], column, first_height,
                                                     lines - first_height, layer, random));
    builder.add_page(lines, placements, "masked256 worst band: one row ends and the next starts in band 1");
}

// Two pages printed back to back: the first ends in a band with one line of
// content, the second has four full-width layers in its first band
void make_back_to_back(Builder& builder, const Spec& spec)
{
    int first_lines = std::max(1, spec.lines / band_lines) * band_lines + 1;
    std::vector<Placement> first, second;
    for (int layer = 0; layer < 4; layer++) {
        MergeMode mode = layer % 2 ? MergeMode::overprint : MergeMode::knockout;
        uint16_t tall = builder.add_object(
            make_raster(page_width, first_lines, Content::structured, spec.seed * 16 + layer));
        first.push_back(placement(tall, 0, 0, mode, 0xF, uint16_t(layer)));
        uint16_t band = builder.add_object(
            make_raster(page_width, band_lines, Content::structured, spec.seed * 16 + 8 + layer));
        second.push_back(placement(band, 0, 0, mode, 0xF, uint16_t(layer)));
        second.push_back(placement(band, 0, band_lines, mode, 0xF, uint16_t(layer)));
    }
    builder.add_page(first_lines, first, "four full-width layers, one line in the last band");
    builder.add_page(2 * band_lines, second, "four full-width layers from line 0");
}

// Corrupt one tile line, tile-row header or mask chunk of band 2
void make_corrupt(Builder& builder, Case& out, const Spec& spec, const std::string& variant)
{
    if (variant == "7_segment") {
        make_segment(builder, out, spec);
        return;
    }
    int lines = std::max(48, round_up_lines(spec.lines));
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::smooth, spec.seed));

    // every tile line of the target starts with two flat groups, so its first token is a run
    ObjectRaster raster = make_raster(1024, 48, Content::structured, spec.seed + 1);
    for (int color = 0; color < colors; color++)
        for (int y = 0; y < raster.height; y++)
            for (int x = 0; x < raster.width; x++)
                if (x % 256 < 16)
                    raster.set(color, x, y, 1);
    uint16_t target = builder.add_object(raster);

    Placement p = placement(target, 3000, 0, MergeMode::knockout, 0xF, 1);
    MaskRaster mask(1024, 48, 1);
    for (int y = 0; y < 48; y++)
        for (int x = 0; x < 1024; x++)
            mask.set(x, y, (x + y) % 200 < 150);
    p.mask = mask;
    CasePage& page = builder.add_page(lines, {placement(background, 0, 0, MergeMode::knockout, 0xF, 0), p},
                                      "corrupt " + variant);

    // object line 20 is tile row 1, line 4, in page band 2
    std::vector<uint8_t>& bytes = builder.object(target).encoded.bytes;
    const TileRowLayout& row = builder.layout(target).rows[1];
    uint32_t line_start = row.line_offsets[4];
    TileLineResult column0 = decode_tile_line(&bytes[line_start], row.blocks[4][0], 256);
    uint32_t tile = line_start + uint32_t(column0.bytes_used);  // color 0, tile column 1
    TileLineResult column1 = decode_tile_line(&bytes[tile], row.blocks[4][0] - column0.bytes_used, 256);
    if (column0.code != CorruptCode::none || column1.code != CorruptCode::none || (bytes[tile] >> 6) != 0 ||
        (bytes[tile] & 0x3F) < 1)
        throw std::logic_error("target tile line does not start with a run of two groups");

    auto rewrite_header = [&](std::function<void(uint8_t*)> change, bool update_crc) {
        uint8_t* header = &bytes[row.offset];
        change(header);
        if (update_crc) {
            uint32_t crc = crc32(header, row.header_bytes() - 4);
            for (int i = 0; i < 4; i++)
                header[row.header_bytes() - 4 + i] = uint8_t(crc >> (24 - 8 * i));
        }
    };
    auto add16 = [](uint8_t* field, int delta) {
        uint16_t value = uint16_t(((field[0] << 8) | field[1]) + delta);
        field[0] = uint8_t(value >> 8);
        field[1] = uint8_t(value);
    };

    if (variant == "1") {
        bytes[tile] = 0xC7;
        out.corruption = "reserved token 0xC7 at tile row 1, line 4, color 0, column 1";
    } else if (variant == "1_value") {
        bytes[tile + 1] |= 0x04;
        out.corruption = "run value with bit 2 set at tile row 1, line 4, color 0, column 1";
    } else if (variant == "2") {
        bytes[tile] = 0x3F;
        out.corruption = "first run of 64 groups in a 32-group tile line";
    } else if (variant == "3") {
        bytes[tile] = uint8_t(0x80 | (bytes[tile] & 0x3F));
        bytes[tile + 1] = 0x00;
        out.corruption = "first run replaced by a copy of distance 1 at group 0";
    } else if (variant == "4") {
        bytes[tile] = uint8_t(bytes[tile] - 1);
        out.corruption = "first run one group shorter";
    } else if (variant == "5") {
        rewrite_header([&](uint8_t* header) {
            add16(header + 4 + 8 * 4, 2);
            add16(header + 6 + 8 * 4, -2);
        }, true);
        out.corruption = "color 0 block of line 4 two bytes longer, color 1 two shorter, header CRC updated";
    } else if (variant == "5_end") {
        rewrite_header([&](uint8_t* header) {
            add16(header + 4 + 8 * 4, -2);
            add16(header + 6 + 8 * 4, 2);
        }, true);
        out.corruption = "color 0 block of line 4 two bytes shorter, color 1 two longer, header CRC updated";
    } else if (variant == "6") {
        bytes[tile + column1.bytes_used - 1] ^= 0x01;
        out.corruption = "CRC-8 byte of tile row 1, line 4, color 0, column 1 flipped";
    } else if (variant == "7") {
        // line 5 would be read from line 4's codes, every CRC-8 valid
        rewrite_header([&](uint8_t* header) {
            uint32_t removed = line_block_bytes(row.blocks[4]);
            for (int i = 0; i < 8; i++)
                header[4 + 8 * 4 + i] = 0;
            uint32_t length = ((uint32_t(header[1]) << 16) | (uint32_t(header[2]) << 8) | header[3]) - removed;
            header[1] = uint8_t(length >> 16);
            header[2] = uint8_t(length >> 8);
            header[3] = uint8_t(length);
        }, false);
        out.corruption = "tile row 1 header: line 4 lengths zeroed and row length reduced, CRC-32 not updated";
    } else if (variant == "7_count") {
        rewrite_header([&](uint8_t* header) { header[0] = uint8_t(header[0] - 1); }, true);
        out.corruption = "tile row 1 header: line count 15, CRC-32 updated";
    } else if (variant == "7_length") {
        rewrite_header([&](uint8_t* header) { add16(header + 2, 4); }, true);
        out.corruption = "tile row 1 header: row length 4 bytes longer, CRC-32 updated";
    } else if (variant.rfind("8", 0) == 0) {
        // mask chunk of band 2 in the page bytes
        std::vector<uint8_t>& page_bytes = page.build.bytes;
        const PlacementRecord& record = page.build.records[1];
        uint32_t chunk = record.mask_offset;
        for (int band = 0; band < 2; band++)
            chunk += 4 * ((uint32_t(page_bytes[chunk + 2]) << 8) | page_bytes[chunk + 3]);
        uint32_t length = 4 * ((uint32_t(page_bytes[chunk + 2]) << 8) | page_bytes[chunk + 3]);
        uint8_t* data = &page_bytes[chunk];
        bool update_crc = true;
        if (variant == "8") {
            add16(data + 24, 1);
            out.corruption = "band 2 mask chunk: first run of line 0 one longer, CRC-32 updated";
        } else if (variant == "8_crc") {
            data[25] ^= 0x10;
            update_crc = false;
            out.corruption = "band 2 mask chunk: a run changed, CRC-32 not updated";
        } else if (variant == "8_bits") {
            data[24] |= 0x40;
            out.corruption = "band 2 mask chunk: first run with bit 14 set, CRC-32 updated";
        } else if (variant == "8_count") {
            data[1] = uint8_t(data[1] - 1);
            out.corruption = "band 2 mask chunk: line count 7, CRC-32 updated";
        } else {
            throw std::invalid_argument("unknown corrupt variant " + variant);
        }
        if (update_crc) {
            uint32_t crc = crc32(data, length - 4);
            for (int i = 0; i < 4; i++)
                data[length - 4 + i] = uint8_t(crc >> (24 - 8 * i));
        }
    } else {
        throw std::invalid_argument("unknown corrupt variant " + variant);
    }
}

// Three bands: a 256-pixel object in band 0, three knockout layers of one full-width
// object in band 1, and in band 2 a masked 512-pixel placement whose first run of
// line 0 has bit 14 set (CRC-32 updated), a fault that only lane 0 finds. The lanes
// decode band 2 while the merge units still work through band 1.
void make_mask_band_ahead(Builder& builder, Case& out, const Spec& spec)
{
    int lines = std::max(24, round_up_lines(spec.lines));
    uint16_t small = builder.add_object(make_raster(256, 8, Content::structured, spec.seed));
    uint16_t wide = builder.add_object(make_raster(page_width, 8, Content::smooth, spec.seed + 1));
    uint16_t target = builder.add_object(make_raster(512, 8, Content::structured, spec.seed + 2));

    std::vector<Placement> placements = {placement(small, 10, 0, MergeMode::knockout, 0xF, 0)};
    for (int layer = 0; layer < 3; layer++)
        placements.push_back(placement(wide, 0, 8, MergeMode::knockout, 0xF, uint16_t(1 + layer)));
    Placement p = placement(target, 3000, 16, MergeMode::knockout, 0xF, 4);
    MaskRaster mask(512, 8, 1);
    for (int y = 0; y < 8; y++)
        for (int x = 0; x < 512; x++)
            mask.set(x, y, (x / 24 + y) % 4 != 0);
    p.mask = mask;
    placements.push_back(p);
    CasePage& page = builder.add_page(lines, placements, "mask chunk fault after a slow band");

    auto masked = std::find_if(page.build.records.begin(), page.build.records.end(),
                               [](const PlacementRecord& r) { return r.mask_present; });
    if (masked == page.build.records.end())
        throw std::logic_error("no masked placement in the page");
    const PlacementRecord& record = *masked;
    std::vector<uint8_t>& bytes = page.build.bytes;
    uint8_t* chunk = &bytes[record.mask_offset];
    uint32_t length = record.mask_first_length;
    chunk[24] |= 0x40;
    uint32_t crc = crc32(chunk, length - 4);
    for (int i = 0; i < 4; i++)
        chunk[length - 4 + i] = uint8_t(crc >> (24 - 8 * i));
    out.corruption = "band 2 mask chunk: first run of line 0 with bit 14 set, CRC-32 updated";
}

// A page whose last band has a corrupt tile in every lane, then a clean page. The
// band 2 object has eight identical lines, so every lane holds the same code. The
// lanes wait for the band store half of band 0, start band 2 in the same clock and
// reach the corrupt tile line, which is the last one each of them retires, together.
void make_last_band(Builder& builder, Case& out, const Spec& spec)
{
    const int corrupt_y = last_band_band * band_lines;
    uint16_t background = builder.add_object(make_raster(page_width, corrupt_y, Content::flat, spec.seed));

    ObjectRaster line = make_raster(2 * tile_width_max, 1, Content::structured, spec.seed + 1);
    ObjectRaster raster(line.width, band_lines);
    for (int color = 0; color < colors; color++)
        for (int y = 0; y < band_lines; y++)
            for (int x = 0; x < line.width; x++)
                raster.set(color, x, y, line.at(color, x, 0));
    uint16_t target = builder.add_object(raster);

    builder.add_page(last_band_lines,
                     {placement(background, 0, 0, MergeMode::knockout, 0xF, 0),
                      placement(target, 4096 - tile_width_max, corrupt_y, MergeMode::knockout, 0xF, 1)},
                     "corrupt tile in every lane of the last band");

    // flip the CRC-8 byte that ends color 3's block on every line
    std::vector<uint8_t>& bytes = builder.object(target).encoded.bytes;
    const TileRowLayout& row = builder.layout(target).rows[0];
    for (int y = 0; y < band_lines; y++) {
        const LineBlockBytes& blocks = row.blocks[y];
        uint32_t start = row.line_offsets[y] + blocks[0] + blocks[1] + blocks[2];
        TileLineResult first = decode_tile_line(&bytes[start], blocks[last_band_color], tile_width_max);
        TileLineResult second = decode_tile_line(&bytes[start + first.bytes_used],
                                                 blocks[last_band_color] - first.bytes_used, tile_width_max);
        if (first.code != CorruptCode::none || second.code != CorruptCode::none ||
            size_t(first.bytes_used + second.bytes_used) != blocks[last_band_color])
            throw std::logic_error("last band object: color 3 block is not two whole tile lines");
        bytes[start + blocks[last_band_color] - 1] ^= 0x01;
    }
    out.corruption = "CRC-8 byte of color 3, tile column 1 flipped on every line of the band 2 object";

    uint16_t next = builder.add_object(make_raster(1024, 2 * band_lines, Content::structured, spec.seed + 2));
    builder.add_page(2 * band_lines, {placement(next, 2048, 0, MergeMode::knockout, 0xF, 0)},
                     "clean page behind it");
}

// Items of the budget pages. Each starts in band 0 or 2 and ends with band 2. Those
// starting in band 0 add to the figures of band 2 linearly, and those starting in
// band 2 do too except for their records, which share one read.
struct Item {
    uint16_t object = 0;
    int y = 0;
    bool masked = false;
    uint8_t enables = 1;
    int runs = 2;   // mask runs of every line
    int extra = 0;  // extra mask bytes spread over the band 2 lines
};

struct ItemKind {
    uint16_t object = 0;
    int y = 0;
    bool masked = false;
    BandFigures delta;  // band 2 figures less the walker's entry read
};

const Budget budget_order[] = {Budget::lane_cycles, Budget::placements, Budget::bursts, Budget::bytes, Budget::clocks};

uint32_t budget_limit(Budget budget)
{
    switch (budget) {
    case Budget::lane_cycles: return budget_lane_cycles;
    case Budget::placements: return budget_placements;
    case Budget::bursts: return budget_bursts;
    case Budget::bytes: return budget_bytes;
    default: return budget_clocks;
    }
}

uint32_t band_figure(const BandFigures& figures, Budget budget)
{
    switch (budget) {
    case Budget::lane_cycles: return figures.lane_cycles;
    case Budget::placements: return figures.placements;
    case Budget::bursts: return figures.reads;
    case Budget::bytes: return figures.bytes;
    default: return figures.clocks();
    }
}

class BudgetPages {
public:
    BudgetPages(Builder& builder, uint64_t seed) : builder_(builder), seed_(seed)
    {
        split_masked_ = kind(first_color(16, 20), 4, true, 1);
        split_plain_ = kind(first_color(16, 20), 4, false, 1);
        row_masked_ = kind(flat(16, 24), 0, true);

        // Keep heavy segments under half a lane buffer. Two 2,048-pixel noise segments
        // do not fit in one, so every heavy item waited for lane room and no page at the
        // clock budget stayed within the finish limit at 26 clocks a burst.
        heavy_ = kind(builder.add_object(make_raster(1024, 8, Content::noise, seed)), 16, false);
    }

    std::vector<Placement> placements(const std::vector<Item>& items) const
    {
        std::vector<Placement> out;
        for (const Item& item : items) {
            const ObjectLayout& layout = builder_.layout(item.object);
            Placement p = placement(item.object, 0, item.y, MergeMode::knockout, item.enables, uint16_t(out.size()));
            p.x = int(out.size() * 16) % (page_width - layout.width + 1) / 16 * 16;
            if (item.masked) {
                MaskRaster mask(layout.width, layout.height, 1);
                int extra = item.extra;
                for (int line = 0; line < layout.height; line++) {
                    int runs = item.runs;
                    if (item.y + line >= 16 && extra > 0) {
                        int bytes = std::min(extra, 2 * (layout.width - runs));
                        runs += bytes / 2;
                        extra -= bytes;
                    }
                    set_mask_runs(mask, line, runs);
                }
                if (extra)
                    throw std::logic_error("mask extra bytes do not fit");
                p.mask = mask;
            }
            out.push_back(p);
        }
        return out;
    }

    std::vector<BandFigures> figures(const std::vector<Item>& items) const
    {
        return builder_.try_page(0, 24, placements(items)).figures;
    }

    BandFigures band2(const std::vector<Item>& items) const { return figures(items)[2]; }

    // Items for a target figure of band 2
    std::vector<Item> solve(Budget budget, uint32_t target, bool over)
    {
        switch (budget) {
        case Budget::placements: return std::vector<Item>(target, Item{flat(16, 8), 16, false, 1, 2, 0});
        case Budget::lane_cycles: return solve_lane(target);
        default: break;
        }

        // A band over the burst budget may have to pass the bytes and clock budgets as
        // well: every burst of a read after its first carries 512 bytes, so no band of
        // 256 placements reaches 1,280 bursts within 131,072 bytes.
        try {
            return solve_reads(budget, target, over, false);
        } catch (const std::logic_error&) {
            if (!over || budget != Budget::bursts)
                throw;
        }
        return solve_reads(budget, target, over, true);
    }

private:
    uint16_t flat(int width, int height)
    {
        auto key = std::make_pair(width, height);
        auto found = flat_.find(key);
        if (found != flat_.end())
            return found->second;
        uint16_t object = builder_.add_object(make_raster(width, height, Content::flat, seed_));
        flat_[key] = object;
        return object;
    }

    // A flat object stored with color 0 alone, its other blocks empty. The split items
    // enable color 0 only, and their smaller line blocks let 1,280 bursts finish within
    // the limit at the read cost of 26 clocks.
    uint16_t first_color(int width, int height)
    {
        ObjectRaster raster = make_raster(width, height, Content::flat, seed_);
        EncodedObject encoded;
        encoded.layout.width = width;
        encoded.layout.height = height;
        for (int top = 0; top < height; top += tile_height) {
            TileRowLayout row;
            row.offset = uint32_t(encoded.bytes.size());
            row.lines = std::min(tile_height, height - top);
            std::vector<uint8_t> body;
            for (int line = 0; line < row.lines; line++) {
                std::vector<uint8_t> code = encode_color_block(raster.line(0, top + line), width);
                LineBlockBytes blocks{uint16_t(code.size()), 0, 0, 0};
                row.line_offsets.push_back(row.offset + row.header_bytes() + uint32_t(body.size()));
                row.blocks.push_back(blocks);
                body.insert(body.end(), code.begin(), code.end());
                body.resize(row.line_offsets.back() - row.offset - row.header_bytes() + line_block_bytes(blocks), 0);
            }
            row.length = row.header_bytes() + uint32_t(body.size());
            std::vector<uint8_t> header = encode_tile_row_header(row.length, row.blocks);
            encoded.bytes.insert(encoded.bytes.end(), header.begin(), header.end());
            encoded.bytes.insert(encoded.bytes.end(), body.begin(), body.end());
            encoded.layout.rows.push_back(row);
        }
        encoded.layout.size = uint32_t(encoded.bytes.size());
        return builder_.add_encoded(encoded, raster);
    }

    ItemKind kind(uint16_t object, int y, bool masked, uint8_t enables = 0xF)
    {
        ItemKind k;
        k.object = object;
        k.y = y;
        k.masked = masked;
        k.delta = band2({Item{object, y, masked, enables, 2, 0}});
        k.delta.reads -= 1;
        k.delta.bytes -= budget_entry_bytes;
        return k;
    }

    static Item item(const ItemKind& k, uint8_t enables) { return Item{k.object, k.y, k.masked, enables, 2, 0}; }

    // Build the page and check band 2's figure and the admission outcome
    bool accepted(const std::vector<Item>& items, Budget budget, uint32_t target, bool over) const
    {
        std::vector<BandFigures> bands = figures(items);
        BudgetCheck check = check_page_budget(bands);
        if (band_figure(bands[2], budget) != target)
            return false;
        return over ? check.budget == budget && check.band == 2 : check.budget == Budget::none;
    }

    std::vector<Item> solve_reads(Budget budget, uint32_t target, bool over, bool others_free) const
    {
        // extras add mask bytes only: up to 24 more bytes on each band 2 line of a 16-pixel mask
        const int64_t extra_max = 8 * 24;
        for (int heavies = 0; heavies <= 40; heavies++)
            for (int split = 0; split <= int(budget_placements); split++)
                for (int rows = 0; rows <= 3; rows++)
                    for (int plain = 0; plain <= 1; plain++) {
                        uint32_t placements = uint32_t(heavies + split + rows + plain);
                        if (placements > budget_placements)
                            continue;
                        uint32_t records = heavies ? read_bursts(uint32_t(heavies) * placement_record_bytes) : 0;
                        uint32_t reads = 1 + records + heavies * (heavy_.delta.reads - 1) +
                                         split * split_masked_.delta.reads + rows * row_masked_.delta.reads +
                                         plain * split_plain_.delta.reads;
                        uint32_t bytes = budget_entry_bytes + heavies * heavy_.delta.bytes +
                                         split * split_masked_.delta.bytes + rows * row_masked_.delta.bytes +
                                         plain * split_plain_.delta.bytes;
                        int64_t capacity = extra_max * (split + rows);
                        int64_t extra = 0;
                        if (budget == Budget::bursts) {
                            if (reads != target)
                                continue;
                        } else if (budget == Budget::bytes) {
                            extra = int64_t(target) - bytes;
                        } else {
                            extra = 2 * (int64_t(target) - int64_t(clocks_per_burst_doubled) * reads) - bytes;
                        }
                        if (extra < 0 || extra % 4 || extra > capacity)
                            continue;
                        BandFigures band{reads, bytes + uint32_t(extra), 0, placements};
                        if (budget != Budget::bursts && band.reads > budget_bursts)
                            continue;
                        if (!others_free && budget != Budget::bytes && band.bytes > budget_bytes)
                            continue;
                        if (!others_free && budget != Budget::clocks && band.clocks() > budget_clocks)
                            continue;

                        std::vector<Item> items;
                        for (int i = 0; i < heavies; i++)
                            items.push_back(item(heavy_, 0xF));
                        for (int i = 0; i < plain; i++)
                            items.push_back(item(split_plain_, 1));
                        for (int i = 0; i < split + rows; i++) {
                            Item next = item(i < split ? split_masked_ : row_masked_, 1);
                            next.extra = int(std::min(extra, extra_max));
                            extra -= next.extra;
                            items.push_back(next);
                        }
                        if (accepted(items, budget, target, over))
                            return items;
                    }
        throw std::logic_error("no page reaches " + std::to_string(target) + " " + budget_name(budget) +
                               " in band 2" + (others_free ? "" : " within the other budgets"));
    }

    // Lane cycles of one line of a flat item, the disabled colors' blocks included
    uint32_t flat_line_cost(int width, uint8_t enables, int mask_bytes)
    {
        auto found = flat_blocks_.find(width);
        if (found == flat_blocks_.end()) {
            ObjectRaster raster = make_raster(width, 1, Content::flat, seed_);
            LineBlockBytes blocks{};
            for (int color = 0; color < colors; color++)
                blocks[color] = uint16_t(encode_color_block(raster.line(color, 0), width).size());
            found = flat_blocks_.emplace(width, blocks).first;
        }
        return placement_line_cost(width, enables, mask_bytes) + disabled_color_cycles(found->second, enables);
    }

    std::vector<Item> solve_lane(uint32_t target)
    {
        // full-width items, then one item of any width, color count and mask runs
        uint32_t full_cost = flat_line_cost(page_width, 0xF, -1);
        for (int count = int(target / full_cost); count >= 0; count--) {
            uint32_t rest = target - count * full_cost;
            for (int width = 16; width <= page_width; width += 16)
                for (int enabled = 1; enabled <= 4; enabled++)
                    for (int runs = 0; runs <= 64 && runs <= width; runs += 2) {
                        uint8_t enables = uint8_t((1 << enabled) - 1);
                        if (flat_line_cost(width, enables, runs ? 2 * runs : -1) != rest)
                            continue;
                        std::vector<Item> items(count, Item{flat(page_width, 8), 16, false, 0xF, 2, 0});
                        items.push_back(Item{flat(width, 8), 16, runs > 0, enables, runs > 0 ? runs : 2, 0});
                        return items;
                    }
        }
        throw std::logic_error("no lane budget page found");
    }

    Builder& builder_;
    uint64_t seed_;
    std::map<std::pair<int, int>, uint16_t> flat_;
    std::map<int, LineBlockBytes> flat_blocks_;
    ItemKind split_masked_, split_plain_, row_masked_, heavy_;
};

// One page at each budget limit, or one just over each
void make_budget(Builder& builder, const Spec& spec, bool over)
{
    BudgetPages pages(builder, spec.seed);
    for (Budget budget : budget_order) {
        uint32_t target = budget_limit(budget) + (over ? (budget == Budget::bytes ? 4 : 1) : 0);

        // Every read is a multiple of 4 bytes and a burst costs an even number of clocks,
        // so a band's clock figure is even and the odd clock budget cannot be met exactly.
        // The page at the clock budget takes the largest even figure within it.
        if (budget == Budget::clocks && !over && clocks_per_burst_doubled % 2 == 0)
            target &= ~1u;
        std::vector<Item> items = pages.solve(budget, target, over);
        CasePage& page = builder.add_page(24, pages.placements(items),
                                          std::string(over ? "just over " : "at ") + budget_name(budget));
        const BandFigures& figures = page.build.figures[2];
        BudgetCheck check = check_page_budget(page.build.figures);
        bool exact = band_figure(figures, budget) == target;
        bool outcome = over ? check.budget == budget && check.band == 2 : check.budget == Budget::none;
        if (!exact || !outcome)
            throw std::logic_error(std::string("budget page for ") + budget_name(budget) + " missed its figure");
    }
}

// One band at the placement and lane cycle budgets at once, with as many bytes as the
// finish limit admits beside them. The burst and clock budgets cannot be reached beside
// the byte budget (Per-band admission budgets), and with 256 placements and 48,000
// lane cycles the finish figure passes its limit before the bytes reach theirs.
struct AllBudgetsMix {
    int flats = 0;
    int heavies = 0;
    int mediums = 0;
    int tuner_width = 0;
    int tuner_runs = 0;  // mask runs on every tuner line, 0 for no mask
};

std::vector<Placement> all_budgets_placements(Builder& builder, const Spec& spec, const AllBudgetsMix& mix)
{
    uint16_t full = builder.add_object(make_raster(page_width, band_lines, Content::flat, spec.seed));
    uint16_t heavy = builder.add_object(make_raster(2048, band_lines, Content::noise, spec.seed));
    uint16_t medium = builder.add_object(make_raster(256, band_lines, Content::noise, spec.seed + 1));
    uint16_t small = builder.add_object(make_raster(16, band_lines, Content::flat, spec.seed));
    uint16_t tuner = mix.tuner_width
                         ? builder.add_object(make_raster(mix.tuner_width, band_lines, Content::flat, spec.seed + 2))
                         : uint16_t(0);

    // spread the large placements evenly between the small ones
    int larges = mix.flats + mix.heavies + mix.mediums + (mix.tuner_width ? 1 : 0);
    int smalls = int(budget_placements) - larges;
    std::vector<Placement> out;
    int large = 0;
    for (int i = 0; i < smalls; i++) {
        while (large < larges && large * smalls <= i * larges) {
            int k = large++;
            uint16_t object = k < mix.flats ? full : k < mix.flats + mix.heavies ? heavy :
                              k < mix.flats + mix.heavies + mix.mediums ? medium : tuner;
            Placement p = placement(object, 0, 0, MergeMode::knockout, 0xF, uint16_t(out.size()));
            if (object == tuner && mix.tuner_runs) {
                MaskRaster mask(mix.tuner_width, band_lines, 1);
                for (int y = 0; y < band_lines; y++)
                    set_mask_runs(mask, y, mix.tuner_runs);
                p.mask = mask;
            }
            out.push_back(p);
        }
        out.push_back(placement(small, (i * 16) % page_width, 0, MergeMode::knockout, 1, uint16_t(out.size())));
    }
    if (large < larges)
        throw std::logic_error("every-budget band: large placements left over");
    return out;
}

void make_budget_all(Builder& builder, const Spec& spec)
{
    AllBudgetsMix best;
    uint32_t best_bytes = 0;
    for (int flats = 0; flats <= 9; flats++)
        for (int heavies = 0; heavies <= 8; heavies++)
            for (int mediums = 0; mediums <= 8; mediums++) {
                AllBudgetsMix mix{flats, heavies, mediums, 0, 0};
                Case scratch;
                Builder trial(scratch);
                BandFigures base = trial.try_page(0, band_lines, all_budgets_placements(trial, spec, mix)).figures[0];
                if (base.lane_cycles >= budget_lane_cycles)
                    continue;

                // A flat tuner with every color on gives each lane the rest exactly. It
                // takes the place of one small placement, so the rest is corrected once.
                uint32_t rest = budget_lane_cycles - base.lane_cycles;
                std::vector<BandFigures> figures;
                for (int attempt = 0; attempt < 2; attempt++) {
                    mix.tuner_width = 0;
                    for (int width = 16; width <= page_width && !mix.tuner_width; width += 16)
                        for (int runs = 0; runs <= 64 && runs <= width && !mix.tuner_width; runs += 2)
                            if (placement_line_cost(width, 0xF, runs ? 2 * runs : -1) == rest) {
                                mix.tuner_width = width;
                                mix.tuner_runs = runs;
                            }
                    if (!mix.tuner_width)
                        break;
                    Case again;
                    Builder tuned(again);
                    figures = tuned.try_page(0, band_lines, all_budgets_placements(tuned, spec, mix)).figures;
                    rest += budget_lane_cycles - figures[0].lane_cycles;
                }
                if (!mix.tuner_width)
                    continue;
                const BandFigures& band = figures[0];
                if (band.placements != budget_placements || band.lane_cycles != budget_lane_cycles ||
                    check_page_budget(figures).budget != Budget::none || band.bytes <= best_bytes)
                    continue;
                best = mix;
                best_bytes = band.bytes;
            }
    if (best_bytes == 0)
        throw std::logic_error("no band reaches the placement and lane budgets together");
    builder.add_page(band_lines, all_budgets_placements(builder, spec, best), "256 placements at 48,000 lane cycles");
}

// Leave the read end hold out of the lower bound below, because the figures' hold is
// that of R = 11 and a device with a shorter round trip holds CS# for less.
const uint32_t clocks_per_burst_least = clocks_per_burst_single - read_end_hold_clocks;

// Lower bound on a band's lane finish with nothing fetched ahead: the reads of the
// placements before the heavy ones at single latency, then the heavy ones' decoding at
// one group a cycle on one lane
uint32_t late_lower_bound(const Builder& builder, int lines, const std::vector<Placement>& early, int band,
                          uint32_t heavy_groups)
{
    BandFigures reads = builder.try_page(0, lines, early).figures[band];
    return (reads.clocks(clocks_per_burst_least) + 1) / 2 + heavy_groups;
}

const uint32_t band_period_cycles = 54237;

// Masked 256-pixel literal objects painted first, full-width flat layers behind them,
// in every band: within every other budget, but late without the finish figure
void make_late_band(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(std::max(spec.lines, 24));
    uint16_t literal = builder.add_object(make_raster(256, lines, Content::noise, spec.seed));
    uint16_t flat = builder.add_object(make_raster(page_width, lines, Content::flat, spec.seed + 1));

    std::vector<Placement> early;
    for (int i = 0; i < 40; i++) {
        Placement p = placement(literal, (i * 256) % page_width, 0, MergeMode::knockout, 0xF, 0);
        MaskRaster mask(256, lines, 0);
        for (int y = 0; y < lines; y++)
            for (int x = 0; x < 256; x++)
                mask.set(x, y, x >= 16 + (y + i) % 32 && x < 240 - (y * 3 + i) % 32);
        p.mask = mask;
        early.push_back(p);
    }
    std::vector<Placement> placements = early;
    for (int layer = 0; layer < 8; layer++)
        placements.push_back(placement(flat, 0, 0, layer % 2 ? MergeMode::overprint : MergeMode::knockout, 0xF,
                                       uint16_t(1 + layer)));

    uint32_t bound = late_lower_bound(builder, lines, early, 0, 8 * 4 * page_width / group_pixels);
    if (bound <= band_period_cycles)
        throw std::logic_error("late band case is not late: " + std::to_string(bound));
    PageBuild page = builder.try_page(1, lines, placements);
    BudgetCheck check = check_page_budget(page.figures);
    if (check.budget != Budget::finish)
        throw std::logic_error(std::string("late band case refused for ") + budget_name(check.budget));
    builder.add_page(lines, placements, "late band, at least " + std::to_string(bound) + " cycles without the figure");
}

// A wide literal layer feeds the lanes one line after another, so each lane waits for
// its own line while the others are read. With one flat layer behind it the page
// prints on time. With eight it stays within every other budget, but its finish
// figure is over the limit.
void make_starved_lane(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(std::max(spec.lines, 24));
    uint16_t literal = builder.add_object(make_raster(1024, lines, Content::noise, spec.seed));
    uint16_t flat = builder.add_object(make_raster(page_width, lines, Content::flat, spec.seed + 1));

    for (int flats : {1, 8}) {
        std::vector<Placement> placements;
        for (int column = 0; column < page_width / 1024; column++)
            placements.push_back(placement(literal, column * 1024, 0, MergeMode::knockout, 0xF, 0));
        for (int layer = 0; layer < flats; layer++)
            placements.push_back(placement(flat, 0, 0, MergeMode::overprint, 0xF, uint16_t(1 + layer)));
        BudgetCheck check = check_page_budget(builder.try_page(1, lines, placements).figures);
        Budget wanted = flats == 1 ? Budget::none : Budget::finish;
        if (check.budget != wanted)
            throw std::logic_error(std::string("starved lane page refused for ") + budget_name(check.budget));
        builder.add_page(lines, placements,
                         flats == 1 ? "starved lanes, on time" : "starved lanes, over the finish limit");
    }
}

// Band 1 at a chosen finish figure: a literal layer across the width feeds the lanes
// late, flat layers behind it load them, and a last masked flat layer (the tuner)
// moves the figure in steps of one or two cycles with its width, colors and mask runs
struct FinishMix {
    int flats = 0;
    int width = 0;   // tuner width, 0 for no tuner
    uint8_t enables = 0xF;
    int runs = 0;    // mask runs on every tuner line
};

const int finish_page_lines = 16;
const int finish_tuner_widths[] = {256, 272, 1024, 1040, 2048, 2064, 4096, 4112};

class FinishPages {
public:
    FinishPages(Builder& builder, uint64_t seed) : builder_(builder), seed_(seed)
    {
        literal_ = builder.add_object(make_raster(1024, band_lines, Content::noise, seed));
        flat_ = builder.add_object(make_raster(page_width, band_lines, Content::flat, seed + 1));
    }

    std::vector<Placement> placements(const FinishMix& mix)
    {
        std::vector<Placement> out;
        for (int column = 0; column < page_width / 1024; column++)
            out.push_back(placement(literal_, column * 1024, band_lines, MergeMode::knockout, 0xF, 0));
        for (int layer = 0; layer < mix.flats; layer++)
            out.push_back(placement(flat_, 0, band_lines, MergeMode::overprint, 0xF, uint16_t(1 + layer)));
        if (mix.width) {
            Placement p = placement(tuner(mix.width), page_width - mix.width, band_lines, MergeMode::knockout,
                                    mix.enables, uint16_t(1 + mix.flats));
            if (mix.runs) {
                MaskRaster mask(mix.width, band_lines, 1);
                for (int y = 0; y < band_lines; y++)
                    set_mask_runs(mask, y, mix.runs);
                p.mask = mask;
            }
            out.push_back(p);
        }
        return out;
    }

    std::vector<BandFigures> figures(const FinishMix& mix)
    {
        return builder_.try_page(0, finish_page_lines, placements(mix)).figures;
    }

    // A mix whose band 1 finish figure is exactly the target, found by a binary search
    // over the tuner's mask runs for each flat count, width and color set
    FinishMix solve(uint32_t target, Budget wanted)
    {
        for (int flats = 0; flats <= 9; flats++) {
            if (figures(FinishMix{flats, 0, 0xF, 0})[1].finish > target)
                break;
            for (int width : finish_tuner_widths)
                for (uint8_t enables : {uint8_t(1), uint8_t(3), uint8_t(7), uint8_t(0xF)}) {
                    // keep the tuner's mask line and line block within a lane's segment
                    int low = 1, high = std::min(width / 2, 800);
                    while (low <= high) {
                        int middle = (low + high) / 2;
                        FinishMix mix{flats, width, enables, 2 * middle};
                        std::vector<BandFigures> bands = figures(mix);
                        if (bands[1].finish == target) {
                            if (check_page_budget(bands).budget == wanted)
                                return mix;
                            break;
                        }
                        if (bands[1].finish < target)
                            low = middle + 1;
                        else
                            high = middle - 1;
                    }
                }
        }
        throw std::logic_error("no page reaches a finish figure of " + std::to_string(target) + " in band 1");
    }

private:
    uint16_t tuner(int width)
    {
        auto found = tuners_.find(width);
        if (found != tuners_.end())
            return found->second;
        uint16_t object = builder_.add_object(make_raster(width, band_lines, Content::flat, seed_ + 2));
        tuners_[width] = object;
        return object;
    }

    Builder& builder_;
    uint64_t seed_;
    uint16_t literal_ = 0, flat_ = 0;
    std::map<int, uint16_t> tuners_;
};

// One page at the finish limit, printed, and one a cycle over it, refused
void make_finish_limit(Builder& builder, const Spec& spec)
{
    Case scratch;
    Builder trial(scratch);
    FinishPages search(trial, spec.seed);
    FinishMix at = search.solve(budget_finish_cycles, Budget::none);
    FinishMix over = search.solve(budget_finish_cycles + 1, Budget::finish);

    FinishPages pages(builder, spec.seed);
    uint32_t first = builder.add_page(finish_page_lines, pages.placements(at), "at the finish limit")
                         .build.figures[1].finish;
    uint32_t second = builder.add_page(finish_page_lines, pages.placements(over), "a cycle over the finish limit")
                          .build.figures[1].finish;
    if (first != budget_finish_cycles || second != budget_finish_cycles + 1)
        throw std::logic_error("finish pages missed their figures");
}

// Placements whose line blocks are empty. A hollow object has line blocks of length 0
// in every color, which is valid only under a placement that enables no color,
// because the lanes then decode none of its blocks. The page paints around eight-lane
// and masked hollow placements, a placement of a normal object that enables no
// color, and one-line placements right behind them on other lanes.
EncodedObject hollow_object(int width, int height)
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
    return encoded;
}

void make_empty_blocks(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::structured, spec.seed));
    uint16_t tall = builder.add_encoded(hollow_object(16, band_lines), ObjectRaster(16, band_lines));
    uint16_t one = builder.add_encoded(hollow_object(16, 1), ObjectRaster(16, 1));
    uint16_t small = builder.add_object(make_raster(16, 1, Content::noise, spec.seed + 1));
    uint16_t unused = builder.add_object(make_raster(512, band_lines, Content::noise, spec.seed + 2));
    uint16_t text = builder.add_object(make_raster(512, 7, Content::text, spec.seed + 3));

    std::vector<Placement> placements;
    auto add = [&](Placement p) {
        p.paint_order = uint16_t(placements.size());
        placements.push_back(p);
    };
    auto masked = [](Placement p, int height, int runs) {
        MaskRaster mask(16, height, 1);
        for (int y = 0; y < mask.height; y++)
            set_mask_runs(mask, y, runs + 2 * (y % 3));
        p.mask = mask;
        return p;
    };
    add(placement(background, 0, 0, MergeMode::knockout, 0xF));
    for (int band = 0; band * band_lines < lines; band++) {
        int top = band * band_lines;
        for (int k = 0; k < 40; k++) {
            // an eight-lane hollow placement under a mask now and then
            if (k % 5 == 0) {
                Placement spread = placement(tall, 16 * k, top, MergeMode::knockout, 0);
                add(masked(spread, band_lines, 2 + 2 * (k % 6)));
            }

            // a masked hollow line on lane 7, then a line on another lane
            add(masked(placement(one, 16 * k, top + 7, MergeMode::knockout, 0), 1, 2 + 2 * (k % 6)));
            Placement next = placement(small, 16 * k + 640, top + k % 7, MergeMode::overprint, uint8_t(1 + k % 15));
            add(k % 2 ? masked(next, 1, 4 + 2 * (k % 4)) : next);

            // every lane's empty block, then a line on a late lane
            add(placement(tall, 16 * k + 1280, top, MergeMode::knockout, 0));
            Placement late = placement(small, 16 * k + 1920, top + 6 + k % 2, MergeMode::knockout, 0xF);
            add(k % 3 == 0 ? masked(late, 1, 6) : late);
        }

        // a normal object with no color enabled: its blocks are passed over, not painted
        add(placement(unused, 3072, top, MergeMode::knockout, 0));
    }
    add(placement(text, 4000, std::min(9, lines - 7), MergeMode::knockout, 0xF));
    BudgetCheck check = check_page_budget(builder.try_page(1, lines, placements).figures);
    if (check.budget != Budget::none)
        throw std::logic_error(std::string("empty block page refused for ") + budget_name(check.budget));
    builder.add_page(lines, placements, "empty line blocks");
}

// Two bands with every feature once
void make_short(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    std::vector<Placement> placements;
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::structured, spec.seed));
    uint16_t middle = builder.add_object(make_raster(1024, std::min(lines, 12), Content::structured, spec.seed + 1));
    uint16_t edge = builder.add_object(make_raster(272, std::min(lines, 9), Content::noise, spec.seed + 2));
    uint16_t text = builder.add_object(make_raster(512, std::min(lines, 7), Content::text, spec.seed + 3));

    placements.push_back(placement(background, 0, 0, MergeMode::knockout, 0xF, 0));
    Placement over = placement(middle, 4096 - 504, std::max(0, lines - 12) / 2, MergeMode::overprint, 0xF, 2);
    MaskRaster mask(1024, std::min(lines, 12), 1);
    for (int y = 0; y < mask.height; y++)
        for (int x = 0; x < 1024; x++)
            mask.set(x, y, (x / 37 + y) % 3 != 0);
    over.mask = mask;
    placements.push_back(over);
    placements.push_back(placement(edge, page_width - 272, std::max(0, lines - 9), MergeMode::knockout, 0xA, 3));
    // painted under the overprint layer although it follows it in the list
    placements.push_back(placement(text, 4000, 0, MergeMode::knockout, 0xF, 1));
    builder.add_page(lines, placements, "short");
}

// Seeded mix of everything, trimmed to the budgets
void make_random(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    Random random(spec.seed);
    std::vector<uint16_t> objects;
    int count = random.uniform(8, 12);
    for (int i = 0; i < count; i++) {
        int width = random.chance(20) ? 16 * random.uniform(256, 512) : 16 * random.uniform(1, 128);
        int height = std::min(lines, random.uniform(1, 80));
        Content content = Content(random.uniform(0, 3));
        EncodeOptions options;
        options.use_copies = !random.chance(20);

        // narrow an object whose line blocks would pass 4,032 bytes
        while (true) {
            try {
                objects.push_back(builder.add_object(make_raster(width, height, content, spec.seed * 64 + i), options));
                break;
            } catch (const std::invalid_argument&) {
                if (width == 16)
                    throw;
                width = std::max(16, width / 32 * 16);
            }
        }
    }

    std::vector<Placement> placements;
    int wanted = random.uniform(lines / 8, lines / 2 + 8);
    for (int i = 0; i < wanted; i++) {
        uint16_t object = objects[random.uniform(0, count - 1)];
        const ObjectLayout& layout = builder.layout(object);
        Placement p = placement(object, random.uniform(0, page_width - layout.width),
                                random.uniform(0, lines - layout.height),
                                random.chance(50) ? MergeMode::overprint : MergeMode::knockout,
                                uint8_t(random.uniform(0, 15)), uint16_t(random.uniform(0, 20)));
        if (random.chance(50)) {
            MaskRaster mask(layout.width, layout.height, 0);
            int kind = random.uniform(0, 2);
            for (int y = 0; y < layout.height; y++)
                for (int x = 0; x < layout.width; x++) {
                    bool bit = kind == 0 ? random.chance(70) : kind == 1 ? ((x / 8 + y / 3) % 2) : x > y;
                    mask.set(x, y, bit);
                }
            p.mask = mask;
        }
        placements.push_back(p);
    }

    // drop placements from the end until every band is within its budgets
    while (!placements.empty() && check_page_budget(builder.try_page(1, lines, placements).figures).budget != Budget::none)
        placements.pop_back();
    builder.add_page(lines, placements, "random");
}

// Spot-color knockout group cases

uint32_t page_word(const std::vector<uint8_t>& bytes, uint32_t at)
{
    return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 | bytes[at + 3];
}

void set_page_word(std::vector<uint8_t>& bytes, uint32_t at, uint32_t value)
{
    for (int i = 0; i < 4; i++)
        bytes[at + i] = uint8_t(value >> (24 - 8 * i));
}

// Set bits in word 0 of list entry `index` and rewrite its CRC-32
void set_record_bits(std::vector<uint8_t>& bytes, int index, uint32_t bits)
{
    uint32_t at = page_word(bytes, 16) + uint32_t(placement_record_bytes) * uint32_t(index);
    set_page_word(bytes, at, page_word(bytes, at) | bits);
    set_page_word(bytes, at + 20, crc32(&bytes[at], 20));
}

// Rewrite page header word 6 and the header CRC-32
void set_header_word6(std::vector<uint8_t>& bytes, uint32_t word6)
{
    set_page_word(bytes, 24, word6);
    set_page_word(bytes, 28, crc32(bytes.data(), 28));
}

Placement spot_placement(uint16_t object, int x, int y, uint8_t enables, uint8_t group, uint16_t order)
{
    Placement p = placement(object, x, y, MergeMode::knockout, enables, order);
    p.group = group;
    return p;
}

void require_within_budgets(const CasePage& page)
{
    BudgetCheck check = check_page_budget(page.build.figures);
    if (check.budget != Budget::none)
        throw std::logic_error(page.note + ": band " + std::to_string(check.band) + " is over its " +
                               budget_name(check.budget) + " budget");
}

// Four full-width spot layers over every pixel, layer c enabling color c and clearing
// the other three (group 1 holds every color). The objects are those of dense, with
// every color block stored, so the fetcher reads what it reads for dense.
void make_spot_dense(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    int height = std::min(64, lines);
    std::vector<Placement> placements;
    for (int layer = 0; layer < 4; layer++) {
        uint16_t tall = builder.add_object(make_raster(page_width, height, Content::structured, spec.seed * 16 + layer));
        int rest = lines % height;
        uint16_t tail = tall;
        if (rest)
            tail = builder.add_object(make_raster(page_width, rest, Content::structured, spec.seed * 16 + 8 + layer));
        for (int y = 0; y < lines; y += height)
            placements.push_back(spot_placement(y + height <= lines ? tall : tail, 0, y, uint8_t(1 << layer), 1,
                                                uint16_t(layer)));
    }
    require_within_budgets(builder.add_page(lines, placements, "four full-width spot layers", {0, 0xF, 0, 0}));
}

// Spot placements with masks whose edges fall on and next to tile edges, tile rows and
// bands, in three groups, with overprint placements between them
void make_spot_edges(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    Random random(spec.seed);
    std::vector<Placement> placements;
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::flat, spec.seed));
    placements.push_back(placement(background, 0, 0, MergeMode::knockout, 0xF, 0));

    // knockout group and enables of each column, 0 for an overprint placement
    const int widths[] = {512, 784, 272, 1024, 272};
    const uint8_t groups[] = {1, 0, 3, 0, 2};
    const uint8_t enables[] = {0x8, 0xF, 0x5, 0xA, 0x0};
    std::vector<uint16_t> objects;
    for (int i = 0; i < 5; i++)
        objects.push_back(builder.add_object(make_raster(widths[i], 40, Content::structured, spec.seed * 8 + i)));

    int order = 1;
    for (int top = 3; top + 40 <= lines; top += 53) {
        for (int i = 0; i < 5; i++) {
            int width = widths[i];
            int x = (i * 1700 + top * 7) % (page_width - width);
            if (i == 3)
                x = 4096 - 500;  // across the side boundary
            Placement p = groups[i] ? spot_placement(objects[i], x, top + i, enables[i], groups[i], uint16_t(order++))
                                    : placement(objects[i], x, top + i, MergeMode::overprint, enables[i],
                                                uint16_t(order++));
            MaskRaster mask(width, 40, 0);
            for (int y = 0; y < 40; y++) {
                int variant = (y + i + top) % 6;
                for (int x0 = 0; x0 < width; x0++) {
                    int within = x0 % 256;
                    bool bit = false;
                    switch (variant) {
                    case 0: bit = within >= 255 || within == 0; break;
                    case 1: bit = within <= 256 - 1 - (y % 3) && within > 128; break;
                    case 2: bit = x0 < 257; break;
                    case 3: bit = (x0 / 16 + y) % 3 == 0; break;
                    case 4: bit = y % 16 == 15 || y % 16 == 0; break;
                    default: bit = random.chance(50); break;
                    }
                    mask.set(x0, y, bit);
                }
            }
            p.mask = mask;
            placements.push_back(p);
        }
    }
    require_within_budgets(builder.add_page(lines, placements, "spot groups on mask edges", {0, 0xF, 0x3, 0xC}));
}

// The placements of spot_short: a masked group 1 layer across the side boundary and a
// band edge, a group 2 layer, a group 3 layer at the right page edge, an eraser and an
// overprint layer over them
std::vector<Placement> spot_short_placements(Builder& builder, const Spec& spec, int lines)
{
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::structured, spec.seed));
    uint16_t middle = builder.add_object(make_raster(1024, std::min(lines, 12), Content::structured, spec.seed + 1));
    uint16_t edge = builder.add_object(make_raster(272, std::min(lines, 9), Content::noise, spec.seed + 2));
    uint16_t text = builder.add_object(make_raster(512, std::min(lines, 7), Content::text, spec.seed + 3));
    std::vector<Placement> placements;
    placements.push_back(placement(background, 0, 0, MergeMode::knockout, 0xF, 0));
    Placement wide = spot_placement(middle, 4096 - 504, std::max(0, lines - 12) / 2, 0x8, 1, 2);
    MaskRaster mask(1024, std::min(lines, 12), 1);
    for (int y = 0; y < mask.height; y++)
        for (int x = 0; x < 1024; x++)
            mask.set(x, y, (x / 37 + y) % 3 != 0);
    wide.mask = mask;
    placements.push_back(wide);
    placements.push_back(spot_placement(edge, page_width - 272, std::max(0, lines - 9), 0x2, 2, 3));
    placements.push_back(spot_placement(text, 4000, 0, 0x1, 3, 1));
    placements.push_back(spot_placement(edge, 1000, 0, 0x0, 2, 4));
    placements.push_back(placement(text, 4100, std::max(0, lines - 7), MergeMode::overprint, 0xF, 5));
    return placements;
}

// A spot page with every group in use, then the same placements as a release 1.1 page
void make_spot_short(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    std::vector<Placement> placements = spot_short_placements(builder, spec, lines);
    builder.add_page(lines, placements, "spot page, three groups", {0, 0xF, 0x6, 0x9});
    for (Placement& p : placements)
        p.group = 0;
    builder.add_page(lines, placements, "the same placements without groups");
}

// The placements of spot_short on a spot page, a release 1.1 page and a spot page with
// another group table, printed back to back, so that each group table differs from the
// one before it
void make_spot_mixed(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    std::vector<Placement> placements = spot_short_placements(builder, spec, lines);
    builder.add_page(lines, placements, "spot page, three groups", {0, 0xF, 0x6, 0x9});
    std::vector<Placement> plain = placements;
    for (Placement& p : plain)
        p.group = 0;
    builder.add_page(lines, plain, "the same placements without groups");
    builder.add_page(lines, placements, "spot page, three other groups", {0, 0x9, 0xF, 0x6});
}

// A full-width spot placement that is the last placement of every line of band 0, and
// another that is the last of the page's last band
void make_spot_last(Builder& builder, const Spec& spec)
{
    int lines = std::max(24, round_up_lines(spec.lines));
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::structured, spec.seed));
    uint16_t band = builder.add_object(make_raster(page_width, band_lines, Content::structured, spec.seed + 1));
    std::vector<Placement> placements = {
        placement(background, 0, 0, MergeMode::knockout, 0xF, 0),
        spot_placement(band, 0, 0, 0x8, 1, 1),
        spot_placement(band, 0, lines - band_lines, 0x8, 1, 1),
    };
    builder.add_page(lines, placements, "full-width spot placement last in band 0 and in the last band",
                     {0, 0xF, 0, 0});
}

// Three masked placements in a row on the same lines. The first is a full-width spot
// placement whose last slots are the clears of colors 1 to 3, and the second is short,
// so the third asks for the first's mask bank while those clears can still be open.
// Where the first and third overlap, their masks are complements.
void make_spot_bank_reuse(Builder& builder, const Spec& spec)
{
    int lines = std::max(16, round_up_lines(spec.lines));
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::structured, spec.seed));
    uint16_t wide = builder.add_object(make_raster(page_width, 16, Content::structured, spec.seed + 1));
    uint16_t small = builder.add_object(make_raster(32, 16, Content::noise, spec.seed + 2));
    uint16_t medium = builder.add_object(make_raster(1024, 16, Content::structured, spec.seed + 3));

    Placement first = spot_placement(wide, 0, 0, 0x1, 1, 1);
    MaskRaster first_mask(page_width, 16, 0);
    for (int y = 0; y < 16; y++)
        for (int x = 0; x < page_width; x++)
            first_mask.set(x, y, (x / 24 + y) % 2 == 0);
    first.mask = first_mask;
    Placement second = placement(small, 2000, 0, MergeMode::knockout, 0x2, 2);
    MaskRaster second_mask(32, 16, 0);
    for (int y = 0; y < 16; y++)
        for (int x = 0; x < 32; x++)
            second_mask.set(x, y, x >= y && x < 32 - y);
    second.mask = second_mask;
    Placement third = placement(medium, 3000, 0, MergeMode::knockout, 0x4, 3);
    MaskRaster third_mask(1024, 16, 0);
    for (int y = 0; y < 16; y++)
        for (int x = 0; x < 1024; x++)
            third_mask.set(x, y, ((3000 + x) / 24 + y) % 2 == 1);
    third.mask = third_mask;
    builder.add_page(lines, {placement(background, 0, 0, MergeMode::knockout, 0xF, 0), first, second, third},
                     "three masked placements, the first with clears", {0, 0xF, 0, 0});
}

// The layout of corrupt_6 with the target as a spot placement: color 0 enabled and
// colors 1 to 3 cleared, its CRC-8 byte of tile row 1, line 4, color 0, column 1 flipped
void make_spot_corrupt(Builder& builder, Case& out, const Spec& spec)
{
    int lines = std::max(48, round_up_lines(spec.lines));
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::smooth, spec.seed));
    uint16_t target = builder.add_object(make_raster(1024, 48, Content::structured, spec.seed + 1));
    Placement p = spot_placement(target, 3000, 0, 0x1, 1, 1);
    MaskRaster mask(1024, 48, 1);
    for (int y = 0; y < 48; y++)
        for (int x = 0; x < 1024; x++)
            mask.set(x, y, (x + y) % 200 < 150);
    p.mask = mask;
    builder.add_page(lines, {placement(background, 0, 0, MergeMode::knockout, 0xF, 0), p},
                     "corrupt tile line in a spot placement", {0, 0xF, 0, 0});

    std::vector<uint8_t>& bytes = builder.object(target).encoded.bytes;
    const TileRowLayout& row = builder.layout(target).rows[1];
    uint32_t line_start = row.line_offsets[4];
    TileLineResult column0 = decode_tile_line(&bytes[line_start], row.blocks[4][0], 256);
    TileLineResult column1 =
        decode_tile_line(&bytes[line_start + column0.bytes_used], row.blocks[4][0] - column0.bytes_used, 256);
    if (column0.code != CorruptCode::none || column1.code != CorruptCode::none)
        throw std::logic_error("spot corrupt target does not decode");
    bytes[line_start + column0.bytes_used + column1.bytes_used - 1] ^= 0x01;
    out.corruption = "CRC-8 byte of tile row 1, line 4, color 0, column 1 of the spot placement flipped";
}

// A spot page made bad after it was built, then a clean spot page
void make_spot_refuse(Builder& builder, Case& out, const Spec& spec, const std::string& variant)
{
    int lines = round_up_lines(spec.lines);
    uint16_t background = builder.add_object(make_raster(page_width, lines, Content::structured, spec.seed));
    uint16_t layer = builder.add_object(make_raster(2048, lines, Content::structured, spec.seed + 1));
    std::vector<Placement> placements = {placement(background, 0, 0, MergeMode::knockout, 0xF, 0),
                                         spot_placement(layer, 1024, 0, 0x2, 1, 1),
                                         spot_placement(layer, 5000, 0, 0x4, 2, 2)};
    const GroupTable groups = {0, 0xF, 0x6, 0};
    std::string reason = variant == "word6" ? "page header" : "placement record reserved bits";
    CasePage& bad = builder.add_page(lines, placements, "refused as " + reason, groups);

    std::vector<uint8_t>& bytes = bad.build.bytes;
    const PlacementRecord& record = bad.build.records[2];
    if (variant == "overprint") {
        set_record_bits(bytes, 2, 1u << 16);
        out.corruption = "list entry 2 (object " + std::to_string(record.object) +
                         ", group 2) made overprint, record CRC-32 updated";
    } else if (variant == "zero_group") {
        set_header_word6(bytes, group_table_word({0, 0xF, 0, 0}));
        out.corruption = "group 2 entry of word 6 cleared while list entry 2 names group 2, header CRC-32 updated";
    } else if (variant == "word6") {
        set_header_word6(bytes, group_table_word(groups) | 1u << 3);
        out.corruption = "word 6 bit 3 set beside the group table, header CRC-32 updated";
    } else {
        throw std::invalid_argument("unknown spot refusal variant " + variant);
    }
    builder.add_page(lines, placements, "clean spot page after the refusal", groups);
}

// Pages whose outcome is set by the order of the admission checks
void make_refuse_order(Builder& builder, Case& out, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    if (lines < 2 * band_lines)
        throw std::invalid_argument("refuse_order needs two bands");
    uint16_t small = builder.add_object(make_raster(16, band_lines, Content::flat, spec.seed));
    uint16_t background = builder.add_object(make_raster(256, 2 * band_lines, Content::structured, spec.seed));

    // one-color 16-pixel placements side by side in band 1
    auto row = [&](int count) {
        std::vector<Placement> placements;
        for (int i = 0; i < count; i++)
            placements.push_back(placement(small, 16 * i, band_lines, MergeMode::knockout, 0x1, uint16_t(i)));
        return placements;
    };

    // page 1: over the placement budget, with a bad record
    CasePage& over = builder.add_page(lines, row(int(budget_placements) + 1),
                                      "over the placement budget, a record with a reserved bit");
    set_record_bits(over.build.bytes, refuse_order_bits_record, 1u << 24);

    // page 2: within the budgets, a CRC fault and a later record fault
    CasePage& bad = builder.add_page(lines, row(int(budget_placements)), "a record CRC fault before a reserved bit");
    require_within_budgets(bad);
    uint32_t at = page_word(bad.build.bytes, 16) + uint32_t(placement_record_bytes) * refuse_order_crc_record + 4;
    set_page_word(bad.build.bytes, at, page_word(bad.build.bytes, at) ^ 0x10u);
    set_record_bits(bad.build.bytes, refuse_order_later_record, 1u << 24);

    // page 3: clean
    CasePage& clean = builder.add_page(lines,
                                       {placement(background, 512, 0, MergeMode::knockout, 0xF, 0),
                                        placement(small, 600, band_lines, MergeMode::overprint, 0xF, 1)},
                                       "clean page after the refusals");
    require_within_budgets(clean);

    out.corruption = "page 1 list entry " + std::to_string(refuse_order_bits_record) +
                     " bit 24 set (record CRC-32 updated); page 2 list entry " +
                     std::to_string(refuse_order_crc_record) + " x changed without its CRC-32, entry " +
                     std::to_string(refuse_order_later_record) + " bit 24 set (record CRC-32 updated)";
}

// Two pages of one band, each a 256 x 8 object at x = 100, so that both bands can be
// merged and handed over while the first page waits for its top-of-form
void make_lost_array(Builder& builder, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    for (int index = 0; index < 2; index++) {
        uint16_t object = builder.add_object(make_raster(256, lines, Content::structured, spec.seed + index));
        CasePage& page = builder.add_page(lines, {placement(object, 100, 0, MergeMode::knockout, 0xF, 0)},
                                          index ? "one band, queued behind page 1" : "one band");
        require_within_budgets(page);
    }
}

// Three bands with one placement starting in each, and the budget entry of band 1
// claiming one read more than its walk and fetch make
void make_budget_reads(Builder& builder, Case& out, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    int bands = lines / band_lines;
    if (bands <= budget_reads_band + 1)
        throw std::invalid_argument("budget_reads needs a band after the one that differs");
    std::vector<Placement> placements;
    for (int band = 0; band < bands; band++) {
        uint16_t object = builder.add_object(
            make_raster(512 + 256 * (band % 3), band_lines, Content::structured, spec.seed + uint64_t(band)));
        placements.push_back(placement(object, 100 + 700 * band, band * band_lines, MergeMode::knockout, 0xF,
                                       uint16_t(band)));
    }
    CasePage& page = builder.add_page(lines, placements, "band 1 budget entry one read over its count");
    require_within_budgets(page);

    // raise word 0 of the band's entry and rewrite the table's CRC-32
    std::vector<uint8_t>& bytes = page.build.bytes;
    uint32_t table = page_word(bytes, 12);
    uint32_t entry = table + uint32_t(budget_entry_bytes) * uint32_t(budget_reads_band);
    set_page_word(bytes, entry, page_word(bytes, entry) + 1);
    uint32_t table_bytes = uint32_t(budget_entry_bytes) * uint32_t(bands);
    set_page_word(bytes, table + table_bytes, crc32(&bytes[table], table_bytes));
    out.corruption = "band " + std::to_string(budget_reads_band) +
                     " budget entry reads raised by one (table CRC-32 updated)";
}

// Seven placements of three objects at positions drawn from the seed, at least one
// continuing into band 1, one starting in it and one starting in band 2. Band 1's
// budget entry then gives one placement more or one fewer than cross the band.
void make_budget_places(Builder& builder, Case& out, const Spec& spec, bool more)
{
    int lines = round_up_lines(spec.lines);
    if (lines != 3 * band_lines)
        throw std::invalid_argument("budget_places needs a page of three bands");
    const int widths[] = {512, 96, 1024};
    const int heights[] = {12, 5, 20};
    std::vector<uint16_t> objects;
    for (int i = 0; i < 3; i++)
        objects.push_back(builder.add_object(
            make_raster(widths[i], heights[i], Content::structured, spec.seed * 4 + uint64_t(i))));

    // draw until the bands hold the placements the difference needs
    Random random(spec.seed * 131 + 7);
    std::vector<Placement> placements;
    std::vector<int> kinds;
    for (int attempt = 0;; attempt++) {
        if (attempt == 10000)
            throw std::logic_error("budget_places: no placement set found");
        placements.clear();
        kinds.clear();
        int continuing = 0, starting = 0, later = 0;
        for (int i = 0; i < 7; i++) {
            int kind = random.uniform(0, 2);
            int x = random.uniform(0, page_width - widths[kind]);
            int y = random.uniform(0, lines - heights[kind]);
            placements.push_back(placement(objects[kind], x, y, MergeMode::knockout, 0xF, uint16_t(i)));
            kinds.push_back(kind);
            int first = y / band_lines, last = (y + heights[kind] - 1) / band_lines;
            continuing += first < budget_places_band && last >= budget_places_band;
            starting += first == budget_places_band;
            later += first > budget_places_band;
        }
        if (continuing && starting && later)
            break;
    }
    CasePage& page = builder.add_page(lines, placements,
                                      std::string("band 1 budget entry one placement ") + (more ? "over" : "under") +
                                          " its count");
    require_within_budgets(page);

    // the records the walker reads in the band: those the entry says start there
    uint32_t continuing = 0, starting = 0;
    int last_starting = -1;
    for (size_t index = 0; index < page.build.list_to_input.size(); index++) {
        const Placement& p = placements[size_t(page.build.list_to_input[index])];
        int kind = kinds[size_t(page.build.list_to_input[index])];
        int first = p.y / band_lines, last = (p.y + heights[kind] - 1) / band_lines;
        continuing += first < budget_places_band && last >= budget_places_band;
        if (first == budget_places_band) {
            starting++;
            last_starting = page.build.list_to_input[index];
        }
    }
    out.counted_band = budget_places_band;
    if (more) {
        // The walker reads one record more, which starts in band 2, so the difference is
        // found before the band is fetched and the count holds the walker's reads alone
        uint32_t records = (starting + 1) * placement_record_bytes;
        out.counted = BandFigures{};
        out.counted.reads = read_bursts(budget_entry_bytes) + read_bursts(records);
        out.counted.bytes = budget_entry_bytes + records;
        out.counted.placements = continuing + starting + 1;
    } else {
        // The walker leaves out the band's last starting record, and the band is fetched
        // without it before the counts are compared
        std::vector<Placement> fewer;
        for (size_t i = 0; i < placements.size(); i++)
            if (int(i) != last_starting)
                fewer.push_back(placements[i]);
        out.counted = builder.try_page(page.build.header.page_number, lines, fewer).figures[budget_places_band];
    }

    // move word 3 of the band's entry by one placement and rewrite the table's CRC-32
    std::vector<uint8_t>& bytes = page.build.bytes;
    int bands = lines / band_lines;
    uint32_t table = page_word(bytes, 12);
    uint32_t entry = table + uint32_t(budget_entry_bytes) * uint32_t(budget_places_band) + 12;
    set_page_word(bytes, entry, more ? page_word(bytes, entry) + 1 : page_word(bytes, entry) - 1);
    uint32_t table_bytes = uint32_t(budget_entry_bytes) * uint32_t(bands);
    set_page_word(bytes, table + table_bytes, crc32(&bytes[table], table_bytes));
    out.corruption = "band " + std::to_string(budget_places_band) + " budget entry placements " +
                     (more ? "raised" : "lowered") + " by one (table CRC-32 updated)";
}

// Group table of the masked spot cases. A placement enables one color, and each group
// it may name clears the other three: group 1 holds every color, group 2 every color
// but 3 and group 3 every color but 0.
const GroupTable masked_spot_groups = {0, 0xF, 0x7, 0xE};

// Turn every placement of the page into a spot placement and rebuild the page
void make_masked_spot_page(Builder& builder, Case& out, const Spec& spec, const std::string& note,
                           const std::function<uint16_t(const Placement&)>& paint_order)
{
    CasePage& page = out.pages.back();
    Random random(spec.seed * 977 + 13);
    for (Placement& p : page.placements) {
        int color = random.uniform(0, 3);
        std::vector<uint8_t> groups;
        for (uint8_t group = 1; group <= knockout_groups; group++)
            if (clear_colors(MergeMode::knockout, group, uint8_t(1 << color), masked_spot_groups) ==
                uint8_t(0xF & ~(1 << color)))
                groups.push_back(group);
        p.mode = MergeMode::knockout;
        p.color_enables = uint8_t(1 << color);
        p.group = groups[random.uniform(0, int(groups.size()) - 1)];
        p.paint_order = paint_order(p);
    }
    page.build = builder.try_page(page.build.header.page_number, page.build.header.bands * band_lines, page.placements,
                                  masked_spot_groups);
    page.note = note;
    require_within_budgets(page);
}

// The masked256 page with every placement a spot placement
void make_spot_masked256(Builder& builder, Case& out, const Spec& spec)
{
    make_masked256(builder, spec);
    make_masked_spot_page(builder, out, spec, "four layers of masked 256-pixel spot objects",
                          [](const Placement& p) { return p.paint_order; });
}

// The masked256_worst page with every placement a spot placement, the ending row
// painted before the starting one
void make_spot_masked256_worst(Builder& builder, Case& out, const Spec& spec)
{
    make_masked256_worst(builder, spec);
    make_masked_spot_page(builder, out, spec, "masked256 worst band of spot objects, the ending row painted first",
                          [](const Placement& p) { return uint16_t(p.paint_order + (p.y ? 4 : 0)); });
}

// Ellipse mask of a 256-pixel object whose every line has one set span of 16 to 240
// pixels between clear ends, so that each mask line is three runs in 8 bytes
MaskRaster spanned_ellipse(int height, Random& random)
{
    MaskRaster mask(256, height, 0);
    int radius_x = random.uniform(64, 120), radius_y = random.uniform(height / 4 + 1, height / 2 + 1);
    for (int line = 0; line < height; line++) {
        double dy = (line - height / 2) / double(radius_y);
        int half = int(radius_x * std::sqrt(std::max(0.0, 1.0 - dy * dy)));
        half = std::clamp(half, 8, 120);
        for (int x = 128 - half; x < 128 + half; x++)
            mask.set(x, line, true);
    }
    return mask;
}

// Finish figure of the masked design case's worst band at exactly 4:1, from the
// placement sizes alone: 128 placements of the ending row feed lanes 0 to 3 and are
// fetched first, then the 128 that start in the band feed lanes 4 to 7. Each has a
// 104-byte tile-row header, a 60-byte mask chunk (four lines of three runs) and four
// 64-byte line blocks, and costs 200 lane cycles a line as a spot placement.
uint32_t quarter_worst_band_finish()
{
    const uint32_t header_bytes = 8 * 12 + 8;
    const uint32_t mask_line_bytes = 8;
    const uint32_t chunk_bytes = 24 + 4 * mask_line_bytes + 4;
    const uint32_t block_bytes = colors * quarter_code_bytes;
    const uint32_t cost = placement_line_cost(256, 0x1, int(mask_line_bytes), 0xE) + (3 * quarter_code_bytes + 3) / 4;
    std::vector<FinishPlacement> placements;
    for (int index = 0; index < 256; index++) {
        FinishPlacement placement;
        placement.mask_bytes = chunk_bytes;
        placement.rows.push_back({header_bytes, {}});
        for (int line = 0; line < 4; line++) {
            int lane = index < 128 ? line : 4 + line;
            placement.rows.back().lines.push_back({lane, block_bytes});
            placement.words[lane] = segment_descriptor_words + mask_line_bytes / 4 + block_bytes / 4;
            placement.cost[lane] = cost;
        }
        placements.push_back(placement);
    }
    return finish_cycles(128, placements);
}

// The masked spot design case with objects at exactly 4:1: rows of four masked layers
// of 12-line objects one above the other, so that every third band holds the last four
// lines of one row and the first four of the next, the ending row first in paint order
void make_spot_masked256_4to1(Builder& builder, Case& out, const Spec& spec)
{
    int lines = round_up_lines(spec.lines);
    const int row_height = 12;
    if (lines < 2 * row_height)
        throw std::invalid_argument("spot_masked256_4to1 needs at least 24 lines");
    Random random(spec.seed);

    // Build the objects, and shorter ones for a last row cut by the page end
    std::vector<uint16_t> objects, tails;
    for (int i = 0; i < 16; i++)
        objects.push_back(builder.add_object(make_raster(256, row_height, Content::quarter, spec.seed * 32 + i)));
    if (lines % row_height)
        for (int i = 0; i < 4; i++)
            tails.push_back(builder.add_object(
                make_raster(256, lines % row_height, Content::quarter, spec.seed * 32 + 16 + i)));

    // Place four layers a row, painted row by row
    std::vector<Placement> placements;
    for (int y = 0; y < lines; y += row_height) {
        int height = std::min(row_height, lines - y);
        for (int layer = 0; layer < 4; layer++)
            for (int column = 0; column < page_width / 256; column++) {
                uint16_t object = height == row_height ? objects[random.uniform(0, 15)] : tails[random.uniform(0, 3)];
                Placement p = placement(object, column * 256, y, MergeMode::knockout, 0xF,
                                        uint16_t(4 * (y / row_height) + layer));
                p.mask = spanned_ellipse(height, random);
                placements.push_back(p);
            }
    }
    builder.add_page(lines, placements, "");
    make_masked_spot_page(builder, out, spec, "masked 256-pixel spot objects at 4:1, rows ending mid-band",
                          [](const Placement& p) { return p.paint_order; });

    // Check every band that holds two rows against the figure from the sizes alone
    const CasePage& page = out.pages.back();
    const uint32_t design = quarter_worst_band_finish();
    int checked = 0;
    for (size_t band = 1; band < page.build.figures.size(); band += 3) {
        if (page.build.figures[band].placements != 256)
            continue;
        if (page.build.figures[band].finish != design)
            throw std::logic_error("spot_masked256_4to1 band " + std::to_string(band) + ": finish figure " +
                                   std::to_string(page.build.figures[band].finish) + ", the design band gives " +
                                   std::to_string(design));
        checked++;
    }
    if (!checked)
        throw std::logic_error("spot_masked256_4to1 has no band that holds two rows");
}

void make_spot(Builder& builder, Case& out, const Spec& spec)
{
    const std::string& kind = spec.kind;
    if (kind == "spot_dense")
        make_spot_dense(builder, spec);
    else if (kind == "spot_edges")
        make_spot_edges(builder, spec);
    else if (kind == "spot_masked256")
        make_spot_masked256(builder, out, spec);
    else if (kind == "spot_masked256_worst")
        make_spot_masked256_worst(builder, out, spec);
    else if (kind == "spot_masked256_4to1")
        make_spot_masked256_4to1(builder, out, spec);
    else if (kind == "spot_short")
        make_spot_short(builder, spec);
    else if (kind == "spot_mixed")
        make_spot_mixed(builder, spec);
    else if (kind == "spot_last")
        make_spot_last(builder, spec);
    else if (kind == "spot_bank_reuse")
        make_spot_bank_reuse(builder, spec);
    else if (kind == "spot_corrupt")
        make_spot_corrupt(builder, out, spec);
    else if (kind.rfind("spot_refuse_", 0) == 0)
        make_spot_refuse(builder, out, spec, kind.substr(12));
    else
        throw std::invalid_argument("unknown case kind " + kind);
}

}  // namespace

std::string last_band_problem(const PageResult& result)
{
    const int first_line = last_band_band * band_lines;
    if (result.admission != Admission::admitted)
        return "page not admitted";
    if (!result.spoiled || result.spoil_line != first_line || result.cause != SpoilCause::corrupt)
        return "expected a corrupt spoil from line " + std::to_string(first_line);
    if (result.reports.size() != size_t(band_lines))
        return std::to_string(result.reports.size()) + " corrupt reports, expected one a lane";
    unsigned sources = 0;
    for (const CorruptReport& report : result.reports) {
        if (report.code != CorruptCode::crc || report.band != last_band_band || report.color != last_band_color ||
            report.column != last_band_column || report.tile_row != 0 ||
            report.source != (first_line + report.line) % band_lines)
            return "corrupt report of line " + std::to_string(report.line) + " differs from the planted fault";
        sources |= 1u << report.source;
    }
    if (sources != 0xFFu)
        return "corrupt reports do not name every lane";
    return "";
}

std::string refuse_order_problem(const CasePage& page, const PageResult& result)
{
    switch (result.page_number) {
    case 1:
        if (result.admission != Admission::over_budget || result.refusal != RefusalReason::placements ||
            result.budget.band != 1 || result.refused_record != -1)
            return "expected a refusal for the placement budget of band 1, ahead of the record fault";
        return "";
    case 2:
        if (result.admission != Admission::bad_page || result.refusal != RefusalReason::record_crc ||
            result.refused_record != refuse_order_crc_record)
            return "expected a record CRC refusal naming record " + std::to_string(refuse_order_crc_record);
        return "";
    default:
        if (result.admission != Admission::admitted || result.spoiled)
            return "page not printed clean (" + page.note + ")";
        return "";
    }
}

std::string budget_reads_problem(const PageResult& result)
{
    const int first_line = budget_reads_band * band_lines;
    if (result.admission != Admission::admitted)
        return "page not admitted";
    if (!result.spoiled || result.spoil_line != first_line || result.cause != SpoilCause::budget_difference ||
        result.budget_difference_band != budget_reads_band)
        return "expected a budget difference spoil from line " + std::to_string(first_line);
    if (result.measured.size() <= size_t(budget_reads_band))
        return "band " + std::to_string(budget_reads_band) + " not counted";
    BandFigures claimed = result.measured[budget_reads_band];
    claimed.reads++;
    if (!(claimed == result.budgeted[budget_reads_band]))
        return "band " + std::to_string(budget_reads_band) + " differs from its entry in more than one read";
    return "";
}

std::string budget_places_problem(const Case& test, const PageResult& result)
{
    const int first_line = budget_places_band * band_lines;
    if (result.admission != Admission::admitted)
        return "page not admitted";
    if (!result.spoiled || result.spoil_line != first_line || result.cause != SpoilCause::budget_difference ||
        result.budget_difference_band != budget_places_band)
        return "expected a budget difference spoil from line " + std::to_string(first_line);
    if (result.measured.size() <= size_t(budget_places_band))
        return "band " + std::to_string(budget_places_band) + " not counted";
    BandFigures claimed = result.measured[budget_places_band];
    bool more = test.spec.kind == "budget_places_more";
    claimed.placements = more ? claimed.placements + 1 : claimed.placements - 1;
    if (!(claimed == result.budgeted[budget_places_band]))
        return "band " + std::to_string(budget_places_band) + " differs from its entry in more than one placement";
    if (test.counted_band != budget_places_band)
        return "no figures counted up to the difference";
    return "";
}

std::vector<std::string> kinds()
{
    return {"dense", "mask_edges", "paint_order", "masked256", "corrupt_1", "corrupt_1_value", "corrupt_2",
            "corrupt_3", "corrupt_4", "corrupt_5", "corrupt_5_end", "corrupt_6", "corrupt_7", "corrupt_7_count",
            "corrupt_7_length", "corrupt_7_segment", "corrupt_8", "corrupt_8_crc", "corrupt_8_bits", "corrupt_8_count",
            "budget_limit", "budget_over", "short", "random", "late_band", "starved_lane", "masked256_worst",
            "back_to_back", "budget_all", "last_band", "finish_limit", "empty_blocks", "spot_dense", "spot_edges",
            "spot_short", "spot_mixed", "spot_last", "spot_bank_reuse", "spot_corrupt", "spot_masked256",
            "spot_masked256_worst", "spot_masked256_4to1", "spot_refuse_overprint", "spot_refuse_zero_group",
            "spot_refuse_word6", "refuse_order", "lost_array", "budget_reads",
            "mask_band_ahead", "segment_band_1", "budget_places_more", "budget_places_fewer"};
}

int default_lines(const std::string& kind)
{
    if (kind == "spot_dense")
        return 8192;
    if (kind == "spot_edges")
        return 1024;
    if (kind == "spot_masked256")
        return 2048;
    if (kind == "spot_masked256_worst")
        return 16;
    if (kind == "spot_masked256_4to1")
        return 2048;
    if (kind == "spot_corrupt")
        return 64;
    if (kind == "spot_bank_reuse" || kind == "spot_mixed" || kind.rfind("spot_refuse_", 0) == 0)
        return 16;
    if (kind == "dense" || kind == "paint_order")
        return 8192;
    if (kind == "masked256")
        return 2048;
    if (kind == "mask_edges" || kind == "random")
        return 1024;
    if (kind.rfind("corrupt_", 0) == 0)
        return 64;
    if (kind == "short" || kind == "masked256_worst")
        return 16;
    if (kind == "back_to_back")
        return 17;
    if (kind == "budget_all")
        return 8;
    if (kind == "last_band")
        return last_band_lines;
    if (kind == "finish_limit" || kind == "empty_blocks" || kind == "refuse_order")
        return 16;
    if (kind == "lost_array")
        return band_lines;
    return 24;
}

Case make_case(const Spec& spec_in)
{
    Case out;
    out.spec = spec_in;
    if (out.spec.lines <= 0)
        out.spec.lines = default_lines(out.spec.kind);
    const Spec& spec = out.spec;
    Builder builder(out);

    const std::string& kind = spec.kind;
    if (kind == "dense")
        make_dense(builder, spec);
    else if (kind == "mask_edges")
        make_mask_edges(builder, spec);
    else if (kind == "paint_order")
        make_paint_order(builder, spec);
    else if (kind == "masked256")
        make_masked256(builder, spec);
    else if (kind.rfind("corrupt_", 0) == 0)
        make_corrupt(builder, out, spec, kind.substr(8));
    else if (kind == "budget_limit")
        make_budget(builder, spec, false);
    else if (kind == "budget_over")
        make_budget(builder, spec, true);
    else if (kind == "short")
        make_short(builder, spec);
    else if (kind == "random")
        make_random(builder, spec);
    else if (kind == "late_band")
        make_late_band(builder, spec);
    else if (kind == "starved_lane")
        make_starved_lane(builder, spec);
    else if (kind == "masked256_worst")
        make_masked256_worst(builder, spec);
    else if (kind == "back_to_back")
        make_back_to_back(builder, spec);
    else if (kind == "budget_all")
        make_budget_all(builder, spec);
    else if (kind == "last_band")
        make_last_band(builder, out, spec);
    else if (kind == "finish_limit")
        make_finish_limit(builder, spec);
    else if (kind == "empty_blocks")
        make_empty_blocks(builder, spec);
    else if (kind.rfind("spot_", 0) == 0)
        make_spot(builder, out, spec);
    else if (kind == "refuse_order")
        make_refuse_order(builder, out, spec);
    else if (kind == "lost_array")
        make_lost_array(builder, spec);
    else if (kind == "budget_reads")
        make_budget_reads(builder, out, spec);
    else if (kind == "mask_band_ahead")
        make_mask_band_ahead(builder, out, spec);
    else if (kind == "budget_places_more" || kind == "budget_places_fewer")
        make_budget_places(builder, out, spec, kind == "budget_places_more");
    else if (kind == "segment_band_1")
        make_segment_band_1(builder, out, spec);
    else
        throw std::invalid_argument("unknown case kind " + kind);

    builder.place();
    return out;
}

}  // namespace casegen
