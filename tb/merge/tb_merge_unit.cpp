// Merge unit testbench
#include "Vtb_merge_harness.h"
#include "../coverage.h"
#include "rme.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <map>
#include <numeric>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

namespace {

const int LANES = 8;
const int WIDTH = 8192;
const int WORDS = 512;

struct Item {
    uint16_t pixels;
    uint8_t  mask;
    uint16_t x;
    bool     mode;
    bool     end;
    int      gap;
};

// Revisit and spot bands come after the randomly chosen ones, so RANDOM_KINDS excludes them
enum Kind { PLACEMENTS, RANDOM_GROUPS, HOT_WINDOW, EMPTY, DENSE, REVISIT, SPOT, KIND_COUNT };
const int RANDOM_KINDS = REVISIT;
const char *kind_name[KIND_COUNT] = {"placements", "random groups", "hot window", "empty", "dense", "revisit", "spot"};

struct Band {
    Kind kind;
    std::vector<Item> lane[LANES];
    int color = -1;  // spot bands: the color whose lines the model gives
    std::vector<std::array<uint32_t, WORDS>> model;  // spot bands: each line as the model merges it
};

std::mt19937 rng;

int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }

Item group(int x, bool mode, int gap) {
    Item item;
    item.pixels = uint16_t(uniform(0, 0xFFFF));
    int choice = uniform(0, 3);
    item.mask = choice == 0 ? 0xFF : choice == 1 ? 0x00 : uint8_t(uniform(0, 255));
    item.x = uint16_t(x);
    item.mode = mode;
    item.end = false;
    item.gap = gap;
    return item;
}

// Placements of width W (a multiple of 16) painted group by group in increasing x
void add_placements(std::vector<Item> &items, int count, int min_width, int max_width) {
    for (int p = 0; p < count; p++) {
        int width = 16 * uniform(min_width / 16, max_width / 16);
        int x = uniform(0, WIDTH - width);
        bool mode = uniform(0, 1);
        int mask_run = uniform(0, 3);
        for (int offset = 0; offset < width; offset += 8) {
            int gap = 0;
            if (offset == 0)
                gap = uniform(1, 6);
            else if (offset % 256 == 0 && uniform(0, 1))
                gap = uniform(1, 6);
            Item item = group(x + offset, mode, gap);
            if (mask_run == 0)
                item.mask = 0xFF;
            items.push_back(item);
        }
    }
}

Band make_band(Kind kind) {
    Band band;
    band.kind = kind;
    for (int l = 0; l < LANES; l++) {
        std::vector<Item> &items = band.lane[l];
        switch (kind) {
        case PLACEMENTS:
            add_placements(items, uniform(1, 12), 16, 1024);
            break;
        case RANDOM_GROUPS:
            for (int g = uniform(50, 600); g > 0; g--)
                items.push_back(group(uniform(0, WIDTH - 8), uniform(0, 1), uniform(0, 5) == 0 ? uniform(1, 3) : 0));
            break;
        case HOT_WINDOW: {
            int base = uniform(0, WIDTH - 64);
            for (int g = uniform(100, 800); g > 0; g--)
                items.push_back(group(base + uniform(0, 56), uniform(0, 1), uniform(0, 7) == 0 ? 1 : 0));
            break;
        }
        case EMPTY:
            break;
        // Complete a word with two groups, then paint into the same word at once
        case REVISIT:
            for (int run = uniform(20, 60); run > 0; run--) {
                int word = uniform(0, WORDS - 2);
                int offset = uniform(0, 1) ? 0 : uniform(1, 7);
                bool mode = uniform(0, 1);
                items.push_back(group(16 * word + offset, mode, uniform(1, 3)));
                items.push_back(group(16 * word + offset + 8, mode, 0));
                int again = uniform(0, 3) == 0 ? uniform(0, 8) : offset;
                items.push_back(group(16 * word + again, uniform(0, 3) == 0 ? !mode : mode, 0));
            }
            break;
        case DENSE:
            for (int layer = 0; layer < 4; layer++) {
                bool mode = layer != 0 && uniform(0, 1);
                int x0 = uniform(0, 15);
                for (int x = x0; x + 8 <= WIDTH; x += 8) {
                    Item item = group(x, mode, x == x0 ? uniform(1, 4) : 0);
                    items.push_back(item);
                }
            }
            break;
        default:
            break;
        }
        Item end = {};
        end.end = true;
        end.gap = uniform(0, 20);
        items.push_back(end);
    }
    return band;
}

