// Vertex lighting engine
module vle #(
    parameter int NUM_PIPES = 4
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    // vertex link
    input  logic         vtx_in_valid,
    output logic         vtx_in_ready,
    input  logic [223:0] vtx_in_data,

    // color link
    output logic         col_out_valid,
    input  logic         col_out_ready,
    output logic [127:0] col_out_data,

    // AHB-Lite slave
    input  logic         ahb_hsel,
    input  logic [12:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    // scan
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    // Scan insertion stitches the chains between scan_in and scan_out after synthesis.
    assign scan_out = '0;

    // resets
    logic core_rst;
    logic fabric_rst;

    vle_reset_sync u_core_reset_sync (
        .clk           (core_clk),
        .async_reset_n (core_rst_n),
        .rst           (core_rst)
    );

    vle_reset_sync u_fabric_reset_sync (
        .clk           (hclk),
        .async_reset_n (hresetn),
        .rst           (fabric_rst)
    );

    // fabric side
    logic                      param_write;
    logic [6:0]                param_address;
    logic [2:0]                param_word;
    logic [23:0]               param_data;
    logic                      command_request;
    vle_fabric_pkg::command_t  command;
    logic                      command_acknowledge;
    logic                      snapshot_request;
    vle_fabric_pkg::snapshot_t snapshot;
    logic                      snapshot_acknowledge;
    logic                      core_reset_indication;
    logic                      reset_acknowledge;
    logic                      fabric_reset_indication;
    logic                      fabric_reset_acknowledge;

    vle_ahb u_ahb (
        .hclk                     (hclk),
        .rst                      (fabric_rst),
        .ahb_hsel                 (ahb_hsel),
        .ahb_haddr                (ahb_haddr),
        .ahb_htrans               (ahb_htrans),
        .ahb_hwrite               (ahb_hwrite),
        .ahb_hsize                (ahb_hsize),
        .ahb_hwdata               (ahb_hwdata),
        .ahb_hready               (ahb_hready),
        .ahb_hreadyout            (ahb_hreadyout),
        .ahb_hrdata               (ahb_hrdata),
        .ahb_hresp                (ahb_hresp),
        .param_write              (param_write),
        .param_address            (param_address),
        .param_word               (param_word),
        .param_data               (param_data),
        .command_request          (command_request),
        .command                  (command),
        .command_acknowledge      (command_acknowledge),
        .snapshot_request         (snapshot_request),
        .snapshot                 (snapshot),
        .snapshot_acknowledge     (snapshot_acknowledge),
        .core_reset_indication    (core_reset_indication),
        .reset_acknowledge        (reset_acknowledge),
        .fabric_reset_indication  (fabric_reset_indication),
        .fabric_reset_acknowledge (fabric_reset_acknowledge)
    );

    // core control of versions and crossings
    logic                 vertex_enable;
    logic                 vertex_accept;
    logic                 vertex_version;
    logic                 retire;
    logic [2:0]           retire_slot;
    logic                 retire_version;
    logic [6:0]           in_fifo_level;
    logic [6:0]           out_fifo_level;
    logic [1:0][3:0]      light_count;
    logic [1:0][7:0][2:0] light_map;
    logic [1:0]           two_side;
    logic [1:0]           light_spot;
    logic                 spec_write;
    logic                 spec_face;
    logic                 spec_version;
    logic [7:0]           spec_address;
    logic [31:0]          spec_data;

    vle_core_ctl u_core_ctl (
        .clk                      (core_clk),
        .rst                      (core_rst),
        .command_request          (command_request),
        .command                  (command),
        .command_acknowledge      (command_acknowledge),
        .snapshot_request         (snapshot_request),
        .snapshot                 (snapshot),
        .snapshot_acknowledge     (snapshot_acknowledge),
        .core_reset_indication    (core_reset_indication),
        .reset_acknowledge        (reset_acknowledge),
        .fabric_reset_indication  (fabric_reset_indication),
        .fabric_reset_acknowledge (fabric_reset_acknowledge),
        .vertex_enable            (vertex_enable),
        .vertex_accept            (vertex_accept),
        .vertex_version           (vertex_version),
        .slot_retire              (retire),
        .slot_retire_version      (retire_version),
        .in_fifo_level            (in_fifo_level),
        .out_fifo_level           (out_fifo_level),
        .light_count              (light_count),
        .light_map                (light_map),
        .two_side                 (two_side),
        .light_spot               (light_spot),
        .spec_write               (spec_write),
        .spec_face                (spec_face),
        .spec_version             (spec_version),
        .spec_address             (spec_address),
        .spec_data                (spec_data)
    );

    // input FIFO and conversion
    logic         fifo_available;
    logic         fifo_pop;
    logic         fifo_read_valid;
    logic [223:0] fifo_read_vertex;
    logic         fifo_read_version;

    vle_in_fifo u_in_fifo (
        .clk            (core_clk),
        .rst            (core_rst),
        .vtx_in_valid   (vtx_in_valid),
        .vtx_in_ready   (vtx_in_ready),
        .vtx_in_data    (vtx_in_data),
        .enable         (vertex_enable),
        .accept         (vertex_accept),
        .accept_version (vertex_version),
        .available      (fifo_available),
        .pop            (fifo_pop),
        .read_valid     (fifo_read_valid),
        .read_vertex    (fifo_read_vertex),
        .read_version   (fifo_read_version),
        .level          (in_fifo_level)
    );

    logic             load_valid;
    logic [8:0][23:0] load_values;
    logic [7:0]       load_alpha;
    logic             load_version;
    logic [2:0]       load_slot;

    vle_in_conv u_in_conv (
        .clk         (core_clk),
        .rst         (core_rst),
        .in_valid    (fifo_read_valid),
        .in_vertex   (fifo_read_vertex),
        .in_version  (fifo_read_version),
        .out_valid   (load_valid),
        .out_values  (load_values),
        .out_alpha   (load_alpha),
        .out_version (load_version)
    );

    // sequencer
    logic                        param_read;
    logic [6:0]                  param_read_address;
    logic [7:0]                  rd_grant;
    logic [15:0]                 rd_pc_high;
    logic [15:0]                 rd_pc_low;
    logic [2:0]                  rd_slot;
    logic                        rd_version;
    vle_sched_pkg::step_t        rd_step;
    logic [NUM_PIPES-1:0]        rd_fma_valid;
    logic [NUM_PIPES-1:0]        rd_fma_write;
    logic                        rd_special_valid;
    logic                        rd_special_write;
    logic                        out_room;

    vle_seq #(
        .NUM_PIPES (NUM_PIPES)
    ) u_seq (
        .clk              (core_clk),
        .rst              (core_rst),
        .light_count      (light_count),
        .light_map        (light_map),
        .light_spot       (light_spot),
        .fifo_available   (fifo_available),
        .fifo_pop         (fifo_pop),
        .load_valid       (load_valid),
        .load_version     (load_version),
        .load_slot        (load_slot),
        .param_read       (param_read),
        .param_address    (param_read_address),
        .rd_grant         (rd_grant),
        .rd_pc_high       (rd_pc_high),
        .rd_pc_low        (rd_pc_low),
        .rd_slot          (rd_slot),
        .rd_version       (rd_version),
        .rd_step          (rd_step),
        .rd_fma_valid     (rd_fma_valid),
        .rd_fma_write     (rd_fma_write),
        .rd_special_valid (rd_special_valid),
        .rd_special_write (rd_special_write),
        .out_room         (out_room),
        .retire           (retire),
        .retire_slot      (retire_slot),
        .retire_version   (retire_version)
    );

    // parameter RAMs, words 2m and 2m+1 of a row in macro m
    logic [3:0]        param_ram_write;
    logic [63:0]       param_ram_data;
    logic [63:0]       param_ram_mask;
    logic [3:0][63:0]  param_row;

    always_comb begin
        for (int ram = 0; ram < 4; ram++) begin
            param_ram_write[ram] = param_write && param_word[2:1] == 2'(ram);
        end
    end

    assign param_ram_data = {8'd0, param_data, 8'd0, param_data};
    assign param_ram_mask = param_word[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    vle_param_ram u_param_ram_0 (
        .write_clk     (hclk),
        .write_enable  (param_ram_write[0]),
        .write_address (param_address),
        .write_data    (param_ram_data),
        .write_mask    (param_ram_mask),
        .read_clk      (core_clk),
        .read_enable   (param_read),
        .read_address  (param_read_address),
        .read_data     (param_row[0])
    );

    vle_param_ram u_param_ram_1 (
        .write_clk     (hclk),
        .write_enable  (param_ram_write[1]),
        .write_address (param_address),
        .write_data    (param_ram_data),
        .write_mask    (param_ram_mask),
        .read_clk      (core_clk),
        .read_enable   (param_read),
        .read_address  (param_read_address),
        .read_data     (param_row[1])
    );

    vle_param_ram u_param_ram_2 (
        .write_clk     (hclk),
        .write_enable  (param_ram_write[2]),
        .write_address (param_address),
        .write_data    (param_ram_data),
        .write_mask    (param_ram_mask),
        .read_clk      (core_clk),
        .read_enable   (param_read),
        .read_address  (param_read_address),
        .read_data     (param_row[2])
    );

    vle_param_ram u_param_ram_3 (
        .write_clk     (hclk),
        .write_enable  (param_ram_write[3]),
        .write_address (param_address),
        .write_data    (param_ram_data),
        .write_mask    (param_ram_mask),
        .read_clk      (core_clk),
        .read_enable   (param_read),
        .read_address  (param_read_address),
        .read_data     (param_row[3])
    );

    // result sources
    logic                       sfu_wb_wen;
    logic [2:0]                 sfu_wb_slot;
    logic [3:0]                 sfu_wb_dst;
    logic [23:0]                sfu_wb_data;
    logic [23:0]                sfu_res_data;
    logic                       spec_wb_wen;
    logic [2:0]                 spec_wb_slot;
    logic [3:0]                 spec_wb_dst;
    logic [23:0]                spec_wb_data;
    logic [23:0]                spec_res_data;
    logic [NUM_PIPES-1:0]       fma_wb_wen;
    logic [NUM_PIPES-1:0][2:0]  fma_wb_slot;
    logic [NUM_PIPES-1:0][3:0]  fma_wb_dst;
    logic [NUM_PIPES-1:0][23:0] fma_wb_data;
    logic [NUM_PIPES-1:0][23:0] fma_res_data;

    // operands
    logic [NUM_PIPES-1:0]       fma_op_valid;
    logic [NUM_PIPES-1:0][23:0] fma_op_a;
    logic [NUM_PIPES-1:0][23:0] fma_op_b;
    logic [NUM_PIPES-1:0][23:0] fma_op_c;
    logic [NUM_PIPES-1:0][1:0]  fma_op_mode;
    logic [NUM_PIPES-1:0]       fma_op_negp;
    logic [NUM_PIPES-1:0]       fma_op_negc;
    logic [NUM_PIPES-1:0]       fma_op_wen;
    logic [2:0]                 fma_op_slot;
    logic [NUM_PIPES-1:0][3:0]  fma_op_dst;
    logic                       sfu_op_valid;
    logic [1:0]                 sfu_op_func;
    logic                       sfu_op_neg;
    logic [23:0]                sfu_op_x;
    logic                       sfu_op_wen;
    logic [2:0]                 sfu_op_slot;
    logic [3:0]                 sfu_op_dst;
    logic                       spec_op_valid;
    logic                       spec_op_face;
    logic                       spec_op_version;
    logic                       spec_op_neg;
    logic [23:0]                spec_op_x;
    logic                       spec_op_wen;
    logic [2:0]                 spec_op_slot;
    logic [3:0]                 spec_op_dst;

    logic [11:0][23:0]          retire_values;
    logic [7:0]                 retire_alpha;

    vle_orf #(
        .NUM_PIPES (NUM_PIPES)
    ) u_orf (
        .clk              (core_clk),
        .rst              (core_rst),
        .test_enable      (scan_en),
        .load_valid       (load_valid),
        .load_slot        (load_slot),
        .load_values      (load_values),
        .load_alpha       (load_alpha),
        .sfu_wb_wen       (sfu_wb_wen),
        .sfu_wb_slot      (sfu_wb_slot),
        .sfu_wb_dst       (sfu_wb_dst),
        .sfu_wb_data      (sfu_wb_data),
        .sfu_res_data     (sfu_res_data),
        .spec_wb_wen      (spec_wb_wen),
        .spec_wb_slot     (spec_wb_slot),
        .spec_wb_dst      (spec_wb_dst),
        .spec_wb_data     (spec_wb_data),
        .spec_res_data    (spec_res_data),
        .fma_wb_wen       (fma_wb_wen),
        .fma_wb_slot      (fma_wb_slot),
        .fma_wb_dst       (fma_wb_dst),
        .fma_wb_data      (fma_wb_data),
        .fma_res_data     (fma_res_data),
        .rd_grant         (rd_grant),
        .rd_pc_high       (rd_pc_high),
        .rd_pc_low        (rd_pc_low),
        .rd_slot          (rd_slot),
        .rd_version       (rd_version),
        .rd_step          (rd_step),
        .rd_fma_valid     (rd_fma_valid),
        .rd_fma_write     (rd_fma_write),
        .rd_special_valid (rd_special_valid),
        .rd_special_write (rd_special_write),
        .param_data       (param_row),
        .fma_op_valid     (fma_op_valid),
        .fma_op_a         (fma_op_a),
        .fma_op_b         (fma_op_b),
        .fma_op_c         (fma_op_c),
        .fma_op_mode      (fma_op_mode),
        .fma_op_negp      (fma_op_negp),
        .fma_op_negc      (fma_op_negc),
        .fma_op_wen       (fma_op_wen),
        .fma_op_slot      (fma_op_slot),
        .fma_op_dst       (fma_op_dst),
        .sfu_op_valid     (sfu_op_valid),
        .sfu_op_func      (sfu_op_func),
        .sfu_op_neg       (sfu_op_neg),
        .sfu_op_x         (sfu_op_x),
        .sfu_op_wen       (sfu_op_wen),
        .sfu_op_slot      (sfu_op_slot),
        .sfu_op_dst       (sfu_op_dst),
        .spec_op_valid    (spec_op_valid),
        .spec_op_face     (spec_op_face),
        .spec_op_version  (spec_op_version),
        .spec_op_neg      (spec_op_neg),
        .spec_op_x        (spec_op_x),
        .spec_op_wen      (spec_op_wen),
        .spec_op_slot     (spec_op_slot),
        .spec_op_dst      (spec_op_dst),
        .retire_slot      (retire_slot),
        .retire_values    (retire_values),
        .retire_alpha     (retire_alpha)
    );

    // FMA pipes
    for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_pipe
        vle_fma u_fma (
            .clk      (core_clk),
            .rst      (core_rst),
            .op_valid (fma_op_valid[pipe]),
            .op_a     (fma_op_a[pipe]),
            .op_b     (fma_op_b[pipe]),
            .op_c     (fma_op_c[pipe]),
            .op_mode  (fma_op_mode[pipe]),
            .op_negp  (fma_op_negp[pipe]),
            .op_negc  (fma_op_negc[pipe]),
            .op_wen   (fma_op_wen[pipe]),
            .op_slot  (fma_op_slot),
            .op_dst   (fma_op_dst[pipe]),
            .wb_wen   (fma_wb_wen[pipe]),
            .wb_slot  (fma_wb_slot[pipe]),
            .wb_dst   (fma_wb_dst[pipe]),
            .wb_data  (fma_wb_data[pipe]),
            .res_data (fma_res_data[pipe])
        );
    end

    // special function unit
    vle_sfu u_sfu (
        .clk       (core_clk),
        .rst       (core_rst),
        .op_valid  (sfu_op_valid),
        .op_func   (sfu_op_func),
        .op_neg    (sfu_op_neg),
        .op_x      (sfu_op_x),
        .op_wen    (sfu_op_wen),
        .op_slot   (sfu_op_slot),
        .op_dst    (sfu_op_dst),
        .wb_wen    (sfu_wb_wen),
        .wb_slot   (sfu_wb_slot),
        .wb_dst    (sfu_wb_dst),
        .wb_data   (sfu_wb_data),
        .res_data  (sfu_res_data),
        // saturation events are not used in this revision
        /* verilator lint_off PINCONNECTEMPTY */
        .sat_event ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // specular lookup and its RAMs, index {face, version}
    logic [3:0]       spec_ram_read;
    logic [7:0]       spec_ram_address;
    logic [3:0][31:0] spec_ram_data;
    logic [3:0]       spec_ram_write;

    vle_spec u_spec (
        .clk        (core_clk),
        .rst        (core_rst),
        .op_valid   (spec_op_valid),
        .op_face    (spec_op_face),
        .op_version (spec_op_version),
        .op_neg     (spec_op_neg),
        .op_x       (spec_op_x),
        .op_wen     (spec_op_wen),
        .op_slot    (spec_op_slot),
        .op_dst     (spec_op_dst),
        .ram_ce     (spec_ram_read),
        .ram_addr   (spec_ram_address),
        .ram_rdata  (spec_ram_data),
        .wb_wen     (spec_wb_wen),
        .wb_slot    (spec_wb_slot),
        .wb_dst     (spec_wb_dst),
        .wb_data    (spec_wb_data),
        .res_data   (spec_res_data)
    );

    always_comb begin
        for (int ram = 0; ram < 4; ram++) begin
            spec_ram_write[ram] = spec_write && {spec_face, spec_version} == 2'(ram);
        end
    end

    vle_spec_ram u_spec_ram_front_v0 (
        .clk           (core_clk),
        .read_enable   (spec_ram_read[0]),
        .read_address  (spec_ram_address),
        .read_data     (spec_ram_data[0]),
        .write_enable  (spec_ram_write[0]),
        .write_address (spec_address),
        .write_data    (spec_data)
    );

    vle_spec_ram u_spec_ram_front_v1 (
        .clk           (core_clk),
        .read_enable   (spec_ram_read[1]),
        .read_address  (spec_ram_address),
        .read_data     (spec_ram_data[1]),
        .write_enable  (spec_ram_write[1]),
        .write_address (spec_address),
        .write_data    (spec_data)
    );

    vle_spec_ram u_spec_ram_back_v0 (
        .clk           (core_clk),
        .read_enable   (spec_ram_read[2]),
        .read_address  (spec_ram_address),
        .read_data     (spec_ram_data[2]),
        .write_enable  (spec_ram_write[2]),
        .write_address (spec_address),
        .write_data    (spec_data)
    );

    vle_spec_ram u_spec_ram_back_v1 (
        .clk           (core_clk),
        .read_enable   (spec_ram_read[3]),
        .read_address  (spec_ram_address),
        .read_data     (spec_ram_data[3]),
        .write_enable  (spec_ram_write[3]),
        .write_address (spec_address),
        .write_data    (spec_data)
    );

    // output clamp and FIFO
    logic         color_valid;
    logic [127:0] color_word;

    vle_out u_out (
        .clk         (core_clk),
        .rst         (core_rst),
        .in_valid    (retire),
        .in_values   (retire_values),
        .in_alpha    (retire_alpha),
        .in_two_side (two_side[retire_version]),
        .out_valid   (color_valid),
        .out_color   (color_word)
    );

    vle_out_fifo u_out_fifo (
        .clk           (core_clk),
        .rst           (core_rst),
        .reserve       (retire),
        .room          (out_room),
        .write_valid   (color_valid),
        .write_data    (color_word),
        .col_out_valid (col_out_valid),
        .col_out_ready (col_out_ready),
        .col_out_data  (col_out_data),
        .level         (out_fifo_level)
    );

endmodule
