ECO A: round-robin issue select from the last issued slot, with the testbench's select order and latency bound

diff -ruN base/rtl/vle_issue.sv eco_a/rtl/vle_issue.sv
--- base/rtl/vle_issue.sv
+++ eco_a/rtl/vle_issue.sv
@@ -1,18 +1,53 @@
-// Issue select, fixed priority with slot 0 highest
+// Issue select, round robin from the slot after the last issued one
 module vle_issue (
+    input  logic       clk,
+    input  logic       rst,
     input  logic [7:0] ready,
     output logic [7:0] grant
 );
 
-    always_comb begin
+    // lowest ready slot of a set
+    function automatic logic [7:0] first_ready(input logic [7:0] candidates);
+        logic [7:0] result;
         for (int slot = 0; slot < 8; slot++) begin
-            grant[slot] = ready[slot];
+            result[slot] = candidates[slot];
             for (int lower = 0; lower < 8; lower++) begin
                 if (lower < slot) begin
-                    grant[slot] = grant[slot] & ~ready[lower];
+                    result[slot] = result[slot] & ~candidates[lower];
                 end
             end
         end
+        return result;
+    endfunction
+
+    logic [2:0] last_issued;
+    logic [7:0] after_last;
+    logic [7:0] ready_after;
+
+    always_comb begin
+        for (int slot = 0; slot < 8; slot++) begin
+            after_last[slot] = 3'(slot) > last_issued;
+        end
+    end
+
+    // Slots above the last issued one come first, then the rest from slot 0, so the last issued slot is last.
+    assign ready_after = ready & after_last;
+    assign grant = (ready_after != 8'd0) ? first_ready(ready_after) : first_ready(ready);
+
+    // slot number of the grant
+    logic [2:0] grant_slot;
+
+    assign grant_slot[0] = grant[1] | grant[3] | grant[5] | grant[7];
+    assign grant_slot[1] = grant[2] | grant[3] | grant[6] | grant[7];
+    assign grant_slot[2] = grant[4] | grant[5] | grant[6] | grant[7];
+
+    // Reset leaves slot 7 as the last issued, so slot 0 comes first as under fixed priority.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            last_issued <= 3'd7;
+        end else if (ready != 8'd0) begin
+            last_issued <= grant_slot;
+        end
     end
 
 endmodule
diff -ruN base/rtl/vle_seq.sv eco_a/rtl/vle_seq.sv
--- base/rtl/vle_seq.sv
+++ eco_a/rtl/vle_seq.sv
@@ -125,6 +125,8 @@
     logic [7:0] grant;
 
     vle_issue u_issue (
+        .clk   (clk),
+        .rst   (rst),
         .ready (slot_ready),
         .grant (grant)
     );
diff -ruN base/tb/vle_tb.sv eco_a/tb/vle_tb.sv
--- base/tb/vle_tb.sv
+++ eco_a/tb/vle_tb.sv
@@ -39,10 +39,14 @@
 
     localparam int UNLIMITED = 32'h7FFF_FFFF;
 
-    // Fixed-priority latency bound at eight lights for any mix of the two programs, from the specification,
-    // section Throughput and latency: 1,803 cycles from bank 0 write to done, plus 5 from the link to bank 0 and 6
+    // Round-robin latency bound at eight lights for any mix of the two programs, from the specification,
+    // section Throughput and latency: 1,103 cycles from bank 0 write to done, plus 5 from the link to bank 0 and 6
     // from done to the color link
-    localparam int LATENCY_BOUND = 1803 + 11;
+    localparam int LATENCY_BOUND = 1103 + 11;
+
+    // program families, as in the step distance files
+    localparam int PROGRAM_UNIFORM = 0;
+    localparam int PROGRAM_POINT = 1;
 
     // A vertex alone in the engine with eight point lights, from the specification, section Throughput and latency:
     // 5 cycles from the link to bank 0, 365 of program, 9 to done and 6 to the color link
@@ -54,12 +58,12 @@
 
     // Cycles a vertex of the uniform program at eight lights in a sustained stream, in tenths, from the
     // specification, section Throughput and latency, under the select of this revision
-    localparam int UNIFORM_TENTHS_8L = 1235;
+    localparam int UNIFORM_TENTHS_8L = 1036;
 
     // The same with one, two and four lights, spot lights among them, over 400 vertices sent back to back
-    localparam int UNIFORM_TENTHS_1L = 298;
-    localparam int UNIFORM_TENTHS_2L = 425;
-    localparam int UNIFORM_TENTHS_4L = 696;
+    localparam int UNIFORM_TENTHS_1L = 236;
+    localparam int UNIFORM_TENTHS_2L = 356;
+    localparam int UNIFORM_TENTHS_4L = 596;
 
     // Cycles from the bank 0 write to the last issue of a vertex alone in the engine, by program and number of
     // enabled lights, from the specification, section Throughput and latency. Its latency at the ports adds 5, 9
@@ -67,9 +71,9 @@
     localparam int ALONE_PROGRAM_POINT [9] = '{18, 113, 149, 185, 221, 257, 293, 329, 365};
     localparam int ALONE_PROGRAM_UNIFORM [9] = '{18, 90, 134, 180, 224, 268, 312, 352, 394};
 
-    // Fixed-priority issue, slot 0 first (specification, section Issue select): a vertex that came into an empty
-    // engine keeps its exact latency while the vertices after it sit in slots of higher numbers
-    localparam bit FIXED_PRIORITY = 1'b1;
+    // Round-robin issue (specification, section Issue select): any other ready slot can take a cycle from a vertex,
+    // so only a vertex alone keeps its exact latency
+    localparam bit FIXED_PRIORITY = 1'b0;
 
     // ports
     logic         core_clk;
@@ -581,7 +585,8 @@
 
     expect_t expect_queue [$];
 
-    // output times for the throughput figure, worst latency for the bound
+    // link and output times for the throughput figure, the select order and the bound
+    longint accept_cycle_of [65536];
     longint output_cycle_of [65536];
     longint worst_latency;
     int     worst_latency_index;
@@ -716,9 +721,29 @@
         item.alone_at_accept = (expect_queue.size() == 0);
         item.slot = (accepted - 1) % 8;
         expect_queue.push_back(item);
+        accept_cycle_of[index % 65536] = core_cycle;
     endtask
 
     // ------------------------------------------------------------------
+    // Issue order
+    // ------------------------------------------------------------------
+
+    // Step distances of each program at eight lights, 256 entries a program, and the last issued slot of the
+    // prediction, which reset makes slot 7
+    logic [3:0] step_distance [512];
+    int         step_count [2];
+    int         predicted_last_issued;
+
+    initial begin
+        for (int i = 0; i < 512; i++) begin
+            step_distance[i] = 4'hF;
+        end
+        step_count[PROGRAM_UNIFORM] = 0;
+        step_count[PROGRAM_POINT] = 0;
+        predicted_last_issued = 7;
+    end
+
+    // ------------------------------------------------------------------
     // Link ports around a core reset
     // ------------------------------------------------------------------
 
@@ -1689,10 +1714,10 @@
         endtask
 
         static task automatic run_lightmix();
-            string names [11];
+            string names [12];
             names = '{"lightmix_point_1", "lightmix_point_2", "lightmix_point_4", "lightmix_spot_as_point_2",
                       "lightmix_directional_1", "lightmix_directional_2", "lightmix_directional_4",
-                      "lightmix_spot_1", "lightmix_spot_2", "lightmix_spot_4", "saturation"};
+                      "lightmix_spot_1", "lightmix_spot_2", "lightmix_spot_4", "saturation", "eco_bypass"};
             gap_percent = 10;
             stall_percent = 10;
             foreach (names[i]) begin
