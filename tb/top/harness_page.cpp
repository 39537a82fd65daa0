// Page scenario support, included at the end of harness.cpp
namespace {

bool late_lines = false;

// A spoiled line of a late-line or trigger-burst page may leave after its period
bool page_late_allowed(const Instance& instance, int line)
{
    return late_lines && instance.spoil_from >= 0 && line >= instance.spoil_from;
}

bool page_late_expected() { return late_lines; }

}  // namespace

extern "C" {

// Let the next top-of-form's page be spoiled from a line in [low, high] with this reason
void tb_page_allow_spoil(int low, int high, int reason)
{
    tb->pending = Instance();
    tb->pending.allow_low = low;
    tb->pending.allow_high = high;
    tb->pending.allow_step = 1;
    tb->pending.spoil_required = true;
    tb->pending.spoil_reason = reason;
    tb->pending_allow = true;
    note("  next page may be spoiled from line %d to %d, reason %d", low, high, reason);
}

// The next top-of-form's page loses this line to a dropped trigger
void tb_page_allow_missing(int line)
{
    tb->pending.missing_line = line;
    tb->pending_allow = true;
    note("  next page must not send line %d", line);
}

void tb_page_allow_late(int allowed) { late_lines = allowed != 0; }

// The device ignores this top-of-form, so forget the printing it announced
void tb_page_form_ignored()
{
    if (tb->instances.empty()) {
        fail("top-of-form to ignore, but none was seen");
        return;
    }
    const Instance& last = tb->instances.back();
    if (last.next_line[0] || last.next_line[1])
        fail("ignored top-of-form already has lines");
    note("  top-of-form at %.1f us ignored by the device, as it must be", last.form_ns / 1000.0);
    tb->instances.pop_back();
}

}  // extern "C"
