// Test case construction
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "rme.h"

namespace casegen {

struct Spec {
    std::string kind;
    uint64_t seed = 1;
    int lines = 0;  // page lines, 0 for the kind's full size
};

// Full page lines of a kind when the manifest gives none
int default_lines(const std::string& kind);
std::vector<std::string> kinds();

struct CaseObject {
    uint16_t number = 0;
    uint32_t base = 0;
    rme::EncodedObject encoded;
    rme::ObjectRaster raster;
};

struct CasePage {
    uint32_t address = 0;
    rme::PageBuild build;
    std::vector<rme::Placement> placements;  // as given to the page builder
    std::string note;
};

struct Case {
    Spec spec;
    std::vector<CaseObject> objects;
    std::vector<CasePage> pages;  // queue order
    std::string corruption;       // what was changed, empty for none

    // figures that the walker and fetcher count in the band whose entry differs, up to
    // the point where the difference is found, for the kinds that give them
    int counted_band = -1;
    rme::BandFigures counted;
};

// Build every object and page of a case, with any corruption applied to the bytes
Case make_case(const Spec& spec);

// The last_band case: page 1 has three bands, and the CRC-8 byte of the last tile line
// of every band 2 line (color 3, tile column 1 of one object) is flipped
constexpr int last_band_lines = 24;
constexpr int last_band_band = 2;
constexpr int last_band_color = 3;
constexpr int last_band_column = 1;

// What differs from the outcome the specification gives for page 1 of last_band,
// empty when it matches
std::string last_band_problem(const rme::PageResult& result);

// The refuse_order case: page 1 is over the placement budget in band 1 and has a
// record with a reserved bit, page 2 is within every budget with a record CRC fault
// and a later record with a reserved bit, and page 3 is clean
constexpr int refuse_order_crc_record = 40;
constexpr int refuse_order_later_record = 90;
constexpr int refuse_order_bits_record = 5;

// What differs from the outcome that the specification's check order gives a page of
// refuse_order, empty when it matches
std::string refuse_order_problem(const CasePage& page, const rme::PageResult& result);

// The budget_reads case: band 1's budget entry claims one read more than the walker
// and fetcher count, and bands follow it
constexpr int budget_reads_band = 1;

// What differs from the outcome that a budget difference in that band gives, empty
// when it matches
std::string budget_reads_problem(const rme::PageResult& result);

// The budget_places_more and budget_places_fewer cases: seven placements of three
// objects on three bands, some starting in band 2, and band 1's budget entry giving
// one placement more or one fewer than cross the band
constexpr int budget_places_band = 1;

// What differs from the outcome of a placement count difference in that band, empty
// when it matches
std::string budget_places_problem(const Case& test, const rme::PageResult& result);

}  // namespace casegen
