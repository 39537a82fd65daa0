// Download host protocol tests
#include "check.h"
#include "reference.h"
#include "rme.h"

enum : uint8_t {
    session_start = 0x01,
    object_start = 0x02,
    object_data = 0x03,
    object_end = 0x04,
    acknowledge = 0x81,
    refused = 0x83,
};

const rme::MacAddress host_mac = {0x02, 0x00, 0x5E, 0x10, 0x20, 0x30};
const uint16_t session = 3;
const uint32_t first_sequence = 500;

static std::vector<uint8_t> pattern(size_t size, uint8_t seed)
{
    std::vector<uint8_t> bytes(size);
    for (size_t i = 0; i < size; i++)
        bytes[i] = static_cast<uint8_t>(seed + 11 * i);
    return bytes;
}

// Objects 5 (2,048 bytes) and 6 (1,024 bytes): session start, 4 frames, 3 frames
static rme::Host two_objects(uint8_t seed = 1, uint16_t number = session, uint32_t first = first_sequence)
{
    std::vector<rme::DownloadObject> objects = {{5, 0x20000, pattern(2048, seed)},
                                                {6, 0x30000, pattern(1024, uint8_t(seed + 1))}};
    return rme::Host(number, first, objects, {});
}

// Engine frame built by hand
static rme::Frame reply(uint8_t type, uint32_t sequence, uint16_t object = 0, uint32_t argument = 0)
{
    rme::FrameHeader header;
    header.type = type;
    header.sequence = sequence;
    header.session = session;
    header.object = object;
    header.argument = argument;
    return rme::encode_frame(header);
}

static uint8_t type_of(const rme::Frame& frame) { return frame.empty() ? 0 : frame[0]; }
static uint32_t sequence_of(const rme::Frame& frame) { return ref::word_at(frame, 4); }

// Every frame the host may send now
static std::vector<rme::Frame> drain(rme::Host& host, uint64_t now)
{
    std::vector<rme::Frame> sent;
    while (std::optional<rme::Frame> frame = host.poll(now))
        sent.push_back(*frame);
    return sent;
}

// One exchange: every frame the host may send, and the engine's answers merged as
// the engine's transmit queue merges them; refused frames pass only if kept
static int exchange(rme::Host& host, rme::Engine& engine, bool keep_refused, uint64_t now)
{
    std::vector<rme::Frame> answers;
    for (const rme::Frame& frame : drain(host, now))
        for (const rme::Frame& answer : engine.receive(frame, host_mac))
            answers.push_back(answer);
    int refusals = 0;
    for (const rme::Frame& answer : rme::merge_acknowledges(answers)) {
        refusals += type_of(answer) == refused;
        if (keep_refused || type_of(answer) != refused)
            host.receive(answer, now);
    }
    return refusals;
}

// Exchanges until the host is done, at most 100
static bool finish(rme::Host& host, rme::Engine& engine, bool keep_refused, uint64_t& now)
{
    for (int round = 0; round < 100 && !host.done(); round++, now += 10000)
        exchange(host, engine, keep_refused, now);
    return host.done();
}

TEST(session_start_goes_alone_until_acknowledged)
{
    rme::Host host = two_objects();
    std::vector<rme::Frame> sent = drain(host, 0);
    REQUIRE(sent.size() == 1);
    CHECK_EQ(type_of(sent[0]), session_start);
    CHECK_EQ(sequence_of(sent[0]), first_sequence);

    // an acknowledge that does not cover the session start opens nothing
    host.receive(reply(acknowledge, first_sequence), 1000);
    CHECK(drain(host, 1000).empty());

    // the time-out repeats the session start and nothing else
    sent = drain(host, rme::Host::timeout_ns + 10);
    REQUIRE(sent.size() == 1);
    CHECK_EQ(type_of(sent[0]), session_start);

    host.receive(reply(acknowledge, first_sequence + 1), rme::Host::timeout_ns + 20);
    sent = drain(host, rme::Host::timeout_ns + 20);
    CHECK_EQ(sent.size(), size_t(7));
    CHECK_EQ(type_of(sent.front()), object_start);
    CHECK_EQ(sequence_of(sent.front()), first_sequence + 1);
}

