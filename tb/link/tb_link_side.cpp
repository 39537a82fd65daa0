// Link side testbench
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vrme_link_side.h"
#include "link_receiver.h"
#include "../coverage.h"
#include "verilated.h"

namespace {

// Built for the right side unless the Makefile gives another
#ifndef LINK_SIDE
#define LINK_SIDE 1
#endif
constexpr int kSide = LINK_SIDE;
constexpr double kCorePeriod = 20000.0;  // ps
constexpr double kSlot = 4.0;            // link clocks a slot
constexpr int kFrameSlots = 346;
constexpr int kResetIdleSlots = 400;
constexpr int kTransfers = 256;

int failures = 0;

void fail(const char *format, ...) {
    va_list args;
    va_start(args, format);
    printf("  error: ");
    vprintf(format, args);
    printf("\n");
    va_end(args);
    failures++;
}

struct Job {
    enum Cadence { Full, Sequencer, Random };

    uint16_t page = 0;
    uint16_t line = 0;
    bool spoiled = false;
    bool abort = false;
    bool last = false;
    std::vector<std::array<uint32_t, 4>> data;
    Cadence cadence = Full;
    int gap = 0;
    int start_delay = 0;
    int stall_at = -1;
    int stall_cycles = 0;
    bool abandon = true;

    double accept_time = -1;
    std::vector<double> transfer_time;
    bool disturbed = false;
    bool done = false;

    uint16_t flags() const { return (kSide << 3) | (last << 2) | (abort << 1) | spoiled; }
};

// What the receiver must show for one step of a scenario
struct Expect {
    enum Kind { Line, Cut, CutAny, WholeOrCut, OwnAbort };
    Kind kind;
    Job *job = nullptr;
    uint16_t page = 0;
    uint16_t line = 0;
    bool count_restart = false;
    bool tight = false;
};

class Bench {
public:
    explicit Bench(uint32_t seed) : rng_(seed) {
        dut_ = std::make_unique<Vrme_link_side>();
        std::uniform_real_distribution<double> ppm(-100.0, 100.0);
        link_period_ = 10000.0 * (1.0 + ppm(rng_) * 1e-6);
        next_core_ = 0.0;
        next_link_ = std::uniform_real_distribution<double>(0.0, link_period_)(rng_);
        printf("seed %u, link clock %.3f MHz against core 50 MHz\n", seed, 1e6 / link_period_);
        dut_->core_rst = 1;
        dut_->link_rst = 1;
        dut_->link_closing = 1;
        dut_->eval();
    }

    ~Bench()
    {
        dut_->final();
        write_coverage();
    }

    // Clocks
    void step() {
        double t = std::min(next_core_, next_link_);
        bool core_edge = next_core_ <= t;
        bool link_edge = next_link_ <= t;
        now_ = t;
        bool core_rise = false, link_rise = false;
        bool line_fire = false, data_fire = false;
        if (core_edge) {
            core_level_ = !core_level_;
            core_rise = core_level_;
            if (core_rise) {
                line_fire = dut_->line_valid && dut_->line_ready;
                data_fire = dut_->data_valid && dut_->data_ready;
                check_core_ports();
                if (watched_ != nullptr && job_ == watched_ && dut_->line_valid && watched_edge_ == 0)
                    watched_edge_ = core_cycles_ + 1;
            }
            dut_->core_clk = core_level_;
            next_core_ += kCorePeriod / 2;
        }
        // Take the lane bits that the serializers capture at this edge, which
        // are those from before it. A link reset between two edges replaces the
        // nibble that the serializers were about to take.
        uint32_t pins = dut_->lane_bits;
        if (link_edge) {
            link_level_ = !link_level_;
            link_rise = link_level_;
            dut_->link_clk = link_level_;
            next_link_ += link_period_ / 2;
        }
        dut_->eval();
        watch_ports(core_rise);
        if (core_rise) {
            core_cycles_++;
            if (dut_->line_sent) {
                sent_times_.push_back(now_);
                sent_cycles_.push_back(rx.cycle());
            }
            if (core_release_) {
                core_release_ = false;
                dut_->core_rst = 0;
                release_edge_ = core_cycles_;
                release_time_ = now_;
            }
            drive(line_fire, data_fire);
            dut_->eval();
            watch_ports(false);
        }
        if (link_rise) {
            link_cycles_++;
            link_times_.push_back(now_);
            rx.clock(pins);
            watch_starts(pins);
            if (link_release_) {
                link_release_ = false;
                dut_->link_rst = 0;
                link_release_cycle_ = rx.cycle();
                release_edge_ = core_cycles_;
                release_time_ = now_;
                if (release_offer_ != nullptr && job_ == nullptr) {
                    job_ = release_offer_;
                    mode_ = Drive::Offer;
                    countdown_ = 0;
                    sent_ = 0;
                    stalled_ = 0;
                    offer_line();
                }
                release_offer_ = nullptr;
                dut_->eval();
                watch_ports(false);
            }
        }
    }

    void run_core(uint64_t cycles) {
        uint64_t end = core_cycles_ + cycles;
        while (core_cycles_ < end) step();
    }

    void run_link(uint64_t cycles) {
        uint64_t end = link_cycles_ + cycles;
        while (link_cycles_ < end) step();
    }

