Release 1.1: testbench of RESIDUAL_PEAK, CLIP_COUNT and ID version 2

--- a/tb/kenora_ec_tb_pkg.sv
+++ b/tb/kenora_ec_tb_pkg.sv
@@ -20,6 +20,8 @@
   localparam int READ_APPLY_PAIR    = 'h801;
   localparam int READ_DISCARD_COUNT = 'h802;
   localparam int READ_SYMBOL_COUNT  = 'h803;
+  localparam int READ_RESIDUAL_PEAK = 'h804;
+  localparam int READ_CLIP_COUNT    = 'h805;
 
   localparam logic [31:0] DEFAULT_FRAMING = 32'h0002_80D0;
   localparam logic [31:0] DEFAULT_ECHO    = 32'h0064_000A;
@@ -41,6 +43,17 @@
     logic [31:0] wdata;
   } bus_op_t;
 
+  // An answer of RESIDUAL_PEAK or CLIP_COUNT, given at one dsp_clk edge from
+  // asked to answered. An answer not known to come from the state after the
+  // last dsp reset is not judged.
+  typedef struct {
+    int          index;
+    logic [31:0] value;
+    longint      asked;
+    longint      answered;
+    bit          known;
+  } monitor_answer_t;
+
   typedef struct {
     logic [15:0] x;
     logic [13:0] a;
@@ -83,6 +96,20 @@
   bit apply_adapt = 1'b0;
   int last_apply_pair = 0;
 
+  // Residual monitor words
+  // The dsp_clk edge that sent each residual since the dsp reset is kept from
+  // residual edge_first on. peak_restarts holds the pair counts after which
+  // the last answer of RESIDUAL_PEAK may have restarted the peak.
+  longint          residual_edges[$];
+  int              edge_first = 0;
+  int              peak_restarts[$] = '{0};
+  monitor_answer_t monitor_answers[$];
+  int              peak_judged = 0;
+  int              clip_judged = 0;
+  int              monitor_unjudged = 0;
+  longint          clips_high = 0;
+  longint          clips_low = 0;
+
   // tap values that a read under traffic may return
   int tap_watch = -1;
   int tap_values[$];
@@ -112,6 +139,8 @@
   int afe_far_amplitude = 0;
   int afe_echo_delay = 0;
   int afe_offset = 0;
+  int afe_burst = 0;
+  int afe_burst_value = 0;
 
   // modulator
   bit mod_run = 1'b0;
@@ -149,6 +178,15 @@
   // Clear the receive bookkeeping when dsp_rst_n falls. The register port
   // sends the echo fields again, and the core applies them at pair 0.
   function automatic void receive_reset(logic [31:0] echo_register);
+    judge_monitor();
+    if (monitor_answers.size() > 0) begin
+      fail($sformatf("%0d answers of RESIDUAL_PEAK or CLIP_COUNT cannot be judged, because the dsp reset drops their pairs",
+                     monitor_answers.size()));
+      monitor_answers.delete();
+    end
+    residual_edges.delete();
+    edge_first = 0;
+    peak_restarts = '{0};
     pairs.delete();
     residuals.delete();
     pairs_formed = 0;
@@ -199,6 +237,12 @@
       expected = echo.push_pair(pair.x, pair.a, pair.gap);
       pairs_compared++;
       residuals_compared++;
+      if (echo.last_clipped()) begin
+        if (expected[15])
+          clips_low++;
+        else
+          clips_high++;
+      end
       if (tap_watch >= 0)
         tap_values.push_back(echo.tap(tap_watch));
       for (int k = 0; k < tap_log_width; k++)
@@ -213,6 +257,111 @@
       end
       check_impulse(pair, index, seen);
     end
+    judge_monitor();
+  endfunction
+
+  // number of residuals since the dsp reset sent before a dsp_clk edge
+  function automatic int residuals_before(longint dsp_edge);
+    int count;
+    count = edge_first + residual_edges.size();
+    while (count > edge_first && residual_edges[count - 1 - edge_first] >= dsp_edge)
+      count--;
+    return count;
+  endfunction
+
+  function automatic void note_monitor_answer(int index, logic [31:0] value, longint asked,
+                                              longint answered, bit known);
+    monitor_answer_t answer;
+    answer.index = index;
+    answer.value = value;
+    answer.asked = asked;
+    answer.answered = answered;
+    answer.known = known;
+    monitor_answers.push_back(answer);
+    judge_monitor();
+  endfunction
+
+  // Judge the answers whose pairs have all been compared, in order. An
+  // answer at an edge from asked to answered includes the residuals sent
+  // before that edge, so it falls after a pair count from first to last. A
+  // RESIDUAL_PEAK answer must equal the model's peak from a possible restart
+  // to one such count, and the counts that give it are the possible restarts
+  // of the next answer. So each residual is in exactly one answer.
+  function automatic void judge_monitor();
+    monitor_answer_t answer;
+    int              first;
+    int              last;
+    int              found[$];
+    int              lowest;
+    int              highest;
+    int              peak;
+    while (monitor_answers.size() > 0) begin
+      answer = monitor_answers[0];
+      first = residuals_before(answer.asked);
+      last = residuals_before(answer.answered);
+      if (pairs_compared < last)
+        return;
+      void'(monitor_answers.pop_front());
+
+      // CLIP_COUNT never falls, so any count in the range may be read
+      if (answer.index == READ_CLIP_COUNT) begin
+        if (!answer.known) begin
+          monitor_unjudged++;
+          continue;
+        end
+        clip_judged++;
+        found.delete();
+        for (int count = first; count <= last; count++)
+          if (echo.clip_count(count) === answer.value)
+            found.push_back(count);
+        if (found.size() == 0)
+          fail($sformatf("CLIP_COUNT reads %0d, the model gives %0d to %0d after pairs %0d to %0d",
+                         answer.value, echo.clip_count(first), echo.clip_count(last), first, last));
+        continue;
+      end
+
+      if (!answer.known) begin
+        monitor_unjudged++;
+        $display("[%0t] note: a RESIDUAL_PEAK read met a dsp reset and is not judged", $time);
+        peak_restarts.delete();
+        for (int count = 0; count <= last; count++)
+          peak_restarts.push_back(count);
+        continue;
+      end
+      peak_judged++;
+      found.delete();
+      lowest = 65536;
+      highest = -1;
+      for (int count = first; count <= last; count++)
+        foreach (peak_restarts[i]) begin
+          if (peak_restarts[i] > count)
+            continue;
+          peak = echo.residual_peak(peak_restarts[i], count);
+          if (peak < lowest)
+            lowest = peak;
+          if (peak > highest)
+            highest = peak;
+          if (answer.value === 32'(peak)) begin
+            found.push_back(count);
+            break;
+          end
+        end
+      if (found.size() == 0) begin
+        fail($sformatf("RESIDUAL_PEAK reads %0d, the model gives %0d to %0d for an answer after pairs %0d to %0d and a restart after pairs %0d to %0d",
+                       answer.value, lowest, highest, first, last, peak_restarts[0],
+                       peak_restarts[peak_restarts.size() - 1]));
+        for (int count = first; count <= last; count++)
+          found.push_back(count);
+      end
+      peak_restarts = found;
+
+      // forget what no later answer can include
+      echo.release_pairs(peak_restarts[0]);
+      while (edge_first < peak_restarts[0] && residual_edges.size() > 0) begin
+        void'(residual_edges.pop_front());
+        edge_first++;
+      end
+    end
   endfunction
 
   // Advance the buffer base by a completed symbol. A base inside the window
--- a/tb/converter_model.sv
+++ b/tb/converter_model.sv
@@ -101,6 +101,12 @@
     if (afe_far_amplitude > 0)
       value += $urandom_range(2 * afe_far_amplitude, 0) - afe_far_amplitude;
     value += afe_offset;
+
+    // replace the sample during a burst
+    if (afe_burst > 0) begin
+      value = afe_burst_value;
+      afe_burst--;
+    end
     impulse_now = 1'b0;
     if (afe_silent) begin
       value = 0;
--- a/tb/kenora_ec_tb.sv
+++ b/tb/kenora_ec_tb.sv
@@ -229,6 +229,7 @@
                          residuals_seen, latency));
         if (rx_track)
           rx_times[residuals_seen] = $realtime;
