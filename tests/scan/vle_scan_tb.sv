// Shift bench of the scan chains: a pseudo-random bit stream into every scan_in, compared at scan_out
`timescale 1ns / 1ps

module vle_scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 16384;
    localparam int HALF_PERIOD = 5;

    logic         core_clk = 1'b0;
    logic         hclk = 1'b0;
    logic         vtx_in_ready;
    logic         col_out_valid;
    logic [127:0] col_out_data;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic [7:0]   scan_in = 8'd0;
    logic [7:0]   scan_out;

    // Shift mode: resets inactive, scan_en high, functional inputs quiet
    vle dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .vtx_in_valid  (1'b0),
        .vtx_in_ready  (vtx_in_ready),
        .vtx_in_data   (224'd0),
        .col_out_valid (col_out_valid),
        .col_out_ready (1'b0),
        .col_out_data  (col_out_data),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (13'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    int   cycles;
    int   length;
    int   invert;
    int   chain_length [CHAINS];
    int   chain_invert [CHAINS];
    int   compared [CHAINS];
    int   wrong [CHAINS];
    int   unknown [CHAINS];
    int   first_wrong [CHAINS];
    logic [31:0] stream [CHAINS];
    logic sent [CHAINS][MAX_CYCLES];
    logic expected;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
            $display("shift error: +cycles missing or out of range");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)
                || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
                $display("shift error: +length%0d or +invert%0d missing", chain, chain);
                $finish;
            end
            chain_length[chain] = length;
            chain_invert[chain] = invert;
            compared[chain] = 0;
            wrong[chain] = 0;
            unknown[chain] = 0;
            first_wrong[chain] = -1;

            // A separate seed for each chain, so that two swapped chains cannot pass
            stream[chain] = 32'h1F35_A7C3 ^ (32'h0100_0193 * (chain + 1));
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin

            // What leaves each chain now entered it exactly its length of cycles ago
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= chain_length[chain]) begin
                    expected = sent[chain][cycle - chain_length[chain]] ^ chain_invert[chain][0];
                    compared[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain]++;
                    end else if (scan_out[chain] !== expected) begin
                        wrong[chain]++;
                    end
                    if (scan_out[chain] !== expected && first_wrong[chain] < 0) begin
                        first_wrong[chain] = cycle;
                    end
                end
            end

            // Next bit of each chain's stream (Galois LFSR, x^32 + x^22 + x^2 + x + 1)
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = stream[chain][0];
                scan_in[chain] = stream[chain][0];
                stream[chain] = (stream[chain] >> 1) ^ (stream[chain][0] ? 32'h8020_0003 : 32'h0);
            end

            #HALF_PERIOD;
            core_clk = 1'b1;
            hclk = 1'b1;
            #HALF_PERIOD;
            core_clk = 1'b0;
            hclk = 1'b0;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("shift chain %0d length %0d compared %0d wrong %0d unknown %0d first %0d", chain,
                     chain_length[chain], compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);
        end
        $display("shift done after %0d cycles", cycles);
        $finish;
    end

endmodule
