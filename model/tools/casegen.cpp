// Test case generator
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>

#include "cases.h"

using namespace rme;

namespace {

void usage()
{
    std::cerr << "usage: rme_casegen --kind KIND [--seed N] [--lines N] --out DIR\n"
                 "       rme_casegen --manifest case.txt [--lines N] --out DIR\n"
                 "       rme_casegen --list\n";
}

casegen::Spec read_manifest(const std::string& path)
{
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error("cannot open " + path);
    casegen::Spec spec;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        std::string key, equals, value;
        if (!(fields >> key >> equals >> value) || equals != "=")
            throw std::runtime_error(path + ":" + std::to_string(number) + ": expected 'key = value'");
        if (key == "kind")
            spec.kind = value;
        else if (key == "seed")
            spec.seed = std::stoull(value);
        else if (key == "lines")
            spec.lines = std::stoi(value);
        else
            throw std::runtime_error(path + ":" + std::to_string(number) + ": unknown key " + key);
    }
    if (spec.kind.empty())
        throw std::runtime_error(path + ": no kind");
    return spec;
}

std::string hex(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%06X", value);
    return text;
}

const char* admission_name(Admission admission)
{
    switch (admission) {
    case Admission::admitted: return "admitted";
    case Admission::bad_page: return "bad_page";
    case Admission::over_budget: return "over_budget";
    case Admission::not_resident: return "not_resident";
    }
    return "unknown";
}

const char* cause_name(SpoilCause cause)
{
    switch (cause) {
    case SpoilCause::none: return "none";
    case SpoilCause::corrupt: return "corrupt";
    case SpoilCause::budget_difference: return "budget_difference";
    case SpoilCause::injected: return "injected";
    }
    return "unknown";
}

// Band line straight from the rasters, as a cross-check of the decoded one
BandLine reference_line(const casegen::Case& test, const casegen::CasePage& page, int line)
{
    BandLine out;
    std::vector<int> order(page.build.records.size());
    for (size_t i = 0; i < order.size(); i++)
        order[i] = int(i);
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
        return page.build.records[a].paint_order < page.build.records[b].paint_order;
    });
    for (int index : order) {
        const Placement& placement = page.placements[page.build.list_to_input[index]];
        const ObjectRaster* raster = nullptr;
        for (const casegen::CaseObject& object : test.objects)
            if (object.number == placement.object)
                raster = &object.raster;
        int y = line - placement.y;
        if (y < 0 || y >= raster->height)
            continue;
        uint8_t cleared = clear_colors(placement.mode, placement.group, placement.color_enables,
                                       page.build.header.groups);
        for (int color = 0; color < 4; color++) {
            bool clear = (cleared >> color) & 1;
            if (!((placement.color_enables >> color) & 1) && !clear)
                continue;
            for (int x = 0; x < raster->width; x++) {
                if (placement.mask && !placement.mask->at(x, y))
                    continue;
                uint8_t level = clear ? 0 : raster->at(color, x, y);
                if (placement.mode == MergeMode::overprint)
                    level = std::max(level, out.level(color, placement.x + x));
                out.set_level(color, placement.x + x, level);
            }
        }
    }
    return out;
}

// Group table and the figures a spot case is sized by: the band with the busiest lane
// and the band with the largest finish figure
void spot_summary(std::ostream& summary, const casegen::CasePage& page, const PageResult& result)
{
    char word[16];
    const std::vector<uint8_t>& bytes = page.build.bytes;
    std::snprintf(word, sizeof word, "0x%08X",
                  uint32_t(bytes[24]) << 24 | uint32_t(bytes[25]) << 16 | uint32_t(bytes[26]) << 8 | bytes[27]);
    summary << "  word 6 (knockout groups): " << word << "\n";
    if (result.budgeted.empty())
        return;
    size_t busiest = 0, latest = 0;
    for (size_t band = 0; band < result.budgeted.size(); band++) {
        if (result.budgeted[band].lane_cycles > result.budgeted[busiest].lane_cycles)
            busiest = band;
        if (result.budgeted[band].finish > result.budgeted[latest].finish)
            latest = band;
    }
    const BandFigures& lane = result.budgeted[busiest];
    const BandFigures& finish = result.budgeted[latest];
    char text[320];
    std::snprintf(text, sizeof text,
                  "  busiest lane: band %zu, %u of %u cycles, %u reads, %u bytes, %u clocks@26 of %u, finish %u\n"
                  "  latest finish: band %zu, %u of %u cycles, lane %u\n",
                  busiest, lane.lane_cycles, budget_lane_cycles, lane.reads, lane.bytes,
                  lane.clocks(clocks_per_burst_doubled), budget_clocks, lane.finish, latest, finish.finish,
                  budget_finish_cycles, finish.lane_cycles);
    summary << text;
}

