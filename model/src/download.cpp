// Download protocol engine and host
#include "rme/download.h"

#include <algorithm>

#include "bytes.h"

namespace rme {

Frame encode_frame(const FrameHeader& header, const uint8_t* data, size_t data_bytes)
{
    Frame frame;
    frame.push_back(header.type);
    frame.push_back(header.zero);
    append16(frame, header.length);
    append32(frame, header.sequence);
    append16(frame, header.session);
    append16(frame, header.object);
    append32(frame, header.argument);
    if (data_bytes)
        frame.insert(frame.end(), data, data + data_bytes);
    return frame;
}

Frame make_frame(FrameHeader header, const std::vector<uint8_t>& data)
{
    header.length = uint16_t(data.size());
    return encode_frame(header, data.data(), data.size());
}

bool decode_frame_header(const Frame& frame, FrameHeader& header)
{
    if (frame.size() < size_t(frame_header_bytes))
        return false;
    header.type = frame[0];
    header.zero = frame[1];
    header.length = load16(&frame[2]);
    header.sequence = load32(&frame[4]);
    header.session = load16(&frame[8]);
    header.object = load16(&frame[10]);
    header.argument = load32(&frame[12]);
    return true;
}

Engine::Engine() = default;

Frame Engine::reply(FrameType type, uint32_t sequence, uint16_t object, uint32_t argument) const
{
    FrameHeader header;
    header.type = uint8_t(type);
    header.sequence = sequence;
    header.session = session_;
    header.object = object;
    header.argument = argument;
    return encode_frame(header);
}

Frame Engine::status_frame(StatusEvent event, uint32_t arg1, uint32_t arg2, uint32_t arg3)
{
    std::vector<uint8_t> data;
    append32(data, uint32_t(event));
    append32(data, arg1);
    append32(data, arg2);
    append32(data, arg3);
    FrameHeader header;
    header.type = uint8_t(FrameType::status);
    header.sequence = status_count_++;
    header.session = session_set_ ? session_ : 0;
    return make_frame(header, data);
}

Frame Engine::core_reset()
{
    directory_.sweep();
    busy_pages_.clear();
    session_set_ = false;
    session_ = 0;
    expected_ = 0;
    replay_sent_ = false;
    refused_count_ = 0;
    return status_frame(StatusEvent::core_reset);
}

Frame Engine::device_reset()
{
    directory_.free_all();
    busy_pages_.clear();
    ram_.clear();
    return status_frame(StatusEvent::device_reset);
}

bool Engine::pin(uint16_t object)
{
    if (object >= directory_entries)
        return false;
    DirectoryEntry& entry = directory_[object];
    if (entry.state != EntryState::resident || entry.pins >= pin_count_max)
        return false;
    entry.pins++;
    return true;
}

void Engine::unpin(uint16_t object)
{
    if (object < directory_entries && directory_[object].pins)
        directory_[object].pins--;
}

Refusal Engine::process(const FrameHeader& header, const Frame& frame, bool apply)
{
    // format
    if (header.length % 4 || header.length > frame_data_max || size_t(frame_header_bytes) + header.length > frame.size())
        return Refusal::format;
    const uint8_t* data = frame.data() + frame_header_bytes;
    FrameType type = FrameType(header.type);
    bool object_frame = type == FrameType::object_start || type == FrameType::object_data ||
                        type == FrameType::object_end || type == FrameType::object_free;
    if (type != FrameType::session_start && type != FrameType::page_data && !object_frame)
        return Refusal::format;
    if (type == FrameType::object_start && header.length < 4)
        return Refusal::format;
    if (object_frame && header.object >= directory_entries)
        return Refusal::range;

    switch (type) {
    case FrameType::session_start:
        return Refusal::none;

    case FrameType::object_start: {
        DirectoryEntry& entry = directory_[header.object];
        if (entry.pins)
            return Refusal::pinned;
        uint64_t base = header.argument;
        uint64_t size = load32(data);
        if (base % 4 || size % 4 || size == 0 || base + size > hyperram_bytes || size / 4 > 0x1FFFFF)
            return Refusal::range;
        if (apply) {
            entry.base_words = uint32_t(base / 4);
            entry.size_words = uint32_t(size / 4);
            entry.state = EntryState::loading;
        }
        return Refusal::none;
    }

    case FrameType::object_data: {
        DirectoryEntry& entry = directory_[header.object];
        if (entry.state != EntryState::loading)
            return Refusal::not_loading;
        uint64_t offset = header.argument;
        if (offset % 4 || offset + header.length > entry.size_bytes())
            return Refusal::range;
        if (apply)
            ram_.write(uint32_t(entry.base_address() + offset), data, header.length);
        return Refusal::none;
    }

    case FrameType::object_end: {
        DirectoryEntry& entry = directory_[header.object];
        if (entry.state != EntryState::loading)
            return Refusal::not_loading;
        if (apply)
            entry.state = EntryState::resident;
        return Refusal::none;
    }

    case FrameType::object_free: {
        DirectoryEntry& entry = directory_[header.object];
        if (entry.pins)
            return Refusal::pinned;
        if (apply)
            entry.state = EntryState::free;
        return Refusal::none;
    }

    case FrameType::page_data: {
        uint64_t address = header.argument;
        if (address % 4 || address + header.length > hyperram_bytes)
            return Refusal::range;
        for (const ByteRange& page : busy_pages_)
            if (address < page.end && address + header.length > page.begin && header.length)
                return Refusal::page_busy;
        if (apply)
            ram_.write(uint32_t(address), data, header.length);
        return Refusal::none;
    }

    default:
        return Refusal::format;
    }
}

std::vector<Frame> Engine::receive(const Frame& frame, const MacAddress& source, bool write_error)
{
    std::vector<Frame> out;
    FrameHeader header;
    if (!decode_frame_header(frame, header))
        return out;
    bool start = header.type == uint8_t(FrameType::session_start);

    // a session start with a new number begins a session
    if (start && (!session_set_ || header.session != session_)) {
        session_set_ = true;
        session_ = header.session;
        expected_ = header.sequence + 1;
        replay_sent_ = false;
        refused_count_ = 0;
        host_ = source;
        out.push_back(reply(FrameType::acknowledge, expected_, 0, refused_count_));
        return out;
    }
    if (!session_set_ || header.session != session_)
        return out;

    // sequence check
    uint32_t ahead = header.sequence - expected_;
    if (ahead != 0) {
        if (ahead < 0x80000000u) {
            if (!replay_sent_) {
                replay_sent_ = true;
                out.push_back(reply(FrameType::replay, expected_));
            }
        } else {
            out.push_back(reply(FrameType::acknowledge, expected_, 0, refused_count_));
        }
        return out;
    }

    // a failed write leaves e at this frame
    bool writes = header.type == uint8_t(FrameType::object_data) || header.type == uint8_t(FrameType::page_data);
    if (write_error && writes) {
        if (process(header, frame, false) == Refusal::none) {
            replay_sent_ = true;
            out.push_back(reply(FrameType::replay, expected_));
            return out;
        }
    }

    if (start)
        host_ = source;
    Refusal refusal = process(header, frame, true);
    if (refusal != Refusal::none) {
        refused_count_++;
        out.push_back(reply(FrameType::refused, header.sequence, header.object, uint32_t(refusal)));
    }
    expected_++;
    replay_sent_ = false;
    out.push_back(reply(FrameType::acknowledge, expected_, 0, refused_count_));
    return out;
}

std::vector<Frame> merge_acknowledges(const std::vector<Frame>& frames)
{
    std::vector<Frame> out;
    for (const Frame& frame : frames) {
        bool ack = !frame.empty() && frame[0] == uint8_t(FrameType::acknowledge);
        if (ack && !out.empty() && out.back()[0] == uint8_t(FrameType::acknowledge))
            out.back() = frame;
        else
            out.push_back(frame);
    }
    return out;
}

Host::Host(uint16_t session, uint32_t first_sequence, const std::vector<DownloadObject>& objects,
           const std::vector<DownloadPage>& pages)
    : objects_(objects), pages_(pages)
{
    build(session, first_sequence);
}

void Host::add_unit(int unit)
{
    auto add = [&](FrameHeader header, const std::vector<uint8_t>& data) {
        header.sequence = sequence_++;
        header.session = session_;
        frames_.push_back(make_frame(header, data));
        unit_of_.push_back(unit);
    };

    if (unit == 0) {
        FrameHeader start;
        start.type = uint8_t(FrameType::session_start);
        add(start, {});
    } else if (size_t(unit) <= objects_.size()) {
        const DownloadObject& object = objects_[size_t(unit) - 1];
        FrameHeader header;
        header.object = object.number;
        header.type = uint8_t(FrameType::object_start);
        header.argument = object.base;
        std::vector<uint8_t> size;
        append32(size, uint32_t(object.bytes.size()));
        add(header, size);
        for (size_t offset = 0; offset < object.bytes.size(); offset += frame_data_max) {
            size_t end = std::min(object.bytes.size(), offset + frame_data_max);
            header.type = uint8_t(FrameType::object_data);
            header.argument = uint32_t(offset);
            add(header, std::vector<uint8_t>(object.bytes.begin() + offset, object.bytes.begin() + end));
        }
        header.type = uint8_t(FrameType::object_end);
        header.argument = 0;
        add(header, {});
    } else {
        const DownloadPage& page = pages_[size_t(unit) - 1 - objects_.size()];
        for (size_t offset = 0; offset < page.bytes.size(); offset += frame_data_max) {
            size_t end = std::min(page.bytes.size(), offset + frame_data_max);
            FrameHeader header;
            header.type = uint8_t(FrameType::page_data);
            header.argument = page.address + uint32_t(offset);
            add(header, std::vector<uint8_t>(page.bytes.begin() + offset, page.bytes.begin() + end));
        }
    }
}

void Host::build(uint16_t session, uint32_t first_sequence)
{
    frames_.clear();
    unit_of_.clear();
    session_ = session;
    first_sequence_ = first_sequence;
    sequence_ = first_sequence;
    acked_ = 0;
    next_ = 0;
    refusals_counted_ = 0;
    repeat_.assign(1 + objects_.size() + pages_.size(), false);
    for (size_t unit = 0; unit < repeat_.size(); unit++)
        add_unit(int(unit));
}

uint32_t Host::next_unacked_sequence() const { return first_sequence_ + uint32_t(acked_); }

size_t Host::repeats_waiting() const { return size_t(std::count(repeat_.begin(), repeat_.end(), true)); }

void Host::mark(size_t frame_index)
{
    if (frame_index < unit_of_.size() && unit_of_[frame_index] != 0)
        repeat_[size_t(unit_of_[frame_index])] = true;
}

std::optional<Frame> Host::poll(uint64_t now_ns)
{
    // send the marked units again once the window is empty
    if (acked_ == frames_.size() && repeats_waiting()) {
        for (size_t unit = 1; unit < repeat_.size(); unit++)
            if (repeat_[unit]) {
                repeat_[unit] = false;
                add_unit(int(unit));
                repeats_++;
            }
        last_ack_ns_ = now_ns;
    }
    if (done())
        return std::nullopt;

    // resend from the oldest frame after the time-out
    if (next_ > acked_ && now_ns - last_ack_ns_ >= timeout_ns) {
        next_ = acked_;
        last_ack_ns_ = now_ns;
        resends_++;
    }

    // the session start goes alone until it is acknowledged
    size_t limit = acked_ == 0 ? 1 : size_t(window);
    if (next_ < frames_.size() && next_ - acked_ < limit) {
        if (next_ == acked_)
            last_ack_ns_ = now_ns;
        return frames_[next_++];
    }
    return std::nullopt;
}

void Host::receive(const Frame& frame, uint64_t now_ns)
{
    FrameHeader header;
    if (!decode_frame_header(frame, header) || header.session != session_)
        return;
    size_t index = size_t(header.sequence - first_sequence_);
    switch (FrameType(header.type)) {
    case FrameType::acknowledge:
        if (index > acked_ && index <= frames_.size()) {
            // refusals lost on the way: repeat what this acknowledge newly covers, and
            // take its count so that the same gap is not repeated again
            if (int32_t(header.argument - refusals_counted_) > 0) {
                for (size_t k = acked_; k < index; k++)
                    mark(k);
                refusals_counted_ = header.argument;
            }
            acked_ = index;
            last_ack_ns_ = now_ns;
            if (next_ < acked_)
                next_ = acked_;
        }
        break;
    case FrameType::replay:
        if (index >= acked_ && index < frames_.size()) {
            if (index > acked_)
                last_ack_ns_ = now_ns;
            acked_ = index;
            next_ = index;
            resends_++;
        }
        break;
    case FrameType::refused:
        refusals_.push_back(frame);
        refusals_counted_++;
        mark(index);
        break;
    default:
        break;
    }
}

void Host::restart(uint16_t session, uint32_t first_sequence, uint64_t now_ns)
{
    // keep the units not acknowledged in full or marked for a repeat
    for (size_t k = acked_; k < frames_.size(); k++)
        mark(k);
    std::vector<DownloadObject> objects;
    std::vector<DownloadPage> pages;
    for (size_t unit = 1; unit < repeat_.size(); unit++) {
        if (!repeat_[unit])
            continue;
        if (unit <= objects_.size())
            objects.push_back(objects_[unit - 1]);
        else
            pages.push_back(pages_[unit - 1 - objects_.size()]);
    }
    objects_ = objects;
    pages_ = pages;
    build(session, first_sequence);
    last_ack_ns_ = now_ns;
}

}  // namespace rme
