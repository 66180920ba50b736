diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -1,4 +1,4 @@
-// Control registers GAIN and STATUS_MASK on gated clocks
+// Control registers GAIN and STATUS_MASK on gated clocks, INVERSE_SCALE on the core clock
 module control_registers (
   input  logic        clk,
   input  logic        rst_n,
@@ -8,17 +8,20 @@
   input  logic [3:0]  write_data,
   output logic        address_known,
   output logic [2:0]  gain,
-  output logic [3:0]  status_mask
+  output logic [3:0]  status_mask,
+  output logic [1:0]  inverse_scale
 );
 
   logic gain_write;
   logic mask_write;
+  logic scale_write;
   logic gain_clk;
   logic mask_clk;
 
   assign gain_write    = write_enable && (write_address == 8'h00);
   assign mask_write    = write_enable && (write_address == 8'h01);
-  assign address_known = (write_address == 8'h00) || (write_address == 8'h01);
+  assign scale_write   = write_enable && (write_address == 8'h02);
+  assign address_known = (write_address == 8'h00) || (write_address == 8'h01) || (write_address == 8'h02);
 
   clock_gate u_gain_gate (
     .clk         (clk),
@@ -52,4 +55,14 @@
     end
   end
 
+  // INVERSE_SCALE holds its value through a feedback multiplexer rather than a clock
+  // gate. It was added as a layout ECO, which could not take a new clock cell.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      inverse_scale <= 2'd0;
+    end else if (scale_write) begin
+      inverse_scale <= write_data[1:0];
+    end
+  end
+
 endmodule
diff -ru a/rtl/fft_butterfly_stage.sv b/rtl/fft_butterfly_stage.sv
--- a/rtl/fft_butterfly_stage.sv
+++ b/rtl/fft_butterfly_stage.sv
@@ -2,7 +2,8 @@
 // In the first half of each block of 2*SPAN positions the input enters the
 // delay line and the line returns the differences of the previous block. In
 // the second half the stage sends the halved sum and stores the halved
-// difference. The output register adds one cycle to the span.
+// difference, or with unhalved asserted the full sum and difference saturated
+// to [-8191, 8191]. The output register adds one cycle to the span.
 module fft_butterfly_stage #(
   parameter int         SPAN  = 1,
   parameter logic [7:0] START = 8'd0
@@ -11,6 +12,7 @@
   input  logic               rst_n,
   input  logic               chain_enable,
   input  logic               scan_en,
+  input  logic               unhalved,
   input  logic signed [13:0] in_real,
   input  logic signed [13:0] in_imag,
   output logic signed [13:0] out_real,
@@ -32,6 +34,22 @@
   logic signed [14:0] sum_imag;
   logic signed [14:0] difference_real;
   logic signed [14:0] difference_imag;
+  logic               full_scale;
+  logic               round_up;
+  logic signed [14:0] rounding;
+  logic signed [13:0] result_sum_real;
+  logic signed [13:0] result_sum_imag;
+  logic signed [13:0] result_difference_real;
+  logic signed [13:0] result_difference_imag;
+
+  function automatic logic signed [13:0] saturate(logic signed [14:0] value);
+    if (value > 15'sd8191) begin
+      return 14'sd8191;
+    end else if (value < -15'sd8191) begin
+      return -14'sd8191;
+    end
+    return value[13:0];
+  endfunction
 
   clock_gate u_gate (
     .clk         (clk),
@@ -51,15 +69,35 @@
 
   assign second_half = position[PHASE_BIT];
 
-  // Halving butterfly with rounding
+  // The level of unhalved is held beside the butterfly, since it comes from the far end
+  // of the block. It changes only between frames. Its complement is held a second time
+  // as the rounding carry, so that the four carry chains start from a register of their
+  // own and not behind the fanout tree of the 56 output multiplexers.
+  always_ff @(posedge chain_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      full_scale <= 1'b0;
+      round_up   <= 1'b1;
+    end else begin
+      full_scale <= unhalved;
+      round_up   <= !unhalved;
+    end
+  end
+
+  // Butterfly, halved with rounding or saturated at full scale
   assign held_real       = delay_out[13:0];
   assign held_imag       = delay_out[27:14];
-  assign sum_real        = 15'(held_real) + 15'(in_real) + 15'sd1;
-  assign sum_imag        = 15'(held_imag) + 15'(in_imag) + 15'sd1;
-  assign difference_real = 15'(held_real) - 15'(in_real) + 15'sd1;
-  assign difference_imag = 15'(held_imag) - 15'(in_imag) + 15'sd1;
+  assign rounding        = {14'd0, round_up};
+  assign sum_real        = 15'(held_real) + 15'(in_real) + rounding;
+  assign sum_imag        = 15'(held_imag) + 15'(in_imag) + rounding;
+  assign difference_real = 15'(held_real) - 15'(in_real) + rounding;
+  assign difference_imag = 15'(held_imag) - 15'(in_imag) + rounding;
+
+  assign result_sum_real        = full_scale ? saturate(sum_real) : sum_real[14:1];
+  assign result_sum_imag        = full_scale ? saturate(sum_imag) : sum_imag[14:1];
+  assign result_difference_real = full_scale ? saturate(difference_real) : difference_real[14:1];
+  assign result_difference_imag = full_scale ? saturate(difference_imag) : difference_imag[14:1];
 
-  assign delay_in = second_half ? {difference_imag[14:1], difference_real[14:1]} : {in_imag, in_real};
+  assign delay_in = second_half ? {result_difference_imag, result_difference_real} : {in_imag, in_real};
 
   // Delay line
   if (SPAN >= 64) begin : g_sram
@@ -91,8 +129,8 @@
       out_real <= '0;
       out_imag <= '0;
     end else if (second_half) begin
-      out_real <= sum_real[14:1];
-      out_imag <= sum_imag[14:1];
+      out_real <= result_sum_real;
+      out_imag <= result_sum_imag;
     end else begin
       out_real <= held_real;
       out_imag <= held_imag;
diff -ru a/rtl/fft_forward.sv b/rtl/fft_forward.sv
--- a/rtl/fft_forward.sv
+++ b/rtl/fft_forward.sv
@@ -50,6 +50,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (in_real),
     .in_imag      (in_imag),
     .out_real     (real_link[0]),
@@ -79,6 +80,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[1]),
     .in_imag      (imag_link[1]),
     .out_real     (real_link[2]),
@@ -108,6 +110,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[3]),
     .in_imag      (imag_link[3]),
     .out_real     (real_link[4]),
@@ -139,6 +142,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[5]),
     .in_imag      (imag_link[5]),
     .out_real     (real_link[6]),
@@ -168,6 +172,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[7]),
     .in_imag      (imag_link[7]),
     .out_real     (real_link[8]),
@@ -197,6 +202,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[9]),
     .in_imag      (imag_link[9]),
     .out_real     (real_link[10]),
@@ -228,6 +234,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[11]),
     .in_imag      (imag_link[11]),
     .out_real     (real_link[12]),
@@ -257,6 +264,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[13]),
     .in_imag      (imag_link[13]),
     .out_real     (out_real),
diff -ru a/rtl/fft_inverse.sv b/rtl/fft_inverse.sv
--- a/rtl/fft_inverse.sv
+++ b/rtl/fft_inverse.sv
@@ -1,8 +1,9 @@
 // Inverse 256-point transform, the transpose of the forward engine with
 // conjugate rotations. Samples enter in bit-reversed order and leave in
-// natural order scaled by 1/256. Stages run from span 1 up to span 128, each
-// rotating its input by the conjugate of the forward rotation before the
-// halving butterfly.
+// natural order scaled by 2^S/256, where S = INVERSE_SCALE. Stages run from
+// span 1 up to span 128, each rotating its input by the conjugate of the
+// forward rotation before the butterfly. The first S stages add without
+// halving and saturate, the others halve.
 module fft_inverse #(
   parameter int TWIDDLE_WIDTH = 12
 ) (
@@ -10,6 +11,7 @@
   input  logic               rst_n,
   input  logic               chain_enable,
   input  logic               scan_en,
+  input  logic [1:0]         inverse_scale,
   input  logic signed [13:0] in_real,
   input  logic signed [13:0] in_imag,
   output logic signed [13:0] out_real,
@@ -41,6 +43,17 @@
 
   logic signed [13:0] real_link [14];
   logic signed [13:0] imag_link [14];
+  logic               unhalved_7;
+  logic               unhalved_6;
+  logic               unhalved_5;
+
+  // Stages that add without halving
+  // The setting is decoded straight from the register, and each stage holds its
+  // level in a register of its own beside the butterfly. It changes only while
+  // the chain holds no valid frame.
+  assign unhalved_7 = inverse_scale != 2'd0;
+  assign unhalved_6 = inverse_scale[1];
+  assign unhalved_5 = inverse_scale == 2'd3;
 
   // Group of spans 1, 2
   fft_butterfly_stage #(
@@ -51,6 +64,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (unhalved_7),
     .in_real      (in_real),
     .in_imag      (in_imag),
     .out_real     (real_link[0]),
@@ -80,6 +94,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (unhalved_6),
     .in_real      (real_link[1]),
     .in_imag      (imag_link[1]),
     .out_real     (real_link[2]),
@@ -111,6 +126,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (unhalved_5),
     .in_real      (real_link[3]),
     .in_imag      (imag_link[3]),
     .out_real     (real_link[4]),
@@ -140,6 +156,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[5]),
     .in_imag      (imag_link[5]),
     .out_real     (real_link[6]),
@@ -169,6 +186,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[7]),
     .in_imag      (imag_link[7]),
     .out_real     (real_link[8]),
@@ -200,6 +218,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[9]),
     .in_imag      (imag_link[9]),
     .out_real     (real_link[10]),
