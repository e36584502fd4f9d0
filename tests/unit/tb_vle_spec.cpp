// Unit bench of vle_spec against the reference model vectors, with the four specular RAMs modelled
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>

#include "Vvle_spec.h"
#include "verilated.h"

struct Vector {
    unsigned valid, face, version, neg, x, wen, slot, dst, result;
};

static const int LATENCY = 6;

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

    // tables: front v0, front v1, back v0, back v1
    static unsigned table[4][256];
    for (int ram = 0; ram < 4; ram++) {
        for (int index = 0; index < 256; index++) {
            if (fscanf(file, "%x", &table[ram][index]) != 1) {
                fprintf(stderr, "FAIL unreadable table %d entry %d\n", ram, index);
                return 1;
            }
        }
    }

    auto dut = std::make_unique<Vvle_spec>();
    std::deque<Vector> pipe;
    long checked = 0;
    long errors = 0;
    long reads = 0;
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
            int fields = fscanf(file, "%x %x %x %x %x %x %x %x %x", &vector.valid, &vector.face, &vector.version,
                                &vector.neg, &vector.x, &vector.wen, &vector.slot, &vector.dst, &vector.result);
            if (fields == EOF) {
                more = false;
            } else if (fields != 9) {
                fprintf(stderr, "FAIL unreadable vector at line %ld\n", line_number + 1);
                return 1;
            } else {
                line_number++;
            }
        }

        dut->op_valid = more ? vector.valid : 0;
        dut->op_face = vector.face;
        dut->op_version = vector.version;
        dut->op_neg = vector.neg;
        dut->op_x = vector.x;
        dut->op_wen = vector.wen;
        dut->op_slot = vector.slot;
        dut->op_dst = vector.dst;
        dut->eval();

        // RAM pins sampled at the rising edge, read data valid after it
        unsigned ce = dut->ram_ce;
        unsigned address = dut->ram_addr;
        if (__builtin_popcount(ce) > 1) {
            errors++;
            fprintf(stderr, "MISMATCH more than one RAM enabled: ce=%x\n", ce);
        }
        dut->clk = 1;
        dut->eval();
        for (int ram = 0; ram < 4; ram++) {
            if (ce & (1u << ram)) {
                dut->ram_rdata[ram] = table[ram][address];
                reads++;
            }
        }
        dut->eval();
        dut->clk = 0;
        dut->eval();

        pipe.push_back(vector);
        if (!more) {
            pipe.back().valid = 0;
            pipe.back().wen = 0;
        }

        if ((int)pipe.size() >= LATENCY) {
            const Vector &expect = pipe[pipe.size() - LATENCY];
            unsigned wen = expect.valid & expect.wen;
            bool bad = dut->wb_wen != wen;
            if (wen) {
                bad |= dut->wb_data != expect.result || dut->wb_slot != expect.slot || dut->wb_dst != expect.dst;
            }
            if (bad) {
                errors++;
                if (errors <= 10) {
                    fprintf(stderr,
                            "MISMATCH face=%u version=%u neg=%u x=%06x: wb_data=%06x expected %06x, wen=%u/%u "
                            "slot=%u/%u dst=%u/%u\n",
                            expect.face, expect.version, expect.neg, expect.x, dut->wb_data, expect.result,
                            dut->wb_wen, wen, dut->wb_slot, expect.slot, dut->wb_dst, expect.dst);
                }
            }
            if (wen) {
                checked++;
            }
        }
        if ((int)pipe.size() > LATENCY) {
            const Vector &previous = pipe.front();
            if ((previous.valid & previous.wen) && dut->res_data != previous.result) {
                errors++;
                if (errors <= 10) {
                    fprintf(stderr, "MISMATCH res_data=%06x expected %06x\n", dut->res_data, previous.result);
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
    printf("vle_spec: %ld vectors checked, %ld RAM reads, %ld mismatches\n", checked, reads, errors);
    return errors ? 1 : 0;
}
