// Delay line of span 128 or 64 in a 64x64 macro.
// We pack two consecutive samples into one word and alternate the macro
// between a write in cycles of odd position and a read in cycles of even
// position. The addresses are chosen so that the loop through the pairing
// register, the macro and the read register is exactly SPAN cycles long.
// The two samples of a word alternate bit by bit, and the line's registers
// have a clock gate of their own, so that the whole loop stays beside the
// macro's pins.
module fft_sram_delay #(
  parameter int         SPAN  = 128,
  parameter logic [7:0] START = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chain_enable,
  input  logic        scan_en,
  input  logic [7:0]  position,
  input  logic [27:0] delay_in,
  output logic [27:0] delay_out
);

  import chain_pkg::*;

  localparam int WORDS        = SPAN / 2;
  localparam int WORD_BITS    = span_bits(WORDS);
  localparam bit START_PARITY = START[0];

  // Address of the first access after reset, as if position START - 1 had passed
  localparam logic [7:0] BEFORE_START  = START - 8'd1;
  localparam logic [6:0] START_PAIR    = BEFORE_START[0] ? BEFORE_START[7:1] + 7'd2 : BEFORE_START[7:1] - 7'd1;
  localparam logic [5:0] START_ADDRESS = 6'(START_PAIR[WORD_BITS-1:0]);

  logic        line_clock;
  logic [27:0] hold;
  logic [55:0] packed_word;
  logic [27:0] first_sample;
  logic [27:0] second_sample;
  logic [3:0]  read_select;
  logic [63:0] write_data;
  logic        write;
  logic [5:0]  address;
  logic [63:0] read_data;
  logic [55:0] read_word;
  logic [6:0]  pair;
  logic [6:0]  next_pair;

  // Address of the next access
  // A pair written at odd position 2n+3 is read back at even position 2n+SPAN-2.
  assign pair      = position[7:1];
  assign next_pair = position[0] ? pair + 7'd2 : pair - 7'd1;

  // Line clock
  // Gated on the chain enable like the stage's own clock. A separate gate keeps
  // this tree among the registers beside the macro, apart from the butterfly's.
  clock_gate u_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  // Word layout
  // Bit 2i of a word belongs to the earlier sample and bit 2i+1 to the later one,
  // so that both bits of a read select and of a write pair sit on neighbouring
  // pins. With the samples in the two halves of the word, each select and each
  // pair spanned half the macro, about 390 um.
  for (genvar index = 0; index < 28; index++) begin : g_bit
    assign packed_word[2*index]     = hold[index];
    assign packed_word[2*index + 1] = delay_in[index];
    assign first_sample[index]      = read_word[2*index];
    assign second_sample[index]     = read_word[2*index + 1];
  end

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold        <= '0;
      write_data  <= '0;
      write       <= START_PARITY;
      read_select <= {4{START_PARITY}};
      address     <= START_ADDRESS;
      read_word   <= '0;
    end else begin
      if (!position[0]) begin
        hold <= delay_in;
      end
      if (position[0]) begin
        write_data <= {8'd0, packed_word};
        read_word  <= read_data[55:0];
      end
      // The write flag and the four read selects toggle on their own instead of
      // copying the position parity, which they equal, so synthesis keeps them
      // apart from the counter. Each select serves one quarter of the word, and
      // no select wire runs the length of the macro.
      write       <= !write;
      read_select <= ~read_select;
      address     <= 6'(next_pair[WORD_BITS-1:0]);
    end
  end

  sram_64x64 u_line (
    .clk    (clk),

    .enable (chain_enable),
    .write  (write),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (read_data)
  );

  for (genvar index = 0; index < 28; index++) begin : g_select
    assign delay_out[index] = read_select[index / 7] ? second_sample[index] : first_sample[index];
  end

endmodule
