// Inverse 256-point transform, the transpose of the forward engine with
// conjugate rotations. Samples enter in bit-reversed order and leave in
// natural order scaled by 2^S/256, where S = INVERSE_SCALE. Stages run from
// span 1 up to span 128, each rotating its input by the conjugate of the
// forward rotation before the butterfly. The first S stages add without
// halving and saturate, the others halve.
module fft_inverse #(
  parameter int TWIDDLE_WIDTH = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               chain_enable,
  input  logic               scan_en,
  input  logic [1:0]         inverse_scale,
  input  logic signed [13:0] in_real,
  input  logic signed [13:0] in_imag,
  output logic signed [13:0] out_real,
  output logic signed [13:0] out_imag
);

  import chain_pkg::*;

  localparam int QUARTER_LATENCY = 1;
  localparam int W8_LATENCY      = 3;
  localparam int TWIDDLE_LATENCY = 3;

  // Position counts at each unit input, aligned with the frame start of the chain
  localparam int START_7      = -(FRAMER_LATENCY + FFT_FORWARD_LATENCY + SPECTRUM_LATENCY);
  localparam int START_QUAD_6 = START_7 - 2;
  localparam int START_6      = START_QUAD_6 - QUARTER_LATENCY;
  localparam int START_TWID_5 = START_6 - 3;
  localparam int START_5      = START_TWID_5 - TWIDDLE_LATENCY;
  localparam int START_W8_4   = START_5 - 5;
  localparam int START_4      = START_W8_4 - W8_LATENCY;
  localparam int START_QUAD_3 = START_4 - 9;
  localparam int START_3      = START_QUAD_3 - QUARTER_LATENCY;
  localparam int START_TWID_2 = START_3 - 17;
  localparam int START_2      = START_TWID_2 - TWIDDLE_LATENCY;
  localparam int START_W8_1   = START_2 - 33;
  localparam int START_1      = START_W8_1 - W8_LATENCY;
  localparam int START_QUAD_0 = START_1 - 65;
  localparam int START_0      = START_QUAD_0 - QUARTER_LATENCY;

  logic signed [13:0] real_link [14];
  logic signed [13:0] imag_link [14];
  logic               unhalved_7;
  logic               unhalved_6;
  logic               unhalved_5;

  // Stages that add without halving
  // The setting is decoded straight from the register, and each stage holds its
  // level in a register of its own beside the butterfly. It changes only while
  // the chain holds no valid frame.
  assign unhalved_7 = inverse_scale != 2'd0;
  assign unhalved_6 = inverse_scale[1];
  assign unhalved_5 = inverse_scale == 2'd3;

  // Group of spans 1, 2
  fft_butterfly_stage #(
    .SPAN  (1),
    .START (8'(START_7))
  ) u_stage_7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (unhalved_7),
    .in_real      (in_real),
    .in_imag      (in_imag),
    .out_real     (real_link[0]),
    .out_imag     (imag_link[0])
  );

  rotator_quarter #(
    .HIGH_BIT  (1),
    .CONJUGATE (1'b1),
    .START     (8'(START_QUAD_6))
  ) u_rotate_6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (real_link[0]),
    .in_imag      (imag_link[0]),
    .out_real     (real_link[1]),
    .out_imag     (imag_link[1])
  );

  fft_butterfly_stage #(
    .SPAN  (2),
    .START (8'(START_6))
  ) u_stage_6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (unhalved_6),
    .in_real      (real_link[1]),
    .in_imag      (imag_link[1]),
    .out_real     (real_link[2]),
    .out_imag     (imag_link[2])
  );

  // Group of spans 4, 8, 16
  rotator_twiddle #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH),
    .HIGH_BIT      (4),
    .CONJUGATE     (1'b1),
    .START         (8'(START_TWID_5))
  ) u_rotate_5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (real_link[2]),
    .in_imag      (imag_link[2]),
    .out_real     (real_link[3]),
    .out_imag     (imag_link[3])
  );

  fft_butterfly_stage #(
    .SPAN  (4),
    .START (8'(START_5))
  ) u_stage_5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (unhalved_5),
    .in_real      (real_link[3]),
    .in_imag      (imag_link[3]),
    .out_real     (real_link[4]),
    .out_imag     (imag_link[4])
  );

  rotator_w8 #(
    .HIGH_BIT  (4),
    .CONJUGATE (1'b1),
    .START     (8'(START_W8_4))
  ) u_rotate_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (real_link[4]),
    .in_imag      (imag_link[4]),
    .out_real     (real_link[5]),
    .out_imag     (imag_link[5])
  );

  fft_butterfly_stage #(
    .SPAN  (8),
    .START (8'(START_4))
  ) u_stage_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (1'b0),
    .in_real      (real_link[5]),
    .in_imag      (imag_link[5]),
    .out_real     (real_link[6]),
    .out_imag     (imag_link[6])
  );

  rotator_quarter #(
    .HIGH_BIT  (4),
    .CONJUGATE (1'b1),
    .START     (8'(START_QUAD_3))
  ) u_rotate_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (real_link[6]),
    .in_imag      (imag_link[6]),
    .out_real     (real_link[7]),
    .out_imag     (imag_link[7])
  );

  fft_butterfly_stage #(
    .SPAN  (16),
    .START (8'(START_3))
  ) u_stage_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (1'b0),
    .in_real      (real_link[7]),
    .in_imag      (imag_link[7]),
    .out_real     (real_link[8]),
    .out_imag     (imag_link[8])
  );

  // Group of spans 32, 64, 128
  rotator_twiddle #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH),
    .HIGH_BIT      (7),
    .CONJUGATE     (1'b1),
    .START         (8'(START_TWID_2))
  ) u_rotate_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (real_link[8]),
    .in_imag      (imag_link[8]),
    .out_real     (real_link[9]),
    .out_imag     (imag_link[9])
  );

  fft_butterfly_stage #(
    .SPAN  (32),
    .START (8'(START_2))
  ) u_stage_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (1'b0),
    .in_real      (real_link[9]),
    .in_imag      (imag_link[9]),
    .out_real     (real_link[10]),
    .out_imag     (imag_link[10])
  );

  rotator_w8 #(
    .HIGH_BIT  (7),
    .CONJUGATE (1'b1),
    .START     (8'(START_W8_1))
  ) u_rotate_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (real_link[10]),
    .in_imag      (imag_link[10]),
    .out_real     (real_link[11]),
    .out_imag     (imag_link[11])
  );

  fft_butterfly_stage #(
    .SPAN  (64),
    .START (8'(START_1))
  ) u_stage_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (1'b0),
    .in_real      (real_link[11]),
    .in_imag      (imag_link[11]),
    .out_real     (real_link[12]),
    .out_imag     (imag_link[12])
  );

  rotator_quarter #(
    .HIGH_BIT  (7),
    .CONJUGATE (1'b1),
    .START     (8'(START_QUAD_0))
  ) u_rotate_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (real_link[12]),
    .in_imag      (imag_link[12]),
    .out_real     (real_link[13]),
    .out_imag     (imag_link[13])
  );

  fft_butterfly_stage #(
    .SPAN  (128),
    .START (8'(START_0))
  ) u_stage_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .unhalved     (1'b0),
    .in_real      (real_link[13]),
    .in_imag      (imag_link[13]),
    .out_real     (out_real),
    .out_imag     (out_imag)
  );

endmodule