// What differs from the outcome a spot page was built for, empty when it matches
std::string spot_problem(const casegen::Spec& spec, const casegen::CasePage& page, const PageResult& result)
{
    const std::string refused = "refused as ";
    if (page.note.rfind(refused, 0) == 0) {
        std::string reason = page.note.substr(refused.size());
        if (result.admission != Admission::bad_page || result.admission_detail != reason)
            return "expected a bad page for " + reason;
        return "";
    }
    if (spec.kind == "spot_corrupt") {
        if (result.reports.empty() || result.reports.front().code != CorruptCode::crc || result.spoil_line != 16 ||
            result.cause != SpoilCause::corrupt)
            return "expected corrupt code 6 from line 16";
        return "";
    }
    if (result.admission != Admission::admitted || result.spoiled)
        return "page not printed clean";
    return "";
}

int generate(const casegen::Spec& request, const std::string& folder)
{
    casegen::Case test = casegen::make_case(request);
    const casegen::Spec& spec = test.spec;
    std::cout << "case " << spec.kind << " seed " << spec.seed << " lines " << spec.lines << ": "
              << test.objects.size() << " objects, " << test.pages.size() << " pages\n";
    std::filesystem::create_directories(folder);

    // download every object and page
    std::vector<DownloadObject> objects;
    for (const casegen::CaseObject& object : test.objects)
        objects.push_back({object.number, object.base, object.encoded.bytes});
    std::vector<DownloadPage> pages;
    for (const casegen::CasePage& page : test.pages)
        pages.push_back({page.address, page.build.bytes});
    uint16_t session = uint16_t(1 + spec.seed % 65535);
    uint32_t first_sequence = 0xFFFFFF00u + uint32_t(spec.seed % 256);
    Host host(session, first_sequence, objects, pages);

    Engine engine;
    for (const Frame& frame : host.plan())
        for (const Frame& reply : engine.receive(frame))
            host.receive(reply, 0);
    if (!host.done() || !host.refusals().empty())
        throw std::runtime_error("download did not complete without refusals");
    std::cout << "  download: " << host.plan().size() << " frames, next sequence " << hex(engine.expected()) << "\n";

    // check the image the frames produce
    HyperRam expected;
    for (const DownloadObject& object : objects)
        expected.write(object.base, object.bytes);
    for (const DownloadPage& page : pages)
        expected.write(page.address, page.bytes);
    if (expected.segments().size() != engine.ram().segments().size() || expected.flat() != engine.ram().flat())
        throw std::runtime_error("downloaded image differs from the case");

    write_image_file(folder + "/hyperram.bin", engine.ram());
    write_frames_file(folder + "/frames.bin", host.plan());

    std::ofstream manifest(folder + "/case.txt");
    manifest << "# Case manifest, expanded by rme_casegen\n";
    manifest << "kind = " << spec.kind << "\nseed = " << spec.seed << "\nlines = " << spec.lines << "\n";

    std::ofstream directory_file(folder + "/directory.txt");
    directory_file << "# Generated by rme_casegen from case.txt\n# object base size state\n";
    for (const casegen::CaseObject& object : test.objects) {
        const DirectoryEntry& entry = engine.directory()[object.number];
        directory_file << object.number << " " << hex(entry.base_address()) << " " << entry.size_bytes() << " "
                       << int(entry.state) << "\n";
    }

    // render the queue, each side starting with its abort frame after reset
    LinesWriter lines(folder + "/lines.bin");
    lines.add(make_abort_frame(Side::left, 0, 0, 0));
    lines.add(make_abort_frame(Side::right, 0, 0, 0));
    RenderOptions options;
    options.frame_count_left = 1;
    options.frame_count_right = 1;

    std::ofstream queue(folder + "/queue.txt");
    std::ofstream summary(folder + "/summary.txt");
    queue << "# Generated by rme_casegen from case.txt\n# page address number bands admission detail spoil_line cause\n";
    summary << "# Generated by rme_casegen from case.txt\ncase " << spec.kind << " seed " << spec.seed << " lines " << spec.lines << "\n";
    if (!test.corruption.empty())
        summary << "corruption: " << test.corruption << "\n";

    Directory directory = engine.directory();
    int failures = 0;
    for (const casegen::CasePage& page : test.pages) {
        int mismatches = 0;
        bool pinned = pin_page(engine.ram(), directory, page.address);
        PageResult result = render_page(engine.ram(), directory, page.address, options,
                                        [&](const LineOutput& output) {
                                            lines.add(output.left);
                                            lines.add(output.right);
                                            if (!output.spoiled && !(reference_line(test, page, output.line) == output.merged))
                                                mismatches++;
                                        });
        if (pinned)
            release_page(engine.ram(), directory, page.address);
        options.frame_count_left = result.frame_count_left;
        options.frame_count_right = result.frame_count_right;

        // one word, so that the fields after it stay in place
        std::string detail = result.admission_detail.empty() ? "-" : result.admission_detail;
        std::replace(detail.begin(), detail.end(), ' ', '_');
        queue << "page " << hex(page.address) << " " << result.page_number << " " << result.bands << " "
              << admission_name(result.admission) << " " << detail << " " << result.spoil_line << " "
              << cause_name(result.cause) << "\n";
        if (result.refusal != RefusalReason::none) {
            queue << "  refusal reason " << int(result.refusal);
            if (result.admission == Admission::over_budget)
                queue << " band " << result.budget.band;
            else if (result.refused_record >= 0)
                queue << " record " << result.refused_record;
            queue << "\n";
        }
        for (const CorruptReport& report : result.reports)
            queue << "  corrupt " << int(report.code) << " object " << report.object << " tile_row " << report.tile_row
                  << " line " << report.line << " color " << report.color << " column " << report.column << " band "
                  << report.band << " source " << report.source << "\n";

        summary << "\npage " << result.page_number << " at " << hex(page.address) << " (" << page.note << "): "
                << admission_name(result.admission);
        if (result.admission == Admission::over_budget)
            summary << " " << budget_name(result.budget.budget) << " in band " << result.budget.band;
        if (result.spoiled)
            summary << ", spoiled from line " << result.spoil_line << " (" << cause_name(result.cause) << ")";
        summary << "\n  band   reads    bytes  lane  placements  clocks@20  clocks@26  finish\n";
        for (size_t band = 0; band < result.budgeted.size(); band++) {
            const BandFigures& figure = result.budgeted[band];
            char text[160];
            std::snprintf(text, sizeof text, "  %4zu  %6u  %7u  %5u  %10u  %9u  %9u  %6u\n", band, figure.reads,
                          figure.bytes, figure.lane_cycles, figure.placements, figure.clocks(clocks_per_burst_single),
                          figure.clocks(clocks_per_burst_doubled), figure.finish);
            summary << text;
        }

        if (spec.kind.rfind("spot_", 0) == 0)
            spot_summary(summary, page, result);

        // the figures the walker and fetcher count in the band that differs
        if (spec.kind == "budget_reads" && result.budget_difference_band >= 0 &&
            size_t(result.budget_difference_band) < result.measured.size()) {
            const BandFigures& counted = result.measured[size_t(result.budget_difference_band)];
            summary << "  counted band " << result.budget_difference_band << ": " << counted.reads << " reads, "
                    << counted.bytes << " bytes, busiest lane " << counted.lane_cycles << " cycles\n";
        }

        // the same up to the point where a placement count difference is found, after
        // the figures of the band before it
        if (test.counted_band > 0 && result.measured.size() >= size_t(test.counted_band)) {
            const BandFigures& before = result.measured[size_t(test.counted_band - 1)];
            summary << "  band " << test.counted_band - 1 << " read in full: " << before.reads << " reads, " << before.bytes
                    << " bytes, busiest lane " << before.lane_cycles << " cycles\n";
            summary << "  counted band " << test.counted_band << ": " << test.counted.reads << " reads, "
                    << test.counted.bytes << " bytes, busiest lane " << test.counted.lane_cycles << " cycles\n";
        }

        // check the outcome the kind was built for
        std::string problem;
        bool late = page.note.find("without the figure") != std::string::npos ||
                    page.note.find("over the finish limit") != std::string::npos;
        if (spec.kind == "budget_over" || late) {
            if (result.admission != Admission::over_budget)
                problem = "page over a budget was admitted";
            else if (late && result.budget.budget != Budget::finish)
                problem = "late page refused for another budget";
        } else if (spec.kind == "refuse_order") {
            problem = casegen::refuse_order_problem(page, result);
        } else if (spec.kind == "budget_reads") {
            problem = casegen::budget_reads_problem(result);
        } else if (spec.kind == "budget_places_more" || spec.kind == "budget_places_fewer") {
            problem = casegen::budget_places_problem(test, result);
        } else if (spec.kind == "last_band" && page.note.rfind("corrupt", 0) == 0) {
            problem = casegen::last_band_problem(result);
        } else if (spec.kind.rfind("spot_", 0) == 0) {
            problem = spot_problem(spec, page, result);
        } else if (spec.kind == "mask_band_ahead" || spec.kind == "segment_band_1") {
            bool mask = spec.kind == "mask_band_ahead";
            int line = mask ? 16 : 8;
            if (result.reports.empty() || result.reports.front().code != (mask ? CorruptCode::mask : CorruptCode::header) ||
                result.spoil_line != line)
                problem = std::string("expected corrupt code ") + (mask ? "8" : "7") + " from line " + std::to_string(line);
        } else if (spec.kind.rfind("corrupt_", 0) == 0) {
            int code = std::atoi(spec.kind.c_str() + 8);
            if (result.reports.empty() || int(result.reports.front().code) != code || result.spoil_line != 16)
                problem = "expected corrupt code " + std::to_string(code) + " from line 16";
        } else if (result.admission != Admission::admitted || result.spoiled) {
            problem = "page not printed clean";
        }
        if (mismatches)
            problem += (problem.empty() ? "" : ", ") + std::to_string(mismatches) +
                       " lines differ from the rasters";

        // the finish figure recounted from the image must match the table
        for (size_t band = 0; band < result.measured.size() && !result.spoiled; band++)
            if (result.measured[band].finish != result.budgeted[band].finish) {
                problem += (problem.empty() ? "" : ", ") + std::string("finish figure of band ") +
                           std::to_string(band) + " recounted as " + std::to_string(result.measured[band].finish);
                break;
            }
        if (!problem.empty()) {
            std::cout << "  FAIL page " << result.page_number << ": " << problem << "\n";
            failures++;
        } else {
            std::cout << "  page " << result.page_number << ": " << admission_name(result.admission)
                      << (result.spoiled ? ", spoiled" : "") << "\n";
        }
    }
    lines.close();
    std::cout << "  " << lines.count() << " link frames written to " << folder << "\n";
    return failures ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv)
{
    casegen::Spec spec;
    std::string folder;
    std::string manifest;
    int lines = 0;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::invalid_argument(arg + " needs a value");
            return argv[++i];
        };
        try {
            if (arg == "--kind")
                spec.kind = value();
            else if (arg == "--seed")
                spec.seed = std::stoull(value());
            else if (arg == "--lines")
                lines = std::stoi(value());
            else if (arg == "--out")
                folder = value();
            else if (arg == "--manifest")
                manifest = value();
            else if (arg == "--list") {
                for (const std::string& kind : casegen::kinds())
                    std::cout << kind << " " << casegen::default_lines(kind) << "\n";
                return 0;
            } else {
                usage();
                return 2;
            }
        } catch (const std::exception& error) {
            std::cerr << "rme_casegen: " << error.what() << "\n";
            return 2;
        }
    }

    try {
        if (!manifest.empty())
            spec = read_manifest(manifest);
        if (lines > 0)
            spec.lines = lines;
        if (spec.kind.empty() || folder.empty()) {
            usage();
            return 2;
        }
        return generate(spec, folder);
    } catch (const std::exception& error) {
        std::cerr << "rme_casegen: " << error.what() << "\n";
        return 1;
    }
}
