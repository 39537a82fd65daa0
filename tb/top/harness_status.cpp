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
