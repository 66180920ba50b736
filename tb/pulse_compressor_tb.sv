// Self-checking top-level testbench of the pulse compressor and trace store
`timescale 1ns/1ps

module pulse_compressor_tb;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_acq = 1'b0;
  real core_period = 9.524;
  real acq_period = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.524;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The acquisition clock starts at an odd offset so that its edges drift across the core clock.
  initial begin
    #1.37;
    forever #(acq_period / 2.0) clk_acq = ~clk_acq;
  end

  longint core_edge = 0;
  longint acq_edge = 0;

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  always @(posedge clk_acq)
    acq_edge <= acq_edge + 1;

  // Ports
  logic        rst_core_n = 1'b0;
  logic        rst_acq_n = 1'b0;
  logic        cap_valid = 1'b0;
  logic        cap_last = 1'b0;
  logic [31:0] cap_data = '0;
  logic        cap_credit;
  logic        sts_valid;
  logic [15:0] sts_data;
  logic        sts_ready = 1'b0;
  logic [3:0]  req_valid = '0;
  logic [13:0] req_addr [4];
  logic [3:0]  req_ready;
  logic [3:0]  rsp_valid;
  logic [15:0] rsp_data [4];
  logic        pix_buf_ready;
  logic        pix_buf_sel;
  logic [4:0]  pix_buf_tx;
  logic        pix_buf_release = 1'b0;
  logic [7:0]  scan_out;

  pulse_compressor dut (
    .clk_core        (clk_core),
    .clk_acq         (clk_acq),
    .rst_core_n      (rst_core_n),
    .rst_acq_n       (rst_acq_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .cap_valid       (cap_valid),
    .cap_last        (cap_last),
    .cap_data        (cap_data),
    .cap_credit      (cap_credit),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data),
    .sts_ready       (sts_ready),
    .pix0_req_valid  (req_valid[0]),
    .pix0_req_addr   (req_addr[0]),
    .pix0_req_ready  (req_ready[0]),
    .pix0_rsp_valid  (rsp_valid[0]),
    .pix0_rsp_data   (rsp_data[0]),
    .pix1_req_valid  (req_valid[1]),
    .pix1_req_addr   (req_addr[1]),
    .pix1_req_ready  (req_ready[1]),
    .pix1_rsp_valid  (rsp_valid[1]),
    .pix1_rsp_data   (rsp_data[1]),
    .pix2_req_valid  (req_valid[2]),
    .pix2_req_addr   (req_addr[2]),
    .pix2_req_ready  (req_ready[2]),
    .pix2_rsp_valid  (rsp_valid[2]),
    .pix2_rsp_data   (rsp_data[2]),
    .pix3_req_valid  (req_valid[3]),
    .pix3_req_addr   (req_addr[3]),
    .pix3_req_ready  (req_ready[3]),
    .pix3_rsp_valid  (rsp_valid[3]),
    .pix3_rsp_data   (rsp_data[3]),
    .pix_buf_ready   (pix_buf_ready),
    .pix_buf_sel     (pix_buf_sel),
    .pix_buf_tx      (pix_buf_tx),
    .pix_buf_release (pix_buf_release)
  );

  // Verdict
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  always @(negedge clk_core)
    if (errors >= 100) begin
      $display("too many errors, run stopped");
      finish_run();
    end

  initial begin
    #2_000_000;
    fail("watchdog: the run did not end within 2 ms");
    finish_run();
  end

  // Random numbers
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state % longint'(limit));
  endfunction

  // Test data
  localparam int PEAK = 4;
  localparam int CLAMP = 5;

  logic [32:0] transmit_words [18432];
  logic [32:0] chirp_a [256];
  logic [32:0] chirp_b [256];
  logic [16:0] expected_a [32768];
  logic [16:0] expected_b [32768];
  logic [16:0] expected_a_s1 [32768];
  logic [16:0] expected_a_s2 [32768];
  logic [16:0] expected_a_s3 [32768];
  logic [16:0] expected_b_s1 [32768];
  logic [16:0] expected_b_s2 [32768];
  logic [16:0] expected_b_s3 [32768];
  logic [16:0] expected_peak [8192];
  logic [16:0] expected_clamp [8192];

  // Every entry starts with a bit above the file's width set, so a short or missing file shows.
  task automatic load_cases();
    int missing;

    foreach (transmit_words[i])
      transmit_words[i] = 33'h1_0000_0000;
    foreach (chirp_a[i]) begin
      chirp_a[i] = 33'h1_0000_0000;
      chirp_b[i] = 33'h1_0000_0000;
    end
    foreach (expected_a[i]) begin
      expected_a[i] = 17'h1_0000;
      expected_b[i] = 17'h1_0000;
      expected_a_s1[i] = 17'h1_0000;
      expected_a_s2[i] = 17'h1_0000;
      expected_a_s3[i] = 17'h1_0000;
      expected_b_s1[i] = 17'h1_0000;
      expected_b_s2[i] = 17'h1_0000;
      expected_b_s3[i] = 17'h1_0000;
    end
    foreach (expected_peak[i]) begin
      expected_peak[i] = 17'h1_0000;
      expected_clamp[i] = 17'h1_0000;
    end

    $readmemh("tests/cases/transmits.hex", transmit_words);
    $readmemh("tests/cases/chirp_a.hex", chirp_a);
    $readmemh("tests/cases/chirp_b.hex", chirp_b);
    $readmemh("tests/cases/expected_a.hex", expected_a);
    $readmemh("tests/cases/expected_b.hex", expected_b);
    $readmemh("tests/cases/expected_a_s1.hex", expected_a_s1);
    $readmemh("tests/cases/expected_a_s2.hex", expected_a_s2);
    $readmemh("tests/cases/expected_a_s3.hex", expected_a_s3);
    $readmemh("tests/cases/expected_b_s1.hex", expected_b_s1);
    $readmemh("tests/cases/expected_b_s2.hex", expected_b_s2);
    $readmemh("tests/cases/expected_b_s3.hex", expected_b_s3);
    $readmemh("tests/cases/peak_transmit.hex", transmit_words, 12288);
    $readmemh("tests/cases/expected_peak_s3.hex", expected_peak);
    $readmemh("tests/cases/clamp_transmit.hex", transmit_words, 15360);
    $readmemh("tests/cases/expected_clamp_s3.hex", expected_clamp);

    missing = 0;
    foreach (transmit_words[i])
      missing += int'(transmit_words[i][32]);
    foreach (chirp_a[i])
      missing += int'(chirp_a[i][32]) + int'(chirp_b[i][32]);
    foreach (expected_a[i])
      missing += int'(expected_a[i][16]) + int'(expected_b[i][16])
                 + int'(expected_a_s1[i][16]) + int'(expected_a_s2[i][16]) + int'(expected_a_s3[i][16])
                 + int'(expected_b_s1[i][16]) + int'(expected_b_s2[i][16]) + int'(expected_b_s3[i][16]);
    foreach (expected_peak[i])
      missing += int'(expected_peak[i][16]) + int'(expected_clamp[i][16]);
    if (missing != 0)
      fail($sformatf("%0d lines of the test cases are missing", missing));
  endtask

  function automatic int tx_of(int t);
    case (t)
      0: return 5;
      1: return 18;
      2: return 31;
      PEAK: return 12;
      CLAMP: return 20;
      default: return 0;
    endcase
  endfunction

  // The peak and clamp transmits have one expected file each, at GAIN 5 and INVERSE_SCALE 3.
  function automatic logic [15:0] expected_sample(bit set, int t, int trace, int n, int scale = 0);
    int index;
    if (t == PEAK)
      return expected_peak[trace * 256 + n][15:0];
    if (t == CLAMP)
      return expected_clamp[trace * 256 + n][15:0];
    index = ((t * 32) + trace) * 256 + n;
    case ({set, 2'(scale)})
      3'b000:  return expected_a[index][15:0];
      3'b001:  return expected_a_s1[index][15:0];
      3'b010:  return expected_a_s2[index][15:0];
      3'b011:  return expected_a_s3[index][15:0];
      3'b100:  return expected_b[index][15:0];
      3'b101:  return expected_b_s1[index][15:0];
      3'b110:  return expected_b_s2[index][15:0];
      default: return expected_b_s3[index][15:0];
    endcase
  endfunction

  // Capture memory model
  //
  // A credit seen here is taken by the capture memory at the next rising edge, and the word that
  // answers it is driven at the falling edge four cycles later, so the block samples it exactly four
  // clk_acq cycles after the capture memory took the credit.
  logic [33:0] link_words [$];
  int          link_pushed = 0;
  int          link_sent = 0;
  int          link_credits = 0;
  int          credits_seen = 0;
  bit          link_first = 1'b1;
  bit          link_hold = 1'b0;
  bit          link_late = 1'b0;
  int          stall_per_mille = 0;
  int          stall_header_percent = 0;
  int          stall_left = 0;
  int          pause_before [int];
  int          header_pause [16];
  logic [3:0]  credit_pipe = '0;
  real         credit_time [int];
  logic        rst_acq_seen = 1'b0;
  int          acq_low_count = 0;
  int          acq_high_count = 0;
  int          acq_reset_length = 0;
  int          burst_start = -1;
  int          burst_length = 0;
  bit          burst_open = 1'b0;
  longint      last_credit_edge = 0;

  // Status stream sink
  logic [15:0] status_seen [$];
  logic [15:0] status_expect [$];
  bit          status_armed = 1'b0;
  bit          status_backpressure = 1'b0;
  bit          status_hold = 1'b0;
  bit          status_loss_allowed = 1'b0;
  logic        status_valid_last = 1'b0;
  logic        status_ready_last = 1'b0;
  logic [15:0] status_data_last = '0;
  longint      status_offer_edge = -1;
  logic [15:0] status_offer_word = '0;
  int          status_withdrawn = 0;
  bit          status_reset_watch = 1'b0;

  // Sink rhythms, and the words taken under them with the edge and wait of each
  localparam int SINK_FREE = 0;
  localparam int SINK_ALTERNATE = 1;
  localparam int SINK_REGISTERED = 2;
  localparam int STATUS_WAIT_BOUND = 8;
  localparam int RHYTHM_WINDOW = 300;
  localparam int RHYTHM_TAIL = 2000;

  int          status_sink = SINK_FREE;
  bit          sink_started = 1'b0;
  bit          sink_in_step = 1'b1;
  bit          sink_phase = 1'b0;
  longint      sink_start_edge = 0;
  logic [15:0] rhythm_words [$];
  longint      rhythm_edges [$];
  int          rhythm_waits [$];

  function automatic void push_word(logic [31:0] data, bit last);
    link_words.push_back({link_first, last, data});
    link_first = last;
    link_pushed++;
  endfunction

  function automatic int words_taken();
    return credits_seen > 32 ? credits_seen - 32 : 0;
  endfunction

  always @(negedge clk_acq) begin : link_side
    bit          own_reset_n;
    bit          matured;
    bit          send;
    bit          link_in_reset;
    logic [33:0] word;

    if (rst_acq_n) begin
      if (acq_high_count == 0)
        acq_reset_length = acq_low_count;
      acq_high_count++;
      acq_low_count = 0;
    end else begin
      acq_low_count++;
      acq_high_count = 0;
    end
    link_in_reset = acq_low_count >= 5 || (acq_high_count >= 1 && acq_high_count <= 2 && acq_reset_length >= 4);
    own_reset_n = link_late ? rst_acq_seen : rst_acq_n;
    rst_acq_seen = rst_acq_n;
    send = 1'b0;

    // Credits and words
    if (!own_reset_n) begin
      if (rst_acq_n && cap_credit === 1'b1)
        fail("cap_credit pulsed before the capture memory left reset, so that credit is lost");
      link_credits = 0;
      credit_pipe = '0;
      credits_seen = 0;
      link_words.delete();
      link_first = 1'b1;
      link_pushed = 0;
      link_sent = 0;
      stall_left = 0;
      pause_before.delete();
      credit_time.delete();
      burst_open = 1'b1;
      burst_start = -1;
      burst_length = 0;
    end else begin
      matured = credit_pipe[3];
      credit_pipe = {credit_pipe[2:0], cap_credit === 1'b1};

      if (cap_credit === 1'b1) begin
        credits_seen++;
        credit_time[credits_seen] = $realtime;
        last_credit_edge = acq_edge;
        if (burst_start < 0) begin
          burst_start = acq_high_count;
          $display("first credit %0d clk_acq edges after rst_acq_n release", burst_start);
          if (burst_start < 3 || burst_start > 8)
            fail($sformatf("first credit %0d clk_acq edges after rst_acq_n release, expected 4", burst_start));
        end
      end
      if (burst_open && burst_start >= 0) begin
        if (cap_credit === 1'b1)
          burst_length++;
        if (cap_credit !== 1'b1 || burst_length == 32) begin
          burst_open = 1'b0;
          if (burst_length != 32)
            fail($sformatf("%0d consecutive credits after rst_acq_n release, expected 32", burst_length));
        end
      end
      if (credits_seen > 32 + link_sent)
        fail($sformatf("credit %0d returned for a word never sent (%0d sent)", credits_seen, link_sent));

      if (matured)
        link_credits++;

      if (stall_left > 0)
        stall_left--;
      else if (!link_hold && link_credits > 0 && link_words.size() > 0) begin
        word = link_words[0];
        if (pause_before.exists(link_sent + 1)) begin
          stall_left = pause_before[link_sent + 1];
          pause_before.delete(link_sent + 1);
        end else if (word[33] && random_below(100) < stall_header_percent)
          stall_left = 20 + random_below(600);
        else if (!word[33] && random_below(1000) < stall_per_mille)
          stall_left = 1 + random_below(24);
        else
          send = 1'b1;
      end
    end

    if (send) begin
      word = link_words.pop_front();
      cap_valid = 1'b1;
      cap_last = word[32];
      cap_data = word[31:0];
      link_credits--;
      link_sent++;
    end else begin
      cap_valid = 1'b0;
      cap_last = random_below(2) == 1;
      cap_data = 32'(random_below(32'h7fff_ffff));
    end

    // Status words. A word not taken must stay offered, and only a link reset may drop it, up to a few
    // edges after the pin rises.
    if (status_armed && status_valid_last === 1'b1 && status_ready_last) begin
      status_seen.push_back(status_data_last);
      if (status_data_last[15:12] == 4'h8 && !status_loss_allowed)
        fail("status word 0x8: status words were lost");
      if (status_sink != SINK_FREE) begin
        rhythm_words.push_back(status_data_last);
        rhythm_edges.push_back(acq_edge);
        rhythm_waits.push_back(int'(acq_edge - (status_offer_edge > sink_start_edge ? status_offer_edge
                                                                                     : sink_start_edge)));
      end
      status_offer_edge = -1;
    end else if (status_armed && status_valid_last === 1'b1 && acq_low_count == 0 && acq_high_count > 3
                 && (sts_valid !== 1'b1 || sts_data !== status_data_last)) begin
      status_withdrawn++;
      if (status_withdrawn == 1)
        fail($sformatf("status word %04h withdrawn before it was taken (sts_valid %b, sts_data %04h)",
                       status_data_last, sts_valid, sts_data));
    end
    if (status_armed && link_in_reset && (sts_valid !== 1'b0 || cap_credit !== 1'b0))
      fail("sts_valid or cap_credit high while the link is in reset");

    // The local reset is asserted at the second edge after the first that samples the pin low, so words
    // may still move up to that edge. Seen here, the window runs from the third low count to the third
    // high count, which is the first cycle after the release.
    if (status_reset_watch && sts_valid !== 1'b0) begin
      if (acq_low_count >= 3 || (acq_high_count >= 1 && acq_high_count <= 2 && acq_reset_length >= 4))
        fail($sformatf("sts_valid high with word %04h while the link's local reset is asserted", sts_data));
      else if (acq_high_count == 3 && acq_reset_length >= 4)
        fail($sformatf("sts_valid high with word %04h in the first clk_acq cycle after the link's local reset",
                       sts_data));
    end

    // A word's wait counts from its first offer, and a word offered again after a withdrawal keeps it.
    if (acq_low_count > 0)
      status_offer_edge = -1;
    else if (sts_valid === 1'b1 && (status_offer_edge < 0 || sts_data !== status_offer_word)) begin
      status_offer_edge = acq_edge;
      status_offer_word = sts_data;
    end

    // Sink
    if (status_hold)
      sts_ready = 1'b0;
    else if (status_sink == SINK_ALTERNATE) begin
      if (!sink_started && sts_valid === 1'b1) begin
        sink_started = 1'b1;
        sink_start_edge = acq_edge;
        sink_phase = sink_in_step;
      end
      sts_ready = sink_started && sink_phase;
      sink_phase = !sink_phase;
    end else if (status_sink == SINK_REGISTERED) begin
      if (!sink_started) begin
        sink_started = 1'b1;
        sink_start_edge = acq_edge;
      end
      sts_ready = status_valid_last === 1'b1;
    end else
      sts_ready = status_backpressure ? random_below(100) < 60 : 1'b1;
    status_valid_last = sts_valid;
    status_data_last = sts_data;
    status_ready_last = sts_ready;
  end

  // Pixel engine model
  typedef struct packed {
    logic        idle;
    logic        check;
    logic [13:0] addr;
    logic [15:0] expected;
    logic [31:0] job;
  } request_t;

  typedef struct packed {
    request_t    request;
    logic [63:0] accept;
    logic [31:0] entry;
    logic        quiet;
  } accepted_t;

  // Pairs from first_other on were compressed with the other chirp and gain. Bits 2p + 1 and 2p of
  // scales give the INVERSE_SCALE of pair p.
  typedef struct packed {
    logic [2:0]  t;
    logic        set;
    logic [4:0]  first_other;
    logic [31:0] scales;
  } handover_t;

  typedef struct packed {
    logic       sel;
    logic [2:0] t;
    logic       set;
  } held_t;

  localparam int LOG_SIZE = 1024;
  localparam int LOG_SCAN = 256;
  localparam int LANE_WAIT_BOUND = 22;
  localparam int RATE_WINDOW = 2048;

  request_t    lane_todo [4][$];
  accepted_t   lane_wait [4][$];
  longint      lane_prev_grant [4];
  int          log_lane [LOG_SIZE];
  int          log_bank [LOG_SIZE];
  longint      log_accept [LOG_SIZE];
  longint      log_grant [LOG_SIZE];
  int          log_next = 0;

  bit          lanes_armed = 1'b0;
  bit          auto_read = 1'b0;
  bit          auto_release = 1'b0;
  handover_t   handover_expect [$];
  held_t       held [$];
  longint      ready_edges [$];
  int          handover_total = 0;
  bit          next_sel = 1'b0;
  bit          sel_known = 1'b1;
  bit          ready_last = 1'b0;
  int          release_pending = 0;
  longint      release_edges [$];

  int          job_count = 0;
  int          job_left [int];
  bit          job_release [int];
  longint      job_accept_edge [int];
  int          watch_job = -1;
  int          watch_latencies [$];

  int          peak_job = -1;
  int          peak_magnitude = 0;

  int          pairs_pending = 0;
  longint      quiet_after = 0;
  int          clean_count = 0;
  int          clean_max = 0;
  int          latency_max = 0;
  int          responses_total = 0;
  bit          rate_armed = 1'b0;
  longint      rate_start = -1;
  int          rate_count = 0;

  int          core_low_count = 0;
  int          core_high_count = 0;
  int          core_reset_length = 0;
  longint      core_release_edge = 0;

  function automatic int bank_of(logic [13:0] addr);
    return int'(addr[3:2] ^ addr[9:8]);
  endfunction

  function automatic bit writes_quiet();
    return pairs_pending <= 0 && core_edge >= quiet_after;
  endfunction

  function automatic request_t make_request(bit buffer, int trace, int n, logic [15:0] expected, int job);
    request_t request;
    request.idle = 1'b0;
    request.check = 1'b1;
    request.addr = {buffer, 5'(trace), 8'(n)};
    request.expected = expected;
    request.job = job;
    return request;
  endfunction

  function automatic request_t idle_slot();
    request_t request;
    request = '0;
    request.idle = 1'b1;
    return request;
  endfunction

  function automatic int new_job(int requests, bit release_after);
    job_count++;
    job_left[job_count] = requests;
    job_release[job_count] = release_after;
    return job_count;
  endfunction

  // Lane N reads the traces whose two low bits are N, so the four lanes hit four banks in every cycle.
  function automatic void read_transmit(bit buffer, int t, bit set, bit release_after, int first_other = 16,
                                        logic [31:0] scales = '0);
    int job;
    int trace;
    int n;
    bit trace_set;
    int scale;
    job = new_job(8192, release_after);
    for (int k = 0; k < 2048; k++)
      for (int lane = 0; lane < 4; lane++) begin
        trace = lane + 4 * (k / 256);
        n = k % 256;
        trace_set = trace / 2 < first_other ? set : !set;
        scale = int'(scales[trace / 2 * 2 +: 2]);
        lane_todo[lane].push_back(make_request(buffer, trace, n, expected_sample(trace_set, t, trace, n, scale), job));
      end
  endfunction

  // A request met no conflict when no write could be pending, its own lane had nothing waiting, and no
  // request of another lane to the same bank was waiting in the cycle after its acceptance.
  function automatic bit competed(int lane, int entry, longint accept, int bank);
    int other;
    for (int back = 1; back <= LOG_SCAN && log_next - back >= 0; back++) begin
      other = (log_next - back) % LOG_SIZE;
      if (log_next - back != entry && log_lane[other] != lane && log_bank[other] == bank && log_accept[other] <= accept)
        if (log_grant[other] < 0 || log_grant[other] >= accept + 1)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk_core) begin : pixel_engine
    longint    sample_edge;
    bit        in_reset;
    bit        clean;
    int        latency;
    longint    grant;
    accepted_t entry;
    int        magnitude;
    request_t  head;
    handover_t handover;
    held_t     holding;
    int        slot;

    sample_edge = core_edge + 1;

    // Core reset as seen at the pins
    if (rst_core_n) begin
      if (core_high_count == 0) begin
        core_reset_length = core_low_count;
        core_release_edge = sample_edge;
      end
      core_high_count++;
      core_low_count = 0;
    end else begin
      core_low_count++;
      core_high_count = 0;
    end
    in_reset = lanes_armed && (core_low_count >= 5 || (core_high_count >= 1 && core_high_count <= 2 && core_reset_length >= 4));

    // The reader drops its work when the pin falls, and its outstanding requests when it rises.
    if (lanes_armed && core_low_count == 1) begin
      for (int lane = 0; lane < 4; lane++)
        lane_todo[lane].delete();
      job_left.delete();
      release_pending = 0;
      held.delete();
      next_sel = 1'b0;
      sel_known = 1'b1;
    end
    if (lanes_armed && core_high_count == 1 && core_reset_length >= 1) begin
      for (int lane = 0; lane < 4; lane++) begin
        foreach (lane_wait[lane][i])
          log_grant[lane_wait[lane][i].entry % LOG_SIZE] = 0;
        lane_wait[lane].delete();
        lane_prev_grant[lane] = 0;
      end
    end

    // Responses
    for (int lane = 0; lane < 4; lane++) begin
      if (in_reset) begin
        if (rsp_valid[lane] !== 1'b0 || req_ready[lane] !== 1'b0)
          fail($sformatf("lane %0d: pix_rsp_valid or pix_req_ready high while the core is in reset", lane));
      end else if (lanes_armed && rsp_valid[lane] === 1'b1) begin
        if (lane_wait[lane].size() == 0)
          fail($sformatf("lane %0d: response with no request outstanding", lane));
        else begin
          entry = lane_wait[lane].pop_front();
          latency = int'(sample_edge - longint'(entry.accept));
          grant = sample_edge - 6;
          slot = int'(entry.entry) % LOG_SIZE;
          log_grant[slot] = grant;
          if (entry.request.check && rsp_data[lane] !== entry.request.expected)
            fail($sformatf("lane %0d: address 0x%04h (buffer %0d trace %0d sample %0d) returned 0x%04h, expected 0x%04h",
                           lane, entry.request.addr, entry.request.addr[13], entry.request.addr[12:8],
                           entry.request.addr[7:0], rsp_data[lane], entry.request.expected));
          clean = entry.quiet && lane_prev_grant[lane] <= longint'(entry.accept)
                  && !competed(lane, int'(entry.entry), longint'(entry.accept), bank_of(entry.request.addr));
          lane_prev_grant[lane] = grant;
          if (latency > latency_max)
            latency_max = latency;
          if (clean) begin
            clean_count++;
            if (latency > clean_max)
              clean_max = latency;
            if (latency != 7)
              fail($sformatf("lane %0d: conflict-free read of 0x%04h accepted at edge %0d answered after %0d edges, expected 7",
                             lane, entry.request.addr, entry.accept, latency));
          end else if (entry.quiet && latency > LANE_WAIT_BOUND)
            fail($sformatf("lane %0d: read of 0x%04h with no write pending waited %0d edges, more than %0d",
                           lane, entry.request.addr, latency, LANE_WAIT_BOUND));
          if (int'(entry.request.job) == watch_job)
            watch_latencies.push_back(latency);
          if (int'(entry.request.job) == peak_job) begin
            magnitude = int'($signed(rsp_data[lane]));
            if (magnitude < 0)
              magnitude = -magnitude;
            if (magnitude > peak_magnitude)
              peak_magnitude = magnitude;
          end
          responses_total++;
          if (rate_armed) begin
            if (rate_start < 0)
              rate_start = sample_edge;
            if (sample_edge < rate_start + RATE_WINDOW)
              rate_count++;
          end
        end
      end
      if (lane_wait[lane].size() > 0 && sample_edge - longint'(lane_wait[lane][0].accept) > 3000) begin
        fail($sformatf("lane %0d: no response to 0x%04h within 3000 edges", lane, lane_wait[lane][0].request.addr));
        void'(lane_wait[lane].pop_front());
      end
    end

    // Buffer handover
    if (in_reset) begin
      if (pix_buf_ready !== 1'b0)
        fail("pix_buf_ready strobe while the core is in reset");
    end else if (lanes_armed && pix_buf_ready === 1'b1) begin
      if (ready_last)
        fail("pix_buf_ready is high for more than one cycle");
      ready_edges.push_back(sample_edge);
      handover_total++;
      status_expect.push_back({4'h1, 6'h0, pix_buf_sel, pix_buf_tx});
      if (handover_expect.size() == 0)
        fail($sformatf("unexpected pix_buf_ready for tx %0d in buffer %0d", pix_buf_tx, pix_buf_sel));
      else begin
        handover = handover_expect.pop_front();
        if (pix_buf_tx != 5'(tx_of(int'(handover.t))))
          fail($sformatf("pix_buf_tx %0d, expected %0d", pix_buf_tx, tx_of(int'(handover.t))));
        if (sel_known && pix_buf_sel != next_sel)
          fail($sformatf("pix_buf_sel %0d, expected buffer %0d", pix_buf_sel, next_sel));
        next_sel = !pix_buf_sel;
        sel_known = 1'b1;
        holding.sel = pix_buf_sel;
        holding.t = handover.t;
        holding.set = handover.set;
        held.push_back(holding);
        pairs_pending -= 16;
        if (auto_read)
          read_transmit(pix_buf_sel, int'(handover.t), handover.set, auto_release, int'(handover.first_other),
                        handover.scales);
      end
    end
    ready_last = lanes_armed && pix_buf_ready === 1'b1;

    // Requests
    for (int lane = 0; lane < 4; lane++) begin
      req_valid[lane] = 1'b0;
      if (lane_todo[lane].size() > 0) begin
        head = lane_todo[lane][0];
        if (head.idle)
          void'(lane_todo[lane].pop_front());
        else begin
          req_valid[lane] = 1'b1;
          req_addr[lane] = head.addr;
          if (req_ready[lane] === 1'b1) begin
            void'(lane_todo[lane].pop_front());
            slot = log_next % LOG_SIZE;
            log_lane[slot] = lane;
            log_bank[slot] = bank_of(head.addr);
            log_accept[slot] = sample_edge;
            log_grant[slot] = -1;
            entry.request = head;
            entry.accept = sample_edge;
            entry.entry = log_next;
            entry.quiet = writes_quiet();
            lane_wait[lane].push_back(entry);
            log_next++;
            if (head.job != 0 && job_left.exists(int'(head.job))) begin
              job_left[int'(head.job)]--;
              job_accept_edge[int'(head.job)] = sample_edge;
              if (job_left[int'(head.job)] == 0) begin
                job_left.delete(int'(head.job));
                if (job_release[int'(head.job)])
                  release_pending++;
              end
            end
          end
        end
      end
      if (!req_valid[lane])
        req_addr[lane] = 14'(random_below(16384));
    end

    // Releases go out on the edge that accepts the last request of their read.
    pix_buf_release = 1'b0;
    if (release_pending > 0 && !in_reset) begin
      pix_buf_release = 1'b1;
      release_pending--;
      release_edges.push_back(sample_edge);
      if (held.size() > 0)
        void'(held.pop_front());
    end
  end

  // Packets
  int          pair_last_word [96];
  int          start_scale = 0;
  logic [1:0]  scale_next = 2'd0;
  logic [31:0] pair_scales = '0;

  function automatic void push_register(int address, int value);
    push_word({4'h2, 4'h0, 8'(address), 16'(value)}, 1'b1);
    status_expect.push_back(address <= 2 ? 16'h6000 | 16'(address) : 16'h4000 | 16'(address));
  endfunction

  // Pairs pushed after this write are computed with the new setting. Data bits 15:2 are not part of
  // INVERSE_SCALE, so every write sets some of them to show that they are ignored.
  function automatic void push_scale(int scale, logic [13:0] ignored);
    push_register(2, {ignored, 2'(scale)});
    scale_next = 2'(scale);
  endfunction

  // A length below 256 makes a short packet.
  function automatic void push_chirp(bit which, int length);
    push_word(32'h3000_0000, 1'b0);
    for (int i = 0; i < length; i++)
      push_word(which ? chirp_b[i][31:0] : chirp_a[i][31:0], i == length - 1);
    status_expect.push_back(length == 256 ? 16'h7000 : 16'h3000);
  endfunction

  // The link pauses for the given number of clk_acq cycles before the next word pushed.
  function automatic void pause_next(int cycles);
    pause_before[link_pushed + 1] = cycles;
  endfunction

  // Fewer words make a short packet, extra words a long one. Returns the header's place in the stream.
  function automatic int push_pair(int t, int p, int words, int extra, int pause = 0);
    int header;
    push_word({4'h1, 19'h0, 5'(tx_of(t)), 4'(p)}, 1'b0);
    header = link_pushed;
    if (pause > 0)
      pause_next(pause);
    for (int k = 0; k < words; k++)
      push_word(transmit_words[((t * 16) + p) * 192 + k][31:0], extra == 0 && k == words - 1);
    pair_last_word[t * 16 + p] = link_pushed;
    pair_scales[2 * p +: 2] = scale_next;
    for (int e = 0; e < extra; e++)
      push_word(32'(random_below(32'h7fff_ffff)), e == extra - 1);
    quiet_after = core_edge + 3000;
    return header;
  endfunction

  function automatic void expect_transmit(int t, bit set, int first_other);
    handover_t handover;
    pairs_pending += 16;
    handover.t = 3'(t);
    handover.set = set;
    handover.first_other = 5'(first_other);
    handover.scales = pair_scales;
    handover_expect.push_back(handover);
  endfunction

  function automatic void push_transmit(int t, bit set);
    for (int p = 0; p < 16; p++)
      void'(push_pair(t, p, 192, 0, header_pause[p]));
    expect_transmit(t, set, 16);
  endfunction

  function automatic void push_unknown(logic [3:0] kind, int words);
    push_word({kind, 28'h0}, words == 0);
    for (int k = 0; k < words; k++)
      push_word(32'(random_below(32'h7fff_ffff)), k == words - 1);
  endfunction

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_handovers(int count);
    int waited;
    waited = 0;
    while (handover_total < count) begin
      @(negedge clk_core);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("no pix_buf_ready number %0d within 40000 cycles", count));
        return;
      end
    end
  endtask

  task automatic wait_reads();
    int waited;
    waited = 0;
    forever begin
      @(negedge clk_core);
      if (lane_todo[0].size() + lane_todo[1].size() + lane_todo[2].size() + lane_todo[3].size() == 0
          && lane_wait[0].size() + lane_wait[1].size() + lane_wait[2].size() + lane_wait[3].size() == 0
          && release_pending == 0)
        return;
      waited++;
      if (waited > 40000) begin
        fail("reads did not finish within 40000 cycles");
        return;
      end
    end
  endtask

  task automatic wait_link_sent();
    int waited;
    waited = 0;
    while (link_words.size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > 40000) begin
        fail("the link did not take the queued words within 40000 cycles");
        return;
      end
    end
  endtask

  task automatic wait_words_taken(int count);
    int waited;
    waited = 0;
    while (words_taken() < count) begin
      @(negedge clk_core);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("the core did not take word %0d within 40000 cycles", count));
        return;
      end
    end
  endtask

  // The chain is stopped when words wait, no credit is held, and none has come back for a while.
  task automatic wait_link_blocked();
    int waited;
    waited = 0;
    forever begin
      @(negedge clk_core);
      if (link_words.size() > 0 && link_credits == 0 && acq_edge - last_credit_edge > 400)
        return;
      waited++;
      if (waited > 40000) begin
        fail("the chain did not stop for a buffer within 40000 cycles");
        return;
      end
    end
  endtask

  // Status words are compared as a set for each phase, because the order between classes is free.
  task automatic checkpoint(string phase);
    int    waited;
    string seen;
    string expected;
    bit    same;

    waited = 0;
    while (status_seen.size() < status_expect.size() && waited < 30000) begin
      @(negedge clk_core);
      waited++;
    end
    wait_core(400);

    status_seen.sort();
    status_expect.sort();
    same = status_seen.size() == status_expect.size();
    if (same)
      foreach (status_seen[i])
        if (status_seen[i] !== status_expect[i])
          same = 1'b0;
    if (!same) begin
      seen = "";
      expected = "";
      foreach (status_seen[i])
        seen = {seen, $sformatf(" %04h", status_seen[i])};
      foreach (status_expect[i])
        expected = {expected, $sformatf(" %04h", status_expect[i])};
      fail($sformatf("%s: status words%s, expected%s (link: %0d words sent, %0d credits)",
                     phase, seen, expected, link_sent, credits_seen));
    end else
      $display("%s: %0d status words as expected", phase, status_seen.size());
    status_seen.delete();
    status_expect.delete();
  endtask

  // Resets
  task automatic release_resets(bit late);
    link_late = late;
    repeat (6) @(negedge clk_acq);
    lanes_armed = 1'b1;
    status_armed = 1'b1;
    repeat (4) @(negedge clk_acq);
    #0.5;
    rst_acq_n = 1'b1;
    @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    repeat (12) @(negedge clk_acq);
  endtask

  task automatic start_run(bit late);
    release_resets(late);
    push_register(0, 2);
    push_chirp(1'b0, 256);
    if (start_scale != 0)
      push_scale(start_scale, 14'h2b5c);
    checkpoint("configuration");
  endtask

  // The link pauses during the reset and sends its next word in the first clk_acq cycle after it,
  // while one lane holds a request from inside the reset into the first core cycles after it.
  task automatic pulse_core_reset(int lane, logic [13:0] addr, logic [15:0] expected);
    request_t request;
    int       job;

    @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    link_hold = 1'b1;
    scale_next = 2'd0;
    wait_core(6);
    job = new_job(1, 1'b0);
    request = make_request(addr[13], int'(addr[12:8]), int'(addr[7:0]), expected, job);
    lane_todo[lane].push_back(request);
    watch_job = job;
    watch_latencies.delete();
    wait_core(1);
    @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    link_hold = 1'b0;
    pairs_pending = 0;
    handover_expect.delete();
    quiet_after = core_edge;
    wait_core(40);
    if (watch_latencies.size() != 1)
      fail("the lane request made across the core reset was not answered");
    else if (!job_accept_edge.exists(job) || job_accept_edge[job] < core_release_edge + 2
             || job_accept_edge[job] > core_release_edge + 12)
      fail("the lane request made across the core reset was not accepted 2 to 12 edges after the release");
    else
      $display("lane request across the core reset accepted %0d edges after release, answered after %0d",
               job_accept_edge[job] - core_release_edge + 1, watch_latencies[0]);
  endtask

  task automatic pulse_link_reset();
    @(negedge clk_acq);
    #0.5;
    rst_acq_n = 1'b0;
    repeat (6) @(negedge clk_acq);
    #0.5;
    rst_acq_n = 1'b1;
    repeat (3) @(negedge clk_acq);
  endtask

  function automatic string word_list(logic [15:0] words [$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, $sformatf(" %04h", words[i])};
    return text;
  endfunction

  function automatic string latency_list(int latencies [$]);
    string text;
    text = "";
    foreach (latencies[i])
      text = {text, $sformatf(" %0d", latencies[i])};
    return text;
  endfunction

  // Read one word, or a burst to one bank, on several lanes in the same cycle.
  task automatic read_together(int lanes, bit buffer, int t, bit set, int trace_base, int trace_step, int n,
                               bit release_after, string what, int expected_latencies []);
    int trace;
    int job;
    int sorted [$];
    job = new_job(lanes, release_after);
    watch_job = job;
    watch_latencies.delete();
    for (int lane = 0; lane < lanes; lane++) begin
      trace = trace_base + lane * trace_step;
      lane_todo[lane].push_back(make_request(buffer, trace, n, expected_sample(set, t, trace, n), job));
    end
    wait_reads();
    foreach (watch_latencies[i])
      sorted.push_back(watch_latencies[i]);
    sorted.sort();
    if (sorted.size() != expected_latencies.size())
      fail($sformatf("%s: %0d responses, expected %0d", what, sorted.size(), expected_latencies.size()));
    else
      foreach (sorted[i])
        if (sorted[i] != expected_latencies[i])
          fail($sformatf("%s: latency %0d, expected %0d", what, sorted[i], expected_latencies[i]));
    if (release_after && (release_edges.size() == 0 || release_edges[$] != job_accept_edge[job]))
      fail($sformatf("%s: the release did not go out on the edge of the last request", what));
    $display("%s: latencies%s", what, latency_list(sorted));
  endtask

  // Runs
  task automatic run_workload();
    real    first_time;
    real    last_time;
    longint interval;
    longint longest;

    auto_read = 1'b1;
    auto_release = 1'b1;
    start_run(1'b0);
    for (int t = 0; t < 4; t++)
      push_transmit(t, 1'b0);
    wait_handovers(4);
    wait_reads();
    checkpoint("four transmits");

    if (!credit_time.exists(32 + pair_last_word[16]) || !credit_time.exists(32 + pair_last_word[63]))
      fail("the credits of the measured pairs did not come back");
    else begin
      first_time = credit_time[32 + pair_last_word[16]];
      last_time = credit_time[32 + pair_last_word[63]];
      $display("FIGURE pair_cycles %0.2f", (last_time - first_time) / 47.0 / core_period);
    end
    if (ready_edges.size() == 4) begin
      longest = 0;
      for (int i = 1; i < 4; i++) begin
        interval = ready_edges[i] - ready_edges[i - 1];
        $display("pix_buf_ready interval %0d: %0d cycles (%0.2f a pair)", i, interval, real'(interval) / 16.0);
        if (i >= 2 && interval > longest)
          longest = interval;
      end
      $display("FIGURE transmit_cycles %0d", longest);
    end
  endtask

  task automatic run_read_rate();
    real rate;

    start_run(1'b0);
    push_transmit(0, 1'b0);
    wait_handovers(1);
    wait_core(50);
    if (!writes_quiet())
      fail("a write may still be pending");
    rate_armed = 1'b1;
    read_transmit(0, 0, 1'b0, 1'b1);
    wait_reads();
    rate = real'(rate_count) / real'(RATE_WINDOW);
    $display("FIGURE read_rate %0.3f", rate);
    if (rate_count != 4 * RATE_WINDOW)
      fail($sformatf("%0d responses in %0d cycles, expected %0d", rate_count, RATE_WINDOW, 4 * RATE_WINDOW));
    checkpoint("one transmit");

    // Peak transmit at GAIN 5 and INVERSE_SCALE 3
    push_register(0, 5);
    push_scale(3, 14'h3ffc);
    push_transmit(PEAK, 1'b0);
    wait_handovers(2);
    read_transmit(1'b1, PEAK, 1'b0, 1'b1);
    peak_job = job_count;
    wait_reads();
    $display("FIGURE compressed_peak %0d", peak_magnitude);
    checkpoint("peak transmit");

    // Clamp transmit at the same settings. Each of the four outputs of the span 1, 2 and 4 stages
    // clamps above and below, so a clamp to the wrong limit shows in the stored samples.
    push_transmit(CLAMP, 1'b0);
    wait_handovers(3);
    read_transmit(1'b0, CLAMP, 1'b0, 1'b1);
    wait_reads();
    checkpoint("clamp transmit");
  endtask

  task automatic run_stalls(int seed);
    auto_read = 1'b1;
    auto_release = 1'b1;
    start_run(1'b0);
    stall_per_mille = 15;
    stall_header_percent = 40;
    status_backpressure = 1'b1;

    // In each transmit one pair pauses between its header and first sample word long enough for the
    // FIFO to run empty at the frame boundary, and another for a random time.
    for (int i = 0; i < 3; i++) begin
      foreach (header_pause[p])
        header_pause[p] = 0;
      header_pause[5 * i] = 150;
      header_pause[15 - 3 * i] = 1 + random_below(150);
      push_transmit((seed + i) % 4, 1'b0);
    end
    foreach (header_pause[p])
      header_pause[p] = 0;
    wait_handovers(3);
    wait_reads();
    checkpoint("three transmits with stalls");
  endtask

  task automatic run_slow_reader();
    int four_edges [] = '{7, 8, 9, 10};

    start_run(1'b0);

    // A release while the reader holds no buffer must be ignored
    release_pending++;
    wait_core(20);

    for (int t = 0; t < 4; t++)
      push_transmit(t, 1'b0);

    // Both buffers held, the third transmit waits at the packer
    wait_handovers(2);
    read_transmit(0, 0, 1'b0, 1'b0);
    wait_reads();
    wait_link_blocked();
    if (handover_total != 2)
      fail("a third transmit was handed over while the reader held both buffers");

    // Four lanes read the first word of buffer 0 on the edge of its release
    read_together(4, 0, 0, 1'b0, 0, 0, 0, 1'b1, "four reads with the release", four_edges);

    wait_handovers(3);
    read_transmit(1, 1, 1'b0, 1'b1);
    wait_reads();
    wait_handovers(4);
    read_transmit(0, 2, 1'b0, 1'b1);
    read_transmit(1, 3, 1'b0, 1'b1);
    wait_reads();
    checkpoint("four transmits, slow reader");
  endtask

  task automatic run_chirp_reload();
    auto_read = 1'b1;
    auto_release = 1'b1;
    start_run(1'b0);
    push_transmit(0, 1'b0);
    push_register(0, 4);
    push_chirp(1'b1, 256);
    push_transmit(1, 1'b1);
    wait_handovers(2);
    wait_reads();
    checkpoint("chirp and GAIN reload");

    // The link pauses after pair 7 until the chain waits at a frame boundary with pairs 6 and 7 still
    // inside. Those pairs must keep chirp B at GAIN 4, and pairs 8 to 15 get chirp A at GAIN 2.
    for (int p = 0; p < 8; p++)
      void'(push_pair(2, p, 192, 0));
    pause_next(400);
    push_register(0, 2);
    push_chirp(1'b0, 256);
    for (int p = 8; p < 16; p++)
      void'(push_pair(2, p, 192, 0));
    expect_transmit(2, 1'b1, 8);
    wait_handovers(3);
    wait_reads();
    checkpoint("reload inside a transmit");

    // INVERSE_SCALE 1, 2 and 3 with chirp B, each write right after pair 15 of the transmit before.
    // Pair 4 of transmit 3 clamps in the unhalved stages at settings 1 and 2, and pair 14 of
    // transmit 2 at setting 3.
    push_register(0, 4);
    push_chirp(1'b1, 256);
    push_scale(1, 14'h1e5a);
    push_transmit(3, 1'b1);
    push_scale(2, 14'h3cb4);
    push_transmit(3, 1'b1);
    push_scale(3, 14'h1b0e);
    push_transmit(2, 1'b1);
    wait_handovers(6);
    wait_reads();
    checkpoint("INVERSE_SCALE between transmits");

    // The first write follows pair 4 straight away, so it is at the FIFO head when pair 4's frame
    // ends. The second comes after a pause, once the chain waits at a frame boundary with pairs 9 and
    // 10 inside. Each must wait for the chain to drain, so pairs 0 to 4 keep setting 3, 5 to 10 get
    // setting 1 and 11 to 15 setting 2. Pair 4 clamps most at setting 3.
    for (int p = 0; p < 5; p++)
      void'(push_pair(3, p, 192, 0));
    push_scale(1, 14'h0aa8);
    for (int p = 5; p < 11; p++)
      void'(push_pair(3, p, 192, 0));
    pause_next(400);
    push_scale(2, 14'h3551);
    for (int p = 11; p < 16; p++)
      void'(push_pair(3, p, 192, 0));
    expect_transmit(3, 1'b1, 16);
    wait_handovers(7);
    wait_reads();
    checkpoint("INVERSE_SCALE inside a transmit");
  endtask

  task automatic run_core_reset();
    int header;

    auto_read = 1'b1;
    auto_release = 1'b0;
    start_run(1'b0);
    push_scale(2, 14'h2a55);
    push_transmit(0, 1'b0);
    wait_handovers(1);
    wait_reads();
    wait_link_sent();
    wait_core(500);
    if (link_credits != 32)
      fail($sformatf("the capture memory holds %0d credits on an idle link, expected 32", link_credits));
    checkpoint("first transmit");

    // Between packets, the register write is the first word after the reset. INVERSE_SCALE was 2 and
    // is not written again, so the next transmit must be computed at setting 0.
    fork
      pulse_core_reset(0, {1'b0, 5'd3, 8'd17}, expected_sample(1'b0, 0, 3, 17, 2));
      begin
        wait_core(3);
        push_register(0, 2);
        push_chirp(1'b0, 256);
      end
    join
    push_transmit(1, 1'b0);
    wait_handovers(2);
    wait_reads();
    checkpoint("reset between packets");

    // In mid-traffic, the reset cuts pair 5 and the rest of that transmit meets no valid chirp. The
    // write behind its pair 8 is still ahead in the link, so it must take effect after the reset.
    release_pending++;
    push_scale(1, 14'h3fff);
    push_transmit(2, 1'b0);
    header = link_pushed + 5 * 193 + 1;
    for (int p = 0; p < 9; p++)
      void'(push_pair(3, p, 192, 0));
    push_scale(3, 14'h1234);
    for (int p = 9; p < 16; p++)
      void'(push_pair(3, p, 192, 0));
    expect_transmit(3, 1'b0, 16);
    wait_handovers(3);
    wait_words_taken(header + 100);
    pulse_core_reset(1, {1'b1, 5'd9, 8'd200}, expected_sample(1'b0, 2, 9, 200, 1));
    scale_next = 2'd3;
    for (int p = 6; p < 16; p++)
      status_expect.push_back(16'h5000 | 16'(p));
    push_register(0, 2);
    push_chirp(1'b0, 256);
    push_transmit(0, 1'b0);
    wait_handovers(4);
    wait_reads();
    checkpoint("reset in mid-traffic");

    // Between packets again, now with a write of INVERSE_SCALE as the first word after the reset
    fork
      pulse_core_reset(2, {1'b0, 5'd22, 8'd131}, expected_sample(1'b0, 0, 22, 131, 3));
      begin
        wait_core(3);
        push_scale(2, 14'h15a3);
        push_register(0, 2);
        push_chirp(1'b0, 256);
      end
    join
    push_transmit(1, 1'b0);
    wait_handovers(5);
    wait_reads();
    checkpoint("INVERSE_SCALE written first after a reset");
  endtask

  task automatic run_link_reset();
    int header;

    auto_read = 1'b1;
    auto_release = 1'b0;
    status_hold = 1'b1;
    release_resets(1'b0);

    // The rhythm phase leaves transmit 0 held in buffer 0
    run_status_rhythm();

    // INVERSE_SCALE 2 from here on, which the link resets must leave
    push_scale(2, 14'h0c3c);
    header = link_pushed + 5 * 193 + 1;
    push_transmit(1, 1'b0);
    wait_words_taken(header + 100);
    fork
      pulse_link_reset();
      begin
        @(posedge rst_acq_n);
        @(negedge clk_core);
        lane_todo[2].push_back(make_request(1'b0, 6, 33, expected_sample(1'b0, 0, 6, 33), 0));
      end
    join
    handover_expect.delete();
    pairs_pending = 0;
    quiet_after = core_edge + 3000;
    status_expect.push_back(16'h2000 | 16'(tx_of(1)));
    checkpoint("link reset in pair 5");

    release_pending++;
    sel_known = 1'b0;
    push_transmit(2, 1'b0);
    wait_handovers(2);
    wait_reads();
    checkpoint("transmit after the link reset");

    // Between packets, with no transmit in progress. The write is queued as the pin rises, so it
    // answers the first credit returned.
    fork
      pulse_link_reset();
      begin
        @(posedge rst_acq_n);
        push_scale(3, 14'h2d2d);
      end
    join
    push_transmit(3, 1'b0);
    wait_handovers(3);
    wait_reads();
    checkpoint("INVERSE_SCALE written first after a link reset");

    run_status_link_reset();
  endtask

  function automatic bit same_words(logic [15:0] seen [$], logic [15:0] expected [$]);
    if (seen.size() != expected.size())
      return 1'b0;
    foreach (seen[i])
      if (seen[i] !== expected[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Six words wait with sts_ready low, and the sink raises it as rst_acq_n falls and keeps it high.
  // The words taken before the local reset is asserted must be the first of the six, and the rest are
  // lost with no type 0x8 word.
  task automatic run_status_link_reset();
    logic [15:0] queued [$];
    logic [15:0] moved [$];
    logic [15:0] after [$];
    bit          same;

    status_hold = 1'b1;
    for (int a = 8'h20; a < 8'h26; a++) begin
      push_register(a, 16'h0);
      queued.push_back(16'h4000 | 16'(a));
    end
    wait_link_sent();
    wait_core(300);
    status_expect.delete();
    if (status_seen.size() != 0)
      fail($sformatf("status words%s taken while sts_ready was low", word_list(status_seen)));
    status_seen.delete();

    status_reset_watch = 1'b1;
    @(negedge clk_acq);
    #0.5;
    status_hold = 1'b0;
    fork
      pulse_link_reset();
      begin
        @(posedge rst_acq_n);
        moved = status_seen;
        status_seen.delete();
      end
    join
    same = moved.size() <= queued.size();
    foreach (moved[i])
      if (same && moved[i] !== queued[i])
        same = 1'b0;
    if (!same)
      fail($sformatf("status words%s taken while rst_acq_n was low, expected the first of%s", word_list(moved),
                     word_list(queued)));
    else
      $display("link reset with %0d status words queued: %0d taken before the local reset:%s", queued.size(),
               moved.size(), word_list(moved));

    // Words made after the reset
    for (int a = 8'h26; a < 8'h2a; a++) begin
      push_register(a, 16'h0);
      after.push_back(16'h4000 | 16'(a));
    end
    wait_link_sent();
    wait_core(400);
    status_reset_watch = 1'b0;
    if (!same_words(status_seen, after))
      fail($sformatf("status words after the link reset:%s, expected%s", word_list(status_seen),
                     word_list(after)));
    else
      $display("status words after the link reset:%s", word_list(status_seen));
    status_seen.delete();
    status_expect.delete();
  endtask

  task automatic run_malformed();
    int near_scale [] = '{8'h03, 8'h06, 8'h0a, 8'h42, 8'h82};

    auto_read = 1'b1;
    auto_release = 1'b1;
    release_resets(1'b0);
    run_skipped_packets();
    run_header_only();

    // The phases below count their handovers from here
    handover_total = 0;

    // Short pair 4
    for (int p = 0; p < 4; p++)
      void'(push_pair(0, p, 192, 0));
    void'(push_pair(0, 4, 60, 0));
    status_expect.push_back(16'h3000);
    status_expect.push_back(16'h2100 | 16'(tx_of(0)));
    checkpoint("short packet");

    // Unknown type after pair 1
    void'(push_pair(1, 0, 192, 0));
    void'(push_pair(1, 1, 192, 0));
    push_unknown(4'ha, 20);
    status_expect.push_back(16'h3200);
    status_expect.push_back(16'h2100 | 16'(tx_of(1)));
    checkpoint("unknown packet type");

    // Long pair 1
    void'(push_pair(2, 0, 192, 0));
    void'(push_pair(2, 1, 192, 4));
    status_expect.push_back(16'h3100);
    status_expect.push_back(16'h2100 | 16'(tx_of(2)));
    checkpoint("long packet");

    // Pair 4 after pair 2
    for (int p = 0; p < 3; p++)
      void'(push_pair(3, p, 192, 0));
    void'(push_pair(3, 4, 192, 0));
    status_expect.push_back(16'h2200 | 16'(tx_of(3)));
    checkpoint("pair out of sequence");

    // Unknown registers, and an error masked by STATUS_MASK. Each address differs from INVERSE_SCALE's
    // in one bit and is written with 3, so the transmits below show that none of them reached it.
    push_register(5, 16'h1234);
    foreach (near_scale[i])
      push_register(near_scale[i], 16'h0003);
    push_register(1, 16'h000b);
    void'(push_pair(0, 0, 192, 0));
    push_unknown(4'h0, 3);
    status_expect.push_back(16'h2100 | 16'(tx_of(0)));
    push_register(1, 16'h000f);
    checkpoint("register errors and status mask");

    // Short chirp, then a pair with no valid chirp, then recovery
    push_chirp(1'b0, 100);
    void'(push_pair(1, 0, 192, 0));
    status_expect.push_back(16'h5000 | 16'(tx_of(1) << 4));
    push_chirp(1'b0, 256);
    sel_known = 1'b0;
    push_transmit(1, 1'b0);
    wait_handovers(1);
    wait_reads();
    checkpoint("short chirp and recovery");

    // A short pair 0 after a complete transmit discards a transmit that took no buffer, so the next
    // transmit still goes to the other buffer.
    void'(push_pair(2, 0, 50, 0));
    status_expect.push_back(16'h3000);
    status_expect.push_back(16'h2100 | 16'(tx_of(2)));
    push_transmit(3, 1'b0);
    wait_handovers(2);
    wait_reads();
    checkpoint("short pair 0 after a transmit");

    // Pair 5 after pair 2 comes while the chain waits at a frame boundary, so the abort frame starts in
    // the cycle after the discard. Its tag must free the buffer that pair 0 took for the next transmit.
    for (int p = 0; p < 3; p++)
      void'(push_pair(1, p, 192, 0));
    pause_next(400);
    void'(push_pair(1, 5, 192, 0));
    status_expect.push_back(16'h2200 | 16'(tx_of(1)));
    push_transmit(2, 1'b0);
    wait_handovers(3);
    wait_reads();
    checkpoint("pair out of sequence at a frame boundary");

    run_status_overflow();
  endtask

  // With sts_ready held low, two discards and eight register errors meet the 8-word status FIFO.
  // The first words stay in order, then one type 0x8 word follows and the rest are lost. The sts_data
  // port register might hold a ninth word, which the specification leaves open, so 8 or 9 may stay.
  task automatic run_status_overflow();
    logic [15:0] sent [$];
    int          kept;
    bit          same;
    string       seen;

    status_hold = 1'b1;
    status_loss_allowed = 1'b1;
    void'(push_pair(0, 0, 192, 0));
    void'(push_pair(0, 1, 192, 0));
    void'(push_pair(1, 0, 10, 0));
    sent.push_back(16'h2200 | 16'(tx_of(0)));
    sent.push_back(16'h2100 | 16'(tx_of(1)));
    sent.push_back(16'h3000);
    for (int a = 0; a < 8; a++) begin
      push_register(16 + a, 16'h0);
      sent.push_back(16'h4000 | 16'(16 + a));
    end
    status_expect.delete();
    wait_link_sent();
    wait_core(3000);

    status_hold = 1'b0;
    wait_core(400);
    kept = status_seen.size() - 1;
    same = kept >= 8 && kept <= 9;
    if (same && status_seen[kept] !== 16'h8000)
      same = 1'b0;
    for (int i = 0; same && i < kept; i++)
      if (status_seen[i] !== sent[i])
        same = 1'b0;
    seen = word_list(status_seen);
    if (!same)
      fail($sformatf("status FIFO overflow: words%s, expected the first 8 or 9 of%s, then 8000", seen,
                     word_list(sent)));
    else
      $display("status FIFO overflow: words%s", seen);
    status_seen.delete();
    status_loss_allowed = 1'b0;
  endtask

  task automatic run_late_capture();
    auto_read = 1'b1;
    auto_release = 1'b1;
    start_run(1'b1);
    for (int t = 0; t < 3; t++)
      push_transmit(t, 1'b0);
    wait_handovers(3);
    wait_reads();
    if (ready_edges.size() == 3)
      $display("pix_buf_ready interval with the late capture memory: %0d cycles", ready_edges[2] - ready_edges[1]);
    checkpoint("three transmits, late capture memory");
  endtask

  task automatic run_conflicts();
    int two_edges [] = '{7, 8};
    int bank;
    int trace;
    int n;
    int job;

    start_run(1'b0);
    push_transmit(0, 1'b0);
    push_transmit(1, 1'b0);
    wait_handovers(1);

    // Random reads of buffer 0 while the next transmit is written
    for (int k = 0; k < 1500; k++) begin
      bank = random_below(4);
      for (int lane = 0; lane < 4; lane++) begin
        if (random_below(100) < 25)
          lane_todo[lane].push_back(idle_slot());
        else begin
          trace = random_below(32);
          n = random_below(256);
          if (random_below(100) < 50)
            n = (n & 8'hf3) | (((bank ^ trace) & 3) << 2);
          lane_todo[lane].push_back(make_request(1'b0, trace, n, expected_sample(1'b0, 0, trace, n), 0));
        end
      end
    end
    wait_reads();
    wait_handovers(2);
    wait_core(50);

    // Two lanes and then four lanes on one bank, no write pending
    read_together(2, 1, 1, 1'b0, 2, 4, 0, 1'b0, "two lanes on bank 2", two_edges);
    job = new_job(800, 1'b0);
    for (int k = 0; k < 200; k++)
      for (int lane = 0; lane < 4; lane++) begin
        trace = random_below(32);
        n = random_below(256);
        n = (n & 8'hf3) | (((1 ^ trace) & 3) << 2);
        lane_todo[lane].push_back(make_request(k % 2 == 1, trace, n, expected_sample(1'b0, k % 2, trace, n), job));
      end
    wait_reads();

    // Sparse random reads of both buffers, no write pending
    for (int k = 0; k < 600; k++)
      for (int lane = 0; lane < 4; lane++) begin
        trace = random_below(32);
        n = random_below(256);
        if (random_below(100) < 60)
          lane_todo[lane].push_back(idle_slot());
        else
          lane_todo[lane].push_back(make_request(k % 3 == 0, trace, n, expected_sample(1'b0, k % 3 == 0, trace, n), 0));
      end
    wait_reads();
    release_pending += 2;
    wait_reads();
    checkpoint("two transmits, bank conflicts");
  endtask

  task automatic run_chirp_reset();
    int header;

    auto_read = 1'b1;
    auto_release = 1'b1;
    start_run(1'b0);
    push_transmit(0, 1'b0);
    wait_handovers(1);
    wait_reads();
    checkpoint("first transmit");

    // The reset comes after the core has taken 100 words of the next chirp
    header = link_pushed + 1;
    push_chirp(1'b0, 256);
    void'(status_expect.pop_back());
    wait_words_taken(header + 100);
    pulse_core_reset(3, {1'b0, 5'd17, 8'd99}, expected_sample(1'b0, 0, 17, 99));

    push_register(0, 2);
    for (int p = 0; p < 16; p++) begin
      void'(push_pair(1, p, 192, 0));
      status_expect.push_back(16'h5000 | 16'(tx_of(1) << 4) | 16'(p));
    end
    wait_link_sent();
    wait_core(1000);
    if (handover_total != 1)
      fail("a transmit was handed over with no valid chirp");
    checkpoint("transmit with no valid chirp");

    push_chirp(1'b0, 256);
    push_transmit(2, 1'b0);
    wait_handovers(2);
    wait_reads();
    checkpoint("transmit after the chirp is loaded");
  endtask

  // Four writes to unknown registers, each queued as a type 0x4 word while the sink holds sts_ready low
  task automatic queue_unknown_writes(int first, output logic [15:0] words [$]);
    status_hold = 1'b1;
    words.delete();
    for (int a = first; a < first + 4; a++) begin
      push_register(a, 16'h0);
      words.push_back(16'h4000 | 16'(a));
    end
    wait_link_sent();
    wait_core(300);
  endtask

  task automatic check_rhythm_waits(string phase);
    foreach (rhythm_words[i])
      if (rhythm_waits[i] > STATUS_WAIT_BOUND)
        fail($sformatf("%s: status word %04h taken %0d cycles after its offer, more than %0d", phase,
                       rhythm_words[i], rhythm_waits[i], STATUS_WAIT_BOUND));
  endtask

  // The queued words must all be taken in the first cycles of the rhythm, once each, and nothing else
  // in the long tail after.
  task automatic sink_rhythm(string phase, int sink, bit in_step, logic [15:0] words [$]);
    int    waited;
    int    in_window;
    int    count [int];
    int    word;
    string taken;

    rhythm_words.delete();
    rhythm_edges.delete();
    rhythm_waits.delete();
    sink_started = 1'b0;
    sink_in_step = in_step;
    status_sink = sink;
    status_hold = 1'b0;
    waited = 0;
    while (!sink_started && waited < 100) begin
      @(negedge clk_acq);
      waited++;
    end
    if (!sink_started)
      fail($sformatf("%s: no status word offered", phase));
    repeat (RHYTHM_WINDOW + RHYTHM_TAIL + 1) @(negedge clk_acq);

    in_window = 0;
    taken = "";
    foreach (rhythm_words[i]) begin
      word = int'(rhythm_words[i]);
      if (!count.exists(word))
        count[word] = 0;
      count[word]++;
      if (rhythm_edges[i] - sink_start_edge <= RHYTHM_WINDOW)
        in_window++;
      taken = {taken, $sformatf(" %04h (edge %0d, wait %0d)", rhythm_words[i], rhythm_edges[i] - sink_start_edge,
                                rhythm_waits[i])};
    end
    $display("%s: %0d of %0d words in %0d cycles, %0d in %0d:%s", phase, in_window, words.size(), RHYTHM_WINDOW,
             rhythm_words.size(), RHYTHM_WINDOW + RHYTHM_TAIL, taken);
    if (in_window != words.size())
      fail($sformatf("%s: %0d of %0d status words taken in the first %0d cycles", phase, in_window, words.size(),
                     RHYTHM_WINDOW));
    foreach (words[i])
      if (!count.exists(int'(words[i])))
        fail($sformatf("%s: status word %04h never taken", phase, words[i]));
    foreach (count[key])
      if (count[key] > 1)
        fail($sformatf("%s: status word %04h taken %0d times", phase, 16'(key), count[key]));
    if (rhythm_words.size() != words.size())
      fail($sformatf("%s: %0d status words taken, expected %0d", phase, rhythm_words.size(), words.size()));
    check_rhythm_waits(phase);
  endtask

  // Starts with no chirp loaded and ends with transmit 0 handed over, computed with chirp A at GAIN 2
  task automatic run_status_rhythm();
    logic [15:0] words [$];

    // sts_ready high in every other cycle, from the first cycle that offers a word
    queue_unknown_writes(3, words);
    sink_rhythm("ready in step with the first offer", SINK_ALTERNATE, 1'b1, words);
    status_sink = SINK_FREE;
    checkpoint("ready in step with the first offer");

    // The same one cycle later
    queue_unknown_writes(7, words);
    sink_rhythm("ready one cycle after the first offer", SINK_ALTERNATE, 1'b0, words);
    status_sink = SINK_FREE;
    checkpoint("ready one cycle after the first offer");

    // A sink that raises sts_ready in the cycle after it sees sts_valid
    queue_unknown_writes(11, words);
    sink_rhythm("registered ready", SINK_REGISTERED, 1'b0, words);
    checkpoint("registered ready");

    // The registered sink stays for the configuration and a transmit
    rhythm_words.delete();
    rhythm_edges.delete();
    rhythm_waits.delete();
    push_register(0, 2);
    push_chirp(1'b0, 256);
    push_transmit(0, 1'b0);
    wait_handovers(1);
    wait_reads();
    checkpoint("transmit, registered ready");
    check_rhythm_waits("transmit, registered ready");
    $display("transmit, registered ready:%s", word_list(rhythm_words));
    status_sink = SINK_FREE;
  endtask

  // Sample packets that the framer skips are checked for length like any other. The phase starts with
  // no chirp loaded and ends with transmit 0 handed over, computed with chirp A at GAIN 2.
  task automatic run_skipped_packets();
    // Short pair 0 with no chirp loaded, then the chirp
    void'(push_pair(1, 0, 99, 0));
    status_expect.push_back(16'h5000 | 16'(tx_of(1) << 4));
    status_expect.push_back(16'h3000);
    push_chirp(1'b0, 256);
    checkpoint("short sample packet with no chirp");

    // Short pair 5 and long pair 6 with no transmit in progress
    void'(push_pair(2, 5, 99, 0));
    void'(push_pair(2, 6, 192, 1));
    status_expect.push_back(16'h3000);
    status_expect.push_back(16'h3100);
    checkpoint("short and long sample packets with no transmit in progress");

    // Short pair 9 after pairs 0 and 1, then a register write and a transmit straight behind it. The
    // discarded transmit took buffer 0, so the next one must fill it again.
    void'(push_pair(3, 0, 192, 0));
    void'(push_pair(3, 1, 192, 0));
    void'(push_pair(3, 9, 99, 0));
    status_expect.push_back(16'h2200 | 16'(tx_of(3)));
    status_expect.push_back(16'h3000);
    push_register(0, 2);
    push_transmit(0, 1'b0);
    wait_handovers(1);
    wait_reads();
    checkpoint("short pair out of sequence, then a transmit");
  endtask

  // A sample header that carries cap_last is a short packet of one word, reported before the framer
  // judges its pair. The phase follows transmit 0 in buffer 0 and ends with transmit 2 in buffer 1.
  task automatic run_header_only();
    // Pair 0 with no transmit in progress
    push_word({4'h1, 19'h0, 5'(tx_of(2)), 4'd0}, 1'b1);
    status_expect.push_back(16'h3000);
    checkpoint("header-only sample packet with no transmit in progress");

    // Pair 9 after pairs 0 and 1, then a transmit
    void'(push_pair(1, 0, 192, 0));
    void'(push_pair(1, 1, 192, 0));
    push_word({4'h1, 19'h0, 5'(tx_of(1)), 4'd9}, 1'b1);
    status_expect.push_back(16'h3000);
    status_expect.push_back(16'h2100 | 16'(tx_of(1)));
    push_transmit(2, 1'b0);
    wait_handovers(2);
    wait_reads();
    checkpoint("header-only pair out of sequence, then a transmit");
  endtask

  // Main
  initial begin
    string test;
    int    seed;

    foreach (req_addr[i])
      req_addr[i] = '0;
    for (int lane = 0; lane < 4; lane++)
      lane_prev_grant[lane] = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (longint'(seed) * 64'h2545_f491_4f6c_dd1d);
    if (!$value$plusargs("scale=%d", start_scale))
      start_scale = 0;
    load_cases();
    $display("test %s, seed %0d, INVERSE_SCALE %0d, clk_core %0.3f ns", test, seed, start_scale, core_period);

    case (test)
      "workload":     run_workload();
      "read_rate":    run_read_rate();
      "stalls":       run_stalls(seed);
      "slow_reader":  run_slow_reader();
      "chirp_reload": run_chirp_reload();
      "core_reset":   run_core_reset();
      "link_reset":   run_link_reset();
      "malformed":    run_malformed();
      "late_capture": run_late_capture();
      "conflicts":    run_conflicts();
      "chirp_reset":  run_chirp_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    wait_core(20);
    if (handover_expect.size() != 0)
      fail($sformatf("%0d transmits were never handed over", handover_expect.size()));
    if (clean_count == 0)
      fail("no conflict-free read was measured");
    $display("reads: %0d responses, %0d conflict-free, longest latency %0d", responses_total, clean_count, latency_max);
    if (status_withdrawn > 0)
      $display("%0d status words withdrawn before they were taken", status_withdrawn);
    $display("FIGURE read_latency %0d", clean_max);
    finish_run();
  end

endmodule
