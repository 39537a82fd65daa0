// Page builder, budget figures and page parsing
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <optional>
#include <string>
#include <vector>

#include "rme/mask.h"
#include "rme/object.h"

namespace rme {

constexpr uint32_t page_magic = 0x52504147;
constexpr int page_width = 8192;
constexpr int page_bands_max = 8191;
constexpr int page_header_bytes = 32;
constexpr int budget_entry_bytes = 16;
constexpr int placement_record_bytes = 24;
constexpr uint32_t burst_bytes_max = 512;

// Per-band budgets
constexpr uint32_t budget_lane_cycles = 48000;
constexpr uint32_t budget_placements = 256;
constexpr uint32_t budget_bursts = 1280;

// A lane's segment of a placement: descriptor, mask line and line block, in words
constexpr uint32_t segment_descriptor_words = 5;
constexpr uint32_t segment_words_max = 1018;
constexpr uint32_t budget_bytes = 131072;
constexpr uint32_t budget_clocks = 81355;

// HyperRAM clocks of a read burst beyond its data, at the longest round trip R = 11.
// After the last data clock CS# stays low for the read end hold, ceil(R / 2) + 1
// clocks, then the 3-clock CS# high gap follows. Writes take no hold.
constexpr uint32_t read_round_trip_beats = 11;
constexpr uint32_t read_end_hold_clocks = (read_round_trip_beats + 1) / 2 + 1;
constexpr uint32_t clocks_per_burst_single = 9 + 4 + read_end_hold_clocks;
constexpr uint32_t clocks_per_burst_doubled = 15 + 4 + read_end_hold_clocks;  // the figure the budget uses

// Finish figure: limit, allowances and the lane code buffer it assumes
constexpr uint32_t budget_finish_cycles = 54000;
constexpr uint32_t finish_field_max = 0xFFFF;        // word 3 [31:16] saturates here
constexpr uint32_t finish_turnaround_cycles = 24;    // last word of a read to the next request on the device
constexpr uint32_t finish_setup_cycles = 8;          // planner set-up of each placement
constexpr uint32_t finish_record_cycles = 10;        // walker merge of a starting record
constexpr uint32_t finish_entry_cycles = 3;          // walker merge of a continuing entry
constexpr uint32_t finish_band_end_cycles = 64;      // last token to the band end
constexpr uint32_t lane_buffer_words = 1018;

enum class MergeMode : uint8_t { knockout = 0, overprint = 1 };

// Knockout group color sets of page header word 6: entry g (1 to 3) holds group g's
// colors (bit c for color c) and entry 0 stays zero. All zero on a release 1.1 page.
constexpr int knockout_groups = 3;
using GroupTable = std::array<uint8_t, knockout_groups + 1>;

// Word 6 of the page header from a table and back
uint32_t group_table_word(const GroupTable& groups);
GroupTable group_table_of_word(uint32_t word6);

// Colors a placement sets to level 0 under its shape: the colors of its group that it
// does not enable, for a knockout placement with a group, otherwise none
uint8_t clear_colors(MergeMode mode, uint8_t group, uint8_t color_enables, const GroupTable& groups);

struct Placement {
    uint16_t object = 0;
    int x = 0;
    int y = 0;
    MergeMode mode = MergeMode::knockout;
    uint8_t color_enables = 0xF;  // bit c for color c
    uint16_t paint_order = 0;
    std::optional<MaskRaster> mask;  // the placement's size (W x H) when present
    uint8_t group = 0;  // knockout group 1 to 3 of the page's table, 0 for none
};

// Placement record as stored (six words)
struct PlacementRecord {
    uint16_t object = 0;
    MergeMode mode = MergeMode::knockout;
    bool mask_present = false;
    uint8_t color_enables = 0;
    int x = 0;
    int y = 0;
    int width = 0;
    int height = 0;
    uint16_t paint_order = 0;
    uint32_t mask_offset = 0;  // from the page address, 0 without a mask
    uint32_t mask_first_length = 0;  // bytes of the first mask chunk (word 3 [31:16] in words)
    uint32_t stored_crc = 0;
    uint32_t computed_crc = 0;
    bool reserved_bits_zero = true;  // word 0 [15:11], [31:24] and the zero fields of words 1 and 2
    uint8_t group = 0;               // word 0 [23:22]

