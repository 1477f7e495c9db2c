// Full-length run of fbp_core: link words in, SDRAM pair, RGMII host, images out.
//
// Four clocks run from one picosecond event list, so their edges keep their
// real phase relations and drift apart by their ppm offsets. Only rising
// edges are evaluated, because fbp_core has no negative-edge logic. A clock
// is lowered right after its rising edge without an evaluation of its own,
// and an extra evaluation is made only when the same clock would rise twice
// with no evaluation in between.

#include "Vfbp_core.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <string>
#include <vector>

static FILE* log_file = nullptr;

static void say(const char* format, ...) {
    char text[2048];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    fputs(text, stdout);
    fflush(stdout);
    if (log_file) {
        fputs(text, log_file);
        fflush(log_file);
    }
}

static int errors = 0;

static void error(const char* format, ...) {
    char text[1024];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    errors++;
    if (errors <= 50)
        say("ERROR %s\n", text);
}

// ---------------------------------------------------------------------------
// settings

struct Settings {
    std::string stimulus = "build/long/stim";
    std::string log = "";
    int rotations = 4;
    double proc_mhz = 90.0;
    double mem_mhz = 125.0;
    double mem_slow_mhz = 0.0;   // 0: mem_clk stays at mem_mhz
    double mem_window_us = 15.0;
    double link_mhz = 100.0;
    double rx_mhz = 125.0;
    double link_ppm = 40.0;
    double rx_ppm = -30.0;
    double row_period_us = 0.0;  // 0: the link's spacing, 57.87 us for parallel rows and 28.94 us for fan rows
    double limit_ms = 0.0;       // 0: derived from the rotations
    double heartbeat_ms = 10.0;
    double poll_ms = 50.0;
    bool expect_overrun = false;
    double latency_target_ms = 800.0;
    double inject_percent = 0.0;  // issue held in this share of the cycles a pixel is ready
    double last_view_bound_ms = 44.0;  // LATE_BOUND, 95 fan-view periods
    int read_slots = 4;

    // rules made stricter than the part's, to show that each check fires
    int t_rcd = 3, t_rp = 3, t_rc = 8, refresh_limit = 9 * 975;
};

static double wall_seconds() {
    using namespace std::chrono;
    static const auto start = steady_clock::now();
    return duration<double>(steady_clock::now() - start).count();
}

// ---------------------------------------------------------------------------
// stimulus files from make_stimulus.py

struct Stimulus {
    int rotations = 0, first_rotation = 0, det_rows = 0, views = 0, channels = 0, image = 0;
    int fan_views = 0, half_views = 0;
    int gather_words[2] = {0, 0};  // direct and mirrored run lists
    bool fanbeam() const { return fan_views > 0; }
    int link_views() const { return fanbeam() ? fan_views : views; }
    int frames_per_rotation() const { return link_views() * det_rows; }
    std::vector<uint16_t> raw;
    std::vector<std::pair<uint32_t, uint32_t>> regs;
    std::map<std::pair<int, int>, size_t> expected_index;  // (rotation, row) -> image index
    std::vector<uint16_t> expected;
};

static std::vector<char> read_whole(const std::string& path) {
    FILE* f = fopen(path.c_str(), "rb");
    if (!f) {
        say("FATAL cannot open %s\n", path.c_str());
        exit(2);
    }
    fseek(f, 0, SEEK_END);
    long size = ftell(f);
    fseek(f, 0, SEEK_SET);
    std::vector<char> data(size);
    if (size && fread(data.data(), 1, size, f) != (size_t)size) {
        say("FATAL short read of %s\n", path.c_str());
        exit(2);
    }
    fclose(f);
    return data;
}

static void load_stimulus(const std::string& dir, Stimulus& s) {
    std::vector<char> text = read_whole(dir + "/stimulus.txt");
    text.push_back(0);
    char* save = nullptr;
    int listed = 0, expected_count = -1, regs = -1;
    for (char* line = strtok_r(text.data(), "\n", &save); line; line = strtok_r(nullptr, "\n", &save)) {
        char key[32];
        int a = 0, b = 0;
        int n = sscanf(line, "%31s %d %d", key, &a, &b);
        std::string k = key;
        if (n == 3 && k == "image") s.expected_index[{a, b}] = listed++;
        else if (n == 3 && k == "gather_words") {
            s.gather_words[0] = a;
            s.gather_words[1] = b;
        }
        else if (n >= 2 && k == "fan_views") s.fan_views = a;
        else if (n >= 2 && k == "half_views") s.half_views = a;
        else if (n >= 2 && k == "rotations") s.rotations = a;
        else if (n >= 2 && k == "first_rotation") s.first_rotation = a;
        else if (n >= 2 && k == "det_rows") s.det_rows = a;
        else if (n >= 2 && k == "views") s.views = a;
        else if (n >= 2 && k == "channels") s.channels = a;
        else if (n >= 2 && k == "image") s.image = a;
        else if (n >= 2 && k == "regs") regs = a;
        else if (n >= 2 && k == "expected") expected_count = a;
        else {
            say("FATAL %s/stimulus.txt: cannot parse '%s'\n", dir.c_str(), line);
            exit(2);
        }
    }
    if (listed != expected_count || s.rotations <= 0 || s.views <= 0 || s.channels <= 0 || regs <= 0) {
        say("FATAL %s/stimulus.txt is incomplete\n", dir.c_str());
        exit(2);
    }
    std::vector<char> raw = read_whole(dir + "/raw.bin");
    size_t samples = (size_t)s.rotations * s.frames_per_rotation() * s.channels;
    if (raw.size() != samples * 2) {
        say("FATAL raw.bin has %zu bytes, expected %zu\n", raw.size(), samples * 2);
        exit(2);
    }
    s.raw.resize(samples);
    memcpy(s.raw.data(), raw.data(), raw.size());
    std::vector<char> reg_bytes = read_whole(dir + "/regs.bin");
    if (reg_bytes.size() != (size_t)regs * 8) {
        say("FATAL regs.bin has %zu bytes, expected %d writes\n", reg_bytes.size(), regs);
        exit(2);
    }
    const uint32_t* words = (const uint32_t*)reg_bytes.data();
    for (int n = 0; n < regs; n++)
        s.regs.push_back({words[2 * n], words[2 * n + 1]});
    std::vector<char> expected = read_whole(dir + "/expected.bin");
    size_t pixels = (size_t)expected_count * s.image * s.image;
    if (expected.size() != pixels * 2) {
        say("FATAL expected.bin has %zu bytes, expected %zu\n", expected.size(), pixels * 2);
        exit(2);
    }
    s.expected.resize(pixels);
    memcpy(s.expected.data(), expected.data(), expected.size());
}

// ---------------------------------------------------------------------------
// SDRAM pair: two x16 parts on one command bus, one 32-bit word per column

struct Sdram {
    int T_RCD = 3, T_RP = 3, T_RAS = 6, T_RC = 8, T_RFC = 9, T_WR = 2, T_MRD = 2;
    enum { CL = 3 };
    static const int PAGES = 32768;
    static const int IMAGE_FIRST_PAGE = 23760;
    static const int FAN_FIRST_PAGE = 27856;
    static const int READ_SLOTS = 4;
    int64_t REFRESH_LIMIT = 9 * 975;   // nine tREFI at 8 ns
    static const int64_t RAS_MAX = 12500;           // 100 us

    std::vector<uint32_t> memory = std::vector<uint32_t>((size_t)PAGES * 512, 0xDEADBEEF);
    int64_t cycle = 0;

    bool open[4] = {false, false, false, false};
    int row[4] = {0, 0, 0, 0};
    int64_t last_active[4] = {-100, -100, -100, -100};
    int64_t last_precharge[4] = {-100, -100, -100, -100};
    int64_t last_write_word[4] = {-100, -100, -100, -100};
    int64_t last_refresh = -100, last_mode = -100;
    bool mode_set = false;
    int64_t refreshes = 0, refresh_gap_max = 0;
    int violations = 0;

    struct Burst {
        bool active = false;
        bool write = false;
        int bank = 0, page = 0, column = 0;
        int64_t start = 0, stop = INT64_MAX;
    };
    Burst write_burst;
    // A gather issues a READ per run, so with runs of one or two words up to
    // CL + 1 bursts still have words to come when the next READ is decoded.
    Burst reads[READ_SLOTS];
    int read_slots = READ_SLOTS;
    int reads_in_flight_max = 0;

    // traffic in words by client
    enum { ROW_WRITES, SEGMENT_READS, IMAGE_WRITES, IMAGE_READS, FAN_WRITES, GATHER_READS, CLIENTS };
    uint64_t words[CLIENTS] = {};
    uint64_t gather_accesses = 0, gather_reads = 0;
    bool gather_open = false;

    // A rotation's gathers end with its last entry, and the next rotation's
    // first entry waits for about 2s fan views, while the entries inside a
    // rotation come at least every other fan view. A quiet spell of eight fan
    // views therefore separates the rotations.
    int64_t gather_quiet_ps = 3700000000ll;
    int64_t gather_last_ps = -1;
    std::vector<int64_t> gather_ends;

    static int client(int page, bool write) {
        if (page < IMAGE_FIRST_PAGE) return write ? ROW_WRITES : SEGMENT_READS;
        if (page < FAN_FIRST_PAGE) return write ? IMAGE_WRITES : IMAGE_READS;
        return write ? FAN_WRITES : GATHER_READS;
    }
    uint64_t busy_cycles = 0;
    uint64_t commands = 0;

    // first row burst after a quiet spell, which places each row pair in time
    int64_t now_ps = 0;
    int64_t last_row_write_ps = INT64_MIN / 2;
    bool timing_burst = false;
    int64_t burst_ps = 0;
    int burst_words = 0;
    std::vector<std::pair<int64_t, int>> pair_bursts;

