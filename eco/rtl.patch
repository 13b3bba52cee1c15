diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -21,7 +21,7 @@
   output logic        control_run,
   output logic        control_hold,
   output logic        config_in_reset,
-  input  logic [9:0]  core_status,
+  input  logic [11:0] core_status,
   input  logic [15:0] core_pass_cycles,
   input  logic [31:0] core_batch_count
 );
@@ -31,7 +31,7 @@
   localparam logic [7:0] STATUS_INDEX = 8'h02;
   localparam logic [7:0] PASS_CYCLES_INDEX = 8'h03;
   localparam logic [7:0] BATCH_COUNT_INDEX = 8'h04;
-  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h01, 8'(DOT_UNITS)};
+  localparam logic [31:0] ID_VALUE = {16'h4D4C, 8'h02, 8'(DOT_UNITS)};
 
   // Crossing signals
   logic        pull_request;
@@ -43,7 +43,7 @@
   logic        status_request_sync;
   logic        status_idle;
   logic        status_idle_sync;
-  logic [57:0] status_hold;
+  logic [59:0] status_hold;
   logic        reset_notice;
   logic        core_in_reset;
   logic        reset_echo_sync;
@@ -131,8 +131,8 @@
   logic [1:0]  control_value;
   logic        status_valid;
   logic        status_shown;
-  logic [57:0] status_shadow;
-  logic [9:0]  status_bits;
+  logic [59:0] status_shadow;
+  logic [11:0] status_bits;
   logic [15:0] pass_cycles;
   logic [31:0] batch_count;
   logic [31:0] read_value;
@@ -157,7 +157,7 @@
 
   // Core values read as 0 from the edge that shows the core reset
   assign status_shown = status_valid & ~core_in_reset;
-  assign status_bits = status_shown ? status_shadow[57:48] : 10'd0;
+  assign status_bits = status_shown ? status_shadow[59:48] : 12'd0;
   assign pass_cycles = status_shown ? status_shadow[47:32] : 16'd0;
   assign batch_count = status_shown ? status_shadow[31:0] : 32'd0;
 
@@ -165,7 +165,7 @@
     case (cfg_addr)
       ID_INDEX:          read_value = ID_VALUE;
       CONTROL_INDEX:     read_value = {30'd0, control_value};
-      STATUS_INDEX:      read_value = {21'd0, status_bits, core_in_reset};
+      STATUS_INDEX:      read_value = {batch_count[15:0], 3'd0, status_bits, core_in_reset};
       PASS_CYCLES_INDEX: read_value = {16'd0, pass_cycles};
       BATCH_COUNT_INDEX: read_value = batch_count;
       default:           read_value = 32'd0;
diff -ruN a/rtl/mlp_tile.sv b/rtl/mlp_tile.sv
--- a/rtl/mlp_tile.sv
+++ b/rtl/mlp_tile.sv
@@ -200,7 +200,8 @@
   logic        control_done;
   logic        control_run;
   logic        control_hold;
-  logic [9:0]  core_status;
+  logic [9:0]  sequence_status;
+  logic [11:0] core_status;
   logic [15:0] pass_cycles;
   logic [31:0] batch_count;
 
@@ -230,6 +231,7 @@
   logic                 beat_taken;
   logic [1:0]           beat_store;
   logic [3:0]           weight_window;
+  logic                 batch_end;
   logic                 x_restart;
   logic                 error_restart;
   logic                 results_expected;
@@ -265,9 +267,10 @@
     .control_done        (control_done),
     .control_run         (control_run),
     .control_hold        (control_hold),
-    .core_status         (core_status),
+    .core_status         (sequence_status),
     .pass_cycles         (pass_cycles),
     .batch_count         (batch_count),
+    .batch_end           (batch_end),
     .pass                (pass),
     .beat_taken          (beat_taken),
     .beat_store          (beat_store),
@@ -458,6 +461,25 @@
     .value  (result_value)
   );
 
+  // Non-finite flags
+  logic gradient_flag;
+  logic error_flag;
+
+  status_flags #(.DOT_UNITS(DOT_UNITS)) u_status_flags (
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .pass          (pass),
+    .result_valid  (result_valid),
+    .result        (result),
+    .result_value  (result_value),
+    .gradient_end  (x_restart),
+    .batch_end     (batch_end),
+    .gradient_flag (gradient_flag),
+    .error_flag    (error_flag)
+  );
+
+  assign core_status = {error_flag, gradient_flag, sequence_status};
+
   // Output queue
   out_queue #(.DOT_UNITS(DOT_UNITS)) u_out_queue (
     .clk            (core_clk),
diff -ruN a/rtl/pass_seq.sv b/rtl/pass_seq.sv
--- a/rtl/pass_seq.sv
+++ b/rtl/pass_seq.sv
@@ -18,6 +18,7 @@
   output logic [9:0]           core_status,
   output logic [15:0]          pass_cycles,
   output logic [31:0]          batch_count,
+  output logic                 batch_end,
   output logic [2:0]           pass,
   // Weight load windows
   input  logic                 beat_taken,
@@ -357,7 +358,6 @@
 
   // Batch and pass state
   logic batch_start;
-  logic batch_end;
 
   assign batch_start = (state == STATE_COPY) & control_done & control_run
                      & x_ready & w1_row_complete & link_idle;
diff -ruN a/rtl/status_flags.sv b/rtl/status_flags.sv
--- a/rtl/status_flags.sv
+++ b/rtl/status_flags.sv
@@ -0,0 +1,68 @@
+// Non-finite flags of a batch for STATUS. We watch the results as the passes
+// hand them to the output queue: FP32 gradients in G2 and G1, and the BF16
+// input error in EX. Each running flag is copied to its batch flag at the edge
+// that ends its tensor, with the last result of that edge included, and the
+// running flags clear during F1.
+module status_flags #(
+  parameter int DOT_UNITS = 4
+) (
+  input  logic                    clk,
+  input  logic                    rst,
+  input  logic [2:0]              pass,
+  input  logic                    result_valid,
+  input  logic [32*DOT_UNITS-1:0] result,
+  input  logic [16*DOT_UNITS-1:0] result_value,
+  input  logic                    gradient_end,
+  input  logic                    batch_end,
+  output logic                    gradient_flag,
+  output logic                    error_flag
+);
+
+  localparam logic [2:0] PASS_F1 = 3'd1;
+  localparam logic [2:0] PASS_G2 = 3'd3;
+  localparam logic [2:0] PASS_G1 = 3'd5;
+  localparam logic [2:0] PASS_EX = 3'd6;
+
+  // Exponent fields of all ones
+  logic [DOT_UNITS-1:0] gradient_special;
+  logic [DOT_UNITS-1:0] error_special;
+
+  for (genvar u = 0; u < DOT_UNITS; u++) begin : g_unit
+    assign gradient_special[u] = &result[32*u+23 +: 8];
+    assign error_special[u] = &result_value[16*u+7 +: 8];
+  end
+
+  logic gradient_hit;
+  logic error_hit;
+
+  assign gradient_hit = result_valid & ((pass == PASS_G2) | (pass == PASS_G1)) & (|gradient_special);
+  assign error_hit = result_valid & (pass == PASS_EX) & (|error_special);
+
+  // Running and batch flags
+  logic gradient_running;
+  logic error_running;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      gradient_running <= 1'b0;
+      error_running <= 1'b0;
+      gradient_flag <= 1'b0;
+      error_flag <= 1'b0;
+    end else begin
+      if (pass == PASS_F1) begin
+        gradient_running <= 1'b0;
+        error_running <= 1'b0;
+      end else begin
+        gradient_running <= gradient_running | gradient_hit;
+        error_running <= error_running | error_hit;
+      end
+      if (gradient_end) begin
+        gradient_flag <= gradient_running | gradient_hit;
+      end
+      if (batch_end) begin
+        error_flag <= error_running | error_hit;
+      end
+    end
+  end
+
+endmodule
