// Object directory testbench
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vrme_directory.h"
#include "../coverage.h"

namespace {

enum Op { lookup = 0, pin = 1, unpin = 2, start = 3, end = 4, release_entry = 5 };
enum State { state_free = 0, state_loading = 1, state_resident = 2 };
enum PortIndex { port_d = 0, port_s = 1, port_f = 2 };

const char* port_name[3] = {"D", "S", "F"};
const char* op_name[6] = {"lookup", "pin", "unpin", "start", "end", "free"};
constexpr int entries = 2048;
constexpr int pin_limit = 8191;

using Rng = std::mt19937;
int pick(Rng& rng, int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); }
bool chance(Rng& rng, double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

struct Entry {
    uint32_t base = 0;
    int state = state_free;
    int pins = 0;
    uint32_t size = 0;

    bool operator==(const Entry& other) const
    {
        return base == other.base && state == other.state && pins == other.pins && size == other.size;
    }
};

std::string describe(const Entry& entry)
{
    char text[96];
    std::snprintf(text, sizeof text, "{base 0x%06x state %d pins %d size 0x%06x}", entry.base, entry.state,
                  entry.pins, entry.size);
    return text;
}

struct Request {
    int op = lookup;
    int object = 0;
    uint32_t address = 0;
    uint32_t size = 0;
    uint64_t granted = 0;
};

struct Response {
    bool ok = false;
    Entry before;
    bool reserved_zero = true;
};

// Reference directory, every operation applied whole in grant order
struct Reference {
    std::vector<Entry> entry = std::vector<Entry>(entries);

    bool apply(const Request& request)
    {
        Entry& e = entry[request.object];
        switch (request.op) {
        case pin:
            if (e.state != state_resident || e.pins >= pin_limit)
                return false;
            e.pins++;
            return true;
        case unpin:
            if (e.pins == 0)
                return false;
            e.pins--;
            return true;
        case start:
            if (e.pins != 0)
                return false;
            e.state = state_loading;
            e.base = request.address;
            e.size = request.size;
            return true;
        case end:
            if (e.state != state_loading)
                return false;
            e.state = state_resident;
            return true;
        case release_entry:
            if (e.pins != 0)
                return false;
            e.state = state_free;
            return true;
        default:
            return true;
        }
    }

    void sweep()
    {
        for (Entry& e : entry) {
            if (e.state == state_loading)
                e.state = state_free;
            e.pins = 0;
        }
    }

    // Clear writes the whole entry to zero, so power-up leaves no undefined fields
    void clear()
    {
        for (Entry& e : entry)
            e = Entry();
    }
};

struct Port {
    bool holding = false;
    Request request;
    uint64_t waiting_since = 0;
    std::deque<Request> in_flight;
    std::deque<Response> responses;  // kept for directed checks
    uint64_t granted = 0;
    uint64_t last_grant = 0;
    uint64_t longest_wait = 0;
};

class Bench {
public:
    explicit Bench(uint32_t seed) : rng(seed)
    {
        top = new Vrme_directory;
        top->clk = 0;
        top->rst = 0;
        top->clear = 0;
        idle_ports();
        top->eval();
    }
    ~Bench()
    {
        top->final();
        write_coverage();
        delete top;
    }

    Rng rng;
    Reference ref;
    Port port[3];
    uint64_t cycle = 0;
    std::string error;
    bool clear_now = false;
    bool clear_due = false;
    uint64_t clear_cycle = 0;
    bool in_reset = false;
    uint64_t responses_checked = 0;
    uint64_t bypass_one = 0, bypass_two = 0;

    bool failed() const { return !error.empty(); }

    // A clear outlasts a core reset once its walk has marked entry 0, at the edge that
    // ends the third clock after the pulse.
    bool lasting_clear() const { return cycle >= clear_cycle + 4; }

    void fail(const std::string& text)
    {
        if (error.empty()) {
            error = "cycle " + std::to_string(cycle) + ": " + text;
            std::printf("  error: %s\n", error.c_str());
        }
    }

    // One core clock: drive, settle, check, then the rising edge
    void step()
    {
        drive();
        top->clk = 0;
        top->eval();
        observe();
        top->clk = 1;
        top->eval();
        cycle++;
        top->clear = 0;
    }

    void reset(int cycles)
    {
        if (getenv("DIR_TRACE"))
            std::printf("  trace: reset at %llu busy %d\n", (unsigned long long)cycle, int(top->busy));
        top->rst = 1;
        top->clk = 0;
        top->eval();
        in_reset = true;
        for (Port& p : port) {
            p.holding = false;
            p.in_flight.clear();
        }
        if (clear_due && lasting_clear())
            ref.clear();
        clear_due = false;
        ref.sweep();
        for (int i = 0; i < cycles; i++)
            step();
        top->rst = 0;
        in_reset = false;
    }

    void request(int index, const Request& r)
    {
        port[index].holding = true;
        port[index].request = r;
        port[index].waiting_since = cycle;
    }

    void pulse_clear()
    {
        clear_now = true;
        if (getenv("DIR_TRACE"))
            std::printf("  trace: clear at %llu busy %d\n", (unsigned long long)cycle, int(top->busy));
    }

    bool busy() const { return top->busy; }

    void wait_idle(uint64_t limit = 10000)
    {
        uint64_t until = cycle + limit;
        while (!failed() && cycle < until) {
            bool pending = false;
            for (Port& p : port)
                pending |= p.holding || !p.in_flight.empty();
            if (!pending && !busy() && !clear_due)
                return;
            step();
        }
        if (!failed())
            fail("directory did not go idle");
    }

    // Read every entry back through the fetcher port
    void read_back()
    {
        for (int object = 0; object < entries && !failed(); object++) {
            Request r;
            r.op = lookup;
            r.object = object;
            request(port_f, r);
            while (port[port_f].holding && !failed())
                step();
        }
        wait_idle();
    }

private:
    Vrme_directory* top;

    void idle_ports()
    {
        top->d_req_valid = 0;
        top->s_req_valid = 0;
        top->f_req_valid = 0;
    }

    void drive()
    {
        top->clear = clear_now;
        if (clear_now) {
            clear_now = false;
            clear_due = true;
            clear_cycle = cycle;
        }
        top->d_req_valid = port[port_d].holding;
        top->d_req_op = port[port_d].request.op;
        top->d_req_object = port[port_d].request.object;
        top->d_req_address = port[port_d].request.address;
        top->d_req_size = port[port_d].request.size;
        top->s_req_valid = port[port_s].holding;
        top->s_req_op = port[port_s].request.op;
        top->s_req_object = port[port_s].request.object;
        top->s_req_address = port[port_s].request.address;
        top->s_req_size = port[port_s].request.size;
        top->f_req_valid = port[port_f].holding;
        top->f_req_op = port[port_f].request.op;
        top->f_req_object = port[port_f].request.object;
        top->f_req_address = port[port_f].request.address;
        top->f_req_size = port[port_f].request.size;
    }

    static Entry unpack(const VlWide<3>& bits, bool& reserved_zero)
    {
        uint64_t low = uint64_t(bits[0]) | uint64_t(bits[1]) << 32;
        Entry e;
        e.base = uint32_t(low & 0x1FFFFF);
        e.state = int((low >> 21) & 3);
        e.pins = int((low >> 23) & 0x1FFF);
        e.size = uint32_t((low >> 36) & 0x1FFFFF);
        reserved_zero = (low >> 57) == 0 && (bits[2] & 0xFF) == 0;
        return e;
    }

    void observe()
    {
        bool ready[3] = {bool(top->d_req_ready), bool(top->s_req_ready), bool(top->f_req_ready)};
        bool valid[3] = {port[port_d].holding, port[port_s].holding, port[port_f].holding};
        bool rsp_valid[3] = {bool(top->d_rsp_valid), bool(top->s_rsp_valid), bool(top->f_rsp_valid)};
        bool rsp_ok[3] = {bool(top->d_rsp_ok), bool(top->s_rsp_ok), bool(top->f_rsp_ok)};
        const VlWide<3>* rsp_entry[3] = {&top->d_rsp_entry, &top->s_rsp_entry, &top->f_rsp_entry};

        // check ready against busy and the fixed priority
        bool want[3];
        want[port_d] = !top->busy;
        want[port_s] = !top->busy && !valid[port_d];
        want[port_f] = !top->busy && !valid[port_d] && !valid[port_s];
        if (!in_reset)
            for (int p = 0; p < 3; p++)
                if (ready[p] != want[p])
                    fail(std::string("port ") + port_name[p] + " ready " + std::to_string(ready[p]) +
                         " with busy " + std::to_string(int(top->busy)) + ", expected " + std::to_string(want[p]));
        if (in_reset)
            for (int p = 0; p < 3; p++)
                if (ready[p])
                    fail(std::string("port ") + port_name[p] + " ready during reset");

        // responses, in order, two clocks after the grant
        for (int p = 0; p < 3; p++) {
            if (!rsp_valid[p])
                continue;
            if (port[p].in_flight.empty()) {
                fail(std::string("response on port ") + port_name[p] + " without a request");
                continue;
            }
            Request r = port[p].in_flight.front();
            port[p].in_flight.pop_front();
            if (cycle - r.granted != 2)
                fail(std::string("port ") + port_name[p] + " response after " + std::to_string(cycle - r.granted) +
                     " clocks");
            Response got;
            got.ok = rsp_ok[p];
            got.before = unpack(*rsp_entry[p], got.reserved_zero);
            Entry before = ref.entry[r.object];
            bool ok = ref.apply(r);
            responses_checked++;
            if (!(got.before == before) || !got.reserved_zero)
                fail(std::string("port ") + port_name[p] + " " + op_name[r.op] + " of entry " +
                     std::to_string(r.object) + " returned " + describe(got.before) +
                     (got.reserved_zero ? "" : " with reserved bits set") + ", reference " + describe(before));
            else if (r.op != lookup && got.ok != ok)
                fail(std::string("port ") + port_name[p] + " " + op_name[r.op] + " of entry " +
                     std::to_string(r.object) + " " + describe(before) + " ok " + std::to_string(got.ok) +
                     ", expected " + std::to_string(ok));
            port[p].responses.push_back(got);
        }

        // grants
        int grants = 0;
        for (int p = 0; p < 3; p++) {
            if (!(valid[p] && ready[p]))
                continue;
            grants++;
            Request r = port[p].request;
            r.granted = cycle;
            count_bypass(r);
            port[p].in_flight.push_back(r);
            port[p].holding = false;
            port[p].granted++;
            port[p].last_grant = cycle;
            uint64_t wait = cycle - port[p].waiting_since;
            if (wait > port[p].longest_wait)
                port[p].longest_wait = wait;
        }
        if (grants > 1)
            fail("more than one grant in a clock");

        // apply a clear once the requests granted up to its own clock have finished and it
        // outlasts a reset
        if (clear_due) {
            bool empty = true;
            for (Port& q : port)
                empty &= q.in_flight.empty();
            if (empty && lasting_clear()) {
                if (getenv("DIR_TRACE"))
                    std::printf("  trace: reference cleared at %llu\n", (unsigned long long)cycle);
                ref.clear();
                clear_due = false;
            }
        }

    }

    // Count requests that meet an update of their entry one or two clocks ahead
    std::deque<std::pair<uint64_t, Request>> recent;
    void count_bypass(const Request& r)
    {
        for (const auto& [granted, older] : recent) {
            if (older.object != r.object || older.op == lookup)
                continue;
            if (cycle - granted == 1)
                bypass_one++;
            else if (cycle - granted == 2)
                bypass_two++;
        }
        recent.push_back({cycle, r});
        while (!recent.empty() && cycle - recent.front().first > 2)
            recent.pop_front();
    }
};

// ---------------------------------------------------------------------------
// Cases

using Case = std::function<void(Bench&)>;

Request make(int op, int object, uint32_t address = 0, uint32_t size = 0)
{
    Request r;
    r.op = op;
    r.object = object;
    r.address = address;
    r.size = size;
    return r;
}

void power_up(Bench& bench)
{
    bench.reset(3);
    bench.pulse_clear();
    bench.step();
    bench.wait_idle(8000);
}

// Issue one request and wait for its response
Response single(Bench& bench, int port, const Request& r)
{
    bench.request(port, r);
    size_t before = bench.port[port].responses.size();
    for (int i = 0; i < 20 && bench.port[port].responses.size() == before && !bench.failed(); i++)
        bench.step();
    if (bench.port[port].responses.size() == before) {
        bench.fail("no response");
        return Response();
    }
    return bench.port[port].responses.back();
}

void make_resident(Bench& bench, int object, uint32_t address, uint32_t size)
{
    single(bench, port_d, make(start, object, address, size));
    single(bench, port_d, make(end, object));
}

Response last(Bench& bench, int port)
{
    if (bench.port[port].responses.empty()) {
        bench.fail(std::string("no response on port ") + port_name[port]);
        return Response();
    }
    return bench.port[port].responses.back();
}

// Requests granted on given clocks, each (clock offset, port, request)
struct Timed {
    int offset;
    int port;
    Request request;
};

void timed(Bench& bench, const std::vector<Timed>& schedule)
{
    uint64_t base = bench.cycle;
    size_t next = 0;
    std::vector<uint64_t> granted_before(3);
    for (int p = 0; p < 3; p++)
        granted_before[p] = bench.port[p].granted;
    while (next < schedule.size() && !bench.failed()) {
        while (next < schedule.size() && bench.cycle == base + uint64_t(schedule[next].offset)) {
            bench.request(schedule[next].port, schedule[next].request);
            next++;
        }
        bench.step();
        for (int p = 0; p < 3; p++)
            if (bench.port[p].holding)
                bench.fail(std::string("directed request on port ") + port_name[p] + " not granted in its clock");
    }
    bench.wait_idle();
}

void case_power_up(Bench& bench)
{
    bench.reset(3);
    for (int i = 0; i < 5; i++)
        bench.step();
    uint64_t pulse = bench.cycle;
    bench.pulse_clear();
    bench.step();
    bench.wait_idle(8000);
    uint64_t busy_cycles = bench.cycle - pulse;
    std::printf("    ready %llu clocks after a clear pulsed during the sweep\n", (unsigned long long)busy_cycles);
    if (busy_cycles < entries + 1)
        bench.fail("clear walk ended after " + std::to_string(busy_cycles) + " clocks");
    bench.read_back();
}

// Object end, a gap or another entry, then a pin of the same entry two clocks later
void case_read_meets_write(Bench& bench)
{
    power_up(bench);
    for (int variant = 0; variant < 4 && !bench.failed(); variant++) {
        bench.reset(2);
        bench.wait_idle(4000);
        single(bench, port_d, make(start, 0, 0x1000, 0x40));
        single(bench, port_d, make(release_entry, 1));
        bool lookup_between = variant & 1;
        bool pin_last = !(variant & 2);
        std::vector<Timed> schedule = {{0, port_d, make(end, 0)}};
        if (lookup_between)
            schedule.push_back({1, port_f, make(lookup, 1)});
        schedule.push_back({2, pin_last ? port_s : port_f, make(pin_last ? pin : lookup, 0)});
        timed(bench, schedule);
        Response seen = last(bench, pin_last ? port_s : port_f);
        if (pin_last && !seen.ok)
            bench.fail("check and pin two clocks behind object end refused");
        if (seen.before.state != state_resident)
            bench.fail("request two clocks behind object end saw state " + std::to_string(seen.before.state));
        Response check = single(bench, port_f, make(lookup, 0));
        if (check.before.state != state_resident || check.before.pins != (pin_last ? 1 : 0))
            bench.fail("entry 0 after the directed case " + describe(check.before));
        std::printf("    object end, %s, then %s: %s\n", lookup_between ? "lookup of entry 1" : "gap",
                    pin_last ? "check and pin" : "lookup", bench.failed() ? "failed" : "ok");
        if (pin_last)
            single(bench, port_s, make(unpin, 0));
    }
}

// Update and a request for the same entry in the next clock
void case_back_to_back(Bench& bench)
{
    power_up(bench);
    for (int i = 0; i < 4; i++)
        bench.step();
    timed(bench, {{0, port_d, make(start, 0, 0x2222, 0x10)}, {1, port_f, make(lookup, 0)}});
    if (last(bench, port_f).before.state != state_loading)
        bench.fail("lookup right behind object start did not see loading");
    single(bench, port_d, make(end, 0));
    timed(bench, {{0, port_s, make(pin, 0)}, {1, port_d, make(start, 0, 0x3333, 0x20)}});
    if (last(bench, port_d).ok)
        bench.fail("object start right behind a check and pin was accepted");
    Response check = single(bench, port_f, make(lookup, 0));
    if (check.before.state != state_resident || check.before.pins != 1 || check.before.base != 0x2222)
        bench.fail("entry 0 after start behind pin " + describe(check.before));
    // three updates of one entry in consecutive clocks
    timed(bench, {{0, port_s, make(pin, 0)}, {1, port_s, make(pin, 0)}, {2, port_s, make(unpin, 0)},
                  {3, port_f, make(lookup, 0)}});
    if (last(bench, port_f).before.pins != 2)
        bench.fail("pin, pin, unpin in consecutive clocks gave pins " +
                   std::to_string(last(bench, port_f).before.pins));
}

void case_pin_limit(Bench& bench)
{
    power_up(bench);
    make_resident(bench, 7, 0x100, 0x80);
    for (int i = 0; i < pin_limit && !bench.failed(); i++) {
        bench.request(port_s, make(pin, 7));
        bench.step();
    }
    bench.wait_idle();
    Response over = single(bench, port_s, make(pin, 7));
    if (over.ok || over.before.pins != pin_limit)
        bench.fail("pin at the limit: ok " + std::to_string(over.ok) + " " + describe(over.before));
    Response restart = single(bench, port_d, make(start, 7, 0, 4));
    if (restart.ok)
        bench.fail("object start of a pinned entry accepted");
    for (int i = 0; i < pin_limit && !bench.failed(); i++) {
        bench.request(port_s, make(unpin, 7));
        bench.step();
    }
    bench.wait_idle();
    Response under = single(bench, port_s, make(unpin, 7));
    if (under.ok || under.before.pins != 0)
        bench.fail("unpin at zero: ok " + std::to_string(under.ok) + " " + describe(under.before));
}

void case_sweep(Bench& bench)
{
    power_up(bench);
    make_resident(bench, 2, 0x1000, 0x40);
    single(bench, port_s, make(pin, 2));
    single(bench, port_s, make(pin, 2));
    single(bench, port_d, make(start, 1, 0x2000, 0x10));
    make_resident(bench, 2047, 0x1FFFF0, 0x10);
    single(bench, port_s, make(pin, 2047));
    single(bench, port_d, make(start, 2046, 0x1FFF00, 0x10));
    single(bench, port_d, make(start, 5, 0x3000, 0x10));
    single(bench, port_d, make(end, 5));
    single(bench, port_d, make(release_entry, 5));
    bench.reset(2);
    bench.wait_idle(4000);
    bench.read_back();
    Response r2 = single(bench, port_f, make(lookup, 2));
    Response r1 = single(bench, port_f, make(lookup, 1));
    if (r2.before.state != state_resident || r2.before.pins != 0 || r2.before.base != 0x1000)
        bench.fail("resident entry after sweep " + describe(r2.before));
    if (r1.before.state != state_free)
        bench.fail("loading entry after sweep " + describe(r1.before));
    Response last_pinned = single(bench, port_f, make(lookup, 2047));
    Response last_loading = single(bench, port_f, make(lookup, 2046));
    if (last_pinned.before.pins != 0 || last_loading.before.state != state_free)
        bench.fail("entries 2046 and 2047 after sweep " + describe(last_loading.before) + " " +
                   describe(last_pinned.before));
}

// Core reset right behind writes, for every phase of the pipeline
void case_reset_phases(Bench& bench)
{
    power_up(bench);
    for (int phase = 0; phase < 4 && !bench.failed(); phase++) {
        make_resident(bench, 3, 0x40, 0x40);
        bench.request(port_s, make(pin, 3));
        for (int i = 0; i < phase; i++)
            bench.step();
        bench.reset(1);
        bench.wait_idle(4000);
        Response r = single(bench, port_f, make(lookup, 3));
        if (r.before.state != state_resident || r.before.pins != 0)
            bench.fail("entry after reset in phase " + std::to_string(phase) + " " + describe(r.before));
    }
}

// Random requests on every port, with resets and clears
void random_traffic(Bench& bench, uint64_t clocks, bool spaced)
{
    double rate[3] = {0.5, 0.5, 0.5};
    int hot = 4;
    uint64_t phase_end = 0;
    uint64_t finish = bench.cycle + clocks;
    while (bench.cycle < finish && !bench.failed()) {
        if (bench.cycle >= phase_end) {
            phase_end = bench.cycle + uint64_t(pick(bench.rng, 200, 3000));
            for (double& r : rate) {
                int kind = pick(bench.rng, 0, 3);
                r = kind == 0 ? 1.0 : kind == 1 ? 0.6 : kind == 2 ? 0.25 : 0.05;
            }
            hot = pick(bench.rng, 1, 4);
        }
        if (!spaced && chance(bench.rng, 0.0004))
            bench.reset(pick(bench.rng, 1, 3));
        if (!spaced && chance(bench.rng, 0.0003))
            bench.pulse_clear();
        for (int p = 0; p < 3; p++) {
            if (bench.port[p].holding)
                continue;
            uint64_t spacing = spaced ? (p == port_d ? 3 : p == port_s ? 2 : 1) : 1;
            if (bench.port[p].granted && bench.cycle - bench.port[p].last_grant < spacing)
                continue;
            if (!chance(bench.rng, spaced ? 1.0 : rate[p]))
                continue;
            Request r;
            int weight = pick(bench.rng, 0, 10);
            r.op = weight < 2 ? lookup : weight < 5 ? pin : weight < 7 ? unpin : weight < 8 ? start : weight < 10 ? end
                                                                                                               : release_entry;
            r.object = chance(bench.rng, 0.9) ? pick(bench.rng, 0, hot - 1) : pick(bench.rng, 0, entries - 1);
            r.address = uint32_t(pick(bench.rng, 0, 0x1FFFFF));
            r.size = uint32_t(pick(bench.rng, 0, 0x1FFFFF));
            bench.request(p, r);
        }
        bench.step();
    }
    bench.wait_idle();
    bench.read_back();
}

void case_random(Bench& bench)
{
    power_up(bench);
    random_traffic(bench, 300000, false);
    std::printf("    %llu responses, %llu requests one clock and %llu two clocks behind an update of their entry\n",
                (unsigned long long)bench.responses_checked, (unsigned long long)bench.bypass_one,
                (unsigned long long)bench.bypass_two);
}

void case_spaced(Bench& bench)
{
    power_up(bench);
    for (Port& p : bench.port)
        p.longest_wait = 0;
    random_traffic(bench, 50000, true);
    std::printf("    longest wait D %llu, S %llu, F %llu clocks\n", (unsigned long long)bench.port[port_d].longest_wait,
                (unsigned long long)bench.port[port_s].longest_wait,
                (unsigned long long)bench.port[port_f].longest_wait);
    if (bench.port[port_f].longest_wait > 3)
        bench.fail("fetcher waited " + std::to_string(bench.port[port_f].longest_wait) +
                   " clocks with download and admission spaced 3 and 2 clocks");
}

// Core resets inside a clear walk, and inside the sweep after one
void case_clear_cut_by_reset(Bench& bench)
{
    power_up(bench);
    const int offsets[] = {4, 5, 6, 100, 2047, 2048, 2049, 2050, 2051};
    for (int offset : offsets) {
        for (int object = 0; object < 64; object += 7)
            make_resident(bench, object, uint32_t(0x1000 * object), 0x40);
        make_resident(bench, 2000, 0x100000, 0x40);
        single(bench, port_s, make(pin, 2000));
        uint64_t pulse = bench.cycle;
        bench.pulse_clear();
        while (bench.cycle < pulse + uint64_t(offset))
            bench.step();
        bench.reset(1);
        if (offset == 100) {
            // cut the sweep before and after it reads the mark
            bench.step();
            bench.reset(1);
            for (int i = 0; i < 3; i++)
                bench.step();
            bench.reset(2);
        }
        bench.wait_idle(8000);
        Response r = single(bench, port_f, make(lookup, 2000));
        if (r.before.state != state_free || r.before.pins != 0)
            bench.fail("reset " + std::to_string(offset) + " clocks after a clear left entry 2000 " +
                       describe(r.before));
        std::printf("    reset %d clocks after the clear: entry 2000 %s\n", offset, describe(r.before).c_str());
        if (bench.failed())
            return;
    }
    bench.read_back();
}

struct Named {
    const char* name;
    Case run;
};

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    uint32_t seed = 1;
    std::string only;
    for (int i = 1; i < argc; i++) {
        if (!std::strncmp(argv[i], "+seed=", 6))
            seed = uint32_t(std::strtoul(argv[i] + 6, nullptr, 0));
        if (!std::strncmp(argv[i], "+case=", 6))
            only = argv[i] + 6;
    }

    std::vector<Named> cases = {
        {"power_up", case_power_up},
        {"read_meets_write", case_read_meets_write},
        {"back_to_back", case_back_to_back},
        {"pin_limit", case_pin_limit},
        {"sweep", case_sweep},
        {"reset_phases", case_reset_phases},
        {"random", case_random},
        {"spaced", case_spaced},
        {"clear_cut_by_reset", case_clear_cut_by_reset},
    };

    std::string first_error;
    int run = 0;
    for (const Named& c : cases) {
        if (!only.empty() && only != c.name)
            continue;
        run++;
        std::printf("case %s (seed %u)\n", c.name, seed);
        Bench bench(seed);
        c.run(bench);
        std::printf("  %s after %llu clocks\n", bench.failed() ? "FAILED" : "ok", (unsigned long long)bench.cycle);
        if (bench.failed() && first_error.empty())
            first_error = std::string(c.name) + ": " + bench.error;
    }
    if (!run) {
        std::printf("FAIL rme_directory: no case named %s\n", only.c_str());
        return 1;
    }
    if (!first_error.empty()) {
        std::printf("FAIL rme_directory: %s\n", first_error.c_str());
        return 1;
    }
    std::printf("PASS rme_directory\n");
    return 0;
}
