// Issue select, fixed priority with slot 0 highest
module vle_issue (
    input  logic [7:0] ready,
    output logic [7:0] grant
);

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            grant[slot] = ready[slot];
            for (int lower = 0; lower < 8; lower++) begin
                if (lower < slot) begin
                    grant[slot] = grant[slot] & ~ready[lower];
                end
            end
        end
    end

endmodule
