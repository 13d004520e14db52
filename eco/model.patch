Release 1.1: model of RESIDUAL_PEAK and CLIP_COUNT

--- a/model/kenora_ec_model_pkg.sv
+++ b/model/kenora_ec_model_pkg.sv
@@ -241,6 +241,17 @@
     local int update_error[4];
     local int update_delay[4];
 
+    // Residual monitor words
+    // The magnitude of each pair and CLIP_COUNT after it are kept from pair
+    // monitor_first on, because the testbench knows the pair at which a read
+    // was answered only within a range.
+    local int          monitor_first;
+    local int          magnitudes[$];
+    local logic [31:0] clip_total;
+    local logic [31:0] clip_base;
+    local logic [31:0] clip_totals[$];
+    local bit          clipped;
+
     function new(int lanes);
       if (lanes < 20 || lanes > 48)
         $error("echo_model: LANES %0d is outside 20 to 48", lanes);
@@ -265,6 +276,12 @@
         update_valid[i] = 1'b0;
       pairs = 0;
       last_gap = 0;
+      monitor_first = 0;
+      magnitudes.delete();
+      clip_total = '0;
+      clip_base = '0;
+      clip_totals.delete();
+      clipped = 1'b0;
     endfunction
 
     function void set_echo(int step, int delay, bit adapt);
@@ -283,6 +300,7 @@
       int reach;
       int top;
       longint sum;
+      longint difference;
       int error;
 
       n = pairs;
