ECO B: the sticky SATURATED flag in FLAGS, with the testbench's saturation_flag run, on top of ECO A

diff -ruN eco_a/design.json eco_b/design.json
--- eco_a/design.json
+++ eco_b/design.json
@@ -76,7 +76,8 @@
       "+test=ahb +seed=6",
       "+test=numeric +seed=7",
       "+test=starvation +seed=9",
-      "+test=starvation +seed=10"
+      "+test=starvation +seed=10",
+      "+test=saturation_flag +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN eco_a/rtl/vle.sv eco_b/rtl/vle.sv
--- eco_a/rtl/vle.sv
+++ eco_b/rtl/vle.sv
@@ -119,6 +119,7 @@
     logic                 spec_version;
     logic [7:0]           spec_address;
     logic [31:0]          spec_data;
+    logic                 saturate_event;
 
     vle_core_ctl u_core_ctl (
         .clk                      (core_clk),
@@ -148,7 +149,8 @@
         .spec_face                (spec_face),
         .spec_version             (spec_version),
         .spec_address             (spec_address),
-        .spec_data                (spec_data)
+        .spec_data                (spec_data),
+        .saturate_event           (saturate_event)
     );
 
     // input FIFO and conversion
@@ -454,10 +456,7 @@
         .wb_dst    (sfu_wb_dst),
         .wb_data   (sfu_wb_data),
         .res_data  (sfu_res_data),
-        // saturation events are not used in this revision
-        /* verilator lint_off PINCONNECTEMPTY */
-        .sat_event ()
-        /* verilator lint_on PINCONNECTEMPTY */
+        .sat_event (saturate_event)
     );
 
     // specular lookup and its RAMs, index {face, version}
diff -ruN eco_a/rtl/vle_ahb.sv eco_b/rtl/vle_ahb.sv
--- eco_a/rtl/vle_ahb.sv
+++ eco_b/rtl/vle_ahb.sv
@@ -128,6 +128,7 @@
     logic        status_armed;
     logic        status_drained;
     logic        status_late;
+    logic        status_saturated;
     logic [15:0] status_count;
     logic [6:0]  status_in_level;
     logic [6:0]  status_out_level;
@@ -294,6 +295,7 @@
         flags_value = 32'd0;
         flags_value[FLAG_LATE] = status_late;
         flags_value[FLAG_LOST] = lost;
+        flags_value[FLAG_SATURATED] = status_saturated;
     end
 
     always_comb begin
@@ -468,6 +470,7 @@
             status_armed <= 1'b0;
             status_drained <= 1'b0;
             status_late <= 1'b0;
+            status_saturated <= 1'b0;
             status_count <= 16'd0;
             status_in_level <= 7'd0;
             status_out_level <= 7'd0;
@@ -476,6 +479,7 @@
             status_armed <= snapshot.armed;
             status_drained <= snapshot.drained;
             status_late <= snapshot.late;
+            status_saturated <= snapshot.saturated;
             status_count <= snapshot.count;
             status_in_level <= snapshot.in_level;
             status_out_level <= snapshot.out_level;
diff -ruN eco_a/rtl/vle_core_ctl.sv eco_b/rtl/vle_core_ctl.sv
--- eco_a/rtl/vle_core_ctl.sv
+++ eco_b/rtl/vle_core_ctl.sv
@@ -45,7 +45,10 @@
     output logic                          spec_face,
     output logic                          spec_version,
     output logic [7:0]                    spec_address,
-    output logic [31:0]                   spec_data
+    output logic [31:0]                   spec_data,
+
+    // attenuation reciprocal of zero
+    input  logic                          saturate_event
 );
 
     import vle_fabric_pkg::*;
@@ -252,6 +255,19 @@
         end
     end
 
+    // Sticky SATURATED flag. A saturation in the cycle that executes its CLEAR wins, so no event is lost.
+    logic saturated;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            saturated <= 1'b0;
+        end else if (saturate_event) begin
+            saturated <= 1'b1;
+        end else if (execute_clear && command_held.data[FLAG_SATURATED]) begin
+            saturated <= 1'b0;
+        end
+    end
+
     // vertices in flight per version
     logic [1:0][7:0] in_flight;
     logic            drained;
