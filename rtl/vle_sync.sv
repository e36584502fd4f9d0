// Two-flop synchronizer
module vle_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // no reset: both stages flush during the domain's reset tail
    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    always_ff @(posedge clk) begin
        first_stage <= d;
        second_stage <= first_stage;
    end

    assign q = second_stage;

endmodule
