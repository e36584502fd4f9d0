// Crossing bench for the AHB slave and the core-side control
`timescale 1ps / 1ps

module tb_fabric;

    import vle_fabric_pkg::*;

    localparam logic [12:0] ADDRESS_LIGHT_ENABLE = 13'h1000;
    localparam logic [12:0] ADDRESS_LIGHT_MODEL = 13'h1004;
    localparam logic [12:0] ADDRESS_SWAP = 13'h1008;
    localparam logic [12:0] ADDRESS_STATUS = 13'h100C;
    localparam logic [12:0] ADDRESS_FLAGS = 13'h1010;
    localparam logic [12:0] ADDRESS_LEVELS = 13'h1014;
    localparam logic [12:0] ADDRESS_ID = 13'h1018;

    localparam int RESPONSE_OKAY = 0;
    localparam int RESPONSE_ERROR = 1;
    localparam int RESPONSE_ABORTED = 2;

    localparam int WAIT_LIMIT = 64;

    // clocks and resets
    logic core_clk = 1'b0;
    logic hclk = 1'b0;
    logic core_rst_n = 1'b0;
    logic hresetn = 1'b0;
    int   core_half;
    int   fabric_half;
    int   core_phase;
    int   fabric_phase;

    logic core_rst;
    logic fabric_rst;

    // AHB bus
    logic        ahb_hsel = 1'b1;
    logic [12:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'b010;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    assign ahb_hready = ahb_hreadyout;

    // crossings
    logic      param_write;
    logic [6:0] param_address;
    logic [2:0] param_word;
    logic [23:0] param_data;
    logic      command_request;
    command_t  command;
    logic      command_acknowledge;
    logic      snapshot_request;
    snapshot_t snapshot;
    logic      snapshot_acknowledge;
    logic      core_reset_indication;
    logic      reset_acknowledge;
    logic      fabric_reset_indication;
    logic      fabric_reset_acknowledge;

    // engine side
    logic       vertex_enable;
    logic       vertex_accept = 1'b0;
    logic       vertex_version;
    logic       slot_retire = 1'b0;
    logic       slot_retire_version = 1'b0;
    logic [6:0] in_fifo_level = '0;
    logic [6:0] out_fifo_level = '0;
    logic [1:0][3:0] light_count;
    logic [1:0][7:0][2:0] light_map;
    logic [1:0] two_side;
    logic       spec_write;
    logic       spec_face;
    logic       spec_version;
    logic [7:0] spec_address;
    logic [31:0] spec_data;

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

    vle_ahb u_ahb (
        .hclk                  (hclk),
        .rst                   (fabric_rst),
        .ahb_hsel              (ahb_hsel),
        .ahb_haddr             (ahb_haddr),
        .ahb_htrans            (ahb_htrans),
        .ahb_hwrite            (ahb_hwrite),
        .ahb_hsize             (ahb_hsize),
        .ahb_hwdata            (ahb_hwdata),
        .ahb_hready            (ahb_hready),
        .ahb_hreadyout         (ahb_hreadyout),
        .ahb_hrdata            (ahb_hrdata),
        .ahb_hresp             (ahb_hresp),
        .param_write           (param_write),
        .param_address         (param_address),
        .param_word            (param_word),
        .param_data            (param_data),
        .command_request       (command_request),
        .command               (command),
        .command_acknowledge   (command_acknowledge),
        .snapshot_request      (snapshot_request),
        .snapshot              (snapshot),
        .snapshot_acknowledge  (snapshot_acknowledge),
        .core_reset_indication (core_reset_indication),
        .reset_acknowledge     (reset_acknowledge),
        .fabric_reset_indication  (fabric_reset_indication),
        .fabric_reset_acknowledge (fabric_reset_acknowledge)
    );

    vle_core_ctl u_core (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .command_request       (command_request),
        .command               (command),
        .command_acknowledge   (command_acknowledge),
        .snapshot_request      (snapshot_request),
        .snapshot              (snapshot),
        .snapshot_acknowledge  (snapshot_acknowledge),
        .core_reset_indication (core_reset_indication),
        .reset_acknowledge     (reset_acknowledge),
        .fabric_reset_indication  (fabric_reset_indication),
        .fabric_reset_acknowledge (fabric_reset_acknowledge),
        .vertex_enable         (vertex_enable),
        .vertex_accept         (vertex_accept),
        .vertex_version        (vertex_version),
        .slot_retire           (slot_retire),
        .slot_retire_version   (slot_retire_version),
        .in_fifo_level         (in_fifo_level),
        .out_fifo_level        (out_fifo_level),
        .light_count           (light_count),
        .light_map             (light_map),
        .two_side              (two_side),
        .spec_write            (spec_write),
        .spec_face             (spec_face),
        .spec_version          (spec_version),
        .spec_address          (spec_address),
        .spec_data             (spec_data)
    );

    // error reporting
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR %0t ps: %s", $time, message);
    endfunction

    function automatic void note(input string message);
        $display("NOTE %0t ps: %s", $time, message);
    endfunction

    // Core edges fall on odd picoseconds and fabric edges on even ones, so the two clocks never
    // share an instant and the bench's cross-domain bookkeeping has no ordering race.
    task automatic choose_clocks(input int core_min, input int core_max, input int fabric_min,
                                 input int fabric_max);
        core_half = 2 * ((core_min + $urandom_range(core_max - core_min)) / 4);
        fabric_half = 2 * ((fabric_min + $urandom_range(fabric_max - fabric_min)) / 4);
        core_phase = 2 * $urandom_range(core_half) + 1;
        fabric_phase = 2 * $urandom_range(fabric_half);
        note($sformatf("core period %0d ps, hclk period %0d ps", 2 * core_half, 2 * fabric_half));
    endtask

    bit clocks_running = 1'b0;

    initial begin
        wait (clocks_running);
        #(core_phase);
        forever begin
            #(core_half) core_clk = !core_clk;
        end
    end

    initial begin
        wait (clocks_running);
        #(fabric_phase);
        forever begin
            #(fabric_half) hclk = !hclk;
        end
    end

    // FP32 to FP24, as in the model
    function automatic logic [23:0] expected_fp24(input logic [31:0] value);
        logic [7:0]  exponent;
        logic [22:0] fraction;
        logic [15:0] kept;
        logic [7:0]  rest;
        exponent = value[30:23];
        fraction = value[22:0];
        if (exponent == 8'hFF) begin
            return fraction != 0 ? 24'h0 : (value[31] ? 24'hFF7FFF : 24'h7F7FFF);
        end
        if (exponent == 8'h00) begin
            return 24'h0;
        end
        kept = {1'b0, fraction[22:8]};
        rest = fraction[7:0];
        if (rest > 8'h80 || (rest == 8'h80 && kept[0])) begin
            kept = kept + 16'd1;
        end
        if (kept == 16'h8000) begin
            kept = 16'h0;
            exponent = exponent + 8'd1;
        end
        if (exponent == 8'hFF) begin
            return value[31] ? 24'hFF7FFF : 24'h7F7FFF;
        end
        return {value[31], exponent, kept[14:0]};
    endfunction

    function automatic logic [7:0][2:0] expected_map(input logic [7:0] mask);
        logic [7:0][2:0] map;
        int position;
        map = '0;
        position = 0;
        for (int light = 0; light < 8; light++) begin
            if (mask[light]) begin
                map[position] = 3'(light);
                position++;
            end
        end
        return map;
    endfunction

    // ------------------------------------------------------------------------------------------
    // engine model on core_clk

    typedef struct {
        bit     version;
        longint retire_at;
    } vertex_t;

    vertex_t flight[$];
    int      accept_percent = 0;
    int      retire_percent = 100;
    int      lifetime_min = 4;
    int      lifetime_max = 40;
    longint  core_cycle = 0;

    bit          model_current;
    bit          model_armed;
    logic [15:0] model_index;
    bit          model_late;
    longint      model_accepted;
    bit          version_of_vertex[longint];
    logic [1:0][3:0] model_count;
    logic [1:0][7:0][2:0] model_map;
    logic [1:0]  model_two_side;
    int          core_epoch = 0;
    bit          core_rst_seen = 1'b0;

    bit          spec_expected = 1'b0;
    logic [41:0] spec_expected_word;

    function automatic bit version_in_flight(input bit version);
        foreach (flight[i]) begin
            if (flight[i].version == version) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void model_reset();
        flight.delete();
        model_current = 1'b0;
        model_armed = 1'b0;
        model_index = 16'd0;
        model_late = 1'b0;
        model_accepted = 0;
        version_of_vertex.delete();
        model_count = '0;
        model_map = '0;
        model_two_side = '0;
        spec_expected = 1'b0;
    endfunction

    // command scoreboard, one command in the channel at a time
    typedef struct {
        bit       valid;
        command_t word;
        int       epoch;
        bit       loaded_in_reset;
        bit       dropped;
        bit       executed;
    } outstanding_t;

    outstanding_t outstanding = '{default: '0};
    int commands_loaded = 0;
    int commands_executed = 0;
    int commands_dropped = 0;

    always @(posedge core_clk) begin
        core_cycle++;
        if (core_rst) begin
            if (!core_rst_seen) begin
                core_epoch++;
            end
            core_rst_seen = 1'b1;
            model_reset();
            vertex_accept <= 1'b0;
            slot_retire <= 1'b0;
        end else if (core_epoch != 0) begin
            bit previous_version;
            bit accept;
            core_rst_seen = 1'b0;

            // state loaded at the previous edge
            if (u_core.current_version !== model_current || u_core.armed !== model_armed
                || u_core.late !== model_late || u_core.accepted_count !== model_accepted[15:0]) begin
                fail($sformatf("core state version %b armed %b late %b count %0d, model %b %b %b %0d",
                               u_core.current_version, u_core.armed, u_core.late, u_core.accepted_count,
                               model_current, model_armed, model_late, model_accepted[15:0]));
            end
            if (light_count !== model_count || light_map !== model_map || two_side !== model_two_side) begin
                fail($sformatf("config outputs %h %h %b, expected %h %h %b", light_count, light_map, two_side,
                               model_count, model_map, model_two_side));
            end
            if (spec_write) begin
                if (!spec_expected) begin
                    fail("specular write without a command");
                end else if ({spec_face, spec_version, spec_address, spec_data} !== spec_expected_word) begin
                    fail($sformatf("specular write %h, expected %h",
                                   {spec_face, spec_version, spec_address, spec_data}, spec_expected_word));
                end
                spec_expected = 1'b0;
            end else if (spec_expected) begin
                fail("specular write missing");
                spec_expected = 1'b0;
            end

            // retire taken at this edge
            if (slot_retire) begin
                if (flight.size() == 0) begin
                    fail("retire with nothing in flight");
                end else begin
                    flight.pop_front();
                end
            end

            // accept at this edge
            previous_version = model_current;
            accept = vertex_accept && vertex_enable;
            if (accept) begin
                bit expected;
                expected = (model_armed && model_accepted[15:0] == model_index) ? !model_current : model_current;
                if (vertex_version !== expected) begin
                    fail($sformatf("vertex %0d tagged %b, expected %b", model_accepted, vertex_version,
                                   expected));
                end
                if (expected != model_current) begin
                    model_current = expected;
                    model_armed = 1'b0;
                end
                version_of_vertex[model_accepted] = vertex_version;
                flight.push_back('{version: vertex_version,
                                   retire_at: core_cycle + lifetime_min
                                              + $urandom_range(lifetime_max - lifetime_min)});
                model_accepted++;
            end

            // command executed at this edge
            if (u_core.command_valid) begin
                command_t word;
                word = u_core.command_held;
                commands_executed++;
                if (!outstanding.valid || outstanding.executed) begin
                    fail("core executed a command that was never sent");
                end else if (word !== outstanding.word) begin
                    fail($sformatf("core executed %h, channel held %h", word, outstanding.word));
                end else if (outstanding.epoch != core_epoch || outstanding.loaded_in_reset) begin
                    fail("restarted core executed a command posted before its reset");
                end
                outstanding.executed = 1'b1;
                case (word.kind)
                    CMD_SPEC: begin
                        if (version_in_flight(!previous_version)) begin
                            fail("specular write into a version in flight");
                        end
                        spec_expected = 1'b1;
                        spec_expected_word = {word.address[8], !previous_version, word.address[7:0], word.data};
                    end
                    CMD_CONFIG: begin
                        if (version_in_flight(!previous_version)) begin
                            fail("config write into a version in flight");
                        end
                        if (word.address[0] == CONFIG_LIGHT_MODEL) begin
                            model_two_side[!previous_version] = word.data[0];
                        end else begin
                            model_count[!previous_version] = 4'($countones(word.data[7:0]));
                            model_map[!previous_version] = expected_map(word.data[7:0]);
                        end
                    end
                    CMD_SWAP: begin
                        logic [15:0] distance;
                        distance = word.data[15:0] - model_accepted[15:0];
                        if (distance[15]) begin
                            model_current = !previous_version;
                            model_late = 1'b1;
                            model_armed = 1'b0;
                        end else begin
                            model_armed = 1'b1;
                            model_index = word.data[15:0];
                        end
                    end
                    default: begin
                        if (word.data[FLAG_LATE]) begin
                            model_late = 1'b0;
                        end
                    end
                endcase
            end

            // drive the next cycle
            vertex_accept <= vertex_enable && flight.size() < 72 && $urandom_range(99) < accept_percent;
            if (flight.size() != 0 && flight[0].retire_at <= core_cycle && !slot_retire
                && $urandom_range(99) < retire_percent) begin
                slot_retire <= 1'b1;
                slot_retire_version <= flight[0].version;
            end else begin
                slot_retire <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------------------------
    // AHB master and protocol monitor on hclk

    typedef struct {
        int          id;
        logic [12:0] address;
        bit          write;
        logic [2:0]  size;
        logic [31:0] data;
    } transfer_t;

    transfer_t transfer_queue[$];
    transfer_t address_phase;
    transfer_t data_phase;
    bit        address_busy = 1'b0;
    bit        data_busy = 1'b0;
    int        next_id = 0;
    int        response_code[int];
    logic [31:0] response_data[int];
    longint    response_time[int];
    bit        master_auto = 1'b1;
    bit        master_reset = 1'b0;
    int        param_tolerate = 0;

    always @(negedge hresetn) begin
        master_reset = 1'b1;
    end

    bit        monitor_enable = 1'b0;
    bit        monitor_open = 1'b0;
    bit        previous_error_first = 1'b0;
    int        wait_run = 0;
    longint    fabric_cycle = 0;
    bit        param_expected = 1'b0;
    logic [33:0] param_expected_word;
    bit        previous_pending = 1'b1;

    function automatic int post(input logic [12:0] address, input bit write, input logic [31:0] data,
                                input logic [2:0] size = 3'b010);
        transfer_t transfer;
        transfer.id = next_id;
        transfer.address = address;
        transfer.write = write;
        transfer.size = size;
        transfer.data = data;
        next_id++;
        transfer_queue.push_back(transfer);
        return transfer.id;
    endfunction

    task automatic finish_transfer(input int id, output int code, output logic [31:0] data);
        while (!response_code.exists(id)) begin
            @(posedge hclk);
        end
        code = response_code[id];
        data = response_data[id];
    endtask

    always @(posedge hclk) begin
        fabric_cycle++;

        // protocol, from the bus signals alone, once the slave has seen its first reset
        if (fabric_rst) begin
            monitor_enable = 1'b1;
        end
        if (!monitor_enable) begin
            previous_error_first = 1'b0;
        end else if (ahb_hresp && !ahb_hreadyout) begin
            if (previous_error_first) begin
                fail("ERROR first cycle repeated");
            end
        end else if (ahb_hresp && ahb_hreadyout) begin
            if (!previous_error_first) begin
                fail("ERROR second cycle without the first");
            end
        end else if (previous_error_first) begin
            fail("ERROR response not two cycles");
        end
        previous_error_first = monitor_enable && ahb_hresp && !ahb_hreadyout;
        if (monitor_enable && !monitor_open && (!ahb_hreadyout || ahb_hresp)) begin
            fail("HREADYOUT low or HRESP set with no data phase open");
        end
        if (!ahb_hreadyout) begin
            wait_run++;
            if (wait_run == WAIT_LIMIT) begin
                fail("bus held");
            end
        end else begin
            wait_run = 0;
        end
        if (ahb_hready) begin
            monitor_open = ahb_hsel && ahb_htrans[1];
        end

        // parameter RAM write from the previous data phase; one cut by a reset may or may not write
        if (fabric_rst) begin
            param_tolerate = 3;
        end
        if (param_write) begin
            if (!param_expected) begin
                if (param_tolerate == 0) begin
                    fail("parameter write without a transfer");
                end
            end else if ({param_address, param_word, param_data} !== param_expected_word) begin
                fail($sformatf("parameter write %h, expected %h", {param_address, param_word, param_data},
                               param_expected_word));
            end
            if (version_in_flight(param_address[6])) begin
                fail("parameter write into a version in flight");
            end
            param_expected = 1'b0;
        end else if (param_expected) begin
            if (param_tolerate == 0) begin
                fail("parameter write missing");
            end
            param_expected = 1'b0;
        end
        if (param_tolerate != 0) begin
            param_tolerate--;
        end

        // Whenever versioned writes would be taken, the core must be settled on the snapshot's
        // version with nothing of the other version left in flight.
        if (u_ahb.known && !u_ahb.pending && !u_ahb.core_reset_sync && !core_rst && !u_core.reset_hold) begin
            if (model_armed || model_current != u_ahb.status_version || version_in_flight(!u_ahb.status_version)) begin
                fail($sformatf("shadow writable while core armed %b version %b (snapshot %b) or undrained",
                               model_armed, model_current, u_ahb.status_version));
            end
        end

        // command scoreboard, fabric side
        if (u_ahb.command_load) begin
            if (outstanding.valid && !outstanding.executed && !outstanding.dropped) begin
                fail("command neither executed nor dropped before the next");
            end
            outstanding = '{valid: 1'b1, word: u_ahb.command_next, epoch: core_epoch,
                            loaded_in_reset: core_rst || u_core.reset_hold, dropped: 1'b0, executed: 1'b0};
            commands_loaded++;
        end
        if (fabric_rst && outstanding.valid && !outstanding.executed) begin
            // abandoned by the fabric reset; the core may still run it if it saw the request
            outstanding.dropped = 1'b1;
        end
        if (u_ahb.command_drop) begin
            outstanding.dropped = 1'b1;
            commands_dropped++;
        end

        // master, reset as soon as the pin falls
        if (!hresetn || master_reset) begin
            master_reset = 1'b0;
            param_tolerate = 3;
            if (address_busy) begin
                response_code[address_phase.id] = RESPONSE_ABORTED;
                response_data[address_phase.id] = '0;
            end
            if (data_busy) begin
                response_code[data_phase.id] = RESPONSE_ABORTED;
                response_data[data_phase.id] = '0;
            end
            while (transfer_queue.size() != 0) begin
                transfer_t dropped;
                dropped = transfer_queue.pop_front();
                response_code[dropped.id] = RESPONSE_ABORTED;
                response_data[dropped.id] = '0;
            end
            address_busy = 1'b0;
            data_busy = 1'b0;
            ahb_htrans <= 2'b00;
        end else if (master_auto && ahb_hready) begin
            if (data_busy) begin
                response_code[data_phase.id] = ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
                response_data[data_phase.id] = ahb_hrdata;
                response_time[data_phase.id] = $time;
                if (!ahb_hresp && data_phase.write && data_phase.address < 13'h0800) begin
                    param_expected = 1'b1;
                    param_expected_word = {!u_ahb.status_version, data_phase.address[10:2],
                                           expected_fp24(data_phase.data)};
                end
                data_busy = 1'b0;
            end
            if (address_busy) begin
                data_phase = address_phase;
                data_busy = 1'b1;
                address_busy = 1'b0;
                ahb_hwdata <= data_phase.write ? data_phase.data : 32'hDEAD_BEEF;
            end
            if (transfer_queue.size() != 0) begin
                address_phase = transfer_queue.pop_front();
                address_busy = 1'b1;
                ahb_haddr <= address_phase.address;
                ahb_hwrite <= address_phase.write;
                ahb_hsize <= address_phase.size;
                ahb_htrans <= 2'b10;
            end else begin
                ahb_htrans <= 2'b00;
            end
        end
    end

    // event trace
    bit trace = 1'b0;

    always @(posedge hclk) begin
        if (trace) begin
            if (fabric_rst) $display("TRACE %0t fabric reset", $time);
            if (u_ahb.command_load) $display("TRACE %0t load %h", $time, u_ahb.command_next);
            if (u_ahb.command_drop) $display("TRACE %0t drop", $time);
            if (u_ahb.snapshot_capture) $display("TRACE %0t capture %h", $time, snapshot);
            if (u_ahb.swap_accepted) $display("TRACE %0t swap address phase", $time);
            if (u_ahb.pending != previous_pending) $display("TRACE %0t pending %b", $time, u_ahb.pending);
            previous_pending = u_ahb.pending;
        end
    end

    always @(posedge core_clk) begin
        if (trace) begin
            if (core_rst) $display("TRACE %0t core reset", $time);
            if (u_core.command_valid) $display("TRACE %0t execute %h count %0d", $time, u_core.command_held,
                                               u_core.accepted_count);
            if (u_core.snapshot_load) $display("TRACE %0t snapshot load", $time);
        end
    end

    // ------------------------------------------------------------------------------------------
    // host tasks

    task automatic access(input logic [12:0] address, input bit write, input logic [31:0] data,
                          output int code, output logic [31:0] read_data, input logic [2:0] size = 3'b010);
        int id;
        id = post(address, write, data, size);
        finish_transfer(id, code, read_data);
    endtask

    task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input int expected,
                                input string what);
        int code;
        logic [31:0] unused_data;
        access(address, 1'b1, data, code, unused_data);
        if (code != expected) begin
            fail($sformatf("%s: write %h to %h answered %0d, expected %0d", what, data, address, code, expected));
        end
    endtask

    task automatic read_expect(input logic [12:0] address, output logic [31:0] data, input int expected,
                               input string what);
        int code;
        access(address, 1'b0, 32'd0, code, data);
        if (code != expected) begin
            fail($sformatf("%s: read of %h answered %0d, expected %0d", what, address, code, expected));
        end
    endtask

    task automatic fabric_cycles(input int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // poll STATUS until the shadow is known and no swap is pending
    task automatic wait_writable(input string what, input int limit = 4000);
        logic [31:0] status;
        int polls;
        polls = 0;
        forever begin
            read_expect(ADDRESS_STATUS, status, RESPONSE_OKAY, what);
            if (status[4] && !status[3]) begin
                break;
            end
            polls++;
            if (polls == limit) begin
                fail($sformatf("%s: swap never completed, STATUS %h", what, status));
                break;
            end
        end
    endtask

    // count with the vertex link stopped, after a few snapshot refreshes
    task automatic stable_count(output logic [15:0] count);
        logic [31:0] status;
        accept_percent = 0;
        core_cycles(10);
        fabric_cycles(60);
        read_expect(ADDRESS_STATUS, status, RESPONSE_OKAY, "count");
        count = status[31:16];
        if (count != model_accepted[15:0]) begin
            fail($sformatf("STATUS count %0d, core accepted %0d", count, model_accepted[15:0]));
        end
    endtask

    task automatic reset_both();
        core_rst_n = 1'b0;
        hresetn = 1'b0;
        fabric_cycles(6);
        core_cycles(6);
        #(3);
        core_rst_n = 1'b1;
        #(5);
        hresetn = 1'b1;
        wait (!fabric_rst);
        @(posedge hclk);
    endtask

    task automatic pulse_core_reset(input int length_ps);
        core_rst_n = 1'b0;
        #(length_ps);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_fabric_reset(input int length_ps);
        hresetn = 1'b0;
        #(length_ps);
        hresetn = 1'b1;
    endtask

    // ------------------------------------------------------------------------------------------
    // tests

    task automatic test_commands();
        logic [31:0] data;
        logic [15:0] count;
        longint start;
        logic [31:0] param_values [8];

        choose_clocks(700, 3000, 700, 6000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 50;
        wait_writable("after reset");

        read_expect(ADDRESS_ID, data, RESPONSE_OKAY, "ID");
        if (data != 32'h564C4501) fail($sformatf("ID %h", data));
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS");
        if (data[4:0] != 5'b10100) fail($sformatf("STATUS after reset %h", data));

        // parameter writes, FP32 corner values
        param_values = '{32'h3F80_0000, 32'h7FC0_0000, 32'hFF80_0000, 32'h0000_0001, 32'h3F80_0080,
                         32'h3F80_0180, 32'h7F7F_FFFF, 32'hBF7F_FF80};
        foreach (param_values[i]) begin
            write_expect(13'(i * 36), param_values[i], RESPONSE_OKAY, "PARAM");
        end
        write_expect(13'h07FC, 32'h4049_0FDB, RESPONSE_OKAY, "PARAM last");
        read_expect(13'h0004, data, RESPONSE_OKAY, "PARAM read");
        if (data != 0) fail("PARAM read not 0");

        // specular tables, config
        write_expect(13'h0800, 32'h1234_5678, RESPONSE_OKAY, "SPEC_FRONT");
        write_expect(13'h0BFC, 32'h8000_7FFF, RESPONSE_OKAY, "SPEC_FRONT last");
        write_expect(13'h0C00, 32'hCAFE_0001, RESPONSE_OKAY, "SPEC_BACK");
        write_expect(13'h0FFC, 32'h0001_CAFE, RESPONSE_OKAY, "SPEC_BACK last");
        write_expect(ADDRESS_LIGHT_ENABLE, 32'h0000_005A, RESPONSE_OKAY, "LIGHT_ENABLE");
        write_expect(ADDRESS_LIGHT_MODEL, 32'h0000_0001, RESPONSE_OKAY, "LIGHT_MODEL");
        read_expect(ADDRESS_LIGHT_ENABLE, data, RESPONSE_OKAY, "LIGHT_ENABLE read");
        if (data != 32'h5A) fail($sformatf("LIGHT_ENABLE read %h", data));
        read_expect(ADDRESS_LIGHT_MODEL, data, RESPONSE_OKAY, "LIGHT_MODEL read");
        if (data != 32'h1) fail($sformatf("LIGHT_MODEL read %h", data));
        read_expect(ADDRESS_SWAP, data, RESPONSE_OKAY, "SWAP read");
        if (data != 0) fail("SWAP read not 0");

        // on-time swap
        stable_count(count);
        write_expect(ADDRESS_SWAP, 32'(count + 16'd20), RESPONSE_OKAY, "SWAP");
        write_expect(13'h0000, 32'h3F80_0000, RESPONSE_ERROR, "PARAM while pending");
        accept_percent = 60;
        wait_writable("on-time swap");
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS after swap");
        if (data[0] != 1'b1 || data[5] != 1'b0) fail($sformatf("STATUS after swap %h", data));
        write_expect(ADDRESS_LIGHT_ENABLE, 32'h0000_0081, RESPONSE_OKAY, "LIGHT_ENABLE version 0");
        write_expect(13'h0120, 32'h4000_0000, RESPONSE_OKAY, "PARAM version 0");

        // late swap and CLEAR
        stable_count(count);
        write_expect(ADDRESS_SWAP, 32'(count - 16'd1), RESPONSE_OKAY, "late SWAP");
        accept_percent = 60;
        wait_writable("late swap");
        read_expect(ADDRESS_FLAGS, data, RESPONSE_OKAY, "FLAGS");
        if (data != 32'h1) fail($sformatf("FLAGS after late swap %h", data));
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS after late swap");
        if (data[0] != 1'b0 || data[5] != 1'b1) fail($sformatf("STATUS after late swap %h", data));
        write_expect(ADDRESS_FLAGS, 32'h1, RESPONSE_OKAY, "FLAGS clear");
        start = fabric_cycle;
        do begin
            read_expect(ADDRESS_FLAGS, data, RESPONSE_OKAY, "FLAGS poll");
        end while (data[0] && fabric_cycle - start < 500);
        if (data != 0) fail("LATE not cleared");

        // errors
        read_expect(13'h101C, data, RESPONSE_ERROR, "unmapped 0x101C");
        read_expect(13'h1FFC, data, RESPONSE_ERROR, "unmapped 0x1FFC");
        write_expect(13'h1020, 32'h0, RESPONSE_ERROR, "unmapped write");
        write_expect(ADDRESS_STATUS, 32'h0, RESPONSE_ERROR, "STATUS write");
        write_expect(ADDRESS_ID, 32'h0, RESPONSE_ERROR, "ID write");
        write_expect(ADDRESS_LEVELS, 32'h0, RESPONSE_ERROR, "LEVELS write");
        begin
            int code;
            access(ADDRESS_ID, 1'b0, 32'h0, code, data, 3'b000);
            if (code != RESPONSE_ERROR) fail("byte read not ERROR");
            access(13'h0000, 1'b1, 32'h0, code, data, 3'b001);
            if (code != RESPONSE_ERROR) fail("halfword write not ERROR");
            access(13'h1019, 1'b0, 32'h0, code, data);
            if (code != RESPONSE_ERROR) fail("unaligned read not ERROR");
        end

        // snapshot refresh
        for (int round = 0; round < 8; round++) begin
            logic [6:0] input_level;
            logic [6:0] output_level;
            input_level = 7'($urandom_range(64));
            output_level = 7'($urandom_range(64));
            in_fifo_level = input_level;
            out_fifo_level = output_level;
            start = fabric_cycle;
            do begin
                read_expect(ADDRESS_LEVELS, data, RESPONSE_OKAY, "LEVELS");
            end while (data != {9'd0, output_level, 9'd0, input_level} && fabric_cycle - start < 200);
            if (data != {9'd0, output_level, 9'd0, input_level}) begin
                fail($sformatf("LEVELS %h never showed %0d %0d", data, output_level, input_level));
            end else begin
                note($sformatf("LEVELS refreshed after %0d hclk cycles", fabric_cycle - start));
            end
        end
    endtask

    task automatic test_back_to_back_swap();
        logic [31:0] data;
        logic [15:0] count;
        int first;
        int second;
        int code;
        int ids [5];

        choose_clocks(700, 3000, 700, 6000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 40;
        wait_writable("after reset");

        // two SWAPs back to back: the second finds the first pending
        stable_count(count);
        first = post(ADDRESS_SWAP, 1'b1, 32'(count + 16'd30));
        second = post(ADDRESS_SWAP, 1'b1, 32'(count + 16'd60));
        finish_transfer(first, code, data);
        if (code != RESPONSE_OKAY) fail("first SWAP not OKAY");
        finish_transfer(second, code, data);
        if (code != RESPONSE_ERROR) fail("second SWAP not ERROR");

        // every versioned write is refused while pending, CLEAR and reads are not
        ids[0] = post(13'h0040, 1'b1, 32'h3F80_0000);
        ids[1] = post(13'h0804, 1'b1, 32'h1);
        ids[2] = post(ADDRESS_LIGHT_ENABLE, 1'b1, 32'h3);
        ids[3] = post(ADDRESS_LIGHT_MODEL, 1'b1, 32'h1);
        ids[4] = post(ADDRESS_SWAP, 1'b1, 32'h0);
        foreach (ids[i]) begin
            finish_transfer(ids[i], code, data);
            if (code != RESPONSE_ERROR) fail($sformatf("versioned write %0d while pending not ERROR", i));
        end
        write_expect(ADDRESS_FLAGS, 32'h0, RESPONSE_OKAY, "FLAGS while pending");
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS while pending");
        if (!data[3]) fail("STATUS pending bit low while pending");
        accept_percent = 60;
        wait_writable("first swap");

        // SWAP behind a table write waits and executes after it
        stable_count(count);
        first = post(13'h0900, 1'b1, 32'h5555_AAAA);
        second = post(ADDRESS_SWAP, 1'b1, 32'(count + 16'd5));
        finish_transfer(first, code, data);
        if (code != RESPONSE_OKAY) fail("table write before SWAP not OKAY");
        finish_transfer(second, code, data);
        if (code != RESPONSE_OKAY) fail("SWAP behind table write not OKAY");
        accept_percent = 60;
        wait_writable("swap behind table write");
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS");
        if (data[0] != 1'b0 || data[5]) fail($sformatf("STATUS after second swap %h", data));
    endtask

    // the version of vertex index K and its neighbour
    task automatic check_boundary(input longint boundary, input bit old_version, input string what);
        while (model_accepted <= boundary + 1) begin
            core_cycles(1);
        end
        if (version_of_vertex[boundary - 1] != old_version || version_of_vertex[boundary] != !old_version) begin
            fail($sformatf("%s: vertices %0d and %0d tagged %b %b", what, boundary - 1, boundary,
                           version_of_vertex[boundary - 1], version_of_vertex[boundary]));
        end
    endtask

    task automatic run_vertices_to(input longint target);
        accept_percent = 100;
        lifetime_min = 2;
        lifetime_max = 6;
        while (model_accepted < target - 2) begin
            core_cycles(1);
        end
        accept_percent = 0;
        core_cycles(4);
    endtask

    task automatic test_swap_timing();
        logic [31:0] data;
        logic [15:0] count;
        bit current;
        longint base;

        choose_clocks(700, 1500, 1500, 4000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 50;
        wait_writable("after reset");

        // on time, K exactly the next vertex
        stable_count(count);
        current = model_current;
        write_expect(ADDRESS_SWAP, 32'(count), RESPONSE_OKAY, "SWAP K = count");
        fabric_cycles(40);
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "armed");
        if (!data[1] || data[5]) fail($sformatf("SWAP K = count not armed: STATUS %h", data));
        accept_percent = 50;
        check_boundary(model_accepted, current, "K = count");
        wait_writable("K = count");

        // on time, K ahead
        stable_count(count);
        current = model_current;
        write_expect(ADDRESS_SWAP, 32'(count + 16'd37), RESPONSE_OKAY, "SWAP K ahead");
        accept_percent = 50;
        check_boundary(model_accepted + 37, current, "K ahead");
        wait_writable("K ahead");

        // late by one: flips at once, the next vertex is new
        stable_count(count);
        current = model_current;
        write_expect(ADDRESS_SWAP, 32'(count - 16'd1), RESPONSE_OKAY, "late SWAP");
        fabric_cycles(40);
        accept_percent = 50;
        check_boundary(model_accepted, current, "late");
        wait_writable("late");
        read_expect(ADDRESS_FLAGS, data, RESPONSE_OKAY, "FLAGS");
        if (data[0] != 1'b1) fail("LATE not set by a late SWAP");
        write_expect(ADDRESS_FLAGS, 32'h1, RESPONSE_OKAY, "CLEAR");

        // the largest lead, 32767, is on time
        stable_count(count);
        current = model_current;
        base = model_accepted;
        write_expect(ADDRESS_SWAP, 32'(count + 16'd32767), RESPONSE_OKAY, "SWAP K + 32767");
        fabric_cycles(40);
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "armed 32767");
        if (!data[1] || data[5]) fail($sformatf("SWAP 32767 ahead not armed: STATUS %h", data));
        run_vertices_to(base + 32767 - 10);
        accept_percent = 30;
        check_boundary(base + 32767, current, "32767 ahead");
        wait_writable("32767 ahead");

        // a lead of 32768 is late
        stable_count(count);
        current = model_current;
        write_expect(ADDRESS_SWAP, 32'(count + 16'd32768), RESPONSE_OKAY, "SWAP K + 32768");
        fabric_cycles(40);
        accept_percent = 30;
        check_boundary(model_accepted, current, "32768 ahead");
        wait_writable("32768 ahead");
        read_expect(ADDRESS_FLAGS, data, RESPONSE_OKAY, "FLAGS");
        if (data[0] != 1'b1) fail("LATE not set by a SWAP 32768 ahead");
        write_expect(ADDRESS_FLAGS, 32'h1, RESPONSE_OKAY, "CLEAR");

        // wrap: count near 65535, K small
        run_vertices_to(65530 + (model_accepted / 65536) * 65536);
        stable_count(count);
        current = model_current;
        write_expect(ADDRESS_SWAP, 32'd5, RESPONSE_OKAY, "SWAP across the wrap");
        fabric_cycles(40);
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "armed across wrap");
        if (!data[1] || data[5]) fail($sformatf("SWAP across the wrap not armed: STATUS %h", data));
        accept_percent = 50;
        check_boundary((model_accepted / 65536 + 1) * 65536 + 5, current, "wrap");
        wait_writable("wrap");
        read_expect(ADDRESS_FLAGS, data, RESPONSE_OKAY, "FLAGS");
        if (data[0]) fail("LATE set by an on-time SWAP across the wrap");
    endtask

    task automatic test_core_reset_pending();
        logic [31:0] data;
        int first;
        int second;
        int code;
        longint start;

        choose_clocks(700, 3000, 700, 6000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 50;
        wait_writable("after reset");
        write_expect(ADDRESS_LIGHT_ENABLE, 32'hFF, RESPONSE_OKAY, "LIGHT_ENABLE");

        // a table write in the channel and one waiting behind it
        wait (u_ahb.channel_free);
        first = post(13'h0808, 1'b1, 32'h0BAD_F00D);
        second = post(13'h0C08, 1'b1, 32'hF00D_0BAD);
        @(posedge command_request);
        core_rst_n = 1'b0;
        finish_transfer(first, code, data);
        if (code != RESPONSE_OKAY) fail("posted table write not OKAY");
        finish_transfer(second, code, data);
        if (code != RESPONSE_ERROR) fail("waiting table write not ERROR during core reset");

        // every command and versioned write refused while the core is in reset, reads served
        write_expect(ADDRESS_FLAGS, 32'h0, RESPONSE_ERROR, "CLEAR in core reset");
        write_expect(ADDRESS_SWAP, 32'h0, RESPONSE_ERROR, "SWAP in core reset");
        write_expect(13'h0010, 32'h0, RESPONSE_ERROR, "PARAM in core reset");
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS in core reset");
        if (!data[6] || data[4]) fail($sformatf("STATUS in core reset %h (LOST and not known expected)", data));
        if (vertex_enable) fail("vertex link enabled in core reset");
        core_cycles(30);
        core_rst_n = 1'b1;

        // back to version 0 with nothing enabled
        wait_writable("after core reset");
        read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS after core reset");
        if (data[0] || !data[6]) fail($sformatf("STATUS after core reset %h", data));
        if (model_count != '0) fail("masks not cleared by core reset");
        write_expect(ADDRESS_FLAGS, 32'h2, RESPONSE_OKAY, "clear LOST");
        read_expect(ADDRESS_FLAGS, data, RESPONSE_OKAY, "FLAGS");
        if (data != 0) fail($sformatf("FLAGS after clearing LOST %h", data));

        // a command written straight after the indication falls is served
        core_rst_n = 1'b0;
        core_cycles(8);
        core_rst_n = 1'b1;
        start = fabric_cycle;
        forever begin
            access(ADDRESS_FLAGS, 1'b1, 32'h0, code, data);
            if (code == RESPONSE_OKAY) break;
            if (fabric_cycle - start > 400) begin
                fail("commands still refused long after the core reset");
                break;
            end
        end
        note($sformatf("first command accepted %0d hclk cycles after core_rst_n rose", fabric_cycle - start));
    endtask

    task automatic test_core_reset_short();
        int code;
        logic [31:0] data;
        int id;

        choose_clocks(700, 1400, 5000, 9000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 30;
        wait_writable("after reset");
        for (int round = 0; round < 24; round++) begin
            wait (u_ahb.channel_free);
            id = post(13'h0800 + 13'(4 * round), 1'b1, 32'(round));
            @(posedge command_request);
            #(2 * core_half * $urandom_range(2));
            pulse_core_reset(1 + $urandom_range(2 * core_half));
            finish_transfer(id, code, data);
            fork
                begin
                    wait (u_ahb.core_reset_sync);
                end
                begin
                    fabric_cycles(100);
                    fail("fabric never saw the short core reset");
                end
            join_any
            disable fork;
            wait_writable("after short core reset");
            if (!outstanding.executed && !outstanding.dropped) begin
                fail("table write neither executed nor reported LOST");
            end
            write_expect(ADDRESS_FLAGS, 32'h2, RESPONSE_OKAY, "clear LOST");
        end
        note($sformatf("%0d commands loaded, %0d executed, %0d dropped", commands_loaded, commands_executed,
                       commands_dropped));
    endtask

    task automatic test_fabric_reset_swap();
        logic [31:0] data;
        logic [15:0] count;
        bit current;

        choose_clocks(700, 3000, 700, 6000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 40;
        lifetime_min = 100;
        lifetime_max = 400;
        wait_writable("after reset");
        for (int round = 0; round < 6; round++) begin
            stable_count(count);
            current = model_current;
            write_expect(ADDRESS_SWAP, 32'(count + 16'd40), RESPONSE_OKAY, "SWAP before fabric reset");
            if (round % 2 == 0) begin
                // armed, then the fabric alone is reset
                do begin
                    read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "armed");
                end while (!data[1]);
            end
            accept_percent = 40;
            pulse_fabric_reset(1 + $urandom_range(8 * fabric_half));
            @(negedge hclk);
            fabric_cycles(4);
            read_expect(ADDRESS_STATUS, data, RESPONSE_OKAY, "STATUS after fabric reset");
            if (!data[3] || data[4]) fail($sformatf("STATUS after fabric reset %h", data));
            write_expect(13'h0000, 32'h0, RESPONSE_ERROR, "PARAM after fabric reset");
            wait_writable("after fabric reset", 20000);
            if (model_current == current) fail("swap lost across the fabric reset");
        end
    endtask

    // address phase sampled at edge k after the reset pin rises
    task automatic test_first_cycle();
        logic [31:0] data;
        int code;

        choose_clocks(700, 3000, 700, 6000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 20;
        wait_writable("after reset");
        master_auto = 1'b0;
        for (int edge_index = 1; edge_index <= 7; edge_index++) begin
            for (int kind = 0; kind < 3; kind++) begin
                bit expect_error;
                @(negedge hclk);
                hresetn = 1'b0;
                fabric_cycles(3);
                @(negedge hclk);
                hresetn = 1'b1;
                repeat (edge_index - 1) @(posedge hclk);
                // drive between edges so the address is sampled at edge k
                @(negedge hclk);
                ahb_haddr <= kind == 0 ? ADDRESS_ID : (kind == 1 ? ADDRESS_FLAGS : 13'h0000);
                ahb_hwrite <= kind != 0;
                ahb_hsize <= 3'b010;
                ahb_htrans <= 2'b10;
                @(posedge hclk);
                @(negedge hclk);
                ahb_htrans <= 2'b00;
                ahb_hwdata <= 32'h0;
                // a versioned write is refused until the second snapshot after the reset
                expect_error = edge_index <= 4 || kind == 2;
                do begin
                    @(posedge hclk);
                end while (!ahb_hreadyout);
                code = ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
                data = ahb_hrdata;
                if (code != (expect_error ? RESPONSE_ERROR : RESPONSE_OKAY)) begin
                    fail($sformatf("transfer kind %0d sampled at edge %0d after reset answered %0d", kind,
                                   edge_index, code));
                end
                if (kind == 0 && code == RESPONSE_OKAY && data != 32'h564C4501) begin
                    fail($sformatf("ID read at edge %0d returned %h", edge_index, data));
                end
                fabric_cycles(30);
            end
        end
        master_auto = 1'b1;

        // core side: the link stays off until the fabric acknowledges
        core_rst_n = 1'b0;
        core_cycles(5);
        core_rst_n = 1'b1;
        for (int cycle = 1; cycle <= 4; cycle++) begin
            @(posedge core_clk);
            if (vertex_enable) fail($sformatf("vertex link enabled at core edge %0d of the reset tail", cycle));
        end
        begin
            int cycles_after;
            cycles_after = 0;
            while (!vertex_enable) begin
                @(posedge core_clk);
                cycles_after++;
            end
            note($sformatf("vertex link enabled %0d core cycles after the core reset ended", cycles_after));
        end
        wait_writable("after core reset");
    endtask

    task automatic test_random();
        logic [31:0] data;
        logic [15:0] count;
        int code;

        choose_clocks(700, 6000, 700, 6000);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 50;
        lifetime_min = 4;
        lifetime_max = 150;
        for (int step = 0; step < 3000; step++) begin
            int choice;
            choice = $urandom_range(99);
            accept_percent = $urandom_range(100);
            in_fifo_level = 7'($urandom_range(64));
            out_fifo_level = 7'($urandom_range(64));
            if (choice < 25) begin
                access(13'($urandom_range(511) * 4), 1'b1, $urandom, code, data);
            end else if (choice < 40) begin
                access(13'h0800 + 13'($urandom_range(511) * 4), 1'b1, $urandom, code, data);
            end else if (choice < 48) begin
                access(ADDRESS_LIGHT_ENABLE, 1'b1, $urandom, code, data);
            end else if (choice < 54) begin
                access(ADDRESS_LIGHT_MODEL, 1'b1, $urandom, code, data);
            end else if (choice < 64) begin
                access(ADDRESS_STATUS, 1'b0, 32'h0, code, data);
                count = data[31:16];
                access(ADDRESS_SWAP, 1'b1, 32'(count + 16'($urandom_range(120)) - 16'd20), code, data);
            end else if (choice < 70) begin
                access(ADDRESS_FLAGS, 1'b1, $urandom, code, data);
            end else if (choice < 90) begin
                access(13'h1000 + 13'($urandom_range(8) * 4), 1'b0, 32'h0, code, data);
            end else if (choice < 93) begin
                pulse_core_reset(1 + $urandom_range(20 * core_half));
            end else if (choice < 96) begin
                pulse_fabric_reset(1 + $urandom_range(20 * fabric_half));
            end else begin
                fabric_cycles($urandom_range(200));
            end
        end
        accept_percent = 50;
        fabric_cycles(8);
        while (fabric_rst) @(posedge hclk);
        fabric_cycles(1);
        wait_writable("end of random run", 20000);
        note($sformatf("%0d commands loaded, %0d executed, %0d dropped, %0d vertices since the last core reset",
                       commands_loaded, commands_executed, commands_dropped, model_accepted));
    endtask

    // crossing latencies at the specified clock periods, reported as ranges
    typedef struct {
        longint low;
        longint high;
    } range_t;

    function automatic void widen(ref range_t range, input longint value);
        if (value < range.low) range.low = value;
        if (value > range.high) range.high = value;
    endfunction

    longint first_execute_time;
    longint enable_time;
    bit     previous_enable = 1'b0;

    always @(posedge core_clk) begin
        if (u_core.command_valid && u_core.command_held.address == 9'h000) begin
            first_execute_time = $time;
        end
        if (vertex_enable && !previous_enable) begin
            enable_time = $time;
        end
        previous_enable = vertex_enable;
    end

    task automatic test_latency();
        range_t command_interval = '{1000000, 0};
        range_t execute_delay = '{1000000, 0};
        range_t levels_delay = '{1000000, 0};
        range_t pending_delay = '{1000000, 0};
        range_t fabric_open = '{1000000, 0};
        range_t fabric_known = '{1000000, 0};
        range_t core_enable = '{1000000, 0};
        range_t core_open = '{1000000, 0};
        range_t core_known = '{1000000, 0};
        range_t core_refuse = '{1000000, 0};
        logic [31:0] data;
        logic [15:0] count;
        int code;
        longint start;
        longint start_time;

        core_half = 556;
        fabric_half = 1250;
        core_phase = 2 * $urandom_range(core_half) + 1;
        fabric_phase = 2 * $urandom_range(fabric_half);
        clocks_running = 1'b1;
        reset_both();
        accept_percent = 0;
        lifetime_min = 2;
        lifetime_max = 2;
        wait_writable("after reset");

        for (int trial = 0; trial < 40; trial++) begin
            int first;
            int second;
            longint first_done;

            // back-to-back table writes
            wait (u_ahb.channel_free);
            #(2 * $urandom_range(fabric_half));
            @(posedge hclk);
            first = post(13'h0800, 1'b1, 32'(trial));
            second = post(13'h0804, 1'b1, 32'(trial));
            finish_transfer(first, code, data);
            first_done = fabric_cycle;
            finish_transfer(second, code, data);
            widen(execute_delay, (first_execute_time - response_time[first]) / 1112);
            widen(command_interval, fabric_cycle - first_done);

            // snapshot refresh
            fabric_cycles(20);
            #(2 * $urandom_range(fabric_half) + 1);
            in_fifo_level = 7'(trial + 1);
            start = fabric_cycle;
            do begin
                read_expect(ADDRESS_LEVELS, data, RESPONSE_OKAY, "LEVELS");
            end while (data[6:0] != 7'(trial + 1) && fabric_cycle - start < 200);
            widen(levels_delay, fabric_cycle - start);

            // SWAP K = count: pending ends once the tagged vertex is accepted and retired
            stable_count(count);
            write_expect(ADDRESS_SWAP, 32'(count), RESPONSE_OKAY, "SWAP");
            fabric_cycles(30);
            accept_percent = 100;
            do @(posedge core_clk); while (!(vertex_accept && vertex_enable));
            accept_percent = 0;
            wait (flight.size() == 0);
            start = fabric_cycle;
            while (u_ahb.pending) @(posedge hclk);
            widen(pending_delay, fabric_cycle - start);

            // fabric reset: edges counted from the first edge after the reset tail
            @(negedge hclk);
            hresetn = 1'b0;
            fabric_cycles(4 + $urandom_range(4));
            @(negedge hclk);
            hresetn = 1'b1;
            fabric_cycles(4);
            start = fabric_cycle;
            while (!u_ahb.channel_free) @(posedge hclk);
            widen(fabric_open, fabric_cycle - start);
            while (!u_ahb.known || u_ahb.pending) @(posedge hclk);
            widen(fabric_known, fabric_cycle - start);

            // core reset: assert and release timed in ns from the pin
            #(2 * $urandom_range(core_half) + 1);
            core_rst_n = 1'b0;
            start_time = $time;
            while (!u_ahb.core_reset_sync) @(posedge hclk);
            widen(core_refuse, ($time - start_time) / 1000);
            core_cycles(20);
            #(2 * $urandom_range(core_half) + 1);
            core_rst_n = 1'b1;
            start_time = $time;
            while (u_ahb.core_reset_sync || !u_ahb.channel_free) @(posedge hclk);
            widen(core_open, ($time - start_time) / 1000);
            while (!u_ahb.known || u_ahb.pending) @(posedge hclk);
            widen(core_known, ($time - start_time) / 1000);
            widen(core_enable, (enable_time - start_time) / 1000);
        end
        note($sformatf("back-to-back command writes complete %0d..%0d hclk cycles apart", command_interval.low,
                       command_interval.high));
        note($sformatf("command executed %0d..%0d full core cycles after its write completes", execute_delay.low,
                       execute_delay.high));
        note($sformatf("LEVELS shows a new level after %0d..%0d hclk cycles of polling", levels_delay.low,
                       levels_delay.high));
        note($sformatf("pending falls %0d..%0d hclk cycles after the last old vertex retires", pending_delay.low,
                       pending_delay.high));
        note($sformatf("fabric reset: channel open %0d..%0d, shadow known %0d..%0d hclk edges after edge 4",
                       fabric_open.low, fabric_open.high, fabric_known.low, fabric_known.high));
        note($sformatf("core reset: refused %0d..%0d ns after the pin falls", core_refuse.low, core_refuse.high));
        note($sformatf("core reset: link enabled %0d..%0d ns, channel open %0d..%0d ns, known %0d..%0d ns after the pin rises",
                       core_enable.low, core_enable.high, core_open.low, core_open.high, core_known.low,
                       core_known.high));
    endtask

    // ------------------------------------------------------------------------------------------

    initial begin
        string test_name;
        int seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "commands";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        trace = $test$plusargs("trace");
        note($sformatf("test %s seed %0d", test_name, seed));
        case (test_name)
            "commands": test_commands();
            "back_to_back_swap": test_back_to_back_swap();
            "swap_timing": test_swap_timing();
            "core_reset_pending": test_core_reset_pending();
            "core_reset_short": test_core_reset_short();
            "fabric_reset_swap": test_fabric_reset_swap();
            "first_cycle": test_first_cycle();
            "random": test_random();
            "latency": test_latency();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        fabric_cycles(20);
        if (errors == 0) begin
            $display("TEST PASSED %s seed %0d", test_name, seed);
        end else begin
            $display("TEST FAILED %s seed %0d: %0d errors", test_name, seed, errors);
        end
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        fail("timeout");
        $display("TEST FAILED timeout");
        $finish;
    end

endmodule
