// Pulse compressor and trace store. The capture link feeds a chain of framer,
// forward FFT, spectrum multiplier, inverse FFT and write packer that advances on
// one enable, and the trace store serves the four pixel lanes from two buffers.
// Scan chains are stitched after synthesis, so the scan outputs are tied low here.
module pulse_compressor #(
  parameter int TWIDDLE_WIDTH = 10
) (
  input  logic        clk_core,
  input  logic        clk_acq,
  input  logic        rst_core_n,
  input  logic        rst_acq_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        cap_valid,
  input  logic        cap_last,
  input  logic [31:0] cap_data,
  output logic        cap_credit,

  output logic        sts_valid,
  output logic [15:0] sts_data,
  input  logic        sts_ready,

  input  logic        pix0_req_valid,
  input  logic [13:0] pix0_req_addr,
  output logic        pix0_req_ready,
  output logic        pix0_rsp_valid,
  output logic [15:0] pix0_rsp_data,
  input  logic        pix1_req_valid,
  input  logic [13:0] pix1_req_addr,
  output logic        pix1_req_ready,
  output logic        pix1_rsp_valid,
  output logic [15:0] pix1_rsp_data,
  input  logic        pix2_req_valid,
  input  logic [13:0] pix2_req_addr,
  output logic        pix2_req_ready,
  output logic        pix2_rsp_valid,
  output logic [15:0] pix2_rsp_data,
  input  logic        pix3_req_valid,
  input  logic [13:0] pix3_req_addr,
  output logic        pix3_req_ready,
  output logic        pix3_rsp_valid,
  output logic [15:0] pix3_rsp_data,

  output logic        pix_buf_ready,
  output logic        pix_buf_sel,
  output logic [4:0]  pix_buf_tx,
  input  logic        pix_buf_release
);

  // Reset synchronizers
  logic core_stop;
  logic core_rst_n;
  logic link_core_stop;
  logic link_core_rst_n;
  logic acq_stop;
  logic acq_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .stop      (core_stop),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_link_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_acq_n),
    .test_mode (test_mode),
    .stop      (link_core_stop),
    .rst_out_n (link_core_rst_n)
  );

  reset_sync u_acq_reset (
    .clk       (clk_acq),
    .rst_in_n  (rst_acq_n),
    .test_mode (test_mode),
    .stop      (acq_stop),
    .rst_out_n (acq_rst_n)
  );

  // Capture link and input FIFO
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_last;
  logic        read_start;
  logic [5:0]  read_count;
  logic        read_pop;
  logic        read_ready;
  logic        link_ready;
  logic        sample_pop;

  link_receiver u_link_receiver (
    .clk_acq         (clk_acq),
    .acq_rst_n       (acq_rst_n),
    .cap_valid       (cap_valid),
    .cap_last        (cap_last),
    .cap_data        (cap_data),
    .cap_credit      (cap_credit),
    .clk_core        (clk_core),
    .link_core_rst_n (link_core_rst_n),
    .link_core_stop  (link_core_stop),
    .read_pop        (read_pop),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_start      (read_start),
    .read_count      (read_count),
    .link_ready      (link_ready)
  );

  // Packet parser and control
  logic        header_valid;
  logic [4:0]  header_tx;
  logic [3:0]  header_pair;
  logic        header_admit;
  logic        header_reject;
  logic        packet_abort;
  logic        config_waiting;
  logic        config_active;
  logic        chain_idle;
  logic        body_end;
  logic        body_short;
  logic        body_long;
  logic        discard_valid;
  logic [1:0]  discard_reason;
  logic [4:0]  discard_tx;
  logic        handover_valid;
  logic        handover_buffer;
  logic [4:0]  handover_tx;
  logic        status_ready;
  logic        status_push;
  logic [15:0] status_word;
  logic        status_drop;
  logic [2:0]  gain;
  logic [3:0]  status_mask;
  logic [1:0]  inverse_scale;
  logic        chirp_valid;
  logic        chirp_write;
  logic [7:0]  chirp_address;
  logic [31:0] chirp_data;

  packet_parser u_packet_parser (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_stop       (core_stop),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_start      (read_start),
    .link_ready      (link_ready),
    .sample_pop      (sample_pop),
    .read_ready      (read_ready),
    .read_pop        (read_pop),
    .header_valid    (header_valid),
    .header_tx       (header_tx),
    .header_pair     (header_pair),
    .header_admit    (header_admit),
    .header_reject   (header_reject),
    .packet_abort    (packet_abort),
    .config_waiting  (config_waiting),
    .config_active   (config_active),
    .chain_idle      (chain_idle),
    .body_end        (body_end),
    .body_short      (body_short),
    .body_long       (body_long),
    .discard_valid   (discard_valid),
    .discard_reason  (discard_reason),
    .discard_tx      (discard_tx),
    .handover_valid  (handover_valid),
    .handover_buffer (handover_buffer),
    .handover_tx     (handover_tx),
    .status_ready    (status_ready),
    .status_push     (status_push),
    .status_word     (status_word),
    .status_drop     (status_drop),
    .gain            (gain),
    .status_mask     (status_mask),
    .inverse_scale   (inverse_scale),
    .chirp_valid     (chirp_valid),
    .chirp_write     (chirp_write),
    .chirp_address   (chirp_address),
    .chirp_data      (chirp_data)
  );

  // Framer
  logic               packer_wait;
  logic               tags_hold_valid;
  logic               chain_enable;
  logic signed [13:0] frame_real;
  logic signed [13:0] frame_imag;
  logic               tag_push;
  logic               tag_valid;
  logic               tag_abort;
  logic [4:0]         tag_tx;
  logic [3:0]         tag_pair;
  logic               tag_cut;

  framer u_framer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_count      (read_count),
    .read_ready      (read_ready),
    .link_ready      (link_ready),
    .sample_pop      (sample_pop),
    .header_valid    (header_valid),
    .header_tx       (header_tx),
    .header_pair     (header_pair),
    .header_admit    (header_admit),
    .header_reject   (header_reject),
    .packet_abort    (packet_abort),
    .config_waiting  (config_waiting),
    .config_active   (config_active),
    .chain_idle      (chain_idle),
    .body_end        (body_end),
    .body_short      (body_short),
    .body_long       (body_long),
    .discard_valid   (discard_valid),
    .discard_reason  (discard_reason),
    .discard_tx      (discard_tx),
    .packer_wait     (packer_wait),
    .tags_hold_valid (tags_hold_valid),
    .chain_enable    (chain_enable),
    .frame_real      (frame_real),
    .frame_imag      (frame_imag),
    .tag_push        (tag_push),
    .tag_valid       (tag_valid),
    .tag_abort       (tag_abort),
    .tag_tx          (tag_tx),
    .tag_pair        (tag_pair),
    .tag_cut         (tag_cut)
  );

  // Forward transform, spectrum multiplier, inverse transform
  logic signed [13:0] spectrum_real;
  logic signed [13:0] spectrum_imag;
  logic signed [13:0] product_real;
  logic signed [13:0] product_imag;
  logic signed [13:0] trace_real;
  logic signed [13:0] trace_imag;

  fft_forward #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_fft_forward (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .chain_enable (chain_enable),
    .scan_en      (scan_en),
    .in_real      (frame_real),
    .in_imag      (frame_imag),
    .out_real     (spectrum_real),
    .out_imag     (spectrum_imag)
  );

  spectrum_multiplier u_spectrum_multiplier (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .chain_enable  (chain_enable),
    .scan_en       (scan_en),
    .gain          (gain),
    .chirp_write   (chirp_write),
    .chirp_address (chirp_address),
    .chirp_data    (chirp_data),
    .in_real       (spectrum_real),
    .in_imag       (spectrum_imag),
    .out_real      (product_real),
    .out_imag      (product_imag)
  );

  fft_inverse #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_fft_inverse (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .chain_enable  (chain_enable),
    .scan_en       (scan_en),
    .inverse_scale (inverse_scale),
    .in_real       (product_real),
    .in_imag       (product_imag),
    .out_real      (trace_real),
    .out_imag      (trace_imag)
  );

  // Status sender
  status_sender u_status_sender (
    .clk_core        (clk_core),
    .link_core_rst_n (link_core_rst_n),
    .link_core_stop  (link_core_stop),
    .core_stop       (core_stop),
    .status_push     (status_push),
    .status_word     (status_word),
    .status_drop     (status_drop),
    .status_ready    (status_ready),
    .clk_acq         (clk_acq),
    .acq_rst_n       (acq_rst_n),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data),
    .sts_ready       (sts_ready)
  );

  // Write packer
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [9:0]  write_row;
  logic [63:0] write_data;
  logic        write_grant;
  logic        buffer_take;
  logic        buffer_discard;
  logic        discard_buffer;
  logic        buffer_complete;
  logic        complete_buffer;
  logic [4:0]  complete_tx;
  logic        next_buffer;
  logic        next_free;

  write_packer u_write_packer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .chain_enable    (chain_enable),
    .in_real         (trace_real),
    .in_imag         (trace_imag),
    .tag_push        (tag_push),
    .tag_valid       (tag_valid),
    .tag_abort       (tag_abort),
    .tag_tx          (tag_tx),
    .tag_pair        (tag_pair),
    .tag_cut         (tag_cut),
    .tags_hold_valid (tags_hold_valid),
    .packer_wait     (packer_wait),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .buffer_take     (buffer_take),
    .buffer_discard  (buffer_discard),
    .discard_buffer  (discard_buffer),
    .buffer_complete (buffer_complete),
    .complete_buffer (complete_buffer),
    .complete_tx     (complete_tx),
    .next_buffer     (next_buffer),
    .next_free       (next_free)
  );

  // Trace store
  trace_store u_trace_store (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix0_req_valid  (pix0_req_valid),
    .pix0_req_addr   (pix0_req_addr),
    .pix0_req_ready  (pix0_req_ready),
    .pix0_rsp_valid  (pix0_rsp_valid),
    .pix0_rsp_data   (pix0_rsp_data),
    .pix1_req_valid  (pix1_req_valid),
    .pix1_req_addr   (pix1_req_addr),
    .pix1_req_ready  (pix1_req_ready),
    .pix1_rsp_valid  (pix1_rsp_valid),
    .pix1_rsp_data   (pix1_rsp_data),
    .pix2_req_valid  (pix2_req_valid),
    .pix2_req_addr   (pix2_req_addr),
    .pix2_req_ready  (pix2_req_ready),
    .pix2_rsp_valid  (pix2_rsp_valid),
    .pix2_rsp_data   (pix2_rsp_data),
    .pix3_req_valid  (pix3_req_valid),
    .pix3_req_addr   (pix3_req_addr),
    .pix3_req_ready  (pix3_req_ready),
    .pix3_rsp_valid  (pix3_rsp_valid),
    .pix3_rsp_data   (pix3_rsp_data),
    .pix_buf_ready   (pix_buf_ready),
    .pix_buf_sel     (pix_buf_sel),
    .pix_buf_tx      (pix_buf_tx),
    .pix_buf_release (pix_buf_release),
    .handover_valid  (handover_valid),
    .handover_buffer (handover_buffer),
    .handover_tx     (handover_tx),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .buffer_take     (buffer_take),
    .buffer_discard  (buffer_discard),
    .discard_buffer  (discard_buffer),
    .buffer_complete (buffer_complete),
    .complete_buffer (complete_buffer),
    .complete_tx     (complete_tx),
    .next_buffer     (next_buffer),
    .next_free       (next_free)
  );

  assign scan_out = 8'h00;

endmodule
