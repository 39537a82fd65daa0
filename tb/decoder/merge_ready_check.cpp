// Merge pipeline ready against the lane testbench's model
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>

#include <verilated.h>

#include "Vrme_merge_pipeline.h"
#include "merge_model.h"

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    long cycles = 200000;
    unsigned seed = 1;
    for (int i = 1; i < argc; i++) {
        if (!strncmp(argv[i], "+cycles=", 8))
            cycles = strtol(argv[i] + 8, nullptr, 0);
        else if (!strncmp(argv[i], "+seed=", 6))
            seed = unsigned(strtoul(argv[i] + 6, nullptr, 0));
    }
    std::mt19937 rng(seed);
    auto pick = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); };

    std::unique_ptr<VerilatedContext> context(new VerilatedContext);
    std::unique_ptr<Vrme_merge_pipeline> dut(new Vrme_merge_pipeline(context.get()));
    auto tick = [&]() {
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
    };

    // reset, then release both band store halves
    dut->rst = 1;
    dut->merge_valid = 0;
    dut->release_buffer = 0;
    dut->store_rd_data = 0;
    dut->eval();
    for (int i = 0; i < 4; i++)
        tick();
    dut->rst = 0;
    dut->eval();
    tick();
    dut->release_buffer = 3;
    dut->eval();
    tick();
    dut->release_buffer = 0;
    dut->eval();
    tick();

    // Runs of contiguous groups at random x and mode, offered with gaps and back to
    // back, and a band end marker now and then
    MergeModel model;
    int run_left = 0, x = 0;
    bool mode = false, end = false, valid = false;
    long taken = 0, low = 0, bands = 0;
    int handed_before = dut->handed;
    for (long cycle = 0; cycle < cycles; cycle++) {
        if (!valid && pick(0, 99) < 70) {
            if (run_left == 0 && pick(0, 199) == 0) {
                end = true;
            } else {
                if (run_left == 0) {
                    run_left = pick(0, 3) == 0 ? pick(1, 3) : pick(1, 64);
                    x = pick(0, 8192 - 8 * run_left);
                    mode = pick(0, 1);
                }
                end = false;
            }
            valid = true;
        }
        dut->merge_valid = valid;
        dut->merge_end = end;
        dut->merge_x = x;
        dut->merge_mode = mode;
        dut->merge_pixels = uint16_t(pick(0, 65535));
        dut->merge_mask = uint8_t(pick(0, 255));

        // release a half in the cycle after it is handed over
        int handed = dut->handed;
        dut->release_buffer = handed & ~handed_before & 3;
        handed_before = handed;
        dut->eval();

        bool ready = dut->merge_ready;
        if (ready != model.ready()) {
            printf("FAIL merge_ready_check: cycle %ld merge_ready %d, model %d (x %d end %d)\n", cycle, ready,
                   model.ready(), x, end);
            return 1;
        }
        low += !ready;
        bool took = valid && ready;
        model.step(took, end, x, mode);
        if (took) {
            valid = false;
            if (end) {
                bands++;
            } else {
                taken++;
                run_left--;
                x += 8;
            }
        }
        tick();
    }
    printf("merge_ready_check: %ld cycles, %ld groups, %ld band ends, merge_ready low in %ld cycles, all as the model\n",
           cycles, taken, bands, low);
    printf("PASS merge_ready_check\n");
    return 0;
}
