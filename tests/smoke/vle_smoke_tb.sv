// Smoke bench of the top: state over AHB-Lite, vertices in, color words out, checked at the ports

module vle_smoke_tb #(
    parameter int NUM_PIPES = 4
);

    localparam int CORE_PERIOD = 1111;
    localparam int FABRIC_PERIOD = 2500;
    localparam int MAX_WORDS = 4096;

    // AHB-Lite addresses
    localparam logic [12:0] ADDRESS_SWAP = 13'h1008;
    localparam logic [12:0] ADDRESS_STATUS = 13'h100C;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         hclk = 1'b0;
    logic         hresetn = 1'b0;
    logic         vtx_in_valid = 1'b0;
    logic         vtx_in_ready;
    logic [223:0] vtx_in_data = '0;
    logic         col_out_valid;
    logic         col_out_ready = 1'b0;
    logic [127:0] col_out_data;
    logic         ahb_hsel = 1'b0;
    logic [12:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'd0;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic [7:0]   scan_out;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(FABRIC_PERIOD / 2) hclk = ~hclk;

    vle #(
        .NUM_PIPES (NUM_PIPES)
    ) u_vle (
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
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    // one AHB-Lite transfer; inputs change at the falling edge, outputs are read there too
    task automatic ahb_transfer(input logic write, input logic [12:0] address, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error);
        @(negedge hclk);
        while (!ahb_hreadyout) begin
            @(negedge hclk);
        end
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_hwrite = write;
        ahb_haddr = address;
        ahb_hsize = 3'd2;
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hwdata = write_data;
        while (!ahb_hreadyout) begin
            @(negedge hclk);
        end
        read_data = ahb_hrdata;
        error = ahb_hresp;
    endtask

    task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        ahb_transfer(1'b1, address, data, unused, error);
        if (error) begin
            $display("FAIL: AHB write of %h to %h got ERROR", data, address);
            errors++;
        end
    endtask

    task automatic ahb_read(input logic [12:0] address, output logic [31:0] data);
        logic error;
        ahb_transfer(1'b0, address, 32'd0, data, error);
        if (error) begin
            $display("FAIL: AHB read of %h got ERROR", address);
            errors++;
        end
    endtask

    // STATUS until the fields under mask match, or time out
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
        logic [31:0] status;
        int          tries;
        tries = 0;
        ahb_read(ADDRESS_STATUS, status);
        while ((status & mask) != value) begin
            tries++;
            if (tries > 200) begin
                $display("FAIL: STATUS %h never showed %s", status, what);
                $finish;
            end
            ahb_read(ADDRESS_STATUS, status);
        end
    endtask

    // case files
    logic [47:0]  setup [MAX_WORDS];
    logic [223:0] vertices [MAX_WORDS];
    logic [127:0] expected [MAX_WORDS];
    int           vertex_count;

    initial begin
        string folder;
        if (!$value$plusargs("case=%s", folder)) begin
            $display("FAIL: no +case=FOLDER");
            $finish;
        end
        for (int index = 0; index < MAX_WORDS; index++) begin
            setup[index] = '1;
            vertices[index] = '1;
            expected[index] = 'x;
        end
        $readmemh({folder, "/setup.hex"}, setup);
        $readmemh({folder, "/vtx.hex"}, vertices);
        $readmemh({folder, "/exp_a.hex"}, expected);
        vertex_count = 0;
        while (vertex_count < MAX_WORDS && vertices[vertex_count] != '1) begin
            vertex_count++;
        end
        if (vertex_count == 0) begin
            $display("FAIL: no vertices in %s", folder);
            $finish;
        end
    end

    // ports known after reset
    always @(posedge core_clk) begin
        if (core_rst_n && ($isunknown(vtx_in_ready) || $isunknown(col_out_valid))) begin
            $display("FAIL: vtx_in_ready or col_out_valid unknown at %0t", $time);
            errors++;
        end
    end

    // color link backpressure: +hold=N keeps ready low for N cycles, +backpressure drops it at random
    int hold_cycles = 0;
    int hold_total = 0;
    bit backpressure = 1'b0;
    bit gaps = 1'b0;
    bit streaming = 1'b0;

    initial begin
        void'($value$plusargs("hold=%d", hold_cycles));
        hold_total = hold_cycles;
        backpressure = $test$plusargs("backpressure");
        gaps = $test$plusargs("gaps");
    end

    always @(negedge core_clk) begin
        if (!streaming) begin
            col_out_ready <= 1'b0;
        end else if (hold_cycles > 0) begin
            hold_cycles <= hold_cycles - 1;
            col_out_ready <= 1'b0;
        end else begin
            col_out_ready <= backpressure ? 1'($urandom_range(1)) : 1'b1;
        end
    end

    // a color word offered and not taken stays, unchanged
    logic         offered = 1'b0;
    logic [127:0] offered_data;

    always @(posedge core_clk) begin
        if (offered && (!col_out_valid || col_out_data !== offered_data)) begin
            $display("FAIL: color word withdrawn or changed before its transfer at %0t", $time);
            errors++;
        end
        offered <= col_out_valid && !col_out_ready;
        offered_data <= col_out_data;
    end

    // color words, checked in order
    int received = 0;
    int burst = 0;
    int longest_burst = 0;

    always @(posedge core_clk) begin
        if (col_out_valid && col_out_ready) begin
            burst <= burst + 1;
            if (burst + 1 > longest_burst) begin
                longest_burst <= burst + 1;
            end
        end else begin
            burst <= 0;
        end
    end

    always @(posedge core_clk) begin
        if (col_out_valid && col_out_ready) begin
            if (received >= vertex_count) begin
                $display("FAIL: color word %0d beyond the %0d vertices", received, vertex_count);
                errors++;
            end else if (col_out_data !== expected[received]) begin
                $display("FAIL: vertex %0d color %h expected %h", received, col_out_data, expected[received]);
                errors++;
            end else begin
                $display("vertex %0d color %h", received, col_out_data);
            end
            received <= received + 1;
        end
    end

    initial begin
        int  line;
        int  sent;
        longint start;

        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
        core_rst_n = 1'b1;

        // both resets end inside the block at the fourth edge of their clocks
        repeat (6) @(negedge hclk);

        // the fabric knows the shadow version and no swap is pending
        wait_status(32'h18, 32'h10, "KNOWN without PENDING");

        // state of version 1, then SWAP at vertex 0
        line = 0;
        while (setup[line] != '1) begin
            if (setup[line][44:32] != ADDRESS_SWAP) begin
                ahb_write(setup[line][44:32], setup[line][31:0]);
            end
            line++;
        end
        ahb_write(ADDRESS_SWAP, 32'd0);
        wait_status(32'h3, 32'h2, "ARMED");

        // vertices, one offered at a time
        @(negedge core_clk);
        streaming = 1'b1;
        start = $time;
        sent = 0;
        while (sent < vertex_count) begin
            while (gaps && $urandom_range(3) == 0) begin
                @(negedge core_clk);
            end
            vtx_in_valid = 1'b1;
            vtx_in_data = vertices[sent];
            while (!vtx_in_ready) begin
                @(negedge core_clk);
            end
            @(posedge core_clk);
            sent++;
            @(negedge core_clk);
            vtx_in_valid = 1'b0;
        end

        while (received < vertex_count
               && $time - start < 64'(1000 + hold_total + 200 * vertex_count) * CORE_PERIOD) begin
            @(negedge core_clk);
        end
        if (received < vertex_count) begin
            $display("FAIL: %0d of %0d color words in time", received, vertex_count);
            errors++;
        end
        $display("color words %0d, %0d cycles after the first vertex, longest burst %0d", received,
                 ($time - start) / CORE_PERIOD, longest_burst);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