    void end_timing() {
        if (timing_burst) pair_bursts.push_back({burst_ps, burst_words});
        timing_burst = false;
    }

    void violation(const char* what) {
        violations++;
        error("sdram cycle %" PRId64 ": %s", cycle, what);
    }

    bool all_idle() const { return !open[0] && !open[1] && !open[2] && !open[3]; }

    // one rising edge; returns the word driven on DQ for this edge and
    // whether the parts drive it
    uint32_t edge(Vfbp_core* top, bool& driving) {
        cycle++;
        unsigned command = (top->sdram_cs_n << 3) | (top->sdram_ras_n << 2) | (top->sdram_cas_n << 1) | top->sdram_we_n;
        int bank = top->sdram_ba;
        int address = top->sdram_a;
        unsigned dqm = top->sdram_dqm;
        uint32_t dq = top->sdram_dq_o;
        uint32_t oe_n = top->sdram_dq_oe_n;
        if (!top->sdram_cke)
            violation("CKE low");

        // The pin flops have no reset and hold zero (MODE REGISTER SET) until
        // the first edge under reset copies DESELECT into them, so nothing is
        // decoded while the memory domain is in reset.
        if (top->mem_rst) {
            driving = false;
            return 0;
        }

        // write data of a running burst at this edge, unless this edge's
        // command ends it
        bool ends_write = command == 0x6 || command == 0x2 || command == 0x5 || command == 0x4;
        if (write_burst.active && !ends_write)
            write_word(write_burst, dq, dqm, oe_n);
        if (write_burst.active && ends_write) {
            write_burst.active = false;
            end_timing();
        }

        if ((command & 0x8) == 0 && command != 0x7) {
            commands++;
            if (!mode_set && command != 0x2 && command != 0x1 && command != 0x0)
                violation("command before MODE REGISTER SET");
            if (cycle - last_mode < T_MRD)
                violation("tMRD");
            if (cycle - last_refresh < T_RFC)
                violation("tRFC");
        }

        switch (command) {
        case 0x3: {  // ACTIVE
            if (open[bank]) violation("ACTIVE to an open bank");
            if (cycle - last_precharge[bank] < T_RP) violation("tRP before ACTIVE");
            if (cycle - last_active[bank] < T_RC) violation("tRC");
            open[bank] = true;
            row[bank] = address & 0x1FFF;
            last_active[bank] = cycle;
            break;
        }
        case 0x5:    // READ
        case 0x4: {  // WRITE
            if (!open[bank]) violation("READ or WRITE to a closed bank");
            if (cycle - last_active[bank] < T_RCD) violation("tRCD");
            Burst b;
            b.active = true;
            b.write = command == 0x4;
            b.bank = bank;
            b.page = (row[bank] << 2) | bank;
            b.column = address & 0x1FF;
            b.start = cycle;
            end_reads(cycle);
            if (b.write && b.page < IMAGE_FIRST_PAGE) {
                end_timing();
                if (now_ps - last_row_write_ps > 50000000) {
                    timing_burst = true;
                    burst_ps = now_ps;
                    burst_words = 0;
                }
                last_row_write_ps = now_ps;
            }
            if (b.write) {
                write_burst = b;
                write_word(write_burst, dq, dqm, oe_n);
            } else {
                b.start = cycle + CL;
                int in_flight = 0;
                Burst* slot = nullptr;
                for (int n = 0; n < read_slots; n++) {
                    if (reads[n].active && cycle >= reads[n].stop) reads[n].active = false;
                    if (reads[n].active) in_flight++;
                    else if (!slot) slot = &reads[n];
                }
                reads_in_flight_max = std::max(reads_in_flight_max, in_flight + 1);
                if (b.page >= FAN_FIRST_PAGE) {
                    if (gather_last_ps >= 0 && now_ps - gather_last_ps > gather_quiet_ps)
                        gather_ends.push_back(gather_last_ps);
                    gather_last_ps = now_ps;
                    gather_reads++;
                    if (!gather_open) gather_accesses++;
                    gather_open = true;
                }
                if (slot) *slot = b;
                else violation("READ with every read burst of the model still in flight");
            }
            break;
        }
        case 0x6:  // BURST STOP
            end_reads(cycle);
            break;
        case 0x2: {  // PRECHARGE
            end_reads(cycle);
            gather_open = false;
            bool all = address & 0x400;
            for (int b = 0; b < 4; b++) {
                if (!all && b != bank) continue;
                if (open[b] && cycle - last_active[b] < T_RAS) violation("tRAS before PRECHARGE");
                if (open[b] && cycle - last_write_word[b] <= T_WR - 1) violation("tWR before PRECHARGE");
                open[b] = false;
                last_precharge[b] = cycle;
            }
            break;
        }
        case 0x1: {  // AUTO REFRESH
            if (!all_idle()) violation("REFRESH with a bank open");
            for (int b = 0; b < 4; b++)
                if (cycle - last_precharge[b] < T_RP) violation("tRP before REFRESH");
            if (mode_set) {
                int64_t gap = cycle - last_refresh;
                refresh_gap_max = std::max(refresh_gap_max, gap);
                if (gap > REFRESH_LIMIT) violation("refresh interval above nine tREFI");
                refreshes++;
            }
            last_refresh = cycle;
            break;
        }
        case 0x0: {  // MODE REGISTER SET
            if (!all_idle()) violation("MODE REGISTER SET with a bank open");
            if ((address & 0x3FF) != 0x037) violation("mode register is not full page, CL 3");
            mode_set = true;
            last_mode = cycle;
            last_refresh = cycle;
            break;
        }
        default:
            break;
        }

        if (mode_set && cycle - last_refresh > REFRESH_LIMIT && (cycle - last_refresh) % 1000 == 1)
            violation("no refresh for nine tREFI");
        for (int b = 0; b < 4; b++)
            if (open[b] && cycle - last_active[b] == RAS_MAX) violation("bank open beyond tRAS max");

        // read data for this edge
        driving = false;
        uint32_t out = 0;
        for (int n = 0; n < read_slots; n++) {
            Burst& r = reads[n];
            if (!r.active) continue;
            if (cycle >= r.stop) {
                r.active = false;
                continue;
            }
            if (cycle >= r.start) {
                int column = (r.column + (int)(cycle - r.start)) & 0x1FF;
                out = memory[(size_t)r.page * 512 + column];
                driving = true;
                words[client(r.page, false)]++;
            }
        }
        if (driving && oe_n != 0xFFFFFFFFu)
            violation("data bus driven by both sides");
        if (driving || write_burst.active)
            busy_cycles++;
        return out;
    }

    void end_reads(int64_t at) {
        for (Burst& r : reads)
            if (r.active && r.stop > at + CL)
                r.stop = at + CL;
    }

    void write_word(Burst& b, uint32_t dq, unsigned dqm, uint32_t oe_n) {
        int column = (b.column + (int)(cycle - b.start)) & 0x1FF;
        uint32_t& word = memory[(size_t)b.page * 512 + column];
        uint32_t mask = 0;
        for (int i = 0; i < 4; i++)
            if (!(dqm >> i & 1)) mask |= 0xFFu << (8 * i);
        if (!mask) return;
        if (((~oe_n) & mask) != mask)
            violation("write word with data pins released");
        word = (word & ~mask) | (dq & mask);
        last_write_word[b.bank] = cycle;
        if (timing_burst) burst_words++;
        words[client(b.page, true)]++;
    }
};

// ---------------------------------------------------------------------------
// link words: START, DATA, END per frame, one word per link_clk cycle

struct LinkSource {
    const Stimulus* stim = nullptr;
    int total_frames = 0;
    int frame = 0;           // next frame to send
    int word = -1;           // word of the current frame, -1 between frames
    int64_t first_ps = -1;   // start of frame 0
    double period_ps = 0;
    int frames_dropped = 0;
    std::vector<int64_t> last_view_ps;  // per rotation, END of its last frame
    bool done = false;
    uint64_t stalled_words = 0;

    uint64_t entry(int f, int w) const {
        int per_rotation = stim->frames_per_rotation();
        int rotation = f / per_rotation;
        int view = (f % per_rotation) / stim->det_rows;
        int det_row = f % stim->det_rows;
        if (w == 0) {
            uint32_t payload = ((uint32_t)(stim->first_rotation + rotation) << 16) | ((view == 0) << 15)
                             | (det_row << 11) | view;
            return (1ull << 32) | payload;
        }
        if (w <= stim->channels) {
            size_t base = (size_t)f * stim->channels;
            return (2ull << 32) | stim->raw[base + w - 1];
        }
        return (4ull << 32) | 3;
    }

    // before the edge: was the word on the port taken?
    void before(Vfbp_core* top, int64_t now) {
        if (top->lw_wr_valid && !top->lw_wr_ready)
            stalled_words++;
        if (top->lw_wr_valid && top->lw_wr_ready) {
            if (word == stim->channels + 1) {
                int per_rotation = stim->frames_per_rotation();
                if (frame % per_rotation == per_rotation - 1)
                    last_view_ps[frame / per_rotation] = now;
                word = -1;
                frame++;
                if (frame == total_frames) done = true;
            } else {
                word++;
            }
        }
    }

    // after the edge: the word for the next edge
    void after(Vfbp_core* top, int64_t now) {
        if (word < 0 && !done && first_ps >= 0 && now >= first_ps + (int64_t)(frame * period_ps)) {
            // a frame starts only when the crossing has room for all of it, as the receiver does
            if (top->lw_wr_free >= stim->channels + 2) {
                word = 0;
            } else {
                frames_dropped++;
                error("link frame %d dropped: crossing has %d free entries", frame, (int)top->lw_wr_free);
                int per_rotation = stim->frames_per_rotation();
                if (frame % per_rotation == per_rotation - 1)
                    last_view_ps[frame / per_rotation] = now;
                frame++;
                if (frame == total_frames) done = true;
            }
        }
        if (word >= 0) {
            top->lw_wr_valid = 1;
            top->lw_wr_data = entry(frame, word);
        } else {
            top->lw_wr_valid = 0;
            top->lw_wr_data = 0;
        }
    }
};

