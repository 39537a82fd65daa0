// Reference formats for the model tests
#pragma once

#include <algorithm>
#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace ref {

using Bytes = std::vector<uint8_t>;

// CRC-8, polynomial 0x07, init 0, no reflection, no final XOR
inline uint8_t crc8(const uint8_t* data, size_t size)
{
    uint8_t crc = 0;
    for (size_t i = 0; i < size; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 0x80) ? static_cast<uint8_t>((crc << 1) ^ 0x07) : static_cast<uint8_t>(crc << 1);
    }
    return crc;
}

inline uint8_t crc8(const Bytes& data) { return crc8(data.data(), data.size()); }

// CRC-32, IEEE 802.3, reflected, bit by bit
inline uint32_t crc32(const uint8_t* data, size_t size)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < size; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return ~crc;
}

inline uint32_t crc32(const Bytes& data) { return crc32(data.data(), data.size()); }

inline uint32_t crc32_words(const std::vector<uint32_t>& words)
{
    Bytes bytes;
    for (uint32_t word : words)
        for (int shift = 24; shift >= 0; shift -= 8)
            bytes.push_back(static_cast<uint8_t>(word >> shift));
    return crc32(bytes);
}

// Big-endian words in a byte stream
inline void append_word(Bytes& bytes, uint32_t word)
{
    for (int shift = 24; shift >= 0; shift -= 8)
        bytes.push_back(static_cast<uint8_t>(word >> shift));
}

inline void append_half(Bytes& bytes, uint16_t half)
{
    bytes.push_back(static_cast<uint8_t>(half >> 8));
    bytes.push_back(static_cast<uint8_t>(half));
}

inline uint32_t word_at(const Bytes& bytes, size_t offset)
{
    if (offset + 4 > bytes.size())
        return 0xDEADBEEFu;
    return (uint32_t(bytes[offset]) << 24) | (uint32_t(bytes[offset + 1]) << 16) |
           (uint32_t(bytes[offset + 2]) << 8) | uint32_t(bytes[offset + 3]);
}

inline void set_word(Bytes& bytes, size_t offset, uint32_t word)
{
    for (int i = 0; i < 4; i++)
        bytes[offset + i] = static_cast<uint8_t>(word >> (24 - 8 * i));
}

// Eight pixels into one group, pixel 0 in bits [1:0]
inline uint16_t group(int p0, int p1, int p2, int p3, int p4, int p5, int p6, int p7)
{
    const int pixels[8] = {p0, p1, p2, p3, p4, p5, p6, p7};
    uint16_t value = 0;
    for (int i = 0; i < 8; i++)
        value |= static_cast<uint16_t>((pixels[i] & 3) << (2 * i));
    return value;
}

inline std::vector<uint8_t> group_pixels(uint16_t value)
{
    std::vector<uint8_t> pixels;
    for (int i = 0; i < 8; i++)
        pixels.push_back((value >> (2 * i)) & 3);
    return pixels;
}

// Hand assembly of one tile line
struct TileLine {
    Bytes bytes;

    TileLine& run(int groups, int level)
    {
        bytes.push_back(static_cast<uint8_t>((groups - 1) & 0x3F));
        bytes.push_back(static_cast<uint8_t>(level));
        return *this;
    }

    TileLine& literal(const std::vector<uint16_t>& groups)
    {
        bytes.push_back(static_cast<uint8_t>(0x40 | ((groups.size() - 1) & 0x3F)));
        for (uint16_t value : groups) {
            bytes.push_back(static_cast<uint8_t>(value));
            bytes.push_back(static_cast<uint8_t>(value >> 8));
        }
        return *this;
    }

    TileLine& copy(int groups, int distance_groups)
    {
        bytes.push_back(static_cast<uint8_t>(0x80 | ((groups - 1) & 0x3F)));
        bytes.push_back(static_cast<uint8_t>(distance_groups - 1));
        return *this;
    }

    TileLine& raw(uint8_t value)
    {
        bytes.push_back(value);
        return *this;
    }

