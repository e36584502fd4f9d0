// Vertex input conversion
module vle_in_conv (
    input  logic             clk,
    input  logic             rst,

    input  logic             in_valid,
    input  logic [223:0]     in_vertex,
    input  logic             in_version,

    // Vx, Vy, Vz, Nx, Ny, Nz, Cr, Cg, Cb
    output logic             out_valid,
    output logic [8:0][23:0] out_values,
    output logic [7:0]       out_alpha,
    output logic             out_version
);

    import vle_arith_pkg::*;

    // input register
    logic         vertex_valid;
    logic [223:0] vertex;
    logic         vertex_version;

    always_ff @(posedge clk) begin
        if (rst) begin
            vertex_valid <= 1'b0;
        end else begin
            vertex_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        vertex <= in_vertex;
        vertex_version <= in_version;
    end

    // position and normal
    logic [8:0][23:0] converted;

    for (genvar i = 0; i < 6; i++) begin : g_float
        vle_fp32_to_fp24 u_convert (
            .value(vertex[32 * i +: 32]),
            .result(converted[i])
        );
    end

    // color channels, c * 257 / 256 rounded up at 128 so 255 is 1.0
    for (genvar i = 0; i < 3; i++) begin : g_color
        logic [7:0]  channel;
        logic [15:0] scaled;
        logic [5:0]  leading;
        logic [15:0] normalized;

        assign channel = vertex[192 + 8 * i +: 8];
        assign scaled = {channel, channel} + {15'd0, channel[7]};
        assign leading = leading_zeros({scaled, 48'd0});
        assign normalized = scaled << leading[3:0];

        always_comb begin
            if (channel == 8'd0) begin
                converted[6 + i] = 24'd0;
            end else if (channel == 8'hFF) begin
                converted[6 + i] = {1'b0, 8'd127, 15'd0};
            end else begin
                converted[6 + i] = {1'b0, 8'd126 - {4'd0, leading[3:0]}, normalized[14:0]};
            end
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= vertex_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_values <= converted;
        out_alpha <= vertex[223:216];
        out_version <= vertex_version;
    end

endmodule
