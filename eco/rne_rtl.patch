--- a/rtl/bcu_mac_control.sv
+++ b/rtl/bcu_mac_control.sv
@@ -22,6 +22,7 @@
   output logic [1:0]  operand_alpha,
   output logic [1:0]  operand_index,
   output logic        accumulate_first,
+  output logic [5:0]  target,
 
   input  logic [63:0] accumulator_0,
   input  logic [63:0] accumulator_1,
@@ -37,7 +38,6 @@
 );
 
   logic [15:0] block;
-  logic [5:0]  target;
   logic [2:0]  slot;
   logic [2:0]  step;
   logic        target_first;
--- a/rtl/bcu_target_fetch.sv
+++ b/rtl/bcu_target_fetch.sv
@@ -7,6 +7,7 @@
   input  logic [15:0] block_count,
 
   input  logic        target_swap,
+  input  logic        fetch_hold,
   output logic        fetch_ready,
 
   output logic        read_valid_0,
@@ -51,8 +52,10 @@
   logic [32:0] factor_next;
 
   // lane 0 reads W[2 step][j] for 2 step < k, lane 1 reads W[2 step + 1][j]
-  // for 2 step + 1 < k and then q_j and both words of mu(q_j). Lane 0's bank
-  // stays idle in step ceil(k / 2), which is the read kept for init_j.
+  // for 2 step + 1 < k and then q_j and both words of mu(q_j). The sequence
+  // waits out fetch_hold, which leaves lane 0's bank free for the init_j read
+  // two cycles after the swap. Lane 0's idle step ceil(k / 2) would come too
+  // late for the target's first accumulate.
   assign even_words = 3'((source_count + 4'd1) >> 1);
   assign odd_words = 3'(source_count >> 1);
   assign last_step = odd_words + 3'd2;
@@ -108,7 +111,7 @@
           end
         end
       end
-      else if (!fetch_ready && !capture_last && block != block_count) begin
+      else if (!fetch_ready && !capture_last && !fetch_hold && block != block_count) begin
         active <= 1'b1;
       end
       if (capture_last) begin
--- a/rtl/bcu_tile.sv
+++ b/rtl/bcu_tile.sv
@@ -125,6 +125,10 @@
   logic [32:0] sum_factor;
   logic        sum_last;
   logic        final_accumulate;
+  logic [5:0]  mac_target;
+  logic        round;
+  logic [3:1]  swap_history;
+  logic [27:0] start_value_0;
 
   logic        write_valid_0;
   logic        write_half_0;
@@ -191,7 +195,10 @@
     .mac_release          (mac_release),
     .half_ready           (half_ready),
     .half_free            (half_free),
-    .operation_finish     (operation_finish)
+    .operation_finish     (operation_finish),
+    .init_read            (round && swap_history[2]),
+    .init_target          (mac_target),
+    .round                (round)
   );
 
   // input stage
@@ -328,6 +335,7 @@
     .target_count   (target_count),
     .block_count    (block_count),
     .target_swap    (target_swap),
+    .fetch_hold     (swap_history[1]),
     .fetch_ready    (fetch_ready),
     .read_valid_0   (fetch_read_valid_0),
     .read_address_0 (fetch_read_address_0),
@@ -364,6 +372,7 @@
     .operand_alpha    (operand_alpha),
     .operand_index    (operand_index),
     .accumulate_first (accumulate_first),
+    .target           (mac_target),
     .accumulator_0    (accumulator_0),
     .accumulator_1    (accumulator_1),
     .target_modulus   (target_modulus),
@@ -376,9 +385,25 @@
     .final_accumulate (final_accumulate)
   );
 
+  // first issue of each target, one to three cycles on
+  always_ff @(posedge gated_clk) begin
+    if (bc_reset) begin
+      swap_history <= 3'd0;
+    end
+    else begin
+      swap_history <= {swap_history[2:1], target_swap};
+    end
+  end
+
+  // lane 0's start value, init_j while ROUND is set. It is loaded before
+  // every target's first accumulate, so it needs no reset.
+  always_ff @(posedge gated_clk) begin
+    if (swap_history[3]) begin
+      start_value_0 <= round ? bank_data_0[27:0] : 28'd0;
+    end
+  end
+
   // MAC lanes
-  // the round-to-nearest change feeds init_j into lane 0's start value,
-  // which is zero for both lanes in the base revision
   bcu_mac_lane u_lane_0 (
     .clk              (gated_clk),
     .weight_load      (weight_load_0),
@@ -391,7 +416,7 @@
     .operand_index    (operand_index),
     .read_data        (read_data_0),
     .accumulate_first (accumulate_first),
-    .start_value      (64'd0),
+    .start_value      ({36'd0, start_value_0}),
     .accumulator      (accumulator_0)
   );
 
--- a/rtl/bcu_tile_control.sv
+++ b/rtl/bcu_tile_control.sv
@@ -20,6 +20,8 @@
 
   input  logic        fetch_read_valid_0,
   input  logic [7:0]  fetch_read_address_0,
+  input  logic        init_read,
+  input  logic [5:0]  init_target,
   input  logic        fetch_read_valid_1,
   input  logic [7:0]  fetch_read_address_1,
   output logic        bank_enable_0,
@@ -41,7 +43,8 @@
   output logic [1:0]  half_ready,
   output logic [1:0]  half_free,
 
-  input  logic        operation_finish
+  input  logic        operation_finish,
+  output logic        round
 );
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
@@ -50,10 +53,12 @@
 
   localparam logic [1:0] COMMAND_BANK_0 = 2'd0;
   localparam logic [1:0] COMMAND_BANK_1 = 2'd1;
+  localparam logic [1:0] COMMAND_CONFIG = 2'd2;
   localparam logic [1:0] COMMAND_START = 2'd3;
 
   localparam logic [7:0] SOURCE_BASE = 8'd180;
   localparam logic [5:0] SOURCE_WORDS = 6'd44;
+  localparam logic [7:0] INIT_BASE = 8'd144;
 
   logic        command_valid;
   logic [1:0]  command_code;
@@ -141,6 +146,16 @@
     end
   end
 
+  // round-to-nearest enable, configuration word 0
+  always_ff @(posedge gated_clk) begin
+    if (bc_reset) begin
+      round <= 1'b0;
+    end
+    else if (command_taken && command_code == COMMAND_CONFIG && command_address[3:0] == 4'd0) begin
+      round <= command_data[0];
+    end
+  end
+
   // source constant load
   always_ff @(posedge gated_clk) begin
     if (bc_reset) begin
@@ -174,7 +189,10 @@
       bank_address_0 = SOURCE_BASE + {2'd0, load_index};
     end
     else if (running) begin
-      bank_enable_0 = fetch_read_valid_0;
+      bank_enable_0 = fetch_read_valid_0 || init_read;
+      if (init_read) begin
+        bank_address_0 = INIT_BASE + {2'd0, init_target};
+      end
     end
   end
 
@@ -251,6 +269,14 @@
     end
   end
 
+  // the init_j read takes the cycle before the prefetch starts
+  always_ff @(posedge gated_clk) begin
+    if (checks_armed && !bc_reset && running) begin
+      init_read_alone: assert (!(init_read && fetch_read_valid_0))
+        else $error("init_j read and target fetch on lane 0's bank in one cycle");
+    end
+  end
+
   // commands arrive only while the tile is idle
   always_ff @(posedge gated_clk) begin
     if (checks_armed && !bc_reset && command_valid) begin
