// Page builder and budget figures
#include "rme/page.h"

#include <algorithm>
#include <numeric>
#include <stdexcept>

#include "bytes.h"
#include "rme/crc.h"

namespace rme {

bool BandFigures::operator==(const BandFigures& other) const
{
    return reads == other.reads && bytes == other.bytes && lane_cycles == other.lane_cycles &&
           placements == other.placements;
}

uint32_t group_table_word(const GroupTable& groups)
{
    uint32_t word = 0;
    for (int group = 1; group <= knockout_groups; group++)
        word |= uint32_t(groups[group] & 0xF) << (4 * group);
    return word;
}

GroupTable group_table_of_word(uint32_t word6)
{
    GroupTable groups{};
    for (int group = 1; group <= knockout_groups; group++)
        groups[group] = uint8_t((word6 >> (4 * group)) & 0xF);
    return groups;
}

uint8_t clear_colors(MergeMode mode, uint8_t group, uint8_t color_enables, const GroupTable& groups)
{
    if (mode != MergeMode::knockout || group == 0 || group > knockout_groups)
        return 0;
    return uint8_t(groups[group] & ~color_enables & 0xF);
}

uint32_t read_bursts(uint32_t bytes) { return (bytes + burst_bytes_max - 1) / burst_bytes_max; }

uint32_t read_clocks(uint32_t bytes) { return clocks_per_burst_doubled * read_bursts(bytes) + bytes / 2; }

uint32_t finish_cycles(uint32_t starting, const std::vector<FinishPlacement>& placements,
                       FinishInterference interference)
{
    // times in HyperRAM clocks, two to a core cycle
    const uint64_t turnaround = 2 * uint64_t(finish_turnaround_cycles);
    uint64_t continuing = placements.size() - std::min<uint64_t>(starting, placements.size());
    const bool every_gap = interference.gaps == FinishGaps::every_gap;
    const uint64_t delay = interference.gaps == FinishGaps::none ? 0 : interference.delay_clocks;
    auto exposed = [&](bool gap) { return gap ? delay : 0; };

    // walker: budget entry, then the records of the placements that start here
    // The phase tracking's holds are counted ahead of it.
    uint64_t device = interference.tracking_clocks + exposed(true) + read_clocks(budget_entry_bytes) + turnaround;
    if (starting)
        device += std::max<uint64_t>(exposed(every_gap) + read_clocks(starting * placement_record_bytes),
                                     2 * uint64_t(finish_record_cycles) * starting);
    device += 2 * uint64_t(finish_entry_cycles) * continuing + turnaround;

    std::array<uint64_t, band_lines> lane_done{};
    std::array<std::vector<std::pair<uint64_t, uint32_t>>, band_lines> held;
    bool first = true;
    for (const FinishPlacement& placement : placements) {
        // wait until every lane fed has room for its whole segment
        uint64_t room = 0;
        for (int lane = 0; lane < band_lines; lane++) {
            if (!placement.words[lane])
                continue;
            uint32_t total = placement.words[lane];
            const auto& segments = held[lane];
            for (size_t index = segments.size(); index-- > 0;) {
                total += segments[index].second;
                if (total > lane_buffer_words) {
                    room = std::max(room, segments[index].first);
                    break;
                }
            }
        }
        bool waited = room && room + turnaround > device;
        uint64_t time = std::max(device, room ? room + turnaround : 0) + 2 * uint64_t(finish_setup_cycles);

        // the walker's merge ahead of the first placement is a long quiet spell too
        time += exposed(every_gap || waited || first);
        first = false;

        // tile-row headers, each waited for, then the mask chunk, then the line blocks
        for (size_t row = 0; row < placement.rows.size(); row++) {
            if (row)
                time += exposed(every_gap);
            time += read_clocks(placement.rows[row].header_bytes) + turnaround;
        }
        time += exposed(every_gap);
        if (placement.mask_bytes)
            time += read_clocks(placement.mask_bytes);
        std::array<uint64_t, band_lines> arrival{};
        for (const FinishRow& row : placement.rows) {
            uint32_t total = 0;
            for (const auto& line : row.lines)
                total += line.second;
            uint32_t offset = 0;
            for (const auto& [lane, bytes] : row.lines) {
                offset += bytes;
                uint32_t bursts = read_bursts(offset);
                uint32_t delivered = std::min(bursts * burst_bytes_max, total);
                arrival[lane] = std::max(arrival[lane], time + clocks_per_burst_doubled * bursts + delivered / 2);
            }
            time += read_clocks(total);
        }
        device = time;

        // a lane finishes no earlier than its last word arrives
        for (int lane = 0; lane < band_lines; lane++) {
            if (!placement.words[lane])
                continue;
            lane_done[lane] = std::max(lane_done[lane], arrival[lane]) + 2 * uint64_t(placement.cost[lane]);
            held[lane].push_back({lane_done[lane], placement.words[lane]});
        }
    }

    uint64_t last = device;
    for (uint64_t done : lane_done)
        last = std::max(last, done);
    uint64_t cycles = (last + 1) / 2 + finish_band_end_cycles;
    return uint32_t(std::min<uint64_t>(cycles, UINT32_MAX));
}

const char* budget_name(Budget budget)
{
    switch (budget) {
    case Budget::none: return "none";
    case Budget::lane_cycles: return "lane_cycles";
    case Budget::placements: return "placements";
    case Budget::bursts: return "bursts";
    case Budget::bytes: return "bytes";
    case Budget::clocks: return "clocks";
    case Budget::finish: return "finish";
    }
    return "unknown";
}

Budget check_band_budget(const BandFigures& figures)
{
    if (figures.lane_cycles > budget_lane_cycles)
        return Budget::lane_cycles;
    if (figures.placements > budget_placements)
        return Budget::placements;
    if (figures.reads > budget_bursts)
        return Budget::bursts;
    if (figures.bytes > budget_bytes)
        return Budget::bytes;
    if (uint64_t(clocks_per_burst_doubled) * figures.reads + figures.bytes / 2 > budget_clocks)
        return Budget::clocks;
    if (figures.finish > budget_finish_cycles)
        return Budget::finish;
    return Budget::none;
}

BudgetCheck check_page_budget(const std::vector<BandFigures>& figures)
{
    BudgetCheck check;
    for (size_t band = 0; band < figures.size(); band++) {
        Budget budget = check_band_budget(figures[band]);
        if (budget != Budget::none) {
            check.budget = budget;
            check.band = int(band);
            return check;
        }
    }
    return check;
}

std::array<uint8_t, placement_record_bytes> PlacementRecord::encode() const
{
    std::array<uint8_t, placement_record_bytes> bytes{};
    uint32_t word0 = uint32_t(object & 0x7FF) | uint32_t(mode == MergeMode::overprint) << 16 |
                     uint32_t(mask_present) << 17 | uint32_t(color_enables & 0xF) << 18 | uint32_t(group & 3) << 22;
    store32(&bytes[0], word0);
    store32(&bytes[4], uint32_t(x & 0x1FFF) | uint32_t(y & 0xFFFF) << 16);
    store32(&bytes[8], uint32_t(width & 0x3FFF) | uint32_t(height & 0xFFFF) << 16);
    store32(&bytes[12], uint32_t(paint_order) | (mask_first_length / 4) << 16);
    store32(&bytes[16], mask_offset);
    store32(&bytes[20], crc32(bytes.data(), 20));
    return bytes;
}

PlacementRecord PlacementRecord::decode(const uint8_t* bytes)
{
    PlacementRecord record;
    uint32_t word0 = load32(bytes);
    uint32_t word1 = load32(bytes + 4);
    uint32_t word2 = load32(bytes + 8);
    uint32_t word3 = load32(bytes + 12);
    record.object = uint16_t(word0 & 0x7FF);
    record.mode = (word0 >> 16) & 1 ? MergeMode::overprint : MergeMode::knockout;
    record.mask_present = (word0 >> 17) & 1;
    record.color_enables = uint8_t((word0 >> 18) & 0xF);
    record.group = uint8_t((word0 >> 22) & 3);
    record.x = int(word1 & 0x1FFF);
    record.y = int(word1 >> 16);
    record.width = int(word2 & 0x3FFF);
    record.height = int(word2 >> 16);
    record.paint_order = uint16_t(word3);
    record.mask_first_length = (word3 >> 16) * 4;
    record.mask_offset = load32(bytes + 16);
    record.stored_crc = load32(bytes + 20);
    record.computed_crc = crc32(bytes, 20);
    record.reserved_bits_zero = (word0 & 0xFF00F800u) == 0 && (word1 & 0xE000u) == 0 &&
                                (word2 & 0xC000u) == 0;
    return record;
}

uint32_t PlacementRecord::lane_descriptor_word0(const GroupTable& groups) const
{
    return uint32_t(object & 0x7FF) | uint32_t(mode == MergeMode::overprint) << 16 | uint32_t(mask_present) << 17 |
           uint32_t(color_enables & 0xF) << 18 | uint32_t(clear_colors(groups)) << 22;
}

bool PageHeader::valid() const
{
    return magic == page_magic && stored_crc == computed_crc && reserved == 0 && bands >= 1 &&
           bands <= page_bands_max;
}

PageHeader PageHeader::decode(const uint8_t* bytes)
{
    PageHeader header;
    header.magic = load32(bytes);
    uint32_t word1 = load32(bytes + 4);
    uint32_t word2 = load32(bytes + 8);
    header.page_number = uint16_t(word1);
    header.bands = int(word1 >> 16);
    header.placements = int(word2 & 0xFFFF);
    header.budget_offset = load32(bytes + 12);
    header.list_offset = load32(bytes + 16);
    header.length = load32(bytes + 20);
    uint32_t word6 = load32(bytes + 24);
    header.reserved = (word2 >> 16) | (word6 & 0xFFFF000Fu);
    header.groups = group_table_of_word(word6);
    header.stored_crc = load32(bytes + 28);
    header.computed_crc = crc32(bytes, 28);
    return header;
}

uint32_t placement_line_cost(int width, uint8_t color_enables, int mask_bytes, uint8_t cleared)
{
    uint32_t cost = 16;
    if (mask_bytes >= 0)
        cost += uint32_t(mask_line_cycles(mask_bytes / 2, width));
    for (int color = 0; color < colors; color++) {
        if (!(((color_enables | cleared) >> color) & 1))
            continue;
        for (int column = 0; column < tile_columns(width); column++)
            cost += uint32_t(tile_line_cycles(tile_column_width(width, column)));
    }
    return cost;
}

uint32_t disabled_color_cycles(const LineBlockBytes& blocks, uint8_t color_enables)
{
    uint32_t bytes = 0;
    for (int color = 0; color < colors; color++)
        if (!((color_enables >> color) & 1))
            bytes += blocks[color];
    return (bytes + 3) / 4;
}

std::vector<BandFigures> compute_band_figures(int bands, const std::vector<PlacementRecord>& records,
                                              const std::map<uint16_t, ObjectLayout>& objects,
                                              const std::vector<std::optional<EncodedMask>>& masks,
                                              const GroupTable& groups)
{
    std::vector<BandFigures> figures(bands);
    std::vector<std::array<uint32_t, band_lines>> lanes(bands);
    for (auto& lane : lanes)
        lane.fill(0);

    auto add_read = [](BandFigures& band, uint32_t bytes) {
        band.reads += read_bursts(bytes);
        band.bytes += bytes;
    };

    // each band's placements in fetch order for the finish figure
    struct Fetched {
        uint16_t paint_order;
        FinishPlacement placement;
    };
    std::vector<std::vector<Fetched>> fetched(bands);

    // budget entry and record reads of the walker
    std::vector<uint32_t> starting(bands, 0);
    for (const PlacementRecord& record : records)
        if (record.first_band() < bands)
            starting[record.first_band()]++;
    for (int band = 0; band < bands; band++) {
        add_read(figures[band], budget_entry_bytes);
        if (starting[band])
            add_read(figures[band], starting[band] * placement_record_bytes);
    }

    // fetcher reads and lane cost of each placement
    for (size_t index = 0; index < records.size(); index++) {
        const PlacementRecord& record = records[index];
        auto found = objects.find(record.object);
        if (found == objects.end())
            throw std::invalid_argument("placement of an unknown object");
        const ObjectLayout& layout = found->second;
        const EncodedMask* mask = index < masks.size() && masks[index] ? &*masks[index] : nullptr;

        for (int band = record.first_band(); band <= record.last_band() && band < bands; band++) {
            BandFigures& figure = figures[band];
            figure.placements++;
            const MaskChunkLayout* chunk = nullptr;
            fetched[band].push_back({record.paint_order, {}});
            FinishPlacement& item = fetched[band].back().placement;
            if (mask) {
                chunk = &mask->chunks[band - record.first_band()];
                add_read(figure, chunk->length);
                item.mask_bytes = chunk->length;
            }

            int top = std::max(band * band_lines, record.y) - record.y;
            int bottom = std::min((band + 1) * band_lines, record.y + record.height) - record.y;
            for (int row = top / tile_height; row <= (bottom - 1) / tile_height; row++) {
                const TileRowLayout& tile_row = layout.rows.at(row);
                add_read(figure, tile_row.header_bytes());
                item.rows.push_back({tile_row.header_bytes(), {}});
                uint32_t blocks = 0;
                for (int line = std::max(top, row * tile_height); line < std::min(bottom, (row + 1) * tile_height);
                     line++) {
                    const LineBlockBytes& line_blocks = tile_row.blocks[line - row * tile_height];
                    blocks += line_block_bytes(line_blocks);
                    uint32_t mask_bytes = chunk ? chunk->line_bytes[line - chunk->first_line] : 0;
                    if (segment_descriptor_words + mask_bytes / 4 + line_block_bytes(line_blocks) / 4 >
                        segment_words_max)
                        throw std::invalid_argument("a lane segment is longer than 1,018 words");
                    int lane = (record.y + line) % band_lines;
                    uint32_t disabled = disabled_color_cycles(line_blocks, record.color_enables);
                    lanes[band][lane] += disabled;
                    item.rows.back().lines.push_back({lane, line_block_bytes(line_blocks)});
                    item.words[lane] = segment_descriptor_words + mask_bytes / 4 + line_block_bytes(line_blocks) / 4;
                    item.cost[lane] += disabled;
                }
                add_read(figure, blocks);
            }

            for (int line = top; line < bottom; line++) {
                int mask_bytes = chunk ? chunk->line_bytes[line - chunk->first_line] : -1;
                uint32_t cost = placement_line_cost(record.width, record.color_enables, mask_bytes,
                                                    record.clear_colors(groups));
                lanes[band][(record.y + line) % band_lines] += cost;
                item.cost[(record.y + line) % band_lines] += cost;
            }
        }
    }

    for (int band = 0; band < bands; band++) {
        figures[band].lane_cycles = *std::max_element(lanes[band].begin(), lanes[band].end());

        // the walker merges by paint order, keeping list order on ties
        std::stable_sort(fetched[band].begin(), fetched[band].end(),
                         [](const Fetched& a, const Fetched& b) { return a.paint_order < b.paint_order; });
        std::vector<FinishPlacement> order;
        for (const Fetched& entry : fetched[band])
            order.push_back(entry.placement);
        figures[band].finish = std::min(finish_cycles(starting[band], order), finish_field_max);
    }
    return figures;
}

PageBuild build_page(uint16_t page_number, int lines, const std::vector<Placement>& placements,
                     const std::map<uint16_t, ObjectLayout>& objects, const GroupTable& groups)
{
    if (lines < 1 || lines > page_bands_max * band_lines)
        throw std::invalid_argument("page must have 1 to 65528 lines");
    if (placements.size() > 0xFFFF)
        throw std::invalid_argument("more than 65535 placements");
    int bands = (lines + band_lines - 1) / band_lines;
    if (groups[0] != 0)
        throw std::invalid_argument("group table entry 0 must be zero");
    for (uint8_t entry : groups)
        if (entry > 0xF)
            throw std::invalid_argument("group table entry above 4 bits");

    // check every placement
    for (const Placement& placement : placements) {
        auto found = objects.find(placement.object);
        if (placement.object >= 2048 || found == objects.end())
            throw std::invalid_argument("placement of an unknown object");
        const ObjectLayout& layout = found->second;
        if (placement.x < 0 || placement.y < 0 || placement.x + layout.width > page_width ||
            placement.y + layout.height > bands * band_lines)
            throw std::invalid_argument("placement outside the page");
        if (placement.color_enables > 0xF)
            throw std::invalid_argument("color enables above 4 bits");
        if (placement.mask && (placement.mask->width != layout.width || placement.mask->height != layout.height))
            throw std::invalid_argument("mask size differs from the object");
        if (placement.group > knockout_groups)
            throw std::invalid_argument("group above 3");
        if (placement.group && placement.mode == MergeMode::overprint)
            throw std::invalid_argument("overprint placement with a group");
        if (placement.group && !groups[placement.group])
            throw std::invalid_argument("group with a zero table entry");
    }

    // sort by first band, then paint order, keeping input order on ties
    PageBuild build;
    build.list_to_input.resize(placements.size());
    std::iota(build.list_to_input.begin(), build.list_to_input.end(), 0);
    std::stable_sort(build.list_to_input.begin(), build.list_to_input.end(), [&](int a, int b) {
        int band_a = placements[a].y / band_lines;
        int band_b = placements[b].y / band_lines;
        if (band_a != band_b)
            return band_a < band_b;
        return placements[a].paint_order < placements[b].paint_order;
    });

    uint32_t budget_offset = page_header_bytes;
    uint32_t list_offset = budget_offset + budget_entry_bytes * bands + 4;
    uint32_t mask_offset = list_offset + placement_record_bytes * uint32_t(placements.size());

    // encode the masks and records
    std::vector<std::optional<EncodedMask>> masks;
    std::vector<uint8_t> mask_bytes;
    for (int input : build.list_to_input) {
        const Placement& placement = placements[input];
        const ObjectLayout& layout = objects.at(placement.object);
        PlacementRecord record;
        record.object = placement.object;
        record.mode = placement.mode;
        record.color_enables = placement.color_enables;
        record.x = placement.x;
        record.y = placement.y;
        record.width = layout.width;
        record.height = layout.height;
        record.paint_order = placement.paint_order;
        record.group = placement.group;
        if (placement.mask) {
            EncodedMask mask = build_mask(*placement.mask, placement.y);
            record.mask_present = true;
            record.mask_offset = mask_offset + uint32_t(mask_bytes.size());
            record.mask_first_length = mask.chunks.front().length;
            mask_bytes.insert(mask_bytes.end(), mask.bytes.begin(), mask.bytes.end());
            masks.push_back(std::move(mask));
        } else {
            masks.push_back(std::nullopt);
        }
        auto encoded = record.encode();
        record.stored_crc = record.computed_crc = load32(&encoded[20]);
        build.records.push_back(record);
    }

    build.figures = compute_band_figures(bands, build.records, objects, masks, groups);

    // assemble the page
    std::vector<uint8_t>& out = build.bytes;
    uint32_t length = mask_offset + uint32_t(mask_bytes.size());
    append32(out, page_magic);
    append32(out, uint32_t(page_number) | uint32_t(bands) << 16);
    append32(out, uint32_t(placements.size()));
    append32(out, budget_offset);
    append32(out, list_offset);
    append32(out, length);
    append32(out, group_table_word(groups));
    append32(out, crc32(out));

    for (const BandFigures& figure : build.figures) {
        append32(out, figure.reads);
        append32(out, figure.bytes);
        append32(out, figure.lane_cycles);
        append32(out, figure.placements | std::min(figure.finish, finish_field_max) << 16);
    }
    append32(out, crc32(out.data() + budget_offset, out.size() - budget_offset));

    for (const PlacementRecord& record : build.records) {
        auto encoded = record.encode();
        out.insert(out.end(), encoded.begin(), encoded.end());
    }
    out.insert(out.end(), mask_bytes.begin(), mask_bytes.end());
    build.header = PageHeader::decode(out.data());
    return build;
}

}  // namespace rme