TEST(session_start_waits_again_after_restart)
{
    rme::Host host = two_objects();
    drain(host, 0);
    host.receive(reply(acknowledge, first_sequence + 1), 10);
    drain(host, 10);
    host.restart(uint16_t(session + 1), 9000, 20);
    std::vector<rme::Frame> sent = drain(host, 20);
    REQUIRE(sent.size() == 1);
    CHECK_EQ(type_of(sent[0]), session_start);
    CHECK_EQ(sequence_of(sent[0]), 9000u);
}

TEST(refused_frame_repeats_its_object)
{
    rme::Engine engine;
    uint64_t now = 0;
    rme::Host first = two_objects();
    REQUIRE(finish(first, engine, true, now));

    // object 5 pinned by a page: its new copy is refused, object 6 goes in
    rme::Host host = two_objects(40, session + 1, 700);
    REQUIRE(engine.pin(5));
    CHECK_EQ(exchange(host, engine, true, now), 0);
    CHECK_EQ(exchange(host, engine, true, now), 4);
    CHECK_EQ(host.refusals_counted(), 4u);
    CHECK_EQ(host.refusals().size(), size_t(4));
    CHECK(!host.done());
    CHECK_EQ(host.repeats_waiting(), size_t(1));
    CHECK(engine.ram().read(0x30000, 1024) == pattern(1024, 41));

    // the page prints and releases the object, and the repeat brings it in
    engine.unpin(5);
    CHECK(finish(host, engine, true, now));
    CHECK_EQ(host.repeats(), size_t(1));
    CHECK(engine.directory()[5].state == rme::EntryState::resident);
    CHECK(engine.ram().read(0x20000, 2048) == pattern(2048, 40));
}

// Refused frames lost on the way: the acknowledge's count reveals them
TEST(lost_refusals_found_by_the_acknowledge_count)
{
    rme::Engine engine;
    uint64_t now = 0;
    rme::Host first = two_objects();
    REQUIRE(finish(first, engine, true, now));

    rme::Host host = two_objects(80, session + 1, 700);
    REQUIRE(engine.pin(5));
    CHECK_EQ(exchange(host, engine, false, now), 0);
    CHECK_EQ(exchange(host, engine, false, now), 4);
    CHECK(host.refusals().empty());
    CHECK_EQ(host.refusals_counted(), 4u);
    CHECK(!host.done());
    CHECK_EQ(host.repeats_waiting(), size_t(2));

    // once the page releases object 5, both objects come in again, once each
    engine.unpin(5);
    CHECK(finish(host, engine, false, now));
    CHECK_EQ(host.repeats(), size_t(2));
    CHECK(engine.directory()[5].state == rme::EntryState::resident);
    CHECK(engine.ram().read(0x20000, 2048) == pattern(2048, 80));
}

// The repeats are acknowledged with the count unchanged and are not repeated
TEST(repeat_not_repeated_for_an_old_count)
{
    rme::Host host = two_objects();
    uint64_t now = 0;
    drain(host, now);
    host.receive(reply(acknowledge, first_sequence + 1, 0, 0), now);
    drain(host, now);

    // object 5's start refused and its refused frame lost
    host.receive(reply(acknowledge, first_sequence + 8, 0, 1), now);
    CHECK_EQ(host.refusals_counted(), 1u);
    CHECK_EQ(host.repeats_waiting(), size_t(2));

    std::vector<rme::Frame> sent = drain(host, now);
    CHECK_EQ(sent.size(), size_t(7));
    CHECK_EQ(host.repeats(), size_t(2));
    host.receive(reply(acknowledge, first_sequence + 15, 0, 1), now);
    CHECK_EQ(host.repeats_waiting(), size_t(0));
    CHECK(drain(host, now).empty());
    CHECK(host.done());
}

CHECK_MAIN()