// ---------------------------------------------------------------------------
// Spot bands: a page of knockout groups built and merged by the bit-exact model, and
// the groups that a lane sends for it, clears included, for one color a band

const rme::GroupTable spot_groups = {0, 0xF, 0x6, 0x9};

// Colors a placement sets to level 0: its group's colors that it does not enable,
// for a knockout placement with a group
uint8_t clear_set(const rme::PlacementRecord &record) {
    if (record.mode != rme::MergeMode::knockout || record.group == 0)
        return 0;
    return uint8_t(spot_groups[record.group] & ~record.color_enables & 0xF);
}

// Raster of runs of random levels, most of them not 0, so that a clear shows
rme::ObjectRaster spot_raster(int width, int height) {
    rme::ObjectRaster raster(width, height);
    for (int c = 0; c < 4; c++)
        for (int y = 0; y < height; y++)
            for (int x = 0; x < width;) {
                int length = uniform(4, 60);
                int level = uniform(0, 7) == 0 ? 0 : uniform(1, 3);
                bool noise = uniform(0, 9) == 0;
                for (int i = 0; i < length && x < width; i++, x++)
                    raster.set(c, x, y, uint8_t(noise ? uniform(0, 3) : level));
            }
    return raster;
}

// Mask whose edges fall on and next to the 32-bit word edges of the band line
rme::MaskRaster spot_mask(int width, int height, int x) {
    rme::MaskRaster mask(width, height, 0);
    for (int y = 0; y < height; y++) {
        bool set = uniform(0, 1);
        for (int i = 0; i < width; i++) {
            int pixel = x + i;
            int phase = pixel % 16;
            if ((phase == 0 || phase == 15 || phase == 1) && uniform(0, 2) == 0)
                set = !set;
            else if (uniform(0, 30) == 0)
                set = !set;
            mask.set(i, y, set);
        }
    }
    return mask;
}

// x that is not a multiple of 8 in most placements
int spot_x(int width) {
    int x = uniform(0, WIDTH - width);
    if (uniform(0, 4) != 0 && x % 8 == 0)
        x = std::min(x + uniform(1, 7), WIDTH - width);
    return x;
}

struct SpotObject {
    rme::ObjectRaster raster;
    rme::EncodedObject encoded;
};

