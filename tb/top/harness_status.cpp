// Status scenario support, included at the end of harness.cpp
extern "C" {

// Accept the array-lost status frame of a start-up that the scenario causes. The
// power-up start-up's frame must have come, and exactly one more is then expected.
void tb_expect_array_lost()
{
    if (tb->array_lost_events != 1)
        fail("%d array-lost status frames before the array was lost, expected the one of the power-up start-up",
             tb->array_lost_events);
    tb->array_lost_events = 0;
    note("  one more array-lost status frame expected");
}

int tb_array_lost_events() { return tb->array_lost_events; }

// Take every array-lost status frame from here on, for the scenario to count
void tb_count_array_lost()
{
    tb->array_lost_counted = true;
    note("  array-lost status frames counted by the scenario");
}

// Open a new session that downloads every object of the case (objects 1), the page
// at queue entry page_index (-1 for none), or both
int tb_case_session(int objects, int page_index)
{
    std::vector<rme::DownloadObject> chosen_objects;
    std::vector<rme::DownloadPage> chosen_pages;
    if (objects)
        chosen_objects = tb->case_objects;
    if (page_index >= 0) {
        uint32_t address = tb->pages.at(size_t(page_index)).address;
        for (const rme::DownloadPage& page : tb->case_pages)
            if (page.address == address)
                chosen_pages.push_back(page);
        if (chosen_pages.empty()) {
            fail("no page data at 0x%06X in frames.bin", address);
            return 0;
        }
    }
    tb->session = uint16_t(tb->session % 65535 + 1);
    tb->first_sequence = tb->host->next_unacked_sequence() + 0x1000;
    tb->host = std::make_unique<rme::Host>(tb->session, tb->first_sequence, chosen_objects, chosen_pages);
    tb->download_done_ns = -1;
    note("  host: new session %u from sequence 0x%08X with %zu objects and %zu pages, %zu frames", tb->session,
         tb->first_sequence, chosen_objects.size(), chosen_pages.size(), tb->host->plan().size());
    return int(tb->host->plan().size());
}

// Figures that the model counted in the band whose budget entry differs, from the
// case's summary.txt line "counted band B: R reads, Y bytes, busiest lane L cycles"
int tb_counted_band(int* band, int* reads, int* bytes, int* lane_cycles)
{
    std::ifstream in(tb->case_dir + "/summary.txt");
    std::string text;
    while (std::getline(in, text)) {
        if (text.find("counted band") == std::string::npos)
            continue;
        if (std::sscanf(text.c_str(), " counted band %d: %d reads, %d bytes, busiest lane %d cycles", band, reads,
                        bytes, lane_cycles) != 4) {
            fail("summary.txt: unparsed line: %s", text.c_str());
            return 1;
        }
        note("  model counted band %d: %d reads, %d bytes, busiest lane %d cycles", *band, *reads, *bytes,
             *lane_cycles);
        return 0;
    }
    fail("summary.txt of %s gives no counted band", tb->case_dir.c_str());
    return 1;
}

// Figures on the case's summary.txt line "<label>: R reads, Y bytes, busiest lane L cycles"
int tb_summary_figures(const char* label, int* reads, int* bytes, int* lane_cycles)
{
    std::ifstream in(tb->case_dir + "/summary.txt");
    std::string text;
    std::string prefix = std::string(label) + ":";
    while (std::getline(in, text)) {
        size_t at = text.find_first_not_of(' ');
        if (at == std::string::npos || text.compare(at, prefix.size(), prefix) != 0)
            continue;
        if (std::sscanf(text.c_str() + at + prefix.size(), " %d reads, %d bytes, busiest lane %d cycles", reads,
                        bytes, lane_cycles) != 3) {
            fail("summary.txt: unparsed line: %s", text.c_str());
            return 1;
        }
        note("  summary %s: %d reads, %d bytes, busiest lane %d cycles", label, *reads, *bytes, *lane_cycles);
        return 0;
    }
    fail("summary.txt of %s has no line for %s", tb->case_dir.c_str(), label);
    return 1;
}

}  // extern "C"