@@ -330,6 +346,7 @@
             snapshot.armed <= armed;
             snapshot.drained <= drained;
             snapshot.late <= late;
+            snapshot.saturated <= saturated;
             snapshot.count <= accepted_count;
             snapshot.in_level <= in_fifo_level;
             snapshot.out_level <= out_fifo_level;
diff -ruN eco_a/rtl/vle_fabric_pkg.sv eco_b/rtl/vle_fabric_pkg.sv
--- eco_a/rtl/vle_fabric_pkg.sv
+++ eco_b/rtl/vle_fabric_pkg.sv
@@ -14,6 +14,7 @@
     // FLAGS register bits
     localparam int FLAG_LATE = 0;
     localparam int FLAG_LOST = 1;
+    localparam int FLAG_SATURATED = 2;
 
     // Held by the fabric while the request is high. Address: {face, index} for CMD_SPEC,
     // the config target in bit 0 for CMD_CONFIG. Data: table entry, config value, K, or FLAGS clear mask.
@@ -23,8 +24,9 @@
         logic [31:0] data;
     } command_t;
 
-    // Held by the core while the request is high
+    // Held by the core while the request is high. SATURATED comes first so that the other fields keep their bits.
     typedef struct packed {
+        logic        saturated;
         logic        version;
         logic        armed;
         logic        drained;
diff -ruN eco_a/rtl/vle_sfu.sv eco_b/rtl/vle_sfu.sv
--- eco_a/rtl/vle_sfu.sv
+++ eco_b/rtl/vle_sfu.sv
@@ -338,7 +338,6 @@
     logic              stage4_write;
     logic [2:0]        stage4_slot;
     logic [3:0]        stage4_dst;
-    logic [1:0]        stage4_func;
     logic [30:0]       stage4_value;
     logic signed [9:0] stage4_base;
     logic [1:0]        stage4_special;
@@ -355,7 +354,6 @@
     always_ff @(posedge clk) begin
         stage4_slot <= stage3_slot;
         stage4_dst <= stage3_dst;
-        stage4_func <= stage3_func;
         stage4_value <= value;
         stage4_base <= stage3_base;
         stage4_special <= stage3_special;
@@ -381,7 +379,6 @@
     logic        stage5_write;
     logic [2:0]  stage5_slot;
     logic [3:0]  stage5_dst;
-    logic        stage5_saturating;
     logic [15:0] stage5_significand;
     logic        stage5_round;
     logic        stage5_sticky;
@@ -405,7 +402,6 @@
     always_ff @(posedge clk) begin
         stage5_slot <= stage4_slot;
         stage5_dst <= stage4_dst;
-        stage5_saturating <= stage4_func == FUNC_RCP || stage4_func == FUNC_RSQ;
         stage5_significand <= normalized[30:15];
         stage5_round <= normalized[14];
         stage5_sticky <= sticky;
@@ -454,7 +450,9 @@
     assign wb_wen = stage5_write;
     assign wb_slot = stage5_slot;
     assign wb_dst = stage5_dst;
-    assign sat_event = stage5_write & stage5_saturating & (stage5_special == SPECIAL_MAX || (stage5_special == SPECIAL_NONE && result_max));
+
+    // An RCP returns MAX exactly for a zero argument, so its saturation is known from the input register.
+    assign sat_event = in_write & (in_func == FUNC_RCP) & zero;
 
     // result register
     always_ff @(posedge clk) begin
diff -ruN eco_a/tb/vle_tb.sv eco_b/tb/vle_tb.sv
--- eco_a/tb/vle_tb.sv
+++ eco_b/tb/vle_tb.sv
@@ -33,6 +33,9 @@
     localparam logic [31:0] STATUS_LOST = 32'h0000_0040;
     localparam logic [31:0] STATUS_RESERVED = 32'h0000_FF00;
 
+    // FLAGS fields
+    localparam logic [31:0] FLAG_SATURATED = 32'h0000_0004;
+
     // bus response expectations
     localparam int EXPECT_OKAY = 0;
     localparam int EXPECT_ERROR = 1;
@@ -44,6 +47,10 @@
     // from done to the color link
     localparam int LATENCY_BOUND = 1103 + 11;
 
+    // A vertex alone in the engine whose first program light saturates under the point program, from the
+    // specification, section Saturation flag: the flag is set at the 69th core edge after the link transfer
+    localparam int SATURATION_EDGE = 69;
+
     // program families, as in the step distance files
     localparam int PROGRAM_UNIFORM = 0;
     localparam int PROGRAM_POINT = 1;
@@ -2488,6 +2495,156 @@
                      first, first + count - 1, retired + 6);
         endtask
 