    TileLine& end()
    {
        bytes.push_back(0xC0);
        bytes.push_back(crc8(bytes));
        return *this;
    }
};

// Literal-only code of one tile line
inline Bytes literal_line(const std::vector<uint8_t>& pixels)
{
    std::vector<uint16_t> groups;
    for (size_t g = 0; g < pixels.size() / 8; g++) {
        uint16_t value = 0;
        for (int i = 0; i < 8; i++)
            value |= static_cast<uint16_t>((pixels[8 * g + i] & 3) << (2 * i));
        groups.push_back(value);
    }
    TileLine line;
    for (size_t start = 0; start < groups.size(); start += 64)
        line.literal(std::vector<uint16_t>(groups.begin() + start,
                                           groups.begin() + std::min(groups.size(), start + 64)));
    return line.end().bytes;
}

// Corrupt-tile codes of the specification
enum Code {
    code_none = 0,
    code_token = 1,
    code_overrun = 2,
    code_distance = 3,
    code_short = 4,
    code_length = 5,
    code_crc = 6,
    code_header = 7,
    code_mask = 8,
};

struct DecodedLine {
    int code = code_none;
    std::vector<uint8_t> pixels;
    size_t used = 0;
};

// Independent tile line decoder, checks in the specification's order
inline DecodedLine decode_tile_line(const uint8_t* data, size_t available, int width)
{
    DecodedLine result;
    const int groups = width / 8;
    std::vector<uint16_t> decoded;
    size_t position = 0;

    while (true) {
        if (position >= available) {
            result.code = code_length;
            return result;
        }
        const uint8_t token = data[position];
        const int kind = token >> 6;
        const int count = (token & 0x3F) + 1;

        if (token == 0xC0) {
            if (static_cast<int>(decoded.size()) < groups) {
                result.code = code_short;
                return result;
            }
            if (position + 1 >= available) {
                result.code = code_length;
                return result;
            }
            if (crc8(data, position + 1) != data[position + 1]) {
                result.code = code_crc;
                return result;
            }
            result.used = position + 2;
            break;
        }
        if (kind == 3) {
            result.code = code_token;
            return result;
        }
        if (static_cast<int>(decoded.size()) + count > groups) {
            result.code = code_overrun;
            return result;
        }
        const size_t operand_bytes = kind == 1 ? 2 * static_cast<size_t>(count) : 1;
        if (position + 1 + operand_bytes > available) {
            result.code = code_length;
            return result;
        }
        const uint8_t* operand = data + position + 1;

        if (kind == 1) {
            for (int g = 0; g < count; g++)
                decoded.push_back(static_cast<uint16_t>(operand[2 * g] | (operand[2 * g + 1] << 8)));
        } else if (kind == 0) {
            if (operand[0] & 0xFC) {
                result.code = code_token;
                return result;
            }
            uint16_t value = 0;
            for (int i = 0; i < 8; i++)
                value |= static_cast<uint16_t>(operand[0] << (2 * i));
            for (int g = 0; g < count; g++)
                decoded.push_back(value);
        } else {
            if (operand[0] & 0xE0) {
                result.code = code_token;
                return result;
            }
            const int distance = (operand[0] & 0x1F) + 1;
            if (static_cast<int>(decoded.size()) - distance < 0) {
                result.code = code_distance;
                return result;
            }
            for (int g = 0; g < count; g++)
                decoded.push_back(decoded[decoded.size() - distance]);
        }
        position += 1 + operand_bytes;
    }

    for (uint16_t value : decoded) {
        std::vector<uint8_t> pixels = group_pixels(value);
        result.pixels.insert(result.pixels.end(), pixels.begin(), pixels.end());
    }
    return result;
}

inline DecodedLine decode_tile_line(const Bytes& data, int width)
{
    return decode_tile_line(data.data(), data.size(), width);
}

// Tile column widths of an object
inline std::vector<int> column_widths(int width)
{
    std::vector<int> widths;
    for (int start = 0; start < width; start += 256)
        widths.push_back(std::min(256, width - start));
    return widths;
}

