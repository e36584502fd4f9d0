// Output FIFO of the color link. Words wait in two RAMs, then in a three-entry buffer of flops that registers
// the RAM output, and then in the output register. The next state of the output register for both values of
// col_out_ready is formed from flops, and col_out_ready only selects between the two, so the port reaches one mux
// level.
module vle_out_fifo (
    input  logic         clk,
    input  logic         rst,

    // space for every retired vertex is taken at retire
    input  logic         reserve,
    output logic         room,

    input  logic         write_valid,
    input  logic [127:0] write_data,

    // color link
    output logic         col_out_valid,
    input  logic         col_out_ready,
    output logic [127:0] col_out_data,

    output logic [6:0]   level
);

    // RAM occupancy
    logic [6:0] reserved;
    logic [6:0] stored;
    logic [5:0] write_pointer;
    logic [5:0] read_pointer;
    logic       read;
    logic       read_returned;

    // buffer occupancy, not counting the output register
    logic [2:0][127:0] buffer;
    logic [1:0]        buffer_head;
    logic [1:0]        buffer_tail;
    logic [1:0]        buffered;

    // Three entries keep one word a cycle flowing: one waits, one returns from the RAM, one is being read.
    assign read = (stored != 7'd0) && (buffered + 2'(read_returned) < 2'd3);

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved <= '0;
            stored <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            read_returned <= 1'b0;
        end else begin
            reserved <= reserved + 7'(reserve) - 7'(read);
            stored <= stored + 7'(write_valid) - 7'(read);
            if (write_valid) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 6'd1;
            end
            read_returned <= read;
        end
    end

    assign room = reserved < 7'd64;
    assign level = reserved;

    // RAMs
    logic [127:0] read_data;

    vle_fifo_ram u_out_fifo_ram_0 (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_pointer),
        .write_data    (write_data[63:0]),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (read_data[63:0])
    );

    vle_fifo_ram u_out_fifo_ram_1 (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_pointer),
        .write_data    (write_data[127:64]),
        .read_enable   (read),
        .read_address  (read_pointer),
        .read_data     (read_data[127:64])
    );

    function automatic logic [1:0] advance(input logic [1:0] pointer);
        return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
    endfunction

    // buffer fill
    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_tail <= '0;
        end else if (read_returned) begin
            buffer_tail <= advance(buffer_tail);
        end
        if (read_returned) begin
            buffer[buffer_tail] <= read_data;
        end
    end

    // The output register takes the oldest buffered word when its word is taken or when it is empty.
    logic         taken_valid;
    logic         kept_valid;
    logic [127:0] kept_data;
    logic         taken_load;
    logic         kept_load;

    assign taken_valid = buffered != 2'd0;
    assign taken_load = taken_valid;
    assign kept_valid = col_out_valid | (buffered != 2'd0);
    assign kept_load = !col_out_valid && (buffered != 2'd0);
    assign kept_data = col_out_valid ? col_out_data : buffer[buffer_head];

    // buffer state after each case
    logic [1:0] head_taken;
    logic [1:0] head_kept;
    logic [1:0] buffered_taken;
    logic [1:0] buffered_kept;

    assign head_taken = taken_load ? advance(buffer_head) : buffer_head;
    assign head_kept = kept_load ? advance(buffer_head) : buffer_head;
    assign buffered_taken = buffered + 2'(read_returned) - 2'(taken_load);
    assign buffered_kept = buffered + 2'(read_returned) - 2'(kept_load);

    // output register and buffer state, loaded through one mux on col_out_ready
    always_ff @(posedge clk) begin
        if (rst) begin
            col_out_valid <= 1'b0;
            buffer_head <= '0;
            buffered <= '0;
        end else begin
            col_out_valid <= col_out_ready ? taken_valid : kept_valid;
            buffer_head <= col_out_ready ? head_taken : head_kept;
            buffered <= col_out_ready ? buffered_taken : buffered_kept;
        end
        col_out_data <= col_out_ready ? buffer[buffer_head] : kept_data;
    end

endmodule
