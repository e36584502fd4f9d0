// AHB-Lite slave response rules, single-slave bus (HREADY is the slave's HREADYOUT)
module vle_tb_ahb_check (
    input  logic       hclk,
    input  logic       hresetn,
    input  logic       hsel,
    input  logic [1:0] htrans,
    input  logic       hreadyout,
    input  logic       hresp,
    output int         errors
);

    logic   data_phase;
    logic   error_first;
    int     reset_edges;
    longint edges;

    // At power-up the reset pin has no falling edge, so the slave's reset comes two edges later than after a fall.
    initial begin
        errors = 0;
        data_phase = 1'b0;
        error_first = 1'b0;
        reset_edges = -2;
        edges = 0;
    end

    task automatic report(input string message);
        errors <= errors + 1;
        $display("ASSERT ahb: %s (hclk edge %0d, hreadyout %b, hresp %b)", message, edges, hreadyout, hresp);
    endtask

    always @(posedge hclk) begin
        edges <= edges + 1;
        if (!hresetn) begin
            reset_edges <= reset_edges + 1;
            data_phase <= 1'b0;
            error_first <= 1'b0;

            // the slave is reset from the third edge after the pin falls
            if (reset_edges >= 3 && (!hreadyout || hresp)) begin
                report("response other than OKAY without wait states during reset");
            end
        end else begin
            reset_edges <= 0;

            // IDLE and unselected cycles
            if (!data_phase && (!hreadyout || hresp)) begin
                report("wait state or ERROR in a data phase without a transfer");
            end

            // two-cycle ERROR
            if (error_first && !(hresp && hreadyout)) begin
                report("first ERROR cycle not followed by the second");
            end
            if (!error_first && hresp && hreadyout) begin
                report("ERROR completed without its first cycle");
            end
            error_first <= hresp && !hreadyout;

            // a new address phase is sampled whenever HREADY is high
            if (hreadyout) begin
                data_phase <= hsel && htrans[1];
            end
        end
    end

endmodule
