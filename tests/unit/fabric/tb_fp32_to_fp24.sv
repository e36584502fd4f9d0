// Converter against vectors written from the model
module tb_fp32_to_fp24;

    logic [55:0] vectors [200000];
    logic [31:0] value;
    logic [23:0] result;
    string       path;
    int          count;
    int          errors;

    vle_fp32_to_fp24 u_convert (
        .value  (value),
        .result (result)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("TEST FAILED no +vectors file");
            $finish;
        end
        for (int i = 0; i < 200000; i++) begin
            vectors[i] = '0;
        end
        $readmemh(path, vectors);
        count = 0;
        errors = 0;
        while (count < 200000 && vectors[count] != 56'hFF_FFFF_FFFF_FFFF) begin
            value = vectors[count][55:24];
            #1;
            if (result !== vectors[count][23:0]) begin
                errors++;
                if (errors < 10) begin
                    $display("ERROR %h gave %h, model %h", value, result, vectors[count][23:0]);
                end
            end
            count++;
        end
        if (count == 0 || count == 200000) begin
            $display("TEST FAILED vector list empty or without its end line");
        end else if (errors != 0) begin
            $display("TEST FAILED fp32_to_fp24: %0d of %0d vectors wrong", errors, count);
        end else begin
            $display("TEST PASSED fp32_to_fp24: %0d vectors", count);
        end
        $finish;
    end

endmodule
