Release 1.1: RESIDUAL_PEAK and CLIP_COUNT words

diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -48,7 +48,7 @@
     localparam [3:0] REG_READ_SELECT = 4'd7;
     localparam [3:0] REG_READ_DATA = 4'd8;
 
-    localparam [31:0] ID_VALUE = {16'h4B45, 8'd1, 8'(LANES)};
+    localparam [31:0] ID_VALUE = {16'h4B45, 8'd2, 8'(LANES)};
 
     // Response states as {ahb_readyout, ahb_resp}
     localparam [1:0] RESPONSE_OKAY = 2'b10;
diff -ruN a/rtl/dsp_regs.sv b/rtl/dsp_regs.sv
--- a/rtl/dsp_regs.sv
+++ b/rtl/dsp_regs.sv
@@ -40,11 +40,16 @@
     input         core_rd_done,
     input  [31:0] core_rd_word,
     input  [31:0] discard_count,
-    input  [31:0] symbol_count
+    input  [31:0] symbol_count,
+    input         residual_valid,
+    input  [15:0] residual_error,
+    input         residual_clip
 );
 
     localparam [11:0] INDEX_DISCARD_COUNT = 12'h802;
     localparam [11:0] INDEX_SYMBOL_COUNT = 12'h803;
+    localparam [11:0] INDEX_RESIDUAL_PEAK = 12'h804;
+    localparam [11:0] INDEX_CLIP_COUNT = 12'h805;
 
     // Framing as {MODE, SYMBOL_LOG2, EXTENSION, WINDOW} and echo as {ADAPT, DELAY, STEP}
     localparam [27:0] FRAMING_DEFAULT = {1'b0, 4'd13, 14'd640, 9'd0};
@@ -179,6 +184,8 @@
     logic        rd_start_q;
     logic [11:0] rd_index_q;
     logic [31:0] rd_word_q;
+    logic [15:0] residual_peak_q;
+    logic [31:0] clip_count_q;
 
     sync_bit u_rd_req_sync (
         .clk(clk),
@@ -208,6 +215,10 @@
                     rd_word_q <= discard_count;
                 end else if (rd_index_q == INDEX_SYMBOL_COUNT) begin
                     rd_word_q <= symbol_count;
+                end else if (rd_index_q == INDEX_RESIDUAL_PEAK) begin
+                    rd_word_q <= {16'd0, residual_peak_q};
+                end else if (rd_index_q == INDEX_CLIP_COUNT) begin
+                    rd_word_q <= clip_count_q;
                 end else begin
                     rd_word_q <= core_rd_word;
                 end
@@ -217,6 +228,31 @@
             end
         end
     end
+
+    // Track the residual peak and the clip count
+    // The answer of a RESIDUAL_PEAK read leaves out a residual sent at the same edge, and the new
+    // peak starts from it instead, so that no residual is lost or counted twice.
+    logic        peak_answer;
+    logic [15:0] residual_magnitude;
+
+    assign peak_answer = rd_busy && core_rd_done && rd_index_q == INDEX_RESIDUAL_PEAK;
+    assign residual_magnitude = residual_error[15] ? -residual_error : residual_error;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            residual_peak_q <= '0;
+            clip_count_q <= '0;
+        end else begin
+            if (peak_answer) begin
+                residual_peak_q <= residual_valid ? residual_magnitude : 16'd0;
+            end else if (residual_valid && residual_magnitude > residual_peak_q) begin
+                residual_peak_q <= residual_magnitude;
+            end
+            if (residual_valid && residual_clip && clip_count_q != '1) begin
+                clip_count_q <= clip_count_q + 32'd1;
+            end
+        end
+    end
 
     // Outputs
     assign cfg_ack = cfg_ack_q;
diff -ruN a/rtl/ec_core.sv b/rtl/ec_core.sv
--- a/rtl/ec_core.sv
+++ b/rtl/ec_core.sv
@@ -26,6 +26,11 @@
   output logic             rx_valid,
   output logic [15:0]      rx_data,
 
+  // residual monitor
+  output logic             residual_valid,
+  output logic [15:0]      residual_error,
+  output logic             residual_clip,
+
   // reads
   input  logic             rd_start,
   input  logic [11:0]      rd_index,
@@ -108,6 +113,8 @@
   logic        error_valid;
   logic        update_pending;
   logic [15:0] step_error;
+  logic        difference_clip;
+  logic        error_clip;
 
   // Reads
   logic             read_valid_1;
@@ -223,6 +230,17 @@
       error <= residual;
   end
 
+  // Flag a saturated residual
+  // A residual of 0x7FFF or 0x8000 can also be exact, so the flag is taken from the difference.
+  assign difference_clip = difference[25:15] != {11{difference[15]}};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      error_clip <= 1'b0;
+    else if (popping)
+      error_clip <= difference_clip;
+  end
+
   // Send the residual and decide on the tap update
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -474,6 +492,11 @@
     end
   end
 
+  // Pass the residual that rx_data takes at this edge to the register side
+  assign residual_valid = error_valid;
+  assign residual_error = error;
+  assign residual_clip = error_clip;
+
   // Report no pair in flight
   assign idle = !(popping || phase_1 || phase_2 || update_pending || phase_delay != '0);
 
diff -ruN a/rtl/kenora_ec.sv b/rtl/kenora_ec.sv
--- a/rtl/kenora_ec.sv
+++ b/rtl/kenora_ec.sv
@@ -152,6 +152,9 @@
     logic [31:0] core_rd_word;
     logic [31:0] discard_count;
     logic [31:0] symbol_count;
+    logic        residual_valid;
+    logic [15:0] residual_error;
+    logic        residual_clip;
 
     dsp_regs #(
         .LANES(LANES)
@@ -190,7 +193,10 @@
         .core_rd_done(core_rd_done),
         .core_rd_word(core_rd_word),
         .discard_count(discard_count),
-        .symbol_count(symbol_count)
+        .symbol_count(symbol_count),
+        .residual_valid(residual_valid),
+        .residual_error(residual_error),
+        .residual_clip(residual_clip)
     );
 
     // Transmit path
@@ -300,6 +306,9 @@
         .echo_taken(echo_taken),
         .rx_valid(rx_valid),
         .rx_data(rx_data),
+        .residual_valid(residual_valid),
+        .residual_error(residual_error),
+        .residual_clip(residual_clip),
         .rd_start(core_rd_start),
         .rd_index(core_rd_index),
         .rd_done(core_rd_done),
