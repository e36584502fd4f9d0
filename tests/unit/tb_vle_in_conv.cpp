// Unit bench of vle_in_conv against the reference model vectors
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>

#include "Vvle_in_conv.h"
#include "verilated.h"

struct Vector {
    unsigned valid;
    char vertex[64];
    unsigned version;
    unsigned values[9];
    unsigned alpha;
};

static const int LATENCY = 2;

// hex text, most significant digit first, into 32-bit words, least significant first
static void parse_hex(const char *text, uint32_t *words, int count) {
    int length = strlen(text);
    for (int word = 0; word < count; word++) {
        int end = length - 8 * word;
        int start = end - 8 < 0 ? 0 : end - 8;
        words[word] = end <= 0 ? 0 : strtoul(std::string(text + start, end - start).c_str(), nullptr, 16);
    }
}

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

    auto dut = std::make_unique<Vvle_in_conv>();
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
            int fields = fscanf(file, "%x %60s %x %x %x %x %x %x %x %x %x %x %x", &vector.valid, vector.vertex,
                                &vector.version, &vector.values[0], &vector.values[1], &vector.values[2],
                                &vector.values[3], &vector.values[4], &vector.values[5], &vector.values[6],
                                &vector.values[7], &vector.values[8], &vector.alpha);
            if (fields == EOF) {
                more = false;
            } else if (fields != 13 || strlen(vector.vertex) != 56) {
                fprintf(stderr, "FAIL unreadable vector at line %ld\n", line_number + 1);
                return 1;
            } else {
                line_number++;
            }
        }

        uint32_t words[7];
        parse_hex(more ? vector.vertex : "0", words, 7);
        for (int word = 0; word < 7; word++) {
            dut->in_vertex[word] = words[word];
        }
        dut->in_valid = more ? vector.valid : 0;
        dut->in_version = vector.version;
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        pipe.push_back(vector);
        if (!more) {
            pipe.back().valid = 0;
        }

        // outputs show the vector loaded LATENCY - 1 edges before the last one
        if ((int)pipe.size() >= LATENCY) {
            const Vector &expect = pipe[pipe.size() - LATENCY];
            bool bad = dut->out_valid != expect.valid;
            if (expect.valid) {
                for (int i = 0; i < 9; i++) {
                    int bit = 24 * i;
                    uint64_t pair = dut->out_values[bit / 32];
                    if (bit / 32 + 1 < 7) {
                        pair |= (uint64_t)dut->out_values[bit / 32 + 1] << 32;
                    }
                    unsigned value = (pair >> (bit % 32)) & 0xFFFFFF;
                    if (value != expect.values[i]) {
                        bad = true;
                        if (errors < 10) {
                            fprintf(stderr, "MISMATCH vertex=%s value %d: %06x expected %06x\n", expect.vertex, i,
                                    value, expect.values[i]);
                        }
                    }
                }
                bad |= dut->out_alpha != expect.alpha || dut->out_version != expect.version;
                checked++;
            }
            if (bad) {
                errors++;
                if (errors <= 10) {
                    fprintf(stderr, "MISMATCH vertex=%s valid=%u/%u alpha=%02x/%02x version=%u/%u\n", expect.vertex,
                            dut->out_valid, expect.valid, dut->out_alpha, expect.alpha, dut->out_version,
                            expect.version);
                }
            }
        }
        if ((int)pipe.size() >= LATENCY) {
            pipe.pop_front();
        }
    }
    fclose(file);

    if (checked == 0) {
        fprintf(stderr, "FAIL no vectors checked\n");
        return 1;
    }
    printf("vle_in_conv: %ld vectors checked, %ld mismatches\n", checked, errors);
    return errors ? 1 : 0;
}