// Build the page, let the model merge it, and add one band per page band
void add_spot_bands(std::vector<Band> &bands, int page_bands) {
    static const int widths[] = {16, 48, 240, 256, 272, 528, 1008};
    std::map<uint16_t, SpotObject> objects;
    std::map<uint16_t, rme::ObjectLayout> layouts;
    rme::HyperRam ram;
    rme::Directory directory;
    uint32_t base = 0x1000;
    for (uint16_t number = 0; number < 7; number++) {
        SpotObject &object = objects[number];
        object.raster = spot_raster(widths[number], 12);
        object.encoded = rme::build_object(object.raster);
        layouts[number] = object.encoded.layout;
        ram.write(base, object.encoded.bytes);
        directory[number].base_words = base / 4;
        directory[number].size_words = uint32_t((object.encoded.bytes.size() + 3) / 4);
        directory[number].state = rme::EntryState::resident;
        base = (base + uint32_t(object.encoded.bytes.size()) + 0xFFF) & ~0xFFFu;
    }

    // a process layer to clear, then spot, overprint and eraser placements over it
    int lines = page_bands * 8;
    std::vector<rme::Placement> placements;
    for (int band = 0; band < page_bands; band++) {
        for (int i = 0; i < 2; i++) {
            rme::Placement p;
            p.object = 6;
            p.x = spot_x(1008);
            p.y = std::min(std::max(0, band * 8 - uniform(0, 4)), lines - 12);
            p.paint_order = 0;
            placements.push_back(p);
        }
        for (int i = 0; i < 8; i++) {
            rme::Placement p;
            p.object = uint16_t(uniform(0, 6));
            int width = widths[p.object];
            p.x = spot_x(width);
            p.y = std::min(std::max(0, band * 8 + uniform(-6, 6)), lines - 12);
            p.paint_order = uint16_t(uniform(1, 6));
            int kind = uniform(0, 5);
            if (kind == 0) {
                p.mode = rme::MergeMode::overprint;
                p.color_enables = uint8_t(uniform(1, 15));
            } else {
                p.group = uint8_t(uniform(1, 3));
                p.color_enables = kind == 1 ? 0 : uint8_t(uniform(0, 15));
            }
            if (uniform(0, 3) != 0)
                p.mask = spot_mask(width, 12, p.x);
            placements.push_back(p);
        }
    }

    rme::PageBuild build = rme::build_page(1, lines, placements, layouts, spot_groups);
    const uint32_t address = 0x200000;
    ram.write(address, build.bytes);
    std::vector<rme::LineOutput> merged;
    rme::PageResult result = rme::render_page(ram, directory, address, rme::RenderOptions{}, merged);
    if (result.admission != rme::Admission::admitted || result.spoiled || int(merged.size()) != lines) {
        printf("FAIL tb_merge_unit: the spot page was not admitted or spoiled in the model (%s)\n",
               result.admission_detail.c_str());
        exit(1);
    }

    std::vector<int> paint(build.records.size());
    std::iota(paint.begin(), paint.end(), 0);
    std::stable_sort(paint.begin(), paint.end(), [&](int a, int b) {
        return build.records[a].paint_order < build.records[b].paint_order;
    });

    long clears = 0;
    for (int band_index = 0; band_index < page_bands; band_index++) {
        Band band;
        band.kind = SPOT;
        band.color = band_index % 4;
        int color = band.color;
        for (int l = 0; l < LANES; l++) {
            int y = band_index * 8 + l;
            band.model.push_back(merged[y].merged.words[color]);
            std::vector<Item> &items = band.lane[l];
            for (int index : paint) {
                const rme::PlacementRecord &record = build.records[index];
                if (y < record.y || y >= record.y + record.height)
                    continue;
                const rme::Placement &input = placements[build.list_to_input[index]];
                const rme::ObjectRaster &raster = objects[record.object].raster;
                bool decoded = (record.color_enables >> color) & 1;
                bool cleared = (clear_set(record) >> color) & 1;
                if (!decoded && !cleared)
                    continue;
                int line = y - record.y;
                for (int offset = 0; offset < record.width; offset += 8) {
                    Item item = {};
                    for (int i = 0; i < 8; i++) {
                        if (decoded)
                            item.pixels |= uint16_t(raster.at(color, offset + i, line) << (2 * i));
                        bool set = !input.mask || input.mask->at(offset + i, line);
                        item.mask |= uint8_t(set << i);
                    }
                    item.x = uint16_t(record.x + offset);
                    item.mode = decoded && record.mode == rme::MergeMode::overprint;
                    item.gap = offset % 256 == 0 ? uniform(1, 6) : 0;
                    items.push_back(item);
                    clears += cleared;
                }
            }
            Item end = {};
            end.end = true;
            end.gap = uniform(0, 20);
            items.push_back(end);
        }
        bands.push_back(band);
    }
    printf("  spot page: %zu placements, group table %x, %ld clear groups over %d bands\n", placements.size(),
           rme::group_table_word(spot_groups), clears, page_bands);
}

uint8_t reference[2][LANES][WIDTH];

void apply(uint8_t *line, const Item &item) {
    for (int p = 0; p < 8; p++) {
        if (!((item.mask >> p) & 1))
            continue;
        int x = item.x + p;
        uint8_t value = (item.pixels >> (2 * p)) & 3;
        if (item.mode)
            line[x] = value > line[x] ? value : line[x];
        else
            line[x] = value;
    }
}

