// Admission check order and refusal reasons
#include "check.h"
#include "reference.h"
#include "scene.h"

using ref::Bytes;
using scene::Scene;
using scene::Spot;

// Four placements of two objects in band 1 of a two-band page, list index = paint order
static void four_records(Scene& page)
{
    page.add_object(1, scene::flat_raster(16, 8, 1));
    page.add_object(2, scene::flat_raster(32, 8, 2));
    page.build(7, 16, {Spot{1, 0, 8, 0}, Spot{2, 64, 8, 1}, Spot{1, 128, 8, 2}, Spot{2, 256, 8, 3}});
}

static uint32_t record_address(const Scene& page, int index)
{
    return ref::word_at(page.page.bytes, 16) + 24u * static_cast<uint32_t>(index);
}

static uint32_t record_word(const Scene& page, int index, int word)
{
    return ref::word_at(page.page.bytes, record_address(page, index) + 4u * static_cast<uint32_t>(word));
}

// Change one word of a list entry, and its CRC-32 unless the fault is the CRC
static void set_record_word(Scene& page, int index, int word, uint32_t value, bool rewrite_crc = true)
{
    const uint32_t at = record_address(page, index);
    ref::set_word(page.page.bytes, at + 4u * static_cast<uint32_t>(word), value);
    if (rewrite_crc)
        ref::set_word(page.page.bytes, at + 20,
                      ref::crc32(Bytes(page.page.bytes.begin() + at, page.page.bytes.begin() + at + 20)));
    page.ram.write(page.page_address, page.page.bytes);
}

static void set_header_word(Scene& page, int word, uint32_t value)
{
    ref::set_word(page.page.bytes, 4u * static_cast<uint32_t>(word), value);
    ref::set_word(page.page.bytes, 28, ref::crc32(Bytes(page.page.bytes.begin(), page.page.bytes.begin() + 28)));
    page.ram.write(page.page_address, page.page.bytes);
}

static rme::PageResult admit(const Scene& page)
{
    return rme::admit_page(page.ram, page.directory, page.page_address);
}

static void expect_refusal(const rme::PageResult& result, rme::Admission admission, rme::RefusalReason reason,
                           uint32_t argument, const char* file, int line)
{
    std::printf("    admission %d, reason %d, argument %u (%s)\n", static_cast<int>(result.admission),
                static_cast<int>(result.refusal), result.refusal_argument(), result.admission_detail.c_str());
    if (result.admission != admission)
        check::fail(file, line, "admission " + std::to_string(static_cast<int>(result.admission)) + ", expected " +
                                    std::to_string(static_cast<int>(admission)));
    if (result.refusal != reason)
        check::fail(file, line, "refusal reason " + std::to_string(static_cast<int>(result.refusal)) +
                                    ", expected " + std::to_string(static_cast<int>(reason)));
    if (result.refusal_argument() != argument)
        check::fail(file, line, "refusal argument " + std::to_string(result.refusal_argument()) + ", expected " +
                                    std::to_string(argument));
}

#define EXPECT_REFUSAL(result, admission, reason, argument) \
    expect_refusal(result, rme::Admission::admission, rme::RefusalReason::reason, argument, __FILE__, __LINE__)

TEST(clean_page_is_admitted)
{
    Scene page;
    four_records(page);
    rme::PageResult result = admit(page);
    CHECK(result.admission == rme::Admission::admitted);
    CHECK(result.refusal == rme::RefusalReason::none);
    CHECK_EQ(result.refusal_argument(), 0u);
}

// Each record check on list entry 2 names that entry
TEST(record_faults_name_their_record)
{
    struct Fault {
        const char* name;
        rme::RefusalReason reason;
        int word;
        uint32_t (*change)(uint32_t);
        bool rewrite_crc;
    };
    const Fault faults[] = {
        {"x changed, CRC kept", rme::RefusalReason::record_crc, 1, [](uint32_t w) { return w ^ 0x10u; }, false},
        {"word 0 bit 24", rme::RefusalReason::zero_bits, 0, [](uint32_t w) { return w | 1u << 24; }, true},
        {"x + W past 8,192", rme::RefusalReason::outside, 1,
         [](uint32_t w) { return (w & 0xFFFF0000u) | 8180u; }, true},
        {"mask bit without a mask", rme::RefusalReason::mask, 0, [](uint32_t w) { return w | 1u << 17; }, true},
        {"paint order below the entry before", rme::RefusalReason::order, 3,
         [](uint32_t w) { return w & 0xFFFF0000u; }, true},
    };
    for (const Fault& fault : faults) {
        std::printf("    %s\n", fault.name);
        Scene page;
        four_records(page);
        set_record_word(page, 2, fault.word, fault.change(record_word(page, 2, fault.word)), fault.rewrite_crc);
        expect_refusal(admit(page), rme::Admission::bad_page, fault.reason, 2, __FILE__, __LINE__);
    }
}