// Independent color block decoder: every column, then no bytes left
inline DecodedLine decode_color_block(const Bytes& block, int width)
{
    DecodedLine result;
    size_t position = 0;
    for (int column_width : column_widths(width)) {
        DecodedLine line = decode_tile_line(block.data() + position, block.size() - position, column_width);
        if (line.code != code_none) {
            result.code = line.code;
            return result;
        }
        result.pixels.insert(result.pixels.end(), line.pixels.begin(), line.pixels.end());
        position += line.used;
    }
    if (position != block.size())
        result.code = code_length;
    result.used = position;
    return result;
}

// Raster of four colors, plane[c][y * width + x]
struct Raster {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> plane[4];

    Raster() = default;
    Raster(int w, int h) : width(w), height(h)
    {
        for (auto& p : plane)
            p.assign(static_cast<size_t>(w) * h, 0);
    }
    uint8_t& at(int c, int x, int y) { return plane[c][static_cast<size_t>(y) * width + x]; }
    uint8_t at(int c, int x, int y) const { return plane[c][static_cast<size_t>(y) * width + x]; }
};

inline Bytes tile_row_header(const std::vector<std::array<Bytes, 4>>& lines, uint32_t row_length)
{
    std::vector<uint32_t> words;
    words.push_back((row_length & 0xFFFFFF) | (static_cast<uint32_t>(lines.size() - 1) << 24));
    for (const auto& line : lines) {
        words.push_back((static_cast<uint32_t>(line[0].size()) << 16) | static_cast<uint32_t>(line[1].size()));
        words.push_back((static_cast<uint32_t>(line[2].size()) << 16) | static_cast<uint32_t>(line[3].size()));
    }
    words.push_back(crc32_words(words));
    Bytes bytes;
    for (uint32_t word : words)
        append_word(bytes, word);
    return bytes;
}

inline size_t padded(size_t size) { return (size + 3) & ~size_t(3); }

inline Bytes line_block(const std::array<Bytes, 4>& colors)
{
    Bytes block;
    for (const Bytes& color : colors)
        block.insert(block.end(), color.begin(), color.end());
    while (block.size() % 4)
        block.push_back(0);
    return block;
}

inline Bytes tile_row(const std::vector<std::array<Bytes, 4>>& lines)
{
    size_t length = 8 * lines.size() + 8;
    for (const auto& line : lines)
        length += line_block(line).size();
    Bytes bytes = tile_row_header(lines, static_cast<uint32_t>(length));
    for (const auto& line : lines) {
        Bytes block = line_block(line);
        bytes.insert(bytes.end(), block.begin(), block.end());
    }
    return bytes;
}

// Literal-only object of a raster, laid out by hand
inline Bytes literal_object(const Raster& raster)
{
    Bytes object;
    for (int row_top = 0; row_top < raster.height; row_top += 16) {
        std::vector<std::array<Bytes, 4>> lines;
        for (int y = row_top; y < std::min(raster.height, row_top + 16); y++) {
            std::array<Bytes, 4> colors;
            for (int c = 0; c < 4; c++) {
                int column_start = 0;
                for (int column_width : column_widths(raster.width)) {
                    std::vector<uint8_t> pixels;
                    for (int x = column_start; x < column_start + column_width; x++)
                        pixels.push_back(raster.at(c, x, y));
                    Bytes code = literal_line(pixels);
                    colors[c].insert(colors[c].end(), code.begin(), code.end());
                    column_start += column_width;
                }
            }
            lines.push_back(colors);
        }
        Bytes row = tile_row(lines);
        object.insert(object.end(), row.begin(), row.end());
    }
    return object;
}

