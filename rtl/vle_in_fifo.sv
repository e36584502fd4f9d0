// Input FIFO of the vertex link. The link registers take every word offered, and a word that met a high
// vtx_in_ready is written with its version tag into the four RAMs on the next edge. Ready comes from a flop, so
// every high ready reserves an entry, and the reservation is returned a cycle later when no word came.
module vle_in_fifo (
    input  logic         clk,
    input  logic         rst,

    // vertex link
    input  logic         vtx_in_valid,
    output logic         vtx_in_ready,
    input  logic [223:0] vtx_in_data,

    // version logic
    input  logic         enable,
    output logic         accept,
    input  logic         accept_version,

    // read side
    output logic         available,
    input  logic         pop,
    output logic         read_valid,
    output logic [223:0] read_vertex,
    output logic         read_version,

    output logic [6:0]   level
);

    // link registers
    logic         link_valid;
    logic [223:0] link_data;
    logic         ready_before;

    always_ff @(posedge clk) begin
        link_data <= vtx_in_data;
        if (rst) begin
            link_valid <= 1'b0;
            ready_before <= 1'b0;
        end else begin
            link_valid <= vtx_in_valid;
            ready_before <= vtx_in_ready;
        end
    end

    assign accept = link_valid & ready_before;

    // entries reserved by ready and entries written
    logic [6:0] reserved;
    logic [6:0] reserved_next;
    logic [6:0] stored;
    logic [5:0] write_pointer;
    logic [5:0] read_pointer;

    logic returned;

    assign returned = ready_before & ~link_valid;
    assign reserved_next = reserved + 7'(vtx_in_ready) - 7'(returned) - 7'(pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            vtx_in_ready <= 1'b0;
            reserved <= '0;
            stored <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            read_valid <= 1'b0;
        end else begin
            vtx_in_ready <= enable & (reserved_next < 7'd64);
            reserved <= reserved_next;
            stored <= stored + 7'(accept) - 7'(pop);
            if (accept) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 6'd1;
            end
            read_valid <= pop;
        end
    end

    assign available = stored != 7'd0;
    assign level = stored;

    // vertex and version across four RAMs
    logic [255:0] write_entry;

    // bits above the version bit are never written
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] read_entry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_entry = {31'd0, accept_version, link_data};

    vle_fifo_ram u_in_fifo_ram_0 (
        .clk           (clk),
        .write_enable  (accept),
        .write_address (write_pointer),
        .write_data    (write_entry[63:0]),
        .read_enable   (pop),
        .read_address  (read_pointer),
        .read_data     (read_entry[63:0])
    );

    vle_fifo_ram u_in_fifo_ram_1 (
        .clk           (clk),
        .write_enable  (accept),
        .write_address (write_pointer),
        .write_data    (write_entry[127:64]),
        .read_enable   (pop),
        .read_address  (read_pointer),
        .read_data     (read_entry[127:64])
    );

    vle_fifo_ram u_in_fifo_ram_2 (
        .clk           (clk),
        .write_enable  (accept),
        .write_address (write_pointer),
        .write_data    (write_entry[191:128]),
        .read_enable   (pop),
        .read_address  (read_pointer),
        .read_data     (read_entry[191:128])
    );

    vle_fifo_ram u_in_fifo_ram_3 (
        .clk           (clk),
        .write_enable  (accept),
        .write_address (write_pointer),
        .write_data    (write_entry[255:192]),
        .read_enable   (pop),
        .read_address  (read_pointer),
        .read_data     (read_entry[255:192])
    );

    assign read_vertex = read_entry[223:0];
    assign read_version = read_entry[224];

endmodule
