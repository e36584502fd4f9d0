// Microsequencer of the eight vertex slots. Slots are allocated, loaded and retired in order. Each running slot
// holds the decoded control of the step it issues next and of the step after it, so the issue stage needs only
// the ready flops, the select and an 8:1 mux to reach the parameter RAM pins. The step word is read again in RD
// from the issued pc, and the same cycle fetches the control of the step after the successor for that slot.
module vle_seq #(
    parameter int NUM_PIPES = 4
) (
    input  logic                         clk,
    input  logic                         rst,

    // per-version light configuration
    input  logic [1:0][3:0]              light_count,
    input  logic [1:0][7:0][2:0]         light_map,
    input  logic [1:0]                   light_spot,

    // input FIFO read side
    input  logic                         fifo_available,
    output logic                         fifo_pop,

    // vertex load from the input conversion
    input  logic                         load_valid,
    input  logic                         load_version,
    output logic [2:0]                   load_slot,

    // parameter RAM read, driven from the select
    output logic                         param_read,
    output logic [6:0]                   param_address,

    // read stage
    output logic [7:0]                   rd_grant,
    output logic [15:0]                  rd_pc_high,
    output logic [15:0]                  rd_pc_low,
    output logic [2:0]                   rd_slot,
    output logic                         rd_version,
    output vle_sched_pkg::step_t         rd_step,
    output logic [NUM_PIPES-1:0]         rd_fma_valid,
    output logic [NUM_PIPES-1:0]         rd_fma_write,
    output logic                         rd_special_valid,
    output logic                         rd_special_write,

    // retire to the output path
    input  logic                         out_room,
    output logic                         retire,
    output logic [2:0]                   retire_slot,
    output logic                         retire_version
);

    import vle_sched_pkg::*;

    // decoded control of one step
    typedef struct packed {
        logic [7:0] pc;
        logic [2:0] distance;
        logic       read;
        logic [6:0] address;
        logic       last;
    } decoded_t;

    // program families: 0 runs every light type, 1 point and directional lights only
    localparam int FAMILY_UNIFORM = 0;
    localparam int FAMILY_POINT = 1;

    // The load path takes the second step of a main program at its start plus one, so no light count may break
    // at either of them.
    for (genvar family = 0; family < 2; family++) begin : g_break_check
        for (genvar count = 1; count < 8; count++) begin : g_count
            if (brk_pc(NUM_PIPES, family, count) == main_start(NUM_PIPES, family)
                || brk_pc(NUM_PIPES, family, count) == main_start(NUM_PIPES, family) + 8'd1) begin : g_bad
                $error("schedule breaks to a tail copy at the first steps of a main program");
            end
        end
    end

    function automatic decoded_t decode(input step_ctrl_t ctrl, input logic [7:0] pc, input logic version,
                                        input logic [7:0][2:0] map);
        decoded_t result;
        result.pc = pc;
        result.distance = ctrl.distance;
        result.read = ctrl.ren;
        result.address = {version, ctrl.abs_row ? 3'd0 : map[ctrl.light], ctrl.row};
        result.last = ctrl.last;
        return result;
    endfunction

    // pc after this one for a slot with count lights
    function automatic logic [7:0] follow(input logic [7:0] pc, input logic [3:0] count, input logic family);
        logic [7:0] result;
        result = pc + 8'd1;
        for (int kind = 0; kind < 2; kind++) begin
            for (int lights = 1; lights < 8; lights++) begin
                if (family == 1'(kind) && count == 4'(lights) && pc == brk_pc(NUM_PIPES, kind, lights)) begin
                    result = tail_start(NUM_PIPES, kind, lights);
                end
            end
        end
        return result;
    endfunction

    // cycles to wait after a step before one of this distance may issue
    function automatic logic [2:0] wait_for(input logic [2:0] distance);
        return (distance > 3'd1) ? distance - 3'd1 : 3'd0;
    endfunction

    // slot state
    logic [7:0]           slot_valid;
    logic [7:0]           slot_running;
    logic [7:0]           slot_draining;
    logic [7:0]           slot_done;
    logic [7:0]           slot_version;
    logic [7:0]           slot_family;
    logic [7:0][3:0]      slot_count;
    logic [7:0][3:0]      slot_drain;
    logic [7:0][2:0]      slot_wait;
    logic [7:0]           slot_ready;
    decoded_t [7:0]       current_step;
    decoded_t [7:0]       next_step;
    logic [7:0]           next_valid;
    logic [7:0][7:0]      pending_pc;

    logic [2:0] alloc_pointer;
    logic [2:0] load_pointer;
    logic [2:0] retire_pointer;

    // issue select
    logic [7:0] grant;

    vle_issue u_issue (
        .ready (slot_ready),
        .grant (grant)
    );

    always_comb begin
        param_read = 1'b0;
        param_address = '0;
        for (int slot = 0; slot < 8; slot++) begin
            param_read = param_read | (grant[slot] & current_step[slot].read);
            param_address = param_address | ({7{grant[slot]}} & current_step[slot].address);
        end
    end

    // fetch and read stage registers
    logic       fetch_valid;
    logic [2:0] fetch_slot;
    logic [7:0] fetch_pc;
    logic       fetch_version;
    logic [3:0] fetch_count;
    logic       fetch_family;
    logic [7:0] read_pc;

    // Only the control fields of this ROM copy are used, and synthesis drops the rest.
    /* verilator lint_off UNUSEDSIGNAL */
    step_t      fetch_word;
    /* verilator lint_on UNUSEDSIGNAL */
    decoded_t   fetch_decoded;
    logic [7:0] fetch_follow;

    vle_sched_rom #(
        .NUM_PIPES (NUM_PIPES)
    ) u_fetch_rom (
        .pc   (fetch_pc),
        .step (fetch_word)
    );

    assign fetch_decoded = decode(fetch_word.ctrl, fetch_pc, fetch_version, light_map[fetch_version]);
    assign fetch_follow = follow(fetch_pc, fetch_count, fetch_family);

    // pc each slot fetches after its next issue
    logic [7:0][7:0] fetch_after_issue;

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            if (fetch_valid && fetch_slot == 3'(slot)) begin
                fetch_after_issue[slot] = fetch_follow;
            end else begin
                fetch_after_issue[slot] = pending_pc[slot];
            end
        end
    end

    // issued slot into the read stage
    logic [2:0] grant_slot;
    logic [7:0] grant_pc;
    logic [7:0] grant_fetch_pc;
    logic       grant_version;
    logic [3:0] grant_count;
    logic       grant_family;

    always_comb begin
        grant_slot = '0;
        grant_pc = '0;
        grant_fetch_pc = '0;
        grant_version = 1'b0;
        grant_count = '0;
        grant_family = 1'b0;
        for (int slot = 0; slot < 8; slot++) begin
            grant_slot = grant_slot | ({3{grant[slot]}} & 3'(slot));
            grant_pc = grant_pc | ({8{grant[slot]}} & current_step[slot].pc);
            grant_fetch_pc = grant_fetch_pc | ({8{grant[slot]}} & fetch_after_issue[slot]);
            grant_version = grant_version | (grant[slot] & slot_version[slot]);
            grant_count = grant_count | ({4{grant[slot]}} & slot_count[slot]);
            grant_family = grant_family | (grant[slot] & slot_family[slot]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= |grant;
        end
        rd_grant <= grant;
        fetch_slot <= grant_slot;
        fetch_pc <= grant_fetch_pc;
        fetch_version <= grant_version;
        fetch_count <= grant_count;
        fetch_family <= grant_family;
        read_pc <= grant_pc;
        rd_pc_high <= 16'd1 << grant_pc[7:4];
        rd_pc_low <= 16'd1 << grant_pc[3:0];
    end

    // step word of the issued step
    vle_sched_rom #(
        .NUM_PIPES (NUM_PIPES)
    ) u_read_rom (
        .pc   (read_pc),
        .step (rd_step)
    );

    assign rd_slot = fetch_slot;
    assign rd_version = fetch_version;

    // An operation of a light beyond the slot's count issues without writing.
    for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_fma_predicate
        logic [3:0] tag;

        assign tag = rd_step.fma[pipe].tag;
        assign rd_fma_valid[pipe] = fetch_valid & rd_step.fma[pipe].valid;
        assign rd_fma_write[pipe] = rd_fma_valid[pipe] & (tag == 4'd15 || tag < fetch_count);
    end

    assign rd_special_valid = fetch_valid & rd_step.sfu.valid;
    assign rd_special_write = rd_special_valid & (rd_step.sfu.tag == 4'd15 || rd_step.sfu.tag < fetch_count);

    // first two steps of a loaded slot, for each family and for no light
    step_ctrl_t [1:0] first_main;
    step_ctrl_t [1:0] second_main;
    step_ctrl_t [1:0] first_tail;
    step_ctrl_t [1:0] second_tail;

    for (genvar family = 0; family < 2; family++) begin : g_start
        localparam logic [7:0] MAIN = main_start(NUM_PIPES, family);
        localparam logic [7:0] TAIL = tail_start(NUM_PIPES, family, 0);

        // only the control fields of these constant ROM copies are used
        /* verilator lint_off UNUSEDSIGNAL */
        step_t main_first;
        step_t main_second;
        step_t tail_first;
        step_t tail_second;
        /* verilator lint_on UNUSEDSIGNAL */

        vle_sched_rom #(
            .NUM_PIPES (NUM_PIPES)
        ) u_main_first_rom (
            .pc   (MAIN),
            .step (main_first)
        );

        vle_sched_rom #(
            .NUM_PIPES (NUM_PIPES)
        ) u_main_second_rom (
            .pc   (MAIN + 8'd1),
            .step (main_second)
        );

        vle_sched_rom #(
            .NUM_PIPES (NUM_PIPES)
        ) u_tail_first_rom (
            .pc   (TAIL),
            .step (tail_first)
        );

        vle_sched_rom #(
            .NUM_PIPES (NUM_PIPES)
        ) u_tail_second_rom (
            .pc   (TAIL + 8'd1),
            .step (tail_second)
        );

        assign first_main[family] = main_first.ctrl;
        assign second_main[family] = main_second.ctrl;
        assign first_tail[family] = tail_first.ctrl;
        assign second_tail[family] = tail_second.ctrl;
    end

    logic [3:0] load_count;
    logic       load_family;
    logic [7:0] load_start;
    decoded_t   load_first;
    decoded_t   load_second;
    logic [7:0] load_pending;

    assign load_count = light_count[load_version];
    assign load_family = light_spot[load_version] ? 1'(FAMILY_UNIFORM) : 1'(FAMILY_POINT);

    localparam logic [7:0] TAIL_UNIFORM = tail_start(NUM_PIPES, FAMILY_UNIFORM, 0);
    localparam logic [7:0] TAIL_POINT = tail_start(NUM_PIPES, FAMILY_POINT, 0);
    localparam logic [7:0] MAIN_UNIFORM = main_start(NUM_PIPES, FAMILY_UNIFORM);
    localparam logic [7:0] MAIN_POINT = main_start(NUM_PIPES, FAMILY_POINT);

    always_comb begin
        if (load_count == 4'd0) begin
            load_start = load_family ? TAIL_POINT : TAIL_UNIFORM;
            load_first = decode(first_tail[load_family], load_start, load_version, light_map[load_version]);
            load_second = decode(second_tail[load_family], load_start + 8'd1, load_version, light_map[load_version]);
            load_pending = load_start + 8'd2;
        end else begin
            load_start = load_family ? MAIN_POINT : MAIN_UNIFORM;
            load_first = decode(first_main[load_family], load_start, load_version, light_map[load_version]);
            load_second = decode(second_main[load_family], load_start + 8'd1, load_version, light_map[load_version]);
            load_pending = follow(load_start + 8'd1, load_count, load_family);
        end
    end

    // Slots are allocated, loaded and retired in order. A slot is allocated again in its retire cycle.
    assign retire = slot_done[retire_pointer] & out_room;
    assign fifo_pop = fifo_available
                      & (~slot_valid[alloc_pointer] | (retire && retire_pointer == alloc_pointer));
    assign load_slot = load_pointer;
    assign retire_slot = retire_pointer;
    assign retire_version = slot_version[retire_pointer];

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_pointer <= '0;
            load_pointer <= '0;
            retire_pointer <= '0;
        end else begin
            if (fifo_pop) begin
                alloc_pointer <= alloc_pointer + 3'd1;
            end
            if (load_valid) begin
                load_pointer <= load_pointer + 3'd1;
            end
            if (retire) begin
                retire_pointer <= retire_pointer + 3'd1;
            end
        end
    end

    // slots
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        logic     allocate;
        logic     load;
        logic     fetch;
        logic     free;
        decoded_t successor;

        assign allocate = fifo_pop && alloc_pointer == 3'(slot);
        assign load = load_valid && load_pointer == 3'(slot);
        assign fetch = fetch_valid && fetch_slot == 3'(slot);
        assign free = retire && retire_pointer == 3'(slot);

        // the successor is either held or arriving from this cycle's fetch
        assign successor = next_valid[slot] ? next_step[slot] : fetch_decoded;

        // lifecycle
        always_ff @(posedge clk) begin
            if (rst) begin
                slot_valid[slot] <= 1'b0;
                slot_running[slot] <= 1'b0;
                slot_draining[slot] <= 1'b0;
                slot_done[slot] <= 1'b0;
                slot_ready[slot] <= 1'b0;
            end else if (free) begin
                slot_valid[slot] <= allocate;
                slot_running[slot] <= 1'b0;
                slot_draining[slot] <= 1'b0;
                slot_done[slot] <= 1'b0;
                slot_ready[slot] <= 1'b0;
            end else begin
                if (allocate) begin
                    slot_valid[slot] <= 1'b1;
                end

                if (load) begin
                    slot_running[slot] <= 1'b1;
                    slot_ready[slot] <= (load_first.distance <= 3'd1);
                end else if (grant[slot] && current_step[slot].last) begin
                    slot_running[slot] <= 1'b0;
                    slot_draining[slot] <= 1'b1;
                    slot_ready[slot] <= 1'b0;
                end else if (grant[slot]) begin
                    slot_ready[slot] <= (successor.distance <= 3'd1);
                end else begin
                    slot_ready[slot] <= slot_running[slot] & (slot_wait[slot] <= 3'd1);
                end

                // Done once the last step's special result, 8 cycles after its issue, is written.
                if (slot_draining[slot] && slot_drain[slot] == 4'd1) begin
                    slot_done[slot] <= 1'b1;
                end
            end
        end

        // step control
        always_ff @(posedge clk) begin
            if (rst) begin
                next_valid[slot] <= 1'b0;
                slot_wait[slot] <= '0;
            end else if (load) begin
                slot_version[slot] <= load_version;
                slot_count[slot] <= load_count;
                slot_family[slot] <= load_family;
                current_step[slot] <= load_first;
                next_step[slot] <= load_second;
                next_valid[slot] <= 1'b1;
                pending_pc[slot] <= load_pending;
                slot_wait[slot] <= wait_for(load_first.distance);
            end else if (grant[slot]) begin
                current_step[slot] <= successor;
                next_valid[slot] <= 1'b0;
                slot_wait[slot] <= wait_for(successor.distance);
                if (fetch) begin
                    pending_pc[slot] <= fetch_follow;
                end
            end else begin
                if (fetch) begin
                    next_step[slot] <= fetch_decoded;
                    next_valid[slot] <= 1'b1;
                    pending_pc[slot] <= fetch_follow;
                end
                if (slot_wait[slot] != 3'd0) begin
                    slot_wait[slot] <= slot_wait[slot] - 3'd1;
                end
            end

            if (rst) begin
                slot_drain[slot] <= '0;
            end else if (grant[slot] && current_step[slot].last) begin
                slot_drain[slot] <= 4'd8;
            end else if (slot_drain[slot] != 4'd0) begin
                slot_drain[slot] <= slot_drain[slot] - 4'd1;
            end
        end
    end

endmodule
