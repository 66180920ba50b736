--- a/tb/pulse_compressor_tb.sv
+++ b/tb/pulse_compressor_tb.sv
@@ -133,11 +133,22 @@
   endfunction
 
   // Test data
-  logic [32:0] transmit_words [12288];
+  localparam int PEAK = 4;
+  localparam int CLAMP = 5;
+
+  logic [32:0] transmit_words [18432];
   logic [32:0] chirp_a [256];
   logic [32:0] chirp_b [256];
   logic [16:0] expected_a [32768];
   logic [16:0] expected_b [32768];
+  logic [16:0] expected_a_s1 [32768];
+  logic [16:0] expected_a_s2 [32768];
+  logic [16:0] expected_a_s3 [32768];
+  logic [16:0] expected_b_s1 [32768];
+  logic [16:0] expected_b_s2 [32768];
+  logic [16:0] expected_b_s3 [32768];
+  logic [16:0] expected_peak [8192];
+  logic [16:0] expected_clamp [8192];
 
   // Every entry starts with a bit above the file's width set, so a short or missing file shows.
   task automatic load_cases();
@@ -152,6 +163,16 @@
     foreach (expected_a[i]) begin
       expected_a[i] = 17'h1_0000;
       expected_b[i] = 17'h1_0000;
+      expected_a_s1[i] = 17'h1_0000;
+      expected_a_s2[i] = 17'h1_0000;
+      expected_a_s3[i] = 17'h1_0000;
+      expected_b_s1[i] = 17'h1_0000;
+      expected_b_s2[i] = 17'h1_0000;
+      expected_b_s3[i] = 17'h1_0000;
+    end
+    foreach (expected_peak[i]) begin
+      expected_peak[i] = 17'h1_0000;
+      expected_clamp[i] = 17'h1_0000;
     end
 
     $readmemh("tests/cases/transmits.hex", transmit_words);
@@ -159,6 +180,16 @@
     $readmemh("tests/cases/chirp_b.hex", chirp_b);
     $readmemh("tests/cases/expected_a.hex", expected_a);
     $readmemh("tests/cases/expected_b.hex", expected_b);
+    $readmemh("tests/cases/expected_a_s1.hex", expected_a_s1);
+    $readmemh("tests/cases/expected_a_s2.hex", expected_a_s2);
+    $readmemh("tests/cases/expected_a_s3.hex", expected_a_s3);
+    $readmemh("tests/cases/expected_b_s1.hex", expected_b_s1);
+    $readmemh("tests/cases/expected_b_s2.hex", expected_b_s2);
+    $readmemh("tests/cases/expected_b_s3.hex", expected_b_s3);
+    $readmemh("tests/cases/peak_transmit.hex", transmit_words, 12288);
+    $readmemh("tests/cases/expected_peak_s3.hex", expected_peak);
+    $readmemh("tests/cases/clamp_transmit.hex", transmit_words, 15360);
+    $readmemh("tests/cases/expected_clamp_s3.hex", expected_clamp);
 
     missing = 0;
     foreach (transmit_words[i])
@@ -166,7 +197,11 @@
     foreach (chirp_a[i])
       missing += int'(chirp_a[i][32]) + int'(chirp_b[i][32]);
     foreach (expected_a[i])
-      missing += int'(expected_a[i][16]) + int'(expected_b[i][16]);
+      missing += int'(expected_a[i][16]) + int'(expected_b[i][16])
+                 + int'(expected_a_s1[i][16]) + int'(expected_a_s2[i][16]) + int'(expected_a_s3[i][16])
+                 + int'(expected_b_s1[i][16]) + int'(expected_b_s2[i][16]) + int'(expected_b_s3[i][16]);
+    foreach (expected_peak[i])
+      missing += int'(expected_peak[i][16]) + int'(expected_clamp[i][16]);
     if (missing != 0)
       fail($sformatf("%0d lines of the test cases are missing", missing));
   endtask
@@ -176,14 +211,30 @@
       0: return 5;
       1: return 18;
       2: return 31;
