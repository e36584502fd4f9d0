// Unit bench of vle_out against the reference model vectors
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>

#include "Vvle_out.h"
#include "verilated.h"

struct Vector {
    unsigned valid;
    unsigned values[12];
    unsigned alpha, two_side;
    char color[40];
};

static const int LATENCY = 2;

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        fprintf(stderr, "usage: %s VECTOR_FILE\n", argv[0]);
        return 2;
    }
    FILE *file = fopen(argv[1], "r");
    if (!file) {
        fprintf(stderr, "FAIL cannot open %s\n", argv[1]);
        return 2;
    }

    auto dut = std::make_unique<Vvle_out>();
    std::deque<Vector> pipe;
    long checked = 0;
    long errors = 0;
    long line_number = 0;
    bool more = true;
    int drain = LATENCY + 1;

    dut->clk = 0;
    dut->rst = 1;
    for (int cycle = 0; cycle < 3; cycle++) {
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
    }
    dut->rst = 0;

    while (more || drain-- > 0) {
        Vector vector = {};
        if (more) {
            int fields = fscanf(file, "%x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %36s", &vector.valid,
                                &vector.values[0], &vector.values[1], &vector.values[2], &vector.values[3],
                                &vector.values[4], &vector.values[5], &vector.values[6], &vector.values[7],
                                &vector.values[8], &vector.values[9], &vector.values[10], &vector.values[11],
                                &vector.alpha, &vector.two_side, vector.color);
            if (fields == EOF) {
                more = false;
            } else if (fields != 16 || strlen(vector.color) != 32) {
                fprintf(stderr, "FAIL unreadable vector at line %ld\n", line_number + 1);
                return 1;
            } else {
                line_number++;
            }
        }

        uint32_t words[9] = {};
        for (int i = 0; i < 12; i++) {
            int bit = 24 * i;
            uint64_t shifted = (uint64_t)vector.values[i] << (bit % 32);
            words[bit / 32] |= (uint32_t)shifted;
            words[bit / 32 + 1] |= (uint32_t)(shifted >> 32);
        }
        for (int word = 0; word < 9; word++) {
            dut->in_values[word] = words[word];
        }
        dut->in_valid = more ? vector.valid : 0;
        dut->in_alpha = vector.alpha;
        dut->in_two_side = vector.two_side;
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        pipe.push_back(vector);
        if (!more) {
            pipe.back().valid = 0;
        }

        if ((int)pipe.size() >= LATENCY) {
            const Vector &expect = pipe[pipe.size() - LATENCY];
            bool bad = dut->out_valid != expect.valid;
            char color[40];
            snprintf(color, sizeof color, "%08x%08x%08x%08x", dut->out_color[3], dut->out_color[2],
                     dut->out_color[1], dut->out_color[0]);
            if (expect.valid) {
                bad |= strcmp(color, expect.color) != 0;
                checked++;
            }
            if (bad) {
                errors++;
                if (errors <= 10) {
                    fprintf(stderr, "MISMATCH color=%s expected %s valid=%u/%u inputs", color, expect.color,
                            dut->out_valid, expect.valid);
                    for (int i = 0; i < 12; i++) {
                        fprintf(stderr, " %06x", expect.values[i]);
                    }
                    fprintf(stderr, "\n");
                }
            }
            pipe.pop_front();
        }
    }
    fclose(file);

    if (checked == 0) {
        fprintf(stderr, "FAIL no vectors checked\n");
        return 1;
    }
    printf("vle_out: %ld vectors checked, %ld mismatches\n", checked, errors);
    return errors ? 1 : 0;
}
