// Status sender with the 8-word status FIFO from clk_core to clk_acq.
// The core side drops words while the FIFO is full and queues a type 0x8 word
// once there is room again. The FIFO's head register is the port register of
// sts_valid and sts_data, and sts_ready pops it at the pin without a port
// register of its own, so a word stays offered until the edge that takes it.
module status_sender (
  input  logic        clk_core,
  input  logic        link_core_rst_n,
  input  logic        link_core_stop,
  input  logic        core_stop,
  input  logic        status_push,
  input  logic [15:0] status_word,
  input  logic        status_drop,
  output logic        status_ready,

  input  logic        clk_acq,
  input  logic        acq_rst_n,
  output logic        sts_valid,
  output logic [15:0] sts_data,
  input  logic        sts_ready
);

  logic        write_running;
  logic        accepting;
  logic        full;
  logic        lost;
  logic        insert_lost;
  logic        write_enable;
  logic [15:0] write_data;

  logic        taken;

  // Core side
  always_ff @(posedge clk_core or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      write_running <= 1'b0;
    end else begin
      write_running <= 1'b1;
    end
  end

  assign accepting    = write_running && !link_core_stop && !core_stop;
  assign insert_lost  = accepting && lost && !full;
  assign status_ready = accepting && !insert_lost;
  assign write_enable = insert_lost || (status_push && status_ready && !full);
  assign write_data   = insert_lost ? 16'h8000 : status_word;

  always_ff @(posedge clk_core or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      lost <= 1'b0;
    end else if ((status_push && status_ready && full) || (status_drop && accepting)) begin
      lost <= 1'b1;
    end else if (insert_lost) begin
      lost <= 1'b0;
    end
  end

  async_fifo #(
    .WIDTH (16),
    .DEPTH (8)
  ) u_fifo (
    .write_clk         (clk_core),
    .write_rst_n       (link_core_rst_n),
    .write_enable      (write_enable),
    .write_data        (write_data),
    .write_full        (full),
    .write_pop_pointer (),
    .read_clk          (clk_acq),
    .read_rst_n        (acq_rst_n),
    .read_pop          (taken),
    .read_valid        (sts_valid),
    .read_data         (sts_data),
    .read_count        ()
  );

  // Stream side
  assign taken = sts_valid && sts_ready;

endmodule
