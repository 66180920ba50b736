// Packet parser with the control registers, the chirp loader and the status words.
// We decode the header at the FIFO head, hand sample headers to the framer for
// admission and apply configuration packets only when the framer reports an
// idle chain. Unmarked words are skipped, which also resynchronizes after a
// core reset or a long packet, and every outcome that the status table names
// becomes an event for the status collector.
module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_stop,

  // FIFO head
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        read_last,
  input  logic        read_start,
  input  logic        link_ready,
  input  logic        sample_pop,
  output logic        read_ready,
  output logic        read_pop,

  // Framer
  output logic        header_valid,
  output logic [4:0]  header_tx,
  output logic [3:0]  header_pair,
  input  logic        header_admit,
  input  logic        header_reject,
  output logic        packet_abort,
  output logic        config_waiting,
  output logic        config_active,
  input  logic        chain_idle,
  input  logic        body_end,
  input  logic        body_short,
  input  logic        body_long,
  input  logic        discard_valid,
  input  logic [1:0]  discard_reason,
  input  logic [4:0]  discard_tx,

  // Trace store handover
  input  logic        handover_valid,
  input  logic        handover_buffer,
  input  logic [4:0]  handover_tx,

  // Status sender
  input  logic        status_ready,
  output logic        status_push,
  output logic [15:0] status_word,
  output logic        status_drop,

  // Control and chirp memory port
  output logic [2:0]  gain,
  output logic [3:0]  status_mask,
  output logic [1:0]  inverse_scale,
  output logic        chirp_valid,
  output logic        chirp_write,
  output logic [7:0]  chirp_address,
  output logic [31:0] chirp_data
);

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    CHIRP,
    SETTLE
  } state_t;

  state_t      state;
  logic        running;
  logic        go;
  logic [3:0]  packet_type;
  logic        header_go;
  logic        chirp_go;
  logic        register_write;
  logic        address_known;
  logic        chirp_start;
  logic        chirp_take;
  logic        chirp_final;
  logic [7:0]  chirp_index;
  logic        settle_done;
  logic        event_free;
  logic        event_valid;
  logic [15:0] event_word;
  logic        parser_event;
  logic [15:0] parser_word;
  logic        parser_pop;
  logic        sample_skip;
  logic        skip_active;
  logic [7:0]  skip_count;
  logic        skip_word;
  logic        skip_end;

  // Transfers from the FIFO stop with the core stop bit and the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign read_ready  = running && link_ready && !core_stop;
  assign go          = read_ready && read_valid && event_free;
  assign packet_type = read_data[31:28];
  assign header_go   = (state == HEADER) && go && read_start;
  assign chirp_go    = (state == CHIRP) && go;
  assign header_tx   = read_data[8:4];
  assign header_pair = read_data[3:0];

  // A sample packet that is not admitted is skipped with the same length checks as a body
  assign skip_word = (state == HEADER) && go && !read_start && skip_active;
  assign skip_end  = skip_word && (read_last || (skip_count == 8'd191));

  // Header decode
  always_comb begin
    header_valid   = 1'b0;
    config_waiting = 1'b0;
    register_write = 1'b0;
    chirp_start    = 1'b0;
    packet_abort   = 1'b0;
    parser_event   = 1'b0;
    parser_word    = 16'h0000;
    parser_pop     = 1'b0;
    sample_skip    = 1'b0;

    if ((state == HEADER) && go && !read_start) begin
      parser_pop = 1'b1;
      if (skip_word && read_last && (skip_count != 8'd191)) begin
        packet_abort = 1'b1;
        parser_event = 1'b1;
        parser_word  = 16'h3000;
      end else if (skip_word && !read_last && (skip_count == 8'd191)) begin
        packet_abort = 1'b1;
        parser_event = 1'b1;
        parser_word  = 16'h3100;
      end
    end

    if (header_go) begin
      case (packet_type)
        4'h1: begin
          if (read_last) begin
            packet_abort = 1'b1;
            parser_event = 1'b1;
            parser_word  = 16'h3000;
            parser_pop   = 1'b1;
          end else if (!chirp_valid) begin
            parser_event = 1'b1;
            parser_word  = {4'h5, 3'd0, read_data[8:0]};
            parser_pop   = 1'b1;
            sample_skip  = 1'b1;
          end else begin
            header_valid = 1'b1;
            parser_pop   = header_admit || header_reject;
            sample_skip  = header_reject;
          end
        end
        4'h2: begin
          if (!read_last) begin
            packet_abort = 1'b1;
            parser_event = 1'b1;
            parser_word  = 16'h3100;
            parser_pop   = 1'b1;
          end else begin
            config_waiting = 1'b1;
            register_write = chain_idle;
            parser_event   = chain_idle;
            parser_word    = {address_known ? 4'h6 : 4'h4, 4'd0, read_data[23:16]};
            parser_pop     = chain_idle;
          end
        end
        4'h3: begin
          if (read_last) begin
            packet_abort = 1'b1;
            parser_event = 1'b1;
            parser_word  = 16'h3000;
            parser_pop   = 1'b1;
          end else begin
            config_waiting = 1'b1;
            chirp_start    = chain_idle;
            parser_pop     = chain_idle;
          end
        end
        default: begin
          packet_abort = 1'b1;
          parser_event = 1'b1;
          parser_word  = 16'h3200;
          parser_pop   = 1'b1;
        end
      endcase
    end

    // Chirp words, the last one checked for length
    if (chirp_go) begin
      parser_pop = 1'b1;
      if (read_last && (chirp_index != 8'd255)) begin
        packet_abort = 1'b1;
        parser_event = 1'b1;
        parser_word  = 16'h3000;
      end else if (!read_last && (chirp_index == 8'd255)) begin
        packet_abort = 1'b1;
        parser_event = 1'b1;
        parser_word  = 16'h3100;
      end else if (chirp_index == 8'd255) begin
        parser_event = 1'b1;
        parser_word  = 16'h7000;
      end
    end
  end

  assign read_pop    = parser_pop || sample_pop;
  assign chirp_take  = chirp_go;
  assign chirp_final = chirp_go && (read_last || (chirp_index == 8'd255));

  // State
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= HEADER;
      chirp_index <= 8'd0;
      settle_done <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (header_go && header_admit) begin
            state <= BODY;
          end else if (chirp_start) begin
            state       <= CHIRP;
            chirp_index <= 8'd0;
          end
        end
        BODY: begin
          if (body_end || !link_ready) begin
            state <= HEADER;
          end
        end
        CHIRP: begin
          if (chirp_final || !link_ready) begin
            state       <= SETTLE;
            settle_done <= 1'b0;
          end else if (chirp_take) begin
            chirp_index <= chirp_index + 8'd1;
          end
        end
        default: begin
          settle_done <= 1'b1;
          if (settle_done) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Skipped sample bodies, counted until their last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_active <= 1'b0;
      skip_count  <= 8'd0;
    end else begin
      if (sample_skip) begin
        skip_active <= 1'b1;
        skip_count  <= 8'd0;
      end else if (skip_end || header_go || !link_ready) begin
        skip_active <= 1'b0;
      end else if (skip_word) begin
        skip_count <= skip_count + 8'd1;
      end
    end
  end

  // Writes into the chirp memory and the chain wait on them
  assign config_active = (state == CHIRP) || (state == SETTLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_valid   <= 1'b0;
      chirp_write   <= 1'b0;
      chirp_address <= 8'd0;
      chirp_data    <= 32'd0;
    end else begin
      chirp_write <= chirp_take;
      if (chirp_take) begin
        chirp_address <= chirp_index;
        chirp_data    <= read_data;
        chirp_valid   <= read_last && (chirp_index == 8'd255);
      end
    end
  end

  control_registers u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (register_write),
    .write_address (read_data[23:16]),
    .write_data    (read_data[3:0]),
    .address_known (address_known),
    .gain          (gain),
    .status_mask   (status_mask),
    .inverse_scale (inverse_scale)
  );

  // Status events, with the framer's body checks on the same slot
  assign event_valid = parser_event || body_short || body_long;

  always_comb begin
    if (body_short) begin
      event_word = 16'h3000;
    end else if (body_long) begin
      event_word = 16'h3100;
    end else begin
      event_word = parser_word;
    end
  end

  status_collector u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .status_mask     (status_mask),
    .handover_valid  (handover_valid),
    .handover_buffer (handover_buffer),
    .handover_tx     (handover_tx),
    .discard_valid   (discard_valid),
    .discard_reason  (discard_reason),
    .discard_tx      (discard_tx),
    .event_valid     (event_valid),
    .event_word      (event_word),
    .event_free      (event_free),
    .status_ready    (status_ready),
    .status_push     (status_push),
    .status_word     (status_word),
    .status_drop     (status_drop)
  );

endmodule
