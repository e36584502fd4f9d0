// Valid/ready rules of one link
module vle_tb_link_check #(
    parameter int    WIDTH = 1,
    parameter string NAME = "link"
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             valid,
    input  logic             ready,
    input  logic [WIDTH-1:0] data,
    output int               errors
);

    logic             waiting;
    logic [WIDTH-1:0] waiting_data;
    longint           edges;

    initial begin
        errors = 0;
        waiting = 1'b0;
        edges = 0;
    end

    // a word offered and not taken stays offered, unchanged
    always @(posedge clk) begin
        edges <= edges + 1;
        if (!rst_n) begin
            waiting <= 1'b0;
        end else begin
            if (waiting && !valid) begin
                errors <= errors + 1;
                $display("ASSERT %s: valid dropped before the transfer (edge %0d)", NAME, edges);
            end
            if (waiting && valid && data != waiting_data) begin
                errors <= errors + 1;
                $display("ASSERT %s: data changed while waiting for ready (edge %0d)", NAME, edges);
                $display("       was %h", waiting_data);
                $display("       now %h", data);
            end
            waiting <= valid && !ready;
            waiting_data <= data;
        end
    end

endmodule
