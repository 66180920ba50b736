// Single-path delay feedback butterfly of one span.
// In the first half of each block of 2*SPAN positions the input enters the
// delay line and the line returns the differences of the previous block. In
// the second half the stage sends the halved sum and stores the halved
// difference. The output register adds one cycle to the span.
module fft_butterfly_stage #(
  parameter int         SPAN  = 1,
  parameter logic [7:0] START = 8'd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               chain_enable,
  input  logic               scan_en,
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

  // Halving butterfly with rounding
  assign held_real       = delay_out[13:0];
  assign held_imag       = delay_out[27:14];
  assign sum_real        = 15'(held_real) + 15'(in_real) + 15'sd1;
  assign sum_imag        = 15'(held_imag) + 15'(in_imag) + 15'sd1;
  assign difference_real = 15'(held_real) - 15'(in_real) + 15'sd1;
  assign difference_imag = 15'(held_imag) - 15'(in_imag) + 15'sd1;

  assign delay_in = second_half ? {difference_imag[14:1], difference_real[14:1]} : {in_imag, in_real};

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
      out_real <= sum_real[14:1];
      out_imag <= sum_imag[14:1];
    end else begin
      out_real <= held_real;
      out_imag <= held_imag;
    end
  end

endmodule
