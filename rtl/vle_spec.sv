// Specular power lookup
//
// The operand is clamped to a 0.16 fixed value whose top byte addresses the specular RAM of the face and
// version, and whose low byte interpolates between the entry value and the next with the entry slope. The RAM
// address leaves from a flop, the read data is registered beside the unit, then one stage multiplies, one adds
// and clamps, and the last converts to FP24. The result register loads 6 cycles after the input register.
module vle_spec (
    input  logic             clk,
    input  logic             rst,

    input  logic             op_valid,
    input  logic             op_face,
    input  logic             op_version,
    input  logic             op_neg,
    input  logic [23:0]      op_x,
    input  logic             op_wen,
    input  logic [2:0]       op_slot,
    input  logic [3:0]       op_dst,

    // RAM i = {face, version}: front v0, front v1, back v0, back v1
    output logic [3:0]       ram_ce,
    output logic [7:0]       ram_addr,
    input  logic [3:0][31:0] ram_rdata,

    output logic             wb_wen,
    output logic [2:0]       wb_slot,
    output logic [3:0]       wb_dst,
    output logic [23:0]      wb_data,
    output logic [23:0]      res_data
);

    import vle_arith_pkg::*;

    // input register
    logic        in_write;
    logic [1:0]  in_select;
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
        in_select <= {op_face, op_version};
        in_neg <= op_neg;
        in_x <= op_x;
        in_slot <= op_slot;
        in_dst <= op_dst;
    end

    // stage 1: clamp to 0.16 fixed point
    logic [7:0]  exponent;
    logic        nonpositive;
    logic [7:0]  shift;
    logic [15:0] fixed;

    assign exponent = in_x[22:15];
    assign nonpositive = exponent == 8'd0 || (in_x[23] ^ in_neg);
    assign shift = 8'd126 - exponent;

    always_comb begin
        if (nonpositive) begin
            fixed = 16'd0;
        end else if (exponent >= 8'd127) begin
            fixed = 16'hFFFF;
        end else if (shift > 8'd15) begin
            fixed = 16'd0;
        end else begin
            fixed = {1'b1, in_x[14:0]} >> shift[3:0];
        end
    end

    // stage 1 register, RAM pins
    logic       stage1_write;
    logic [2:0] stage1_slot;
    logic [3:0] stage1_dst;
    logic [1:0] stage1_select;
    logic [7:0] stage1_fraction;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_write <= 1'b0;
            ram_ce <= 4'd0;
        end else begin
            stage1_write <= in_write;
            ram_ce <= {4{in_write}} & (4'd1 << in_select);
        end
    end

    always_ff @(posedge clk) begin
        stage1_slot <= in_slot;
        stage1_dst <= in_dst;
        stage1_select <= in_select;
        stage1_fraction <= fixed[7:0];
        ram_addr <= fixed[15:8];
    end

    // stage 2: RAM read
    logic       stage2_write;
    logic [2:0] stage2_slot;
    logic [3:0] stage2_dst;
    logic [1:0] stage2_select;
    logic [7:0] stage2_fraction;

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
        stage2_select <= stage1_select;
        stage2_fraction <= stage1_fraction;
    end

    // stage 3: read data register beside the RAMs
    logic        stage3_write;
    logic [2:0]  stage3_slot;
    logic [3:0]  stage3_dst;
    logic [31:0] stage3_entry;
    logic [7:0]  stage3_fraction;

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
        stage3_entry <= ram_rdata[stage2_select];
        stage3_fraction <= stage2_fraction;
    end

    // stage 4: slope times fraction
    logic signed [24:0] product;

    assign product = $signed(stage3_entry[31:16]) * $signed({1'b0, stage3_fraction});

    logic               stage4_write;
    logic [2:0]         stage4_slot;
    logic [3:0]         stage4_dst;
    logic [15:0]        stage4_value;
    logic signed [16:0] stage4_step;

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
        stage4_value <= stage3_entry[15:0];
        stage4_step <= product[24:8];
    end

    // stage 5: add and clamp
    logic signed [17:0] interpolated;
    logic [15:0]        clamped;

    assign interpolated = $signed({2'b00, stage4_value}) + 18'(stage4_step);

    always_comb begin
        if (interpolated < 18'sd0) begin
            clamped = 16'd0;
        end else if (interpolated > 18'sd65535) begin
            clamped = 16'hFFFF;
        end else begin
            clamped = interpolated[15:0];
        end
    end

    logic        stage5_write;
    logic [2:0]  stage5_slot;
    logic [3:0]  stage5_dst;
    logic [15:0] stage5_level;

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
        stage5_level <= clamped;
    end

    // stage 6: exact conversion of the 1.15 level to FP24
    logic [5:0]  leading;
    logic [15:0] normalized;

    assign leading = leading_zeros({stage5_level, 48'd0});
    assign normalized = stage5_level << leading[3:0];

    always_comb begin
        if (stage5_level == 16'd0) begin
            wb_data = 24'd0;
        end else begin
            wb_data = {1'b0, 8'd127 - {4'd0, leading[3:0]}, normalized[14:0]};
        end
    end

    assign wb_wen = stage5_write;
    assign wb_slot = stage5_slot;
    assign wb_dst = stage5_dst;

    // result register
    always_ff @(posedge clk) begin
        res_data <= wb_data;
    end

endmodule
