// FP24 fused multiply-add pipe
//
// The product of the two 16-bit significands is added exactly to the addend, which is aligned inside a 51-bit
// window with a sticky bit below the product, and the sum is rounded once to nearest even. Stage 1 forms two
// half products and aligns the addend, stage 2 adds with an end-around carry so a difference comes out as a
// magnitude, stage 3 normalizes, stage 4 rounds and applies the result mode. The result register loads 4 cycles
// after the input register, on the same edge as the register file write.
module vle_fma (
    input  logic        clk,
    input  logic        rst,

    input  logic        op_valid,
    input  logic [23:0] op_a,
    input  logic [23:0] op_b,
    input  logic [23:0] op_c,
    input  logic [1:0]  op_mode,
    input  logic        op_negp,
    input  logic        op_negc,
    input  logic        op_wen,
    input  logic [2:0]  op_slot,
    input  logic [3:0]  op_dst,

    output logic        wb_wen,
    output logic [2:0]  wb_slot,
    output logic [3:0]  wb_dst,
    output logic [23:0] wb_data,
    output logic [23:0] res_data
);

    import vle_arith_pkg::*;

    localparam logic [9:0] SHIFT_OFFSET = 10'd917;

    // input register
    logic        in_write;
    logic [23:0] in_a;
    logic [23:0] in_b;
    logic [23:0] in_c;
    logic [1:0]  in_mode;
    logic        in_negp;
    logic        in_negc;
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
        in_a <= op_a;
        in_b <= op_b;
        in_c <= op_c;
        in_mode <= op_mode;
        in_negp <= op_negp;
        in_negc <= op_negc;
        in_slot <= op_slot;
        in_dst <= op_dst;
    end

    // stage 1: operand decode
    logic        a_zero;
    logic        b_zero;
    logic        c_zero;
    logic [15:0] significand_a;
    logic [15:0] significand_b;
    logic [15:0] significand_c;
    logic        product_zero;
    logic        sign_product;
    logic        sign_addend;
    logic        use_addend;
    logic        force_zero;

    assign a_zero = in_a[22:15] == 8'd0;
    assign b_zero = in_b[22:15] == 8'd0;
    assign c_zero = in_c[22:15] == 8'd0;

    // zero operands are masked after the multiplier, off its critical path
    assign significand_a = {1'b1, in_a[14:0]};
    assign significand_b = {1'b1, in_b[14:0]};
    assign product_zero = a_zero | b_zero;

    assign sign_product = in_a[23] ^ in_b[23] ^ in_negp;
    assign sign_addend = in_c[23] ^ in_negc;

    // the select modes drop the addend and test its sign
    assign use_addend = ~in_mode[1] & ~c_zero;
    assign significand_c = {1'b1, in_c[14:0]};

    always_comb begin
        case (in_mode)
            MODE_ZNEG: force_zero = ~c_zero & sign_addend;
            MODE_ZNPOS: force_zero = c_zero | sign_addend;
            default: force_zero = 1'b0;
        endcase
    end

    // stage 1: half products
    logic [23:0] product_low;
    logic [23:0] product_high;

    assign product_low = significand_a * significand_b[7:0];
    assign product_high = significand_a * significand_b[15:8];

    // stage 1: exponents and alignment
    // Window bit 0 is the addend sticky, the product sits in bits 32:1 and the addend starts in bits 50:35.
    logic signed [9:0] exponent_product;
    logic [9:0]        term_a;
    logic [9:0]        term_b;
    logic [9:0]        term_c;
    logic [9:0]        shift_sum;
    logic [9:0]        shift_majority;
    logic [9:0]        shift_carry;
    logic [9:0]        shift_sum_2;
    logic [9:0]        shift_majority_2;
    logic [9:0]        shift_carry_2;
    logic signed [9:0] shift;
    logic              addend_dominant;
    logic              addend_far;
    logic signed [9:0] exponent_base;
    logic [50:0]       addend_shifted;
    logic [50:0]       addend_selected;
    logic [5:0]        addend_trailing;
    logic              addend_sticky;
    logic [50:0]       addend_aligned;
    logic              subtract;

    assign exponent_product = $signed({2'b00, in_a[22:15]}) + $signed({2'b00, in_b[22:15]}) - 10'sd108;

    // shift = ea + eb - ec - 108 = ea + eb + ~ec + 917 (10 bits), two carry-save steps and one adder
    assign term_a = {2'b00, in_a[22:15]};
    assign term_b = {2'b00, in_b[22:15]};
    assign term_c = {2'b11, ~in_c[22:15]};
    assign shift_sum = term_a ^ term_b ^ term_c;
    assign shift_majority = (term_a & term_b) | (term_a & term_c) | (term_b & term_c);
    assign shift_carry = {shift_majority[8:0], 1'b0};
    assign shift_sum_2 = shift_sum ^ shift_carry ^ SHIFT_OFFSET;
    assign shift_majority_2 = (shift_sum & shift_carry) | (shift_sum & SHIFT_OFFSET) | (shift_carry & SHIFT_OFFSET);
    assign shift_carry_2 = {shift_majority_2[8:0], 1'b0};
    assign shift = $signed(shift_sum_2 + shift_carry_2);

    // addend far above the product: keep it at the top and the product two bits below it
    assign addend_dominant = use_addend & (a_zero | b_zero | shift[9]);
    assign exponent_base = addend_dominant ? $signed({2'b00, in_c[22:15]}) : exponent_product;

    // shift by the low bits, then choose unshifted or empty in parallel with the shifter
    assign addend_far = ~shift[9] & (shift[8:6] != 3'd0);
    assign addend_shifted = {significand_c, 35'd0} >> shift[5:0];

    always_comb begin
        if (!use_addend || (addend_far && !addend_dominant)) begin
            addend_selected = 51'd0;
        end else if (addend_dominant) begin
            addend_selected = {significand_c, 35'd0};
        end else begin
            addend_selected = addend_shifted;
        end
    end

    // sticky from the trailing zeros, to avoid an OR over the shifted-out bits
    assign addend_trailing = leading_zeros(reverse_bits({48'd0, significand_c}));
    assign addend_sticky = use_addend & ~addend_dominant & (shift >= $signed({4'd0, addend_trailing}) + 10'sd35);

    assign addend_aligned = {addend_selected[50:1], addend_sticky};
    assign subtract = use_addend & (sign_product ^ sign_addend);

    // stage 1 register
    logic              stage1_write;
    logic [2:0]        stage1_slot;
    logic [3:0]        stage1_dst;
    logic [23:0]       stage1_product_low;
    logic [23:0]       stage1_product_high;
    logic [50:0]       stage1_addend;
    logic              stage1_subtract;
    logic              stage1_sign;
    logic signed [9:0] stage1_exponent;
    logic              stage1_force_zero;
    logic              stage1_clamp;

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
        stage1_product_low <= product_zero ? 24'd0 : product_low;
        stage1_product_high <= product_zero ? 24'd0 : product_high;
        stage1_addend <= addend_aligned;
        stage1_subtract <= subtract;
        stage1_sign <= sign_product;
        stage1_exponent <= exponent_base;
        stage1_force_zero <= force_zero;
        stage1_clamp <= in_mode == MODE_CLAMP;
    end

    // stage 2: add with end-around carry
    // For a difference the adder forms P + ~C. A carry out means P > C, and it is added back in at bit 0;
    // without one, the bits are inverted to give C - P. Both come from one prefix tree.
    logic [51:0]  row_low;
    logic [51:0]  row_high;
    logic [51:0]  row_addend;
    logic [51:0]  carry_save;
    logic [51:0]  carry_majority;
    logic [51:0]  half_sum;
    logic [127:0] groups;
    logic [51:0]  group_generate;
    logic [51:0]  group_propagate;
    logic         carry_out;
    logic         carry_in;
    logic [50:0]  carries;
    logic [50:0]  sum;
    logic         negative;
    logic [50:0]  magnitude;

    assign row_low = {27'd0, stage1_product_low, 1'b0};
    assign row_high = {19'd0, stage1_product_high, 9'd0};
    assign row_addend = {1'b0, stage1_addend} ^ {52{stage1_subtract}};

    assign carry_save = row_low ^ row_high ^ row_addend;
    assign carry_majority = (row_low & row_high) | (row_low & row_addend) | (row_high & row_addend);
    assign half_sum = carry_save ^ {carry_majority[50:0], 1'b0};

    assign groups = prefix_groups({12'd0, carry_save}, {12'd0, carry_majority[50:0], 1'b0});
    assign group_generate = groups[115:64];
    assign group_propagate = groups[51:0];

    assign carry_out = carry_majority[51] | group_generate[51];
    assign carry_in = stage1_subtract & carry_out;
    assign carries = {group_generate[49:0] | (group_propagate[49:0] & {50{carry_in}}), carry_in};
    assign sum = half_sum[50:0] ^ carries;

    assign negative = stage1_subtract & ~carry_out;
    assign magnitude = sum ^ {51{negative}};

    // stage 2 register
    logic              stage2_write;
    logic [2:0]        stage2_slot;
    logic [3:0]        stage2_dst;
    logic [50:0]       stage2_magnitude;
    logic              stage2_sign;
    logic signed [9:0] stage2_exponent;
    logic              stage2_low_negative;
    logic              stage2_low_small;
    logic              stage2_high_above;
    logic              stage2_high_small;
    logic [5:0]        stage2_high;
    logic              stage2_force_zero;
    logic              stage2_clamp;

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
        stage2_magnitude <= magnitude;
        stage2_sign <= stage1_sign ^ negative;
        stage2_exponent <= stage1_exponent;
        stage2_low_negative <= stage1_exponent < 10'sd0;
        stage2_low_small <= stage1_exponent >= 10'sd0 && stage1_exponent <= 10'sd63;
        stage2_high_above <= stage1_exponent > 10'sd317;
        stage2_high_small <= stage1_exponent >= 10'sd254 && stage1_exponent <= 10'sd317;
        stage2_high <= 6'(stage1_exponent - 10'sd254);
        stage2_force_zero <= stage1_force_zero;
        stage2_clamp <= stage1_clamp;
    end

    // stage 3: normalize
    logic [5:0]        leading;
    logic [5:0]        trailing;
    logic [50:0]       normalized;
    logic [7:0]        exponent_normalized;
    logic [6:0]        sticky_distance;
    logic              sticky;

    assign leading = leading_zeros({stage2_magnitude, 13'd0});
    assign trailing = leading_zeros(reverse_bits({13'h1FFF, stage2_magnitude}));
    assign normalized = stage2_magnitude << leading;
    assign exponent_normalized = stage2_exponent[7:0] - {2'd0, leading};

    // bits below the round bit are nonzero when the lowest one is 33 places or less under the leading one
    assign sticky_distance = {1'b0, leading} + {1'b0, trailing};
    assign sticky = sticky_distance <= 7'd33;

    // stage 3 register
    logic        stage3_write;
    logic [2:0]  stage3_slot;
    logic [3:0]  stage3_dst;
    logic [15:0] stage3_significand;
    logic        stage3_round;
    logic        stage3_sticky;
    logic [7:0]  stage3_exponent;
    logic        stage3_underflow;
    logic        stage3_exponent_zero;
    logic        stage3_overflow;
    logic        stage3_exponent_top;
    logic        stage3_zero;
    logic        stage3_sign;
    logic        stage3_force_zero;
    logic        stage3_clamp;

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
        stage3_significand <= normalized[50:35];
        stage3_round <= normalized[34];
        stage3_sticky <= sticky;
        // range flags from thresholds set up in stage 2, off the subtraction
        stage3_exponent <= exponent_normalized;
        stage3_underflow <= stage2_low_negative | (stage2_low_small & (leading > stage2_exponent[5:0]));
        stage3_exponent_zero <= stage2_low_small & (leading == stage2_exponent[5:0]);
        stage3_overflow <= stage2_high_above | (stage2_high_small & (leading < stage2_high));
        stage3_exponent_top <= stage2_high_small & (leading == stage2_high);
        stage3_zero <= stage2_magnitude == 51'd0;
        stage3_sign <= stage2_sign;
        stage3_force_zero <= stage2_force_zero;
        stage3_clamp <= stage2_clamp;
    end

    // stage 4: round to nearest even
    logic        round_up;
    logic [16:0] rounded;
    logic        carry;
    logic [7:0]  exponent_rounded;
    logic        result_zero;
    logic        result_max;

    assign round_up = stage3_round & (stage3_sticky | stage3_significand[0]);
    assign rounded = {1'b0, stage3_significand} + {16'd0, round_up};
    assign carry = rounded[16];
    assign exponent_rounded = stage3_exponent + {7'd0, carry};

    // flush, saturate and result modes
    assign result_zero = stage3_zero | stage3_force_zero | (stage3_clamp & stage3_sign) | stage3_underflow | (stage3_exponent_zero & ~carry);
    assign result_max = stage3_overflow | (stage3_exponent_top & carry);

    always_comb begin
        if (result_zero) begin
            wb_data = 24'd0;
        end else if (result_max) begin
            wb_data = {stage3_sign, MAX_MAGNITUDE};
        end else begin
            wb_data = {stage3_sign, exponent_rounded, rounded[14:0]};
        end
    end

    assign wb_wen = stage3_write;
    assign wb_slot = stage3_slot;
    assign wb_dst = stage3_dst;

    // result register
    always_ff @(posedge clk) begin
        res_data <= wb_data;
    end

endmodule