uint32_t reference_word(int buffer, int lane, int word) {
    uint32_t value = 0;
    for (int p = 0; p < 16; p++)
        value |= uint32_t(reference[buffer][lane][16 * word + p]) << (2 * p);
    return value;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    int seed = 1;
    int bands_total = 60;
    int revisit_bands = 8;
    int spot_bands = 8;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+seed=", 6))
            seed = atoi(argv[i] + 6);
        if (!strncmp(argv[i], "+bands=", 7))
            bands_total = atoi(argv[i] + 7);
        if (!strncmp(argv[i], "+revisit_bands=", 15))
            revisit_bands = atoi(argv[i] + 15);
        if (!strncmp(argv[i], "+spot_bands=", 12))
            spot_bands = atoi(argv[i] + 12);
    }
    rng.seed(seed);
    printf("tb_merge_unit: seed %d, %d bands, %d revisit bands and %d spot bands\n", seed, bands_total,
           revisit_bands, spot_bands);

    std::vector<Band> bands;
    for (int b = 0; b < bands_total; b++)
        bands.push_back(make_band(b < RANDOM_KINDS ? Kind(b) : Kind(uniform(0, RANDOM_KINDS - 1))));

    // Draw the revisit bands from their own stream, so that the bands above and
    // the sequencer's delays are the same as without them
    std::mt19937 main_stream = rng;
    rng.seed(seed + 7919);
    for (int b = 0; b < revisit_bands; b++)
        bands.push_back(make_band(REVISIT));
    rng.seed(seed + 104729);
    if (spot_bands > 0)
        add_spot_bands(bands, spot_bands);
    rng = main_stream;
    bands_total += revisit_bands + spot_bands;

    Vtb_merge_harness *top = new Vtb_merge_harness;
    memset(reference, 0, sizeof reference);

    // Lane drivers
    int lane_band[LANES] = {};
    size_t lane_item[LANES] = {};
    int lane_gap[LANES] = {};
    int lane_drain[LANES] = {};
    for (int l = 0; l < LANES; l++)
        lane_gap[l] = bands[0].lane[l][0].gap;

    // Sequencer side of the band store
    enum { INIT, WAIT, DELAY, READ, CLEAR, CHECK_BLANK, RELEASE } seq_state = INIT;
    int seq_buffer = 0, seq_band = 0, seq_delay = 0, seq_index = 0;
    bool bulk_clear = false;
    int released = 0;
    struct Pending { bool valid; int line, addr; bool blank; } last_read = {};
    long release_cycle = 0;
    bool seen_low[2] = {false, false};

    long unexpected_stalls[KIND_COUNT] = {}, stalls[KIND_COUNT] = {}, groups_taken[KIND_COUNT] = {};
    int errors = 0;
    long cycle = 0;
    const long cycle_limit = 40000000;

    top->rst = 1;
    top->clk = 0;
    top->eval();
    for (int i = 0; i < 4; i++) {
        top->clk = 1; top->eval();
        top->clk = 0; top->eval();
    }
    top->rst = 0;

    while (released < bands_total && errors == 0 && cycle < cycle_limit) {
        cycle++;

        // Drive the lanes
        uint8_t valid = 0, mode = 0, end = 0;
        top->merge_pixels[0] = top->merge_pixels[1] = top->merge_pixels[2] = top->merge_pixels[3] = 0;
        uint64_t mask = 0;
        for (int w = 0; w < 4; w++) top->merge_x[w] = 0;
        for (int l = 0; l < LANES; l++) {
            if (lane_band[l] >= bands_total || lane_gap[l] > 0)
                continue;
            const Item &item = bands[lane_band[l]].lane[l][lane_item[l]];
            valid |= 1 << l;
            mode |= item.mode << l;
            end |= item.end << l;
            top->merge_pixels[l / 2] |= uint32_t(item.pixels) << (16 * (l % 2));
            mask |= uint64_t(item.mask) << (8 * l);
            int bit = 13 * l;
            for (int b = 0; b < 13; b++)
                if ((item.x >> b) & 1)
                    top->merge_x[(bit + b) / 32] |= 1u << ((bit + b) % 32);
        }
        top->merge_valid = valid;
        top->merge_mode = mode;
        top->merge_end = end;
        top->merge_mask = mask;

        // Drive the sequencer side
        top->seq_rd_en = 0;
        top->seq_wr_en = 0;
        top->seq_wr_all = 0;
        top->buffer_release = 0;
        Pending issue = {};
        switch (seq_state) {
        case INIT:
            // Clear what the RAMs held at power-up and release both buffers
            if (seq_index < 2 * WORDS) {
                top->seq_wr_en = 1;
                top->seq_wr_buffer = seq_index / WORDS;
                top->seq_wr_all = 1;
                top->seq_wr_addr = seq_index % WORDS;
            } else if (seq_index == 2 * WORDS + 2) {
                top->buffer_release = 3;
                release_cycle = cycle;
                seq_state = WAIT;
                printf("  both buffers cleared and released at cycle %ld\n", cycle);
            }
            seq_index++;
            break;
        case WAIT:
            break;
        case DELAY:
            if (--seq_delay <= 0) {
                seq_state = READ;
                seq_index = 0;
            }
            break;
        case READ:
            top->seq_rd_en = 1;
            top->seq_rd_buffer = seq_buffer;
            top->seq_rd_line = seq_index / WORDS;
            top->seq_rd_addr = seq_index % WORDS;
            issue = {true, seq_index / WORDS, seq_index % WORDS, false};
            if (++seq_index == LANES * WORDS) {
                seq_state = bulk_clear ? CLEAR : CHECK_BLANK;
                seq_index = 0;
            }
            break;
        case CLEAR:
            top->seq_wr_en = 1;
            top->seq_wr_buffer = seq_buffer;
            top->seq_wr_all = 1;
            top->seq_wr_addr = seq_index;
            if (++seq_index == WORDS) {
                seq_state = CHECK_BLANK;
                seq_index = 0;
            }
            break;
        case CHECK_BLANK:
            if (seq_index >= 2 && seq_index < 2 + 3 * LANES * 16) {
                int line = seq_index % LANES;
                int addr = (seq_index * 37 + seq_band * 11) % WORDS;
                top->seq_rd_en = 1;
                top->seq_rd_buffer = seq_buffer;
                top->seq_rd_line = line;
                top->seq_rd_addr = addr;
                issue = {true, line, addr, true};
            }
            if (++seq_index == 3 * LANES * 16 + 5)
                seq_state = RELEASE;
            break;
        case RELEASE:
            top->buffer_release = 1 << seq_buffer;
            seen_low[seq_buffer] = false;
            memset(reference[seq_buffer], 0, sizeof reference[seq_buffer]);
            released++;
            release_cycle = cycle;
            if (released % 5 == 0 || released == bands_total)
                printf("  band %d (%s) read back and released at cycle %ld\n",
                       seq_band, kind_name[bands[seq_band].kind], cycle);
            seq_buffer ^= 1;
            seq_band++;
            seq_state = WAIT;
            break;
        }

        // Clear each word in the cycle after it was read
        if (last_read.valid && !last_read.blank && !bulk_clear) {
            top->seq_wr_en = 1;
            top->seq_wr_buffer = seq_buffer;
            top->seq_wr_line = last_read.line;
            top->seq_wr_addr = last_read.addr;
        }

        top->clk = 0;
        top->eval();

        // Take the lanes' transfers
        uint8_t ready = top->merge_ready;
        for (int l = 0; l < LANES; l++) {
            if (lane_drain[l] > 0)
                lane_drain[l]--;
            if (!((valid >> l) & 1)) {
                if (lane_gap[l] > 0)
                    lane_gap[l]--;
                continue;
            }
            Band &band = bands[lane_band[l]];
            const Item &item = band.lane[l][lane_item[l]];
            if (!((ready >> l) & 1)) {
                stalls[band.kind]++;
                bool owned = lane_band[l] >= released + 2 ||
                             (lane_band[l] >= released && cycle - release_cycle < 4) ||
                             seq_state == INIT;
                if (!owned && lane_drain[l] == 0)
                    unexpected_stalls[band.kind]++;
                continue;
            }
            if (lane_band[l] >= released + 2 || seq_state == INIT) {
                printf("FAIL tb_merge_unit: lane %d took band %d before buffer release\n", l, lane_band[l]);
                errors++;
            }
            if (item.end) {
                lane_band[l]++;
                lane_item[l] = 0;
                lane_drain[l] = 6;
            } else {
                apply(reference[lane_band[l] % 2][l], item);
                groups_taken[band.kind]++;
                lane_item[l]++;
            }
            if (lane_band[l] < bands_total)
                lane_gap[l] = bands[lane_band[l]].lane[l][lane_item[l]].gap;
        }

        top->clk = 1;
        top->eval();

        // Check the word read in the previous cycle
        if (last_read.valid) {
            uint32_t got = top->seq_rd_data;
            uint32_t want = last_read.blank ? 0 : reference_word(seq_buffer, last_read.line, last_read.addr);
            const Band &read_band = bands[seq_band];
            bool from_model = !last_read.blank && !read_band.model.empty();
            if (from_model)
                want = read_band.model[last_read.line][last_read.addr];
            if (got != want) {
                printf("FAIL tb_merge_unit: band %d (%s) buffer %d line %d word %d: read %08x, expected %08x%s\n",
                       seq_band, kind_name[read_band.kind], seq_buffer, last_read.line, last_read.addr,
                       got, want, last_read.blank ? " after clear" : from_model ? " by the model" : "");
                if (from_model)
                    printf("  color %d, the testbench's own merge of the groups sent gives %08x\n", read_band.color,
                           reference_word(seq_buffer, last_read.line, last_read.addr));
                errors++;
            }
        }
        last_read = issue;

        // Wait for every line to hand its buffer over
        // A released buffer counts as handed over again only after its flag fell
        uint8_t handed = top->buffer_handed;
        for (int b = 0; b < 2; b++)
            if (!((handed >> b) & 1))
                seen_low[b] = true;
        if (seq_state == WAIT && seen_low[seq_buffer] && ((handed >> seq_buffer) & 1)) {
            seen_low[seq_buffer] = false;
            for (int l = 0; l < LANES; l++) {
                if (lane_band[l] <= seq_band) {
                    printf("FAIL tb_merge_unit: buffer %d handed over before lane %d ended band %d\n",
                           seq_buffer, l, seq_band);
                    errors++;
                }
            }
            seq_delay = uniform(0, 3) == 0 ? 1 : uniform(1, 3000);
            bulk_clear = uniform(0, 2) == 0;
            seq_state = DELAY;
        }
    }

    printf("tb_merge_unit: %ld cycles\n", cycle);
    long must_not_stall = 0;
    for (int k = 0; k < KIND_COUNT; k++) {
        printf("  %-14s groups %8ld  stalled cycles %7ld  stalls outside buffer waits %6ld\n",
               kind_name[k], groups_taken[k], stalls[k], unexpected_stalls[k]);
        if (k != RANDOM_GROUPS && k != HOT_WINDOW && k != REVISIT)
            must_not_stall += unexpected_stalls[k];
    }
    top->final();
    write_coverage();
    delete top;

    if (errors)
        return 1;
    if (released < bands_total) {
        printf("FAIL tb_merge_unit: time-out after %ld cycles, %d of %d bands released\n", cycle, released, bands_total);
        return 1;
    }
    if (must_not_stall) {
        printf("FAIL tb_merge_unit: %ld stalled cycles in runs of contiguous groups\n", must_not_stall);
        return 1;
    }
    printf("PASS tb_merge_unit\n");
    return 0;
}
