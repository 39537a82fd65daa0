// Page admission and rendering
#include "rme/render.h"

#include <algorithm>
#include <numeric>

#include "bytes.h"
#include "rme/crc.h"
#include "rme/mask.h"
#include "rme/object.h"

namespace rme {

namespace {

struct PageData {
    PageHeader header;
    std::vector<BandFigures> budgeted;
    std::vector<PlacementRecord> records;
};

RefusalReason budget_refusal(Budget budget)
{
    if (budget == Budget::finish)
        return RefusalReason::finish;
    return RefusalReason(uint8_t(RefusalReason::lane_cycles) + uint8_t(budget) - uint8_t(Budget::lane_cycles));
}

// Read and check the page in the order of the specification's admission: header,
// budget table CRC, every band's budgets, then each placement record
bool load_page(const HyperRam& ram, uint32_t page_address, PageData& page, PageResult& result)
{
    auto refuse = [&](const char* detail, RefusalReason reason, int record = -1) {
        result.admission = Admission::bad_page;
        result.admission_detail = detail;
        result.refusal = reason;
        result.refused_record = record;
        return false;
    };

    std::vector<uint8_t> header_bytes = ram.read(page_address, page_header_bytes);
    page.header = PageHeader::decode(header_bytes.data());
    result.page_number = page.header.page_number;
    result.bands = page.header.bands;
    if (!page.header.valid())
        return refuse("page header", RefusalReason::page_header);

    // Check the offsets as the scheduler does. The queued length (PAGE_BYTES) is not
    // known here, so a page longer than its queued length is left to the testbenches.
    const PageHeader& header = page.header;
    uint64_t table_end = uint64_t(header.budget_offset) + uint64_t(budget_entry_bytes) * header.bands + 4;
    uint64_t list_end = uint64_t(header.list_offset) + uint64_t(placement_record_bytes) * header.placements;
    if (header.budget_offset % 4 || header.list_offset % 4 || header.budget_offset < page_header_bytes ||
        header.list_offset < page_header_bytes || table_end > header.length || list_end > header.length ||
        uint64_t(page_address) + header.length > hyperram_bytes)
        return refuse("page header", RefusalReason::page_header);

    int bands = page.header.bands;
    std::vector<uint8_t> table = ram.read(page_address + page.header.budget_offset, size_t(16) * bands + 4);
    if (load32(&table[16 * bands]) != crc32(table.data(), size_t(16) * bands))
        return refuse("budget table CRC", RefusalReason::table_crc);
    for (int band = 0; band < bands; band++) {
        const uint8_t* entry = &table[16 * band];
        uint32_t word3 = load32(entry + 12);
        page.budgeted.push_back({load32(entry), load32(entry + 4), load32(entry + 8), word3 & 0xFFFF, word3 >> 16});
    }
    result.budgeted = page.budgeted;

    result.budget = check_page_budget(page.budgeted);
    if (result.budget.budget != Budget::none) {
        result.admission = Admission::over_budget;
        result.admission_detail = budget_name(result.budget.budget);
        result.refusal = budget_refusal(result.budget.budget);
        return false;
    }

    std::vector<uint8_t> list =
        ram.read(page_address + page.header.list_offset, size_t(placement_record_bytes) * page.header.placements);
    for (int index = 0; index < page.header.placements; index++) {
        PlacementRecord record = PlacementRecord::decode(&list[size_t(placement_record_bytes) * index]);
        if (record.stored_crc != record.computed_crc)
            return refuse("placement record CRC", RefusalReason::record_crc, index);
        if (!record.reserved_bits_zero || record.group_refused(page.header.groups))
            return refuse("placement record reserved bits", RefusalReason::zero_bits, index);
        if (record.width < 16 || record.width > object_width_max || record.width % 16 || record.height < 1 ||
            record.x + record.width > page_width || record.y + record.height > bands * band_lines)
            return refuse("placement outside the page", RefusalReason::outside, index);
        if (record.mask_present != (record.mask_offset != 0) || record.mask_offset % 4 ||
            record.mask_present != (record.mask_first_length != 0) ||
            uint64_t(record.mask_offset) + record.mask_first_length > page.header.length)
            return refuse("placement mask offset", RefusalReason::mask, index);
        if (!page.records.empty()) {
            const PlacementRecord& previous = page.records.back();
            if (record.first_band() < previous.first_band() ||
                (record.first_band() == previous.first_band() && record.paint_order < previous.paint_order))
                return refuse("placement list order", RefusalReason::order, index);
        }
        page.records.push_back(record);
    }
    return true;
}

// Walker state of one placement, kept from band to band
struct Cursor {
    uint32_t mask_address = 0;
    uint32_t mask_length = 0;
    int row = 0;
    uint32_t row_address = 0;
    uint32_t row_length = 0;
    bool row_known = false;
};

}  // namespace

PageResult admit_page(const HyperRam& ram, const Directory& directory, uint32_t page_address)
{
    PageResult result;
    PageData page;
    if (!load_page(ram, page_address, page, result))
        return result;

    // one pin per placement, so count them as admission would take them
    std::vector<uint32_t> pins(directory_entries, 0);
    for (size_t index = 0; index < page.records.size(); index++) {
        const PlacementRecord& record = page.records[index];
        const DirectoryEntry& entry = directory[record.object];
        if (entry.state != EntryState::resident) {
            result.admission = Admission::not_resident;
            result.admission_detail = "object " + std::to_string(record.object);
            return result;
        }
        if (entry.pins + pins[record.object] >= pin_count_max) {
            result.admission = Admission::bad_page;
            result.admission_detail = "pin limit of object " + std::to_string(record.object);
            result.refusal = RefusalReason::pin_limit;
            result.refused_record = int(index);
            return result;
        }
        pins[record.object]++;
    }
    return result;
}

bool pin_page(const HyperRam& ram, Directory& directory, uint32_t page_address)
{
    PageResult result = admit_page(ram, directory, page_address);
    if (result.admission != Admission::admitted)
        return false;
    PageData page;
    load_page(ram, page_address, page, result);
    for (const PlacementRecord& record : page.records)
        directory[record.object].pins++;
    return true;
}

void release_page(const HyperRam& ram, Directory& directory, uint32_t page_address)
{
    PageResult result;
    PageData page;
    if (!load_page(ram, page_address, page, result))
        return;
    for (const PlacementRecord& record : page.records)
        if (directory[record.object].pins)
            directory[record.object].pins--;
}

PageResult render_page(const HyperRam& ram, const Directory& directory, uint32_t page_address,
                       const RenderOptions& options, const LineCallback& on_line)
{
    PageResult result = admit_page(ram, directory, page_address);
    result.frame_count_left = options.frame_count_left;
    result.frame_count_right = options.frame_count_right;
    if (result.admission != Admission::admitted)
        return result;
    PageData page;
    load_page(ram, page_address, page, result);

    int bands = page.header.bands;
    int page_lines = bands * band_lines;
    const std::vector<PlacementRecord>& records = page.records;

    std::vector<Cursor> cursors(records.size());
    for (size_t index = 0; index < records.size(); index++) {
        cursors[index].mask_address = page_address + records[index].mask_offset;
        cursors[index].mask_length = records[index].mask_first_length;
        cursors[index].row_address = directory[records[index].object].base_address();
    }

    // paint order: paint order value, then list position
    std::vector<int> paint(records.size());
    std::iota(paint.begin(), paint.end(), 0);
    std::stable_sort(paint.begin(), paint.end(),
                     [&](int a, int b) { return records[a].paint_order < records[b].paint_order; });

    int spoil_line = options.inject_spoil_line >= 0 && options.inject_spoil_line < page_lines
                         ? options.inject_spoil_line
                         : -1;
    SpoilCause cause = spoil_line >= 0 ? SpoilCause::injected : SpoilCause::none;

    std::vector<uint32_t> starting(bands, 0);
    for (const PlacementRecord& record : records)
        starting[record.first_band()]++;

    std::array<BandLine, band_lines> band_store;
    for (int band = 0; band < bands; band++) {
        bool fetch = spoil_line < 0 || spoil_line > band * band_lines;
        for (BandLine& line : band_store)
            line = BandLine{};

        if (fetch) {
            BandFigures measured;
            std::array<uint32_t, band_lines> lane{};
            std::vector<CorruptReport> reports;
            auto add_read = [&](uint32_t bytes) {
                measured.reads += read_bursts(bytes);
                measured.bytes += bytes;
            };

            // walker reads
            add_read(budget_entry_bytes);
            if (starting[band])
                add_read(starting[band] * placement_record_bytes);
            std::vector<FinishPlacement> finish_order;

            for (int index : paint) {
                const PlacementRecord& record = records[index];
                if (band < record.first_band() || band > record.last_band())
                    continue;
                measured.placements++;
                Cursor& cursor = cursors[index];
                int top = std::max(band * band_lines, record.y) - record.y;
                int bottom = std::min((band + 1) * band_lines, record.y + record.height) - record.y;
                CorruptReport report;
                report.object = record.object;
                report.band = band;
                report.list_index = index;
                uint8_t cleared = record.clear_colors(page.header.groups);
                finish_order.emplace_back();
                FinishPlacement& item = finish_order.back();

                // read and expand the mask chunk
                MaskChunk chunk;
                if (record.mask_present) {
                    // the length comes from the record or the previous chunk
                    uint32_t length = cursor.mask_length;
                    add_read(length);
                    item.mask_bytes = length;
                    std::vector<uint8_t> bytes = ram.read(cursor.mask_address, length);
                    chunk = parse_mask_chunk(bytes.data(), bytes.size(), bottom - top, record.width);
                    if (chunk.code == CorruptCode::none && chunk.length != length) {
                        chunk.code = CorruptCode::mask;
                        chunk.fault = MaskFault::chunk_length;
                        chunk.fault_line = -1;
                    }
                    cursor.mask_address += length;
                    cursor.mask_length = chunk.next_length;
                    if (chunk.code != CorruptCode::none) {
                        int line = top + std::max(chunk.fault_line, 0);
                        report.code = CorruptCode::mask;
                        report.tile_row = line / tile_height;
                        report.line = line % tile_height;
                        report.source = (record.y + line) % band_lines;
                        reports.push_back(report);
                    }
                }

                // lane cost of each band line the placement covers
                for (int line = top; line < bottom; line++) {
                    int mask_bytes = -1;
                    if (record.mask_present)
                        mask_bytes = chunk.code == CorruptCode::none ? chunk.line_bytes[line - top] : 0;
                    uint32_t cost = placement_line_cost(record.width, record.color_enables, mask_bytes, cleared);
                    lane[(record.y + line) % band_lines] += cost;
                    item.cost[(record.y + line) % band_lines] += cost;
                }

                // tile rows the band's lines fall in
                for (int row = top / tile_height; row <= (bottom - 1) / tile_height; row++) {
                    if (row != cursor.row) {
                        if (!cursor.row_known)
                            break;
                        cursor.row_address += cursor.row_length;
                        cursor.row = row;
                        cursor.row_known = false;
                    }
                    int row_lines = tile_row_lines(record.height, row);
                    uint32_t header_size = 8u * row_lines + 8u;
                    add_read(header_size);
                    item.rows.push_back({header_size, {}});
                    std::vector<uint8_t> header_bytes = ram.read(cursor.row_address, header_size);
                    HeaderCheck check = parse_tile_row_header(header_bytes.data(), header_bytes.size(), row_lines);
                    int first = std::max(top, row * tile_height) - row * tile_height;
                    int last = std::min(bottom, (row + 1) * tile_height) - row * tile_height;
                    if (check.code != CorruptCode::none) {
                        report.code = CorruptCode::header;
                        report.tile_row = row;
                        report.line = first;
                        report.source = report_source_fetcher;
                        reports.push_back(report);
                        break;
                    }
                    cursor.row_length = check.header.row_bytes;
                    cursor.row_known = true;

                    // each lane's segment must fit its code buffer
                    bool segment_fault = false;
                    for (int line = first; line < last && !segment_fault; line++) {
                        int object_line = row * tile_height + line;
                        uint32_t mask_bytes = record.mask_present && chunk.code == CorruptCode::none
                                                  ? chunk.line_bytes[object_line - top]
                                                  : 0;
                        uint32_t words = segment_descriptor_words + mask_bytes / 4 +
                                         line_block_bytes(check.header.blocks[line]) / 4;
                        if (words > segment_words_max) {
                            report.code = CorruptCode::header;
                            report.tile_row = row;
                            report.line = line;
                            report.source = report_source_fetcher;
                            reports.push_back(report);
                            segment_fault = true;
                        }
                    }
                    if (segment_fault)
                        break;

                    // one contiguous read of the band's line blocks
                    uint32_t offset = header_size;
                    for (int line = 0; line < first; line++)
                        offset += line_block_bytes(check.header.blocks[line]);
                    uint32_t length = 0;
                    for (int line = first; line < last; line++) {
                        length += line_block_bytes(check.header.blocks[line]);
                        int lane_index = (record.y + row * tile_height + line) % band_lines;
                        uint32_t disabled = disabled_color_cycles(check.header.blocks[line], record.color_enables);
                        lane[lane_index] += disabled;
                        item.cost[lane_index] += disabled;
                        uint32_t mask_bytes = record.mask_present && chunk.code == CorruptCode::none
                                                  ? chunk.line_bytes[row * tile_height + line - top]
                                                  : 0;
                        item.rows.back().lines.push_back({lane_index, line_block_bytes(check.header.blocks[line])});
                        item.words[lane_index] = segment_descriptor_words + mask_bytes / 4 +
                                                 line_block_bytes(check.header.blocks[line]) / 4;
                    }
                    add_read(length);
                    std::vector<uint8_t> code = ram.read(cursor.row_address + offset, length);

                    // decode and merge each line, color by color
                    size_t block_start = 0;
                    for (int line = first; line < last; line++) {
                        const LineBlockBytes& blocks = check.header.blocks[line];
                        int object_line = row * tile_height + line;
                        int page_line = record.y + object_line;
                        BandLine& target = band_store[page_line % band_lines];
                        const std::vector<uint8_t>* mask_bits =
                            record.mask_present && chunk.code == CorruptCode::none
                                ? &chunk.line_bits[object_line - top]
                                : nullptr;
                        size_t color_start = block_start;
                        for (int color = 0; color < colors; color++) {
                            size_t color_bytes = blocks[color];
                            if ((record.color_enables >> color) & 1) {
                                ColorBlockResult decoded =
                                    decode_color_block(code.data() + color_start, color_bytes, record.width);
                                if (decoded.code != CorruptCode::none) {
                                    report.code = decoded.code;
                                    report.tile_row = row;
                                    report.line = line;
                                    report.color = color;
                                    report.column = decoded.column;
                                    report.source = page_line % band_lines;
                                    reports.push_back(report);
                                } else if (!record.mask_present || mask_bits) {
                                    for (int x = 0; x < record.width; x++) {
                                        if (mask_bits && !(*mask_bits)[x])
                                            continue;
                                        uint8_t level = decoded.pixels[x];
                                        int band_x = record.x + x;
                                        if (record.mode == MergeMode::overprint)
                                            level = std::max(level, target.level(color, band_x));
                                        target.set_level(color, band_x, level);
                                    }
                                }
                            } else if (((cleared >> color) & 1) && (!record.mask_present || mask_bits)) {
                                // knock out the cleared color to level 0 under the shape
                                for (int x = 0; x < record.width; x++)
                                    if (!mask_bits || (*mask_bits)[x])
                                        target.set_level(color, record.x + x, 0);
                            }
                            color_start += color_bytes;
                        }
                        block_start += line_block_bytes(blocks);
                    }
                }
            }

            measured.lane_cycles = *std::max_element(lane.begin(), lane.end());
            measured.finish = std::min(finish_cycles(starting[band], finish_order), finish_field_max);
            result.measured.push_back(measured);

            // spoil from the band's first line on a fault or a budget difference
            if (!reports.empty()) {
                if (result.reports.empty())
                    result.reports = reports;
                if (spoil_line < 0 || spoil_line > band * band_lines) {
                    spoil_line = band * band_lines;
                    cause = SpoilCause::corrupt;
                }
            } else if (measured != page.budgeted[band]) {
                if (spoil_line < 0 || spoil_line > band * band_lines) {
                    spoil_line = band * band_lines;
                    cause = SpoilCause::budget_difference;
                    result.budget_difference_band = band;
                }
            }
        }

        // send the band's lines
        for (int line = 0; line < band_lines; line++) {
            LineOutput output;
            output.line = band * band_lines + line;
            output.spoiled = spoil_line >= 0 && output.line >= spoil_line;
            if (!output.spoiled)
                output.merged = band_store[line];
            bool last = output.line == page_lines - 1;
            output.left = make_line_frame(Side::left, page.header.page_number, uint16_t(output.line), output.spoiled,
                                          last, result.frame_count_left++, output.merged);
            output.right = make_line_frame(Side::right, page.header.page_number, uint16_t(output.line),
                                           output.spoiled, last, result.frame_count_right++, output.merged);
            if (on_line)
                on_line(output);
        }
    }

    result.spoiled = spoil_line >= 0;
    result.spoil_line = spoil_line;
    result.cause = cause;
    return result;
}

PageResult render_page(const HyperRam& ram, const Directory& directory, uint32_t page_address,
                       const RenderOptions& options, std::vector<LineOutput>& lines)
{
    lines.clear();
    return render_page(ram, directory, page_address, options,
                       [&](const LineOutput& output) { lines.push_back(output); });
}

}  // namespace rme
