// Control registers GAIN and STATUS_MASK on gated clocks, INVERSE_SCALE on the core clock
module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [3:0]  write_data,
  output logic        address_known,
  output logic [2:0]  gain,
  output logic [3:0]  status_mask,
  output logic [1:0]  inverse_scale
);

  logic gain_write;
  logic mask_write;
  logic scale_write;
  logic gain_clk;
  logic mask_clk;

  assign gain_write    = write_enable && (write_address == 8'h00);
  assign mask_write    = write_enable && (write_address == 8'h01);
  assign scale_write   = write_enable && (write_address == 8'h02);
  assign address_known = (write_address == 8'h00) || (write_address == 8'h01) || (write_address == 8'h02);

  clock_gate u_gain_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (gain_write),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  clock_gate u_mask_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (mask_write),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 3'd0;
    end else begin
      gain <= write_data[2:0];
    end
  end

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_mask <= 4'hF;
    end else begin
      status_mask <= write_data[3:0];
    end
  end

  // INVERSE_SCALE holds its value through a feedback multiplexer rather than a clock
  // gate. It was added as a layout ECO, which could not take a new clock cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_scale <= 2'd0;
    end else if (scale_write) begin
      inverse_scale <= write_data[1:0];
    end
  end

endmodule