// ---------------------------------------------------------------------------
// Ethernet CRC and frame building

static uint32_t crc_table[256];

static void make_crc_table() {
    for (uint32_t n = 0; n < 256; n++) {
        uint32_t c = n;
        for (int k = 0; k < 8; k++)
            c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
        crc_table[n] = c;
    }
}

static uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t c = 0xFFFFFFFFu;
    for (size_t n = 0; n < length; n++)
        c = crc_table[(c ^ data[n]) & 0xFF] ^ (c >> 8);
    return ~c;
}

static void put16(std::vector<uint8_t>& v, size_t at, uint32_t x) {
    v[at] = x >> 8;
    v[at + 1] = x;
}

static void put32(std::vector<uint8_t>& v, size_t at, uint32_t x) {
    put16(v, at, x >> 16);
    put16(v, at + 2, x & 0xFFFF);
}

static uint32_t get16(const uint8_t* p) { return (p[0] << 8) | p[1]; }
static uint32_t get32(const uint8_t* p) { return (get16(p) << 16) | get16(p + 2); }

static uint16_t fold(uint32_t sum) {
    sum = (sum & 0xFFFF) + (sum >> 16);
    sum = (sum & 0xFFFF) + (sum >> 16);
    return sum;
}

// ---------------------------------------------------------------------------
// host behind the PHY

struct Request {
    int operation;  // 1 read, 2 write
    uint32_t address;
    std::vector<uint32_t> data;
    int count;
    std::string tag;
};

struct Image {
    int rows = 0;
    std::vector<bool> seen;
    int64_t first_ps = -1, done_ps = -1;
    uint64_t mismatches = 0;
    uint64_t checksum = 0;
    bool checked = false;
};

struct Snapshot {
    int64_t ps = 0;
    uint32_t proc[16] = {};
    uint32_t mem[16] = {};
    uint32_t fan[13] = {};
    bool have_proc = false, have_mem = false, have_fan = false;
};

struct Host {
    static constexpr uint64_t HOST_MAC = 0x0200000000AAull;
    static constexpr uint64_t BOARD_MAC = 0x020000000001ull;
    static const uint32_t HOST_IP = 0xC0A8010A, BOARD_IP = 0xC0A80132;
    static const int REG_PORT = 16966, IMAGE_PORT = 16967, HOST_REG_PORT = 40001, HOST_IMAGE_PORT = 40000;

    const Stimulus* stim = nullptr;

    // to the board, on eth_rx_clk
    std::deque<std::vector<uint8_t>> outgoing;
    std::vector<uint8_t> wire;
    size_t wire_index = 0;
    int gap = 100;

    // from the board, on mem_clk
    std::vector<uint8_t> incoming;
    bool in_frame = false;
    uint64_t frames_received = 0, fcs_errors = 0, packet_errors = 0, image_rows = 0;
    uint64_t unexpected_rows = 0, duplicate_rows = 0;
    int64_t last_image_sequence = -1;

    // register requests
    std::deque<Request> queue;
    bool waiting = false;
    Request current;
    uint32_t session = 0x5EED0001, sequence = 0;
    int64_t sent_ps = 0;
    int retries = 0;
    uint64_t responses = 0, request_failures = 0;
    std::vector<uint32_t> last_read;
    std::string last_tag;
    bool response_ready = false;

    std::map<std::pair<int, int>, Image> images;
    std::vector<Snapshot> snapshots;
    Snapshot pending;

    std::vector<uint8_t> udp(int destination_port, int source_port, const std::vector<uint8_t>& payload) {
        std::vector<uint8_t> f(42 + payload.size(), 0);
        for (int n = 0; n < 6; n++) {
            f[n] = BOARD_MAC >> (40 - 8 * n);
            f[6 + n] = HOST_MAC >> (40 - 8 * n);
        }
        put16(f, 12, 0x0800);
        f[14] = 0x45;
        put16(f, 16, 28 + payload.size());
        put16(f, 18, sequence & 0xFFFF);
        f[20] = 0x40;
        f[22] = 64;
        f[23] = 17;
        put32(f, 26, HOST_IP);
        put32(f, 30, BOARD_IP);
        uint32_t sum = 0;
        for (int n = 14; n < 34; n += 2) sum += get16(&f[n]);
        put16(f, 24, (uint16_t)~fold(sum));
        put16(f, 34, source_port);
        put16(f, 36, destination_port);
        put16(f, 38, 8 + payload.size());
        memcpy(&f[42], payload.data(), payload.size());
        std::vector<uint8_t> padded = f;
        if (padded.size() % 2) padded.push_back(0);
        sum = (HOST_IP >> 16) + (HOST_IP & 0xFFFF) + (BOARD_IP >> 16) + (BOARD_IP & 0xFFFF) + 17 + 8 + payload.size();
        for (size_t n = 34; n < padded.size(); n += 2) sum += get16(&padded[n]);
        uint16_t check = ~fold(sum);
        put16(f, 40, check ? check : 0xFFFF);
        return f;
    }

    void send_request(int64_t now, bool repeat) {
        if (!repeat) sequence++;
        std::vector<uint8_t> p(16 + (current.operation == 2 ? 4 * current.count : 0));
        put16(p, 0, 0x4252);
        p[2] = current.operation;
        p[3] = current.count - 1;
        put32(p, 4, session);
        put32(p, 8, sequence);
        put32(p, 12, current.address);
        if (current.operation == 2)
            for (int n = 0; n < current.count; n++) put32(p, 16 + 4 * n, current.data[n]);
        outgoing.push_back(udp(REG_PORT, HOST_REG_PORT, p));
        sent_ps = now;
        waiting = true;
    }

    void write(uint32_t address, std::vector<uint32_t> data, std::string tag) {
        Request r{2, address, data, (int)data.size(), tag};
        queue.push_back(r);
    }

    void read(uint32_t address, int count, std::string tag) {
        Request r{1, address, {}, count, tag};
        queue.push_back(r);
    }

    bool idle() const { return !waiting && queue.empty(); }

    void service(int64_t now) {
        if (waiting && now - sent_ps > 5000000000ll) {  // 5 ms
            if (++retries > 5) {
                error("register request %s at %05x got no response after 5 tries", current.tag.c_str(), current.address);
                request_failures++;
                waiting = false;
            } else {
                send_request(now, true);
            }
        }
        if (!waiting && !queue.empty()) {
            current = queue.front();
            queue.pop_front();
            retries = 0;
            send_request(now, false);
        }
    }

    // byte for the next eth_rx_clk edge: {ctl_fall, ctl_rise, high nibble, low nibble}
    unsigned next_byte(bool phy_up) {
        if (wire_index >= wire.size()) {
            if (gap < 1000) gap++;
            if (gap >= 12 && phy_up && !outgoing.empty()) {
                std::vector<uint8_t>& f = outgoing.front();
                while (f.size() < 60) f.push_back(0);
                uint32_t fcs = crc32(f.data(), f.size());
                wire.assign(7, 0x55);
                wire.push_back(0xD5);
                wire.insert(wire.end(), f.begin(), f.end());
                for (int n = 0; n < 4; n++) wire.push_back(fcs >> (8 * n));
                wire_index = 0;
                outgoing.pop_front();
            } else {
                return 0;
            }
        }
        gap = 0;
        return 0x300 | wire[wire_index++];
    }

    // one mem_clk edge of the board's transmitter
    void take_byte(unsigned txd, int64_t now) {
        bool enable = txd & 0x100;
        if ((txd & 0x200) != ((txd & 0x100) << 1)) {
            packet_errors++;
            error("TX_ER asserted by the board");
        }
        if (enable) {
            incoming.push_back(txd & 0xFF);
            in_frame = true;
        } else if (in_frame) {
            in_frame = false;
            frame_done(now);
            incoming.clear();
        }
    }

    void frame_done(int64_t now) {
        frames_received++;
        size_t start = 0;
        while (start < incoming.size() && incoming[start] == 0x55) start++;
        if (start != 7 || start >= incoming.size() || incoming[start] != 0xD5) {
            packet_errors++;
            error("frame from the board with a bad preamble");
            return;
        }
        const uint8_t* f = &incoming[start + 1];
        size_t length = incoming.size() - start - 1;
        if (length < 64) {
            packet_errors++;
            error("runt frame from the board, %zu bytes", length);
            return;
        }
        uint32_t fcs = crc32(f, length - 4);
        uint32_t got = f[length - 4] | (f[length - 3] << 8) | (f[length - 2] << 16) | ((uint32_t)f[length - 1] << 24);
        if (fcs != got) {
            fcs_errors++;
            error("FCS error on a frame from the board");
            return;
        }
        if (get16(f + 12) != 0x0800 || f[23] != 17) return;  // ARP and others are not used here
        uint32_t sum = 0;
        for (int n = 14; n < 34; n += 2) sum += get16(f + n);
        if (fold(sum) != 0xFFFF) {
            packet_errors++;
            error("bad IPv4 header sum from the board");
            return;
        }
        int source = get16(f + 34);
        int udp_length = get16(f + 38);
        const uint8_t* payload = f + 42;
        int payload_length = udp_length - 8;
        if (source == REG_PORT) take_response(payload, payload_length);
        else if (source == IMAGE_PORT) take_image_row(payload, payload_length, now);
        else packet_errors++;
    }

