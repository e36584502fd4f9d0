// Clock gate, latch and AND
module vle_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latch;

    // The latch is open while the clock is low, so the enable may change only then
    always_latch begin
        if (!clk) begin
            enable_latch = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latch;

endmodule