+        residual_edges.push_back(dsp_edges - 1);
         residuals.push_back(rx_data);
         residuals_seen++;
         residuals_total++;
@@ -481,23 +482,31 @@
       fail("CONFIG_PENDING does not clear");
   endtask
 
-  // Read a word of the dsp domain through READ_SELECT and READ_DATA.
+  // Read a word of the dsp domain through READ_SELECT and READ_DATA. The
+  // dsp side answers after the READ_SELECT write and before READ_PENDING is
+  // seen to clear, which bounds the edge of the answer for the monitor words.
   task automatic dsp_read(input int index, output logic [31:0] value, output bit ok,
                           input int limit = 4000);
     logic [31:0] status;
     int          polls;
+    longint      asked;
+    longint      answered;
+    int          generation;
     while (read_busy)
       @(posedge hclk);
     read_busy = 1'b1;
     ok = 1'b0;
     value = '0;
     reg_write(REG_READ_SELECT, index);
+    asked = dsp_edges + 1;
+    generation = dsp_reset_count;
     if (!last_aborted) begin
       polls = 0;
       do begin
         reg_read(REG_STATUS, status);
         polls++;
       end while (status[1] && !last_aborted && polls < limit);
+      answered = dsp_edges;
       if (!last_aborted) begin
         if (status[1])
           fail($sformatf("read of dsp index %h still pending after %0d polls", index, polls));