@@ -229,6 +248,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[11]),
     .in_imag      (imag_link[11]),
     .out_real     (real_link[12]),
@@ -258,6 +278,7 @@
     .rst_n        (rst_n),
     .chain_enable (chain_enable),
     .scan_en      (scan_en),
+    .unhalved     (1'b0),
     .in_real      (real_link[13]),
     .in_imag      (imag_link[13]),
     .out_real     (out_real),
diff -ru a/rtl/packet_parser.sv b/rtl/packet_parser.sv
--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -51,6 +51,7 @@
   // Control and chirp memory port
   output logic [2:0]  gain,
   output logic [3:0]  status_mask,
+  output logic [1:0]  inverse_scale,
   output logic        chirp_valid,
   output logic        chirp_write,
   output logic [7:0]  chirp_address,
@@ -257,7 +258,8 @@
     .write_data    (read_data[3:0]),
     .address_known (address_known),
     .gain          (gain),
-    .status_mask   (status_mask)
+    .status_mask   (status_mask),
+    .inverse_scale (inverse_scale)
   );
 
   // Status events, with the framer's body checks on the same slot
diff -ru a/rtl/pulse_compressor.sv b/rtl/pulse_compressor.sv
--- a/rtl/pulse_compressor.sv
+++ b/rtl/pulse_compressor.sv
@@ -137,6 +137,7 @@
   logic        status_drop;
   logic [2:0]  gain;
   logic [3:0]  status_mask;
+  logic [1:0]  inverse_scale;
   logic        chirp_valid;
   logic        chirp_write;
   logic [7:0]  chirp_address;
@@ -179,6 +180,7 @@
     .status_drop     (status_drop),
     .gain            (gain),
     .status_mask     (status_mask),
+    .inverse_scale   (inverse_scale),
     .chirp_valid     (chirp_valid),
     .chirp_write     (chirp_write),
     .chirp_address   (chirp_address),
@@ -275,14 +277,15 @@
   fft_inverse #(
     .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
   ) u_fft_inverse (
-    .clk          (clk_core),
-    .rst_n        (core_rst_n),
-    .chain_enable (chain_enable),
-    .scan_en      (scan_en),
-    .in_real      (product_real),
-    .in_imag      (product_imag),
-    .out_real     (trace_real),
-    .out_imag     (trace_imag)
+    .clk           (clk_core),
+    .rst_n         (core_rst_n),
+    .chain_enable  (chain_enable),
+    .scan_en       (scan_en),
+    .inverse_scale (inverse_scale),
+    .in_real       (product_real),
+    .in_imag       (product_imag),
+    .out_real      (trace_real),
+    .out_imag      (trace_imag)
   );
 
   // Status sender