// Independent object parser, returns an empty string when the layout holds
inline std::string parse_object(const Bytes& object, int width, int height, Raster* raster = nullptr)
{
    if (raster)
        *raster = Raster(width, height);
    size_t row_start = 0;
    for (int row_top = 0; row_top < height; row_top += 16) {
        const int lines = std::min(16, height - row_top);
        const uint32_t word0 = word_at(object, row_start);
        const size_t header_bytes = 8 * lines + 8;
        if (row_start + header_bytes > object.size())
            return "tile row " + std::to_string(row_top / 16) + " header past the end";
        if ((word0 >> 28) != 0)
            return "tile row header word 0 bits [31:28] not zero";
        if (static_cast<int>((word0 >> 24) & 0xF) != lines - 1)
            return "tile row " + std::to_string(row_top / 16) + " line count field " +
                   std::to_string((word0 >> 24) & 0xF) + ", expected " + std::to_string(lines - 1);
        std::vector<uint32_t> header;
        for (int i = 0; i <= 2 * lines; i++)
            header.push_back(word_at(object, row_start + 4 * i));
        if (crc32_words(header) != word_at(object, row_start + 8 * lines + 4))
            return "tile row " + std::to_string(row_top / 16) + " header CRC-32 does not match";

        size_t position = row_start + header_bytes;
        for (int l = 0; l < lines; l++) {
            size_t sizes[4] = {header[1 + 2 * l] >> 16, header[1 + 2 * l] & 0xFFFF, header[2 + 2 * l] >> 16,
                               header[2 + 2 * l] & 0xFFFF};
            size_t block_start = position;
            for (int c = 0; c < 4; c++) {
                if (position + sizes[c] > object.size())
                    return "color block past the end of the object";
                Bytes block(object.begin() + position, object.begin() + position + sizes[c]);
                DecodedLine decoded = decode_color_block(block, width);
                if (decoded.code != code_none)
                    return "tile row " + std::to_string(row_top / 16) + " line " + std::to_string(l) +
                           " color " + std::to_string(c) + " decodes with code " + std::to_string(decoded.code);
                if (raster)
                    for (int x = 0; x < width; x++)
                        raster->at(c, x, row_top + l) = decoded.pixels[x];
                position += sizes[c];
            }
            const size_t unpadded = position - block_start;
            for (size_t i = unpadded; i < padded(unpadded); i++)
                if (block_start + i >= object.size() || object[block_start + i] != 0)
                    return "line block padding not zero";
            position = block_start + padded(unpadded);
        }
        if ((word0 & 0xFFFFFF) != position - row_start)
            return "tile row " + std::to_string(row_top / 16) + " length field " + std::to_string(word0 & 0xFFFFFF) +
                   ", blocks give " + std::to_string(position - row_start);
        row_start = position;
    }
    if (row_start != object.size())
        return "object has " + std::to_string(object.size() - row_start) + " bytes after its last tile row";
    return "";
}

// Mask line runs from a row of mask bits
inline std::vector<uint16_t> mask_runs(const std::vector<uint8_t>& bits)
{
    std::vector<uint16_t> runs;
    uint8_t current = 0;
    uint16_t length = 0;
    for (uint8_t bit : bits) {
        if ((bit != 0) != (current != 0)) {
            runs.push_back(length);
            current = !current;
            length = 0;
        }
        length++;
    }
    runs.push_back(length);
    if (runs.size() % 2)
        runs.push_back(0);
    return runs;
}

// Mask chunk of one band, lines given as runs (each already an even count)
inline Bytes mask_chunk(const std::vector<std::vector<uint16_t>>& lines, uint32_t next_words = 0)
{
    Bytes body;
    uint32_t lengths[8] = {};
    for (size_t l = 0; l < lines.size(); l++) {
        lengths[l] = static_cast<uint32_t>(2 * lines[l].size());
        for (uint16_t run : lines[l])
            append_half(body, run);
    }
    const uint32_t words = (4 + 4 + 16 + static_cast<uint32_t>(body.size()) + 4) / 4;
    Bytes chunk;
    append_word(chunk, words | (static_cast<uint32_t>(lines.size()) << 16));
    append_word(chunk, next_words);
    for (int i = 0; i < 4; i++)
        append_word(chunk, (lengths[2 * i] << 16) | lengths[2 * i + 1]);
    chunk.insert(chunk.end(), body.begin(), body.end());
    append_word(chunk, crc32(chunk));
    return chunk;
}