    bool run_until(const std::function<bool()> &done, uint64_t limit_link_cycles, const char *what) {
        uint64_t end = link_cycles_ + limit_link_cycles;
        while (!done()) {
            if (link_cycles_ >= end) {
                fail("time-out waiting for %s", what);
                return false;
            }
            step();
        }
        return true;
    }

    // Resets, asserted between edges and released after an edge of their own clock
    void assert_core_reset() {
        dut_->core_rst = 1;
        dut_->eval();
        if (job_ && !job_->done) {
            job_->disturbed = true;
            job_->done = true;
        }
        job_ = nullptr;
        dut_->line_valid = 0;
        dut_->data_valid = 0;
        dut_->eval();
    }
    void release_core_reset() { core_release_ = true; }

    // Link reset as the reset controller sequences it: closing request, the
    // side's acknowledge, then the reset two to four reference clocks later
    void assert_link_reset(const std::function<void()> &hold = nullptr) {
        dut_->link_closing = 1;
        dut_->eval();
        watch_ports(false);
        closing_cycle_ = rx.cycle();
        if (!run_until([&] { return dut_->link_closed; }, 100, "link_closed")) return;
        closed_cycle_ = rx.cycle();
        if (hold) {
            hold();
        } else {
            double delay = std::uniform_real_distribution<double>(80000.0, 160000.0)(rng_);
            double until = now_ + delay;
            while (now_ < until) step();
        }
        check_closed_before_reset();
        dut_->link_rst = 1;
        dut_->eval();
        watch_ports(false);
        reset_cycle_ = rx.cycle();
        link_reset_start_ = core_cycles_;
        link_in_reset_ = true;
    }
    void release_link_reset() {
        dut_->link_closing = 0;
        link_release_ = true;
        uint64_t end = link_cycles_ + 1;
        while (link_cycles_ < end) step();
        link_in_reset_ = false;
    }

    void release_both() {
        dut_->link_closing = 0;
        core_release_ = true;
        link_release_ = true;
        run_link(4);
        link_in_reset_ = false;
    }

    // Core-side driver, one job at a time as the line sequencer would
    void queue_job(Job *job) { queue_.push_back(job); }
    bool driver_idle() const { return queue_.empty() && job_ == nullptr; }

    uint64_t link_release_cycle() const { return link_release_cycle_; }

    // A descriptor offered as the link reset is released, so the first core edge
    // after the release sees it
    void offer_at_link_release(Job *job) { release_offer_ = job; }

    // The first core edge at which a job's descriptor is offered, against the
    // last core edge before the last release of either reset
    void watch_offer(Job *job) {
        watched_ = job;
        watched_edge_ = 0;
    }
    uint64_t watched_edge() const { return watched_edge_; }
    uint64_t release_edge() const { return release_edge_; }
    uint64_t ready_in_link_reset() const { return ready_in_link_reset_; }
    double min_close_lead() const { return min_close_lead_; }
    unsigned sent_in_close() const { return sent_in_close_; }
    double release_time() const { return release_time_; }
    double link_time(uint64_t cycle) const { return cycle >= 1 ? link_times_[cycle - 1] : 0.0; }
    double link_period() const { return link_period_; }
    std::mt19937 &rng() { return rng_; }
    const std::vector<double> &sent_times() const { return sent_times_; }
    const std::vector<uint64_t> &sent_cycles() const { return sent_cycles_; }

    // Receiver clocks of the last closing request, acknowledge and link reset.
    // The reset asserts after the edge it names.
    uint64_t closing_cycle() const { return closing_cycle_; }
    uint64_t closed_cycle() const { return closed_cycle_; }
    uint64_t reset_cycle() const { return reset_cycle_; }
    Job *current_job() const { return job_; }
    bool core_in_reset() const { return dut_->core_rst; }
    unsigned start_checks() const { return start_checks_; }

    LinkReceiver rx;

private:
    enum class Drive { Gap, Offer, Delay, Data };

    void drive(bool line_fire, bool data_fire) {
        if (dut_->core_rst) return;

        if (job_ == nullptr) {
            if (queue_.empty()) return;
            job_ = queue_.front();
            queue_.pop_front();
            mode_ = job_->gap > 0 ? Drive::Gap : Drive::Offer;
            countdown_ = job_->gap;
            sent_ = 0;
            stalled_ = 0;
            if (mode_ == Drive::Offer) offer_line();
        }

        switch (mode_) {
        case Drive::Gap:
            if (--countdown_ <= 0) {
                mode_ = Drive::Offer;
                offer_line();
            }
            return;

        case Drive::Offer:
            if (!line_fire) return;
            dut_->line_valid = 0;
            job_->accept_time = now_;
            if (job_->abort) {
                finish_job();
                return;
            }
            mode_ = Drive::Delay;
            countdown_ = job_->start_delay;
            if (countdown_ > 0) return;
            mode_ = Drive::Data;
            break;

        case Drive::Delay:
            if (--countdown_ > 0) return;
            mode_ = Drive::Data;
            break;

        case Drive::Data:
            break;
        }

        // Data phase
        if (data_fire) {
            job_->transfer_time.push_back(now_);
            sent_++;
            dut_->data_valid = 0;
            last_transfer_cycle_ = core_cycles_;
            if (sent_ == kTransfers) {
                finish_job();
                return;
            }
            if (sent_ == job_->stall_at) stalled_ = job_->stall_cycles;
            if (job_->cadence == Job::Random && sent_ > 16) {
                std::uniform_int_distribution<int> pause(0, 9);
                int p = pause(rng_);
                if (p < 3) stalled_ += p + 1;
            }
        }
        if (dut_->side_reset) {
            job_->disturbed = true;
            if (job_->abandon) {
                dut_->data_valid = 0;
                finish_job();
                return;
            }
        }
        if (dut_->data_valid) return;
        if (stalled_ > 0) {
            stalled_--;
            return;
        }
        if (job_->cadence == Job::Sequencer && sent_ > 0 && core_cycles_ == last_transfer_cycle_) return;
        const auto &word = job_->data[sent_];
        for (int c = 0; c < 4; c++) dut_->data_word[c] = word[c];
        dut_->data_valid = 1;
    }

