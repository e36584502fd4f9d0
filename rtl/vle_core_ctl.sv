// Core-side control of versions and crossings
//
// Executes the commands that arrive from the AHB slave (specular table and config writes into the shadow version,
// SWAP, CLEAR), keeps the accepted-vertex count and tags each accepted vertex with its version, and counts the
// vertices of each version still in flight so that the status snapshot can report the old version drained.
// A reset of either domain is closed by a four-phase exchange of reset indication and acknowledge, and the
// command and snapshot channels reopen only after it, so no request from before a reset is ever acted on, as long
// as each reset pin keeps the spacing between resets that the interface, section Ports, requires.
module vle_core_ctl (
    input  logic                          clk,
    input  logic                          rst,

    // command channel sink
    input  logic                          command_request,
    input  vle_fabric_pkg::command_t      command,
    output logic                          command_acknowledge,

    // status snapshot source
    output logic                          snapshot_request,
    output vle_fabric_pkg::snapshot_t     snapshot,
    input  logic                          snapshot_acknowledge,

    // reset handshakes
    output logic                          core_reset_indication,
    input  logic                          reset_acknowledge,
    input  logic                          fabric_reset_indication,
    output logic                          fabric_reset_acknowledge,

    // vertex link and slots
    output logic                          vertex_enable,
    input  logic                          vertex_accept,
    output logic                          vertex_version,
    input  logic                          slot_retire,
    input  logic                          slot_retire_version,
    input  logic [6:0]                    in_fifo_level,
    input  logic [6:0]                    out_fifo_level,

    // per-version configuration
    output logic [1:0][3:0]               light_count,
    output logic [1:0][7:0][2:0]          light_map,
    output logic [1:0]                    two_side,
    output logic [1:0]                    light_spot,

    // specular RAM write port
    output logic                          spec_write,
    output logic                          spec_face,
    output logic                          spec_version,
    output logic [7:0]                    spec_address,
    output logic [31:0]                   spec_data
);

    import vle_fabric_pkg::*;

    // physical index of the k-th enabled light
    function automatic logic [7:0][2:0] enabled_light_map(input logic [7:0] mask);
        logic [7:0][2:0] map;
        logic [2:0] position;
        map = '0;
        position = 3'd0;
        for (int light = 0; light < 8; light++) begin
            if (mask[light]) begin
                map[position] = 3'(light);
                position = position + 3'd1;
            end
        end
        return map;
    endfunction

    // synchronizers
    logic command_request_sync;
    logic snapshot_acknowledge_sync;
    logic reset_acknowledge_sync;
    logic fabric_reset_sync;

    vle_sync u_command_request_sync (
        .clk (clk),
        .d   (command_request),
        .q   (command_request_sync)
    );

    vle_sync u_snapshot_acknowledge_sync (
        .clk (clk),
        .d   (snapshot_acknowledge),
        .q   (snapshot_acknowledge_sync)
    );

    vle_sync u_reset_acknowledge_sync (
        .clk (clk),
        .d   (reset_acknowledge),
        .q   (reset_acknowledge_sync)
    );

    vle_sync u_fabric_reset_sync (
        .clk (clk),
        .d   (fabric_reset_indication),
        .q   (fabric_reset_sync)
    );

    // Core reset handshake. The indication stays high after the reset until the fabric acknowledges
    // it (or is itself in reset), and the channels reopen only once that acknowledge has fallen again.
    // Waiting for the fall makes every request the fabric raised before the reset old news by then,
    // whatever the ratio of the two clocks. The exchange ends on the level of the synchronized acknowledge,
    // and nothing here survives the reset to tell this reset's acknowledge from the previous one's, so a core
    // reset that begins while the previous exchange's acknowledge is still high or falling can end early: the
    // interface, section Ports, therefore requires a spacing between two resets of one pin.
    logic reset_hold;
    logic reopen_wait;
    logic running;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_hold <= 1'b1;
            reopen_wait <= 1'b1;
        end else if (reset_hold) begin
            if (reset_acknowledge_sync || fabric_reset_sync) begin
                reset_hold <= 1'b0;
            end
        end else if (reopen_wait) begin
            if (!reset_acknowledge_sync && !fabric_reset_sync) begin
                reopen_wait <= 1'b0;
            end
        end
    end

    assign core_reset_indication = reset_hold;
    assign vertex_enable = !reset_hold;
    assign running = !reopen_wait && !fabric_reset_sync;

    logic     command_valid;
    command_t command_held;
    logic     command_take;

    // fabric reset acknowledge, only with this side of both channels idle
    always_ff @(posedge clk) begin
        if (rst) begin
            fabric_reset_acknowledge <= 1'b0;
        end else begin
            fabric_reset_acknowledge <= fabric_reset_sync && !command_valid && !command_acknowledge
                                        && !snapshot_request;
        end
    end

    // command capture
    assign command_take = running && !command_acknowledge && !command_valid && command_request_sync;

    // The acknowledge rises on the edge that executes the command, so a core reset between capture
    // and execution leaves it low and the fabric reports the command lost.
    always_ff @(posedge clk) begin
        if (rst) begin
            command_acknowledge <= 1'b0;
            command_valid <= 1'b0;
        end else begin
            command_valid <= command_take;
            if (reopen_wait) begin
                command_acknowledge <= 1'b0;
            end else if (command_valid) begin
                command_acknowledge <= 1'b1;
            end else if (!command_request_sync) begin
                command_acknowledge <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (command_take) begin
            command_held <= command;
        end
    end

    // command decode
    logic execute_spec;
    logic execute_enable;
    logic execute_model;
    logic execute_swap;
    logic execute_clear;

    assign execute_spec = command_valid && command_held.kind == CMD_SPEC;
    assign execute_enable = command_valid && command_held.kind == CMD_CONFIG
                            && command_held.address[0] == CONFIG_LIGHT_ENABLE;
    assign execute_model = command_valid && command_held.kind == CMD_CONFIG
                           && command_held.address[0] == CONFIG_LIGHT_MODEL;
    assign execute_swap = command_valid && command_held.kind == CMD_SWAP;
    assign execute_clear = command_valid && command_held.kind == CMD_CLEAR;

    // version state
    logic        current_version;
    logic        armed;
    logic [15:0] swap_index;
    logic [15:0] accepted_count;
    logic        late;

    logic        shadow_version;
    logic        accept;
    logic [15:0] count_next;
    logic        swap_late;
    logic        version_next;
    logic        armed_next;
    logic [15:0] swap_index_next;
    logic        late_next;

    assign shadow_version = !current_version;
    assign accept = vertex_accept && vertex_enable;
    assign count_next = accepted_count + {15'd0, accept};

    // Late is judged against the count after this cycle's accept, so a vertex accepted in the
    // same cycle as its own SWAP has already taken the old version and the swap counts as late.
    assign swap_late = command_held.data[15:0] - count_next >= 16'h8000;

    always_comb begin
        version_next = current_version;
        armed_next = armed;
        swap_index_next = swap_index;
        late_next = late;

        // armed flip on the tagged vertex
        if (accept && vertex_version != current_version) begin
            version_next = vertex_version;
            armed_next = 1'b0;
        end

        if (execute_swap) begin
            if (swap_late) begin
                version_next = shadow_version;
                armed_next = 1'b0;
                late_next = 1'b1;
            end else begin
                armed_next = 1'b1;
                swap_index_next = command_held.data[15:0];
            end
        end

        if (execute_clear && command_held.data[FLAG_LATE]) begin
            late_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            current_version <= 1'b0;
            armed <= 1'b0;
            swap_index <= 16'd0;
            accepted_count <= 16'd0;
            late <= 1'b0;
            vertex_version <= 1'b0;
        end else begin
            current_version <= version_next;
            armed <= armed_next;
            swap_index <= swap_index_next;
            accepted_count <= count_next;
            late <= late_next;
            if (armed_next && count_next == swap_index_next) begin
                vertex_version <= !version_next;
            end else begin
                vertex_version <= version_next;
            end
        end
    end

    // vertices in flight per version
    logic [1:0][7:0] in_flight;
    logic            drained;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= '0;
        end else begin
            for (int version = 0; version < 2; version++) begin
                in_flight[version] <= in_flight[version]
                                      + {7'd0, accept && vertex_version == 1'(version)}
                                      - {7'd0, slot_retire && slot_retire_version == 1'(version)};
            end
        end
    end

    assign drained = in_flight[shadow_version] == 8'd0;

    // per-version configuration
    always_ff @(posedge clk) begin
        if (rst) begin
            light_count <= '0;
            light_map <= '0;
            two_side <= '0;
            light_spot <= '0;
        end else begin
            if (execute_enable) begin
                light_count[shadow_version] <= 4'($countones(command_held.data[7:0]));
                light_map[shadow_version] <= enabled_light_map(command_held.data[7:0]);
            end
            if (execute_model) begin
                two_side[shadow_version] <= command_held.data[0];
                light_spot[shadow_version] <= command_held.data[1];
            end
        end
    end

    // specular table write
    always_ff @(posedge clk) begin
        if (rst) begin
            spec_write <= 1'b0;
        end else begin
            spec_write <= execute_spec;
        end
    end

    always_ff @(posedge clk) begin
        if (execute_spec) begin
            spec_face <= command_held.address[8];
            spec_version <= shadow_version;
            spec_address <= command_held.address[7:0];
            spec_data <= command_held.data;
        end
    end

    // status snapshot source
    logic snapshot_load;

    assign snapshot_load = running && !snapshot_request && !snapshot_acknowledge_sync;

    always_ff @(posedge clk) begin
        if (rst || !running) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_load) begin
            snapshot_request <= 1'b1;
        end else if (snapshot_acknowledge_sync) begin
            snapshot_request <= 1'b0;
        end
    end

    // The held word has no reset: it must stay still while a request that a reset cut short
    // may still be captured by the fabric.
    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            snapshot.version <= current_version;
            snapshot.armed <= armed;
            snapshot.drained <= drained;
            snapshot.late <= late;
            snapshot.count <= accepted_count;
            snapshot.in_level <= in_fifo_level;
            snapshot.out_level <= out_fifo_level;
        end
    end

endmodule