// Reference renderer of a page from placements
struct Placement {
    int object = 0;
    int x = 0;
    int y = 0;
    int order = 0;
    bool overprint = false;
    int enables = 0xF;
    int clear = 0;  // colors knocked out to level 0 under the shape
    const Raster* raster = nullptr;
    std::vector<std::vector<uint8_t>> mask;  // mask[line][pixel], empty without mask
};

struct PageImage {
    int lines = 0;
    std::vector<uint8_t> plane[4];  // plane[c][line * 8192 + pixel]

    explicit PageImage(int line_count) : lines(line_count)
    {
        for (auto& p : plane)
            p.assign(static_cast<size_t>(line_count) * 8192, 0);
    }
    uint8_t& at(int c, int x, int y) { return plane[c][static_cast<size_t>(y) * 8192 + x]; }
    uint8_t at(int c, int x, int y) const { return plane[c][static_cast<size_t>(y) * 8192 + x]; }
};

inline PageImage render(const std::vector<Placement>& placements, int bands)
{
    PageImage image(8 * bands);
    std::vector<size_t> order(placements.size());
    for (size_t i = 0; i < order.size(); i++)
        order[i] = i;
    std::stable_sort(order.begin(), order.end(),
                     [&](size_t a, size_t b) { return placements[a].order < placements[b].order; });
    for (size_t index : order) {
        const Placement& p = placements[index];
        for (int line = 0; line < p.raster->height; line++)
            for (int c = 0; c < 4; c++) {
                const bool clear = (p.clear & (1 << c)) && !(p.enables & (1 << c));
                if (!(p.enables & (1 << c)) && !clear)
                    continue;
                for (int x = 0; x < p.raster->width; x++) {
                    if (!p.mask.empty() && !p.mask[line][x])
                        continue;
                    uint8_t& band = image.at(c, p.x + x, p.y + line);
                    if (clear) {
                        band = 0;
                        continue;
                    }
                    const uint8_t value = p.raster->at(c, x, line);
                    band = p.overprint ? std::max(band, value) : value;
                }
            }
    }
    return image;
}

// Head link frame, lanes[lane][slot]
struct LinkFrame {
    std::vector<uint16_t> lanes[6];
};

// band_words[c][k]: 32-bit band word k of color c of the side
inline LinkFrame link_frame(uint16_t page, uint16_t line, uint16_t flags, uint16_t count,
                            const std::vector<uint32_t> band_words[4])
{
    LinkFrame frame;
    const bool abort = flags & 2;
    const int payload_slots = abort ? 0 : 342;
    const uint16_t header[6] = {page, line, flags, static_cast<uint16_t>(payload_slots), count, 0x0001};
    for (int lane = 0; lane < 6; lane++) {
        frame.lanes[lane].push_back(0x5AC3);
        frame.lanes[lane].push_back(header[lane]);
        frame.lanes[lane].resize(2 + payload_slots, 0);
    }
    if (!abort)
        for (int i = 0; i < 2048; i++) {
            const int k = i / 8;
            const int c = (i / 2) % 4;
            const int h = i % 2;
            const uint32_t word = band_words[c][k];
            frame.lanes[i % 6][2 + i / 6] = static_cast<uint16_t>(h ? word >> 16 : word & 0xFFFF);
        }
    for (int lane = 0; lane < 6; lane++) {
        Bytes bytes;
        for (size_t slot = 1; slot < frame.lanes[lane].size(); slot++)
            append_half(bytes, frame.lanes[lane][slot]);
        const uint32_t crc = crc32(bytes);
        frame.lanes[lane].push_back(static_cast<uint16_t>(crc >> 16));
        frame.lanes[lane].push_back(static_cast<uint16_t>(crc));
    }
    return frame;
}

// Side band words of one color line of a page image
inline std::vector<uint32_t> side_words(const PageImage& image, int color, int line, int side)
{
    std::vector<uint32_t> words(256, 0);
    for (int k = 0; k < 256; k++)
        for (int p = 0; p < 16; p++)
            words[k] |= static_cast<uint32_t>(image.at(color, 4096 * side + 16 * k + p, line)) << (2 * p);
    return words;
}

}  // namespace ref