@@ -322,7 +340,15 @@
       top = (n - delay_in_use) % RING + RING;
       for (int k = 0; k <= reach; k++)
         sum += (longint'(taps[k]) >>> 8) * shifted[top - k];
-      error = clamp_signed(4 * longint'($signed(a)) - (sum >>> 11), 16);
+      difference = 4 * longint'($signed(a)) - (sum >>> 11);
+      error = clamp_signed(difference, 16);
+
+      // count the residual for RESIDUAL_PEAK and CLIP_COUNT
+      magnitudes.push_back(residual_magnitude(error[15:0]));
+      clipped = difference != longint'(error);
+      if (clipped && clip_total != '1)
+        clip_total++;
+      clip_totals.push_back(clip_total);
 
       // queue the update by e(n)
       if (adapt_in_use && n >= last_gap + delay_in_use + taps_used) begin
@@ -359,6 +385,58 @@
       return pairs;
     endfunction
 
+    // -32768 has the magnitude 32768
+    static function int residual_magnitude(logic [15:0] residual);
+      return residual[15] ? 65536 - int'(residual) : int'(residual);
+    endfunction
+
+    // RESIDUAL_PEAK of an answer given after pair last - 1, when the answer
+    // before it was given after pair first - 1 or first is 0
+    function int residual_peak(int first, int last);
+      int peak;
+      if (first < monitor_first || first > last || last > pairs) begin
+        $error("echo_model: no RESIDUAL_PEAK for pairs %0d to %0d (kept %0d to %0d)", first,
+               last - 1, monitor_first, pairs - 1);
+        return -1;
+      end
+      peak = 0;
+      for (int m = first; m < last; m++)
+        if (magnitudes[m - monitor_first] > peak)
+          peak = magnitudes[m - monitor_first];
+      return peak;
+    endfunction
+
+    // CLIP_COUNT once count pairs have been processed
+    function logic [31:0] clip_count(int count);
+      if (count < monitor_first || count > pairs) begin
+        $error("echo_model: no CLIP_COUNT after %0d pairs (kept %0d to %0d)", count,
+               monitor_first, pairs);
+        return 'x;
+      end
+      if (count == monitor_first)
+        return clip_base;
+      return clip_totals[count - monitor_first - 1];
+    endfunction
+
+    // Forget the pairs before first, which no later answer can include.
+    function void release_pairs(int first);
+      while (monitor_first < first && magnitudes.size() > 0) begin
+        void'(magnitudes.pop_front());
+        clip_base = clip_totals.pop_front();
+        monitor_first++;
+      end
+    endfunction
+
+    // whether the residual of the last pair was saturated
+    function bit last_clipped();
+      return clipped;
+    endfunction
+
+    // Start the count near its limit, so that a test can reach the saturation.
+    function void preset_clip_count(logic [31:0] value);
+      clip_total = value;
+    endfunction
+
     local function void apply_update(int pair, int pair_delay, int es);
       int top;
       int value;
--- a/model/model_selftest.sv
+++ b/model/model_selftest.sv
@@ -19,6 +19,7 @@
                          32767, 32767, 32765, 32761, 32759, 32763, 32767, 32767};
   int low_phase[16] = '{-32768, -32768, -32764, -32760, -32762, -32766, -32768, -32768,
                         -32768, -32768, -32766, -32762, -32760, -32764, -32768, -32768};
+  int peak_adc[7] = '{10, -20, 300, -8192, 5, 8191, -1};
 
   function automatic void check(string what, int got, int want);
     if (got == want) begin
@@ -254,6 +255,8 @@
       endcase
     end
     check("adapt off keeps taps", echo.tap(0), 8388607);
+    check("no clip before the sum saturates", echo.clip_count(341), 0);
+    check("clips from pair 341", echo.clip_count(400), 59);
 
     // change the step alone, then the delay, then flag a gap
     echo.set_echo(3, 8, 1'b0);
@@ -269,6 +272,29 @@
       check_sample("flagged gap masks history", n, echo.push_pair(16'd32767, 14'd8191, n == 430),
                    n < 439 ? 32764 : 13);
     check("pair count", echo.pair_count(), 440);
+    check("clips after the step and delay changes", echo.clip_count(420), 69);
+
+    // saturate the residual upwards with negative samples
+    $display("model_selftest: clips at both full scales");
+    for (int n = 440; n < 600; n++) begin
+      logic [15:0] e;
+      e = echo.push_pair(16'h8000, 14'd8191, 1'b0);
+      if (n == 599)
+        check_sample("positive full scale", n, e, 32767);
+    end
+    check("clips once only negative samples are in reach", echo.clip_count(600) - echo.clip_count(508),
+          92);
+    check("peak of saturated residuals", echo.residual_peak(590, 600), 32767);
+
+    // hold CLIP_COUNT at its limit
+    echo.preset_clip_count(32'hFFFF_FFFD);
+    for (int n = 600; n < 603; n++)
+      void'(echo.push_pair(16'h8000, 14'd8191, 1'b0));
+    check("count one below the limit", int'(echo.clip_count(601)), int'(32'hFFFF_FFFE));
+    check("count reaches the limit", int'(echo.clip_count(602)), int'(32'hFFFF_FFFF));
+    check("count holds at the limit", int'(echo.clip_count(603)), int'(32'hFFFF_FFFF));
+    echo.dsp_reset();
+    check("reset clears the clip count", int'(echo.clip_count(0)), 0);
 
     // check the three-valued sign and the loop delay
     $display("model_selftest: three-valued sign and loop delay");
@@ -336,6 +362,46 @@
     check_sample("first pair after reset", 0, echo.push_pair(16'd32767, -14'sd8192, 1'b0), -32768);
     check("pair count after one pair", echo.pair_count(), 1);
 
+    // magnitudes and peaks with a zero estimate, where 4 x -8192 fits without a clip
+    $display("model_selftest: residual peak");
+    check("magnitude of -32768", echo_model::residual_magnitude(16'h8000), 32768);
+    check("magnitude of 32767", echo_model::residual_magnitude(16'h7FFF), 32767);
+    check("magnitude of -1", echo_model::residual_magnitude(16'hFFFF), 1);
+    check("magnitude of 0", echo_model::residual_magnitude(16'h0000), 0);
+    echo = new(20);
+    echo.set_echo(0, 8, 1'b0);
+    foreach (peak_adc[n])
+      check_sample("residual of a zero estimate", n, echo.push_pair(16'd0, 14'(peak_adc[n]), 1'b0),
+                   4 * peak_adc[n]);
+    check("peak of no pair", echo.residual_peak(0, 0), 0);
+    check("peak before -32768", echo.residual_peak(0, 3), 1200);
+    check("-32768 counts as 32768", echo.residual_peak(0, 4), 32768);
+    check("peak restarts after an answer", echo.residual_peak(4, 7), 32764);
+    check("peak of one pair", echo.residual_peak(6, 7), 4);
+    check("-32768 without saturation is no clip", echo.clip_count(7), 0);
+    echo.release_pairs(4);
+    check("peak after older pairs are released", echo.residual_peak(4, 6), 32764);
+    check("count at the first pair kept", echo.clip_count(4), 0);
+
+    // An estimate of -3 makes 32767 from 4 x 8191 without a clip. Tap 0 is
+    // set to 800 by one update, from an error of -800 on a negative sample.
+    $display("model_selftest: 32767 without a clip");
+    echo = new(20);
+    echo.set_echo(0, 8, 1'b1);
+    for (int n = 0; n < 210; n++) begin
+      logic [15:0] e;
+      if (n == 79)
+        echo.set_echo(0, 8, 1'b0);
+      e = echo.push_pair(n == 70 || n == 200 ? 16'h8000 : 16'h0000,
+                         n == 78 ? -14'sd200 : n == 208 ? 14'sd8191 : 14'sd0, 1'b0);
+      if (n == 208)
+        check_sample("estimate of -3", n, e, 32767);
+    end
+    check("tap set by one update", echo.tap(0), 800);
+    check("tap left alone", echo.tap(1), 0);
+    check("32767 without saturation is no clip", echo.clip_count(210), 0);
+    check("peak of 32767", echo.residual_peak(200, 210), 32767);
+
     // measure throughput at the planned size
     if (!$value$plusargs("speed_pairs=%d", speed_pairs))
       speed_pairs = 100000;
