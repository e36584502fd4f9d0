// Reset synchronizer with two plain flops behind it
module vle_reset_sync (
    input  logic clk,
    input  logic async_reset_n,
    output logic rst
);

    logic [1:0] async_stage;
    logic [1:0] plain_stage;

    // asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge async_reset_n) begin
        if (!async_reset_n) begin
            async_stage <= 2'b11;
        end else begin
            async_stage <= {async_stage[0], 1'b0};
        end
    end

    // The plain stages carry no asynchronous clear, so every functional flop sees the reset
    // only through a clock edge and can be a scan flop without a reset pin.
    always_ff @(posedge clk) begin
        plain_stage <= {plain_stage[0], async_stage[1]};
    end

    assign rst = plain_stage[1];

endmodule
