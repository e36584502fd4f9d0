// Output clamp and color packing
module vle_out (
    input  logic              clk,
    input  logic              rst,

    // PRIF r,g,b, Sf r,g,b, PRIB r,g,b, Sb r,g,b
    input  logic              in_valid,
    input  logic [11:0][23:0] in_values,
    input  logic [7:0]        in_alpha,
    input  logic              in_two_side,

    output logic              out_valid,
    output logic [127:0]      out_color
);

    // FP24 to unorm8: clamp to [0, 1], then round(floor(x * 2^16) * 255 / 65536)
    function automatic logic [7:0] to_unorm8(input logic [23:0] value);
        logic [7:0]  exponent;
        logic [7:0]  shift;
        logic [15:0] fixed;
        logic [23:0] scaled;

        exponent = value[22:15];
        shift = 8'd126 - exponent;
        if (value[23] || exponent == 8'd0) begin
            fixed = 16'd0;
        end else if (exponent >= 8'd127) begin
            fixed = 16'hFFFF;
        end else if (shift > 8'd15) begin
            fixed = 16'd0;
        end else begin
            fixed = {1'b1, value[14:0]} >> shift[3:0];
        end
        scaled = {fixed, 8'd0} - {8'd0, fixed} + 24'h008000;
        return scaled[23:16];
    endfunction

    // input register
    logic              values_valid;
    logic [11:0][23:0] values;
    logic [7:0]        alpha;
    logic              two_side;

    always_ff @(posedge clk) begin
        if (rst) begin
            values_valid <= 1'b0;
        end else begin
            values_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        values <= in_values;
        alpha <= in_alpha;
        two_side <= in_two_side;
    end

    // conversion and packing
    logic [11:0][7:0] codes;
    logic [31:0]      front_primary;
    logic [31:0]      front_secondary;
    logic [31:0]      back_primary;
    logic [31:0]      back_secondary;

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            codes[i] = to_unorm8(values[i]);
        end
    end

    assign front_primary = {alpha, codes[2], codes[1], codes[0]};
    assign front_secondary = {8'd0, codes[5], codes[4], codes[3]};
    assign back_primary = two_side ? {alpha, codes[8], codes[7], codes[6]} : front_primary;
    assign back_secondary = two_side ? {8'd0, codes[11], codes[10], codes[9]} : front_secondary;

    // output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= values_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_color <= {back_secondary, back_primary, front_secondary, front_primary};
    end

endmodule