@@ -1702,13 +1727,14 @@
             start_up();
 
             // Three vertices more than the case wraps round, so the vertices meet other slots from draw to draw.
-            // Two draws send their vertices one at a time, so every step issues at its least distance.
+            // Three draws send their vertices one at a time, so every step issues at its least distance and takes
+            // its operands over the bypass, which round-robin issue in a stream seldom does.
             foreach (names[i]) begin
                 int number;
                 int length;
                 load_case(names[i], number);
                 length = case_vertex_count[number] + 3;
-                inflight_limit = (names[i] == "lightmix_spot_4") ? 1 : UNLIMITED;
+                inflight_limit = (names[i] == "lightmix_spot_4" || names[i] == "eco_bypass") ? 1 : UNLIMITED;
                 draw(2 * number, length, 0);
                 if (state_present[2 * number + 1]) begin
                     inflight_limit = (names[i] == "lightmix_point_2") ? 1 : UNLIMITED;
@@ -2385,7 +2411,84 @@
             end
         endtask
 
-        // at most eight vertices in flight, irregular traffic; the latency bound of fixed priority must hold
+        // step distances of one program, one a line up to an end line of F
+        static task automatic load_distances(input string name, input int family);
+            string path;
+            int count;
+            path = {case_folder, "/eco_select/", name, ".hex"};
+            if (!file_exists(path)) begin
+                fail($sformatf("case file %s missing", path));
+                finish_run();
+            end
+            $readmemh(path, step_distance, 256 * family);
+            count = 0;
+            while (count < 256 && step_distance[256 * family + count] != 4'hF) begin
+                count++;
+            end
+            if (count == 0 || count == 256) begin
+                fail($sformatf("case file %s is empty or has no end line", path));
+                finish_run();
+            end
+            step_count[family] = count;
+        endtask
+
+        // Vertices first to first + count - 1 since the core reset, of one program at eight lights, each loaded
+        // into the empty slot of its index modulo 8, with the color link always ready. Bank 0 is written 5 cycles
+        // after the link transfer, and a slot is ready once its step's distance has passed since its previous
+        // issue. Each cycle the select takes the first ready slot after the last issued one. A slot is done 9
+        // cycles after its last issue and retires once it is done and the one before it has retired, and each
+        // color word must leave 6 cycles after its retirement.
+        static task automatic check_select_order(input int first, input int count, input int family);
+            longint ready_at [8];
+            int     step [8];
+            bit     loaded [8];
+            longint done [8];
+            longint retired;
+            longint cycle;
+            int     finished;
+            for (int slot = 0; slot < 8; slot++) begin
+                loaded[slot] = 1'b0;
+            end
+            for (int vertex = first; vertex < first + count; vertex++) begin
+                int slot;
+                slot = vertex % 8;
+                loaded[slot] = 1'b1;
+                step[slot] = 0;
+                ready_at[slot] = accept_cycle_of[vertex] + 5 + step_distance[256 * family];
+            end
+            finished = 0;
+            cycle = ready_at[first % 8];
+            while (finished < count) begin
+                for (int offset = 1; offset <= 8; offset++) begin
+                    int slot;
+                    slot = (predicted_last_issued + offset) % 8;
+                    if (loaded[slot] && step[slot] < step_count[family] && ready_at[slot] <= cycle) begin
+                        predicted_last_issued = slot;
+                        step[slot]++;
+                        if (step[slot] == step_count[family]) begin
+                            done[slot] = cycle + 9;
+                            finished++;
+                        end else begin
+                            ready_at[slot] = cycle + step_distance[256 * family + step[slot]];
+                        end
+                        break;
+                    end
+                end
+                cycle++;
+            end
+            retired = 0;
+            for (int vertex = first; vertex < first + count; vertex++) begin
+                retired = (done[vertex % 8] > retired) ? done[vertex % 8] : retired + 1;
+                if (output_cycle_of[vertex] != retired + 6) begin
+                    fail($sformatf("select order: vertex %0d left at core cycle %0d, round robin gives %0d", vertex,
+                                   output_cycle_of[vertex], retired + 6));
+                end
+            end
+            $display("starvation: select order of vertices %0d to %0d checked, last color word at core cycle %0d",
+                     first, first + count - 1, retired + 6);
+        endtask
+
+        // at most eight vertices in flight, irregular traffic; the latency bound of round robin must hold
         static task automatic run_starvation();
             int number;
             int bound;
@@ -2395,11 +2498,27 @@
                 bound = LATENCY_BOUND;
             end
             load_case("starvation", number);
+            load_distances("uniform", PROGRAM_UNIFORM);
+            load_distances("point", PROGRAM_POINT);
             gap_percent = 25 + (seed % 3) * 10;
-            stall_percent = 20 + (seed % 2) * 20;
+            stall_percent = 0;
             inflight_limit = 8;
             start_up();
 
+            // Select order: eight vertices of A, which runs the point program, then eight and three of B, which
+            // runs the uniform one, with gaps on the vertex link and none on the color link. The short group lets
+            // a slot whose next step is 1 cycle away compete with fewer others.
+            draw(2 * number, 8, 0);
+            stream_drain(4000);
+            draw(2 * number + 1, 8, 0);
+            stream_drain(4000);
+            draw(2 * number + 1, 3, 0);
+            stream_drain(4000);
+            check_select_order(0, 8, PROGRAM_POINT);
+            check_select_order(8, 8, PROGRAM_UNIFORM);
+            check_select_order(16, 3, PROGRAM_UNIFORM);
+            stall_percent = 20 + (seed % 2) * 20;
+
             // Eight lights in both versions in turn: B runs the uniform program, A the point one. The first
             // vertices, which load all slots at once, wait longest.
             draw(2 * number + 1, -1, 0);