    void take_response(const uint8_t* p, int length) {
        if (!waiting || get16(p) != 0x4252 || get32(p + 4) != session || get32(p + 8) != sequence) return;
        responses++;
        waiting = false;
        uint32_t status = get32(p + 16);
        last_read.clear();
        if (current.operation == 1)
            for (int n = 0; n < current.count && 20 + 4 * n + 4 <= length; n++) last_read.push_back(get32(p + 20 + 4 * n));
        if (status != 0) {
            request_failures++;
            error("register request %s at %05x answered status %08x", current.tag.c_str(), current.address, status);
        }
        last_tag = current.tag;
        response_ready = true;
    }

    void take_image_row(const uint8_t* p, int length, int64_t now) {
        int width = get16(p + 8), height = get16(p + 10), y = get16(p + 6);
        // byte 4 carries the clamp flags above the detector row
        int rotation = get16(p + 2), det_row = p[4] & 0x0F;
        int64_t image_sequence = get32(p + 12);
        if (get16(p) != 0x4249 || width != stim->image || height != stim->image || y >= height
            || length != 16 + 2 * width) {
            packet_errors++;
            error("image row with a bad header");
            return;
        }
        image_rows++;
        if (y == 0) {
            if (last_image_sequence >= 0 && image_sequence != last_image_sequence + 1) {
                packet_errors++;
                error("image sequence %" PRId64 " after %" PRId64, image_sequence, last_image_sequence);
            }
            last_image_sequence = image_sequence;
        }
        Image& image = images[{rotation, det_row}];
        if (image.seen.empty()) {
            image.seen.assign(height, false);
            image.first_ps = now;
        }
        if (image.seen[y]) {
            duplicate_rows++;
            error("rotation %d slice %d image row %d received twice", rotation, det_row, y);
            return;
        }
        image.seen[y] = true;
        image.rows++;
        auto found = stim->expected_index.find({rotation, det_row});
        const uint16_t* expected = nullptr;
        if (found != stim->expected_index.end()) {
            image.checked = true;
            expected = &stim->expected[(found->second * height + y) * (size_t)width];
        }
        for (int x = 0; x < width; x++) {
            uint16_t pixel = get16(p + 16 + 2 * x);
            image.checksum = image.checksum * 1000003u + pixel;
            if (expected && pixel != expected[x]) {
                if (image.mismatches < 5)
                    say("MISMATCH rotation %d slice %d pixel (%d, %d): %04x, model %04x\n", rotation, det_row, x, y,
                        pixel, expected[x]);
                image.mismatches++;
            }
        }
        if (image.rows == height) image.done_ps = now;
    }
};

// ---------------------------------------------------------------------------
// clocks

struct Clock {
    const char* name;
    double period_ps;
    double next_ps;
    bool evaluated_since_rise = true;
};

enum { PROC, MEM, LINK, RX, CLOCKS };

static Settings parse(int argc, char** argv) {
    Settings s;
    for (int n = 1; n < argc; n++) {
        std::string a = argv[n];
        auto value = [&]() -> std::string {
            if (n + 1 >= argc) {
                say("FATAL %s needs a value\n", a.c_str());
                exit(2);
            }
            return argv[++n];
        };
        auto positive = [&]() -> double {
            std::string text = value();
            char* end = nullptr;
            double x = strtod(text.c_str(), &end);
            if (end == text.c_str() || *end || !std::isfinite(x) || x <= 0) {
                say("FATAL %s needs a positive number, not '%s'\n", a.c_str(), text.c_str());
                exit(2);
            }
            return x;
        };
        if (a.rfind("+verilator", 0) == 0) continue;
        if (a == "--stimulus") s.stimulus = value();
        else if (a == "--log") s.log = value();
        else if (a == "--rotations") s.rotations = atoi(value().c_str());
        else if (a == "--proc-mhz") s.proc_mhz = positive();
        else if (a == "--mem-mhz") s.mem_mhz = positive();
        else if (a == "--mem-slow-mhz") s.mem_slow_mhz = positive();
        else if (a == "--mem-window-us") s.mem_window_us = positive();
        else if (a == "--link-ppm") s.link_ppm = atof(value().c_str());
        else if (a == "--rx-ppm") s.rx_ppm = atof(value().c_str());
        else if (a == "--limit-ms") s.limit_ms = atof(value().c_str());
        else if (a == "--heartbeat-ms") s.heartbeat_ms = atof(value().c_str());
        else if (a == "--expect-overrun") s.expect_overrun = true;
        else if (a == "--inject-stall") {
            std::string text = value();
            char* end = nullptr;
            s.inject_percent = strtod(text.c_str(), &end);
            if (end == text.c_str() || *end || !(s.inject_percent >= 0 && s.inject_percent < 100)) {
                say("FATAL --inject-stall needs a percentage from 0 to below 100, not '%s'\n", text.c_str());
                exit(2);
            }
        }
        else if (a == "--row-period-us") s.row_period_us = positive();
        else if (a == "--last-view-bound-ms") {
            std::string text = value();
            char* end = nullptr;
            s.last_view_bound_ms = strtod(text.c_str(), &end);
            if (end == text.c_str() || *end || !std::isfinite(s.last_view_bound_ms)) {
                say("FATAL --last-view-bound-ms needs a number, not '%s'\n", text.c_str());
                exit(2);
            }
        }
        else if (a == "--read-slots") {
            s.read_slots = atoi(value().c_str());
            if (s.read_slots < 1 || s.read_slots > Sdram::READ_SLOTS) {
                say("FATAL --read-slots takes 1 to %d\n", Sdram::READ_SLOTS);
                exit(2);
            }
        }
        else if (a == "--latency-target-ms") s.latency_target_ms = atof(value().c_str());
        else if (a == "--trcd") s.t_rcd = atoi(value().c_str());
        else if (a == "--trp") s.t_rp = atoi(value().c_str());
        else if (a == "--trc") s.t_rc = atoi(value().c_str());
        else if (a == "--refresh-limit") s.refresh_limit = atoi(value().c_str());
        else {
            say("FATAL unknown option %s\n", a.c_str());
            exit(2);
        }
    }
    return s;
}

// STALL_INJECT (0x0201F) is mapped in simulation builds only
static const int PROC_COUNT = 16;
static const char* PROC_NAMES[PROC_COUNT] = {"ROWS_RECEIVED", "ROWS_KEPT", "ROWS_WRITTEN", "ROWS_LOST", "CRC_ERRORS",
                                             "LENGTH_ERRORS", "DROPPED_ROTATIONS", "OVERRUNS", "READY_ROTATIONS",
                                             "SLICES_DONE", "BUSY_CYCLES", "LANE_CYCLES", "STALL_LOAD", "STALL_DRAIN",
                                             "STALL_FLUSH", "STALL_INJECT"};
enum { ROWS_RECEIVED, ROWS_KEPT, ROWS_WRITTEN, ROWS_LOST, CRC_ERRORS, LENGTH_ERRORS, DROPPED_ROTATIONS,
       OVERRUNS, READY_ROTATIONS, SLICES_DONE, BUSY_CYCLES, LANE_CYCLES, STALL_LOAD, STALL_DRAIN, STALL_FLUSH,
       STALL_INJECT };

// fan-beam registers from 0x02030, and the memory block's counters
static const int FAN_COUNT = 13;
enum { MODE, FAN_HALF_VIEWS, RUN_COUNT_DIRECT, RUN_COUNT_MIRRORED, TABLE_CHECK, REBIN_STATUS, FAN_VIEWS_WRITTEN,
       PARALLEL_VIEWS, GATHER_WORDS, RING_OVERWRITES, FAN_LATE_ERRORS, SAT_REBIN, LAST_VIEW_DELAY };
enum { MEM_FAN_ROWS = 11, MEM_GATHERS, MEM_GATHER_WORDS, MEM_WAIT_FAN, MEM_WAIT_GATHER };