+        // poll until (FLAGS & mask) == value
+        static task automatic flags_wait(input logic [31:0] mask, input logic [31:0] value, input int limit_cycles,
+                                         input string what);
+            logic [31:0] flags;
+            longint start;
+            start = hclk_cycle;
+            forever begin
+                bus_read(ADDRESS_FLAGS, flags, EXPECT_OKAY);
+                if ((flags & mask) == value) begin
+                    return;
+                end
+                if (hclk_cycle - start > limit_cycles) begin
+                    fail($sformatf("FLAGS 0x%08h: no %s after %0d hclk cycles", flags, what, limit_cycles));
+                    finish_run();
+                end
+            end
+        endtask
+
+        // FLAGS after every vertex has left and a change in the core has had 12 hclk cycles to reach it
+        static task automatic flags_settled(input logic [31:0] value, input logic [31:0] mask);
+            stream_drain(20000);
+            repeat (14) @(posedge hclk);
+            bus_read_check(ADDRESS_FLAGS, value, mask);
+        endtask
+
+        // One vertex of A alone, sent so that its saturation falls offset core edges after the edge that executes
+        // a CLEAR of SATURATED. The CLEAR executes at the fourth core edge after its write completes. The write is
+        // placed so that it completes at least 100 ps away from every core edge, which leaves no doubt about the
+        // edge at which the first synchronizer flop takes the request. The set wins in a shared cycle, so the flag
+        // must end set for offset 0 and later.
+        static task automatic clear_meets_set(input int offset);
+            longint address_edge;
+            longint clear_edge;
+            longint transfer_edge;
+            longint period_ps;
+            longint complete_ps;
+            longint next_core_edge;
+            int     index;
+            period_ps = core_high_ps + core_low_ps;
+            address_edge = hclk_cycle + 40;
+            forever begin
+                complete_ps = hclk_offset_ps + 2500 * (address_edge + 1);
+                next_core_edge = (complete_ps - core_low_ps) / period_ps + 1;
+                if (core_low_ps + next_core_edge * period_ps - complete_ps >= 100 &&
+                    complete_ps - (core_low_ps + (next_core_edge - 1) * period_ps) >= 100) begin
+                    break;
+                end
+                address_edge++;
+            end
+            clear_edge = next_core_edge + 3;
+            transfer_edge = clear_edge + offset - SATURATION_EDGE;
+            if (transfer_edge < core_cycle + 4) begin
+                fail("bench: clear_meets_set planned a vertex in the past");
+                finish_run();
+            end
+
+            // the vertex, then the CLEAR
+            index = offered;
+            wait (core_cycle == transfer_edge - 1);
+            #10ps;
+            release_limit = offered + 1;
+            wait (hclk_cycle == address_edge);
+            bus_queue.delete();
+            bus_queue.push_back(transfer(ADDRESS_FLAGS, 1'b1, FLAG_SATURATED, EXPECT_OKAY));
+            bus_queue[0].expect_waits = 0;
+            bus_run();
+            if (accept_cycle_of[index] != transfer_edge) begin
+                fail($sformatf("bench: vertex %0d taken at core edge %0d, planned for %0d", index,
+                               accept_cycle_of[index], transfer_edge));
+            end
+            flags_settled((offset >= 0) ? FLAG_SATURATED : 32'h0, FLAG_SATURATED);
+            $display("saturation_flag: saturation %0d core edges after the CLEAR's edge %0d checked", offset,
+                     clear_edge);
+        endtask
+
+        // SATURATED under B and A, held, cleared, a set and a clear in one cycle, and each reset alone
+        static task automatic run_saturation_flag();
+            int number;
+            int a;
+            int b;
+            int length;
+            load_case("eco_saturation", number);
+            a = 2 * number;
+            b = 2 * number + 1;
+            length = case_vertex_count[number];
+            gap_percent = 20;
+            stall_percent = 10;
+            start_up();
+            bus_read_check(ADDRESS_FLAGS, 32'h0, 32'hFFFF_FFFF);
+
+            // B has RSQ results of MAX, attenuation sums of 2^-126 and zero rows beyond its two lights, and sets
+            // nothing. A sets the flag at its first vertex.
+            draw(b, length, 0);
+            flags_settled(32'h0, FLAG_SATURATED);
+            draw(a, length, 0);
+            flags_wait(FLAG_SATURATED, FLAG_SATURATED, 4000, "SATURATED set");
+
+            // held through B and through a FLAGS write that clears only LATE and LOST
+            draw(b, length, 0);
+            bus_write(ADDRESS_FLAGS, 32'h0000_0003, EXPECT_OKAY);
+            flags_settled(FLAG_SATURATED, 32'hFFFF_FFFF);
+
+            // cleared by a write of its bit while B runs, and not set again by B
+            draw(b, length, 0);
+            bus_write(ADDRESS_FLAGS, FLAG_SATURATED, EXPECT_OKAY);
+            flags_wait(FLAG_SATURATED, 32'h0, 4000, "SATURATED cleared");
+            flags_settled(32'h0, 32'hFFFF_FFFF);
+
+            // a set and a clear in one cycle, and the cycles around it
+            gap_percent = 0;
+            draw(a, 0, 0);
+            clear_meets_set(0);
+            clear_meets_set(-1);
+            clear_meets_set(1);
+            clear_meets_set(-2);
+            clear_meets_set(2);
+            gap_percent = 20;
+
+            // Core reset alone while A runs. FLAGS shows the last snapshot's SATURATED in the reset and in the
+            // first access after it, and the first snapshot after the reset shows it clear.
+            draw(a, -1, 0);
+            repeat (200) @(posedge core_clk);
+            flags_wait(FLAG_SATURATED, FLAG_SATURATED, 4000, "SATURATED set");
+            core_reset_assert();
+            repeat (8) @(posedge hclk);
+            bus_read_check(ADDRESS_FLAGS, FLAG_SATURATED, 32'hFFFF_FFFF);
+            repeat (20) @(posedge core_clk);
+            core_reset_release();
+            repeat (3) @(posedge core_clk);
+            @(posedge hclk);
+            bus_read_check(ADDRESS_FLAGS, FLAG_SATURATED, 32'hFFFF_FFFF);
+            wait_writable();
+            bus_read_check(ADDRESS_FLAGS, 32'h0, 32'hFFFF_FFFF);
+
+            // Fabric reset alone while B runs, with SATURATED set in the core. FLAGS reads it clear from the first
+            // access after the reset until the first snapshot, and set after it, because the core kept it.
+            draw(a, length, 0);
+            flags_settled(FLAG_SATURATED, 32'hFFFF_FFFF);
+            draw(b, -1, 0);
+            repeat (200) @(posedge core_clk);
+            fabric_reset_pulse(4);
+            bus_read_check(ADDRESS_FLAGS, 32'h0, 32'hFFFF_FFFF);
+            wait_writable();
+            bus_read_check(ADDRESS_FLAGS, FLAG_SATURATED, 32'hFFFF_FFFF);
+            bus_write(ADDRESS_FLAGS, FLAG_SATURATED, EXPECT_OKAY);
+            flags_wait(FLAG_SATURATED, 32'h0, 4000, "SATURATED cleared after the fabric reset");
+            repeat (200) @(posedge core_clk);
+            run_end();
+        endtask
+
         // at most eight vertices in flight, irregular traffic; the latency bound of round robin must hold
         static task automatic run_starvation();
             int number;
@@ -2581,6 +2738,7 @@
             "ahb": host::run_ahb();
             "numeric": host::run_numeric();
             "starvation": host::run_starvation();
+            "saturation_flag": host::run_saturation_flag();
             default: begin
                 fail($sformatf("unknown test %s", test_name));
             end
