// Single-path delay feedback butterfly of one span.
// In the first half of each block of 2*SPAN positions the input enters the
// delay line and the line returns the differences of the previous block. In
// the second half the stage sends the halved sum and stores the halved
// difference, or with unhalved asserted the full sum and difference saturated
// to [-8191, 8191]. The output register adds one cycle to the span.
module fft_butterfly_stage #(
  parameter int         SPAN  = 1,
  parameter logic [7:0] START = 8'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               chain_enable,
  input  logic               scan_en,
  input  logic               unhalved,
  input  logic signed [13:0] in_real,
  input  logic signed [13:0] in_imag,
  output logic signed [13:0] out_real,
  output logic signed [13:0] out_imag
);

  import chain_pkg::*;

  localparam int PHASE_BIT = span_bits(SPAN);

  logic               chain_clock;
  logic [7:0]         position;
  logic               second_half;
  logic [27:0]        delay_in;
  logic [27:0]        delay_out;
  logic signed [13:0] held_real;
  logic signed [13:0] held_imag;
  logic signed [14:0] sum_real;
  logic signed [14:0] sum_imag;
  logic signed [14:0] difference_real;
  logic signed [14:0] difference_imag;
  logic               full_scale;
  logic               round_up;
  logic signed [14:0] rounding;
  logic signed [13:0] result_sum_real;
  logic signed [13:0] result_sum_imag;
  logic signed [13:0] result_difference_real;
  logic signed [13:0] result_difference_imag;

  function automatic logic signed [13:0] saturate(logic signed [14:0] value);
    if (value > 15'sd8191) begin
      return 14'sd8191;
    end else if (value < -15'sd8191) begin
      return -14'sd8191;
    end
    return value[13:0];
  endfunction

  clock_gate u_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 8'd1;
    end
  end

  assign second_half = position[PHASE_BIT];

  // The level of unhalved is held beside the butterfly, since it comes from the far end
  // of the block. It changes only between frames. Its complement is held a second time
  // as the rounding carry, so that the four carry chains start from a register of their
  // own and not behind the fanout tree of the 56 output multiplexers.
  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      full_scale <= 1'b0;
      round_up   <= 1'b1;
    end else begin
      full_scale <= unhalved;
      round_up   <= !unhalved;
    end
  end

  // Butterfly, halved with rounding or saturated at full scale
  assign held_real       = delay_out[13:0];
  assign held_imag       = delay_out[27:14];
  assign rounding        = {14'd0, round_up};
  assign sum_real        = 15'(held_real) + 15'(in_real) + rounding;
  assign sum_imag        = 15'(held_imag) + 15'(in_imag) + rounding;
  assign difference_real = 15'(held_real) - 15'(in_real) + rounding;
  assign difference_imag = 15'(held_imag) - 15'(in_imag) + rounding;

  assign result_sum_real        = full_scale ? saturate(sum_real) : sum_real[14:1];
  assign result_sum_imag        = full_scale ? saturate(sum_imag) : sum_imag[14:1];
  assign result_difference_real = full_scale ? saturate(difference_real) : difference_real[14:1];
  assign result_difference_imag = full_scale ? saturate(difference_imag) : difference_imag[14:1];

  assign delay_in = second_half ? {result_difference_imag, result_difference_real} : {in_imag, in_real};

  // Delay line
  if (SPAN >= 64) begin : g_sram
    fft_sram_delay #(
      .SPAN  (SPAN),
      .START (START)
    ) u_delay (
      .clk          (clk),
      .rst_n        (rst_n),
      .chain_enable (chain_enable),
      .scan_en      (scan_en),
      .position     (position),
      .delay_in     (delay_in),
      .delay_out    (delay_out)
    );
  end else begin : g_flop
    fft_flop_delay #(
      .SPAN (SPAN)
    ) u_delay (
      .chain_clock (chain_clock),
      .rst_n       (rst_n),
      .delay_in    (delay_in),
      .delay_out   (delay_out)
    );
  end

  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
    end else if (second_half) begin
      out_real <= result_sum_real;
      out_imag <= result_sum_imag;
    end else begin
      out_real <= held_real;
      out_imag <= held_imag;
    end
  end

endmodule
