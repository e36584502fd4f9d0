// Command and status words of the fabric crossings
package vle_fabric_pkg;

    // command kinds
    localparam logic [1:0] CMD_SPEC = 2'd0;
    localparam logic [1:0] CMD_CONFIG = 2'd1;
    localparam logic [1:0] CMD_SWAP = 2'd2;
    localparam logic [1:0] CMD_CLEAR = 2'd3;

    // config targets (command address bit 0)
    localparam logic CONFIG_LIGHT_ENABLE = 1'b0;
    localparam logic CONFIG_LIGHT_MODEL = 1'b1;

    // FLAGS register bits
    localparam int FLAG_LATE = 0;
    localparam int FLAG_LOST = 1;

    // Held by the fabric while the request is high. Address: {face, index} for CMD_SPEC,
    // the config target in bit 0 for CMD_CONFIG. Data: table entry, config value, K, or FLAGS clear mask.
    typedef struct packed {
        logic [1:0]  kind;
        logic [8:0]  address;
        logic [31:0] data;
    } command_t;

    // Held by the core while the request is high
    typedef struct packed {
        logic        version;
        logic        armed;
        logic        drained;
        logic        late;
        logic [15:0] count;
        logic [6:0]  in_level;
        logic [6:0]  out_level;
    } snapshot_t;

endpackage
