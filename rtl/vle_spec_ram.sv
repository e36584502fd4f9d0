// Specular table RAM, one face of one version
module vle_spec_ram (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data
);

    // The table is written only while it is the shadow version, so a write never meets a read.
    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (read_enable | write_enable),
        .we_in   (write_enable),
        .addr_in (write_enable ? write_address : read_address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
