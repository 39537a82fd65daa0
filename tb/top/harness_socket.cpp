// Socket mode support, included at the end of harness.cpp
#include <poll.h>
#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include <cerrno>
#include <cstring>
#include <deque>

namespace {

constexpr size_t kHeaderBytes = 16;
constexpr uint32_t kPayloadLimit = 1u << 20;
const char* const kSocketNames[2] = {"bytes.sock", "frames.sock"};

struct Message {
    char type = 0;
    int socket = 0;
    uint64_t time_ps = 0;
    std::vector<uint8_t> payload;
};

struct Sockets {
    int fd[2] = {-1, -1};
    std::string paths[2];
    std::deque<Message> waiting;
    Message current;
    std::string command;
    std::string argument;
    std::vector<uint8_t> outgoing;
    long long received[4] = {0, 0, 0, 0};  // W, R, C, X
    long long data_messages[2] = {0, 0};
    long long data_bytes[2] = {0, 0};
    bool ended = false;
};

Sockets sockets;

void put_le(uint8_t* at, uint64_t value, int bytes)
{
    for (int i = 0; i < bytes; i++)
        at[i] = uint8_t(value >> (8 * i));
}

uint64_t get_le(const uint8_t* at, int bytes)
{
    uint64_t value = 0;
    for (int i = bytes - 1; i >= 0; i--)
        value = value << 8 | at[i];
    return value;
}

bool read_exact(int fd, uint8_t* data, size_t count)
{
    while (count) {
        ssize_t got = ::recv(fd, data, count, 0);
        if (got < 0 && errno == EINTR)
            continue;
        if (got <= 0)
            return false;
        data += got;
        count -= size_t(got);
    }
    return true;
}

bool write_all(int fd, const uint8_t* data, size_t count)
{
    while (count) {
        ssize_t put = ::send(fd, data, count, MSG_NOSIGNAL);
        if (put < 0 && errno == EINTR)
            continue;
        if (put <= 0)
            return false;
        data += put;
        count -= size_t(put);
    }
    return true;
}

void send_message(int socket, char type, uint64_t time_ps, const uint8_t* data, size_t count)
{
    if (sockets.fd[socket] < 0)
        return;
    uint8_t header[kHeaderBytes] = {};
    header[0] = uint8_t(type);
    put_le(header + 4, count, 4);
    put_le(header + 8, time_ps, 8);
    if (!write_all(sockets.fd[socket], header, kHeaderBytes) || !write_all(sockets.fd[socket], data, count)) {
        fail("socket mode: %s closed by the host while the testbench sent a '%c' message", kSocketNames[socket],
             type);
        ::close(sockets.fd[socket]);
        sockets.fd[socket] = -1;
    }
}

// One whole message; false at the end of the stream or on a malformed header
bool read_message(int socket, Message& message)
{
    uint8_t header[kHeaderBytes];
    if (!read_exact(sockets.fd[socket], header, kHeaderBytes))
        return false;
    message.type = char(header[0]);
    message.socket = socket;
    uint32_t length = uint32_t(get_le(header + 4, 4));
    message.time_ps = get_le(header + 8, 8);
    if (header[1] || header[2] || header[3] || std::strchr("WRCX", message.type) == nullptr ||
        message.type == 0 || length > kPayloadLimit) {
        fail("socket mode: malformed message header on %s (type 0x%02X, length %u)", kSocketNames[socket],
             header[0], length);
        return false;
    }
    message.payload.resize(length);
    return read_exact(sockets.fd[socket], message.payload.data(), length);
}

bool readable(int socket, int timeout_ms)
{
    pollfd entry = {sockets.fd[socket], POLLIN, 0};
    int ready = ::poll(&entry, 1, timeout_ms);
    return ready > 0 && (entry.revents & (POLLIN | POLLHUP | POLLERR));
}

int listen_on(const std::string& path)
{
    std::string temporary = path + ".new";
    sockaddr_un address = {};
    address.sun_family = AF_UNIX;
    if (temporary.size() >= sizeof address.sun_path) {
        fail("socket mode: socket path %s is longer than %zu bytes", temporary.c_str(), sizeof address.sun_path - 1);
        return -1;
    }
    std::strcpy(address.sun_path, temporary.c_str());
    ::unlink(temporary.c_str());
    ::unlink(path.c_str());
    int fd = ::socket(AF_UNIX, SOCK_STREAM, 0);
    if (fd < 0 || ::bind(fd, reinterpret_cast<sockaddr*>(&address), sizeof address) != 0 || ::listen(fd, 1) != 0) {
        fail("socket mode: cannot listen on %s: %s", temporary.c_str(), std::strerror(errno));
        return -1;
    }

    // Give the socket its name only once it listens, so a client that sees it can connect
    if (::rename(temporary.c_str(), path.c_str()) != 0) {
        fail("socket mode: cannot rename %s: %s", temporary.c_str(), std::strerror(errno));
        return -1;
    }
    return fd;
}

// Admitted queue entries that have a printing not abandoned to a core reset
bool printed(const Harness& h, size_t index)
{
    for (const Instance& instance : h.instances)
        if (instance.page == int(index) && !instance.abandoned)
            return true;
    return false;
}

void socket_summary()
{
    note("host: socket mode, %lld writes, %lld runs, %lld control commands from the host; %lld data messages "
         "(%lld bytes) on %s and %lld (%lld bytes) on %s to it; engine frames %d acknowledges, %d replays, %d "
         "refusals, %d status frames",
         sockets.received[0], sockets.received[1], sockets.received[2], sockets.data_messages[0],
         sockets.data_bytes[0], kSocketNames[0], sockets.data_messages[1], sockets.data_bytes[1], kSocketNames[1],
         tb->acknowledges, tb->replays, tb->refusals, tb->status_frames);
}

// Every admitted page of the case list must have been printed
void socket_check_printed()
{
    for (size_t i = 0; i < tb->pages.size(); i++)
        if (tb->pages[i].admitted && !printed(*tb, i))
            fail("case %s page %u never printed", tb->pages[i].case_name.c_str(), tb->pages[i].number);
}

// Append one case's pages and lines to the list the link receivers check
void load_case(Harness& h, const std::string& dir, const std::string& name)
{
    std::vector<rme::LinkFrame> lines = rme::read_lines_file(dir + "/lines.bin");
    rme::HyperRam image = rme::read_image_file(dir + "/hyperram.bin");
    std::vector<QueuedPage> pages = read_queue(dir + "/queue.txt");
    size_t first_page = h.pages.size();

    // The power-up abort frames come once, from the first case
    bool first = h.expected.empty();
    size_t frame = first ? 0 : h.expected.size();
    h.expected.insert(h.expected.end(), lines.begin() + (first ? 0 : 2), lines.end());
    if (first)
        frame = 2;
    size_t end = frame;
    for (QueuedPage& page : pages) {
        page.case_name = name;
        page.bytes = image.read32(page.address + 20);
        if (!page.admitted)
            continue;
        page.first_frame = int(end);
        end += size_t(page.bands) * 16;
    }
    if (end != h.expected.size())
        throw std::runtime_error(dir + ": lines.bin holds " + std::to_string(lines.size()) +
                                 " frames, queue.txt gives " + std::to_string(end - frame + 2));
    h.pages.insert(h.pages.end(), pages.begin(), pages.end());
    read_summary(h, dir + "/summary.txt", first_page);
    note("case %s: %zu pages, %zu link frames", name.c_str(), pages.size(), lines.size());
}

}  // namespace