    void offer_line() {
        dut_->line_valid = 1;
        dut_->line_page = job_->page;
        dut_->line_number = job_->line;
        dut_->line_spoiled = job_->spoiled;
        dut_->line_abort = job_->abort;
        dut_->line_last = job_->last;
    }

    void finish_job() {
        job_->done = true;
        job_ = nullptr;
    }

    // Record when the ports last fell, and whether a core edge moved them
    void watch_ports(bool core_edge) {
        bool open = dut_->line_ready || dut_->data_ready;
        if (ports_open_ && !open) {
            closed_at_ = now_;
            closed_on_edge_ = core_edge;
        }
        ports_open_ = open;
    }

    // Check that both ports fell on a core edge at least one core clock before
    // the link reset asserts, and that side_reset is already high
    void check_closed_before_reset() {
        if (dut_->line_ready || dut_->data_ready) {
            fail("%s high as the link reset asserts", dut_->line_ready ? "line_ready" : "data_ready");
            return;
        }
        if (!dut_->side_reset) fail("side_reset low as the link reset asserts");
        if (!dut_->sent_window) fail("sent_window low as the link reset asserts");
        if (!closed_on_edge_) fail("ports fell between core edges before the link reset");
        double lead = now_ - closed_at_;
        min_close_lead_ = std::min(min_close_lead_, lead);
        if (lead < kCorePeriod)
            fail("ports fell only %.1f ns before the link reset asserts", lead / 1000.0);
    }

    // Check that both ports stay closed while the logic behind them is in
    // reset, from the first core edge after either reset asserts
    void check_core_ports() {
        if (dut_->link_closed && (dut_->line_ready || dut_->data_ready))
            fail("%s high at a core edge with link_closed high", dut_->line_ready ? "line_ready" : "data_ready");
        if (dut_->core_rst) {
            if (dut_->line_ready || dut_->data_ready) fail("core port ready during core reset");
            return;
        }
        check_sent_window();
        if (!link_in_reset_) return;
        if (dut_->line_ready || dut_->data_ready) {
            ready_in_link_reset_++;
            fail("%s high at core edge %llu of a link reset", dut_->line_ready ? "line_ready" : "data_ready",
                 (unsigned long long)(core_cycles_ - link_reset_start_ + 1));
        }
        if (!dut_->side_reset) fail("side_reset low during link reset");
    }

    // Check that sent_window is high only from the close to the flush of the
    // link reset, and that no line_sent comes in a close once it has fallen
    void check_sent_window() {
        if (dut_->sent_window && !dut_->link_closed) fail("sent_window high with link_closed low");
        if (dut_->link_closed && dut_->sent_window && !window_seen_) window_seen_ = true;
        if (!dut_->link_closed) {
            window_seen_ = false;
            window_fell_ = false;
        } else if (window_seen_ && !dut_->sent_window) {
            window_fell_ = true;
        }
        if (window_fell_ && dut_->line_sent) fail("line_sent after sent_window fell in a close");
        if (link_in_reset_ && dut_->sent_window && core_cycles_ - link_reset_start_ >= 12)
            fail("sent_window still high %llu core clocks into a link reset",
                 (unsigned long long)(core_cycles_ - link_reset_start_));
        if (dut_->line_sent && dut_->link_closed) sent_in_close_++;
    }

    // Independent check that all six lanes start a frame on the same bit, from
    // three idle words and the start word on each lane
    void watch_starts(uint32_t lane_bits) {
        for (int b = 3; b >= 0; b--) {
            bit_index_++;
            int matches = 0;
            for (int lane = 0; lane < 6; lane++) {
                start_window_[lane] = (start_window_[lane] << 1) | ((lane_bits >> (4 * lane + b)) & 1);
                if (start_window_[lane] == 0xFC00FC00FC005AC3ull) {
                    matches++;
                    start_bit_[lane] = bit_index_;
                }
            }
            if (matches > 0 && matches < 6) pending_start_ = true;
            if (matches == 6) start_checks_++;
        }
        if (pending_start_) {
            bool equal = true;
            for (int lane = 1; lane < 6; lane++) equal = equal && start_bit_[lane] == start_bit_[0];
            if (!equal) fail("lanes started a frame on different bits");
            pending_start_ = false;
        }
    }

