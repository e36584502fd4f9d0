// FP24 special function unit: reciprocal, reciprocal square root, log2 and exp2
//
// Each function reads a quadratic c0 + c1 t + c2 t^2 for one of 64 segments from the coefficient ROM and
// evaluates it in fixed point with 24 fraction bits. Stage 1 decodes the operand (exp2 first converts x to
// fixed point), stage 2 reads the ROM and squares t, stage 3 forms the partial products, stage 4 sums them,
// stage 5 normalizes and stage 6 rounds to nearest even and packs. The result register loads 6 cycles after
// the input register.
module vle_sfu (
    input  logic        clk,
    input  logic        rst,

    input  logic        op_valid,
    input  logic [1:0]  op_func,
    input  logic        op_neg,
    input  logic [23:0] op_x,
    input  logic        op_wen,
    input  logic [2:0]  op_slot,
    input  logic [3:0]  op_dst,

    output logic        wb_wen,
    output logic [2:0]  wb_slot,
    output logic [3:0]  wb_dst,
    output logic [23:0] wb_data,
    output logic [23:0] res_data,
    output logic        sat_event
);

    import vle_arith_pkg::*;

    localparam logic [2:0] TABLE_RCP = 3'd0;
    localparam logic [2:0] TABLE_RSQ_ODD = 3'd1;
    localparam logic [2:0] TABLE_RSQ_EVEN = 3'd2;
    localparam logic [2:0] TABLE_LOG2 = 3'd3;
    localparam logic [2:0] TABLE_EXP2 = 3'd4;

    localparam logic [1:0] SPECIAL_NONE = 2'd0;
    localparam logic [1:0] SPECIAL_MAX = 2'd1;
    localparam logic [1:0] SPECIAL_NEG_MAX = 2'd2;
    localparam logic [1:0] SPECIAL_ZERO = 2'd3;

    // input register
    logic        in_write;
    logic [1:0]  in_func;
    logic        in_neg;
    logic [23:0] in_x;
    logic [2:0]  in_slot;
    logic [3:0]  in_dst;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_write <= 1'b0;
        end else begin
            in_write <= op_valid & op_wen;
        end
    end

    always_ff @(posedge clk) begin
        in_func <= op_func;
        in_neg <= op_neg;
        in_x <= op_x;
        in_slot <= op_slot;
        in_dst <= op_dst;
    end

    // stage 1: operand decode
    logic [7:0]  exponent;
    logic [14:0] fraction;
    logic        zero;
    logic        sign;
    logic [15:0] significand;

    assign exponent = in_x[22:15];
    assign fraction = in_x[14:0];
    assign zero = exponent == 8'd0;
    assign sign = ~zero & (in_x[23] ^ in_neg);
    assign significand = {1'b1, fraction};

    // stage 1: exp2 operand to fixed point, floor(x * 2^18)
    // A negative x takes the one's complement of (|x| * 2^18 - 2^-15), which is the floor without an incrementer.
    logic [15:0] significand_adjusted;
    logic [4:0]  exp2_shift;
    logic        exp2_small;
    logic [39:0] exp2_wide;
    logic [26:0] exp2_fixed;
    logic        exp2_large;

    assign significand_adjusted = sign ? significand - 16'd1 : significand;
    assign exp2_shift = exponent[4:0] - 5'd13;
    assign exp2_small = exponent < 8'd109;
    assign exp2_large = exponent > 8'd133;

    always_comb begin
        if (exp2_small) begin
            exp2_wide = 40'd0;
        end else begin
            exp2_wide = ({24'd0, significand_adjusted} << exp2_shift) | (sign ? ~({40{1'b1}} << exp2_shift) : 40'd0);
        end
    end

    assign exp2_fixed = sign ? ~{2'b00, exp2_wide[39:15]} : {2'b00, exp2_wide[39:15]};

    // stage 1: table, segment, offset and exponent base
    logic [2:0]        table_select;
    logic [5:0]        segment;
    logic [11:0]       offset;
    logic signed [9:0] base;
    logic [1:0]        special;
    logic              result_sign;
    logic              log_negative;
    logic [6:0]        log_integer;
    logic signed [9:0] rsq_half;

    assign rsq_half = $signed(10'sd128 - $signed({2'b00, exponent})) >>> 1;
    assign log_negative = exponent < 8'd127;
    assign log_integer = log_negative ? 7'(8'd126 - exponent) : 7'(exponent - 8'd127);

    always_comb begin
        segment = fraction[14:9];
        offset = {fraction[8:0], 3'd0};
        result_sign = 1'b0;
        special = SPECIAL_NONE;
        case (in_func)
            FUNC_RCP: begin
                table_select = TABLE_RCP;
                base = 10'sd260 - $signed({2'b00, exponent});
                result_sign = sign;
                if (zero) begin
                    special = SPECIAL_MAX;
                end
            end
            FUNC_RSQ: begin
                table_select = exponent[0] ? TABLE_RSQ_ODD : TABLE_RSQ_EVEN;
                base = rsq_half + 10'sd133;
                if (zero) begin
                    special = SPECIAL_MAX;
                end
            end
            FUNC_LOG2: begin
                table_select = TABLE_LOG2;
                base = 10'sd133;
                result_sign = log_negative;
                if (zero) begin
                    special = SPECIAL_NEG_MAX;
                end
            end
            default: begin
                // exp2 carries its integer part in base until stage 2
                table_select = TABLE_EXP2;
                segment = exp2_fixed[17:12];
                offset = exp2_fixed[11:0];
                base = {exp2_fixed[26], exp2_fixed[26:18]};
                if (exp2_large) begin
                    special = sign ? SPECIAL_ZERO : SPECIAL_MAX;
                end
            end
        endcase
    end

    // stage 1 register
    logic              stage1_write;
    logic [2:0]        stage1_slot;
    logic [3:0]        stage1_dst;
    logic [1:0]        stage1_func;
    logic [2:0]        stage1_table;
    logic [5:0]        stage1_segment;
    logic [11:0]       stage1_offset;
    logic signed [9:0] stage1_base;
    logic [1:0]        stage1_special;
    logic              stage1_sign;
    logic              stage1_log_negative;
    logic [6:0]        stage1_log_integer;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_write <= 1'b0;
        end else begin
            stage1_write <= in_write;
        end
    end

    always_ff @(posedge clk) begin
        stage1_slot <= in_slot;
        stage1_dst <= in_dst;
        stage1_func <= in_func;
        stage1_table <= table_select;
        stage1_segment <= segment;
        stage1_offset <= offset;
        stage1_base <= base;
        stage1_special <= special;
        stage1_sign <= result_sign;
        stage1_log_negative <= log_negative;
        stage1_log_integer <= log_integer;
    end

    // stage 2: coefficients and square
    logic [21:0]        c0;
    logic signed [14:0] c1;
    logic signed [11:0] c2;
    logic [19:0]        square_full;
    logic signed [9:0]  base_adjusted;
    logic [1:0]         special_adjusted;
    logic               exp2;

    vle_sfu_rom u_rom (
        .table_select(stage1_table),
        .segment(stage1_segment),
        .c0(c0),
        .c1(c1),
        .c2(c2)
    );

    assign square_full = stage1_offset[11:2] * stage1_offset[11:2];

    // exp2: result exponent from the integer part, flush below 2^-126
    assign exp2 = stage1_func == FUNC_EXP2;
    assign base_adjusted = exp2 ? stage1_base + 10'sd134 : stage1_base;

    always_comb begin
        special_adjusted = stage1_special;
        if (exp2 && stage1_special == SPECIAL_NONE && stage1_base < -10'sd126) begin
            special_adjusted = SPECIAL_ZERO;
        end
    end

    // stage 2 register
    logic               stage2_write;
    logic [2:0]         stage2_slot;
    logic [3:0]         stage2_dst;
    logic [1:0]         stage2_func;
    logic [21:0]        stage2_c0;
    logic signed [14:0] stage2_c1;
    logic signed [11:0] stage2_c2;
    logic [11:0]        stage2_offset;
    logic [9:0]         stage2_square;
    logic signed [9:0]  stage2_base;
    logic [1:0]         stage2_special;
    logic               stage2_sign;
    logic               stage2_log_negative;
    logic [6:0]         stage2_log_integer;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage2_write <= 1'b0;
        end else begin
            stage2_write <= stage1_write;
        end
    end

    always_ff @(posedge clk) begin
        stage2_slot <= stage1_slot;
        stage2_dst <= stage1_dst;
        stage2_func <= stage1_func;
        stage2_c0 <= c0;
        stage2_c1 <= c1;
        stage2_c2 <= c2;
        stage2_offset <= stage1_offset;
        stage2_square <= square_full[19:10];
        stage2_base <= base_adjusted;
        stage2_special <= special_adjusted;
        stage2_sign <= stage1_sign;
        stage2_log_negative <= stage1_log_negative;
        stage2_log_integer <= stage1_log_integer;
    end

    // stage 3: partial products, c1 t and c2 t^2 each split in two
    logic signed [21:0] linear_high;
    logic signed [21:0] linear_low;
    logic signed [17:0] square_high;
    logic signed [17:0] square_low;

    assign linear_high = stage2_c1 * $signed({1'b0, stage2_offset[11:6]});
    assign linear_low = stage2_c1 * $signed({1'b0, stage2_offset[5:0]});
    assign square_high = stage2_c2 * $signed({1'b0, stage2_square[9:5]});
    assign square_low = stage2_c2 * $signed({1'b0, stage2_square[4:0]});

    // stage 3 register
    logic               stage3_write;
    logic [2:0]         stage3_slot;
    logic [3:0]         stage3_dst;
    logic [1:0]         stage3_func;
    logic [21:0]        stage3_c0;
    logic signed [21:0] stage3_linear_high;
    logic signed [21:0] stage3_linear_low;
    logic signed [17:0] stage3_square_high;
    logic signed [17:0] stage3_square_low;
    logic signed [9:0]  stage3_base;
    logic [1:0]         stage3_special;
    logic               stage3_sign;
    logic               stage3_log_negative;
    logic [6:0]         stage3_log_integer;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage3_write <= 1'b0;
        end else begin
            stage3_write <= stage2_write;
        end
    end

    always_ff @(posedge clk) begin
        stage3_slot <= stage2_slot;
        stage3_dst <= stage2_dst;
        stage3_func <= stage2_func;
        stage3_c0 <= stage2_c0;
        stage3_linear_high <= linear_high;
        stage3_linear_low <= linear_low;
        stage3_square_high <= square_high;
        stage3_square_low <= square_low;
        stage3_base <= stage2_base;
        stage3_special <= stage2_special;
        stage3_sign <= stage2_sign;
        stage3_log_negative <= stage2_log_negative;
        stage3_log_integer <= stage2_log_integer;
    end

    // stage 4: sum in units of 2^-36, floor to 2^-24
    logic signed [37:0] sum;
    logic [24:0]        interpolated;
    logic [30:0]        value;

    assign sum = $signed({2'b00, stage3_c0, 14'd0})
               + (38'(stage3_linear_high) <<< 11)
               + (38'(stage3_linear_low) <<< 5)
               + (38'(stage3_square_high) <<< 8)
               + (38'(stage3_square_low) <<< 3);
    assign interpolated = sum[36:12];

    // log2 adds the integer part; below 1.0 the fraction is complemented instead of negated
    always_comb begin
        if (stage3_func == FUNC_LOG2) begin
            value = {stage3_log_integer, stage3_log_negative ? ~interpolated[23:0] : interpolated[23:0]};
        end else begin
            value = {6'd0, interpolated};
        end
    end

    // stage 4 register
    logic              stage4_write;
    logic [2:0]        stage4_slot;
    logic [3:0]        stage4_dst;
    logic [1:0]        stage4_func;
    logic [30:0]       stage4_value;
    logic signed [9:0] stage4_base;
    logic [1:0]        stage4_special;
    logic              stage4_sign;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage4_write <= 1'b0;
        end else begin
            stage4_write <= stage3_write;
        end
    end

    always_ff @(posedge clk) begin
        stage4_slot <= stage3_slot;
        stage4_dst <= stage3_dst;
        stage4_func <= stage3_func;
        stage4_value <= value;
        stage4_base <= stage3_base;
        stage4_special <= stage3_special;
        stage4_sign <= stage3_sign;
    end

    // stage 5: normalize, leading one to bit 30
    logic [5:0]        leading;
    logic [5:0]        trailing;
    logic [30:0]       normalized;
    logic signed [9:0] exponent_normalized;
    logic [6:0]        sticky_distance;
    logic              sticky;

    assign leading = leading_zeros({stage4_value, 33'd0});
    assign trailing = leading_zeros(reverse_bits({33'h1FFFFFFFF, stage4_value}));
    assign normalized = stage4_value << leading;
    assign exponent_normalized = stage4_base - $signed({4'd0, leading});
    assign sticky_distance = {1'b0, leading} + {1'b0, trailing};
    assign sticky = sticky_distance <= 7'd13;

    // stage 5 register
    logic        stage5_write;
    logic [2:0]  stage5_slot;
    logic [3:0]  stage5_dst;
    logic        stage5_saturating;
    logic [15:0] stage5_significand;
    logic        stage5_round;
    logic        stage5_sticky;
    logic [7:0]  stage5_exponent;
    logic        stage5_underflow;
    logic        stage5_exponent_zero;
    logic        stage5_overflow;
    logic        stage5_exponent_top;
    logic        stage5_zero;
    logic [1:0]  stage5_special;
    logic        stage5_sign;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage5_write <= 1'b0;
        end else begin
            stage5_write <= stage4_write;
        end
    end

    always_ff @(posedge clk) begin
        stage5_slot <= stage4_slot;
        stage5_dst <= stage4_dst;
        stage5_saturating <= stage4_func == FUNC_RCP || stage4_func == FUNC_RSQ;
        stage5_significand <= normalized[30:15];
        stage5_round <= normalized[14];
        stage5_sticky <= sticky;
        stage5_exponent <= exponent_normalized[7:0];
        stage5_underflow <= exponent_normalized < 10'sd0;
        stage5_exponent_zero <= exponent_normalized == 10'sd0;
        stage5_overflow <= exponent_normalized > 10'sd254;
        stage5_exponent_top <= exponent_normalized == 10'sd254;
        stage5_zero <= stage4_value == 31'd0;
        stage5_special <= stage4_special;
        stage5_sign <= stage4_sign;
    end

    // stage 6: round to nearest even and pack
    logic        round_up;
    logic [16:0] rounded;
    logic        carry;
    logic [7:0]  exponent_rounded;
    logic        result_zero;
    logic        result_max;

    assign round_up = stage5_round & (stage5_sticky | stage5_significand[0]);
    assign rounded = {1'b0, stage5_significand} + {16'd0, round_up};
    assign carry = rounded[16];
    assign exponent_rounded = stage5_exponent + {7'd0, carry};
    assign result_zero = stage5_zero | stage5_underflow | (stage5_exponent_zero & ~carry);
    assign result_max = stage5_overflow | (stage5_exponent_top & carry);

    always_comb begin
        case (stage5_special)
            SPECIAL_MAX: wb_data = {1'b0, MAX_MAGNITUDE};
            SPECIAL_NEG_MAX: wb_data = {1'b1, MAX_MAGNITUDE};
            SPECIAL_ZERO: wb_data = 24'd0;
            default: begin
                if (result_zero) begin
                    wb_data = 24'd0;
                end else if (result_max) begin
                    wb_data = {stage5_sign, MAX_MAGNITUDE};
                end else begin
                    wb_data = {stage5_sign, exponent_rounded, rounded[14:0]};
                end
            end
        endcase
    end

    assign wb_wen = stage5_write;
    assign wb_slot = stage5_slot;
    assign wb_dst = stage5_dst;
    assign sat_event = stage5_write & stage5_saturating & (stage5_special == SPECIAL_MAX || (stage5_special == SPECIAL_NONE && result_max));

    // result register
    always_ff @(posedge clk) begin
        res_data <= wb_data;
    end

endmodule