+      PEAK: return 12;
+      CLAMP: return 20;
       default: return 0;
     endcase
   endfunction
 
-  function automatic logic [15:0] expected_sample(bit set, int t, int trace, int n);
+  // The peak and clamp transmits have one expected file each, at GAIN 5 and INVERSE_SCALE 3.
+  function automatic logic [15:0] expected_sample(bit set, int t, int trace, int n, int scale = 0);
     int index;
+    if (t == PEAK)
+      return expected_peak[trace * 256 + n][15:0];
+    if (t == CLAMP)
+      return expected_clamp[trace * 256 + n][15:0];
     index = ((t * 32) + trace) * 256 + n;
-    return set ? expected_b[index][15:0] : expected_a[index][15:0];
+    case ({set, 2'(scale)})
+      3'b000:  return expected_a[index][15:0];
+      3'b001:  return expected_a_s1[index][15:0];
+      3'b010:  return expected_a_s2[index][15:0];
+      3'b011:  return expected_a_s3[index][15:0];
+      3'b100:  return expected_b[index][15:0];
+      3'b101:  return expected_b_s1[index][15:0];
+      3'b110:  return expected_b_s2[index][15:0];
+      default: return expected_b_s3[index][15:0];
+    endcase
   endfunction
 
   // Capture memory model
@@ -366,16 +417,18 @@
     logic        quiet;
   } accepted_t;
 
-  // Pairs from first_other on were compressed with the other chirp and gain.
+  // Pairs from first_other on were compressed with the other chirp and gain. Bits 2p + 1 and 2p of
+  // scales give the INVERSE_SCALE of pair p.
   typedef struct packed {
-    logic [1:0] t;
-    logic       set;
-    logic [4:0] first_other;
+    logic [2:0]  t;
+    logic        set;
+    logic [4:0]  first_other;
+    logic [31:0] scales;
   } handover_t;
 
   typedef struct packed {
     logic       sel;
-    logic [1:0] t;
+    logic [2:0] t;
     logic       set;
   } held_t;
 
@@ -413,6 +466,9 @@
   int          watch_job = -1;
   int          watch_latencies [$];
 
+  int          peak_job = -1;
+  int          peak_magnitude = 0;
+
   int          pairs_pending = 0;
   longint      quiet_after = 0;
   int          clean_count = 0;
@@ -461,18 +517,21 @@
   endfunction
 
   // Lane N reads the traces whose two low bits are N, so the four lanes hit four banks in every cycle.
-  function automatic void read_transmit(bit buffer, int t, bit set, bit release_after, int first_other = 16);
+  function automatic void read_transmit(bit buffer, int t, bit set, bit release_after, int first_other = 16,
+                                        logic [31:0] scales = '0);
     int job;
     int trace;
     int n;
     bit trace_set;
+    int scale;
     job = new_job(8192, release_after);
     for (int k = 0; k < 2048; k++)
       for (int lane = 0; lane < 4; lane++) begin
         trace = lane + 4 * (k / 256);
         n = k % 256;
         trace_set = trace / 2 < first_other ? set : !set;
-        lane_todo[lane].push_back(make_request(buffer, trace, n, expected_sample(trace_set, t, trace, n), job));
+        scale = int'(scales[trace / 2 * 2 +: 2]);
+        lane_todo[lane].push_back(make_request(buffer, trace, n, expected_sample(trace_set, t, trace, n, scale), job));
       end
   endfunction
 
@@ -496,6 +555,7 @@
     int        latency;
     longint    grant;
     accepted_t entry;
+    int        magnitude;
     request_t  head;
     handover_t handover;
     held_t     holding;
@@ -571,6 +631,13 @@
                            lane, entry.request.addr, latency, LANE_WAIT_BOUND));
           if (int'(entry.request.job) == watch_job)
             watch_latencies.push_back(latency);
+          if (int'(entry.request.job) == peak_job) begin
+            magnitude = int'($signed(rsp_data[lane]));
+            if (magnitude < 0)
+              magnitude = -magnitude;
+            if (magnitude > peak_magnitude)
+              peak_magnitude = magnitude;
+          end
           responses_total++;
           if (rate_armed) begin
             if (rate_start < 0)
@@ -612,7 +679,8 @@
         held.push_back(holding);
         pairs_pending -= 16;
         if (auto_read)
-          read_transmit(pix_buf_sel, int'(handover.t), handover.set, auto_release, int'(handover.first_other));
+          read_transmit(pix_buf_sel, int'(handover.t), handover.set, auto_release, int'(handover.first_other),
+                        handover.scales);
       end
     end
     ready_last = lanes_armed && pix_buf_ready === 1'b1;
@@ -668,11 +736,21 @@
   end
 
   // Packets
-  int pair_last_word [64];
+  int          pair_last_word [96];
+  int          start_scale = 0;
+  logic [1:0]  scale_next = 2'd0;
+  logic [31:0] pair_scales = '0;
 
   function automatic void push_register(int address, int value);
     push_word({4'h2, 4'h0, 8'(address), 16'(value)}, 1'b1);
-    status_expect.push_back(address <= 1 ? 16'h6000 | 16'(address) : 16'h4000 | 16'(address));
+    status_expect.push_back(address <= 2 ? 16'h6000 | 16'(address) : 16'h4000 | 16'(address));
+  endfunction
+
+  // Pairs pushed after this write are computed with the new setting. Data bits 15:2 are not part of
+  // INVERSE_SCALE, so every write sets some of them to show that they are ignored.
+  function automatic void push_scale(int scale, logic [13:0] ignored);
+    push_register(2, {ignored, 2'(scale)});
+    scale_next = 2'(scale);
   endfunction
 
   // A length below 256 makes a short packet.
@@ -698,6 +776,7 @@
     for (int k = 0; k < words; k++)
       push_word(transmit_words[((t * 16) + p) * 192 + k][31:0], extra == 0 && k == words - 1);
     pair_last_word[t * 16 + p] = link_pushed;
+    pair_scales[2 * p +: 2] = scale_next;
     for (int e = 0; e < extra; e++)
       push_word(32'(random_below(32'h7fff_ffff)), e == extra - 1);
     quiet_after = core_edge + 3000;
@@ -707,9 +786,10 @@
   function automatic void expect_transmit(int t, bit set, int first_other);
     handover_t handover;
     pairs_pending += 16;
-    handover.t = 2'(t);
+    handover.t = 3'(t);
     handover.set = set;
     handover.first_other = 5'(first_other);
+    handover.scales = pair_scales;
     handover_expect.push_back(handover);
   endfunction
 
@@ -853,6 +933,8 @@
     repeat (12) @(negedge clk_acq);
     push_register(0, 2);
     push_chirp(1'b0, 256);
+    if (start_scale != 0)
+      push_scale(start_scale, 14'h2b5c);
     checkpoint("configuration");
   endtask
 
@@ -866,6 +948,7 @@
     #0.2;
     rst_core_n = 1'b0;
     link_hold = 1'b1;
+    scale_next = 2'd0;
     wait_core(6);
     job = new_job(1, 1'b0);
     request = make_request(addr[13], int'(addr[12:8]), int'(addr[7:0]), expected, job);
@@ -997,6 +1080,25 @@
     if (rate_count != 4 * RATE_WINDOW)
       fail($sformatf("%0d responses in %0d cycles, expected %0d", rate_count, RATE_WINDOW, 4 * RATE_WINDOW));
     checkpoint("one transmit");
+
+    // Peak transmit at GAIN 5 and INVERSE_SCALE 3
+    push_register(0, 5);
+    push_scale(3, 14'h3ffc);
+    push_transmit(PEAK, 1'b0);
+    wait_handovers(2);
+    read_transmit(1'b1, PEAK, 1'b0, 1'b1);
+    peak_job = job_count;
+    wait_reads();
+    $display("FIGURE compressed_peak %0d", peak_magnitude);
+    checkpoint("peak transmit");
+
+    // Clamp transmit at the same settings. Each of the four outputs of the span 1, 2 and 4 stages
+    // clamps above and below, so a clamp to the wrong limit shows in the stored samples.
+    push_transmit(CLAMP, 1'b0);
+    wait_handovers(3);
+    read_transmit(1'b0, CLAMP, 1'b0, 1'b1);
+    wait_reads();
+    checkpoint("clamp transmit");
   endtask
 
   task automatic run_stalls(int seed);
@@ -1081,6 +1183,39 @@
     wait_handovers(3);
     wait_reads();
     checkpoint("reload inside a transmit");
+
+    // INVERSE_SCALE 1, 2 and 3 with chirp B, each write right after pair 15 of the transmit before.
+    // Pair 4 of transmit 3 clamps in the unhalved stages at settings 1 and 2, and pair 14 of
+    // transmit 2 at setting 3.
+    push_register(0, 4);
+    push_chirp(1'b1, 256);
+    push_scale(1, 14'h1e5a);
+    push_transmit(3, 1'b1);
+    push_scale(2, 14'h3cb4);
+    push_transmit(3, 1'b1);
+    push_scale(3, 14'h1b0e);
+    push_transmit(2, 1'b1);
+    wait_handovers(6);
+    wait_reads();
+    checkpoint("INVERSE_SCALE between transmits");
+
+    // The first write follows pair 4 straight away, so it is at the FIFO head when pair 4's frame
+    // ends. The second comes after a pause, once the chain waits at a frame boundary with pairs 9 and
+    // 10 inside. Each must wait for the chain to drain, so pairs 0 to 4 keep setting 3, 5 to 10 get
+    // setting 1 and 11 to 15 setting 2. Pair 4 clamps most at setting 3.
+    for (int p = 0; p < 5; p++)
+      void'(push_pair(3, p, 192, 0));
+    push_scale(1, 14'h0aa8);
+    for (int p = 5; p < 11; p++)
+      void'(push_pair(3, p, 192, 0));
+    pause_next(400);
+    push_scale(2, 14'h3551);
+    for (int p = 11; p < 16; p++)
+      void'(push_pair(3, p, 192, 0));
+    expect_transmit(3, 1'b1, 16);
+    wait_handovers(7);
+    wait_reads();
+    checkpoint("INVERSE_SCALE inside a transmit");
   endtask
 
   task automatic run_core_reset();
@@ -1089,6 +1224,7 @@
     auto_read = 1'b1;
     auto_release = 1'b0;
     start_run(1'b0);
+    push_scale(2, 14'h2a55);
     push_transmit(0, 1'b0);
     wait_handovers(1);
     wait_reads();
@@ -1098,9 +1234,10 @@
       fail($sformatf("the capture memory holds %0d credits on an idle link, expected 32", link_credits));
     checkpoint("first transmit");
 
-    // Between packets, the register write is the first word after the reset
+    // Between packets, the register write is the first word after the reset. INVERSE_SCALE was 2 and
+    // is not written again, so the next transmit must be computed at setting 0.
     fork
-      pulse_core_reset(0, {1'b0, 5'd3, 8'd17}, expected_sample(1'b0, 0, 3, 17));
+      pulse_core_reset(0, {1'b0, 5'd3, 8'd17}, expected_sample(1'b0, 0, 3, 17, 2));
       begin
         wait_core(3);
         push_register(0, 2);
@@ -1112,14 +1249,22 @@
     wait_reads();
     checkpoint("reset between packets");
 
-    // In mid-traffic, the reset cuts pair 5 and the rest of that transmit meets no valid chirp
+    // In mid-traffic, the reset cuts pair 5 and the rest of that transmit meets no valid chirp. The
+    // write behind its pair 8 is still ahead in the link, so it must take effect after the reset.
     release_pending++;
+    push_scale(1, 14'h3fff);
     push_transmit(2, 1'b0);
     header = link_pushed + 5 * 193 + 1;
-    push_transmit(3, 1'b0);
+    for (int p = 0; p < 9; p++)
+      void'(push_pair(3, p, 192, 0));
+    push_scale(3, 14'h1234);
+    for (int p = 9; p < 16; p++)
+      void'(push_pair(3, p, 192, 0));
+    expect_transmit(3, 1'b0, 16);
     wait_handovers(3);
     wait_words_taken(header + 100);
-    pulse_core_reset(1, {1'b1, 5'd9, 8'd200}, expected_sample(1'b0, 2, 9, 200));
+    pulse_core_reset(1, {1'b1, 5'd9, 8'd200}, expected_sample(1'b0, 2, 9, 200, 1));
+    scale_next = 2'd3;
     for (int p = 6; p < 16; p++)
       status_expect.push_back(16'h5000 | 16'(p));
     push_register(0, 2);
@@ -1128,6 +1273,21 @@
     wait_handovers(4);
     wait_reads();
     checkpoint("reset in mid-traffic");
+
+    // Between packets again, now with a write of INVERSE_SCALE as the first word after the reset
+    fork
+      pulse_core_reset(2, {1'b0, 5'd22, 8'd131}, expected_sample(1'b0, 0, 22, 131, 3));
+      begin
+        wait_core(3);
+        push_scale(2, 14'h15a3);
+        push_register(0, 2);
+        push_chirp(1'b0, 256);
+      end
+    join
+    push_transmit(1, 1'b0);
+    wait_handovers(5);
+    wait_reads();
+    checkpoint("INVERSE_SCALE written first after a reset");
   endtask
 
   task automatic run_link_reset();
@@ -1141,6 +1301,8 @@
     wait_reads();
     checkpoint("first transmit");
 
+    // INVERSE_SCALE 2 from here on, which the link resets must leave
+    push_scale(2, 14'h0c3c);
     header = link_pushed + 5 * 193 + 1;
     push_transmit(1, 1'b0);
     wait_words_taken(header + 100);
@@ -1164,9 +1326,25 @@
     wait_handovers(2);
     wait_reads();
     checkpoint("transmit after the link reset");
+
+    // Between packets, with no transmit in progress. The write is queued as the pin rises, so it
+    // answers the first credit returned.
+    fork
+      pulse_link_reset();
+      begin
+        @(posedge rst_acq_n);
+        push_scale(3, 14'h2d2d);
+      end
+    join
+    push_transmit(3, 1'b0);
+    wait_handovers(3);
+    wait_reads();
+    checkpoint("INVERSE_SCALE written first after a link reset");
   endtask
 
   task automatic run_malformed();
+    int near_scale [] = '{8'h03, 8'h06, 8'h0a, 8'h42, 8'h82};
+
     auto_read = 1'b1;
     auto_release = 1'b1;
     start_run(1'b0);
@@ -1201,8 +1379,11 @@
     status_expect.push_back(16'h2200 | 16'(tx_of(3)));
     checkpoint("pair out of sequence");
 
-    // Unknown register, and an error masked by STATUS_MASK
+    // Unknown registers, and an error masked by STATUS_MASK. Each address differs from INVERSE_SCALE's
+    // in one bit and is written with 3, so the transmits below show that none of them reached it.
     push_register(5, 16'h1234);
+    foreach (near_scale[i])
+      push_register(near_scale[i], 16'h0003);
     push_register(1, 16'h000b);
     void'(push_pair(0, 0, 192, 0));
     push_unknown(4'h0, 3);
@@ -1412,8 +1593,10 @@
       test = "workload";
     if ($value$plusargs("seed=%d", seed))
       random_state = random_state ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
+    if (!$value$plusargs("scale=%d", start_scale))
+      start_scale = 0;
     load_cases();
-    $display("test %s, seed %0d, clk_core %0.3f ns", test, seed, core_period);
+    $display("test %s, seed %0d, INVERSE_SCALE %0d, clk_core %0.3f ns", test, seed, start_scale, core_period);
 
     case (test)
       "workload":     run_workload();