    std::unique_ptr<Vrme_link_side> dut_;
    std::mt19937 rng_;
    double link_period_;
    double now_ = 0.0;
    double next_core_;
    double next_link_;
    bool core_level_ = false;
    bool link_level_ = false;
    uint64_t core_cycles_ = 0;
    uint64_t link_cycles_ = 0;
    std::vector<double> link_times_;
    std::vector<double> sent_times_;
    std::vector<uint64_t> sent_cycles_;
    uint64_t closing_cycle_ = 0;
    uint64_t closed_cycle_ = 0;
    uint64_t reset_cycle_ = 0;

    bool core_release_ = false;
    bool link_release_ = false;
    bool link_in_reset_ = true;
    uint64_t link_reset_start_ = 0;
    uint64_t link_release_cycle_ = 0;
    uint64_t release_edge_ = 0;
    uint64_t ready_in_link_reset_ = 0;
    double release_time_ = 0.0;
    bool ports_open_ = false;
    double closed_at_ = 0.0;
    bool window_seen_ = false;
    bool window_fell_ = false;
    unsigned sent_in_close_ = 0;
    bool closed_on_edge_ = true;
    double min_close_lead_ = 1e18;
    Job *release_offer_ = nullptr;
    Job *watched_ = nullptr;
    uint64_t watched_edge_ = 0;

    std::deque<Job *> queue_;
    Job *job_ = nullptr;
    Drive mode_ = Drive::Gap;
    int countdown_ = 0;
    int sent_ = 0;
    int stalled_ = 0;
    uint64_t last_transfer_cycle_ = 0;

    uint64_t bit_index_ = 0;
    uint64_t start_window_[6] = {};
    uint64_t start_bit_[6] = {};
    bool pending_start_ = false;
    unsigned start_checks_ = 0;
};

// Figures gathered over the run
struct Figures {
    double min_lead_sequencer = 1e18;
    double min_lead_random = 1e18;
    double max_start_latency = 0.0;
    double max_silicon_time = 0.0;
    int tight_pairs = 0;
    unsigned frames_good = 0;
    unsigned frames_bad = 0;
};

class Scenario {
public:
    Scenario(Bench &bench, Figures &figures, const char *name)
        : bench_(bench), figures_(figures), name_(name) {
        first_frame_ = bench_.rx.frames.size();
        first_sent_ = bench_.sent_times().size();
        errors_before_ = failures;
        printf("scenario %s\n", name);
    }

    Job *make_job(Job::Cadence cadence) {
        auto job = std::make_unique<Job>();
        std::uniform_int_distribution<int> word(0, 0x7FFFFFFF);
        job->page = uint16_t(page_base_ + jobs_.size() / 64);
        job->line = line_next_++;
        job->cadence = cadence;
        job->data.resize(kTransfers);
        for (auto &transfer : job->data)
            for (auto &value : transfer) value = uint32_t(word(bench_.rng())) ^ (uint32_t(word(bench_.rng())) << 1);
        jobs_.push_back(std::move(job));
        return jobs_.back().get();
    }

    void expect_line(Job *job, bool tight = false) {
        Expect e{Expect::Line, job};
        e.tight = tight;
        expects_.push_back(e);
        bench_.queue_job(job);
    }
    void expect(Expect e) { expects_.push_back(e); }

    // Wait for the driver, then for the lanes to go quiet
    void drain(uint64_t quiet_cycles = 3000) {
        bench_.run_until([&] { return bench_.driver_idle(); }, 400000, "driver to finish");
        uint64_t quiet_from = bench_.rx.cycle();
        size_t frames = bench_.rx.frames.size();
        bench_.run_until(
            [&] {
                if (bench_.rx.frames.size() != frames || bench_.rx.in_frame()) {
                    frames = bench_.rx.frames.size();
                    quiet_from = bench_.rx.cycle();
                }
                return bench_.rx.cycle() > quiet_from + quiet_cycles;
            },
            400000, "lanes to go idle");
    }

