// AHB-Lite slave response rules, single-slave bus (HREADY is the slave's HREADYOUT), and the read data hold of the
// interface, section AHB-Lite slave: read data is loaded at the edge after a read's address phase, and outside
// read data phases HRDATA keeps its last value
module vle_tb_ahb_check (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata,
    output int          errors
);

    logic        data_phase;
    logic        error_first;
    int          reset_edges;
    longint      edges;

    // read data phases, the edges at which HRDATA may change, and its value in the cycle before
    logic        read_phase;
    logic        load_edge;
    logic        rdata_known;
    logic [31:0] last_rdata;
    int          edges_since_reset;

    // At power-up the reset pin has no falling edge, so the slave's reset comes two edges later than after a fall.
    initial begin
        errors = 0;
        data_phase = 1'b0;
        error_first = 1'b0;
        reset_edges = -2;
        edges = 0;
        read_phase = 1'b0;
        load_edge = 1'b0;
        rdata_known = 1'b0;
        last_rdata = '0;
        edges_since_reset = 0;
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
            read_phase <= 1'b0;
            load_edge <= 1'b0;
            rdata_known <= 1'b0;
            edges_since_reset <= 0;

            // the slave is reset from the third edge after the pin falls
            if (reset_edges >= 3 && (!hreadyout || hresp)) begin
                report("response other than OKAY without wait states during reset");
            end
        end else begin
            reset_edges <= 0;
            if (edges_since_reset < 1000) begin
                edges_since_reset <= edges_since_reset + 1;
            end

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
                read_phase <= hsel && htrans[1] && !hwrite;
            end

            // HRDATA changes only at the edge that ends the first cycle of a read's data phase. The slave's reset
            // ends up to four edges after the pin rises, and its value is first compared after that.
            if (rdata_known && hrdata !== last_rdata && !load_edge) begin
                report($sformatf("HRDATA changed from %h to %h outside a read's load edge", last_rdata, hrdata));
            end
            load_edge <= read_phase && !hreadyout;
            last_rdata <= hrdata;
            rdata_known <= edges_since_reset >= 4;
        end
    end

endmodule
