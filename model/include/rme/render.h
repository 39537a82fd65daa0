// Expected band lines and link frames of a page
#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "rme/directory.h"
#include "rme/link_frame.h"
#include "rme/memory.h"
#include "rme/page.h"
#include "rme/tile_code.h"

namespace rme {

// One corrupt tile line, tile-row header or mask chunk
struct CorruptReport {
    CorruptCode code = CorruptCode::none;
    uint16_t object = 0;
    int tile_row = 0;
    int line = 0;    // line in the tile row
    int color = 0;
    int column = 0;  // tile column
    int band = 0;    // page band in which the fetcher met it
    int list_index = 0;  // placement's position in the page's list
    int source = 0;  // reporting lane (page line modulo 8), or report_source_fetcher
};

// A tile-row header fault is found by the fetcher, a tile line or mask fault by its lane
constexpr int report_source_fetcher = 8;

enum class Admission : uint8_t {
    admitted = 0,
    bad_page,        // page header, budget table or a placement record fails its check, or a pin limit
    over_budget,     // a band exceeds a per-band budget
    not_resident,    // an object is not resident
};

// Reason of a refusal as status event 5 and the scheduler give it
enum class RefusalReason : uint8_t {
    none = 0,
    page_header = 1,
    table_crc = 2,
    lane_cycles = 3,
    placements = 4,
    bursts = 5,
    bytes = 6,
    clocks = 7,
    record_crc = 8,
    zero_bits = 9,
    outside = 10,
    mask = 11,
    order = 12,
    pin_limit = 13,
    finish = 14,
};

enum class SpoilCause : uint8_t { none = 0, corrupt, budget_difference, injected };

struct RenderOptions {
    // Spoil from this page line on (timing-dependent spoils), -1 for none
    int inject_spoil_line = -1;
    // Frame count of the first line frame of each side
    uint16_t frame_count_left = 0;
    uint16_t frame_count_right = 0;
};

struct LineOutput {
    int line = 0;
    bool spoiled = false;
    BandLine merged;  // the line as sent: blank when spoiled
    LinkFrame left;
    LinkFrame right;
};

struct PageResult {
    Admission admission = Admission::admitted;
    std::string admission_detail;
    BudgetCheck budget;  // failing budget when over_budget
    RefusalReason refusal = RefusalReason::none;
    int refused_record = -1;  // list index of the failing record, for reasons 8 to 13

    // Third argument of status event 5: the failing band or record, otherwise 0
    uint32_t refusal_argument() const
    {
        if (refused_record >= 0)
            return uint32_t(refused_record);
        return admission == Admission::over_budget ? uint32_t(budget.band) : 0;
    }
    uint16_t page_number = 0;
    int bands = 0;

    bool spoiled = false;
    int spoil_line = -1;
    SpoilCause cause = SpoilCause::none;
    int budget_difference_band = -1;

    // Every fault found in the band where the first was met, in fetch order
    // (placement paint order, band line, color, tile column). The first is the
    // one the fetcher meets first; the device may report any of them first.
    std::vector<CorruptReport> reports;

    std::vector<BandFigures> budgeted;  // from the budget table
    std::vector<BandFigures> measured;  // recounted from the bytes, up to the spoil
    uint16_t frame_count_left = 0;      // next frame count after the page
    uint16_t frame_count_right = 0;
};

using LineCallback = std::function<void(const LineOutput&)>;

// Admit and render the page at page_address from the bytes in ram. Everything is
// decoded from the image: the page header, budget table, records, masks, tile-row
// headers and tile codes. The callback gets every line in order (none when the page
// is not admitted). Directory pins are not changed.
PageResult render_page(const HyperRam& ram, const Directory& directory, uint32_t page_address,
                       const RenderOptions& options, const LineCallback& on_line);

// Same, keeping every line (for short pages)
PageResult render_page(const HyperRam& ram, const Directory& directory, uint32_t page_address,
                       const RenderOptions& options, std::vector<LineOutput>& lines);

// Admission only: header, table and record checks, budgets, residency and pins
PageResult admit_page(const HyperRam& ram, const Directory& directory, uint32_t page_address);

// Pin every placed object of an admitted page (one pin per placement), and release them
bool pin_page(const HyperRam& ram, Directory& directory, uint32_t page_address);
void release_page(const HyperRam& ram, Directory& directory, uint32_t page_address);

}  // namespace rme