@@ -508,6 +517,12 @@
       end
     end
     read_busy = 1'b0;
+    if (index == READ_RESIDUAL_PEAK || index == READ_CLIP_COUNT) begin
+      if (ok)
+        note_monitor_answer(index, value, asked, answered, generation == dsp_reset_count);
+      else if (index == READ_RESIDUAL_PEAK)
+        fail("a RESIDUAL_PEAK read was aborted, so where the peak restarted is not known");
+    end
   endtask
 
   // Find the pair at which an echo change took effect. APPLY_PAIR is read
@@ -1118,6 +1133,18 @@
       fail($sformatf("%s: SYMBOL_COUNT is %0d, the model gives %0d", what, value, tx.symbols()));
     $display("[%0t] %s: %0d pairs, %0d symbols, %0d discards", $time, what, pairs_formed,
              tx.symbols(), tx.discards());
+    check_monitor(what);
+  endtask
+
+  // Read CLIP_COUNT and RESIDUAL_PEAK, which are judged against the model
+  // once their pairs have been compared.
+  task automatic check_monitor(input string what);
+    logic [31:0] clips;
+    logic [31:0] peak;
+    bit          ok;
+    dsp_read(READ_CLIP_COUNT, clips, ok);
+    dsp_read(READ_RESIDUAL_PEAK, peak, ok);
+    $display("[%0t] %s: CLIP_COUNT %0d, RESIDUAL_PEAK %0d", $time, what, clips, peak);
   endtask
 
   // resets
@@ -1143,6 +1170,12 @@
     if (!mirror_stop[1])
       quiesce();
     settle("end of run");
