// Download protocol engine and host
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <optional>
#include <vector>

#include "rme/directory.h"
#include "rme/memory.h"

namespace rme {

constexpr int frame_header_bytes = 16;
constexpr int frame_data_max = 1024;
constexpr uint16_t ethertype_download = 0x88B5;

enum class FrameType : uint8_t {
    session_start = 0x01,
    object_start = 0x02,
    object_data = 0x03,
    object_end = 0x04,
    object_free = 0x05,
    page_data = 0x06,
    acknowledge = 0x81,
    replay = 0x82,
    refused = 0x83,
    status = 0x84,
};

enum class Refusal : uint32_t {
    none = 0,
    pinned = 1,
    not_loading = 2,
    range = 3,
    page_busy = 4,
    format = 5,
};

// Status event codes (word 0 of a status frame's data)
enum class StatusEvent : uint32_t {
    core_reset = 1,      // arguments zero
    page_done = 2,       // page number, spoiled (0 or 1), spoil line
    corrupt_tile = 3,    // code, object, (tile row << 16) | (line << 8) | (color << 5) | column
    device_reset = 4,    // HyperRAM array lost, every entry and page freed
    page_refused = 5,    // page number, refusal reason, failing band or record
};

struct FrameHeader {
    uint8_t type = 0;
    uint8_t zero = 0;
    uint16_t length = 0;  // data bytes
    uint32_t sequence = 0;
    uint16_t session = 0;
    uint16_t object = 0;
    uint32_t argument = 0;  // address, offset or reason
};

// Download frame payload (header then data), without the Ethernet header or FCS
using Frame = std::vector<uint8_t>;

// Header bytes, big-endian fields; data appended as given (length field as given)
Frame encode_frame(const FrameHeader& header, const uint8_t* data = nullptr, size_t data_bytes = 0);
// Same with header.length set to data_bytes
Frame make_frame(FrameHeader header, const std::vector<uint8_t>& data = {});
// False when the payload is shorter than 16 bytes
bool decode_frame_header(const Frame& frame, FrameHeader& header);

using MacAddress = std::array<uint8_t, 6>;

// Byte range of a page that is queued or printing, for the page busy refusal
struct ByteRange {
    uint32_t begin = 0;
    uint32_t end = 0;  // exclusive
};

class Engine {
public:
    Engine();

    // Apply one received frame (its payload, after the MAC's checks) and return the
    // engine frames it causes, in send order: refused before acknowledge.
    // write_error makes the frame's HyperRAM write complete with an error.
    std::vector<Frame> receive(const Frame& frame, const MacAddress& source = {}, bool write_error = false);

    // Core reset: directory sweep, session unset, frames dropped until a session
    // start. Returns the first status frame with the reset event.
    Frame core_reset();
    // HyperRAM array lost: every entry and page freed. Returns the status frame.
    Frame device_reset();
    // Status frame with a running count in bytes 4 to 7
    Frame status_frame(StatusEvent event, uint32_t arg1 = 0, uint32_t arg2 = 0, uint32_t arg3 = 0);

    // Admission and release of one placement's object
    bool pin(uint16_t object);   // resident and pins below 8,191
    void unpin(uint16_t object);

    // Pages queued or printing
    void set_busy_pages(const std::vector<ByteRange>& pages) { busy_pages_ = pages; }

    const Directory& directory() const { return directory_; }
    Directory& directory() { return directory_; }
    const HyperRam& ram() const { return ram_; }
    HyperRam& ram() { return ram_; }
    bool session_set() const { return session_set_; }
    uint16_t session() const { return session_; }
    uint32_t expected() const { return expected_; }
    const MacAddress& host_address() const { return host_; }
    uint32_t status_count() const { return status_count_; }

private:
    Refusal process(const FrameHeader& header, const Frame& frame, bool apply);
    Frame reply(FrameType type, uint32_t sequence, uint16_t object = 0, uint32_t argument = 0) const;

    HyperRam ram_;
    Directory directory_;
    std::vector<ByteRange> busy_pages_;
    bool session_set_ = false;
    uint16_t session_ = 0;
    uint32_t expected_ = 0;
    uint32_t refused_count_ = 0;  // refused frames of the session, sent in every acknowledge
    bool replay_sent_ = false;
    MacAddress host_{};
    uint32_t status_count_ = 0;
};

// One object or page to download
struct DownloadObject {
    uint16_t number = 0;
    uint32_t base = 0;
    std::vector<uint8_t> bytes;
};
struct DownloadPage {
    uint32_t address = 0;
    std::vector<uint8_t> bytes;
};

// Host side: go-back-N with a window of 32 frames, resend from the oldest
// unacknowledged frame on a replay request or 2 ms after the last acknowledge.
// Nothing but the session start is sent until the session start is acknowledged.
// A refused frame, or an acknowledge whose refused count is above the host's own,
// marks the objects and pages of the frames concerned, and each marked one is sent
// again from its first frame once every frame sent before is acknowledged.
class Host {
public:
    static constexpr int window = 32;
    static constexpr uint64_t timeout_ns = 2000000;

    // Frames: session start, then per object start, data (1,024 bytes a frame), end,
    // then per page its data frames
    Host(uint16_t session, uint32_t first_sequence, const std::vector<DownloadObject>& objects,
         const std::vector<DownloadPage>& pages);

    // Every frame of the plan, numbered, as first sent, followed by any repeats
    const std::vector<Frame>& plan() const { return frames_; }

    // Next frame to send at time now, if the window or a resend allows one
    std::optional<Frame> poll(uint64_t now_ns);
    // Engine frame received at time now; frames of another session are ignored
    void receive(const Frame& frame, uint64_t now_ns);
    // After a core reset of the engine: start a new session and resend every unit
    // (object or page) that is not acknowledged in full or waits for a repeat, from
    // its first frame
    void restart(uint16_t session, uint32_t first_sequence, uint64_t now_ns);

    bool done() const { return acked_ == frames_.size() && repeats_waiting() == 0; }
    uint32_t next_unacked_sequence() const;
    size_t resends() const { return resends_; }
    const std::vector<Frame>& refusals() const { return refusals_; }
    // Refused frames of the session as the host counts them
    uint32_t refusals_counted() const { return refusals_counted_; }
    // Objects and pages waiting to be sent again, and those sent again so far
    size_t repeats_waiting() const;
    size_t repeats() const { return repeats_; }

private:
    void build(uint16_t session, uint32_t first_sequence);
    void add_unit(int unit);
    void mark(size_t frame_index);

    std::vector<DownloadObject> objects_;
    std::vector<DownloadPage> pages_;
    std::vector<Frame> frames_;
    std::vector<int> unit_of_;    // unit index of each frame, 0 for the session start
    std::vector<bool> repeat_;    // units to send again
    uint16_t session_ = 0;
    uint32_t first_sequence_ = 0;
    uint32_t sequence_ = 0;       // number of the next frame added to the plan
    size_t acked_ = 0;            // frames acknowledged
    size_t next_ = 0;             // next frame to send
    uint64_t last_ack_ns_ = 0;
    size_t resends_ = 0;
    size_t repeats_ = 0;
    uint32_t refusals_counted_ = 0;
    std::vector<Frame> refusals_;
};

// Merge consecutive acknowledges in a list of engine frames, keeping the last
std::vector<Frame> merge_acknowledges(const std::vector<Frame>& frames);

}  // namespace rme
