// Merge pipeline ready model
#pragma once

// Ready of one merge pipeline (rtl/merge), which only one lane feeds, with the band
// store half always released. The pipeline holds merge_ready low for the cycle after
// a group that starts a new run across a 16-pixel word while another word is pending
// (its overflow word), and for the 3 cycles in which a band end marker drains
// through it. Call step once a cycle, after the transfer.
struct MergeModel {
    bool pending = false;
    bool same_word = false;
    bool overflow = false;
    bool mode = false;
    int address = 0;
    int next_offset = 0;
    int draining = 0;

    bool ready() const { return !overflow && draining == 0; }

    void step(bool took, bool end, int x, bool group_mode)
    {
        if (took && end) {
            pending = false;
            draining = 3;
            return;
        }
        if (took) {
            int offset = x & 15;
            int word = x >> 4;
            bool spans = offset > 8;
            bool joins = pending && same_word && word == address && offset == next_offset && group_mode == mode;
            if (spans && (joins || !pending)) {
                address = word + 1;
            } else if (!joins) {
                address = word;
                overflow = spans;
            }
            pending = true;
            next_offset = offset ^ 8;
            same_word = spans || offset < 8;
            mode = group_mode;
            return;
        }
        if (draining > 0)
            draining--;
        if (overflow) {
            overflow = false;
            address++;
        } else {
            pending = false;
        }
    }
};