extern "C" {

// Harness for socket mode: the cases whose pages the host prints, in order, by name
// under root or by path
int tb_open_cases(const char* root, const char* cases, int seed, const char* scenario)
{
    try {
        tb = new Harness();
        tb->socket_mode = true;
        tb->case_dir = cases;
        tb->scenario = scenario;
        tb->seed = uint32_t(seed);
        tb->random.seed(uint32_t(seed) * 2654435761u + 17);
        std::istringstream list(cases);
        std::string name;
        while (std::getline(list, name, ',')) {
            if (name.empty())
                continue;
            std::string dir = name.find('/') == std::string::npos ? std::string(root) + "/" + name : name;
            load_case(*tb, dir, name);
        }

        // Without a case only the power-up abort frames are expected
        if (tb->expected.empty()) {
            tb->expected.push_back(rme::make_abort_frame(rme::Side::left, 0, 0, 0));
            tb->expected.push_back(rme::make_abort_frame(rme::Side::right, 0, 0, 0));
        }
        for (int side = 0; side < 2; side++)
            open_window(*tb, side, "power-up", true, false, 0);
        note("socket mode: %zu pages to expect, %zu link frames", tb->pages.size(), tb->expected.size());
        return 0;
    } catch (const std::exception& error) {
        std::printf("  error: %s\n", error.what());
        failures++;
        return 1;
    }
}

// Listen on both sockets of dir and take one connection on each
int tb_sock_open(const char* dir)
{
    int listener[2];
    for (int socket = 0; socket < 2; socket++) {
        sockets.paths[socket] = std::string(dir) + "/" + kSocketNames[socket];
        listener[socket] = listen_on(sockets.paths[socket]);
        if (listener[socket] < 0)
            return 1;
    }
    note("socket mode: listening on %s and %s", sockets.paths[0].c_str(), sockets.paths[1].c_str());
    for (int socket = 0; socket < 2; socket++) {
        sockets.fd[socket] = ::accept(listener[socket], nullptr, nullptr);
        ::close(listener[socket]);
        ::unlink(sockets.paths[socket].c_str());
        if (sockets.fd[socket] < 0) {
            fail("socket mode: accept on %s: %s", sockets.paths[socket].c_str(), std::strerror(errno));
            return 1;
        }
    }
    note("socket mode: host connected");
    return 0;
}

// Next host message: 1 write, 2 run, 3 control, 4 finish, 0 the host has gone.
// A run is taken only after every message already waiting on the other socket,
// because the host sent those first.
int tb_sock_next(long long* time_ps, int* socket)
{
    if (sockets.waiting.empty()) {
        if (sockets.fd[0] < 0 || sockets.fd[1] < 0)
            return 0;
        pollfd entries[2] = {{sockets.fd[0], POLLIN, 0}, {sockets.fd[1], POLLIN, 0}};
        while (::poll(entries, 2, -1) < 0)
            if (errno != EINTR)
                return 0;
        int from = (entries[0].revents & (POLLIN | POLLHUP | POLLERR)) ? 0 : 1;
        Message message;
        if (!read_message(from, message))
            return 0;
        if (message.type == 'R')
            while (readable(1 - from, 0)) {
                Message other;
                if (!read_message(1 - from, other))
                    return 0;
                sockets.waiting.push_back(other);
            }
        sockets.waiting.push_back(message);
    }
    sockets.current = sockets.waiting.front();
    sockets.waiting.pop_front();
    *time_ps = (long long)sockets.current.time_ps;
    *socket = sockets.current.socket;
    switch (sockets.current.type) {
    case 'W':
        sockets.received[0]++;
        return 1;
    case 'R':
        sockets.received[1]++;
        return 2;
    case 'C': {
        sockets.received[2]++;
        std::string text(sockets.current.payload.begin(), sockets.current.payload.end());
        size_t space = text.find(' ');
        sockets.command = text.substr(0, space);
        sockets.argument = space == std::string::npos ? "" : text.substr(space + 1);
        return 3;
    }
    default:
        sockets.received[3]++;
        return 4;
    }
}

int tb_sock_payload_size() { return int(sockets.current.payload.size()); }
int tb_sock_payload_byte(int index) { return sockets.current.payload.at(size_t(index)); }
const char* tb_sock_command() { return sockets.command.c_str(); }
const char* tb_sock_argument() { return sockets.argument.c_str(); }

void tb_sock_answer(int socket, const char* text, long long time_ps)
{
    send_message(socket, 'K', uint64_t(time_ps), reinterpret_cast<const uint8_t*>(text), std::strlen(text));
}

void tb_sock_stopped(int socket, long long time_ps) { send_message(socket, 'T', uint64_t(time_ps), nullptr, 0); }

void tb_sock_data_byte(int value) { sockets.outgoing.push_back(uint8_t(value)); }

void tb_sock_data_send(int socket, long long time_ps)
{
    sockets.data_messages[socket]++;
    sockets.data_bytes[socket] += (long long)sockets.outgoing.size();
    send_message(socket, 'D', uint64_t(time_ps), sockets.outgoing.data(), sockets.outgoing.size());
    sockets.outgoing.clear();
}

// The engine frame just taken by tb_host_rx_end, to the host
void tb_sock_frame_out(long long time_ps)
{
    sockets.outgoing = tb->incoming;
    tb_sock_data_send(1, time_ps);
}

// Verdict of the run to the host, then close both sockets
void tb_sock_end(const char* verdict, long long time_ps)
{
    std::string text;
    for (const std::string& line : error_lines)
        text += line + "\n";
    if (messages > kMaxMessages)
        text += "  (" + std::to_string(messages - kMaxMessages) + " more errors not listed)\n";
    text += std::string(verdict) + "\n";
    for (int socket = 0; socket < 2; socket++) {
        send_message(socket, 'E', uint64_t(time_ps), reinterpret_cast<const uint8_t*>(text.data()), text.size());
        if (sockets.fd[socket] >= 0)
            ::close(sockets.fd[socket]);
        sockets.fd[socket] = -1;
    }
    sockets.ended = true;
}

// Queue entry whose top-of-form is due next, or -1 when every admitted page is printed
int tb_sock_next_page()
{
    for (size_t i = 0; i < tb->pages.size(); i++)
        if (tb->pages[i].admitted && !printed(*tb, i))
            return int(i);
    return -1;
}

// The HyperRAM start-up has ended, so its array-lost status frame must have come
void tb_sock_startup_done() { tb->startup_done = true; }

}  // extern "C"
