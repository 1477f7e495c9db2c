// bp_top testbench: slice area responder, image crossing and image rebuild
#include "Vbp_top.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

struct Slice {
    int page, slot, row, rotation, idle;
    std::vector<std::vector<uint32_t>> words;  // [view][column]
};

struct Request {
    uint64_t ready_at;
    int generation, page, column, count;
};

static int fail_count = 0;
static void fail(const std::string &text) {
    if (fail_count < 20)
        std::fprintf(stderr, "FAIL: %s\n", text.c_str());
    fail_count++;
}

static std::vector<uint32_t> read_hex_line(std::istream &in) {
    std::string line;
    std::vector<uint32_t> out;
    if (!std::getline(in, line))
        return out;
    std::istringstream fields(line);
    std::string field;
    while (fields >> field)
        out.push_back((uint32_t)std::stoul(field, nullptr, 16));
    return out;
}

int main(int argc, char **argv) {
    if (argc < 4) {
        std::fprintf(stderr, "usage: tb_bp CASE_DIR OUT_DIR SEED [stale_rate gen_changes]\n");
        return 2;
    }
    std::string case_dir = argv[1], out_dir = argv[2];
    unsigned seed = std::atoi(argv[3]);
    double stale_rate = argc > 4 ? std::atof(argv[4]) : 0.0;
    int gen_changes = argc > 5 ? std::atoi(argv[5]) : 0;
    double sink_rate = argc > 6 ? std::atof(argv[6]) : 0.7;
    double rsp_rate = argc > 7 ? std::atof(argv[7]) : 0.8;
    int free_overstated = argc > 8 ? std::atoi(argv[8]) : 0;
    uint64_t reset_at = argc > 9 ? std::atoll(argv[9]) : 0;
    bool reset_done = false;
    std::mt19937_64 rng(seed);
    std::uniform_real_distribution<double> uni(0.0, 1.0);

    // case: slices.txt written by the runner, one line per slice
    std::ifstream list(case_dir + "/slices.txt");
    if (!list) {
        std::fprintf(stderr, "FAIL: no slices.txt in %s\n", case_dir.c_str());
        return 1;
    }
    int views, stored, scale_shift, scale_gain, scale_offset;
    list >> views >> stored >> scale_shift >> scale_gain >> scale_offset;
    std::vector<Slice> slices;
    std::string area_file;
    Slice s;
    while (list >> s.page >> s.slot >> s.row >> s.rotation >> s.idle >> area_file) {
        std::ifstream area(case_dir + "/" + area_file);
        if (!area) {
            std::fprintf(stderr, "FAIL: missing %s\n", area_file.c_str());
            return 1;
        }
        s.words.clear();
        for (int v = 0; v < views; v++) {
            s.words.push_back(read_hex_line(area));
            if ((int)s.words.back().size() != stored / 2) {
                std::fprintf(stderr, "FAIL: short area file %s\n", area_file.c_str());
                return 1;
            }
        }
        slices.push_back(s);
    }
    std::ifstream trig_in(case_dir + "/trig.hex");
    std::vector<std::vector<uint32_t>> trig;
    for (int v = 0; v < views; v++) {
        trig.push_back(read_hex_line(trig_in));
        if (trig.back().size() != 3) {
            std::fprintf(stderr, "FAIL: short trig.hex\n");
            return 1;
        }
    }
    if (slices.empty()) {
        std::fprintf(stderr, "FAIL: no slices\n");
        return 1;
    }
    std::map<int, const Slice *> by_page;
    for (auto &sl : slices)
        by_page[sl.page] = &sl;

    VerilatedContext context;
    context.commandArgs(argc, argv);
    Vbp_top top(&context);
    uint64_t cycle = 0;

    auto tick = [&]() {
        top.clk = 0;
        top.eval();
        top.clk = 1;
        top.eval();
        cycle++;
    };

    top.rst = 1;
    top.clk = 0;
    top.cmd_valid = 0;
    top.seg_req_ready = 0;
    top.seg_rsp_valid = 0;
    top.img_ready = 0;
    top.img_free = 0;
    top.generation = 0;
    top.tbl_we = 0;
    top.scale_shift = scale_shift;
    top.scale_gain = scale_gain;
    top.scale_offset = scale_offset & 0xFFFF;
    for (int i = 0; i < 4; i++)
        tick();
    top.rst = 0;
    tick();

    // trigonometric table
    for (int v = 0; v < views; v++)
        for (int w = 0; w < 3; w++) {
            top.tbl_we = 1;
            top.tbl_addr = (v << 2) | w;
            top.tbl_data = trig[v][w];
            tick();
        }
    top.tbl_we = 0;
    tick();

    // responder and sink state
    std::deque<Request> requests;
    std::deque<uint64_t> rsp_queue;   // entries of the response being sent
    int generation = 0;
    std::vector<uint64_t> gen_change_at;  // in requests seen
    int fifo_fill = 0;
    const int fifo_depth = 512;
    std::vector<int> free_history(4, fifo_depth);

    std::map<int, std::vector<int>> ring;  // slot -> pixels (-1 unwritten)
    int image = 0;
    uint32_t burst_addr = 0;
    int burst_slot = -1;
    bool in_burst = false;
    int ends = 0;
    std::ofstream images(out_dir + "/images.txt");
    if (!images) {
        std::fprintf(stderr, "FAIL: cannot write %s\n", out_dir.c_str());
        return 1;
    }
    const uint32_t ring_base = 23760u * 512u;

    int next_slice = 0, area_done_count = 0;
    uint64_t idle_since = 0;
    bool was_busy = false;
    uint64_t busy_cycles = 0, updates = 0, load_wait = 0, drain_wait = 0, flush = 0, r3_violations = 0;
    uint64_t stale_sent = 0, requests_seen = 0, gen_changed = 0;
    uint64_t max_cycles = 0;
    {
        std::ifstream limit(case_dir + "/max_cycles.txt");
        limit >> max_cycles;
        if (!max_cycles) {
            std::fprintf(stderr, "FAIL: no max_cycles.txt\n");
            return 1;
        }
    }
    size_t gen_index = 0;

    int image_pixels = 0;
    // image size from the area page count is not known here; the runner passes it
    {
        std::ifstream geo(case_dir + "/image.txt");
        int block = 0;
        geo >> image >> block;
        if (!image || !block) {
            std::fprintf(stderr, "FAIL: no image.txt\n");
            return 1;
        }
        image_pixels = image * image;
        // generation changes at random points among the run's requests
        uint64_t total = (uint64_t)slices.size() * views * (image / block) * (image / block);
        for (int i = 0; i < gen_changes; i++)
            gen_change_at.push_back(1 + (uint64_t)(uni(rng) * (double)total * 0.95));
        std::sort(gen_change_at.begin(), gen_change_at.end());
    }

    bool prev_valid = false, prev_ready = true;
    uint64_t prev_data = 0;

    while (ends < (int)slices.size()) {
        if (cycle > max_cycles) {
            fail("time-out after " + std::to_string(cycle) + " cycles, " + std::to_string(ends) + " slices out");
            break;
        }
        if (context.gotFinish()) {
            fail("the design stopped the simulation");
            break;
        }

        // a reset in mid-traffic: the crossings flush, the generation moves on
        // and the slices from the first one not yet out are commanded again
        if (reset_at && !reset_done && requests_seen >= reset_at) {
            reset_done = true;
            top.rst = 1;
            top.cmd_valid = 0;
            top.seg_rsp_valid = 0;
            top.img_ready = 0;
            for (int i = 0; i < 3; i++)
                tick();
            top.rst = 0;
            generation = (generation + 1) & 15;
            requests.clear();
            rsp_queue.clear();
            fifo_fill = 0;
            in_burst = false;
            ring.clear();
            next_slice = ends;
            area_done_count = ends;
            was_busy = false;
            idle_since = 0;
            std::printf("reset at cycle %llu, slices from %d again\n", (unsigned long long)cycle, ends);
        }

        // commands, with the requested idle gap before each slice
        bool busy = top.busy;
        if (!busy && was_busy)
            idle_since = cycle;
        if (!busy && !was_busy && idle_since == 0)
            idle_since = cycle;
        was_busy = busy;
        top.cmd_valid = 0;
        if (next_slice < (int)slices.size()) {
            const Slice &sl = slices[next_slice];
            bool go = sl.idle == 0 || (!busy && cycle - idle_since >= (uint64_t)sl.idle);
            if (go) {
                top.cmd_valid = 1;
                top.cmd_page = sl.page;
                top.cmd_slot = sl.slot;
                top.cmd_row = sl.row;
                top.cmd_rotation = sl.rotation;
            }
        }

        // generation change: the memory side drops what it holds
        if (gen_index < gen_change_at.size() && requests_seen >= gen_change_at[gen_index]) {
            gen_index++;
            generation = (generation + 1) & 15;
            requests.clear();
            gen_changed++;
            // what is left of the response in flight goes out with the old generation
        }
        top.generation = generation;

        // segment requests
        top.seg_req_ready = uni(rng) < 0.8;

        // segment responses
        if (!top.seg_rsp_valid || top.seg_rsp_ready) {
            top.seg_rsp_valid = 0;
            if (rsp_queue.empty()) {
                if (stale_rate > 0 && uni(rng) < stale_rate) {
                    int words = 1 + rng() % 6;
                    rsp_queue.push_back((1ull << 32) | ((generation + 1 + rng() % 14) & 15));
                    for (int i = 0; i < words; i++)
                        rsp_queue.push_back(((i == words - 1 ? 3ull : 2ull) << 32) | (uint32_t)rng());
                    stale_sent++;
                } else if (!requests.empty() && requests.front().ready_at <= cycle) {
                    Request r = requests.front();
                    requests.pop_front();
                    const Slice *sl = nullptr;
                    for (auto &p : by_page)
                        if (r.page >= p.first && r.page < p.first + views)
                            sl = p.second;
                    if (!sl) {
                        fail("request for page " + std::to_string(r.page) + " outside every slice area");
                    } else if (r.column + r.count > stored / 2 - 1) {
                        fail("request past the stored row");
                    } else {
                        rsp_queue.push_back((1ull << 32) | r.generation);
                        for (int i = 0; i <= r.count; i++)
                            rsp_queue.push_back(((i == r.count ? 3ull : 2ull) << 32) |
                                                sl->words[r.page - sl->page][r.column + i]);
                    }
                }
            }
            if (!rsp_queue.empty() && uni(rng) < rsp_rate) {
                top.seg_rsp_valid = 1;
                uint64_t entry = rsp_queue.front();
                top.seg_rsp_data = entry;
            }
        }

        // image sink: a 512-entry crossing drained at random
        if (fifo_fill > 0 && uni(rng) < sink_rate)
            fifo_fill--;
        free_history.erase(free_history.begin());
        free_history.push_back(fifo_depth - fifo_fill);
        int reported = fifo_depth;
        for (int f : free_history)
            reported = std::min(reported, f);
        // a broken crossing that overstates its free space, for the R3 check's own test
        top.img_free = std::min(fifo_depth, reported + free_overstated);
        top.img_ready = fifo_fill < fifo_depth;

        top.clk = 0;
        top.eval();

        // sample handshakes before the edge
        bool req_take = top.seg_req_valid && top.seg_req_ready;
        uint64_t req_word = top.seg_req_data;
        bool rsp_take = top.seg_rsp_valid && top.seg_rsp_ready;
        bool img_take = top.img_valid && top.img_ready;
        uint64_t img_word = top.img_data;
        if (top.img_valid && !top.img_ready)
            r3_violations++;
        if (prev_valid && !prev_ready && (!top.img_valid || img_word != prev_data))
            fail("image entry changed while held");
        prev_valid = top.img_valid;
        prev_ready = top.img_ready;
        prev_data = img_word;

        if (top.stat_update + top.stat_load_wait + top.stat_drain_wait + top.stat_flush > 1)
            fail("two stall causes in one cycle");
        if (busy) {
            busy_cycles++;
            updates += top.stat_update;
            load_wait += top.stat_load_wait;
            drain_wait += top.stat_drain_wait;
            flush += top.stat_flush;
        }
        if (top.area_done_valid) {
            if (area_done_count >= (int)slices.size() || top.area_done_page != slices[area_done_count].page)
                fail("area_done for an unexpected page");
            area_done_count++;
        }
        bool cmd_take = top.cmd_valid && top.cmd_ready;

        tick();

        if (cmd_take) {
            next_slice++;
            idle_since = 0;
        }
        if (req_take) {
            requests_seen++;
            Request r;
            r.generation = (req_word >> 32) & 15;
            r.page = (req_word >> 17) & 0x7FFF;
            r.column = (req_word >> 8) & 0x1FF;
            r.count = req_word & 0xFF;
            r.ready_at = cycle + 8 + rng() % 40;
            if (r.generation == generation)
                requests.push_back(r);
        }
        if (rsp_take)
            rsp_queue.pop_front();
        if (img_take) {
            fifo_fill++;
            int type = (img_word >> 32) & 15;
            uint32_t payload = img_word & 0xFFFFFFFF;
            if (type == 1) {
                if (in_burst)
                    fail("START inside a burst");
                in_burst = true;
                burst_addr = payload & 0xFFFFFF;
                burst_slot = (payload >> 24) & 15;
                uint32_t base = ring_base + 256u * 512u * burst_slot;
                if (burst_addr < base || burst_addr >= base + 256u * 512u)
                    fail("burst address outside its ring slot");
            } else if (type == 2 || type == 3) {
                if (!in_burst)
                    fail("DATA outside a burst");
                uint32_t base = ring_base + 256u * 512u * burst_slot;
                uint32_t index = (burst_addr - base) * 2;
                auto &pixels = ring[burst_slot];
                if (pixels.empty())
                    pixels.assign(image_pixels, -1);
                if (index + 1 >= (uint32_t)image_pixels) {
                    fail("pixel outside the image");
                } else {
                    pixels[index] = payload & 0xFFFF;
                    pixels[index + 1] = payload >> 16;
                }
                burst_addr++;
                if (type == 3)
                    in_burst = false;
            } else if (type == 4) {
                if (in_burst)
                    fail("END inside a burst");
                int slot = payload & 15, row = (payload >> 4) & 15, rotation = (payload >> 8) & 0xFFFF;
                auto &pixels = ring[slot];
                if (pixels.empty())
                    pixels.assign(image_pixels, -1);
                images << "END " << slot << " " << row << " " << rotation << " " << cycle << "\n";
                for (int i = 0; i < image_pixels; i++)
                    images << pixels[i] << (i % image == image - 1 ? "\n" : " ");
                pixels.assign(image_pixels, -1);
                ends++;
            } else {
                fail("image entry of type " + std::to_string(type));
            }
        }
    }

    // let the pipeline settle and check that nothing more comes out
    for (int i = 0; i < 200; i++) {
        top.img_ready = 1;
        top.img_free = fifo_depth;
        top.cmd_valid = 0;
        top.eval();
        if (top.img_valid)
            fail("image entry after the last END");
        tick();
    }
    if (top.busy)
        fail("busy still high after the last slice");
    if (area_done_count != (int)slices.size())
        fail("area_done count " + std::to_string(area_done_count));
    if (r3_violations)
        fail("R3: image entry offered while img_ready was low, " + std::to_string(r3_violations) + " cycles");

    uint64_t counted = updates + load_wait + drain_wait + flush;
    double lane = counted ? (double)counted : 1.0;
    if (counted > busy_cycles)
        fail("stall counters cover " + std::to_string(counted) + " of " + std::to_string(busy_cycles) + " busy cycles");
    std::printf("cycles %llu busy %llu requests %llu stale responses %llu generation changes %llu\n",
                (unsigned long long)cycle, (unsigned long long)busy_cycles,
                (unsigned long long)requests_seen, (unsigned long long)stale_sent,
                (unsigned long long)gen_changed);
    std::printf("lane cycles: update %.4f load_wait %.4f drain_wait %.4f flush %.4f stall %.4f\n",
                updates / lane, load_wait / lane, drain_wait / lane, flush / lane,
                (load_wait + drain_wait + flush) / lane);
    std::printf("R3 violations %llu\n", (unsigned long long)r3_violations);
    images.close();
    if (fail_count) {
        std::printf("TB FAIL (%d)\n", fail_count);
        return 1;
    }
    std::printf("TB DONE\n");
    return 0;
}