    void check(uint16_t &frame_count) {
        const auto &frames = bench_.rx.frames;
        size_t index = first_frame_;
        int lines = 0;
        for (const Expect &e : expects_) {
            const LinkFrame *frame = index < frames.size() ? &frames[index] : nullptr;
            switch (e.kind) {
            case Expect::Line: {
                lines++;
                if (!frame) {
                    fail("missing frame for page %u line %u", e.job->page, e.job->line);
                    break;
                }
                index++;
                check_line(*frame, *e.job, frame_count, e.tight);
                break;
            }
            case Expect::Cut:
                if (!frame || frame->good || frame->page != e.job->page || frame->line != e.job->line ||
                    frame->crc_failed_lanes != 0x3F) {
                    fail("expected a spoiled frame with a CRC error on every lane for line %u", e.job->line);
                    if (frame) index++;
                    break;
                }
                if (frame->frame_count != frame_count) fail("frame count %u, expected %u", frame->frame_count, frame_count);
                frame_count++;
                index++;
                figures_.frames_bad++;
                printf("  line %u cut on the wire: CRC error on all lanes, as required\n", e.job->line);
                break;
            case Expect::CutAny:
                if (frame && !frame->good) {
                    printf("  cut frame received as '%s'\n", frame->error.c_str());
                    figures_.frames_bad++;
                    index++;
                } else {
                    printf("  cut frame not seen by the receiver\n");
                }
                break;
            case Expect::WholeOrCut:
                // A frame that left whole before the link reset is counted, and a
                // cut frame is not
                if (frame && frame->good && !frame->abort() && frame->line == e.job->line) {
                    printf("  line %u left whole before the link reset, so it must be counted\n", e.job->line);
                    lines++;
                    index++;
                    check_line(*frame, *e.job, frame_count, false);
                } else if (frame && !frame->good) {
                    printf("  cut frame received as '%s', so it must not be counted\n", frame->error.c_str());
                    figures_.frames_bad++;
                    index++;
                } else {
                    printf("  cut frame not seen by the receiver, so it must not be counted\n");
                }
                break;
            case Expect::OwnAbort: {
                if (!frame) {
                    fail("missing abort frame");
                    break;
                }
                index++;
                if (e.count_restart) frame_count = 0;
                uint16_t flags = (kSide << 3) | 3;
                if (!frame->good || frame->flags != flags || frame->page != e.page || frame->line != e.line ||
                    frame->payload_slots != 0)
                    fail("expected abort frame page %u line %u flags 0x%x, got %s page %u line %u flags 0x%x",
                         e.page, e.line, flags, frame->good ? "good" : frame->error.c_str(), frame->page,
                         frame->line, frame->flags);
                if (frame->frame_count != frame_count)
                    fail("abort frame count %u, expected %u", frame->frame_count, frame_count);
                frame_count++;
                figures_.frames_good++;
                break;
            }
            }
        }
        if (index != frames.size()) fail("%zu unexpected frames", frames.size() - index);
        for (size_t i = index; i < frames.size(); i++)
            printf("    extra frame: %s page %u line %u flags 0x%x\n", frames[i].good ? "good" : frames[i].error.c_str(),
                   frames[i].page, frames[i].line, frames[i].flags);

        // One line_sent for every line frame, after its last CRC slot
        size_t sent = bench_.sent_times().size() - first_sent_;
        if (int(sent) != lines) fail("%zu line_sent pulses for %d lines", sent, lines);
        printf("  %s: %zu frames, %zu line_sent pulses, %s\n", name_, frames.size() - first_frame_, sent,
               failures == errors_before_ ? "ok" : "FAILED");
    }

    Bench &bench() { return bench_; }
    void set_page(uint16_t page) { page_base_ = page; }

private:
    void check_line(const LinkFrame &frame, const Job &job, uint16_t &frame_count, bool tight) {
        if (!frame.good) {
            fail("line %u: frame bad (%s, CRC lanes 0x%02x)", job.line, frame.error.c_str(), frame.crc_failed_lanes);
            figures_.frames_bad++;
            frame_count++;
            return;
        }
        figures_.frames_good++;
        if (frame.page != job.page || frame.line != job.line || frame.flags != job.flags())
            fail("line %u: header page %u line %u flags 0x%x, expected page %u line %u flags 0x%x", job.line,
                 frame.page, frame.line, frame.flags, job.page, job.line, job.flags());
        if (frame.frame_count != frame_count) fail("line %u: frame count %u, expected %u", job.line, frame.frame_count, frame_count);
        frame_count++;
        if (frame.idle_before >= 0 && frame.idle_before < 4) fail("line %u: only %d idle slots before start", job.line, frame.idle_before);
        if (tight) {
            if (frame.idle_before != 4)
                fail("line %u: %d idle slots before a back-to-back frame, expected 4", job.line, frame.idle_before);
            else
                figures_.tight_pairs++;
        }
        uint64_t slots = job.abort ? 4 : kFrameSlots;
        if (frame.end_cycle - frame.start_cycle != (slots - 1) * 4)
            fail("line %u: frame lasted %llu clocks", job.line, (unsigned long long)(frame.end_cycle - frame.start_cycle));

        // Line sent after the last CRC slot
        size_t sent_index = first_sent_ + lines_checked_++;
        if (sent_index < bench_.sent_times().size()) {
            double sent = bench_.sent_times()[sent_index];
            double end = bench_.link_time(frame.end_cycle);
            if (sent < end + bench_.link_period() || sent > end + 400000.0)
                fail("line %u: line_sent %.1f ns after the last CRC slot", job.line, (sent - end) / 1000.0);
        }
        if (job.abort) return;
        if (frame.pixels[0].size() != 4096) {
            fail("line %u: no payload in the frame", job.line);
            return;
        }

        for (int k = 0; k < kTransfers; k++) {
            for (int c = 0; c < 4; c++) {
                uint32_t value = job.data[k][c];
                for (int m = 0; m < 16; m++) {
                    if (frame.pixels[c][16 * k + m] != ((value >> (2 * m)) & 3)) {
                        fail("line %u: color %d pixel %d differs", job.line, c, 16 * k + m);
                        return;
                    }
                }
            }
        }

        // Lead of the core over the link for every row
        double start = bench_.link_time(frame.start_cycle - 3);
        double slot_time = kSlot * bench_.link_period();
        double lead = 1e18;
        for (int row = 0; row < 342; row++) {
            int group = row / 4, part = row % 4;
            double written;
            if (row == 341)
                written = job.transfer_time[255] + kCorePeriod;
            else if (part == 3)
                written = job.transfer_time[3 * group + 2] + kCorePeriod;
            else
                written = job.transfer_time[3 * group + part];
            lead = std::min(lead, start + (2 + row) * slot_time - written);
        }
        if (job.cadence == Job::Sequencer) figures_.min_lead_sequencer = std::min(figures_.min_lead_sequencer, lead);
        if (job.cadence == Job::Random) figures_.min_lead_random = std::min(figures_.min_lead_random, lead);

        // Start latency from the first payload row, where the lanes were free
        if (!tight && frame.idle_before > 8) {
            double latency = start - job.transfer_time[0];
            figures_.max_start_latency = std::max(figures_.max_start_latency, latency);
            if (latency > 16 * bench_.link_period())
                fail("line %u: frame started %.1f ns after its first row", job.line, latency / 1000.0);

            // Silicon time: core cycles at 400 MHz, link time unchanged
            double core_part = (job.transfer_time[0] - job.accept_time) / kCorePeriod * 2500.0;
            double silicon = core_part + latency + kFrameSlots * slot_time;
            figures_.max_silicon_time = std::max(figures_.max_silicon_time, silicon);
            if (silicon > 16.95e6 - 1.28e6) fail("line %u: %.2f us in silicon time", job.line, silicon / 1e6);
        }
    }