TEST(first_failing_record_is_named)
{
    Scene page;
    four_records(page);
    set_record_word(page, 3, 0, record_word(page, 3, 0) | 1u << 24);
    set_record_word(page, 1, 1, record_word(page, 1, 1) ^ 0x10u, false);
    EXPECT_REFUSAL(admit(page), bad_page, record_crc, 1);
}

// The first mask chunk must end inside the page, as the scheduler checks it
TEST(mask_chunk_past_the_page_end)
{
    for (int past = 0; past < 2; past++) {
        Scene page;
        page.add_object(1, scene::flat_raster(16, 8, 1));
        Spot masked{1, 0, 8, 0};
        masked.mask = std::vector<std::vector<uint8_t>>(8, std::vector<uint8_t>(16, 1));
        page.build(3, 16, {Spot{1, 32, 8, 0}, masked});
        const uint32_t offset = record_word(page, 1, 4);
        const uint32_t length = ref::word_at(page.page.bytes, 20);
        REQUIRE(offset != 0);
        const uint32_t words = (length - offset) / 4 + static_cast<uint32_t>(past);
        set_record_word(page, 1, 3, (record_word(page, 1, 3) & 0xFFFFu) | words << 16);
        rme::PageResult result = admit(page);
        if (past)
            EXPECT_REFUSAL(result, bad_page, mask, 1);
        else
            CHECK(result.admission == rme::Admission::admitted);
    }
}

// The specification checks the budgets before the records
TEST(budgets_before_records)
{
    const struct {
        uint32_t figures[4];
        rme::RefusalReason reason;
    } bands[] = {
        {{10, 4000, 48001, 4}, rme::RefusalReason::lane_cycles},
        {{10, 4000, 100, 257}, rme::RefusalReason::placements},
        {{1281, 4000, 100, 4}, rme::RefusalReason::bursts},
        {{10, 131073, 100, 4}, rme::RefusalReason::bytes},
        {{1000, 124712, 100, 4}, rme::RefusalReason::clocks},
        {{10, 4000, 100, 4 | 54001u << 16}, rme::RefusalReason::finish},
    };
    for (const auto& band : bands) {
        Scene page;
        four_records(page);
        set_record_word(page, 0, 0, record_word(page, 0, 0) | 1u << 24);
        EXPECT_REFUSAL(admit(page), bad_page, zero_bits, 0);
        page.set_budget_entry(1, band.figures);
        expect_refusal(admit(page), rme::Admission::over_budget, band.reason, 1, __FILE__, __LINE__);
    }
}

TEST(table_crc_before_budgets_and_records)
{
    Scene page;
    four_records(page);
    const uint32_t over[4] = {10, 4000, 100, 257};
    page.set_budget_entry(1, over);
    set_record_word(page, 2, 1, record_word(page, 2, 1) ^ 0x10u, false);
    const uint32_t table = ref::word_at(page.page.bytes, 12);
    ref::set_word(page.page.bytes, table + 32, ref::word_at(page.page.bytes, table + 32) ^ 1u);
    page.ram.write(page.page_address, page.page.bytes);
    EXPECT_REFUSAL(admit(page), bad_page, table_crc, 0);
}

TEST(header_before_everything)
{
    Scene page;
    four_records(page);
    const uint32_t over[4] = {10, 4000, 100, 257};
    page.set_budget_entry(1, over);
    set_record_word(page, 2, 1, record_word(page, 2, 1) ^ 0x10u, false);
    set_header_word(page, 6, 1);
    EXPECT_REFUSAL(admit(page), bad_page, page_header, 0);
}

// Offsets and length as the scheduler checks them (reason 1)
TEST(header_offsets_inside_the_page)
{
    for (int variant = 0; variant < 6; variant++) {
        Scene page;
        four_records(page);
        const uint32_t table = ref::word_at(page.page.bytes, 12);
        const uint32_t list = ref::word_at(page.page.bytes, 16);
        const uint32_t length = ref::word_at(page.page.bytes, 20);
        switch (variant) {
        case 0: set_header_word(page, 3, table + 2); break;
        case 1: set_header_word(page, 4, 28); break;
        case 2: set_header_word(page, 3, length - 2 * 16); break;
        case 3: set_header_word(page, 4, length - 4 * 24 + 4); break;
        case 4: set_header_word(page, 5, list + 4 * 24 - 4); break;
        default: set_header_word(page, 5, rme::hyperram_bytes - page.page_address + 4); break;
        }
        EXPECT_REFUSAL(admit(page), bad_page, page_header, 0);
    }
}

TEST(pin_limit_names_its_record)
{
    Scene page;
    four_records(page);
    page.directory[2].pins = 8191;
    EXPECT_REFUSAL(admit(page), bad_page, pin_limit, 1);
    page.directory[2].pins = 8190;
    EXPECT_REFUSAL(admit(page), bad_page, pin_limit, 3);
    page.directory[2].pins = 8189;
    CHECK(admit(page).admission == rme::Admission::admitted);
}

CHECK_MAIN()
