// Self-checking top-level testbench of the vertex lighting engine
module vle_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // case store sizes
    localparam int CASE_MAX = 32;
    localparam int STATE_MAX = 2 * CASE_MAX;
    localparam int VERTEX_MAX = 8192;
    localparam int EXPECT_MAX = 16384;
    localparam int SETUP_MAX = 65536;

    // register map
    localparam logic [12:0] ADDRESS_SPEC_FRONT = 13'h0800;
    localparam logic [12:0] ADDRESS_SPEC_BACK = 13'h0C00;
    localparam logic [12:0] ADDRESS_LIGHT_ENABLE = 13'h1000;
    localparam logic [12:0] ADDRESS_LIGHT_MODEL = 13'h1004;
    localparam logic [12:0] ADDRESS_SWAP = 13'h1008;
    localparam logic [12:0] ADDRESS_STATUS = 13'h100C;
    localparam logic [12:0] ADDRESS_FLAGS = 13'h1010;
    localparam logic [12:0] ADDRESS_LEVELS = 13'h1014;
    localparam logic [12:0] ADDRESS_ID = 13'h1018;
    localparam logic [31:0] ID_VALUE = 32'h564C4501;

    // STATUS fields
    localparam logic [31:0] STATUS_VERSION = 32'h0000_0001;
    localparam logic [31:0] STATUS_ARMED = 32'h0000_0002;
    localparam logic [31:0] STATUS_DRAINED = 32'h0000_0004;
    localparam logic [31:0] STATUS_PENDING = 32'h0000_0008;
    localparam logic [31:0] STATUS_KNOWN = 32'h0000_0010;
    localparam logic [31:0] STATUS_LATE = 32'h0000_0020;
    localparam logic [31:0] STATUS_LOST = 32'h0000_0040;
    localparam logic [31:0] STATUS_RESERVED = 32'h0000_FF00;

    // bus response expectations
    localparam int EXPECT_OKAY = 0;
    localparam int EXPECT_ERROR = 1;

    localparam int UNLIMITED = 32'h7FFF_FFFF;

    // Fixed-priority latency bound at eight lights for any mix of the two programs, from the specification,
    // section Throughput and latency: 1,803 cycles from bank 0 write to done, plus 5 from the link to bank 0 and 6
    // from done to the color link
    localparam int LATENCY_BOUND = 1803 + 11;

    // A vertex alone in the engine with eight point lights, from the specification, section Throughput and latency:
    // 5 cycles from the link to bank 0, 365 of program, 9 to done and 6 to the color link
    localparam int ISOLATED_LATENCY_POINT_8L = 5 + 365 + 9 + 6;

    // Steps of the point program at eight lights, from the specification, section Throughput and latency. One step
    // issues per cycle, so no sustained stream can take fewer cycles per vertex.
    localparam int POINT_STEPS_8L = 92;

    // Cycles a vertex of the uniform program at eight lights in a sustained stream, in tenths, from the
    // specification, section Throughput and latency, under the select of this revision
    localparam int UNIFORM_TENTHS_8L = 1235;

    // The same with one, two and four lights, spot lights among them, over 400 vertices sent back to back
    localparam int UNIFORM_TENTHS_1L = 298;
    localparam int UNIFORM_TENTHS_2L = 425;
    localparam int UNIFORM_TENTHS_4L = 696;

    // Cycles from the bank 0 write to the last issue of a vertex alone in the engine, by program and number of
    // enabled lights, from the specification, section Throughput and latency. Its latency at the ports adds 5, 9
    // and 6 cycles as above.
    localparam int ALONE_PROGRAM_POINT [9] = '{18, 113, 149, 185, 221, 257, 293, 329, 365};
    localparam int ALONE_PROGRAM_UNIFORM [9] = '{18, 90, 134, 180, 224, 268, 312, 352, 394};

    // Fixed-priority issue, slot 0 first (specification, section Issue select): a vertex that came into an empty
    // engine keeps its exact latency while the vertices after it sit in slots of higher numbers
    localparam bit FIXED_PRIORITY = 1'b1;

    // ports
    logic         core_clk;
    logic         core_rst_n;
    logic         hclk;
    logic         hresetn;
    logic         vtx_in_valid;
    logic         vtx_in_ready;
    logic [223:0] vtx_in_data;
    logic         col_out_valid;
    logic         col_out_ready;
    logic [127:0] col_out_data;
    logic         ahb_hsel;
    logic [12:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         scan_en;
    logic [7:0]   scan_in;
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
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // single-slave bus
    assign ahb_hready = ahb_hreadyout;

    // protocol checks; the link rules hold outside the core reset and its entry and tail
    logic core_link_running;
    int vertex_link_errors;
    int color_link_errors;
    int bus_rule_errors;

    vle_tb_link_check #(.WIDTH(224), .NAME("vertex link")) u_vertex_link_check (
        .clk    (core_clk),
        .rst_n  (core_link_running),
        .valid  (vtx_in_valid),
        .ready  (vtx_in_ready),
        .data   (vtx_in_data),
        .errors (vertex_link_errors)
    );

    vle_tb_link_check #(.WIDTH(128), .NAME("color link")) u_color_link_check (
        .clk    (core_clk),
        .rst_n  (core_link_running),
        .valid  (col_out_valid),
        .ready  (col_out_ready),
        .data   (col_out_data),
        .errors (color_link_errors)
    );

    vle_tb_ahb_check u_ahb_check (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (ahb_hsel),
        .htrans    (ahb_htrans),
        .hwrite    (ahb_hwrite),
        .hreadyout (ahb_hreadyout),
        .hresp     (ahb_hresp),
        .hrdata    (ahb_hrdata),
        .errors    (bus_rule_errors)
    );

    // ------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------

    string  test_name;
    int     seed;
    real    core_period_ns;
    int     core_high_ps;
    int     core_low_ps;
    int     hclk_offset_ps;
    int     gap_percent;
    int     stall_percent;
    int     bus_idle_percent;
    longint watchdog_cycles;
    string  case_folder;
    bit     settings_done;
    int     errors;
    int     error_limit;
    bit     verbose;

    initial begin
        settings_done = 1'b0;
        errors = 0;
        error_limit = 20;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 1.111;
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases";
        end

        // hclk phase against core_clk differs from run to run
        if (!$value$plusargs("hclk_offset_ps=%d", hclk_offset_ps)) begin
            hclk_offset_ps = 100 + (seed * 733) % 2300;
        end
        void'($urandom(seed));

        core_high_ps = int'(core_period_ns * 1000.0) / 2;
        core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
        gap_percent = 0;
        stall_percent = 0;
        bus_idle_percent = 0;
        watchdog_cycles = 80000;
        settings_done = 1'b1;
    end

    // ------------------------------------------------------------------
    // Clocks, cycle counters, watchdog
    // ------------------------------------------------------------------

    longint core_cycle;
    longint hclk_cycle;

    initial begin
        core_clk = 1'b0;
        core_cycle = 0;
        wait (settings_done);
        forever begin
            #(core_low_ps * 1ps);
            core_clk = 1'b1;
            #(core_high_ps * 1ps);
            core_clk = 1'b0;
        end
    end

    initial begin
        hclk = 1'b0;
        hclk_cycle = 0;
        wait (settings_done);
        #(hclk_offset_ps * 1ps);
        forever begin
            hclk = 1'b1;
            #1250ps;
            hclk = 1'b0;
            #1250ps;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    always @(posedge hclk) begin
        hclk_cycle <= hclk_cycle + 1;
    end

    initial begin
        wait (settings_done);
        wait (core_cycle >= watchdog_cycles);
        fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, core_cycle));
        finish_run();
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------

    int vertices_checked;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR [core cycle %0d, hclk cycle %0d] %s", core_cycle, hclk_cycle, message);
        if (errors >= error_limit) begin
            finish_run();
        end
    endtask

    task automatic finish_run();
        int total;
        total = errors + vertex_link_errors + color_link_errors + bus_rule_errors;
        $display("run %s: %0d color words checked, %0d core cycles, %0d errors", test_name, vertices_checked,
                 core_cycle, total);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------
    // Case store
    // ------------------------------------------------------------------

    logic [223:0] vertex_memory [VERTEX_MAX];
    logic [127:0] expect_memory [EXPECT_MAX];
    logic [47:0]  setup_memory [SETUP_MAX];

    // double-precision reference colors and the allowed difference of each channel, beside expect_memory
    logic [127:0] reference_memory [EXPECT_MAX];
    logic [127:0] limit_memory [EXPECT_MAX];

    localparam logic [223:0] VERTEX_END = {224{1'b1}};
    localparam logic [223:0] VERTEX_FILL = {56{4'hD}};
    localparam logic [127:0] EXPECT_FILL = {32{4'hE}};
    localparam logic [47:0]  SETUP_END = 48'hFFFF_FFFF_FFFF;
    localparam logic [47:0]  SETUP_FILL = 48'hDEAD_DEAD_DEAD;

    int    case_count;
    string case_name [CASE_MAX];
    int    case_vertex_base [CASE_MAX];
    int    case_vertex_count [CASE_MAX];
    int    vertex_used;
    int    expect_used;
    int    setup_used;

    // a state is one setup of a case, A (even) or B (odd)
    bit         state_present [STATE_MAX];
    int         state_setup_base [STATE_MAX];
    int         state_setup_count [STATE_MAX];
    int         state_expect_base [STATE_MAX];
    logic [7:0] state_mask [STATE_MAX];
    logic [1:0] state_model [STATE_MAX];
    bit         state_referenced [STATE_MAX];

    initial begin
        case_count = 0;
        vertex_used = 0;
        expect_used = 0;
        setup_used = 0;
        for (int i = 0; i < VERTEX_MAX; i++) begin
            vertex_memory[i] = VERTEX_FILL;
        end
        for (int i = 0; i < EXPECT_MAX; i++) begin
            expect_memory[i] = EXPECT_FILL;
            reference_memory[i] = EXPECT_FILL;
            limit_memory[i] = EXPECT_FILL;
        end
        for (int i = 0; i < SETUP_MAX; i++) begin
            setup_memory[i] = SETUP_FILL;
        end
        for (int i = 0; i < STATE_MAX; i++) begin
            state_present[i] = 1'b0;
            state_referenced[i] = 1'b0;
        end
    end

    function automatic bit file_exists(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic string state_label(input int state);
        if (state < 0) begin
            return "none";
        end
        return {case_name[state / 2], (state % 2 == 1) ? " B" : " A"};
    endfunction

    // ------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------

    typedef struct {
        logic [12:0] address;
        logic        write;
        logic [2:0]  size;
        logic [31:0] wdata;
        int          expect_response;
        int          expect_waits;
        logic [31:0] expect_rdata;
        logic [31:0] rdata_mask;
        logic [31:0] rdata;
        logic        error;
        int          waits;
    } transfer_t;

    transfer_t bus_queue [$];
    bit        bus_request;
    int        bus_wait_limit;

    initial begin
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        scan_en = 1'b0;
        scan_in = '0;
        bus_wait_limit = 2000;
    end

    function automatic transfer_t transfer(input logic [12:0] address, input logic write, input logic [31:0] wdata,
                                           input int expect_response);
        transfer_t item;
        item.address = address;
        item.write = write;
        item.size = 3'd2;
        item.wdata = wdata;
        item.expect_response = expect_response;
        item.expect_waits = -1;
        item.expect_rdata = '0;
        item.rdata_mask = '0;
        item.rdata = '0;
        item.error = 1'b0;
        item.waits = 0;
        return item;
    endfunction

    function automatic string transfer_text(input transfer_t item);
        return $sformatf("%s 0x%04h size %0d data 0x%08h", item.write ? "write" : "read", item.address, item.size,
                         item.write ? item.wdata : item.rdata);
    endfunction

    task automatic bus_present(input transfer_t item);
        ahb_hsel = 1'b1;
        ahb_haddr = item.address;
        ahb_htrans = 2'b10;
        ahb_hwrite = item.write;
        ahb_hsize = item.size;
    endtask

    // an IDLE cycle, or a cycle addressed to no slave of ours
    task automatic bus_idle(input bit random_lines);
        if (random_lines) begin
            ahb_hsel = 1'($urandom_range(1));
            ahb_haddr = 13'($urandom);
            ahb_hwrite = 1'($urandom_range(1));
            ahb_hsize = 3'($urandom_range(7));
            ahb_htrans = 2'b00;
            if ($urandom_range(3) == 0) begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b10;
            end
        end else begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
        end
    endtask

    task automatic bus_complete(input int index);
        transfer_t item;
        item = bus_queue[index];
        item.error = ahb_hresp;
        item.rdata = ahb_hrdata;
        bus_queue[index] = item;
        if (item.expect_response == EXPECT_OKAY && item.error) begin
            fail($sformatf("bus: %s got ERROR, expected OKAY", transfer_text(item)));
        end
        if (item.expect_response == EXPECT_ERROR && !item.error) begin
            fail($sformatf("bus: %s got OKAY, expected ERROR", transfer_text(item)));
        end
        if (item.expect_waits >= 0 && item.waits != item.expect_waits) begin
            fail($sformatf("bus: %s took %0d wait states, expected %0d", transfer_text(item), item.waits,
                           item.expect_waits));
        end
        if (!item.write && !item.error && ((item.rdata ^ item.expect_rdata) & item.rdata_mask) != 0) begin
            fail($sformatf("bus: %s, expected 0x%08h under mask 0x%08h", transfer_text(item), item.expect_rdata,
                           item.rdata_mask));
        end
    endtask

    // Runs every transfer in bus_queue, pipelined: the next address phase overlaps the current data phase. The
    // slave's outputs are sampled at the edge and the bus lines change 200 ps after it, because in Verilator a
    // nonblocking assignment made by a task at an edge can reach flops clocked by that same edge.
    task automatic bus_transfers();
        int count;
        int next;
        int address_phase;
        int data_phase;
        int stuck;
        logic ready;
        count = bus_queue.size();
        next = 0;
        address_phase = -1;
        data_phase = -1;
        stuck = 0;
        #100ps;
        if (count > 0) begin
            bus_present(bus_queue[0]);
            address_phase = 0;
            next = 1;
        end
        while (next < count || address_phase >= 0 || data_phase >= 0) begin
            @(posedge hclk);
            ready = ahb_hreadyout;
            if (!hresetn) begin
                fail("bench: fabric reset during a bus transfer");
                finish_run();
            end
            if (ready) begin
                stuck = 0;
                if (data_phase >= 0) begin
                    bus_complete(data_phase);
                end
                data_phase = address_phase;
            end else begin
                if (data_phase >= 0) begin
                    bus_queue[data_phase].waits++;
                end
                stuck++;
                if (stuck > bus_wait_limit) begin
                    fail($sformatf("bus: no response after %0d wait states", stuck));
                    finish_run();
                end
            end

            // lines for the next cycle
            #200ps;
            if (ready) begin
                if (data_phase >= 0) begin
                    ahb_hwdata = bus_queue[data_phase].write ? bus_queue[data_phase].wdata : $urandom;
                end
                if (next < count && $urandom_range(99) >= bus_idle_percent) begin
                    bus_present(bus_queue[next]);
                    address_phase = next;
                    next++;
                end else begin
                    bus_idle(bus_idle_percent > 0);
                    address_phase = -1;
                end
            end
        end
    endtask

    // The master runs in a module process and the host hands it bus_queue. Bus lines written from the host's class
    // would not wake the design's combinational logic in Verilator. A request made right after an hclk edge is
    // seen 100 ps later, so its first address phase is sampled at the next edge.
    initial begin
        bus_request = 1'b0;
        wait (settings_done);
        forever begin
            @(posedge hclk);
            #100ps;
            if (bus_request) begin
                bus_transfers();
                bus_request = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Engine model: versions, swap, vertex indices
    // ------------------------------------------------------------------

    int          model_version;
    bit          model_armed;
    logic [15:0] model_armed_k;
    int          version_state [2];
    int          accepted;
    int          offered;
    int          release_limit;
    int          delivered;
    int          inflight_limit;
    int          one_at_a_time_until;
    int          isolated_latency;
    longint      stall_cycles;
    bit          draw_open;
    int          segment_start [$];
    int          segment_case [$];

    typedef struct {
        logic [127:0] word;
        int           index;
        int           state;
        int           vertex;
        longint       accept_cycle;
        longint       stall_mark;
        bit           alone_at_accept;
        int           slot;
        bit           by_reference;
        logic [127:0] reference;
        logic [127:0] limit;
    } expect_t;

    expect_t expect_queue [$];

    // output times for the throughput figure, worst latency for the bound
    longint output_cycle_of [65536];
    longint worst_latency;
    int     worst_latency_index;
    longint worst_latency_of [STATE_MAX];

    // Vertices alone in the engine from their link transfer to their color word, whose latency was checked, by
    // program (index: the SPOT bit, 0 for the point program), and those among them with fewer than eight lights
    int alone_checked [2];
    int alone_checked_short [2];

    // the same vertices by program and number of enabled lights
    int alone_by_lights [2][9];

    // core reset pulses of 2 to 6 reset edges, by length
    int pulse_count [5];

    // Runs that compare each channel with the double-precision reference within its limit, in place of the exact
    // color word, and what they saw: words and channels checked, misses, and the largest difference by state
    bit reference_check;
    int reference_words;
    int reference_channels;
    int reference_misses;
    int reference_worst [STATE_MAX];

    // Vertices that came into an empty engine and were followed, before their color word, only by vertices in
    // slots of higher numbers, with fixed priority, whose latency was checked, by program as above
    int first_checked [2];

    // exact latency at the ports of a vertex alone in the engine lit with a state
    function automatic int alone_latency(input int state);
        int lights;
        lights = $countones(state_mask[state]);
        return 5 + (state_model[state][1] ? ALONE_PROGRAM_UNIFORM[lights] : ALONE_PROGRAM_POINT[lights]) + 9 + 6;
    endfunction

    initial begin
        reference_check = 1'b0;
        reference_words = 0;
        reference_channels = 0;
        reference_misses = 0;
        foreach (reference_worst[i]) begin
            reference_worst[i] = 0;
        end
        alone_checked = '{0, 0};
        alone_checked_short = '{0, 0};
        foreach (alone_by_lights[i, j]) begin
            alone_by_lights[i][j] = 0;
        end
        first_checked = '{0, 0};
        model_version = 0;
        model_armed = 1'b0;
        model_armed_k = '0;
        version_state[0] = -1;
        version_state[1] = -1;
        accepted = 0;
        offered = 0;
        release_limit = 0;
        delivered = 0;
        inflight_limit = UNLIMITED;
        one_at_a_time_until = 0;
        isolated_latency = 0;
        stall_cycles = 0;
        draw_open = 1'b0;
        vertices_checked = 0;
        worst_latency = 0;
        worst_latency_index = -1;
        foreach (worst_latency_of[i]) begin
            worst_latency_of[i] = 0;
        end
    end

    function automatic int segment_of(input int index);
        int found;
        found = -1;
        foreach (segment_start[i]) begin
            if (segment_start[i] <= index) begin
                found = i;
            end
        end
        return found;
    endfunction

    function automatic logic [223:0] vertex_word(input int index);
        int segment;
        int number;
        segment = segment_of(index);
        if (segment < 0) begin
            return '0;
        end
        number = segment_case[segment];
        return vertex_memory[case_vertex_base[number] + (index - segment_start[segment]) % case_vertex_count[number]];
    endfunction

    // the vertex link took vertex number index
    task automatic vertex_accepted(input int index);
        int segment;
        int number;
        int vertex;
        int state;
        expect_t item;
        if (model_armed && 16'(index) == model_armed_k) begin
            model_version = 1 - model_version;
            model_armed = 1'b0;
        end
        state = version_state[model_version];
        segment = segment_of(index);
        accepted++;
        if (segment < 0) begin
            fail($sformatf("bench: vertex %0d accepted outside any draw", index));
            return;
        end
        number = segment_case[segment];
        vertex = (index - segment_start[segment]) % case_vertex_count[number];
        if (state < 0) begin
            fail($sformatf("bench: vertex %0d accepted while version %0d holds no known state", index, model_version));
            return;
        end
        if (state / 2 != number) begin
            fail($sformatf("bench: vertex %0d of case %s would be lit with state %s", index, case_name[number],
                           state_label(state)));
            return;
        end
        item.word = expect_memory[state_expect_base[state] + vertex];
        item.by_reference = reference_check && state_referenced[state];
        item.reference = reference_memory[state_expect_base[state] + vertex];
        item.limit = limit_memory[state_expect_base[state] + vertex];
        item.index = index;
        item.state = state;
        item.vertex = vertex;
        item.accept_cycle = core_cycle;
        item.stall_mark = stall_cycles;
        item.alone_at_accept = (expect_queue.size() == 0);
        item.slot = (accepted - 1) % 8;
        expect_queue.push_back(item);
    endtask

    // ------------------------------------------------------------------
    // Link ports around a core reset
    // ------------------------------------------------------------------

    // Core edges since the reset pin last fell and last rose, counted before the current edge. The core domain is
    // reset from the third edge after the pin falls through the fourth edge after it rises, so transfers at the
    // first three edges after a fall are discarded, and from the fourth edge after the fall until four edges after
    // the rise neither link may move.
    int core_fall_edges;
    int core_rise_edges;

    // The pin is low from time zero without a falling edge, so the synchronizer is cleared by the first clock
    // edge instead, and the reset reaches the ports two edges later than after a fall.
    initial begin
        core_fall_edges = -2;
        core_rise_edges = 1000;
    end

    // core edges seen with the pin low since it last fell
    int core_low_edges;

    always @(negedge core_rst_n) begin
        core_fall_edges = 0;
        core_low_edges = 0;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_low_edges++;
        end
    end

    always @(posedge core_rst_n) begin
        core_rise_edges = 0;
    end

    function automatic bit core_link_ignored();
        return !core_rst_n || core_fall_edges < 3;
    endfunction

    assign core_link_running = core_rst_n && core_fall_edges >= 3 && core_rise_edges >= 4;

    always @(posedge core_clk) begin
        if (core_fall_edges < 1000) begin
            core_fall_edges <= core_fall_edges + 1;
        end
        if (core_rise_edges < 1000) begin
            core_rise_edges <= core_rise_edges + 1;
        end
        if (core_fall_edges >= 3 && (!core_rst_n || core_rise_edges < 4) && (vtx_in_ready || col_out_valid)) begin
            fail($sformatf("link active in core reset (edge %0d after the pin fell, %s): ready %b valid %b",
                           core_fall_edges + 1, core_rst_n ? "high again" : "low", vtx_in_ready, col_out_valid));
        end
    end

    // ------------------------------------------------------------------
    // Vertex link driver
    // ------------------------------------------------------------------

    initial begin
        vtx_in_valid = 1'b0;
        vtx_in_data = '0;
        col_out_ready = 1'b0;
    end

    always @(posedge core_clk) begin
        if (core_link_ignored()) begin
            vtx_in_valid <= 1'b0;
        end else begin
            if (vtx_in_valid && vtx_in_ready) begin
                vertex_accepted(offered - 1);
            end
            if (!vtx_in_valid || vtx_in_ready) begin
                if (offered < release_limit &&
                    offered - delivered < ((offered < one_at_a_time_until) ? 1 : inflight_limit) &&
                    $urandom_range(99) >= gap_percent) begin
                    vtx_in_valid <= 1'b1;
                    vtx_in_data <= vertex_word(offered);
                    offered++;
                end else begin
                    vtx_in_valid <= 1'b0;
                    if ($urandom_range(1) == 1) begin
                        vtx_in_data <= {7{$urandom}};
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Color link checker
    // ------------------------------------------------------------------

    function automatic string color_text(input logic [127:0] word);
        return $sformatf("front %h/%h back %h/%h", word[31:0], word[63:32], word[95:64], word[127:96]);
    endfunction

    function automatic string channel_text(input int channel);
        string colors [4];
        string parts [4];
        colors = '{"front primary", "front secondary", "back primary", "back secondary"};
        parts = '{"red", "green", "blue", "alpha"};
        return {colors[channel / 4], " ", parts[channel % 4]};
    endfunction

    // every channel within its limit of the reference; each miss is reported
    task automatic reference_compare(input expect_t item, input logic [127:0] word);
        int worst;
        worst = 0;
        for (int channel = 0; channel < 16; channel++) begin
            int value;
            int reference;
            int limit;
            int difference;
            value = int'(word[8 * channel +: 8]);
            reference = int'(item.reference[8 * channel +: 8]);
            limit = int'(item.limit[8 * channel +: 8]);
            difference = (value > reference) ? value - reference : reference - value;
            reference_channels++;
            if (difference > worst) begin
                worst = difference;
            end
            if (difference > limit) begin
                reference_misses++;
                fail($sformatf("reference: vertex %0d (case vertex %0d, state %s) %s %0d, reference %0d, limit %0d",
                               item.index, item.vertex, state_label(item.state), channel_text(channel), value,
                               reference, limit));
            end
        end
        reference_words++;
        if (worst > reference_worst[item.state]) begin
            reference_worst[item.state] = worst;
        end
    endtask

    always @(posedge core_clk) begin
        if (core_link_ignored()) begin
            col_out_ready <= 1'b0;
        end else begin
            if (col_out_valid && col_out_ready) begin
                if (expect_queue.size() == 0) begin
                    fail($sformatf("color word %h with no vertex waiting for it", col_out_data));
                end else begin
                    expect_t item;
                    longint latency;
                    item = expect_queue.pop_front();
                    vertices_checked++;
                    delivered++;
                    output_cycle_of[item.index % 65536] = core_cycle;
                    latency = core_cycle - item.accept_cycle - (stall_cycles - item.stall_mark);
                    if (latency > worst_latency) begin
                        worst_latency = latency;
                        worst_latency_index = item.index;
                    end
                    if (isolated_latency != 0 && latency != isolated_latency) begin
                        fail($sformatf("vertex %0d alone took %0d cycles, expected exactly %0d", item.index, latency,
                                       isolated_latency));
                    end
                    // Alone from its link transfer to its color word: no vertex was in flight when it came, and none
                    // came after it
                    if (item.alone_at_accept && (expect_queue.size() == 0 ||
                        (FIXED_PRIORITY && expect_queue.size() <= 7 - item.slot))) begin
                        int spot;
                        spot = int'(state_model[item.state][1]);
                        if (expect_queue.size() == 0) begin
                            alone_checked[spot]++;
                            alone_by_lights[spot][$countones(state_mask[item.state])]++;
                            if ($countones(state_mask[item.state]) < 8) begin
                                alone_checked_short[spot]++;
                            end
                        end else begin
                            first_checked[spot]++;
                        end
                        if (latency != alone_latency(item.state)) begin
                            fail($sformatf("vertex %0d alone (%s, %0d lights, %s) took %0d cycles, expected %0d",
                                           item.index, state_label(item.state), $countones(state_mask[item.state]),
                                           spot == 1 ? "uniform" : "point", latency, alone_latency(item.state)));
                        end
                    end
                    if (latency > worst_latency_of[item.state]) begin
                        worst_latency_of[item.state] = latency;
                    end
                    if (item.by_reference) begin
                        reference_compare(item, col_out_data);
                    end else if (col_out_data !== item.word) begin
                        fail($sformatf("color mismatch: vertex %0d (case vertex %0d, state %s)", item.index,
                                       item.vertex, state_label(item.state)));
                        $display("       expected %s", color_text(item.word));
                        $display("       got      %s", color_text(col_out_data));
                    end
                end
            end
            if (col_out_valid && !col_out_ready) begin
                stall_cycles <= stall_cycles + 1;
            end
            col_out_ready <= ($urandom_range(99) >= stall_percent);
        end
    end

    // ------------------------------------------------------------------
    // Reset pins, moved by the host's requests at a random time within a cycle
    // ------------------------------------------------------------------

    bit core_reset_request;
    bit fabric_reset_request;

    // a pulse of the core reset pin: low from an offset after a core edge, for a width
    bit core_pulse_request;
    int core_pulse_offset_ps;
    int core_pulse_width_ps;

    initial begin
        core_rst_n = 1'b0;
        core_reset_request = 1'b1;
        core_pulse_request = 1'b0;
        wait (settings_done);
        forever begin
            @(posedge core_clk);
            if (core_pulse_request && core_rst_n && !core_reset_request) begin
                #(core_pulse_offset_ps * 1ps);
                core_rst_n = 1'b0;
                #(core_pulse_width_ps * 1ps);
                core_rst_n = 1'b1;
                core_pulse_request = 1'b0;
            end else if (core_rst_n == core_reset_request) begin
                #(($urandom_range(core_high_ps + core_low_ps - 150) + 50) * 1ps);
                core_rst_n = !core_reset_request;
            end
        end
    end

    initial begin
        hresetn = 1'b0;
        fabric_reset_request = 1'b1;
        wait (settings_done);
        forever begin
            @(posedge hclk);
            if (hresetn == fabric_reset_request) begin
                #(($urandom_range(2300) + 100) * 1ps);
                hresetn = !fabric_reset_request;
            end
        end
    end

    // ------------------------------------------------------------------
    // What the host has written into each version
    // ------------------------------------------------------------------

    logic [31:0] known_param [2][512];
    bit          known_param_valid [2][512];
    logic [31:0] known_spec [2][512];
    bit          known_spec_valid [2][512];
    int          last_command_version;
    int          last_command_entry;
    int          setup_writes;
    int          setup_skips;

    initial begin
        for (int v = 0; v < 2; v++) begin
            for (int i = 0; i < 512; i++) begin
                known_param_valid[v][i] = 1'b0;
                known_spec_valid[v][i] = 1'b0;
            end
        end
        last_command_version = -1;
        last_command_entry = -1;
        setup_writes = 0;
        setup_skips = 0;
    end

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // bench view of what a core reset leaves behind
    task automatic model_core_reset();
        model_version = 0;
        model_armed = 1'b0;
        accepted = 0;
        offered = 0;
        release_limit = 0;
        delivered = 0;
        draw_open = 1'b0;
        segment_start.delete();
        segment_case.delete();
        expect_queue.delete();

        // masks and light model bits are cleared; a state survives only if it had none
        for (int v = 0; v < 2; v++) begin
            int state;
            state = version_state[v];
            if (state >= 0 && (state_mask[state] != 0 || state_model[state] != 0)) begin
                version_state[v] = -1;
            end
        end

        // a command in the channel may be dropped
        if (last_command_version >= 0) begin
            known_spec_valid[last_command_version][last_command_entry] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // Host: case loading, bus requests, status, setup, draws, resets and the runs. The tasks live in a class so
    // that Verilator compiles each as its own coroutine instead of inlining them all into one process.
    // ------------------------------------------------------------------

    class host;

        // setup lines in file order, terminated by an all-F line
        static task automatic load_setup(input string path, input int state);
            int count;
            if (!file_exists(path)) begin
                fail($sformatf("case file %s missing", path));
                finish_run();
            end
            $readmemh(path, setup_memory, setup_used);
            count = 0;
            while (setup_used + count < SETUP_MAX && setup_memory[setup_used + count] != SETUP_END) begin
                if (setup_memory[setup_used + count] == SETUP_FILL) begin
                    fail($sformatf("case file %s has no end line", path));
                    finish_run();
                end
                count++;
            end
            if (setup_used + count >= SETUP_MAX) begin
                fail($sformatf("case file %s too long for the bench", path));
                finish_run();
            end
            state_present[state] = 1'b1;
            state_setup_base[state] = setup_used;
            state_setup_count[state] = count;
            state_mask[state] = 8'h00;
            state_model[state] = 2'b00;
            for (int i = 0; i < count; i++) begin
                logic [47:0] line;
                line = setup_memory[setup_used + i];
                if (line[44:32] == ADDRESS_LIGHT_ENABLE) begin
                    state_mask[state] = line[7:0];
                end
                if (line[44:32] == ADDRESS_LIGHT_MODEL) begin
                    state_model[state] = line[1:0];
                end
            end
            setup_used = setup_used + count + 1;
        endtask

        static task automatic load_expect(input string path, input int state, input int count);
            if (!file_exists(path)) begin
                fail($sformatf("case file %s missing", path));
                finish_run();
            end
            if (expect_used + count + 1 > EXPECT_MAX) begin
                fail($sformatf("case file %s too long for the bench", path));
                finish_run();
            end
            $readmemh(path, expect_memory, expect_used);
            for (int i = 0; i < count; i++) begin
                if (expect_memory[expect_used + i] == EXPECT_FILL || expect_memory[expect_used + i] == '1) begin
                    fail($sformatf("case file %s has fewer than %0d words", path, count));
                    finish_run();
                end
            end
            if (expect_memory[expect_used + count] != '1) begin
                fail($sformatf("case file %s does not end after %0d words", path, count));
                finish_run();
            end
            state_expect_base[state] = expect_used;
            expect_used = expect_used + count;
        endtask

        // reference colors and limits of a state, where the case has them, beside its expected words
        static task automatic load_reference(input string folder, input string letter, input int state,
                                             input int count);
            string paths [2];
            paths = '{{folder, "/ref_", letter, ".hex"}, {folder, "/tol_", letter, ".hex"}};
            if (!file_exists(paths[0]) && !file_exists(paths[1])) begin
                return;
            end
            foreach (paths[i]) begin
                if (!file_exists(paths[i])) begin
                    fail($sformatf("case file %s missing", paths[i]));
                    finish_run();
                end
                if (i == 0) begin
                    $readmemh(paths[i], reference_memory, state_expect_base[state]);
                end else begin
                    $readmemh(paths[i], limit_memory, state_expect_base[state]);
                end
            end
            for (int i = 0; i <= count; i++) begin
                logic [127:0] reference;
                logic [127:0] limit;
                reference = reference_memory[state_expect_base[state] + i];
                limit = limit_memory[state_expect_base[state] + i];
                if ((i < count) != (reference != '1 && limit != '1 && reference != EXPECT_FILL && limit != EXPECT_FILL))
                begin
                    fail($sformatf("case files %s and %s do not hold exactly %0d words", paths[0], paths[1], count));
                    finish_run();
                end
            end
            state_referenced[state] = 1'b1;
        endtask

        // returns the case number; a case is loaded once
        static task automatic load_case(input string name, output int number);
            string folder;
            string path;
            int count;
            for (int i = 0; i < case_count; i++) begin
                if (case_name[i] == name) begin
                    number = i;
                    return;
                end
            end
            if (case_count >= CASE_MAX) begin
                fail("too many cases for the bench");
                finish_run();
            end
            number = case_count;
            case_count++;
            case_name[number] = name;
            folder = {case_folder, "/", name};

            // vertices
            path = {folder, "/vtx.hex"};
            if (!file_exists(path)) begin
                fail($sformatf("case file %s missing", path));
                finish_run();
            end
            $readmemh(path, vertex_memory, vertex_used);
            count = 0;
            while (vertex_used + count < VERTEX_MAX && vertex_memory[vertex_used + count] != VERTEX_END) begin
                if (vertex_memory[vertex_used + count] == VERTEX_FILL) begin
                    fail($sformatf("case file %s has no end line", path));
                    finish_run();
                end
                count++;
            end
            if (count == 0 || vertex_used + count >= VERTEX_MAX) begin
                fail($sformatf("case file %s is empty or too long for the bench", path));
                finish_run();
            end
            case_vertex_base[number] = vertex_used;
            case_vertex_count[number] = count;
            vertex_used = vertex_used + count + 1;

            // state A, and B where the case has one
            load_setup({folder, "/setup.hex"}, 2 * number);
            load_expect({folder, "/exp_a.hex"}, 2 * number, count);
            load_reference(folder, "a", 2 * number, count);
            if (file_exists({folder, "/setup_b.hex"})) begin
                load_setup({folder, "/setup_b.hex"}, 2 * number + 1);
                load_expect({folder, "/exp_b.hex"}, 2 * number + 1, count);
                load_reference(folder, "b", 2 * number + 1, count);
            end
            $display("case %s: %0d vertices, states A%s", name, count, state_present[2 * number + 1] ? " and B" : "");
        endtask

        // hand bus_queue to the master and wait until it is done
        static task automatic bus_run();
            if (bus_request) begin
                fail("bench: bus master already busy");
                finish_run();
            end
            bus_request = 1'b1;
            while (bus_request) begin
                @(posedge hclk);
            end
        endtask

        static task automatic bus_write(input logic [12:0] address, input logic [31:0] data, input int expect_response);
            bus_queue.delete();
            bus_queue.push_back(transfer(address, 1'b1, data, expect_response));
            bus_run();
        endtask

        static task automatic bus_read(input logic [12:0] address, output logic [31:0] data, input int expect_response);
            transfer_t item;
            item = transfer(address, 1'b0, '0, expect_response);
            if (expect_response == EXPECT_OKAY) begin
                item.expect_waits = 1;
            end
            bus_queue.delete();
            bus_queue.push_back(item);
            bus_run();
            data = bus_queue[0].rdata;
        endtask

        static task automatic bus_read_check(input logic [12:0] address, input logic [31:0] value,
                                             input logic [31:0] mask);
            transfer_t item;
            item = transfer(address, 1'b0, '0, EXPECT_OKAY);
            item.expect_waits = 1;
            item.expect_rdata = value;
            item.rdata_mask = mask;
            bus_queue.delete();
            bus_queue.push_back(item);
            bus_run();
        endtask

        static task automatic status_read(output logic [31:0] value);
            bus_read(ADDRESS_STATUS, value, EXPECT_OKAY);
            if ((value & STATUS_RESERVED) != 0) begin
                fail($sformatf("STATUS 0x%08h has reserved bits set", value));
            end
        endtask

        // poll until (STATUS & mask) == value
        static task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int limit_cycles,
                                   input string what);
            logic [31:0] status;
            longint start;
            start = hclk_cycle;
            forever begin
                status_read(status);
                if ((status & mask) == value) begin
                    return;
                end
                if (hclk_cycle - start > limit_cycles) begin
                    fail($sformatf("STATUS 0x%08h: no %s after %0d hclk cycles", status, what, limit_cycles));
                    finish_run();
                end
            end
        endtask

        // writes that may land: no swap pending, shadow known
        static task automatic wait_writable();
            status_wait(STATUS_PENDING | STATUS_KNOWN, STATUS_KNOWN, 20000, "PENDING low with KNOWN");
        endtask

        // Writes a state's setup into the shadow version, leaving out words that version already holds.
        static task automatic setup_write(input int state);
            int shadow;
            shadow = 1 - model_version;
            version_state[shadow] = -1;
            bus_queue.delete();
            for (int i = 0; i < state_setup_count[state]; i++) begin
                logic [47:0] line;
                logic [12:0] address;
                int entry;
                line = setup_memory[state_setup_base[state] + i];
                address = line[44:32];
                entry = int'(address[10:2]);
                if (address == ADDRESS_SWAP) begin
                    continue;
                end
                if (address < 13'h0800 && known_param_valid[shadow][entry] &&
                    known_param[shadow][entry] == line[31:0]) begin
                    setup_skips++;
                    continue;
                end
                if (address >= 13'h0800 && address < 13'h1000 && known_spec_valid[shadow][entry] &&
                    known_spec[shadow][entry] == line[31:0]) begin
                    setup_skips++;
                    continue;
                end
                bus_queue.push_back(transfer(address, 1'b1, line[31:0], EXPECT_OKAY));
                if (address < 13'h0800) begin
                    bus_queue[bus_queue.size() - 1].expect_waits = 0;
                end
            end
            setup_writes += bus_queue.size();
            bus_run();

            // record what landed
            foreach (bus_queue[i]) begin
                int entry;
                entry = int'(bus_queue[i].address[10:2]);
                if (!bus_queue[i].error && bus_queue[i].address < 13'h0800) begin
                    known_param[shadow][entry] = bus_queue[i].wdata;
                    known_param_valid[shadow][entry] = 1'b1;
                end
                if (!bus_queue[i].error && bus_queue[i].address >= 13'h0800 && bus_queue[i].address < 13'h1000) begin
                    known_spec[shadow][entry] = bus_queue[i].wdata;
                    known_spec_valid[shadow][entry] = 1'b1;
                    last_command_version = shadow;
                    last_command_entry = entry;
                end
            end
            version_state[shadow] = state;
        endtask

        // Fills up to 40 shadow table entries that the state does not read on that face, but that its other face
        // or the current state reads, with other values. A table write that lands in the wrong table or version
        // then shows in the colors.
        static task automatic decoy_writes(input int state);
            bit used [2][2][256];
            int current;
            int shadow;
            current = version_state[model_version];
            shadow = 1 - model_version;
            foreach (used[s, f, i]) begin
                used[s][f][i] = 1'b0;
            end
            for (int s = 0; s < 2; s++) begin
                int owner;
                owner = (s == 0) ? state : current;
                if (owner < 0) begin
                    continue;
                end
                for (int i = 0; i < state_setup_count[owner]; i++) begin
                    logic [12:0] address;
                    address = setup_memory[state_setup_base[owner] + i][44:32];
                    if (address >= ADDRESS_SPEC_FRONT && address < ADDRESS_LIGHT_ENABLE) begin
                        used[s][int'(address[10])][int'(address[9:2])] = 1'b1;
                    end
                end
            end
            bus_queue.delete();
            for (int face = 0; face < 2; face++) begin
                for (int i = 0; i < 256; i++) begin
                    if (!used[0][face][i] && (used[0][1 - face][i] || used[1][0][i] || used[1][1][i])) begin
                        logic [12:0] address;
                        address = (face == 0 ? ADDRESS_SPEC_FRONT : ADDRESS_SPEC_BACK) + 13'(4 * i);
                        bus_queue.push_back(transfer(address, 1'b1, {1'b0, 15'($urandom), 16'($urandom)},
                                                     EXPECT_OKAY));
                    end
                end
            end
            bus_queue.shuffle();
            while (bus_queue.size() > 40) begin
                bus_queue.pop_back();
            end
            bus_run();
            foreach (bus_queue[i]) begin
                int entry;
                entry = int'(bus_queue[i].address[10:2]);
                known_spec[shadow][entry] = bus_queue[i].wdata;
                known_spec_valid[shadow][entry] = 1'b1;
            end
            if (verbose) begin
                $display("host: %0d decoy table writes for %s", bus_queue.size(), state_label(state));
            end
        endtask

        // SWAP with K; returns whether it was taken
        static task automatic swap_write(input int k, input int expect_response, output bit taken);
            bus_write(ADDRESS_SWAP, 32'(k[15:0]), expect_response);
            taken = !bus_queue[0].error;
        endtask

        // Opens a draw of a state: setup, SWAP at the draw boundary, release once ARMED shows. A draw of length -1
        // runs until the next draw cuts it margin vertices ahead of the link.
        static task automatic draw(input int state, input int length, input int margin);
            draw_prepare(state);
            draw_start(state, length, margin);
        endtask

        static task automatic draw_prepare(input int state);
            if (!state_present[state]) begin
                fail($sformatf("bench: state %s not loaded", state_label(state)));
                finish_run();
            end
            wait_writable();
            setup_write(state);
        endtask

        static task automatic draw_start(input int state, input int length, input int margin);
            int k;
            int old_version;
            bit taken;
            if (draw_open) begin
                k = offered + margin;
                release_limit = k;
            end else begin
                k = release_limit;
            end
            segment_start.push_back(k);
            segment_case.push_back(state / 2);
            old_version = model_version;
            if (verbose) begin
                $display("host: draw %s from vertex %0d at core cycle %0d", state_label(state), k, core_cycle);
            end
            swap_write(k, EXPECT_OKAY, taken);
            if (!taken) begin
                finish_run();
            end
            model_armed = 1'b1;
            model_armed_k = 16'(k);
            wait_armed(old_version);
            draw_open = (length < 0);
            release_limit = draw_open ? UNLIMITED : k + length;
            // A draw started with one vertex in flight at most keeps that limit after the next draw starts
            if (inflight_limit == 1 && !draw_open) begin
                one_at_a_time_until = release_limit;
            end
        endtask

        static task automatic wait_armed(input int old_version);
            logic [31:0] status;
            longint start;
            start = hclk_cycle;
            forever begin
                status_read(status);
                if ((status & STATUS_ARMED) != 0 || int'(status[0]) != old_version) begin
                    return;
                end
                if (hclk_cycle - start > 4000) begin
                    fail($sformatf("STATUS 0x%08h: SWAP not armed after 4000 hclk cycles", status));
                    finish_run();
                end
            end
        endtask

        // stop offering new vertices and wait until the link has taken the last one offered
        static task automatic stream_pause();
            release_limit = offered;
            draw_open = 1'b0;
            while (accepted != offered) begin
                @(posedge core_clk);
            end
        endtask

        // wait for every released vertex to come back as a color word
        static task automatic stream_drain(input int limit_cycles);
            longint start;
            start = core_cycle;
            while (accepted < release_limit || expect_queue.size() > 0) begin
                @(posedge core_clk);
                if (core_cycle - start > limit_cycles) begin
                    fail($sformatf("drain: %0d of %0d vertices accepted, %0d colors missing after %0d core cycles",
                                   accepted, release_limit, expect_queue.size(), limit_cycles));
                    finish_run();
                end
            end
        endtask

        // a SWAP whose K has passed: applied at once with LATE
        static task automatic draw_late(input int state, input int back);
            int k;
            int old_version;
            bit taken;
            logic [31:0] status;
            wait_writable();
            setup_write(state);
            stream_pause();
            k = accepted - back;
            old_version = model_version;
            swap_write(k, EXPECT_OKAY, taken);
            status_wait(STATUS_VERSION, 32'(1 - old_version), 4000, "version change after a late SWAP");
            status_read(status);
            if ((status & STATUS_ARMED) != 0) begin
                fail($sformatf("STATUS 0x%08h: late SWAP left ARMED", status));
            end
            if ((status & STATUS_LATE) == 0) begin
                fail($sformatf("STATUS 0x%08h: late SWAP did not set LATE", status));
            end
            bus_read_check(ADDRESS_FLAGS, 32'h1, 32'h1);
            model_version = 1 - old_version;
            segment_start.push_back(offered);
            segment_case.push_back(state / 2);
            draw_open = 1'b1;
            release_limit = UNLIMITED;
        endtask

        // clear LATE (a command) and see it go
        static task automatic clear_late();
            bus_write(ADDRESS_FLAGS, 32'h1, EXPECT_OKAY);
            status_wait(STATUS_LATE, 32'h0, 4000, "LATE cleared");
            bus_read_check(ADDRESS_FLAGS, 32'h0, 32'h1);
        endtask

        // the reset driver moves the pin a random time after the next edge; these return at the first edge after it
        static task automatic core_reset_assert();
            core_reset_request = 1'b1;
            while (core_rst_n) begin
                @(posedge core_clk);
            end
            model_core_reset();
        endtask

        static task automatic core_reset_release();
            core_reset_request = 1'b0;
            while (!core_rst_n) begin
                @(posedge core_clk);
            end
        endtask

        // A core reset pulse with the pin low across `edges` core edges, so that the core domain is reset at
        // edges + 2 edges, from the third after the fall to the fourth after the rise (interface, section Core
        // reset). The pin falls and rises at random times within the cycle, at least 50 ps from an edge. Returns at
        // the first core edge after the fall, with the bench's view of the engine reset.
        static task automatic core_reset_pulse(input int edges);
            int period;
            int rise_ps;
            period = core_high_ps + core_low_ps;
            core_pulse_offset_ps = $urandom_range(period / 2 - 50, 50);
            rise_ps = $urandom_range(period - 50, (edges == 0) ? core_pulse_offset_ps + 100 : 50);
            core_pulse_width_ps = edges * period + rise_ps - core_pulse_offset_ps;
            core_pulse_request = 1'b1;
            while (core_rst_n) begin
                @(negedge core_rst_n or posedge core_clk);
            end
            @(posedge core_clk);
            model_core_reset();
        endtask

        static task automatic fabric_reset_assert();
            fabric_reset_request = 1'b1;
            while (hresetn) begin
                @(posedge hclk);
            end
        endtask

        static task automatic fabric_reset_release();
            fabric_reset_request = 1'b0;
            while (!hresetn) begin
                @(posedge hclk);
            end
        endtask

        // both resets from time zero, then the first state current
        static task automatic start_up();
            logic [31:0] status;
            repeat (12) @(posedge hclk);
            fabric_reset_release();
            repeat (3) @(posedge core_clk);
            core_reset_release();
            repeat (6) @(posedge hclk);
            bus_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
            wait_writable();
            status_read(status);
            if ((status & (STATUS_VERSION | STATUS_ARMED | STATUS_LATE | STATUS_LOST)) != 0 || status[31:16] != 0) begin
                fail($sformatf("STATUS 0x%08h after reset: expected version 0, nothing armed, no flags, count 0",
                               status));
            end
        endtask

        // end of a run: everything out, count and flags as the bench expects
        static task automatic run_end();
            logic [31:0] status;

            // an armed swap still gets its first vertex
            if (draw_open) begin
                release_limit = offered;
                draw_open = 1'b0;
                if (model_armed && int'(model_armed_k) >= offered) begin
                    release_limit = int'(model_armed_k) + 1;
                end
            end
            stream_drain(40000);
            status_wait(STATUS_PENDING | STATUS_ARMED | STATUS_DRAINED, STATUS_DRAINED, 4000,
                        "quiet engine at the end");
            status_read(status);
            if (int'(status[31:16]) != accepted % 65536) begin
                fail($sformatf("STATUS count %0d, bench accepted %0d", status[31:16], accepted));
            end
            if (int'(status[0]) != model_version) begin
                fail($sformatf("STATUS version %0d, bench expects %0d", status[0], model_version));
            end
            bus_read_check(ADDRESS_LEVELS, 32'h0, 32'hFFFF_FFFF);
            $display("host: %0d setup writes, %0d left out as already present", setup_writes, setup_skips);
            $display("alone: %0d point program vertices checked (%0d under eight lights), %0d uniform (%0d)",
                     alone_checked[0], alone_checked_short[0], alone_checked[1], alone_checked_short[1]);
            $display("first with later ones in higher slots: %0d point program vertices checked, %0d uniform",
                     first_checked[0], first_checked[1]);
        endtask

        // sustained streams: eight point lights, then the uniform program at eight, one, two and four lights
        static task automatic run_workload();
            int number;
            int length;
            int first;
            int last;
            int deepest;
            logic [31:0] levels;
            longint cycles;
            int few;
            int four;
            int streams [3];
            int stream_tenths [3];
            load_case("workload_8l", number);
            load_case("workload_spot_1_2", few);
            load_case("workload_spot_4", four);
            streams = '{2 * few, 2 * few + 1, 2 * four};
            stream_tenths = '{UNIFORM_TENTHS_1L, UNIFORM_TENTHS_2L, UNIFORM_TENTHS_4L};
            length = case_vertex_count[number] < 160 ? case_vertex_count[number] : 160;
            watchdog_cycles = 160000;
            start_up();
            draw(2 * number, length, 0);

            // with the input always valid the input FIFO fills
            deepest = 0;
            while (accepted < length) begin
                bus_read(ADDRESS_LEVELS, levels, EXPECT_OKAY);
                if (int'(levels[6:0]) > deepest) begin
                    deepest = int'(levels[6:0]);
                end
                repeat (500) @(posedge core_clk);
            end
            if (deepest < 48 || deepest > 64) begin
                fail($sformatf("workload: deepest input FIFO level seen %0d, expected 48 to 64", deepest));
            end
            stream_drain(60000);

            // Steady part: skip the fill and the drain. Under round robin the color words leave in rounds of eight,
            // so the window spans whole rounds to avoid ending in the middle of one.
            first = 24;
            last = first + (length - 9 - first) / 8 * 8;
            if (last - first < 32) begin
                fail("workload case too short for a steady window");
            end else begin
                cycles = output_cycle_of[last] - output_cycle_of[first];
                $display("workload: vertices %0d to %0d took %0d core cycles", first, last, cycles);
                $display("FIGURE vertex_cycles_8l %0d", (cycles + (last - first) - 1) / (last - first));
                if (cycles < longint'(POINT_STEPS_8L) * (last - first)) begin
                    fail($sformatf("workload: %0d core cycles for %0d vertices, below %0d steps a vertex", cycles,
                                   last - first, POINT_STEPS_8L));
                end

                // the steady window, for the power activity
                $display("FIGURE workload_from_ns %0d", output_cycle_of[first] * (core_high_ps + core_low_ps) / 1000);
                $display("FIGURE workload_to_ns %0d", output_cycle_of[last] * (core_high_ps + core_low_ps) / 1000);
            end

            // Eight more, one at a time, after the window, so every step issues at its least distance. Each one
            // meets every slot once and must take exactly the program's latency.
            inflight_limit = 1;
            isolated_latency = ISOLATED_LATENCY_POINT_8L;
            release_limit = release_limit + 8;
            run_end();

            // The same lights with SPOT set (state B), sustained, run the uniform program. The window spans whole
            // rounds of eight color words as above, and its cycles a vertex must not exceed the specification's.
            inflight_limit = UNLIMITED;
            isolated_latency = 0;
            first = release_limit + 24;
            draw(2 * number + 1, length, 0);
            draw_prepare(streams[0]);
            while (accepted < release_limit) begin
                repeat (500) @(posedge core_clk);
            end
            stream_drain(60000);
            last = first + (length - 9 - 24) / 8 * 8;
            cycles = output_cycle_of[last % 65536] - output_cycle_of[first % 65536];
            $display("workload: uniform program, vertices %0d to %0d took %0d core cycles", first, last, cycles);
            $display("FIGURE vertex_cycles_8l_spot %0d", (cycles + (last - first) - 1) / (last - first));
            if (cycles * 10 > longint'(UNIFORM_TENTHS_8L) * (last - first)) begin
                fail($sformatf("workload: uniform program, %0d core cycles for %0d vertices, over %0d.%0d a vertex",
                               cycles, last - first, UNIFORM_TENTHS_8L / 10, UNIFORM_TENTHS_8L % 10));
            end

            // One, two and four lights with SPOT set, 400 vertices each into an empty engine, the link always valid
            // and the color link always ready. Each state is written while the stream before it runs. The rate is
            // taken from color word 40 of the stream to the last word of a whole round of eight after it.
            foreach (streams[i]) begin
                int lights;
                int hundredths;
                first = release_limit + 40;
                last = first + (400 - 1 - 40) / 8 * 8;
                draw_start(streams[i], 400, 0);
                if (i < 2) begin
                    draw_prepare(streams[i + 1]);
                end
                stream_drain(60000);
                lights = $countones(state_mask[streams[i]]);
                cycles = output_cycle_of[last % 65536] - output_cycle_of[first % 65536];
                hundredths = int'((cycles * 100 + (last - first) - 1) / (last - first));
                $display("workload: uniform program, %0d-light stream, vertices %0d to %0d took %0d core cycles",
                         lights, first, last, cycles);
                $display("FIGURE vertex_cycles_%0dl_spot %0d.%02d", lights, hundredths / 100, hundredths % 100);
                // The limits are figures to one decimal, so a rate that rounds to the limit meets it
                if (cycles * 20 >= longint'(2 * stream_tenths[i] + 1) * (last - first)) begin
                    fail($sformatf("workload: %0d-light stream, %0d core cycles for %0d vertices, over %0d.%0d each",
                                   lights, cycles, last - first, stream_tenths[i] / 10, stream_tenths[i] % 10));
                end
            end
            run_end();
        endtask

        static task automatic run_lightmix();
            string names [11];
            names = '{"lightmix_point_1", "lightmix_point_2", "lightmix_point_4", "lightmix_spot_as_point_2",
                      "lightmix_directional_1", "lightmix_directional_2", "lightmix_directional_4",
                      "lightmix_spot_1", "lightmix_spot_2", "lightmix_spot_4", "saturation"};
            gap_percent = 10;
            stall_percent = 10;
            foreach (names[i]) begin
                int number;
                load_case(names[i], number);
            end
            start_up();

            // Three vertices more than the case wraps round, so the vertices meet other slots from draw to draw.
            // Two draws send their vertices one at a time, so every step issues at its least distance.
            foreach (names[i]) begin
                int number;
                int length;
                load_case(names[i], number);
                length = case_vertex_count[number] + 3;
                inflight_limit = (names[i] == "lightmix_spot_4") ? 1 : UNLIMITED;
                draw(2 * number, length, 0);
                if (state_present[2 * number + 1]) begin
                    inflight_limit = (names[i] == "lightmix_point_2") ? 1 : UNLIMITED;
                    draw(2 * number + 1, length, 0);
                end
            end
            program_boundaries();
            run_end();

            // The draws sent one at a time give at least eight vertices alone with fewer than eight lights for
            // each program
            if (alone_checked_short[0] < 8 || alone_checked_short[1] < 8) begin
                fail($sformatf("lightmix: alone under eight lights %0d point, %0d uniform, expected 8 or more",
                               alone_checked_short[0], alone_checked_short[1]));
            end
            if (FIXED_PRIORITY && (first_checked[0] < 8 || first_checked[1] < 8)) begin
                fail($sformatf("lightmix: first with later ones %0d point, %0d uniform, expected 8 or more",
                               first_checked[0], first_checked[1]));
            end
        endtask

        // Pairs of single vertices across a draw boundary between the two programs: V, of the current draw (two
        // point lights or four spot lights), and 20 cycles after its link transfer W, the first vertex of a draw of
        // the other program, whose SWAP is armed at it. W is converted and loaded while V runs its main program, and
        // takes the next slot. V must keep its own program's break and, under fixed priority with W in a slot of a
        // higher number, its exact latency. A filler vertex alone before every third pair moves V through every
        // slot with both programs.
        static task automatic program_boundaries();
            int number;
            int point_state;
            int spot_state;
            int current;
            int other;
            int k;
            bit taken;
            load_case("lightmix_point_2", number);
            point_state = 2 * number + 1;
            load_case("lightmix_spot_4", number);
            spot_state = 2 * number;
            stream_drain(40000);
            inflight_limit = UNLIMITED;
            draw(point_state, 1, 0);
            stream_drain(4000);
            current = point_state;
            other = spot_state;
            for (int pair = 0; pair < 24; pair++) begin
                if (pair % 3 == 2) begin
                    release_limit = offered + 1;
                    stream_drain(4000);
                end
                draw_prepare(other);
                k = offered + 1;
                segment_start.push_back(k);
                segment_case.push_back(other / 2);
                swap_write(k, EXPECT_OKAY, taken);
                if (!taken) begin
                    finish_run();
                end
                model_armed = 1'b1;
                model_armed_k = 16'(k);
                wait_armed(model_version);
                release_limit = k;
                while (accepted < release_limit) begin
                    @(posedge core_clk);
                end
                repeat (20) @(posedge core_clk);
                release_limit = k + 1;
                stream_drain(4000);
                current = other;
                other = (current == point_state) ? spot_state : point_state;
            end
        endtask

        // refused writes while a swap is pending; the values would break the draws if they landed
        static task automatic pending_writes();
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_SWAP, 1'b1, 32'h0000_1234, EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h0000, 1'b1, 32'h4120_0000, EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h0110, 1'b1, 32'h3F80_0000, EXPECT_ERROR));
            bus_queue.push_back(transfer(ADDRESS_SPEC_FRONT + 13'h0200, 1'b1, 32'h0000_7FFF, EXPECT_ERROR));
            bus_queue.push_back(transfer(ADDRESS_SPEC_BACK + 13'h0300, 1'b1, 32'h0000_7FFF, EXPECT_ERROR));
            bus_queue.push_back(transfer(ADDRESS_LIGHT_ENABLE, 1'b1, 32'h0000_00FF, EXPECT_ERROR));
            bus_queue.push_back(transfer(ADDRESS_LIGHT_MODEL, 1'b1, 32'h0000_0001, EXPECT_ERROR));
            bus_run();
        endtask

        static task automatic run_swap();
            int number;
            int a;
            int b;
            bit taken;
            int old_version;
            load_case("swap", number);
            a = 2 * number;
            b = 2 * number + 1;
            gap_percent = 20;
            stall_percent = 10;

            // a backlog of both versions in the input FIFO, short enough to drain quickly
            inflight_limit = 32;
            start_up();

            // draw A open, B cut in 24 vertices ahead of the link
            draw(a, -1, 0);
            repeat (300) @(posedge core_clk);
            wait_writable();
            setup_write(b);
            decoy_writes(b);
            old_version = model_version;
            release_limit = offered + 24;
            draw_open = 1'b0;
            segment_start.push_back(release_limit);
            segment_case.push_back(number);

            // SWAP, a second SWAP back to back, versioned writes while pending
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_SWAP, 1'b1, 32'(release_limit), EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_SWAP, 1'b1, 32'(release_limit + 5), EXPECT_ERROR));
            bus_run();
            model_armed = 1'b1;
            model_armed_k = 16'(release_limit);

            // A FLAGS write while the swap is armed, with no flag bit set and bits 15:3 those of a vertex index
            // ahead of K: bits not listed are ignored on writes (interface, section Register map), so the swap keeps K
            bus_write(ADDRESS_FLAGS, 32'((release_limit + 8) & 32'h0000_FFF8), EXPECT_OKAY);
            pending_writes();
            wait_armed(old_version);
            pending_writes();
            draw_open = 1'b1;
            release_limit = UNLIMITED;
            repeat (400) @(posedge core_clk);

            // back to A with K far ahead, then the late case
            draw(a, -1, 40);
            repeat (200) @(posedge core_clk);
            draw_late(b, 3);
            repeat (200) @(posedge core_clk);
            clear_late();

            // K half the count range away is late too
            draw_late(a, 32768);
            repeat (200) @(posedge core_clk);
            clear_late();

            // B again, K exactly at the next vertex
            wait_writable();
            setup_write(b);
            stream_pause();
            segment_start.push_back(offered);
            segment_case.push_back(number);
            old_version = model_version;
            swap_write(offered, EXPECT_OKAY, taken);
            model_armed = 1'b1;
            model_armed_k = 16'(offered);
            wait_armed(old_version);
            release_limit = offered + 40;
            run_end();
        endtask

        static task automatic run_backpressure();
            int number;
            load_case("swap", number);
            gap_percent = 35 + (seed % 3) * 10;
            stall_percent = 30 + (seed % 4) * 10;
            bus_idle_percent = 30;
            inflight_limit = 40;
            start_up();
            draw(2 * number, -1, 0);
            for (int i = 0; i < 4; i++) begin
                int state;
                state = 2 * number + (i % 2 == 0 ? 1 : 0);
                repeat ($urandom_range(400, 100)) @(posedge core_clk);
                draw_prepare(state);
                decoy_writes(state);
                draw_start(state, -1, $urandom_range(30, 2));
            end
            repeat (200) @(posedge core_clk);
            run_end();
        endtask

        // core reset with a table write in the channel and a SWAP waiting behind it
        static task automatic run_core_reset();
            int number;
            int pulse_number;
            int a;
            int b;
            int shadow;
            logic [31:0] status;
            load_case("reset", number);
            load_case("reset_8l", pulse_number);
            a = 2 * number;
            b = 2 * number + 1;
            foreach (pulse_count[i]) begin
                pulse_count[i] = 0;
            end
            for (int case_number = number; case_number <= pulse_number; case_number += pulse_number - number) begin
                if (state_mask[2 * case_number + 1] != 0 || state_model[2 * case_number + 1] != 0) begin
                    fail($sformatf("case %0d: state B must have no light and one side, as a core reset leaves it",
                                   case_number));
                    finish_run();
                end
            end
            gap_percent = 10;
            stall_percent = 10;
            start_up();

            // B in version 0, A current in version 1
            draw(a, -1, 0);
            repeat (200) @(posedge core_clk);
            draw(b, -1, 8);
            repeat (200) @(posedge core_clk);
            draw(a, -1, 8);
            repeat (300) @(posedge core_clk);

            // The reset pin falls about when the table write's address phase is sampled, so the core is in reset
            // before the table write could reach it, and the SWAP behind it waits for the channel.
            wait_writable();
            shadow = 1 - model_version;
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_SPEC_FRONT + 13'h0040, 1'b1, 32'h0000_4000, EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_SWAP, 1'b1, 32'(offered + 30), EXPECT_ERROR));
            @(posedge hclk);
            core_reset_request = 1'b1;
            bus_run();
            core_reset_assert();
            known_spec_valid[shadow][16] = 1'b0;

            // in reset: reads served, commands and versioned writes refused
            repeat (8) @(posedge hclk);
            bus_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
            bus_read_check(ADDRESS_STATUS, STATUS_LOST | STATUS_PENDING, STATUS_LOST | STATUS_PENDING | STATUS_KNOWN);
            bus_read_check(ADDRESS_FLAGS, 32'h2, 32'hFFFF_FFFE);
            bus_write(ADDRESS_LIGHT_ENABLE, 32'h0000_00FF, EXPECT_ERROR);
            bus_write(13'h0004, 32'h3F80_0000, EXPECT_ERROR);
            bus_write(ADDRESS_FLAGS, 32'h0000_0001, EXPECT_ERROR);
            repeat (20) @(posedge core_clk);

            // a vertex offered from the first cycle, and a bus access in the first cycle after the reset ends
            segment_start.push_back(0);
            segment_case.push_back(number);
            draw_open = 1'b1;
            release_limit = UNLIMITED;
            core_reset_release();
            repeat (3) @(posedge core_clk);
            @(posedge hclk);
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_LIGHT_ENABLE, 1'b1, 32'h0000_00FF, EXPECT_ERROR));
            bus_queue.push_back(transfer(ADDRESS_STATUS, 1'b0, '0, EXPECT_OKAY));
            bus_queue[1].expect_waits = 1;
            bus_queue[1].expect_rdata = STATUS_LOST | STATUS_PENDING;
            bus_queue[1].rdata_mask = STATUS_LOST | STATUS_PENDING | STATUS_KNOWN;
            bus_queue.push_back(transfer(13'h0008, 1'b1, 32'h3F80_0000, EXPECT_ERROR));
            bus_run();

            // the engine restarts at version 0 with nothing armed
            wait_writable();
            status_read(status);
            if ((status & (STATUS_VERSION | STATUS_ARMED | STATUS_LATE | STATUS_LOST)) != STATUS_LOST) begin
                fail($sformatf("STATUS 0x%08h after the core reset: expected version 0, nothing armed, LOST", status));
            end
            bus_write(ADDRESS_FLAGS, 32'h0000_0002, EXPECT_OKAY);
            bus_read_check(ADDRESS_FLAGS, 32'h0, 32'hFFFF_FFFF);
            repeat (200) @(posedge core_clk);

            // masks written again, A current again
            draw(a, -1, 8);
            repeat (400) @(posedge core_clk);

            // second core reset, this time with a swap armed far ahead
            draw_prepare(b);
            begin
                int k;
                bit taken;
                k = offered + 2000;
                segment_start.push_back(k);
                segment_case.push_back(number);
                swap_write(k, EXPECT_OKAY, taken);
                model_armed = 1'b1;
                model_armed_k = 16'(k);
                status_wait(STATUS_ARMED, STATUS_ARMED, 4000, "ARMED");
            end
            repeat (100) @(posedge core_clk);
            core_reset_assert();
            repeat (30) @(posedge core_clk);
            segment_start.push_back(0);
            segment_case.push_back(number);
            draw_open = 1'b1;
            release_limit = UNLIMITED;
            core_reset_release();

            // The pin was low long enough, so the core's indication falls at the fifth core edge after the pin
            // rises, and the channel reopens at F, the third hclk edge after that. A command write sampled at F
            // gets one wait state (interface, section Core reset).
            repeat (4) @(posedge core_clk);
            repeat (2) @(posedge hclk);
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_FLAGS, 1'b1, 32'h0, EXPECT_OKAY));
            bus_queue[0].expect_waits = 1;
            bus_run();

            wait_writable();
            status_read(status);
            if ((status & (STATUS_VERSION | STATUS_ARMED | STATUS_LOST)) != 0) begin
                fail($sformatf("STATUS 0x%08h after the second core reset: expected version 0, nothing armed", status));
            end
            repeat (300) @(posedge core_clk);
            draw(a, -1, 8);
            repeat (300) @(posedge core_clk);

            // a reset pulse of one or two cycles: the core holds its reset indication until the fabric has seen it
            core_reset_assert();
            segment_start.push_back(0);
            segment_case.push_back(number);
            draw_open = 1'b1;
            release_limit = UNLIMITED;
            core_reset_release();
            wait_writable();
            status_read(status);
            if ((status & (STATUS_VERSION | STATUS_ARMED | STATUS_LOST)) != 0) begin
                fail($sformatf("STATUS 0x%08h after a short core reset: expected version 0, nothing armed", status));
            end
            repeat (200) @(posedge core_clk);
            draw(a, -1, 8);
            repeat (200) @(posedge core_clk);

            reset_pulses(pulse_number);
            run_end();
            $display("core_reset: pulses of 2 to 6 reset edges %0d, %0d, %0d, %0d, %0d; %0d color words checked",
                     pulse_count[0], pulse_count[1], pulse_count[2], pulse_count[3], pulse_count[4], vertices_checked);
        endtask

        // Core reset pulses of 2 to 6 reset edges while eight point lights stream with specular lookups in flight,
        // three of each length. After each one the host recovers as after any core reset: it sees the fabric take
        // the reset (KNOWN low, PENDING high), waits for KNOWN with PENDING low, finds version 0 with nothing armed,
        // writes the lights into version 1 and swaps. Vertices sent before that swap are lit with no light enabled,
        // as the reset leaves version 0.
        static task automatic reset_pulses(input int number);
            int a;
            int b;
            int in_flight;
            logic [31:0] status;
            a = 2 * number;
            b = 2 * number + 1;

            // B in version 0, A current in version 1
            draw(b, -1, 8);
            repeat (200) @(posedge core_clk);
            draw(a, -1, 8);

            for (int round = 0; round < 3; round++) begin
                for (int edges = 0; edges <= 4; edges++) begin
                    // every slot busy with an eight-light vertex, and more waiting in the input FIFO
                    repeat (600 + $urandom_range(63)) @(posedge core_clk);
                    if (expect_queue.size() < 16) begin
                        fail($sformatf("core_reset: %0d vertices in flight at the pulse, expected 16 or more",
                                       expect_queue.size()));
                    end
                    in_flight = expect_queue.size();
                    core_reset_pulse(edges);
                    while (!core_rst_n || core_pulse_request) begin
                        @(posedge core_clk);
                    end
                    if (core_low_edges != edges) begin
                        fail($sformatf("bench: core reset pin low across %0d core edges, meant %0d", core_low_edges,
                                       edges));
                    end
                    if (verbose) begin
                        $display("host: core reset pin low for %0d ps, %0d core edges, %0d vertices in flight",
                                 core_pulse_width_ps, core_low_edges, in_flight);
                    end
                    pulse_count[edges]++;
                    segment_start.push_back(0);
                    segment_case.push_back(number);
                    draw_open = 1'b1;
                    release_limit = UNLIMITED;
                    status_wait(STATUS_KNOWN | STATUS_PENDING, STATUS_PENDING, 400, "core reset seen by the fabric");
                    wait_writable();
                    status_read(status);
                    if ((status & (STATUS_VERSION | STATUS_ARMED | STATUS_LOST)) != 0) begin
                        fail($sformatf("STATUS 0x%08h after a core reset of %0d edges: expected version 0, nothing armed",
                                       status, edges + 2));
                    end
                    draw(a, -1, 8);
                end
            end
            repeat (600) @(posedge core_clk);
        endtask

        // returns at the tail_edge-th hclk edge after the fabric reset pin rose
        static task automatic fabric_reset_pulse(input int tail_edge);
            fabric_reset_assert();
            repeat (10) @(posedge hclk);
            fabric_reset_release();
            repeat (tail_edge - 1) @(posedge hclk);
        endtask

        static task automatic run_fabric_reset();
            int number;
            int a;
            int b;
            int k;
            bit taken;
            int refused;
            logic [31:0] status;
            load_case("swap", number);
            a = 2 * number;
            b = 2 * number + 1;
            gap_percent = 15;
            stall_percent = 15;
            inflight_limit = 32;
            start_up();
            draw(a, -1, 0);
            repeat (300) @(posedge core_clk);

            // a command in the channel when the reset starts; an access in the reset tail
            bus_write(ADDRESS_FLAGS, 32'h0000_0001, EXPECT_OKAY);
            fabric_reset_pulse(2);
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_ID, 1'b0, '0, EXPECT_ERROR));
            bus_queue[0].expect_waits = 1;
            bus_run();
            wait_writable();
            status_read(status);
            if (int'(status[0]) != model_version || (status & (STATUS_ARMED | STATUS_LOST)) != 0) begin
                fail($sformatf("STATUS 0x%08h after the fabric reset: expected version %0d, nothing armed", status,
                               model_version));
            end
            bus_read_check(ADDRESS_LIGHT_ENABLE, 32'h0, 32'hFFFF_FFFF);
            repeat (200) @(posedge core_clk);

            // the channel works again
            draw(b, -1, 10);
            repeat (300) @(posedge core_clk);

            // a swap armed far ahead, then a fabric reset and an access in the first cycle after it
            draw_prepare(a);
            k = offered + 40;
            release_limit = k;
            draw_open = 1'b0;
            segment_start.push_back(k);
            segment_case.push_back(number);
            swap_write(k, EXPECT_OKAY, taken);
            model_armed = 1'b1;
            model_armed_k = 16'(k);
            wait_armed(model_version);
            release_limit = UNLIMITED;
            draw_open = 1'b1;
            repeat (100) @(posedge core_clk);
            fabric_reset_pulse(4);
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_STATUS, 1'b0, '0, EXPECT_OKAY));
            bus_queue[0].expect_waits = 1;
            bus_queue[0].expect_rdata = STATUS_PENDING;
            bus_queue[0].rdata_mask = STATUS_PENDING | STATUS_KNOWN;
            bus_queue.push_back(transfer(ADDRESS_ID, 1'b0, '0, EXPECT_OKAY));
            bus_queue[1].expect_rdata = ID_VALUE;
            bus_queue[1].rdata_mask = 32'hFFFF_FFFF;
            bus_queue.push_back(transfer(13'h0000, 1'b1, known_param[1 - model_version][0], EXPECT_ERROR));
            bus_run();

            // versioned writes refused while the armed swap has not fired
            refused = 0;
            while (model_armed) begin
                bus_write(13'h0000, known_param[1 - model_version][0], EXPECT_ERROR);
                refused++;
                repeat ($urandom_range(20, 5)) @(posedge hclk);
            end
            $display("fabric_reset: %0d writes refused while the swap was armed", refused);
            wait_writable();
            status_read(status);
            if (int'(status[0]) != model_version || (status & STATUS_ARMED) != 0) begin
                fail($sformatf("STATUS 0x%08h after the armed swap: expected version %0d", status, model_version));
            end
            repeat (200) @(posedge core_clk);
            draw(b, -1, 10);
            repeat (300) @(posedge core_clk);
            run_end();
        endtask

        // refused transfers around a prepared state, pipelined with good ones
        static task automatic bad_transfers(input int state);
            logic [47:0] line;
            logic [12:0] address;
            int sizes [7];
            sizes = '{0, 1, 3, 4, 5, 6, 7};
            line = setup_memory[state_setup_base[state]];
            address = line[44:32];
            bus_queue.delete();

            // unmapped, also where a short decode would alias the parameter window or a table
            bus_queue.push_back(transfer(13'h101C, 1'b0, '0, EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h101C, 1'b1, 32'hFFFF_FFFF, EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h1800 + 13'(address[10:0]), 1'b1, ~line[31:0], EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h1C00, 1'b1, 32'hFFFF_FFFF, EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h1100, 1'b0, '0, EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h1FFC, 1'b1, 32'h0000_00FF, EXPECT_ERROR));
            bus_queue.push_back(transfer(13'h1020, 1'b0, '0, EXPECT_ERROR));

            // read-only registers
            bus_queue.push_back(transfer(ADDRESS_STATUS, 1'b1, 32'hFFFF_FFFF, EXPECT_ERROR));
            bus_queue.push_back(transfer(ADDRESS_LEVELS, 1'b1, 32'hFFFF_FFFF, EXPECT_ERROR));
            bus_queue.push_back(transfer(ADDRESS_ID, 1'b1, 32'h0, EXPECT_ERROR));

            // every size but 32 bits, reads and writes
            foreach (sizes[i]) begin
                transfer_t item;
                item = transfer(address, 1'b1, ~line[31:0], EXPECT_ERROR);
                item.size = 3'(sizes[i]);
                bus_queue.push_back(item);
                item = transfer(ADDRESS_LIGHT_ENABLE, 1'b1, 32'h0000_00FF, EXPECT_ERROR);
                item.size = 3'(sizes[i]);
                bus_queue.push_back(item);
                item = transfer(ADDRESS_ID, 1'b0, '0, EXPECT_ERROR);
                item.size = 3'(sizes[i]);
                bus_queue.push_back(item);
            end
            begin
                transfer_t item;
                item = transfer(ADDRESS_LIGHT_MODEL, 1'b1, 32'(~state_model[state]), EXPECT_ERROR);
                item.size = 3'd1;
                bus_queue.push_back(item);
                item = transfer(ADDRESS_SWAP, 1'b1, 32'h0, EXPECT_ERROR);
                item.size = 3'd0;
                bus_queue.push_back(item);
                item = transfer(ADDRESS_SPEC_BACK, 1'b1, 32'h0, EXPECT_ERROR);
                item.size = 3'd3;
                bus_queue.push_back(item);
                item = transfer(ADDRESS_STATUS, 1'b0, '0, EXPECT_ERROR);
                item.size = 3'd1;
                bus_queue.push_back(item);
            end
            foreach (bus_queue[i]) begin
                bus_queue[i].expect_waits = 1;
            end
            bus_run();
        endtask

        static task automatic run_ahb();
            int number;
            int a;
            int b;
            logic [31:0] value;
            load_case("swap", number);

            // B first this time, so that the two-sided state A reads the version 0 tables
            a = 2 * number + 1;
            b = 2 * number;
            gap_percent = 20;
            stall_percent = 20;
            bus_idle_percent = 40;
            start_up();
            draw(a, -1, 0);

            // register reads
            bus_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
            bus_read_check(ADDRESS_LIGHT_ENABLE, 32'(state_mask[a]), 32'hFFFF_FFFF);
            bus_read_check(ADDRESS_LIGHT_MODEL, 32'(state_model[a]), 32'hFFFF_FFFF);
            bus_read_check(ADDRESS_FLAGS, 32'h0, 32'hFFFF_FFFF);
            bus_read(ADDRESS_LEVELS, value, EXPECT_OKAY);
            if ((value & 32'hFF80_FF80) != 0 || value[6:0] > 64 || value[22:16] > 64) begin
                fail($sformatf("LEVELS 0x%08h out of range", value));
            end
            bus_queue.delete();
            bus_queue.push_back(transfer(13'h0000, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(13'h0124, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(13'h07FC, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_SPEC_FRONT, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_SPEC_BACK + 13'h0004, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(13'h0FFC, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_SWAP, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_ID, 1'b0, '0, EXPECT_OKAY));
            foreach (bus_queue[i]) begin
                bus_queue[i].expect_waits = 1;
                bus_queue[i].rdata_mask = 32'hFFFF_FFFF;
            end
            bus_queue[bus_queue.size() - 1].expect_rdata = ID_VALUE;
            bus_run();
            repeat (100) @(posedge core_clk);

            // B prepared; refused transfers must leave it as written
            draw_prepare(b);
            decoy_writes(b);
            bad_transfers(b);
            bus_read_check(ADDRESS_LIGHT_ENABLE, 32'(state_mask[b]), 32'hFFFF_FFFF);
            bus_read_check(ADDRESS_LIGHT_MODEL, 32'(state_model[b]), 32'hFFFF_FFFF);
            bus_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);

            // commands back to back wait for the channel
            bus_queue.delete();
            bus_queue.push_back(transfer(ADDRESS_LIGHT_MODEL, 1'b1, 32'(state_model[b]), EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_LIGHT_ENABLE, 1'b1, 32'(state_mask[b]), EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_STATUS, 1'b0, '0, EXPECT_OKAY));
            bus_queue.push_back(transfer(ADDRESS_LIGHT_MODEL, 1'b1, 32'(state_model[b]), EXPECT_OKAY));
            bus_queue[2].expect_waits = 1;
            bus_run();
            if (bus_queue[1].waits == 0 || bus_queue[3].waits == 0) begin
                fail($sformatf("command writes behind a busy channel took %0d and %0d wait states", bus_queue[1].waits,
                               bus_queue[3].waits));
            end
            draw_start(b, -1, 12);
            repeat (400) @(posedge core_clk);

            // the same with no idle cycles on the bus
            bus_idle_percent = 0;
            draw_prepare(a);
            decoy_writes(a);
            bad_transfers(a);
            draw_start(a, -1, 6);
            repeat (400) @(posedge core_clk);
            run_end();
        endtask

        // The numeric case against the model's words, then a light nearly behind the vertex, normals at and near
        // its half vector on either face, each channel against the double-precision reference within the
        // specification's accuracy figure (section Accuracy). The behind cases write both specular tables in full,
        // about 500 commands a state.
        static task automatic run_numeric();
            string behind [4];
            int number;
            int states;
            int words;
            behind = '{"behind_reproducer", "behind_16", "behind_50", "behind_128"};
            load_case("numeric", number);
            foreach (behind[i]) begin
                int behind_number;
                load_case(behind[i], behind_number);
            end
            error_limit = 2000;
            reference_check = 1'b1;
            start_up();
            draw(2 * number, case_vertex_count[number], 0);
            if (state_present[2 * number + 1]) begin
                draw(2 * number + 1, case_vertex_count[number], 0);
                draw(2 * number, case_vertex_count[number], 0);
            end

            // light behind the vertex
            gap_percent = 10;
            stall_percent = 10;
            states = 0;
            words = 0;
            foreach (behind[i]) begin
                int behind_number;
                int length;
                load_case(behind[i], behind_number);
                length = case_vertex_count[behind_number] + 3;
                for (int state = 2 * behind_number; state <= 2 * behind_number + 1; state++) begin
                    if (!state_present[state]) begin
                        continue;
                    end
                    if (!state_referenced[state]) begin
                        fail($sformatf("behind: state %s has no reference colors", state_label(state)));
                        finish_run();
                    end
                    draw(state, length, 0);
                    states++;
                    words += length;
                end
            end
            run_end();
            for (int case_number = 0; case_number < case_count; case_number++) begin
                for (int state = 2 * case_number; state <= 2 * case_number + 1; state++) begin
                    if (state_referenced[state]) begin
                        $display("behind: %s largest difference from the reference %0d", state_label(state),
                                 reference_worst[state]);
                    end
                end
            end
            $display("behind: %0d color words of %0d states, %0d channels against the reference, %0d over the limit",
                     reference_words, states, reference_channels, reference_misses);
            if (reference_words != words) begin
                fail($sformatf("behind: %0d of %0d color words checked against the reference", reference_words,
                               words));
            end
        endtask

        // at most eight vertices in flight, irregular traffic; the latency bound of fixed priority must hold
        static task automatic run_starvation();
            int number;
            int bound;
            string alone_names [5];
            alone_names = '{"alone_spot_0_1", "alone_spot_2_3", "alone_spot_4_5", "alone_spot_6_7", "alone_spot_8"};
            if (!$value$plusargs("latency_bound=%d", bound)) begin
                bound = LATENCY_BOUND;
            end
            load_case("starvation", number);
            gap_percent = 25 + (seed % 3) * 10;
            stall_percent = 20 + (seed % 2) * 20;
            inflight_limit = 8;
            start_up();

            // Eight lights in both versions in turn: B runs the uniform program, A the point one. The first
            // vertices, which load all slots at once, wait longest.
            draw(2 * number + 1, -1, 0);
            repeat (3000) @(posedge core_clk);
            draw(2 * number, -1, 4);
            repeat (2000) @(posedge core_clk);
            draw(2 * number + 1, -1, 4);
            repeat (2000) @(posedge core_clk);
            run_end();
            $display("starvation: worst latency %0d core cycles (stalls taken out) at vertex %0d, bound %0d",
                     worst_latency, worst_latency_index, bound);
            $display("starvation: worst latency %0d under A, %0d under B", worst_latency_of[2 * number],
                     worst_latency_of[2 * number + 1]);
            if (bound <= 0) begin
                fail("starvation: no latency bound given");
            end else if (worst_latency > bound) begin
                fail($sformatf("starvation: latency %0d over the bound %0d", worst_latency, bound));
            end

            // Then spot lights at every count from 0 to 8 (the uniform program), eight vertices of each and three
            // more, one at a time, so that each is alone in the engine and must take its exact latency.
            foreach (alone_names[i]) begin
                int alone;
                load_case(alone_names[i], alone);
                for (int state = 2 * alone; state <= 2 * alone + 1; state++) begin
                    if (state_present[state]) begin
                        inflight_limit = 1;
                        draw(state, case_vertex_count[alone] + 3, 0);
                    end
                end
            end
            run_end();
            for (int lights = 0; lights <= 8; lights++) begin
                $display("starvation: %0d uniform program vertices alone with %0d lights, %0d cycles each",
                         alone_by_lights[1][lights], lights, 5 + ALONE_PROGRAM_UNIFORM[lights] + 9 + 6);
                if (alone_by_lights[1][lights] < 8) begin
                    fail($sformatf("starvation: %0d uniform program vertices alone with %0d lights, expected 8",
                                   alone_by_lights[1][lights], lights));
                end
            end
        endtask

    endclass

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    initial begin
        wait (settings_done);
        $display("run %s: seed %0d, core_clk %0d ps, hclk 2500 ps offset %0d ps", test_name, seed,
                 core_high_ps + core_low_ps, hclk_offset_ps);
        case (test_name)
            "workload": host::run_workload();
            "lightmix": host::run_lightmix();
            "swap": host::run_swap();
            "backpressure": host::run_backpressure();
            "core_reset": host::run_core_reset();
            "fabric_reset": host::run_fabric_reset();
            "ahb": host::run_ahb();
            "numeric": host::run_numeric();
            "starvation": host::run_starvation();
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
        finish_run();
    end

endmodule