    Bench &bench_;
    Figures &figures_;
    const char *name_;
    size_t first_frame_;
    size_t first_sent_;
    int errors_before_;
    int lines_checked_ = 0;
    uint16_t page_base_ = 1;
    static uint16_t line_next_;
    std::vector<std::unique_ptr<Job>> jobs_;
    std::vector<Expect> expects_;
};

uint16_t Scenario::line_next_ = 0;

// Print the closing sequence in link clocks from the start word, whose last
// nibble the serializers take in clock 0. Slot k takes clocks 4k - 3 to 4k,
// so the last CRC nibble goes in clock 1,380 (slot 345).
void print_reset_timeline(Bench &bench, uint64_t frame_start) {
    auto at = [&](uint64_t cycle) { return (long long)cycle - (long long)frame_start; };
    long long lost = (at(bench.reset_cycle()) + 4) / 4;
    char where[48];
    if (lost < kFrameSlots)
        snprintf(where, sizeof where, "first lost nibble in slot %lld", lost);
    else
        snprintf(where, sizeof where, "after the last CRC nibble");
    printf("  close at link clock %lld (slot %lld), link_closed at %lld, link reset after %lld (%s)\n",
           at(bench.closing_cycle()), (at(bench.closing_cycle()) + 3) / 4, at(bench.closed_cycle()),
           at(bench.reset_cycle()), where);
}

}  // namespace

