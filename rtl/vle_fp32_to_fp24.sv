// FP32 to FP24 conversion, round to nearest even
module vle_fp32_to_fp24 (
    input  logic [31:0] value,
    output logic [23:0] result
);

    localparam logic [22:0] MAX_MAGNITUDE = 23'h7F7FFF;

    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        round_up;
    logic [15:0] rounded;
    logic [7:0]  exponent_rounded;

    assign sign = value[31];
    assign exponent = value[30:23];
    assign fraction = value[22:0];

    // guard bit 7, sticky bits 6:0
    assign round_up = fraction[7] & ((|fraction[6:0]) | fraction[8]);
    assign rounded = {1'b0, fraction[22:8]} + {15'd0, round_up};
    assign exponent_rounded = exponent + {7'd0, rounded[15]};

    always_comb begin
        if (exponent == 8'hFF) begin
            if (fraction != 23'd0) begin
                result = 24'd0;
            end else begin
                result = {sign, MAX_MAGNITUDE};
            end
        end else if (exponent == 8'd0) begin
            result = 24'd0;
        end else if (exponent_rounded == 8'hFF) begin
            result = {sign, MAX_MAGNITUDE};
        end else begin
            result = {sign, exponent_rounded, rounded[14:0]};
        end
    end

endmodule
