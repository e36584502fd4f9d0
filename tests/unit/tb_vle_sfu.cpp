// Unit bench of vle_sfu against the reference model vectors
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>

#include "Vvle_sfu.h"
#include "verilated.h"

struct Vector {
    unsigned valid, func, neg, x, wen, slot, dst, result, sat;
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

    auto dut = std::make_unique<Vvle_sfu>();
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
            int fields = fscanf(file, "%x %x %x %x %x %x %x %x %x", &vector.valid, &vector.func, &vector.neg,
                                &vector.x, &vector.wen, &vector.slot, &vector.dst, &vector.result, &vector.sat);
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
        dut->op_func = vector.func;
        dut->op_neg = vector.neg;
        dut->op_x = vector.x;
        dut->op_wen = vector.wen;
        dut->op_slot = vector.slot;
        dut->op_dst = vector.dst;
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        pipe.push_back(vector);
        if (!more) {
            pipe.back().valid = 0;
            pipe.back().wen = 0;
        }

        // wb shows the vector loaded LATENCY - 1 edges ago, res_data the one before it
        if ((int)pipe.size() >= LATENCY) {
            const Vector &expect = pipe[pipe.size() - LATENCY];
            unsigned wen = expect.valid & expect.wen;
            bool bad = dut->wb_wen != wen || dut->sat_event != (expect.sat & wen);
            if (expect.valid) {
                bad |= dut->wb_data != expect.result;
            }
            if (wen) {
                bad |= dut->wb_slot != expect.slot || dut->wb_dst != expect.dst;
            }
            if (bad) {
                errors++;
                if (errors <= 10) {
                    fprintf(stderr,
                            "MISMATCH func=%u neg=%u x=%06x: wb_data=%06x expected %06x, sat=%u/%u "
                            "wen=%u/%u slot=%u/%u dst=%u/%u\n",
                            expect.func, expect.neg, expect.x, dut->wb_data, expect.result, dut->sat_event,
                            expect.sat & wen, dut->wb_wen, wen, dut->wb_slot, expect.slot, dut->wb_dst, expect.dst);
                }
            }
            if (expect.valid) {
                checked++;
            }
        }
        if ((int)pipe.size() > LATENCY) {
            const Vector &previous = pipe.front();
            if (previous.valid && dut->res_data != previous.result) {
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
    printf("vle_sfu: %ld vectors checked, %ld mismatches\n", checked, errors);
    return errors ? 1 : 0;
}