int main(int argc, char **argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++)
        if (std::string(argv[i]).rfind("+seed=", 0) == 0) seed = uint32_t(std::stoul(argv[i] + 6));

    const char *side_text = kSide ? "right" : "left";
    printf("tb_link_side: %s side (SIDE = %d), seed %u\n", side_text, kSide, seed);

    Bench bench(seed);
    Figures figures;
    uint16_t frame_count = 0;
    auto &rng = bench.rng();
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); };

    // Power-up: idle for 400 slots, then the side's own abort frame
    {
        Scenario s(bench, figures, "power-up");
        bench.run_core(10);
        bench.release_both();
        uint64_t release = bench.link_release_cycle();
        s.drain();
        s.expect({Expect::OwnAbort, nullptr, 0, 0, true});
        s.check(frame_count);
        if (bench.rx.frames.size() >= 1) {
            uint64_t start = bench.rx.frames[0].start_cycle - 3;
            printf("  abort frame started %llu slots after reset release\n", (unsigned long long)((start - release) / 4));
            if (start - release < uint64_t(kResetIdleSlots) * 4) fail("abort frame after only %llu clocks of idle", (unsigned long long)(start - release));
        }
    }

    // Random lines with data stalls
    {
        Scenario s(bench, figures, "random lines with stalls");
        for (int i = 0; i < 40; i++) {
            Job *job = s.make_job(Job::Random);
            job->gap = uniform(0, 300);
            job->start_delay = uniform(0, 40);
            job->spoiled = uniform(0, 3) == 0;
            job->last = i % 16 == 15;
            job->abort = uniform(0, 7) == 0;
            s.expect_line(job);
        }
        s.drain();
        s.check(frame_count);
    }

    // Line sequencer cadence: one transfer every two core clocks
    {
        Scenario s(bench, figures, "sequencer rate");
        for (int i = 0; i < 16; i++) {
            Job *job = s.make_job(Job::Sequencer);
            job->gap = uniform(200, 2000);
            job->start_delay = uniform(0, 64);
            s.expect_line(job);
        }
        s.drain();
        s.check(frame_count);
    }

    // Back to back: the next line is in the FIFO before the frame ends
    {
        Scenario s(bench, figures, "back to back");
        for (int i = 0; i < 6; i++) {
            Job *job = s.make_job(Job::Full);
            s.expect_line(job, i > 0);
        }
        s.drain();
        s.check(frame_count);
    }

    // A stall longer than the FIFO's lead: the frame is spoiled on the wire
    for (int abandon = 0; abandon < 2; abandon++) {
        Scenario s(bench, figures, abandon ? "core stall, sequencer drops the line" : "core stall, sequencer sends the rest");
        Job *job = s.make_job(Job::Sequencer);
        job->gap = 100;
        job->stall_at = uniform(60, 200);
        job->stall_cycles = 3000;
        job->abandon = abandon;
        bench.queue_job(job);
        s.expect({Expect::Cut, job});
        s.expect({Expect::OwnAbort, nullptr, job->page, job->line});
        bench.run_until([&] { return job->done; }, 400000, "stalled line");
        if (!job->disturbed) fail("side_reset never rose for the stalled line");
        Job *next = s.make_job(Job::Sequencer);
        next->gap = 50;
        s.expect_line(next);
        s.drain();
        s.check(frame_count);
    }

    // Link reset alone in mid-frame, during the first rows, and between frames,
    // then with the next line offered in the first core clock after the release
    for (int variant = 0; variant < 5; variant++) {
        static const char *names[] = {"link reset mid-frame", "link reset late in frame", "link reset at frame start",
                                      "link reset between frames", "link reset, line offered in the first cycle after"};
        Scenario s(bench, figures, names[variant]);
        Job *held = nullptr;
        uint64_t frame_start = 0;
        size_t sent_before = bench.sent_cycles().size();
        if (variant == 4) {
            Job *job = s.make_job(Job::Sequencer);
            job->gap = 100;
            bench.queue_job(job);
            Job *next = s.make_job(Job::Random);
            bench.run_until([&] { return bench.rx.in_frame(); }, 100000, "frame start");
            bench.run_link(uniform(100, 900));
            s.expect({Expect::CutAny, job});
            bench.assert_link_reset();
            bench.run_until([&] { return bench.driver_idle(); }, 100000, "cut line dropped");
            bench.run_link(uniform(3, 40));
            bench.offer_at_link_release(next);
            bench.watch_offer(next);
            bench.release_link_reset();
            s.expect({Expect::OwnAbort, nullptr, 0, 0, true});
            s.expect({Expect::Line, next});
            held = next;
        } else if (variant < 3) {
            Job *job = s.make_job(Job::Sequencer);
            job->gap = 100;
            bench.queue_job(job);
            Job *next = s.make_job(Job::Random);
            bench.run_until([&] { return bench.rx.in_frame(); }, 100000, "frame start");
            frame_start = bench.rx.cycle();
            int wait = variant == 0 ? uniform(100, 900) : variant == 1 ? uniform(1300, 1370) : uniform(1, 12);
            bench.run_link(wait);
            // Late in the frame the reset can land after the serializers have
            // taken the last nibble
            s.expect({variant == 1 ? Expect::WholeOrCut : Expect::CutAny, job});
            // Offer the next line while the link domain is still in reset
            bench.assert_link_reset();
            print_reset_timeline(bench, frame_start);
            bench.run_core(5);
            bench.queue_job(next);
            bench.run_link(uniform(3, 40));
            bench.release_link_reset();
            held = next;
            s.expect({Expect::OwnAbort, nullptr, 0, 0, true});
            s.expect({Expect::Line, next});
        } else {
            bench.assert_link_reset();
            bench.run_link(uniform(3, 40));
            bench.release_link_reset();
            s.expect({Expect::OwnAbort, nullptr, 0, 0, true});
        }
        uint64_t release = bench.link_release_cycle();
        size_t before = bench.rx.frames.size();
        s.drain();
        if (variant == 1)
            for (size_t i = sent_before; i < bench.sent_cycles().size(); i++)
                if (bench.sent_cycles()[i] < release + 40)
                    printf("  line_sent at link clock %lld\n", (long long)bench.sent_cycles()[i] - (long long)frame_start);
        for (size_t i = before; i < bench.rx.frames.size(); i++) {
            const LinkFrame &frame = bench.rx.frames[i];
            if (frame.good && frame.abort() && frame.start_cycle > release) {
                uint64_t idle = (frame.start_cycle - 3 - release) / 4;
                printf("  abort frame %llu slots after release\n", (unsigned long long)idle);
                if (idle < uint64_t(kResetIdleSlots)) fail("abort frame only %llu slots after link reset", (unsigned long long)idle);
                break;
            }
        }
        if (held != nullptr) {
            printf("  next line taken %.0f ns after the release\n", (held->accept_time - bench.release_time()) / 1000.0);
            if (held->accept_time <= bench.release_time()) fail("line taken while the link domain was in reset");
        }
        if (variant == 4 && bench.watched_edge() != bench.release_edge() + 1)
            fail("line offered at core edge %llu, not in the first after the release (%llu)",
                 (unsigned long long)bench.watched_edge(), (unsigned long long)bench.release_edge() + 1);
        s.check(frame_count);
    }

    // Link reset 0 to 5 link clocks after the serializers have taken the last
    // nibble of a frame that the close caught on the wire, so line_sent must
    // come for it in the close. Rounds 0 and 1 reset in the first and second
    // clock after that edge. The close is raised so that link_closed comes 80
    // to 160 ns before the reset, and the reset lasts 0.52 to 0.9 us, as the
    // reset controller sequences a register reset.
    for (int round = 0; round < 6; round++) {
        Scenario s(bench, figures, "link reset just after a frame caught whole by the close");
        Job *job = s.make_job(Job::Sequencer);
        job->gap = 100;
        bench.queue_job(job);
        s.expect({Expect::Line, job});
        bench.run_until([&] { return bench.rx.in_frame(); }, 100000, "frame start");
        uint64_t frame_start = bench.rx.cycle();
        int after = round < 2 ? round : uniform(1, 5);
        uint64_t close_at = frame_start + 1362 + after;
        bench.run_until([&] { return job->done; }, 100000, "last transfer");
        bench.run_link(close_at - bench.rx.cycle());
        size_t frames = bench.rx.frames.size();
        unsigned sent_before = bench.sent_in_close();
        bool caught = bench.rx.in_frame();
        bench.assert_link_reset([&] {
            bench.run_until([&] { return bench.rx.frames.size() > frames; }, 1000, "frame end");
            bench.run_link(after);
        });
        print_reset_timeline(bench, frame_start);
        uint64_t hold = bench.reset_cycle() - bench.closed_cycle();
        if (hold < 8 || hold > 17)
            fail("link reset %llu link clocks after link_closed, outside the reset controller's 80 to 160 ns",
                 (unsigned long long)hold);
        if (!caught) fail("the frame had ended before the close");
        bench.run_link(uniform(52, 90));
        bench.release_link_reset();
        s.expect({Expect::OwnAbort, nullptr, 0, 0, true});
        s.drain();
        unsigned sent = bench.sent_in_close() - sent_before;
        printf("  line_sent pulses with the side closed: %u\n", sent);
        if (sent != 1) fail("%u line_sent pulses in the close for a frame that left whole, expected 1", sent);
        s.check(frame_count);
    }

    // Core reset mid-line: the FIFO is flushed from the core side
    for (int variant = 0; variant < 3; variant++) {
        static const char *names[] = {"core reset mid-frame", "core reset after the last payload row",
                                      "core reset before the frame starts"};
        Scenario s(bench, figures, names[variant]);
        Job *job = s.make_job(Job::Sequencer);
        job->gap = 100;
        job->start_delay = variant == 2 ? 100000 : 0;
        bench.queue_job(job);
        if (variant == 0) {
            bench.run_until([&] { return job->transfer_time.size() >= 150; }, 100000, "mid-line");
            s.expect({Expect::Cut, job});
        } else if (variant == 1) {
            // Reach the link side in slot 343, after its row was read and before the CRC
            bench.run_until([&] { return bench.rx.in_frame(); }, 100000, "frame start");
            bench.run_link(1366 + uniform(0, 1));
            s.expect({Expect::Cut, job});
        } else {
            bench.run_until([&] { return job->accept_time >= 0; }, 100000, "descriptor");
            bench.run_core(100);
        }
        s.expect({Expect::OwnAbort, nullptr, job->page, job->line});
        bench.assert_core_reset();
        bench.run_core(uniform(2, 8));
        Job *next = s.make_job(Job::Random);
        bench.queue_job(next);
        bench.watch_offer(next);
        s.expect({Expect::Line, next});
        bench.release_core_reset();
        s.drain();
        if (bench.watched_edge() != bench.release_edge() + 1)
            fail("line offered at core edge %llu, not in the first after the release (%llu)",
                 (unsigned long long)bench.watched_edge(), (unsigned long long)bench.release_edge() + 1);
        printf("  line offered in the first core cycle after the release, taken %.0f ns after it\n",
               (next->accept_time - bench.release_time()) / 1000.0);
        s.check(frame_count);
    }

    // Recovery
    {
        Scenario s(bench, figures, "recovery");
        for (int i = 0; i < 4; i++) {
            Job *job = s.make_job(i % 2 ? Job::Random : Job::Sequencer);
            job->gap = uniform(0, 500);
            s.expect_line(job);
        }
        s.drain();
        s.check(frame_count);
    }

    if (bench.rx.clock_errors) fail("forwarded clock lane wrong on %u clocks", bench.rx.clock_errors);
    if (bench.start_checks() == 0) fail("no frame start seen on the lanes");

    printf("figures: %u good frames, %u spoiled frames, %u receiver locks\n", figures.frames_good, figures.frames_bad,
           bench.rx.lock_count);
    printf("figures: %llu core edges with a port ready during a link reset\n",
           (unsigned long long)bench.ready_in_link_reset());
    printf("figures: ports closed at least %.0f ns before a link reset asserts\n", bench.min_close_lead() / 1000.0);
    printf("figures: six-lane start checked on %u frames, %d back-to-back frames with 4 idle slots\n",
           bench.start_checks(), figures.tight_pairs);
    printf("figures: core lead over the link, sequencer rate %.0f ns (%.1f slots), random stalls %.0f ns\n",
           figures.min_lead_sequencer / 1000.0, figures.min_lead_sequencer / (kSlot * bench.link_period()),
           figures.min_lead_random / 1000.0);
    printf("figures: first row to start word at most %.0f ns, line in silicon time at most %.2f us\n",
           figures.max_start_latency / 1000.0, figures.max_silicon_time / 1e6);
    for (const auto &error : bench.rx.errors) printf("receiver: %s\n", error.c_str());

    if (figures.min_lead_sequencer <= 0.0) fail("the link overtook the core at sequencer rate");
    if (failures) {
        printf("FAIL tb_link_side: %s side, %d errors\n", side_text, failures);
        return 1;
    }
    printf("PASS tb_link_side: %s side\n", side_text);
    return 0;
}
