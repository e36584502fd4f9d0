// AHB-Lite slave
//
// The address phase is decoded straight into the flops that drive HREADYOUT and HRESP, so every response is
// known one edge ahead. Parameter writes go to the RAM write port without a wait state; table, config, SWAP and
// CLEAR writes become commands on the four-phase channel to the core and wait while it is busy. The status
// snapshot from the core decides which version is the shadow and whether a swap is still pending. After a reset of
// either domain both channels stay closed until the four-phase exchange of reset indication and acknowledge is done.
module vle_ahb (
    input  logic                          hclk,
    input  logic                          rst,

    // AHB-Lite
    input  logic                          ahb_hsel,
    input  logic [12:0]                   ahb_haddr,
    input  logic [1:0]                    ahb_htrans,
    input  logic                          ahb_hwrite,
    input  logic [2:0]                    ahb_hsize,
    input  logic [31:0]                   ahb_hwdata,
    input  logic                          ahb_hready,
    output logic                          ahb_hreadyout,
    output logic [31:0]                   ahb_hrdata,
    output logic                          ahb_hresp,

    // parameter RAM write port, address {version, light, row}
    output logic                          param_write,
    output logic [6:0]                    param_address,
    output logic [2:0]                    param_word,
    output logic [23:0]                   param_data,

    // command channel source
    output logic                          command_request,
    output vle_fabric_pkg::command_t      command,
    input  logic                          command_acknowledge,

    // status snapshot sink
    input  logic                          snapshot_request,
    input  vle_fabric_pkg::snapshot_t     snapshot,
    output logic                          snapshot_acknowledge,

    // reset handshakes
    input  logic                          core_reset_indication,
    output logic                          reset_acknowledge,
    output logic                          fabric_reset_indication,
    input  logic                          fabric_reset_acknowledge
);

    import vle_fabric_pkg::*;

    localparam logic [31:0] ID_VALUE = 32'h564C_4501;

    // register word index, haddr[4:2] with haddr[12:5] = 8'h80
    localparam logic [2:0] REG_LIGHT_ENABLE = 3'd0;
    localparam logic [2:0] REG_LIGHT_MODEL = 3'd1;
    localparam logic [2:0] REG_SWAP = 3'd2;
    localparam logic [2:0] REG_STATUS = 3'd3;
    localparam logic [2:0] REG_FLAGS = 3'd4;
    localparam logic [2:0] REG_LEVELS = 3'd5;
    localparam logic [2:0] REG_ID = 3'd6;

    // data phase kinds
    localparam logic [2:0] PHASE_NONE = 3'd0;
    localparam logic [2:0] PHASE_READ = 3'd1;
    localparam logic [2:0] PHASE_PARAM = 3'd2;
    localparam logic [2:0] PHASE_COMMAND = 3'd3;
    localparam logic [2:0] PHASE_ERROR = 3'd4;

    // command channel states
    localparam logic [1:0] CHANNEL_IDLE = 2'd0;
    localparam logic [1:0] CHANNEL_REQUEST = 2'd1;
    localparam logic [1:0] CHANNEL_RELEASE = 2'd2;

    // synchronizers
    logic command_acknowledge_sync;
    logic snapshot_request_sync;
    logic core_reset_sync;
    logic fabric_reset_acknowledge_sync;

    vle_sync u_command_acknowledge_sync (
        .clk (hclk),
        .d   (command_acknowledge),
        .q   (command_acknowledge_sync)
    );

    vle_sync u_snapshot_request_sync (
        .clk (hclk),
        .d   (snapshot_request),
        .q   (snapshot_request_sync)
    );

    vle_sync u_core_reset_sync (
        .clk (hclk),
        .d   (core_reset_indication),
        .q   (core_reset_sync)
    );

    vle_sync u_fabric_reset_acknowledge_sync (
        .clk (hclk),
        .d   (fabric_reset_acknowledge),
        .q   (fabric_reset_acknowledge_sync)
    );

    // Fabric reset handshake, the mirror of the core's: the indication stays high after the reset until
    // the core acknowledges it, and both channels open once that acknowledge has fallen again. Like the core's,
    // it ends on the level of the synchronized acknowledge, so it relies on the spacing between two fabric
    // resets that the interface, section Ports, requires.
    logic reset_hold;
    logic reopen_wait;
    logic running;

    always_ff @(posedge hclk) begin
        if (rst) begin
            reset_hold <= 1'b1;
            reopen_wait <= 1'b1;
        end else if (reset_hold) begin
            if (fabric_reset_acknowledge_sync) begin
                reset_hold <= 1'b0;
            end
        end else if (reopen_wait) begin
            if (!fabric_reset_acknowledge_sync) begin
                reopen_wait <= 1'b0;
            end
        end
    end

    assign fabric_reset_indication = reset_hold;
    assign running = !reopen_wait && !core_reset_sync;

    // status as seen by the fabric
    logic        status_version;
    logic        status_armed;
    logic        status_drained;
    logic        status_late;
    logic [15:0] status_count;
    logic [6:0]  status_in_level;
    logic [6:0]  status_out_level;
    logic        known;
    logic        pending;
    logic        pending_any_version;
    logic        pending_target;
    logic        lost;
    logic [7:0]  light_enable_written;
    logic [1:0]  light_model_written;

    // address phase decode
    logic        transfer;
    logic        access_ok;
    logic        is_param;
    logic        is_spec;
    logic        is_register;
    logic [2:0]  register_index;
    logic        versioned_blocked;
    logic        write_is_versioned;
    logic        write_is_command;
    logic        write_allowed;
    logic        read_allowed;
    logic        swap_accepted;

    assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
    assign access_ok = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
    assign is_param = ahb_haddr[12:11] == 2'b00;
    assign is_spec = ahb_haddr[12:11] == 2'b01;
    assign register_index = ahb_haddr[4:2];
    assign is_register = ahb_haddr[12:5] == 8'h80 && register_index != 3'd7;

    assign versioned_blocked = pending || !known || core_reset_sync;

    assign write_is_versioned = is_param || is_spec
                                || (is_register && (register_index == REG_LIGHT_ENABLE
                                                    || register_index == REG_LIGHT_MODEL
                                                    || register_index == REG_SWAP));
    assign write_is_command = is_spec
                              || (is_register && (register_index == REG_LIGHT_ENABLE
                                                  || register_index == REG_LIGHT_MODEL
                                                  || register_index == REG_SWAP
                                                  || register_index == REG_FLAGS));

    always_comb begin
        if (!access_ok) begin
            write_allowed = 1'b0;
        end else if (write_is_versioned) begin
            write_allowed = !versioned_blocked;
        end else if (write_is_command) begin
            write_allowed = !core_reset_sync;
        end else begin
            write_allowed = 1'b0;
        end
    end

    assign read_allowed = access_ok && (is_param || is_spec || is_register);
    assign swap_accepted = transfer && ahb_hwrite && write_allowed
                           && is_register && register_index == REG_SWAP;

    // data phase registers
    logic [2:0]  phase;
    logic [9:0]  phase_address;
    logic        channel_free;
    logic [1:0]  channel_state;
    logic        command_complete;
    logic        command_load;
    logic        command_drop;

    logic [2:0]  phase_next;
    logic        hreadyout_next;
    logic        hresp_next;

    assign channel_free = channel_state == CHANNEL_IDLE;
    assign command_complete = phase == PHASE_COMMAND && ahb_hreadyout;

    // A command write that completes in the cycle the core reset is first seen is not put in the channel,
    // so the request never rises again once the reset acknowledge can be high.
    assign command_load = command_complete && !core_reset_sync;

    always_comb begin
        phase_next = PHASE_NONE;
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;

        if (rst) begin
            // reset branch: open data phases and transfers sampled in reset get ERROR
            if (!ahb_hreadyout && ahb_hresp) begin
                phase_next = PHASE_ERROR;
                hresp_next = 1'b1;
            end else if (!ahb_hreadyout || transfer) begin
                phase_next = PHASE_ERROR;
                hreadyout_next = 1'b0;
                hresp_next = 1'b1;
            end
        end else if (!ahb_hreadyout) begin
            // open data phase
            phase_next = phase;
            case (phase)
                PHASE_READ: begin
                    hreadyout_next = 1'b1;
                end
                PHASE_COMMAND: begin
                    if (core_reset_sync) begin
                        phase_next = PHASE_ERROR;
                        hreadyout_next = 1'b0;
                        hresp_next = 1'b1;
                    end else begin
                        hreadyout_next = channel_free;
                    end
                end
                default: begin
                    // second ERROR cycle
                    hresp_next = 1'b1;
                end
            endcase
        end else if (transfer) begin
            // new address phase
            if (!ahb_hwrite) begin
                if (read_allowed) begin
                    phase_next = PHASE_READ;
                    hreadyout_next = 1'b0;
                end else begin
                    phase_next = PHASE_ERROR;
                    hreadyout_next = 1'b0;
                    hresp_next = 1'b1;
                end
            end else if (!write_allowed) begin
                phase_next = PHASE_ERROR;
                hreadyout_next = 1'b0;
                hresp_next = 1'b1;
            end else if (is_param) begin
                phase_next = PHASE_PARAM;
            end else begin
                // the channel is busy from the edge that completes a command write
                phase_next = PHASE_COMMAND;
                hreadyout_next = channel_free && !command_complete;
            end
        end
    end

    always_ff @(posedge hclk) begin
        phase <= phase_next;
        ahb_hreadyout <= hreadyout_next;
        ahb_hresp <= hresp_next;
    end

    always_ff @(posedge hclk) begin
        if (transfer && ahb_hreadyout) begin
            phase_address <= {ahb_haddr[12], ahb_haddr[10:2]};
        end
    end

    // read data
    logic [31:0] read_value;
    logic [31:0] flags_value;
    logic [2:0]  phase_register;
    logic        phase_is_register;

    assign phase_register = phase_address[2:0];
    assign phase_is_register = phase_address[9];

    always_comb begin
        flags_value = 32'd0;
        flags_value[FLAG_LATE] = status_late;
        flags_value[FLAG_LOST] = lost;
    end

    always_comb begin
        read_value = 32'd0;
        if (phase_is_register) begin
            case (phase_register)
                REG_LIGHT_ENABLE: read_value = {24'd0, light_enable_written};
                REG_LIGHT_MODEL: read_value = {30'd0, light_model_written};
                REG_STATUS: read_value = {status_count, 9'd0, lost, status_late, known, pending,
                                          status_drained, status_armed, status_version};
                REG_FLAGS: read_value = flags_value;
                REG_LEVELS: read_value = {9'd0, status_out_level, 9'd0, status_in_level};
                REG_ID: read_value = ID_VALUE;
                default: read_value = 32'd0;
            endcase
        end
    end

    always_ff @(posedge hclk) begin
        if (rst) begin
            ahb_hrdata <= 32'd0;
        end else if (phase == PHASE_READ && !ahb_hreadyout) begin
            ahb_hrdata <= read_value;
        end
    end

    // parameter RAM write, converted in the cycle after the data phase
    logic [31:0] param_value;

    always_ff @(posedge hclk) begin
        if (rst) begin
            param_write <= 1'b0;
        end else begin
            param_write <= phase == PHASE_PARAM && ahb_hreadyout;
        end
    end

    always_ff @(posedge hclk) begin
        if (phase == PHASE_PARAM && ahb_hreadyout) begin
            param_address <= {!status_version, phase_address[8:3]};
            param_word <= phase_address[2:0];
            param_value <= ahb_hwdata;
        end
    end

    vle_fp32_to_fp24 u_param_convert (
        .value  (param_value),
        .result (param_data)
    );

    // command word
    command_t command_next;

    always_comb begin
        command_next.data = ahb_hwdata;
        command_next.address = 9'd0;
        if (!phase_is_register) begin
            command_next.kind = CMD_SPEC;
            command_next.address = phase_address[8:0];
        end else if (phase_register == REG_SWAP) begin
            command_next.kind = CMD_SWAP;
        end else if (phase_register == REG_FLAGS) begin
            command_next.kind = CMD_CLEAR;
        end else begin
            command_next.kind = CMD_CONFIG;
            command_next.address[0] = phase_register == REG_LIGHT_MODEL ? CONFIG_LIGHT_MODEL
                                                                        : CONFIG_LIGHT_ENABLE;
        end
    end

    always_ff @(posedge hclk) begin
        if (command_load) begin
            command <= command_next;
        end
    end

    // command channel
    assign command_drop = channel_state == CHANNEL_REQUEST && core_reset_sync;

    always_ff @(posedge hclk) begin
        if (rst) begin
            channel_state <= CHANNEL_RELEASE;
        end else begin
            case (channel_state)
                CHANNEL_IDLE: begin
                    if (command_load) begin
                        channel_state <= CHANNEL_REQUEST;
                    end else if (!running) begin
                        channel_state <= CHANNEL_RELEASE;
                    end
                end
                CHANNEL_REQUEST: begin
                    if (core_reset_sync || command_acknowledge_sync) begin
                        channel_state <= CHANNEL_RELEASE;
                    end
                end
                default: begin
                    if (running && !command_acknowledge_sync) begin
                        channel_state <= CHANNEL_IDLE;
                    end
                end
            endcase
        end
    end

    // Only CHANNEL_REQUEST has bit 0 set, so the request crosses straight from a flop
    assign command_request = channel_state[0];

    // Acknowledge the core reset only with this side of both channels idle
    always_ff @(posedge hclk) begin
        if (rst) begin
            reset_acknowledge <= 1'b0;
        end else begin
            reset_acknowledge <= core_reset_sync && !command_request && !snapshot_acknowledge;
        end
    end

    // last written config values
    always_ff @(posedge hclk) begin
        if (rst) begin
            light_enable_written <= 8'd0;
            light_model_written <= 2'd0;
        end else if (command_complete && phase_is_register) begin
            if (phase_register == REG_LIGHT_ENABLE) begin
                light_enable_written <= ahb_hwdata[7:0];
            end
            if (phase_register == REG_LIGHT_MODEL) begin
                light_model_written <= ahb_hwdata[1:0];
            end
        end
    end

    // LOST
    logic clear_lost;

    assign clear_lost = command_complete && phase_is_register && phase_register == REG_FLAGS
                        && ahb_hwdata[FLAG_LOST];

    always_ff @(posedge hclk) begin
        if (rst) begin
            lost <= 1'b0;
        end else if (command_drop || (command_complete && core_reset_sync)) begin
            lost <= 1'b1;
        end else if (clear_lost) begin
            lost <= 1'b0;
        end
    end

    // snapshot sink
    logic snapshot_capture;
    logic snapshot_loaded;

    assign snapshot_capture = running && snapshot_request_sync && !snapshot_acknowledge;

    always_ff @(posedge hclk) begin
        if (rst || !running) begin
            snapshot_acknowledge <= 1'b0;
            snapshot_loaded <= 1'b0;
        end else begin
            snapshot_loaded <= snapshot_capture;
            if (snapshot_capture) begin
                snapshot_acknowledge <= 1'b1;
            end else if (!snapshot_request_sync) begin
                snapshot_acknowledge <= 1'b0;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (rst) begin
            status_version <= 1'b0;
            status_armed <= 1'b0;
            status_drained <= 1'b0;
            status_late <= 1'b0;
            status_count <= 16'd0;
            status_in_level <= 7'd0;
            status_out_level <= 7'd0;
        end else if (snapshot_capture) begin
            status_version <= snapshot.version;
            status_armed <= snapshot.armed;
            status_drained <= snapshot.drained;
            status_late <= snapshot.late;
            status_count <= snapshot.count;
            status_in_level <= snapshot.in_level;
            status_out_level <= snapshot.out_level;
        end
    end

    // shadow knowledge and pending swap
    always_ff @(posedge hclk) begin
        if (rst || core_reset_sync) begin
            known <= 1'b0;
        end else if (snapshot_capture) begin
            known <= 1'b1;
        end
    end

    // The pending test runs on the captured status one edge after the capture, so no logic
    // sits on the crossing data ahead of its first flop.
    always_ff @(posedge hclk) begin
        if (rst || core_reset_sync) begin
            pending <= 1'b1;
            pending_any_version <= 1'b1;
            pending_target <= 1'b0;
        end else if (swap_accepted) begin
            pending <= 1'b1;
            pending_any_version <= 1'b0;
            pending_target <= !status_version;
        end else if (snapshot_loaded && !status_armed && status_drained
                     && (pending_any_version || status_version == pending_target)) begin
            pending <= 1'b0;
        end
    end

endmodule