int main(int argc, char** argv) {
    Settings settings = parse(argc, argv);

    // the injector's fraction reaches bp_issue as a plusarg
    const long inject_ppm = lround(settings.inject_percent * 1e4);
    std::vector<std::string> arguments(argv, argv + argc);
    arguments.push_back("+stall_inject_ppm=" + std::to_string(inject_ppm));
    std::vector<const char*> pointers;
    for (auto& argument : arguments) pointers.push_back(argument.c_str());
    Verilated::commandArgs((int)pointers.size(), pointers.data());
    if (!settings.log.empty()) log_file = fopen(settings.log.c_str(), "w");
    make_crc_table();
    wall_seconds();

    Stimulus stim;
    load_stimulus(settings.stimulus, stim);
    if (settings.row_period_us <= 0) settings.row_period_us = stim.fanbeam() ? 1e6 / 34560.0 : 1e6 / 17280.0;
    if (settings.rotations > stim.rotations) {
        say("FATAL %d rotations asked, the stimulus has %d\n", settings.rotations, stim.rotations);
        return 2;
    }
    say("stimulus %s: %d rotations of %d views x %d detector rows x %d channels, %zu images to compare, %zu "
        "register writes\n", settings.stimulus.c_str(), stim.rotations, stim.views, stim.det_rows, stim.channels,
        stim.expected_index.size(), stim.regs.size());

    if (stim.fanbeam())
        say("fan-beam: %d fan views per rotation rebinned to %d parallel views, s = %d, %d and %d words gathered "
            "per direct and mirrored row\n", stim.fan_views, stim.views, stim.half_views, stim.gather_words[0],
            stim.gather_words[1]);
    double rotation_ms = settings.row_period_us * stim.frames_per_rotation() / 1000.0;
    if (settings.limit_ms <= 0)
        settings.limit_ms = 5.0 + rotation_ms * (settings.rotations + 1.6);
    say("clocks: proc %.3f MHz, mem %.3f MHz, link %.3f MHz %+.0f ppm, eth_rx %.3f MHz %+.0f ppm; row period "
        "%.3f us, rotation %.1f ms, limit %.1f ms\n", settings.proc_mhz, settings.mem_mhz, settings.link_mhz,
        settings.link_ppm, settings.rx_mhz, settings.rx_ppm, settings.row_period_us, rotation_ms,
        settings.limit_ms);
    if (inject_ppm)
        say("stall injector: issue held in %ld of every million cycles in which a pixel is ready (%.4f%%)\n",
            inject_ppm, inject_ppm * 1e-4);
    const bool windowed = settings.mem_slow_mhz > 0;
    const double pair_ps = 2e6 * settings.row_period_us;
    if (windowed) {
        if (settings.mem_window_us * 1e6 >= pair_ps) {
            say("FATAL --mem-window-us %.1f is not shorter than a row pair period (%.2f us)\n",
                settings.mem_window_us, pair_ps * 1e-6);
            return 2;
        }
        say("mem_clk plan: %.3f MHz until 16 row pairs have been written, then %.3f MHz in a %.1f us window "
            "around each row pair and %.3f MHz between\n", settings.mem_mhz, settings.mem_mhz,
            settings.mem_window_us, settings.mem_slow_mhz);
    }
    if (settings.mem_mhz != 125.0 || windowed)
        say("note: refresh is issued every 975 mem_clk cycles, so below 125 MHz the parts' 7.8 us interval is "
            "not kept in time. The SDRAM model checks the interval in cycles and holds no charge.\n");

    Vfbp_core* top = new Vfbp_core;
    Clock clocks[CLOCKS] = {
        {"proc", 1e6 / settings.proc_mhz, 0},
        {"mem", 1e6 / settings.mem_mhz, 1300},
        {"link", 1e6 / settings.link_mhz / (1 + settings.link_ppm * 1e-6), 2700},
        {"eth_rx", 1e6 / settings.rx_mhz / (1 + settings.rx_ppm * 1e-6), 4100},
    };

    // power-on: every domain in reset for 40 cycles of its clock
    int reset_cycles[CLOCKS] = {40, 40, 40, 40};
    top->proc_rst = 1;
    top->mem_rst = 1;
    top->net_rst = 1;
    top->eth_rx_rst = 1;
    top->link_rst = 1;
    top->flash_rst = 1;
    top->mdio_i = 1;
    top->flash_miso = 1;
    top->proc_clk = top->mem_clk = top->link_clk = top->eth_rx_clk = 0;
    top->eval();

    Sdram sdram;
    sdram.T_RCD = settings.t_rcd;
    sdram.T_RP = settings.t_rp;
    sdram.T_RC = settings.t_rc;
    sdram.REFRESH_LIMIT = settings.refresh_limit;
    sdram.read_slots = settings.read_slots;
    sdram.gather_quiet_ps = (int64_t)(8e9 * rotation_ms / stim.link_views());

    // mem_clk plan
    const double mem_fast_ps = 1e6 / settings.mem_mhz;
    const double mem_slow_ps = windowed ? 1e6 / settings.mem_slow_mhz : mem_fast_ps;
    const size_t LEARN_PAIRS = 16;
    const double lead_ps = 3e6;
    bool plan_ready = false;
    double window_open_ps = 0;
    size_t pairs_checked = 0, pairs_outside = 0;
    uint64_t mem_edges_fast = 0, mem_edges_slow = 0;
    int64_t plan_ps = 0;

    // The filter sends a row pair as two rows back to back, one word per
    // proc_clk cycle, and row b is lost unless the row crossing has drained
    // room for all of it by then. So mem_clk runs at full speed while a pair
    // leaves the filter, and the plan finds the pairs' phase from the first 16.
    auto in_window = [&](double t) {
        double into = fmod(t - window_open_ps, pair_ps);
        if (into < 0) into += pair_ps;
        return into < settings.mem_window_us * 1e6;
    };

    auto mem_period = [&](int64_t now) -> double {
        if (!windowed) return mem_fast_ps;
        if (!plan_ready) {
            if (sdram.pair_bursts.size() < LEARN_PAIRS) return mem_fast_ps;
            std::vector<double> starts;
            for (size_t n = 0; n < LEARN_PAIRS; n++)
                starts.push_back(sdram.pair_bursts[n].first - (sdram.pair_bursts[n].second + 8) * mem_fast_ps);
            double lowest = 1e30, highest = -1e30;
            for (double start : starts) {
                double offset = start - starts[0];
                offset -= llround(offset / pair_ps) * pair_ps;
                lowest = std::min(lowest, offset);
                highest = std::max(highest, offset);
            }
            if (highest - lowest > 1e6) {
                say("FATAL row pairs do not follow each other every %.2f us (spread %.0f ns over %zu pairs), "
                    "so no mem_clk window can be placed\n", pair_ps * 1e-6, (highest - lowest) * 1e-3, LEARN_PAIRS);
                exit(2);
            }
            window_open_ps = starts[0] + lowest - lead_ps;
            plan_ready = true;
            plan_ps = now;
            pairs_checked = LEARN_PAIRS;
            say("%.3f ms: row pairs leave the filter every %.2f us, spread %.0f ns over %zu pairs; mem_clk now "
                "%.3f MHz from %.1f us before each pair for %.1f us, %.3f MHz between\n", now * 1e-9,
                pair_ps * 1e-6, (highest - lowest) * 1e-3, LEARN_PAIRS, settings.mem_mhz, lead_ps * 1e-6,
                settings.mem_window_us, settings.mem_slow_mhz);
        }
        while (pairs_checked < sdram.pair_bursts.size()) {
            if (!in_window(sdram.pair_bursts[pairs_checked].first)) pairs_outside++;
            pairs_checked++;
        }
        bool fast = in_window(now);
        (fast ? mem_edges_fast : mem_edges_slow)++;
        return fast ? mem_fast_ps : mem_slow_ps;
    };

    LinkSource link;
    link.stim = &stim;
    link.total_frames = settings.rotations * stim.frames_per_rotation();
    link.period_ps = settings.row_period_us * 1e6;
    link.last_view_ps.assign(settings.rotations, -1);
    Host host;
    host.stim = &stim;

    // host steps
    enum Phase { WAIT_MEMORY, SETUP, RUNNING, FINAL_READ, FINISHED };
    Phase phase = WAIT_MEMORY;
    int64_t next_poll_ps = 0, next_heartbeat_ps = 0;
    int64_t limit_ps = (int64_t)(settings.limit_ms * 1e9);
    std::vector<bool> rotation_reported(settings.rotations, false);
    std::vector<int64_t> rotation_done_ps(settings.rotations, -1);
    std::vector<int> rotation_checked(settings.rotations, 0);
    std::vector<uint64_t> rotation_mismatches(settings.rotations, 0);
    int64_t overrun_read_ps = -1;
    Snapshot start_snapshot, previous_snapshot;
    bool have_start = false;
    uint32_t overruns_seen = 0;
    double wall_at_run = 0;
    int64_t ps_at_run = 0;
    std::string finish_reason = "time limit";
    bool rst_req_seen = false;
    const int mem_count = stim.fanbeam() ? 16 : 11;
    const int table_checks[6] = {2, 3, 4, 5, 1, 7};
    int check_index = 0, status_polls = 0;
    std::vector<int64_t> last_parallel_read_ps(settings.rotations, -1);
    std::vector<uint32_t> last_view_delay(settings.rotations, 0);
    int rotations_rebinned = 0;
    std::vector<double> gather_end_ms;
    uint64_t words_before[Sdram::CLIENTS] = {};
    int64_t ps_before = 0;

    auto queue_counters = [&](const char* tag) {
        host.read(0x02010, PROC_COUNT, std::string("proc ") + tag);
        if (stim.fanbeam()) host.read(0x02030, FAN_COUNT, std::string("fan ") + tag);
        host.read(0x03000, mem_count, std::string("mem ") + tag);
    };

    auto report_rates = [&](const Snapshot& a, const Snapshot& b, const char* label) {
        double busy = (double)(uint32_t)(b.proc[BUSY_CYCLES] - a.proc[BUSY_CYCLES]);
        double lane = (double)(uint32_t)(b.proc[LANE_CYCLES] - a.proc[LANE_CYCLES]);
        double load = (double)(uint32_t)(b.proc[STALL_LOAD] - a.proc[STALL_LOAD]);
        double drain = (double)(uint32_t)(b.proc[STALL_DRAIN] - a.proc[STALL_DRAIN]);
        double flush = (double)(uint32_t)(b.proc[STALL_FLUSH] - a.proc[STALL_FLUSH]);
        double inject = (double)(uint32_t)(b.proc[STALL_INJECT] - a.proc[STALL_INJECT]);
        double slices = (double)(uint32_t)(b.proc[SLICES_DONE] - a.proc[SLICES_DONE]);
        double seconds = (b.ps - a.ps) * 1e-12;
        if (busy <= 0 || seconds <= 0) {
            say("%s: backprojector not busy in this interval\n", label);
            return;
        }
        double other = busy - lane - load - drain - flush - inject;
        say("%s: %.0f slices in %.1f ms (%.2f /s delivered); busy %.1f%% of proc cycles; capacity %.2f slices/s "
            "of busy time at %.0f MHz\n", label, slices, seconds * 1e3, slices / seconds,
            100.0 * busy / (seconds * settings.proc_mhz * 1e6), slices / (busy / (settings.proc_mhz * 1e6)),
            settings.proc_mhz);
        say("%s: stall %.2f%% of busy lane cycles (budget 21.0%%): load wait %.2f%%, drain wait %.2f%%, flush "
            "%.2f%%, injected %.2f%%, other %.2f%%\n", label, 100.0 * (busy - lane) / busy, 100.0 * load / busy,
            100.0 * drain / busy, 100.0 * flush / busy, 100.0 * inject / busy, std::max(0.0, 100.0 * other / busy));
        if (inject > 0)
            say("%s: stall without the injected part %.2f%% of busy lane cycles; injected in %.4f%% of the cycles "
                "in which a pixel was ready\n", label, 100.0 * (busy - lane - inject) / busy,
                100.0 * inject / (lane + inject));
        if (a.have_fan && b.have_fan) {
            double views = (double)(uint32_t)(b.fan[PARALLEL_VIEWS] - a.fan[PARALLEL_VIEWS]);
            double gathered = (double)(uint32_t)(b.fan[GATHER_WORDS] - a.fan[GATHER_WORDS]);
            say("%s: %.0f parallel views, %.1f words gathered per parallel row, %.0f fan views written; "
                "RING_OVERWRITES %u FAN_LATE_ERRORS %u SAT_REBIN %u\n", label, views,
                views > 0 ? gathered / (views * stim.det_rows) : 0.0,
                (double)(uint32_t)(b.fan[FAN_VIEWS_WRITTEN] - a.fan[FAN_VIEWS_WRITTEN]), b.fan[RING_OVERWRITES],
                b.fan[FAN_LATE_ERRORS], b.fan[SAT_REBIN]);
        }
    };

    auto report_sdram = [&](int64_t now) {
        double seconds = now * 1e-12;
        const char* names[Sdram::CLIENTS] = {"row writes", "segment reads", "image writes", "image reads",
                                             "fan-row writes", "gather reads"};
        const int clients = stim.fanbeam() ? Sdram::CLIENTS : 4;
        double interval = (now - ps_before) * 1e-12;
        if (ps_before > 0 && interval > 0) {
            double total = 0;
            say("sdram from %.1f to %.1f ms:", ps_before * 1e-9, now * 1e-9);
            for (int c = 0; c < clients; c++) {
                double bytes = (sdram.words[c] - words_before[c]) * 4.0;
                total += bytes;
                say(" %s %.1f MB/s,", names[c], bytes / interval / 1e6);
            }
            say(" total %.1f MB/s (%.1f MB)\n", total / interval / 1e6, total / 1e6);
        }
        for (int c = 0; c < clients; c++) words_before[c] = sdram.words[c];
        ps_before = now;
        double total = 0;
        for (int c = 0; c < clients; c++) total += sdram.words[c] * 4.0;
        say("sdram over %.1f ms:", seconds * 1e3);
        for (int c = 0; c < clients; c++) say(" %s %.1f MB/s,", names[c], sdram.words[c] * 4.0 / seconds / 1e6);
        say(" total %.1f MB/s, data on %.1f%% of cycles, %" PRId64 " refreshes, longest refresh gap %" PRId64
            " cycles, %d timing violations\n", total / seconds / 1e6,
            100.0 * sdram.busy_cycles / (double)std::max<int64_t>(sdram.cycle, 1), sdram.refreshes,
            sdram.refresh_gap_max, sdram.violations);
    };

    uint64_t evals = 0, rows_seen_before = 0;
    double eval_time[16] = {};
    uint64_t eval_count[16] = {};
    int64_t now = 0;
    while (phase != FINISHED) {
        // next edge or edges
        double t = clocks[0].next_ps;
        for (int c = 1; c < CLOCKS; c++) t = std::min(t, clocks[c].next_ps);
        bool rising[CLOCKS];
        for (int c = 0; c < CLOCKS; c++) rising[c] = clocks[c].next_ps - t < 0.5;
        now = (int64_t)llround(t);

        // a clock that rose and was not evaluated low since
        bool need_low = false;
        for (int c = 0; c < CLOCKS; c++)
            if (rising[c] && !clocks[c].evaluated_since_rise) need_low = true;
        if (need_low) {
            top->eval();
            evals++;
            for (int c = 0; c < CLOCKS; c++) clocks[c].evaluated_since_rise = true;
        }

        // before the edges: what the models take
        unsigned txd = top->rgmii_txd_ddr;
        if (rising[LINK]) link.before(top, now);
        if (rising[MEM]) {
            bool driving = false;
            sdram.now_ps = now;
            uint32_t dq = sdram.edge(top, driving);
            top->sdram_dq_i = driving ? dq : 0xFFFFFFFFu;
        }

        if (rising[PROC]) top->proc_clk = 1;
        if (rising[MEM]) top->mem_clk = 1;
        if (rising[LINK]) top->link_clk = 1;
        if (rising[RX]) top->eth_rx_clk = 1;
        auto eval_start = std::chrono::steady_clock::now();
        top->eval();
        evals++;
        {
            int kind = 0;
            for (int c = 0; c < CLOCKS; c++) kind |= rising[c] << c;
            eval_time[kind] += std::chrono::duration<double>(std::chrono::steady_clock::now() - eval_start).count();
            eval_count[kind]++;
        }
        for (int c = 0; c < CLOCKS; c++)
            if (!rising[c]) clocks[c].evaluated_since_rise = true;

        // after the edges
        if (rising[MEM]) {
            host.take_byte(txd, now);
            if (reset_cycles[MEM] > 0 && --reset_cycles[MEM] == 0) {
                top->mem_rst = 0;
                top->net_rst = 0;
                top->flash_rst = 0;
            }
        }
        if (rising[PROC] && reset_cycles[PROC] > 0 && --reset_cycles[PROC] == 0) top->proc_rst = 0;
        if (rising[LINK]) {
            if (reset_cycles[LINK] > 0 && --reset_cycles[LINK] == 0) top->link_rst = 0;
            link.after(top, now);
        }
        if (rising[RX]) {
            if (reset_cycles[RX] > 0 && --reset_cycles[RX] == 0) top->eth_rx_rst = 0;
            top->rgmii_rxd_ddr = host.next_byte(top->phy_rst_n);
        }
        if (top->rst_req && !rst_req_seen) {
            rst_req_seen = true;
            error("rst_req %x raised, which the run never asks for", top->rst_req);
        }

        if (rising[MEM]) clocks[MEM].period_ps = mem_period(now);
        for (int c = 0; c < CLOCKS; c++)
            if (rising[c]) {
                clocks[c].next_ps += clocks[c].period_ps;
                clocks[c].evaluated_since_rise = false;
            }
        top->proc_clk = top->mem_clk = top->link_clk = top->eth_rx_clk = 0;

        // host steps, once per mem_clk edge
        if (!rising[MEM]) continue;
        host.service(now);

        if (host.response_ready) {
            host.response_ready = false;
            const std::string& tag = host.last_tag;
            if (tag == "id" && (host.last_read.empty() || host.last_read[0] != 0x42465031))
                error("ID register reads %08x", host.last_read.empty() ? 0 : host.last_read[0]);
            if (tag.rfind("proc ", 0) == 0 && host.last_read.size() == PROC_COUNT) {
                host.pending.ps = now;
                for (int n = 0; n < PROC_COUNT; n++) host.pending.proc[n] = host.last_read[n];
                host.pending.have_proc = true;
            }
            if (tag.rfind("fan ", 0) == 0 && host.last_read.size() == FAN_COUNT) {
                for (int n = 0; n < FAN_COUNT; n++) host.pending.fan[n] = host.last_read[n];
                host.pending.have_fan = true;

                // LAST_VIEW_DELAY holds the latest rotation's until the next
                // one's last parallel view, 666 ms on, and polls come every 50 ms.
                // A refused rotation is never rebinned, so the count is matched
                // to the latest rotation whose last frame is in.
                while (rotations_rebinned < settings.rotations
                       && host.pending.fan[PARALLEL_VIEWS] >= (uint32_t)((rotations_rebinned + 1) * stim.views)) {
                    rotations_rebinned++;
                    int r = -1;
                    for (int n = 0; n < settings.rotations; n++)
                        if (link.last_view_ps[n] >= 0 && link.last_view_ps[n] <= now) r = n;
                    if (r < 0 || last_parallel_read_ps[r] >= 0) {
                        error("%u parallel views before the last frame of a new rotation",
                              host.pending.fan[PARALLEL_VIEWS]);
                        continue;
                    }
                    last_parallel_read_ps[r] = now;
                    last_view_delay[r] = host.pending.fan[LAST_VIEW_DELAY];
                    say("%.3f ms: rotation %d rebinned, its last parallel view left %.3f ms after its last fan view "
                        "was written (LAST_VIEW_DELAY %u), GATHER_WORDS %u, RING_OVERWRITES %u\n", now * 1e-9,
                        stim.first_rotation + r, last_view_delay[r] / (settings.proc_mhz * 1e3), last_view_delay[r],
                        host.pending.fan[GATHER_WORDS], host.pending.fan[RING_OVERWRITES]);
                }
            }
            if (tag == "rebin status" && host.last_read.size() == 1) {
                uint32_t status = host.last_read[0];
                if (status & 1) {
                    if (++status_polls > 1000) error("table check %d did not finish", table_checks[check_index]);
                    else host.read(0x02035, 1, "rebin status");
                } else if (++check_index < 6) {
                    status_polls = 0;
                    host.write(0x02034, {(uint32_t)table_checks[check_index]}, "TABLE_CHECK");
                    host.read(0x02035, 1, "rebin status");
                } else {
                    say("%.3f ms: REBIN_STATUS %08x after the table checks\n", now * 1e-9, status);
                    if ((status >> 1 & 0x3F) != 0x3F)
                        error("fan-beam tables refused, REBIN_STATUS %08x (rule %u at entry %u)", status,
                              status >> 8 & 0xFF, status >> 16);
                    host.write(0x02030, {1}, "MODE");
                    host.write(0x02000, {1}, "run");
                }
            }
            if (tag.rfind("mem ", 0) == 0 && (int)host.last_read.size() == mem_count) {
                for (int n = 0; n < mem_count; n++) host.pending.mem[n] = host.last_read[n];
                host.pending.have_mem = true;
                Snapshot snap = host.pending;
                host.pending = Snapshot();
                if (snap.have_proc) {
                    host.snapshots.push_back(snap);
                    if (!have_start) {
                        start_snapshot = snap;
                        previous_snapshot = snap;
                        have_start = true;
                    }
                    if (snap.proc[OVERRUNS] != overruns_seen) {
                        say("%.3f ms: OVERRUNS now %u, DROPPED_ROTATIONS %u\n", now * 1e-9, snap.proc[OVERRUNS],
                            snap.proc[DROPPED_ROTATIONS]);
                        overruns_seen = snap.proc[OVERRUNS];
                        if (overrun_read_ps < 0) overrun_read_ps = now;
                    }
                    if (tag.find("rotation") != std::string::npos) {
                        report_rates(previous_snapshot, snap, tag.c_str() + 4);
                        previous_snapshot = snap;
                    }
                    if (tag == "mem poll") {
                        double busy = (double)(uint32_t)(snap.proc[BUSY_CYCLES] - start_snapshot.proc[BUSY_CYCLES]);
                        double lane = (double)(uint32_t)(snap.proc[LANE_CYCLES] - start_snapshot.proc[LANE_CYCLES]);
                        double load = (double)(uint32_t)(snap.proc[STALL_LOAD] - start_snapshot.proc[STALL_LOAD]);
                        double drain = (double)(uint32_t)(snap.proc[STALL_DRAIN] - start_snapshot.proc[STALL_DRAIN]);
                        double inject = (double)(uint32_t)(snap.proc[STALL_INJECT] - start_snapshot.proc[STALL_INJECT]);
                        say("%.3f ms: SLICES_DONE %u READY_ROTATIONS %u OVERRUNS %u DROPPED_ROTATIONS %u ROWS_LOST %u, "
                            "stall so far %.2f%% (load wait %.2f%%, drain wait %.2f%%, injected %.2f%%)\n", now * 1e-9,
                            snap.proc[SLICES_DONE], snap.proc[READY_ROTATIONS], snap.proc[OVERRUNS],
                            snap.proc[DROPPED_ROTATIONS], snap.proc[ROWS_LOST],
                            busy > 0 ? 100.0 * (busy - lane) / busy : 0.0, busy > 0 ? 100.0 * load / busy : 0.0,
                            busy > 0 ? 100.0 * drain / busy : 0.0, busy > 0 ? 100.0 * inject / busy : 0.0);
                    }
                    if (tag == "mem final") phase = FINISHED;
                }
            }
            if (tag == "run") {
                phase = RUNNING;
                link.first_ps = now + 20000000;  // first frame 20 us after RUN
                wall_at_run = wall_seconds();
                ps_at_run = now;
                say("%.3f ms: RUN set after %" PRIu64 " responses, first frame at %.3f ms\n", now * 1e-9,
                    host.responses, link.first_ps * 1e-9);
                queue_counters("start");
                next_poll_ps = now + (int64_t)(settings.poll_ms * 1e9);
            }
        }

        if (phase == WAIT_MEMORY && top->mem_initialised && top->phy_rst_n && now > 20000000) {
            say("%.3f ms: SDRAM initialised, loading registers and tables\n", now * 1e-9);
            host.read(0x00000, 1, "id");
            host.write(0x00007, {Host::HOST_IP}, "HOST_IP");
            host.write(0x00008, {(uint32_t)(Host::HOST_MAC >> 32)}, "HOST_MAC_HI");
            host.write(0x00009, {(uint32_t)Host::HOST_MAC}, "HOST_MAC_LO");
            host.write(0x0000A, {(uint32_t)Host::HOST_IMAGE_PORT}, "HOST_PORT");
            size_t n = 0;
            while (n < stim.regs.size()) {
                std::vector<uint32_t> data{stim.regs[n].second};
                uint32_t first = stim.regs[n].first;
                while (n + data.size() < stim.regs.size() && data.size() < 256
                       && stim.regs[n + data.size()].first == first + data.size())
                    data.push_back(stim.regs[n + data.size()].second);
                n += data.size();
                host.write(first, data, "table");
            }
            if (stim.fanbeam()) {
                host.write(0x02034, {(uint32_t)table_checks[0]}, "TABLE_CHECK");
                host.read(0x02035, 1, "rebin status");
            } else {
                host.write(0x02000, {1}, "run");
            }
            phase = SETUP;
        }

        if ((phase == RUNNING || phase == FINAL_READ) && host.image_rows != rows_seen_before) {
            rows_seen_before = host.image_rows;
            // rotations whose 16 images are in
            for (int r = 0; r < settings.rotations; r++) {
                if (rotation_reported[r]) continue;
                int rotation = stim.first_rotation + r;
                int complete = 0;
                int64_t last = -1;
                uint64_t mismatches = 0;
                int checked = 0;
                for (int row = 0; row < stim.det_rows; row++) {
                    auto it = host.images.find({rotation, row});
                    if (it == host.images.end() || it->second.done_ps < 0) continue;
                    complete++;
                    last = std::max(last, it->second.done_ps);
                    mismatches += it->second.mismatches;
                    checked += it->second.checked;
                }
                if (complete < stim.det_rows) continue;
                rotation_reported[r] = true;
                rotation_done_ps[r] = last;
                rotation_checked[r] = checked;
                rotation_mismatches[r] = mismatches;
                double latency_ms = (last - link.last_view_ps[r]) * 1e-9;
                say("=== rotation %d complete at %.3f ms (wall %.0f s): last view %.3f ms, last slice out %.3f ms, "
                    "latency %.2f ms (target %.0f ms); %d of %d images compared, %" PRIu64 " pixels differ\n",
                    rotation, last * 1e-9, wall_seconds(), link.last_view_ps[r] * 1e-9, last * 1e-9, latency_ms,
                    settings.latency_target_ms, checked, stim.det_rows, mismatches);
                if (latency_ms > settings.latency_target_ms && !settings.expect_overrun)
                    error("rotation %d latency %.2f ms", rotation, latency_ms);
                report_sdram(now);
                queue_counters(("rotation " + std::to_string(rotation)).c_str());
            }
        }

        if (phase == RUNNING && now >= next_poll_ps) {
            next_poll_ps += (int64_t)(settings.poll_ms * 1e9);
            if (host.idle()) queue_counters("poll");
        }

        if (now >= next_heartbeat_ps) {
            next_heartbeat_ps += (int64_t)(settings.heartbeat_ms * 1e9);
            double wall = wall_seconds();
            double speed = phase >= RUNNING && wall > wall_at_run ? (now - ps_at_run) * 1e-6 / (wall - wall_at_run)
                                                                  : now * 1e-6 / std::max(wall, 1e-3);
            size_t images_done = 0;
            for (auto& kv : host.images) images_done += kv.second.done_ps >= 0;
            say("t %.3f ms wall %.0f s speed %.1f us/s frames %d images %zu rows %" PRIu64 " overruns %u evals %" PRIu64
                "\n", now * 1e-9, wall, speed, link.frame, images_done, host.image_rows, overruns_seen, evals);
        }

        // end of the run
        bool all_in = true;
        for (int r = 0; r < settings.rotations; r++) all_in = all_in && rotation_reported[r];
        // After an overrun the run goes on until every rotation admitted is out. The
        // admitted ones are counted from ROWS_KEPT once every frame has been sent.
        bool overrun_done = false;
        if (settings.expect_overrun && overruns_seen > 0 && link.frame >= link.total_frames
            && !host.snapshots.empty() && host.snapshots.back().ps > link.last_view_ps.back() + 1000000000ll) {
            int admitted = (int)(host.snapshots.back().proc[ROWS_KEPT] / (uint32_t)stim.frames_per_rotation());
            int reported = 0;
            for (int r = 0; r < settings.rotations; r++) reported += rotation_reported[r];
            overrun_done = reported >= admitted;
        }
        if (phase == RUNNING && (all_in || overrun_done)) {
            finish_reason = all_in ? "every rotation complete" : "overrun counted and every admitted rotation out";
            queue_counters("final");
            phase = FINAL_READ;
        }
        if (now >= limit_ps && phase != FINISHED) {
            if (phase == FINAL_READ) break;
            if (phase == RUNNING) {
                queue_counters("final");
                phase = FINAL_READ;
                limit_ps += 20000000000ll;
            } else {
                break;
            }
        }
    }

    // ------------------------------------------------------------------
    // summary

    double wall = wall_seconds();
    say("\n=== end at %.3f ms simulated, %.0f s wall (%s)\n", now * 1e-9, wall, finish_reason.c_str());
    if (phase >= RUNNING && wall > wall_at_run)
        say("simulation speed %.1f us simulated per wall second over the run\n",
            (now - ps_at_run) * 1e-6 / (wall - wall_at_run));
    for (int kind = 1; kind < 16; kind++)
        if (eval_count[kind])
            say("evaluations with%s%s%s%s rising: %" PRIu64 ", %.2f us each, %.0f s in all\n", kind & 1 ? " proc" : "",
                kind & 2 ? " mem" : "", kind & 4 ? " link" : "", kind & 8 ? " eth_rx" : "", eval_count[kind],
                1e6 * eval_time[kind] / eval_count[kind], eval_time[kind]);
    Snapshot last = host.snapshots.empty() ? Snapshot() : host.snapshots.back();
    if (have_start) {
        report_rates(start_snapshot, last, "whole run");
        for (int n = 0; n < PROC_COUNT; n++)
            say("%s %u%s", PROC_NAMES[n], last.proc[n], n == PROC_COUNT - 1 ? "\n" : ", ");
        say("memory: ROW_WRITES %u SEGMENT_READS %u IMAGE_WRITES %u IMAGE_READS %u WAIT_ROW %u WAIT_SEGMENT %u "
            "WAIT_IMAGE_READ %u WAIT_IMAGE_WRITE %u DROPPED %u\n", last.mem[2], last.mem[3], last.mem[4],
            last.mem[5], last.mem[6], last.mem[7], last.mem[8], last.mem[9], last.mem[10]);
        if (stim.fanbeam())
            say("memory: FAN_ROWS %u GATHERS %u GATHER_WORDS %u WAIT_FAN %u WAIT_GATHER %u\n", last.mem[MEM_FAN_ROWS],
                last.mem[MEM_GATHERS], last.mem[MEM_GATHER_WORDS], last.mem[MEM_WAIT_FAN], last.mem[MEM_WAIT_GATHER]);
        if (stim.fanbeam() && last.have_fan) {
            say("fan-beam: MODE %u FAN_HALF_VIEWS %u REBIN_STATUS %08x FAN_VIEWS_WRITTEN %u PARALLEL_VIEWS %u "
                "GATHER_WORDS %u RING_OVERWRITES %u FAN_LATE_ERRORS %u SAT_REBIN %u LAST_VIEW_DELAY %u\n",
                last.fan[MODE], last.fan[FAN_HALF_VIEWS], last.fan[REBIN_STATUS], last.fan[FAN_VIEWS_WRITTEN],
                last.fan[PARALLEL_VIEWS], last.fan[GATHER_WORDS], last.fan[RING_OVERWRITES],
                last.fan[FAN_LATE_ERRORS], last.fan[SAT_REBIN], last.fan[LAST_VIEW_DELAY]);
            uint32_t rows = last.fan[PARALLEL_VIEWS] * (uint32_t)stim.det_rows;
            say("fan-beam: %.1f words gathered per parallel row (%.1f by the run lists), harness saw %" PRIu64
                " gather words in %" PRIu64 " accesses of %" PRIu64 " READs, at most %d read bursts in flight\n",
                rows ? (double)last.fan[GATHER_WORDS] / rows : 0.0, 0.5 * (stim.gather_words[0] + stim.gather_words[1]),
                sdram.words[Sdram::GATHER_READS], sdram.gather_accesses, sdram.gather_reads,
                sdram.reads_in_flight_max);
            // a run of gathers belongs to the latest rotation whose last frame ended
            // no more than a tenth of a rotation after the run
            std::vector<int64_t> ends = sdram.gather_ends;
            if (sdram.gather_last_ps >= 0) ends.push_back(sdram.gather_last_ps);
            gather_end_ms.assign(settings.rotations, -1e9);
            for (int64_t end : ends) {
                int owner = -1;
                for (int r = 0; r < settings.rotations; r++)
                    if (link.last_view_ps[r] >= 0 && link.last_view_ps[r] - (int64_t)(rotation_ms * 0.1e9) <= end) owner = r;
                if (owner >= 0) gather_end_ms[owner] = (end - link.last_view_ps[owner]) * 1e-9;
            }
            for (int r = 0; r < settings.rotations; r++)
                if (last_parallel_read_ps[r] >= 0)
                    say("rotation %d: last fan frame in at %.3f ms, last parallel view %.3f ms after the last fan view "
                        "was written (LAST_VIEW_DELAY), last gather READ %.3f ms after the last frame's END (bound "
                        "%.3f ms)\n", stim.first_rotation + r, link.last_view_ps[r] * 1e-9,
                        last_view_delay[r] / (settings.proc_mhz * 1e3), gather_end_ms[r], settings.last_view_bound_ms);
        }
    } else {
        error("no counter snapshot was read");
    }
    report_sdram(now);
    if (windowed) {
        if (plan_ready) {
            double edges = (double)(mem_edges_fast + mem_edges_slow);
            say("mem_clk since %.3f ms: %" PRIu64 " edges at %.3f MHz, %" PRIu64 " at %.3f MHz, %.3f MHz on "
                "average; %zu row pairs, %zu of them starting outside the window\n", plan_ps * 1e-9, mem_edges_fast,
                settings.mem_mhz, mem_edges_slow, settings.mem_slow_mhz, edges / ((now - plan_ps) * 1e-6),
                pairs_checked, pairs_outside);
        } else {
            error("the mem_clk window was never placed (%zu row pairs seen)", sdram.pair_bursts.size());
        }
    }
    say("link: %d frames sent, %d dropped for lack of room, %" PRIu64 " words held back\n", link.frame,
        link.frames_dropped, link.stalled_words);
    say("host: %" PRIu64 " frames, %" PRIu64 " FCS errors, %" PRIu64 " packet errors, %" PRIu64 " image rows, %" PRIu64
        " duplicate rows, %" PRIu64 " responses, %" PRIu64 " failed requests\n", host.frames_received,
        host.fcs_errors, host.packet_errors, host.image_rows, host.duplicate_rows, host.responses,
        host.request_failures);

    uint64_t mismatches = 0;
    int compared = 0, complete = 0;
    for (auto& kv : host.images) {
        const Image& image = kv.second;
        if (image.done_ps >= 0) complete++;
        if (image.checked && image.done_ps >= 0) compared++;
        mismatches += image.mismatches;
        say("image rotation %d slice %d: %d rows, first %.3f ms, done %.3f ms, checksum %016" PRIx64 "%s\n",
            kv.first.first, kv.first.second, image.rows, image.first_ps * 1e-9, image.done_ps * 1e-9,
            image.checksum, image.checked ? (image.mismatches ? ", DIFFERS from the model" : ", equal to the model")
                                          : ", not compared");
    }
    say("images: %d complete, %d compared with the model, %" PRIu64 " pixels differ\n", complete, compared,
        mismatches);

    int rotations_done = 0;
    double latency_max = 0;
    for (int r = 0; r < settings.rotations; r++)
        if (rotation_reported[r]) {
            rotations_done++;
            latency_max = std::max(latency_max, (rotation_done_ps[r] - link.last_view_ps[r]) * 1e-9);
        }
    say("rotations complete: %d of %d, worst latency %.2f ms (target %.0f ms)\n", rotations_done, settings.rotations,
        latency_max, settings.latency_target_ms);

    // verdict
    std::vector<std::string> misses;
    if (settings.expect_overrun) {
        if (last.proc[OVERRUNS] == 0) misses.push_back("no overrun counted in the directed overrun run");
        if (last.proc[ROWS_LOST] != 0 || last.proc[DROPPED_ROTATIONS] != 0)
            misses.push_back("rows lost or a rotation dropped in the directed overrun run");

        // the rotations that complete after the overrun must equal the model
        const uint32_t per_rotation = (uint32_t)stim.frames_per_rotation();
        int admitted = (int)(last.proc[ROWS_KEPT] / per_rotation);
        std::string refused, after;
        for (int r = 0; r < settings.rotations; r++) {
            int rotation = stim.first_rotation + r;
            if (!rotation_reported[r]) {
                refused += " " + std::to_string(rotation);
            } else if (overrun_read_ps >= 0 && rotation_done_ps[r] > overrun_read_ps) {
                after += " " + std::to_string(rotation);
                if (rotation_checked[r] != stim.det_rows || rotation_mismatches[r] != 0)
                    misses.push_back("rotation " + std::to_string(rotation) +
                                     " after the overrun is not equal to the model in every image");
            }
        }
        say("overrun run: %d of %d rotations admitted, refused:%s, complete after the overrun was read:%s\n",
            admitted, settings.rotations, refused.empty() ? " none" : refused.c_str(),
            after.empty() ? " none" : after.c_str());
        if (last.proc[ROWS_KEPT] % per_rotation != 0) misses.push_back("a rotation was kept in part");
        if (rotations_done != admitted) misses.push_back("not every admitted rotation came out");
        if (after.empty()) misses.push_back("no rotation completed after the overrun");
    } else {
        if (last.proc[OVERRUNS] != 0) misses.push_back("overrun counted");
        if (rotations_done < settings.rotations) misses.push_back("not every rotation came out");
        if (compared == 0) misses.push_back("no image compared with the model");
    }
    if (stim.fanbeam()) {
        int admitted = (int)(last.proc[ROWS_KEPT] / (uint32_t)stim.frames_per_rotation());
        if (!last.have_fan) misses.push_back("fan-beam registers never read");
        if (last.fan[MODE] != 1) misses.push_back("MODE is not fan-beam at the end");
        if (last.fan[RING_OVERWRITES] != 0) misses.push_back("ring overwrite counted");
        if (last.fan[FAN_LATE_ERRORS] != 0) misses.push_back("late link error counted");
        if (last.fan[PARALLEL_VIEWS] != (uint32_t)(admitted * stim.views))
            misses.push_back("PARALLEL_VIEWS is not 720 per admitted rotation");
        if (rotations_rebinned < admitted) misses.push_back("a rotation's last parallel view was never seen");
        for (int r = 0; r < settings.rotations; r++)
            if (last_parallel_read_ps[r] < 0) continue;
            else if (last_view_delay[r] / (settings.proc_mhz * 1e3) > settings.last_view_bound_ms
                || (r < (int)gather_end_ms.size() && gather_end_ms[r] > settings.last_view_bound_ms))
                misses.push_back("rotation " + std::to_string(stim.first_rotation + r) +
                                 " left the rebinning unit later than the bound");
    }
    if (latency_max > settings.latency_target_ms && !settings.expect_overrun) misses.push_back("latency above target");
    if (mismatches) misses.push_back("image differs from the model");
    if (errors) misses.push_back(std::to_string(errors) + " errors");
    for (auto& m : misses) say("MISS %s\n", m.c_str());
    say(misses.empty() ? "RESULT PASS\n" : "RESULT FAIL\n");
    top->final();
    delete top;
    if (log_file) fclose(log_file);
    return misses.empty() ? 0 : 1;
}