+    check_monitor("end of run");
+    if (monitor_answers.size() > 0)
+      fail($sformatf("%0d answers of RESIDUAL_PEAK or CLIP_COUNT were never judged",
+                     monitor_answers.size()));
+    $display("[%0t] %s: %0d RESIDUAL_PEAK and %0d CLIP_COUNT answers compared with the model, %0d met a dsp reset, %0d clips at 32767 and %0d at -32768",
+             $time, test_name, peak_judged, clip_judged, monitor_unjudged, clips_high, clips_low);
     if (impulse_index >= 0)
       fail("loop delay: the impulse case did not finish");
     $display("[%0t] %s: %0d DAC samples and %0d residuals checked, %0d stops, worst ADC latency %0d cycles",
@@ -1173,7 +1206,7 @@
     join
     hclk_wait(4);
     reg_read(REG_ID, id);
-    if (id[31:16] !== 16'h4B45 || id[15:8] !== 8'd1 || id[7:0] < 20 || id[7:0] > 48)
+    if (id[31:16] !== 16'h4B45 || id[15:8] !== 8'd2 || id[7:0] < 20 || id[7:0] > 48)
       fail($sformatf("ID reads %h", id));
     lanes = (id[7:0] >= 20 && id[7:0] <= 48) ? int'(id[7:0]) : 40;
     taps = 3 * lanes;
@@ -1254,6 +1287,7 @@
       "config":   test_config();
       "regs":     test_regs();
       "lengths":  test_lengths();
+      "monitor":  test_monitor();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_test();
@@ -2346,7 +2380,7 @@
               bus_read(REG_ECHO), bus_read(REG_ERROR), bus_read(REG_CONTROL)};
       bus_sequence(ops, data);
       bus_expect(data, 1, 32'hFFFF_FFFF, mirror_control, "CONTROL after an IDLE write");
-      bus_expect(data, 2, 32'hFFFF_FFFF, {16'h4B45, 8'd1, 8'(lanes)}, "ID in a burst");
+      bus_expect(data, 2, 32'hFFFF_FFFF, {16'h4B45, 8'd2, 8'(lanes)}, "ID in a burst");
       bus_expect(data, 4, 32'hFFFF_FFFF, mirror_control, "CONTROL after a BUSY");
       bus_expect(data, 6, 32'hFFFF_FFFF, mirror_framing, "FRAMING after a BUSY");
       bus_expect(data, 7, 32'hFFFF_FFFF, mirror_echo, "ECHO in a burst");
@@ -2379,7 +2413,7 @@
     compare_taps(values);
     check_counts("regs");
     for (int i = 0; i < 3; i++) begin
-      index = i == 0 ? taps : i == 1 ? 'h7FF : 'h804;
+      index = i == 0 ? taps : i == 1 ? 'h7FF : 'h806;
       dsp_read(index, value, ok);
       if (ok && value !== 32'h0)
         fail($sformatf("dsp index %h reads %h, expected 0", index, value));
@@ -2438,4 +2472,193 @@
     finish_test();
   endtask
 
+  // A read of a monitor word that is pending while dsp_clk is stopped under
+  // its acknowledge, with or without a dsp reset that comes while it waits.
+  // The reset is held for its minimum length after the clock returns.
+  task automatic read_across_stop(input int index, input bit reset, output logic [31:0] value);
+    logic [31:0] status;
+    longint      asked;
+    longint      answered;
+    int          edges;
+    int          polls;
+    string       name;
+    name = index == READ_CLIP_COUNT ? "CLIP_COUNT" : "RESIDUAL_PEAK";
+
+    // stop dsp_clk and start the read
+    write_stop(32'h1, 1'b1);
+    wait_ack(1'b1, 1'b1, 16, edges);
+    if (edges < 0)
+      fail("monitor: dsp_clk stop acknowledge not within 16 cycles");
+    halt_clock(1'b1);
+    while (read_busy)
+      @(posedge hclk);
+    read_busy = 1'b1;
+    reg_write(REG_READ_SELECT, index);
+    asked = dsp_edges + 1;
+    for (int i = 0; i < 8; i++) begin
+      reg_read(REG_STATUS, status);
+      if (!status[1])
+        fail($sformatf("monitor: READ_PENDING clears while dsp_clk is stopped (%s)", name));
+    end
+
+    // restart, with the reset asserted while the read waits
+    if (reset) begin
+      dsp_rst_n = 1'b0;
+      #($urandom_range(200, 20));
+    end
+    dsp_run = 1'b1;
+    if (reset) begin
+      #(dsp_reset_ns);
+      dsp_rst_n = 1'b1;
+    end
+    write_stop(32'h1, 1'b0);
+    wait_ack(1'b1, 1'b0, 64, edges);
+    if (edges < 0)
+      fail("monitor: dsp_stop_ack does not fall after dsp_clk returns");
+
+    // the answer comes from the state after the restart
+    polls = 0;
+    do begin
+      reg_read(REG_STATUS, status);
+      polls++;
+    end while (status[1] && polls < 4000);
+    answered = dsp_edges;
+    if (status[1])
+      fail($sformatf("monitor: %s read still pending after dsp_clk returned", name));
+    reg_read(REG_READ_DATA, value);
+    read_busy = 1'b0;
+    note_monitor_answer(index, value, asked, answered, 1'b1);
+    $display("[%0t] monitor: %s read pending across a dsp_clk stop%s gives %0d", $time, name,
+             reset ? " and a dsp reset" : "", value);
+  endtask
+
+  // Send a burst of equal ADC samples and wait until it has been compared.
+  task automatic adc_burst(input int value, input int count);
+    afe_burst_value = value;
+    afe_burst = count;
+    wait (afe_burst == 0);
+    wait_pairs(20);
+  endtask
+
+  // RESIDUAL_PEAK and CLIP_COUNT against the model: the peak across read
+  // boundaries and in the cycle of a new peak, clips at both full scales,
+  // both words after a dsp reset and reads pending across a dsp_clk stop.
+  task automatic test_monitor();
+    logic [31:0] value;
+    logic [31:0] second;
+    bit          ok;
+    int          sweeps;
+    int          height;
+    int          magnitude;
+    int          earlier;
+    int          later;
+    int          lost;
+    real         offset;
+    if (!$value$plusargs("sweeps=%d", sweeps))
+      sweeps = 122;
+
+    // The DAC stream is constant, so the echo is a constant 2,315 ADC steps.
+    // With no adaptation the estimate stays 0, so each residual is four
+    // times its ADC sample and -8192 gives -32768 without a clip.
+    mod_constant = 1'b1;
+    mod_value = 16384;
+    afe_far_amplitude = 50;
+    start_traffic(1'b0, 9, 32, 16, 10, 100, 1'b0);
+    wait_pairs(300);
+    check_monitor("monitor: echo only");
+
+    // Each spike is one ADC sample far above the echo. It is driven at the
+    // first cnv_clk edge from 45 ns before to 45 ns after a RESIDUAL_PEAK
+    // read starts, and a second read follows once it has been driven, so the
+    // spike is the peak of exactly one of the two answers. The sweep moves
+    // the edge that sends the spike across the first answer's edge.
+    $display("[%0t] monitor: %0d spikes with swept reads", $time, sweeps);
+    earlier = 0;
+    later = 0;
+    lost = 0;
+    for (int i = 0; i < sweeps; i++) begin
+      height = i % 8 == 0 ? -8192 : i % 8 == 4 ? 8191 : (i % 2 ? -1 : 1) * (3000 + (i * 797) % 5000);
+      magnitude = echo_model::residual_magnitude(16'(4 * height));
+      offset = 1.5 * real'(i % 61) - 45.0;
+      fork
+        begin
+          #(offset > 0.0 ? offset : 0.0);
+          afe_burst_value = height;
+          afe_burst = 1;
+        end
+        begin
+          #(offset < 0.0 ? -offset : 0.0);
+          dsp_read(READ_RESIDUAL_PEAK, value, ok);
+        end
+      join
+      wait (afe_burst == 0);
+      dsp_read(READ_RESIDUAL_PEAK, second, ok);
+      if (value == magnitude)
+        earlier++;
+      else if (second == magnitude)
+        later++;
+      else
+        lost++;
+      hclk_wait($urandom_range(6, 1));
+    end
+    $display("[%0t] monitor: %0d spikes in the first answer, %0d in the second, %0d in neither",
+             $time, earlier, later, lost);
+    if (earlier == 0 || later == 0)
+      fail("monitor: the sweep did not move the answer across the spikes");
+
+    // The canceller learns the echo as an estimate of about 9,260. Full-scale
+    // samples of the other sign then take the difference past -32768, and
+    // with an offset that turns the echo negative, past 32767.
+    $display("[%0t] monitor: clips at both full scales", $time);
+    write_echo(2, 8, 1'b1);
+    wait_pairs(8 + taps + 500);
+    check_monitor("monitor: echo learnt");
+    adc_burst(-8192, 8);
+    check_monitor("monitor: full-scale negative samples");
+    afe_offset = -5000;
+    wait_pairs(600);
+    check_monitor("monitor: negative echo learnt");
+    adc_burst(8191, 8);
+    check_monitor("monitor: full-scale positive samples");
+    if (clips_low == 0 || clips_high == 0)
+      fail($sformatf("monitor: %0d clips at 32767 and %0d at -32768, not both", clips_high, clips_low));
+
+    // a dsp reset with the link stopped and both words above 0
+    $display("[%0t] monitor: dsp reset with the link stopped", $time);
+    adc_burst(-8192, 2);
+    wait_pairs(30);
+    quiesce();
+    dsp_read(READ_CLIP_COUNT, value, ok);
+    if (value == 0 || echo.residual_peak(peak_restarts[peak_restarts.size() - 1], pairs_compared) == 0)
+      fail("monitor: CLIP_COUNT or the peak is 0 before the dsp reset");
+    pulse_dsp_reset();
+    wait_config();
+    dsp_read(READ_CLIP_COUNT, value, ok);
+    dsp_read(READ_RESIDUAL_PEAK, second, ok);
+    $display("[%0t] monitor: after the dsp reset CLIP_COUNT %0d, RESIDUAL_PEAK %0d", $time, value,
+             second);
+    resume();
+
+    // reads pending across a dsp_clk stop, then across a stop and a dsp reset
+    wait_pairs(8 + taps + 300);
+    adc_burst(8191, 4);
+    read_across_stop(READ_RESIDUAL_PEAK, 1'b0, value);
+    read_across_stop(READ_CLIP_COUNT, 1'b0, value);
+    wait_config();
+    wait_pairs(100);
+    adc_burst(8191, 4);
+    if (echo.clip_count(pairs_compared) == 0)
+      fail("monitor: CLIP_COUNT is 0 before the dsp reset");
+    read_across_stop(READ_CLIP_COUNT, 1'b1, value);
+    wait_config();
+    wait_pairs(8 + taps + 300);
+    adc_burst(-8192, 4);
+    read_across_stop(READ_RESIDUAL_PEAK, 1'b1, value);
+    wait_config();
+    wait_pairs(200);
+    afe_offset = 0;
+    mod_constant = 1'b0;
+    finish_test();
+  endtask
+
 endmodule
--- a/tb/monitor_probe.sv
+++ b/tb/monitor_probe.sv
@@ -0,0 +1,56 @@
+// Answer-edge probe for the RTL
+
+module monitor_probe #(
+  parameter int SPIKE = 12000
+) (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        answer,
+  input logic [11:0] index,
+  input logic        residual,
+  input logic [15:0] value
+);
+
+  int answers = 0;
+  int same_edge = 0;
+  int new_peak = 0;
+  int spikes = 0;
+  int peak = 0;
+
+  // Count the answers at the edge of a residual, and follow the peak as the design should
+  always @(posedge clk or negedge rst_n) begin
+    int magnitude;
+    if (!rst_n)
+      peak = 0;
+    else begin
+      magnitude = value[15] ? 65536 - int'(value) : int'(value);
+      if (answer && index == 12'h804) begin
+        answers++;
+        if (residual) begin
+          same_edge++;
+          if (magnitude > peak)
+            new_peak++;
+          if (magnitude > peak && magnitude >= SPIKE)
+            spikes++;
+        end
+        peak = residual ? magnitude : 0;
+      end else if (residual && magnitude > peak)
+        peak = magnitude;
+    end
+  end
+
+  final
+    $display("PROBE RESIDUAL_PEAK answers %0d, %0d on the edge of a residual, %0d of them a new peak, %0d of those a spike",
+             answers, same_edge, new_peak, spikes);
+
+endmodule
+
+// The probe names signals inside the design, so it is bound for runs on the RTL only.
+bind kenora_ec monitor_probe u_monitor_probe (
+  .clk      (dsp_clk),
+  .rst_n    (u_dsp_regs.rst_n),
+  .answer   (u_dsp_regs.rd_busy && u_dsp_regs.core_rd_done),
+  .index    (u_dsp_regs.rd_index_q),
+  .residual (u_ec_core.error_valid),
+  .value    (u_ec_core.error)
+);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,8 @@
 ``kenora_ec``, offers symbols from a modulator, plays the converter and
 drives the register port. Every sample that leaves the design is compared
 with the reference model (``kenora_ec_model_pkg``): the DAC stream with
-``tx_model`` and ``rx_data`` with ``echo_model``.
+``tx_model`` and ``rx_data`` with ``echo_model``. ``echo_model`` also gives
+the monitor words ``RESIDUAL_PEAK`` and ``CLIP_COUNT`` of release 1.1.
 
 .. list-table::
    :header-rows: 1
@@ -22,7 +23,11 @@
    * - ``modulator.sv``
      - symbol source with early, late and missing ``tx_last``
    * - ``converter_model.sv``
-     - DAC capture, ADC source with a fixed echo path and far-end noise
+     - DAC capture, ADC source with a fixed echo path, far-end noise and
+       bursts of set samples
+   * - ``monitor_probe.sv``
+     - count of ``RESIDUAL_PEAK`` answers given in the cycle of a residual,
+       for runs on the RTL only (see Monitor words)
 
 Normal operation
 ----------------
@@ -57,7 +62,10 @@
 * every OKAY response has no wait state and every ERROR response takes two
   cycles,
 * ``STATUS`` bits 3 to 6 match ``dsp_stop_ack``, ``cnv_stop_ack`` and the
-  reset state of the dsp and cnv domains in every ``STATUS`` read.
+  reset state of the dsp and cnv domains in every ``STATUS`` read,
+* ``ID`` reads 0x4B45, version 2 and LANES at power-up,
+* ``CLIP_COUNT`` and ``RESIDUAL_PEAK`` match the model at the end of the run
+  and wherever the run reads the counters (see Monitor words).
 
 A bus monitor judges each ``STATUS`` read. A domain counts as in reset from
 its raw reset until the first own clock edge after the release. A bit is
@@ -134,6 +142,14 @@
        1,024, whose suffix copy wraps from the end of the CE buffer to its
        start (see below)
      -
+   * - monitor
+     - ``+test=monitor``
+     - ``RESIDUAL_PEAK`` across read boundaries with reads swept over
+       spikes, so that some answers come in the cycle of a new peak, -32768
+       as 32,768, clips at both full scales, both words after a dsp reset,
+       and reads of both words pending across a dsp_clk stop, with and
+       without a dsp reset (see Monitor words)
+     -
 
 The review cases are these:
 
@@ -284,6 +300,83 @@
 that the tap held between two updates, and the read does not say at which
 pair it was taken.
 
+Monitor words
+-------------
+
+The model keeps the magnitude of each residual since the dsp reset (32,768
+for -32768) and ``CLIP_COUNT`` after it. A residual is a clip when the
+difference before saturation lies outside the 16-bit range, so 32767 or
+-32768 reached without saturation is no clip.
+
+The dsp side answers a read at a dsp_clk edge that the ports do not show,
+and hclk and dsp_clk are asynchronous. The testbench therefore notes the
+dsp_clk edge that sent each residual and bounds the answer between the first
+dsp_clk edge after the ``READ_SELECT`` write and the last one before the
+``STATUS`` read that shows ``READ_PENDING`` at 0. So the answer falls after one
+of a range of pair counts, and the words are judged as follows:
+
+* ``CLIP_COUNT`` must equal the model's count after one of these pair counts.
+* ``RESIDUAL_PEAK`` must equal the model's peak from a pair count at which
+  the previous answer may have restarted the peak to one of these pair
+  counts. The pair counts that give the answer are the possible restarts of
+  the next answer, so every residual must be in exactly one answer.
+
+An answer is judged once all its pairs have been compared with the model.
+The run fails if a dsp reset drops them first, and if an hclk reset aborts a
+``RESIDUAL_PEAK`` read, because the restart is then unknown. A read whose
+``READ_SELECT`` write came before a dsp reset and whose answer came after it
+is not judged, because the interface allows several words there, and any
+pair count up to the answer is then a possible restart. The monitor run
+judges such reads only where dsp_clk was stopped, which keeps them pending.
+
+The monitor run has a constant DAC stream of 16,384, so the echo path gives
+a constant 2,315 ADC steps, with far-end noise of up to 50. It goes through
+these steps:
+
+#. With adaptation off the estimate stays 0, so each residual is four times
+   its ADC sample. 122 spikes of one ADC sample each (3,000 to 7,999 of
+   either sign, and every fourth at -8,192 or 8,191 in turn) are driven at the
+   first cnv_clk edge from 45 ns before to 45 ns after a ``RESIDUAL_PEAK``
+   read starts, in steps of 1.5 ns. A second read follows once the spike has
+   been driven. A spike is far above the echo, so it is the peak of exactly
+   one of the two answers, and an answer given in the cycle that sends it
+   must leave it to the second. -8,192 gives -32768 without a clip. The run
+   fails unless some spikes fall in the first answer and some in the second.
+#. Adaptation is turned on with step 2 and delay 8, and the canceller learns
+   the echo as an estimate of about 9,260. Eight samples of -8,192 take the
+   difference below -32768. An ADC offset of -5,000 then turns the echo
+   negative, and eight samples of 8,191 take the difference above 32767. The
+   run fails unless both full scales have clipped.
+#. The link is stopped with both words above 0 in the model, and a dsp
+   reset must bring both to 0.
+#. With dsp_clk stopped under its acknowledge, a read of each word is
+   started, ``READ_PENDING`` must read 1 in eight reads, and the answer after
+   the restart is judged as any other.
+#. The same with a dsp reset asserted while the read waits and held for its
+   minimum length after dsp_clk returns, with both words above 0 before it.
+   The answer must come from the state after the reset.
+
+The ports cannot show whether an answer came in the cycle of a spike, so the
+run only prints how many spikes fell in each answer. ``monitor_probe.sv``
+binds into ``kenora_ec`` and counts the ``RESIDUAL_PEAK`` answers given at
+the edge that sends a residual, those at a new peak and those at a spike
+(12,000 or more). It names signals inside the design, so it is not one of
+the bench files and no check depends on it. Add it to the simulator's file
+list for a run on the RTL. In the monitor run on the patched RTL of commit
+9bc0e0d, it counted 253 answers, 92 of them at the edge of a residual, 21 at a
+new peak and 20 at a spike.
+
+Two parts of the words cannot be shown by a run, so they are proved on the
+RTL instead (see Mutants):
+
+* ``CLIP_COUNT`` holds at 0xFFFFFFFF. That takes 2\ :sup:`32` clips, at
+  least three dsp_clk cycles each, which is about two minutes at full speed
+  and far beyond a simulation. The model's saturation is tested in
+  ``model/model_selftest.sv`` from a preset count.
+* An answer that took the residual of its own edge into its word and
+  started the next peak from 0 would look at the ports like an answer one
+  dsp_clk edge later, so the testbench cannot tell it from the rule.
+
 Running
 -------
 
@@ -302,8 +395,8 @@
 
 The split and ``-O1`` options bring the build from about eight minutes to
 three. The simulator that the team uses takes the same files, see
-``tools/``. The last line of a passing run is ``BENCH PASS``, and the nine
-runs take about 21 s together on the RTL in Verilator, of which the two stops
+``tools/``. The last line of a passing run is ``BENCH PASS``, and the ten
+runs take about 23 s together on the RTL in Verilator, of which the two stops
 runs take 5 s each. These plusargs help you debug:
 
 .. list-table::
@@ -321,6 +414,8 @@
      - cnv_clk without phase wander
    * - ``+watchdog_us=T``
      - simulated time after which the run fails (4,000 us)
+   * - ``+sweeps=N``
+     - spikes in the monitor run (122)
 
 Mutants
 -------
@@ -330,3 +425,29 @@
 miter of the interpolator and its mutated copy (``tests/mutant_interp/``), and
 ``make mutant-interp-bad`` shows the proof failing on the flag stuck at 0. The
 argument and the results are in ``runs/mutant_interp.rst``.
+
+On the patched RTL of release 1.1 the check caught 30 of 30 and 19 of 20
+mutants, with the same survivor, and drew none of them from the new logic
+(``signoff run signoff/kenora_ec_eco.toml --only bench,coverage,mutants`` on
+commit 9bc0e0d with the patches of eco/). Two faults of the new logic would
+pass every run: a ``CLIP_COUNT`` that wraps at its limit, and an answer that
+takes the residual of its own edge. The proof in
+``tests/monitor_words/`` covers both on the patched ``dsp_regs``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Task
+     - Start
+     - Property
+   * - peak
+     - reset
+     - ``RESIDUAL_PEAK`` follows its rule at the edge that loads the
+       answer word, and every answer equals the peak before that edge
+   * - count
+     - any state
+     - ``CLIP_COUNT`` holds at 0xFFFFFFFF and otherwise moves by one at most
+
+Run it with ``make -f Makefile -f monitor.mk monitor-words``. The target
+``monitor-words-bad`` shows the count task failing on a count that wraps and
+the peak task failing on an answer that takes the residual of its own edge.
