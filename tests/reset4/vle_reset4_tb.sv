// Four-state reset run of the top: every flop starts unknown, no control output may stay unknown after reset

module vle_reset4_tb;

    // ns, from the +timescale+ of the build
    localparam real CORE_HALF_PERIOD = 0.5555;
    localparam real FABRIC_HALF_PERIOD = 1.25;
    localparam real FABRIC_OFFSET = 0.37;
    localparam int RESET_CORE_CYCLES = 40;
    localparam int IDLE_CORE_CYCLES = 300;
    localparam int WAIT_LIMIT = 4000;

    logic         core_clk = 1'b0;
    logic         core_rst_n;
    logic         hclk = 1'b0;
    logic         hresetn;
    logic         vtx_in_valid = 1'b0;
    logic         vtx_in_ready;
    logic [223:0] vtx_in_data = '0;
    logic         col_out_valid;
    logic         col_out_ready = 1'b0;
    logic [127:0] col_out_data;
    logic         ahb_hsel = 1'b0;
    logic [12:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    vle dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .vtx_in_valid  (vtx_in_valid),
        .vtx_in_ready  (vtx_in_ready),
        .vtx_in_data   (vtx_in_data),
        .col_out_valid (col_out_valid),
        .col_out_ready (col_out_ready),
        .col_out_data  (col_out_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clocks
    always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

    initial begin
        #(FABRIC_OFFSET);
        forever #(FABRIC_HALF_PERIOD) hclk = ~hclk;
    end

    // Rising edges since each reset pin fell. A domain is reset at the third edge after its pin falls
    // (the specification, section Resets), so its outputs are judged from just after that edge.
    int  core_edges = 0;
    int  fabric_edges = 0;
    bit  core_reset_seen = 1'b0;
    bit  fabric_reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset_seen) begin
            core_edges <= core_edges + 1;
        end
    end

    always @(posedge hclk) begin
        if (fabric_reset_seen) begin
            fabric_edges <= fabric_edges + 1;
        end
    end

    // Control outputs. The top has no interrupt or status pin, and scan_out is tied low until stitching.
    // The data outputs (col_out_data, ahb_hrdata) are reported for information only: they come from RAMs and
    // register file flops that carry no reset.
    bit unknown_vtx_in_ready = 1'b0;
    bit unknown_col_out_valid = 1'b0;
    bit unknown_ahb_hreadyout = 1'b0;
    bit unknown_ahb_hresp = 1'b0;
    bit unknown_scan_out = 1'b0;
    int failures = 0;

    always @(negedge core_clk) begin
        if (core_edges >= 3) begin
            if ($isunknown(vtx_in_ready) && !unknown_vtx_in_ready) begin
                unknown_vtx_in_ready = 1'b1;
                $display("FAIL vtx_in_ready is %b at %0.3f ns, core edge %0d after the reset pin fell",
                         vtx_in_ready, $realtime, core_edges);
            end
            if ($isunknown(col_out_valid) && !unknown_col_out_valid) begin
                unknown_col_out_valid = 1'b1;
                $display("FAIL col_out_valid is %b at %0.3f ns, core edge %0d after the reset pin fell",
                         col_out_valid, $realtime, core_edges);
            end
        end
    end

    always @(negedge hclk) begin
        if (fabric_edges >= 3) begin
            if ($isunknown(ahb_hreadyout) && !unknown_ahb_hreadyout) begin
                unknown_ahb_hreadyout = 1'b1;
                $display("FAIL ahb_hreadyout is %b at %0.3f ns, hclk edge %0d after the reset pin fell",
                         ahb_hreadyout, $realtime, fabric_edges);
            end
            if ($isunknown(ahb_hresp) && !unknown_ahb_hresp) begin
                unknown_ahb_hresp = 1'b1;
                $display("FAIL ahb_hresp is %b at %0.3f ns, hclk edge %0d after the reset pin fell",
                         ahb_hresp, $realtime, fabric_edges);
            end
        end
    end

    always @(negedge core_clk or negedge hclk) begin
        if (core_edges >= 3 && $isunknown(scan_out) && !unknown_scan_out) begin
            unknown_scan_out = 1'b1;
            $display("FAIL scan_out is %b at %0.3f ns", scan_out, $realtime);
        end
    end

    // AHB-Lite master, one transfer at a time
    task automatic bus_transfer(input logic write, input logic [12:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int waited;

        @(posedge hclk);
        #0.1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_haddr = address;
        ahb_hsize = 3'b010;

        // address phase ends at the next edge with HREADYOUT high
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = data;

        // data phase
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
        read_data = ahb_hrdata;
        error = ahb_hresp;
        if (waited >= WAIT_LIMIT) begin
            failures++;
            $display("FAIL bus transfer to 0x%04h did not complete", address);
        end
    endtask

    logic [31:0] read_data;
    logic        bus_error;
    int          waited;

    initial begin
        // both resets asserted from power-up
        #0.01;
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        core_reset_seen = 1'b1;
        fabric_reset_seen = 1'b1;

        // Long enough for the reset handshakes to finish inside the reset (the interface, section Core reset).
        repeat (RESET_CORE_CYCLES) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        hresetn = 1'b1;

        // idle with the color link stalled, so an output register without reset keeps its unknown value
        repeat (IDLE_CORE_CYCLES) @(posedge core_clk);

        // some traffic: register reads, one vertex through the no-light program
        col_out_ready = 1'b1;
        bus_transfer(1'b0, 13'h1018, 32'h0, read_data, bus_error);
        $display("ID read 0x%08h, error %b", read_data, bus_error);
        bus_transfer(1'b0, 13'h100C, 32'h0, read_data, bus_error);
        $display("STATUS read 0x%08h, error %b", read_data, bus_error);

        // a FLAGS write crosses the command channel
        bus_transfer(1'b1, 13'h1010, 32'h3, read_data, bus_error);
        $display("FLAGS write, error %b", bus_error);

        waited = 0;
        while (vtx_in_ready !== 1'b1 && waited < WAIT_LIMIT) begin
            @(posedge core_clk);
            waited++;
        end
        if (vtx_in_ready !== 1'b1) begin
            failures++;
            $display("FAIL vtx_in_ready did not rise after the reset");
        end

        // position 0, normal +z, color 0x80FF4020
        @(negedge core_clk);
        vtx_in_data = '0;
        vtx_in_data[191:160] = 32'h3F800000;
        vtx_in_data[223:192] = 32'h80FF4020;
        vtx_in_valid = 1'b1;
        do begin
            @(posedge core_clk);
        end while (vtx_in_ready !== 1'b1);
        #0.1;
        vtx_in_valid = 1'b0;

        waited = 0;
        while (col_out_valid !== 1'b1 && waited < WAIT_LIMIT) begin
            @(posedge core_clk);
            waited++;
        end
        if (col_out_valid !== 1'b1) begin
            failures++;
            $display("FAIL no color word after one vertex");
        end else begin
            $display("color word 0x%032h after %0d core cycles (information only)", col_out_data, waited);
        end

        bus_transfer(1'b0, 13'h100C, 32'h0, read_data, bus_error);
        $display("STATUS read 0x%08h, error %b (data for information only)", read_data, bus_error);
        repeat (20) @(posedge core_clk);

        // data outputs, information only
        if ($isunknown(col_out_data)) begin
            $display("note: col_out_data holds unknown bits at the end (data, not judged)");
        end
        if ($isunknown(ahb_hrdata)) begin
            $display("note: ahb_hrdata holds unknown bits at the end (data, not judged)");
        end

        failures += unknown_vtx_in_ready + unknown_col_out_valid + unknown_ahb_hreadyout + unknown_ahb_hresp
                    + unknown_scan_out;
        if (failures == 0) begin
            $display("RESET4 PASS");
        end else begin
            $display("RESET4 FAIL, %0d failures", failures);
        end
        $finish;
    end

endmodule