    // Word 0 of the lane descriptor: word 0 of the record with the clear set in [25:22]
    uint32_t lane_descriptor_word0(const GroupTable& groups) const;
    uint8_t clear_colors(const GroupTable& groups) const { return rme::clear_colors(mode, group, color_enables, groups); }
    // A group the record may not name: any group of an overprint placement, or one whose
    // table entry is zero. Refused as a record with non-zero zero bits.
    bool group_refused(const GroupTable& groups) const { return group && (mode == MergeMode::overprint || !groups[group]); }

    int first_band() const { return y / band_lines; }
    int last_band() const { return (y + height - 1) / band_lines; }
    std::array<uint8_t, placement_record_bytes> encode() const;  // CRC computed
    static PlacementRecord decode(const uint8_t* bytes);
};

// Budget figures of one band
struct BandFigures {
    uint32_t reads = 0;  // bursts
    uint32_t bytes = 0;
    uint32_t lane_cycles = 0;  // busiest lane
    uint32_t placements = 0;
    uint32_t finish = 0;  // finish figure in core cycles, saturated at 65,535

    uint32_t clocks(uint32_t per_burst = clocks_per_burst_doubled) const {
        return per_burst * reads + bytes / 2;
    }
    // The finish figure is left out: nothing recounts it while the band is fetched
    bool operator==(const BandFigures& other) const;
    bool operator!=(const BandFigures& other) const { return !(*this == other); }
};

// Bursts of one read of B bytes: ceil(B / 512)
uint32_t read_bursts(uint32_t bytes);

enum class Budget : uint8_t { none = 0, lane_cycles, placements, bursts, bytes, clocks, finish };
const char* budget_name(Budget budget);

// First budget a band exceeds, in the table order; none when every figure is within
Budget check_band_budget(const BandFigures& figures);

struct BudgetCheck {
    Budget budget = Budget::none;
    int band = -1;  // first failing band
};
BudgetCheck check_page_budget(const std::vector<BandFigures>& figures);

struct PageHeader {
    uint32_t magic = 0;
    uint16_t page_number = 0;
    int bands = 0;
    int placements = 0;
    uint32_t budget_offset = 0;
    uint32_t list_offset = 0;
    uint32_t length = 0;
    uint32_t reserved = 0;  // word 2 [31:16] and word 6 [3:0], [31:16]
    GroupTable groups{};    // word 6 [15:4]
    uint32_t stored_crc = 0;
    uint32_t computed_crc = 0;

