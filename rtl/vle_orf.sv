// Operand register file, bypass and operand selection. Each slot keeps its registers in banks, one per writer
// (bank 0 the vertex load, bank 1 the special result bus, bank 2+p FMA pipe p), each register behind its own clock
// gate. In RD the issued slot is selected first, then each of the eight ports picks its register and compares its
// address with its bank's write on the same edge. In OP the operands are chosen from the ports, the bypassed result
// registers, the parameter row and the constants.
module vle_orf #(
    parameter int NUM_PIPES = 4
) (
    input  logic                              clk,
    input  logic                              rst,
    input  logic                              test_enable,

    // vertex load into bank 0
    input  logic                              load_valid,
    input  logic [2:0]                        load_slot,
    input  logic [8:0][23:0]                  load_values,
    input  logic [7:0]                        load_alpha,

    // special result bus sources
    input  logic                              sfu_wb_wen,
    input  logic [2:0]                        sfu_wb_slot,
    input  logic [3:0]                        sfu_wb_dst,
    input  logic [23:0]                       sfu_wb_data,
    input  logic [23:0]                       sfu_res_data,
    input  logic                              spec_wb_wen,
    input  logic [2:0]                        spec_wb_slot,
    input  logic [3:0]                        spec_wb_dst,
    input  logic [23:0]                       spec_wb_data,
    input  logic [23:0]                       spec_res_data,

    // FMA pipe results
    input  logic [NUM_PIPES-1:0]              fma_wb_wen,
    input  logic [NUM_PIPES-1:0][2:0]         fma_wb_slot,
    input  logic [NUM_PIPES-1:0][3:0]         fma_wb_dst,
    input  logic [NUM_PIPES-1:0][23:0]        fma_wb_data,
    input  logic [NUM_PIPES-1:0][23:0]        fma_res_data,

    // read stage
    input  logic [7:0]                        rd_grant,
    input  logic [15:0]                       rd_pc_high,
    input  logic [15:0]                       rd_pc_low,
    input  logic [2:0]                        rd_slot,
    input  logic                              rd_version,
    // the step control, valid bits and tags are decoded in the sequencer
    /* verilator lint_off UNUSEDSIGNAL */
    input  vle_sched_pkg::step_t              rd_step,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [NUM_PIPES-1:0]              rd_fma_valid,
    input  logic [NUM_PIPES-1:0]              rd_fma_write,
    input  logic                              rd_special_valid,
    input  logic                              rd_special_write,

    // parameter RAM read data, word pairs 0-1, 2-3, 4-5, 6-7
    input  logic [3:0][63:0]                  param_data,

    // FMA pipe inputs
    output logic [NUM_PIPES-1:0]              fma_op_valid,
    output logic [NUM_PIPES-1:0][23:0]        fma_op_a,
    output logic [NUM_PIPES-1:0][23:0]        fma_op_b,
    output logic [NUM_PIPES-1:0][23:0]        fma_op_c,
    output logic [NUM_PIPES-1:0][1:0]         fma_op_mode,
    output logic [NUM_PIPES-1:0]              fma_op_negp,
    output logic [NUM_PIPES-1:0]              fma_op_negc,
    output logic [NUM_PIPES-1:0]              fma_op_wen,
    output logic [2:0]                        fma_op_slot,
    output logic [NUM_PIPES-1:0][3:0]         fma_op_dst,

    // special function unit input
    output logic                              sfu_op_valid,
    output logic [1:0]                        sfu_op_func,
    output logic                              sfu_op_neg,
    output logic [23:0]                       sfu_op_x,
    output logic                              sfu_op_wen,
    output logic [2:0]                        sfu_op_slot,
    output logic [3:0]                        sfu_op_dst,

    // specular lookup input
    output logic                              spec_op_valid,
    output logic                              spec_op_face,
    output logic                              spec_op_version,
    output logic                              spec_op_neg,
    output logic [23:0]                       spec_op_x,
    output logic                              spec_op_wen,
    output logic [2:0]                        spec_op_slot,
    output logic [3:0]                        spec_op_dst,

    // output registers of the retiring slot
    input  logic [2:0]                        retire_slot,
    output logic [11:0][23:0]                 retire_values,
    output logic [7:0]                        retire_alpha
);

    import vle_sched_pkg::*;

    localparam int NUM_BANKS = 2 + NUM_PIPES;

    // bypass sources: SFU, specular lookup, FMA pipes
    localparam int NUM_SOURCES = 2 + NUM_PIPES;
    localparam int SOURCE_SFU = 0;
    localparam int SOURCE_SPEC = 1;
    localparam int SOURCE_FMA = 2;

    // Operand selects are one-hot over the read ports, parameter words, ONE, TWO and the result registers.
    // No bit set selects ZERO.
    localparam int SELECT_PORT = 0;
    localparam int SELECT_PARAM = 8;
    localparam int SELECT_ONE = 16;
    localparam int SELECT_TWO = 17;
    localparam int SELECT_RESULT = 18;
    localparam int SELECT_WIDTH = SELECT_RESULT + NUM_SOURCES;

    // FP24 constants
    localparam logic [23:0] FP24_ONE = 24'h3F8000;
    localparam logic [23:0] FP24_TWO = 24'h400000;

    // special functions of the specular lookup
    localparam logic [2:0] FUNC_SPECF = 3'd4;

    // register file
    logic [23:0] registers [8][8][16];
    logic [7:0]  alpha [8];

    // write port of each result bank
    logic [NUM_BANKS-1:1]       bank_write;
    logic [NUM_BANKS-1:1][2:0]  bank_slot;
    logic [NUM_BANKS-1:1][3:0]  bank_dst;
    logic [NUM_BANKS-1:1][23:0] bank_data;

    always_comb begin
        // The SFU and the specular lookup never write in the same cycle.
        bank_write[1] = sfu_wb_wen | spec_wb_wen;
        bank_slot[1] = spec_wb_wen ? spec_wb_slot : sfu_wb_slot;
        bank_dst[1] = spec_wb_wen ? spec_wb_dst : sfu_wb_dst;
        bank_data[1] = spec_wb_wen ? spec_wb_data : sfu_wb_data;

        for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
            bank_write[2 + pipe] = fma_wb_wen[pipe];
            bank_slot[2 + pipe] = fma_wb_slot[pipe];
            bank_dst[2 + pipe] = fma_wb_dst[pipe];
            bank_data[2 + pipe] = fma_wb_data[pipe];
        end
    end

    // registers, each behind its own clock gate
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        for (genvar bank = 0; bank < 8; bank++) begin : g_bank
            for (genvar index = 0; index < 16; index++) begin : g_register
                if (bank < NUM_BANKS && index < bank_size(NUM_PIPES, bank)) begin : g_present
                    logic        write;
                    logic [23:0] data;
                    logic        gated_clk;
                    logic [23:0] value;

                    if (bank == 0) begin : g_load
                        assign write = load_valid && load_slot == 3'(slot);
                        assign data = load_values[index];
                    end else begin : g_result
                        assign write = bank_write[bank] && bank_slot[bank] == 3'(slot)
                                       && bank_dst[bank] == 4'(index);
                        assign data = bank_data[bank];
                    end

                    vle_clock_gate u_gate (
                        .clk         (clk),
                        .enable      (write),
                        .test_enable (test_enable),
                        .gated_clk   (gated_clk)
                    );

                    always_ff @(posedge gated_clk) begin
                        value <= data;
                    end

                    assign registers[slot][bank][index] = value;
                end else begin : g_absent
                    assign registers[slot][bank][index] = '0;
                end
            end
        end

        logic [7:0] slot_alpha;

        always_ff @(posedge clk) begin
            if (load_valid && load_slot == 3'(slot)) begin
                slot_alpha <= load_alpha;
            end
        end

        assign alpha[slot] = slot_alpha;
    end

    // read stage: slot select, then port select
    logic [23:0]      slot_view [8][16];
    logic [7:0][23:0] port_read;

    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            for (int index = 0; index < 16; index++) begin
                slot_view[bank][index] = '0;
                for (int slot = 0; slot < 8; slot++) begin
                    slot_view[bank][index] = slot_view[bank][index]
                                             | ({24{rd_grant[slot]}} & registers[slot][bank][index]);
                end
            end
        end
    end

    // Each port reads its register, and compares its address with the write of its bank's source on the edge
    // that ends RD. On a match the port takes that source's result register in OP.
    logic [7:0][NUM_SOURCES-1:0] port_bypass;

    // The pc comes from IS as two one-hot halves, so a register select is an AND and an OR of constant terms.
    logic [255:0] pc_decoded;

    always_comb begin
        for (int pc = 0; pc < 256; pc++) begin
            pc_decoded[pc] = rd_pc_high[pc / 16] & rd_pc_low[pc % 16];
        end
    end

    for (genvar port = 0; port < 8; port++) begin : g_port
        vle_sched_pkg::port_t     address;
        logic [23:0]              value;
        logic [NUM_SOURCES-1:0]   bypass;
        logic [NUM_BANKS*16-1:0]  selected;

        assign address = rd_step.ports[port];

        // registers this port reads at the decoded pc
        for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
            for (genvar index = 0; index < 16; index++) begin : g_register
                if (index < bank_size(NUM_PIPES, bank)) begin : g_present
                    localparam logic [255:0] READERS = port_readers(NUM_PIPES, port, bank, index);

                    assign selected[bank * 16 + index] = |(READERS & pc_decoded);
                end else begin : g_absent
                    assign selected[bank * 16 + index] = 1'b0;
                end
            end
        end

        always_comb begin
            value = '0;
            for (int bank = 0; bank < NUM_BANKS; bank++) begin
                for (int index = 0; index < 16; index++) begin
                    value = value | ({24{selected[bank * 16 + index]}} & slot_view[bank][index]);
                end
            end
        end

        assign bypass[SOURCE_SFU] = address.used && sfu_wb_wen && address.bank == 3'd1
                                    && sfu_wb_slot == rd_slot && sfu_wb_dst == address.index;
        assign bypass[SOURCE_SPEC] = address.used && spec_wb_wen && address.bank == 3'd1
                                     && spec_wb_slot == rd_slot && spec_wb_dst == address.index;

        for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_fma_source
            assign bypass[SOURCE_FMA + pipe] = address.used && fma_wb_wen[pipe] && address.bank == 3'(2 + pipe)
                                               && fma_wb_slot[pipe] == rd_slot
                                               && fma_wb_dst[pipe] == address.index;
        end

        assign port_read[port] = value;
        assign port_bypass[port] = bypass;
    end

    function automatic logic [SELECT_WIDTH-1:0] select_of(input logic [4:0] source,
                                                          input logic [7:0][NUM_SOURCES-1:0] bypass);
        logic [SELECT_WIDTH-1:0] result;
        result = '0;
        if (source < 5'd8) begin
            if (|bypass[source[2:0]]) begin
                result[SELECT_RESULT +: NUM_SOURCES] = bypass[source[2:0]];
            end else begin
                result[SELECT_PORT + int'(source[2:0])] = 1'b1;
            end
        end else if (source < 5'd16) begin
            result[SELECT_PARAM + int'(source[2:0])] = 1'b1;
        end else if (source == 5'd17) begin
            result[SELECT_ONE] = 1'b1;
        end else if (source == 5'd18) begin
            result[SELECT_TWO] = 1'b1;
        end
        return result;
    endfunction

    // operand stage registers
    logic [7:0][23:0]                         port_value;
    logic [7:0][23:0]                         param_word;
    logic [NUM_PIPES-1:0][SELECT_WIDTH-1:0]   select_a;
    logic [NUM_PIPES-1:0][SELECT_WIDTH-1:0]   select_b;
    logic [NUM_PIPES-1:0][SELECT_WIDTH-1:0]   select_c;
    logic [SELECT_WIDTH-1:0]                  select_x;
    logic [2:0]                               op_slot;
    logic                                     op_version;
    logic                                     special_valid;
    logic                                     special_write;
    logic [2:0]                               special_func;
    logic                                     special_neg;
    logic [3:0]                               special_dst;

    always_ff @(posedge clk) begin
        port_value <= port_read;
        op_slot <= rd_slot;
        op_version <= rd_version;
        select_x <= select_of(rd_step.sfu.src, port_bypass);
        special_func <= rd_step.sfu.func;
        special_neg <= rd_step.sfu.neg;
        special_dst <= rd_step.sfu.dst;
    end

    // Parameter row, captured beside the RAMs. The RAMs hold their output between reads, so the capture
    // needs no enable.
    for (genvar word = 0; word < 8; word++) begin : g_param_word
        always_ff @(posedge clk) begin
            param_word[word] <= param_data[word / 2][(word % 2) * 32 +: 24];
        end
    end

    for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_fma_op
        always_ff @(posedge clk) begin
            select_a[pipe] <= select_of(rd_step.fma[pipe].src_a, port_bypass);
            select_b[pipe] <= select_of(rd_step.fma[pipe].src_b, port_bypass);
            select_c[pipe] <= select_of(rd_step.fma[pipe].src_c, port_bypass);
            fma_op_mode[pipe] <= rd_step.fma[pipe].mode;
            fma_op_negp[pipe] <= rd_step.fma[pipe].negp;
            fma_op_negc[pipe] <= rd_step.fma[pipe].negc;
            fma_op_dst[pipe] <= rd_step.fma[pipe].dst;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fma_op_valid <= '0;
            fma_op_wen <= '0;
            special_valid <= 1'b0;
            special_write <= 1'b0;
        end else begin
            fma_op_valid <= rd_fma_valid;
            fma_op_wen <= rd_fma_write;
            special_valid <= rd_special_valid;
            special_write <= rd_special_write;
        end
    end

    // operand selection
    logic [SELECT_WIDTH-1:0][23:0] candidates;

    always_comb begin
        candidates = '0;
        for (int port = 0; port < 8; port++) begin
            candidates[SELECT_PORT + port] = port_value[port];
        end
        for (int word = 0; word < 8; word++) begin
            candidates[SELECT_PARAM + word] = param_word[word];
        end
        candidates[SELECT_ONE] = FP24_ONE;
        candidates[SELECT_TWO] = FP24_TWO;
        candidates[SELECT_RESULT + SOURCE_SFU] = sfu_res_data;
        candidates[SELECT_RESULT + SOURCE_SPEC] = spec_res_data;
        for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
            candidates[SELECT_RESULT + SOURCE_FMA + pipe] = fma_res_data[pipe];
        end
    end

    function automatic logic [23:0] operand(input logic [SELECT_WIDTH-1:0] select,
                                            input logic [SELECT_WIDTH-1:0][23:0] inputs);
        logic [23:0] result;
        result = '0;
        for (int source = 0; source < SELECT_WIDTH; source++) begin
            result = result | ({24{select[source]}} & inputs[source]);
        end
        return result;
    endfunction

    always_comb begin
        for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
            fma_op_a[pipe] = operand(select_a[pipe], candidates);
            fma_op_b[pipe] = operand(select_b[pipe], candidates);
            fma_op_c[pipe] = operand(select_c[pipe], candidates);
        end
    end

    assign fma_op_slot = op_slot;

    // special operation to the SFU or the specular lookup
    logic [23:0] special_x;

    assign special_x = operand(select_x, candidates);

    assign sfu_op_valid = special_valid & (special_func < FUNC_SPECF);
    assign sfu_op_func = special_func[1:0];
    assign sfu_op_neg = special_neg;
    assign sfu_op_x = special_x;
    assign sfu_op_wen = special_write & (special_func < FUNC_SPECF);
    assign sfu_op_slot = op_slot;
    assign sfu_op_dst = special_dst;

    assign spec_op_valid = special_valid & (special_func >= FUNC_SPECF);
    assign spec_op_face = special_func[0];
    assign spec_op_version = op_version;
    assign spec_op_neg = special_neg;
    assign spec_op_x = special_x;
    assign spec_op_wen = special_write & (special_func >= FUNC_SPECF);
    assign spec_op_slot = op_slot;
    assign spec_op_dst = special_dst;

    // Specular lookup latency: the result register loads 6 cycles after the input register, so a lookup that
    // takes its index over the bypass from an FMA result register lands 7 cycles after that register.
    logic fma_bypass_x;

    assign fma_bypass_x = |select_x[SELECT_RESULT + SOURCE_FMA +: NUM_PIPES];

    // A core reset clears the issue and lookup pipelines, so an operation at the start of a look-back window is
    // gone when a reset edge falls inside the window; such windows are not checked.
    spec_latency: assert property (@(posedge clk) disable iff (rst)
        $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) || $past(rst, 5) || $past(rst, 6)
        || spec_wb_wen == $past(spec_op_valid && spec_op_wen, 6));

    spec_after_dot_product: assert property (@(posedge clk) disable iff (rst)
        $past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) || $past(rst, 5) || $past(rst, 6)
        || $past(rst, 7) || !$past(spec_op_valid && spec_op_wen && fma_bypass_x, 6) || $past(|fma_wb_wen, 7));

    // retire read of the twelve output registers
    always_comb begin
        for (int value = 0; value < 12; value++) begin
            logic [6:0] address;
            address = out_reg(NUM_PIPES, value);
            retire_values[value] = registers[retire_slot][address[6:4]][address[3:0]];
        end
    end

    assign retire_alpha = alpha[retire_slot];

endmodule
