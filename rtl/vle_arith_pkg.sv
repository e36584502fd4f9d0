// Shared helpers of the arithmetic units
package vle_arith_pkg;

    localparam logic [1:0] MODE_PLAIN = 2'd0;
    localparam logic [1:0] MODE_CLAMP = 2'd1;
    localparam logic [1:0] MODE_ZNEG = 2'd2;
    localparam logic [1:0] MODE_ZNPOS = 2'd3;

    localparam logic [1:0] FUNC_RCP = 2'd0;
    localparam logic [1:0] FUNC_RSQ = 2'd1;
    localparam logic [1:0] FUNC_LOG2 = 2'd2;
    localparam logic [1:0] FUNC_EXP2 = 2'd3;

    localparam logic [22:0] MAX_MAGNITUDE = 23'h7F7FFF;

    // Leading zero count as a balanced tree; a zero input gives 63
    function automatic logic [5:0] leading_zeros(input logic [63:0] value);
        logic [31:0]      found_1;
        logic [31:0][0:0] count_1;
        logic [15:0]      found_2;
        logic [15:0][1:0] count_2;
        logic [7:0]       found_3;
        logic [7:0][2:0]  count_3;
        logic [3:0]       found_4;
        logic [3:0][3:0]  count_4;
        logic [1:0]       found_5;
        logic [1:0][4:0]  count_5;

        for (int i = 0; i < 32; i++) begin
            found_1[i] = value[2 * i + 1] | value[2 * i];
            count_1[i] = ~value[2 * i + 1];
        end

        for (int i = 0; i < 16; i++) begin
            found_2[i] = found_1[2 * i + 1] | found_1[2 * i];
            count_2[i] = found_1[2 * i + 1] ? {1'b0, count_1[2 * i + 1]} : {1'b1, count_1[2 * i]};
        end

        for (int i = 0; i < 8; i++) begin
            found_3[i] = found_2[2 * i + 1] | found_2[2 * i];
            count_3[i] = found_2[2 * i + 1] ? {1'b0, count_2[2 * i + 1]} : {1'b1, count_2[2 * i]};
        end

        for (int i = 0; i < 4; i++) begin
            found_4[i] = found_3[2 * i + 1] | found_3[2 * i];
            count_4[i] = found_3[2 * i + 1] ? {1'b0, count_3[2 * i + 1]} : {1'b1, count_3[2 * i]};
        end

        for (int i = 0; i < 2; i++) begin
            found_5[i] = found_4[2 * i + 1] | found_4[2 * i];
            count_5[i] = found_4[2 * i + 1] ? {1'b0, count_4[2 * i + 1]} : {1'b1, count_4[2 * i]};
        end

        return found_5[1] ? {1'b0, count_5[1]} : {1'b1, count_5[0]};
    endfunction

    // Group generate (upper half) and propagate (lower half) of bits i:0, Kogge-Stone, six levels
    function automatic logic [127:0] prefix_groups(input logic [63:0] left, input logic [63:0] right);
        logic [63:0] generate_bits;
        logic [63:0] propagate_bits;

        generate_bits = left & right;
        propagate_bits = left ^ right;

        for (int distance = 1; distance < 64; distance = distance * 2) begin
            for (int i = 63; i >= distance; i--) begin
                generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - distance];
            end
        end

        return {generate_bits, propagate_bits};
    endfunction

    function automatic logic [63:0] reverse_bits(input logic [63:0] value);
        for (int i = 0; i < 64; i++) begin
            reverse_bits[i] = value[63 - i];
        end
    endfunction

endpackage