    bool valid() const;  // magic, CRC, zero bits, band count in range
    static PageHeader decode(const uint8_t* bytes);  // 32 bytes
};

struct PageBuild {
    std::vector<uint8_t> bytes;  // page image from its address
    PageHeader header;
    std::vector<BandFigures> figures;       // one per band, as written
    std::vector<PlacementRecord> records;   // in list order
    std::vector<int> list_to_input;         // input index of each list entry
};

// Build a page of `lines` page lines (padded to whole bands) from placements in
// any order. objects gives the layout of every object placed, and groups the
// page's knockout groups (word 6). The list is sorted by first band and then paint
// order, stably. Throws std::invalid_argument on a placement outside the page, an
// unknown object, a mask of the wrong size, more than 65,535 placements, a table
// entry above 4 bits or in entry 0, or a group that admission refuses.
PageBuild build_page(uint16_t page_number, int lines, const std::vector<Placement>& placements,
                     const std::map<uint16_t, ObjectLayout>& objects, const GroupTable& groups = {});

// Budget figures of a page from its records, object layouts and masks. Used by
// build_page and by tests that change a layout.
std::vector<BandFigures> compute_band_figures(int bands, const std::vector<PlacementRecord>& records,
                                              const std::map<uint16_t, ObjectLayout>& objects,
                                              const std::vector<std::optional<EncodedMask>>& masks,
                                              const GroupTable& groups = {});

// What the finish figure needs of one placement in one band, in fetch order
struct FinishRow {
    uint32_t header_bytes = 0;
    std::vector<std::pair<int, uint32_t>> lines;  // lane and line block bytes, in read order
};

struct FinishPlacement {
    uint32_t mask_bytes = 0;  // the band's mask chunk, 0 without a mask
    std::vector<FinishRow> rows;
    std::array<uint32_t, band_lines> words{};  // segment words of each lane, 0 where not covered
    std::array<uint32_t, band_lines> cost{};   // lane cycles of each lane, disabled colors included
};

// Bursts of the other HyperRAM ports that a band's reads can wait behind. Under plain
// fixed priority one can slip into every gap of the fetcher's read stream (the band
// start, a turnaround after a header or the walker's entry, a placement's set-up and a
// wait for lane room). The arbiter admits them only while the band's own requesters
// are in a long wait, one burst at a time, so only the band start, the first placement
// and the waits for lane room are exposed. Each exposed read is delayed by up to
// `delay_clocks` HyperRAM clocks.
enum class FinishGaps : uint8_t { none = 0, every_gap, long_waits };

// One burst of another port: 128 words of write data through the arbiter, then a
// burst on the device at doubled latency, counted at the read's cost (26 + 256 clocks)
// so that it covers a read as well as a write
constexpr uint32_t finish_other_burst_clocks = 2 * 128 + clocks_per_burst_doubled + burst_bytes_max / 2;

// Holds of the HyperRAM controller's phase tracking in one band. A settling read of
// CR0 is 8 words at doubled latency (15 + 8 + 4 + 7 clocks) and may be followed by two tap
// moves of 8 clocks. A band can hold one slot hop (48 settling reads), one keep-alive
// (2 settling reads) and one tap move for every 4,096 clocks of the 108,474-clock band
// period, plus one at its start. All of them are counted at the band start.
constexpr uint32_t tracking_move_clocks = 8;
constexpr uint32_t tracking_settle_read_clocks = clocks_per_burst_doubled + 8 + 2 * tracking_move_clocks;
constexpr uint32_t tracking_hop_reads = 48;
constexpr uint32_t tracking_keepalive_reads = 2;
constexpr uint32_t tracking_move_spacing = 4096;
constexpr uint32_t tracking_band_clocks = 108474;
constexpr uint32_t finish_tracking_clocks =
    (tracking_hop_reads + tracking_keepalive_reads) * tracking_settle_read_clocks +
    ((tracking_band_clocks + tracking_move_spacing - 1) / tracking_move_spacing + 1) * tracking_move_clocks;

struct FinishInterference {
    FinishGaps gaps = FinishGaps::long_waits;
    uint32_t delay_clocks = finish_other_burst_clocks;
    uint32_t tracking_clocks = finish_tracking_clocks;
};

// Finish figure of a band with `starting` placements that start in it, the placements
// in fetch order. Core cycles, not saturated.
uint32_t finish_cycles(uint32_t starting, const std::vector<FinishPlacement>& placements,
                       FinishInterference interference = {});

// HyperRAM clocks of one read of B bytes at doubled latency: 26 a burst and one per 2 bytes
uint32_t read_clocks(uint32_t bytes);

// Lane cost of a placement on one of its lines: 16 + mask + sum over the enabled and
// cleared colors and tile columns of (tile width / 8 + 6). mask_bytes is the mask
// line's byte length, or a negative value without a mask.
uint32_t placement_line_cost(int width, uint8_t color_enables, int mask_bytes, uint8_t cleared = 0);

// Lane cycles to pass over the disabled colors' blocks of one line: ceil(bytes / 4).
// A cleared color is not enabled, so its block counts here as well.
uint32_t disabled_color_cycles(const LineBlockBytes& blocks, uint8_t color_enables);

}  // namespace rme
