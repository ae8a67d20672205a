`timescale 1ns/1ps

// String slice top-level testbench

module ssu_tb;

  import ssu_model_pkg::*;
  import ssu_stimulus_pkg::*;

  // String seen on the ingest port, with what had happened when it began
  class ssu_received;
    beat_t beats [$];
    longint first_cycle;
    int swaps_accepted;
    int swaps_returned;
  endclass

  // Stored string as the host knows it from its descriptor
  class ssu_known;
    int batch;
    int start_beat;
    int base16;
    int code_points;
    int byte_count;
    bytes_t bytes;
  endclass

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_STORED = 12'h014;
  localparam logic [11:0] ADDR_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_ERRORS = 12'h01C;
  localparam logic [11:0] ADDR_EVENTS = 12'h020;

  localparam int SUBSTRING_LATENCY = 11;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_FABRIC = 4;

  // Clocks, resets and ports
  logic clk;
  logic fab_clk;
  logic pclk;
  logic rst_n;
  logic fab_rst_n;
  logic presetn;

  logic [511:0] s_axis_tdata;
  logic [63:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  logic [63:0] qry_data;
  logic qry_valid;
  logic qry_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] dsc_data;
  logic dsc_valid;
  logic dsc_ready;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [287:0] pt_in;
  logic [287:0] pt_out;

  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ssu dut (
    .clk           (clk),
    .fab_clk       (fab_clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .qry_data      (qry_data),
    .qry_valid     (qry_valid),
    .qry_ready     (qry_ready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .dsc_data      (dsc_data),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  ssu_model model;
  ssu_stimulus stimulus;
  string test_name = "";
  int unsigned seed = 1;
  int error_total = 0;
  longint cycle = 0;
  longint clk_half_ps = 444;
  longint pclk_phase_ps = 0;
  realtime watchdog_ns = 400000.0;

  // Drivers
  beat_t ingest_queue [$];
  logic [63:0] query_queue [$];
  int ingest_gap_percent = 0;
  int query_gap_percent = 0;
  int output_ready_percent = 100;
  int result_ready_percent = 100;
  int descriptor_ready_percent = 100;
  bit ingest_pause = 1'b0;

  // Scoreboard
  ssu_expect expect_results [$];
  beat_t expect_beats [$];
  ssu_expect expect_beat_owner [$];
  int loose_beats = 0;
  int loose_count = 0;
  ssu_received pending_strings [$];
  ssu_received current_string;
  ssu_known known_strings [$];
  int swap_counts_seen [int];
  int swaps_accepted = 0;
  int swaps_returned = 0;
  int swaps_pushed = 0;
  int tag_counter = 0;

  // Core reset tracking
  bit core_sync1 = 1'b1;
  bit core_sync2 = 1'b1;
  bit core_reset_previous = 1'b0;
  bit judging = 1'b0;
  int flush_count = 0;
  realtime flush_time = 0.0;
  longint core_release_cycle = 0;
  int descriptor_ready_run = 0;
  bit credit_check = 1'b0;

  // Output hold tracking
  bit output_stalled = 1'b0;
  logic [511:0] output_data_held = '0;
  logic [63:0] output_keep_held = '0;
  logic output_last_held = 1'b0;
  bit result_stalled = 1'b0;
  logic [63:0] result_data_held = '0;
  bit descriptor_stalled = 1'b0;
  logic [63:0] descriptor_data_held = '0;

  int empty_data_count = 0;

  // Throughput and latency measurement
  longint ingest_count = 0;
  longint ingest_first = -1;
  longint ingest_last = -1;
  longint output_count = 0;
  longint output_first = -1;
  longint output_last = -1;
  longint query_count = 0;
  longint query_first = -1;
  longint query_last = -1;
  bit probe_armed = 1'b0;
  longint probe_accept = -1;
  longint probe_result = -1;
  longint probe_output = -1;

  // APB master requests
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_done = 1'b0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  int apb_response_waits = 0;
  bit apb_response_completed = 1'b0;
  realtime apb_response_time = 0.0;

  // Pass-through reference
  bit fabric_sync1 = 1'b1;
  bit fabric_sync2 = 1'b1;
  bit fabric_judging = 1'b0;
  logic [287:0] pass_stage1 = '0;
  logic [287:0] pass_stage2 = '0;
  longint pass_checks = 0;

  // Reporting
  function automatic void fail(string message);
    error_total++;
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (error_total >= 12) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, error_total);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // Stimulus helpers
  function automatic int next_tag();
    tag_counter = (tag_counter + 1) % 16;
    return tag_counter;
  endfunction

  function automatic bit half_of(int batch_number);
    return 1'(batch_number % 2);
  endfunction

  function automatic void send_beats(beats_t beats);
    foreach (beats[index]) begin
      ingest_queue.push_back(beats[index]);
    end
  endfunction

  function automatic void send_string(bytes_t bytes);
    send_beats(stimulus.string_beats(bytes));
  endfunction

  function automatic void push_query(logic [63:0] word);
    query_queue.push_back(word);
    if (word[63:62] == OP_SWAP) begin
      swaps_pushed++;
    end
  endfunction

  function automatic void push_swap();
    push_query(swap_query(1'(stimulus.range(0, 1)), next_tag()));
  endfunction

  function automatic logic [63:0] make_substring(ssu_known known, longint start, longint length, bit wrong_half);
    logic [15:0] start_field;
    logic [15:0] length_field;
    saturate(start, length, start_field, length_field);
    return substring_query(half_of(known.batch) ^ wrong_half, known.base16, known.code_points,
                           start_field, length_field, next_tag());
  endfunction

  function automatic logic [63:0] make_position(ssu_known known, int offset, bit wrong_half);
    return position_query(half_of(known.batch) ^ wrong_half, known.start_beat, known.base16, offset, next_tag());
  endfunction

  // Stored strings of the batch that queries pushed now will read
  function automatic void readable_strings(output ssu_known found [$]);
    found.delete();
    foreach (known_strings[index]) begin
      if (known_strings[index].batch == swaps_pushed - 1) begin
        found.push_back(known_strings[index]);
      end
    end
  endfunction

  // A random legal query on a stored string
  function automatic logic [63:0] random_query(ssu_known known);
    int choice;
    int start;
    int length;
    if (known == null) begin
      fail("no stored string to query");
      return swap_query(1'b0, 0);
    end
    choice = stimulus.range(0, 99);
    if (choice < 30) begin
      return make_position(known, known.byte_count > 0 ? stimulus.range(0, known.byte_count - 1) : 0, 1'b0);
    end
    if (choice < 34) begin
      return make_substring(known, stimulus.range(-3, 0), stimulus.range(0, 5), 1'b0);
    end
    if (choice < 37) begin
      return make_substring(known, 1, 4, 1'b1);
    end
    if (choice < 39) begin
      logic [63:0] word;
      word = make_position(known, 0, 1'b0);
      word[63:62] = OP_RESERVED;
      return word;
    end
    start = stimulus.range(1, known.code_points + 2);
    length = stimulus.percent(20) ? 65535 : stimulus.range(0, known.code_points + 2);
    return make_substring(known, start, length, 1'b0);
  endfunction

  // Core-side checks, run at each clk edge on the values sampled there
  function automatic void take_query();
    ssu_expect expect_item;
    expect_item = model.query(qry_data);
    expect_results.push_back(expect_item);
    if (expect_item.packet && expect_item.loose) begin
      // One placeholder stands for the whole packet, whatever its length
      expect_beats.push_back('0);
      expect_beat_owner.push_back(expect_item);
      loose_count++;
    end else if (expect_item.packet) begin
      beats_t beats;
      beats = stimulus.packet_beats(expect_item.bytes);
      foreach (beats[index]) begin
        expect_beats.push_back(beats[index]);
        expect_beat_owner.push_back(null);
      end
    end
    if (qry_data[63:62] == OP_SWAP) begin
      swaps_accepted++;
    end
    query_count++;
    if (query_first < 0) begin
      query_first = cycle;
    end
    query_last = cycle;
    if (probe_armed && probe_accept < 0) begin
      probe_accept = cycle;
    end
  endfunction

  function automatic void take_result();
    ssu_expect expect_item;
    if (expect_results.size() == 0) begin
      fail($sformatf("result %h with no query outstanding", res_data));
      return;
    end
    expect_item = expect_results.pop_front();
    if (((res_data ^ expect_item.result) & expect_item.result_mask) != 0) begin
      fail($sformatf("result for query %h: expected %h (mask %h), seen %h",
                     expect_item.query, expect_item.result, expect_item.result_mask, res_data));
    end
    if (expect_item.loose && res_data[57:56] != RES_OK) begin
      drop_loose_packet(expect_item);
    end
    if (expect_item.swap) begin
      swap_counts_seen[expect_item.swap_batch] = int'(res_data[15:0]);
      swaps_returned++;
    end
  endfunction

  function automatic void take_descriptor();
    ssu_received received;
    int batch_number;
    int lowest;
    int highest;
    bit found;
    logic [63:0] expected;
    if (pending_strings.size() == 0) begin
      fail($sformatf("descriptor %h with no string ingested", dsc_data));
      return;
    end
    received = pending_strings.pop_front();

    // Find the batch, between the SWAPs returned and accepted when the string began
    lowest = model.last_string_batch > received.swaps_returned ? model.last_string_batch : received.swaps_returned;
    highest = received.swaps_accepted;
    found = 1'b0;
    batch_number = model.last_string_batch;
    for (int candidate = lowest; candidate <= highest; candidate++) begin
      if (8'(candidate) == dsc_data[60:53] && !found) begin
        batch_number = candidate;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("descriptor %h names batch %0d; the string began at cycle %0d, when batch %0d to %0d was allowed",
                     dsc_data, dsc_data[60:53], received.first_cycle, lowest, highest));
    end

    expected = model.ingest(received.beats, batch_number);
    if (dsc_data !== expected) begin
      fail($sformatf("descriptor of the string begun at cycle %0d (%0d beats): expected %h, seen %h",
                     received.first_cycle, received.beats.size(), expected, dsc_data));
    end
    if (expected[63:62] == DSC_STORED) begin
      ssu_known known;
      known = new();
      known.batch = batch_number;
      known.start_beat = int'(expected[52:45]);
      known.base16 = int'(expected[44:35]);
      known.code_points = int'(expected[34:20]);
      known.byte_count = int'(expected[19:5]);
      known.bytes = stimulus.kept_bytes(received.beats);
      known_strings.push_back(known);
    end
  endfunction

  function automatic void take_beat();
    beat_t beat;
    beat.data = s_axis_tdata;
    beat.keep = s_axis_tkeep;
    beat.last = s_axis_tlast;
    if (current_string == null) begin
      current_string = new();
      current_string.first_cycle = cycle;
      current_string.swaps_accepted = swaps_accepted;
      current_string.swaps_returned = swaps_returned;
    end
    current_string.beats.push_back(beat);
    if (beat.last) begin
      pending_strings.push_back(current_string);
      current_string = null;
    end
    ingest_count++;
    if (ingest_first < 0) begin
      ingest_first = cycle;
    end
    ingest_last = cycle;
  endfunction

  // A SUBSTRING outside every stored string that fails sends no packet, so its placeholder goes
  function automatic void drop_loose_packet(ssu_expect expect_item);
    if (res_data[15:0] != 16'd0) begin
      fail($sformatf("result %h for query %h: status %0d with N %0d", res_data, expect_item.query,
                     res_data[57:56], res_data[15:0]));
    end
    if (model.error_count != 32'hFFFF_FFFF) begin
      model.error_count++;
    end
    model.events[2] = 1'b1;
    foreach (expect_beat_owner[index]) begin
      if (expect_beat_owner[index] == expect_item) begin
        if (index == 0 && loose_beats > 0) begin
          fail($sformatf("packet begun for query %h, whose result %h has status %0d", expect_item.query, res_data,
                         res_data[57:56]));
        end
        expect_beats.delete(index);
        expect_beat_owner.delete(index);
        if (index == 0) begin
          loose_beats = 0;
        end
        return;
      end
    end
    fail($sformatf("packet sent for query %h, whose result %h has status %0d", expect_item.query, res_data,
                   res_data[57:56]));
  endfunction

  // A beat of a packet whose bytes are not specified, judged for its framing alone
  function automatic void take_loose_beat();
    if (!m_axis_tlast && m_axis_tkeep !== '1) begin
      fail($sformatf("beat %0d of the packet for query %h: keep %h without TLAST", loose_beats,
                     expect_beat_owner[0].query, m_axis_tkeep));
    end
    if (m_axis_tlast && ((m_axis_tkeep & (m_axis_tkeep + 64'd1)) !== 64'd0 ||
                         (loose_beats > 0 && m_axis_tkeep == '0))) begin
      fail($sformatf("last beat %0d of the packet for query %h: keep %h", loose_beats, expect_beat_owner[0].query,
                     m_axis_tkeep));
    end
    loose_beats++;
    if (m_axis_tlast) begin
      void'(expect_beats.pop_front());
      void'(expect_beat_owner.pop_front());
      loose_beats = 0;
    end
  endfunction

  function automatic void take_output();
    beat_t expected;
    if (expect_beats.size() == 0) begin
      fail($sformatf("output beat (keep %h last %0d) with no SUBSTRING outstanding", m_axis_tkeep, m_axis_tlast));
      return;
    end
    if (expect_beat_owner[0] != null) begin
      take_loose_beat();
      count_output();
      return;
    end
    expected = expect_beats.pop_front();
    void'(expect_beat_owner.pop_front());
    if (m_axis_tkeep !== expected.keep || m_axis_tlast !== expected.last) begin
      fail($sformatf("output beat: expected keep %h last %0d, seen keep %h last %0d",
                     expected.keep, expected.last, m_axis_tkeep, m_axis_tlast));
    end else if (expected.keep == 0) begin
      // Count empty beats only, since their data are don't-care
      empty_data_count++;
    end else begin
      for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
        if (expected.keep[byte_index] && m_axis_tdata[8 * byte_index +: 8] !== expected.data[8 * byte_index +: 8]) begin
          fail($sformatf("output byte %0d: expected %h, seen %h (beat expected %h, seen %h)", byte_index,
                         expected.data[8 * byte_index +: 8], m_axis_tdata[8 * byte_index +: 8], expected.data, m_axis_tdata));
          break;
        end
      end
    end
    count_output();
  endfunction

  function automatic void count_output();
    output_count++;
    if (output_first < 0) begin
      output_first = cycle;
    end
    output_last = cycle;
  endfunction

  // Forget everything in flight when the core's reset reaches its logic
  function automatic void flush_core();
    ingest_queue.delete();
    query_queue.delete();
    expect_results.delete();
    expect_beats.delete();
    expect_beat_owner.delete();
    loose_beats = 0;
    pending_strings.delete();
    current_string = null;
    known_strings.delete();
    swap_counts_seen.delete();
    swaps_accepted = 0;
    swaps_returned = 0;
    swaps_pushed = 0;
    model.reset();
    flush_count++;
    flush_time = $realtime;
  endfunction

  always @(posedge clk) begin : core_monitor
    bit logic_reset;
    bit ingest_transfer;
    bit query_transfer;
    bit output_transfer;
    bit result_transfer;
    bit descriptor_transfer;
    bit flushed;

    cycle++;
    logic_reset = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    flushed = 1'b0;
    ingest_transfer = s_axis_tvalid && s_axis_tready;
    query_transfer = qry_valid && qry_ready;
    output_transfer = m_axis_tvalid && m_axis_tready;
    result_transfer = res_valid && res_ready;
    descriptor_transfer = dsc_valid && dsc_ready;

    if (judging) begin
      if (core_reset_previous) begin
        if (s_axis_tready || qry_ready || m_axis_tvalid || res_valid || dsc_valid) begin
          fail($sformatf("core in reset, yet s_axis_tready %0d qry_ready %0d m_axis_tvalid %0d res_valid %0d dsc_valid %0d",
                         s_axis_tready, qry_ready, m_axis_tvalid, res_valid, dsc_valid));
        end
      end else begin
        if (output_stalled && (!m_axis_tvalid || m_axis_tdata !== output_data_held ||
                               m_axis_tkeep !== output_keep_held || m_axis_tlast !== output_last_held)) begin
          fail("m_axis beat changed or withdrawn before its transfer");
        end
        if (result_stalled && (!res_valid || res_data !== result_data_held)) begin
          fail($sformatf("result %h changed or withdrawn before its transfer", result_data_held));
        end
        if (descriptor_stalled && (!dsc_valid || dsc_data !== descriptor_data_held)) begin
          fail($sformatf("descriptor %h changed or withdrawn before its transfer", descriptor_data_held));
        end
      end

      if (probe_accept >= 0 && cycle > probe_accept) begin
        if (probe_result < 0 && res_valid) begin
          probe_result = cycle;
        end
        if (probe_output < 0 && m_axis_tvalid) begin
          probe_output = cycle;
        end
      end

      if (query_transfer) begin
        take_query();
      end
      if (result_transfer) begin
        take_result();
      end
      if (descriptor_transfer) begin
        take_descriptor();
      end

      // A started string waits only for the descriptor FIFO
      if (s_axis_tvalid && !s_axis_tready && current_string != null && descriptor_ready_run >= 16 &&
          !core_reset_previous && cycle > core_release_cycle + 16) begin
        fail("ingest stalled in the middle of a string while descriptors drain freely");
      end

      // The descriptor FIFO holds 8, so ingest may stall for it only with 8 descriptors owed.
      // Outside a string this is checked only where no SWAP waits and the fill half has room.
      if (s_axis_tvalid && !s_axis_tready && !core_reset_previous && cycle > core_release_cycle + 16 &&
          (current_string != null || credit_check) &&
          pending_strings.size() + int'(descriptor_transfer) < DESCRIPTOR_DEPTH) begin
        fail($sformatf("s_axis_tready low with %0d descriptors owed (%0d beats of the string taken)",
                       pending_strings.size() + int'(descriptor_transfer),
                       current_string != null ? current_string.beats.size() : 0));
      end

      if (ingest_transfer) begin
        take_beat();
      end
      if (output_transfer) begin
        take_output();
      end
    end

    if (logic_reset) begin
      if (!core_reset_previous) begin
        flush_core();
        flushed = 1'b1;
      end
      judging = 1'b1;
      core_release_cycle = cycle;
    end
    core_reset_previous = logic_reset;

    output_stalled = m_axis_tvalid && !m_axis_tready;
    output_data_held = m_axis_tdata;
    output_keep_held = m_axis_tkeep;
    output_last_held = m_axis_tlast;
    result_stalled = res_valid && !res_ready;
    result_data_held = res_data;
    descriptor_stalled = dsc_valid && !dsc_ready;
    descriptor_data_held = dsc_data;
    descriptor_ready_run = dsc_ready ? descriptor_ready_run + 1 : 0;

    // Ingest driver
    if (!flushed && ingest_transfer) begin
      void'(ingest_queue.pop_front());
    end
    if (!flushed && s_axis_tvalid && !ingest_transfer) begin
      s_axis_tvalid <= 1'b1;
    end else if (ingest_queue.size() > 0 && !ingest_pause && !stimulus.percent(ingest_gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= ingest_queue[0].data;
      s_axis_tkeep <= ingest_queue[0].keep;
      s_axis_tlast <= ingest_queue[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
    end

    // Query driver
    if (!flushed && query_transfer) begin
      void'(query_queue.pop_front());
    end
    if (!flushed && qry_valid && !query_transfer) begin
      qry_valid <= 1'b1;
    end else if (query_queue.size() > 0 && !stimulus.percent(query_gap_percent)) begin
      qry_valid <= 1'b1;
      qry_data <= query_queue[0];
    end else begin
      qry_valid <= 1'b0;
    end

    m_axis_tready <= stimulus.percent(output_ready_percent);
    res_ready <= stimulus.percent(result_ready_percent);
    dsc_ready <= stimulus.percent(descriptor_ready_percent);
  end

  // Pass-through reference: two stages behind a two-flop reset synchroniser
  always @(posedge fab_clk) begin : pass_monitor
    bit logic_reset;
    logic [287:0] next_input;
    logic_reset = !fabric_sync2;
    fabric_sync2 = fabric_sync1;
    fabric_sync1 = fab_rst_n;
    if (fabric_judging) begin
      pass_checks++;
      if (pt_out !== pass_stage2) begin
        fail($sformatf("pt_out %h, expected %h", pt_out, pass_stage2));
      end
    end
    if (logic_reset) begin
      pass_stage2 = '0;
      pass_stage1 = '0;
      fabric_judging = 1'b1;
    end else begin
      pass_stage2 = pass_stage1;
      pass_stage1 = pt_in;
    end
    for (int word = 0; word < 9; word++) begin
      next_input[32 * word +: 32] = stimulus.word();
    end
    pt_in <= next_input;
  end

  // Waiting
  function automatic bit core_idle();
    return ingest_queue.size() == 0 && !s_axis_tvalid && query_queue.size() == 0 && !qry_valid &&
           expect_results.size() == 0 && expect_beats.size() == 0 && pending_strings.size() == 0 &&
           current_string == null;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!core_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("time-out: after %0d cycles still %0d beats to send, %0d queries to send, %0d results, %0d output beats and %0d descriptors outstanding",
                       limit, ingest_queue.size(), query_queue.size(), expect_results.size(), expect_beats.size(),
                       pending_strings.size() + (current_string != null)));
        $display("BENCH FAIL %s: hang", test_name);
        $finish;
      end
    end
    wait_cycles(4);
  endtask

  task automatic swap_and_wait();
    push_swap();
    wait_idle(20000);
  endtask

  // Keep asynchronous input changes off every clock edge
  task automatic step_off_edges();
    longint now_ps;
    real now;
    forever begin
      now = $realtime;
      now_ps = longint'(now * 1000.0);
      if (now_ps % clk_half_ps != 0 && now_ps % 500 != 0 && (now_ps - pclk_phase_ps) % 5000 != 0) begin
        break;
      end
      #1ps;
    end
  endtask

  // APB master
  // One APB access, run by the master process below
  task automatic apb_serve();
    apb_response_data = '0;
    apb_response_error = 1'b0;
    apb_response_waits = 0;
    apb_response_completed = 1'b0;
    if (!presetn) begin
      return;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_request_write;
    apb_paddr <= apb_request_address;
    apb_pwdata <= apb_request_data;
    @(posedge pclk);
    if (!presetn) begin
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready) begin
        apb_response_time = $realtime;
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        apb_response_completed = 1'b1;
        @(posedge pclk);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      apb_response_waits++;
      if (apb_response_waits > 200) begin
        fail($sformatf("APB access to %h hung", apb_request_address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      @(posedge pclk);
    end
  endtask

  initial begin : apb_master
    forever begin
      @(posedge pclk);
      if (apb_request && !apb_done) begin
        apb_serve();
        apb_done = 1'b1;
      end
    end
  end

  // APB protocol monitor
  // A setup phase must lead to an access phase, with the address, direction and write data held
  // until apb_pready completes it. Only the APB reset may cut a transfer short. The bus is
  // sampled in the middle of each pclk cycle, since the master drives it on the rising edge.
  bit apb_transfer_open = 1'b0;
  logic apb_held_write = 1'b0;
  logic [11:0] apb_held_address = '0;
  logic [31:0] apb_held_data = '0;

  always @(negedge pclk) begin : apb_monitor
    if (!presetn) begin
      apb_transfer_open = 1'b0;
    end else begin
      if (apb_penable && !apb_psel) begin
        fail("APB: apb_penable high without apb_psel");
      end
      if (apb_transfer_open) begin
        if (!apb_psel || !apb_penable) begin
          fail($sformatf("APB: transfer to %h left before its access phase completed (psel %0d, penable %0d)",
                         apb_held_address, apb_psel, apb_penable));
        end else if (apb_pwrite !== apb_held_write || apb_paddr !== apb_held_address ||
                     (apb_pwrite && apb_pwdata !== apb_held_data)) begin
          fail($sformatf("APB: address, direction or write data of the transfer to %h changed before it completed",
                         apb_held_address));
        end
      end else if (apb_psel && apb_penable) begin
        fail($sformatf("APB: access phase to %h without a setup phase", apb_paddr));
      end

      // Follow the transfer into the next cycle
      if (apb_psel && !apb_penable) begin
        apb_transfer_open = 1'b1;
        apb_held_write = apb_pwrite;
        apb_held_address = apb_paddr;
        apb_held_data = apb_pwdata;
      end else if (!apb_psel || !apb_penable || apb_pready) begin
        apb_transfer_open = 1'b0;
      end
    end
  end

  // Ask the master for an access, starting at the next pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits, output bit completed);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_done = 1'b0;
    apb_request = 1'b1;
    wait (apb_done);
    apb_request = 1'b0;
    read_data = apb_response_data;
    error = apb_response_error;
    waits = apb_response_waits;
    completed = apb_response_completed;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    int waits;
    bit completed;
    apb_access(1'b0, address, '0, value, error, waits, completed);
    if (!completed) begin
      fail($sformatf("APB read of %h did not complete", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int waits;
    bit completed;
    apb_access(1'b1, address, value, unused, error, waits, completed);
    if (!completed || error) begin
      fail($sformatf("APB write of %h to %h: completed %0d, pslverr %0d", value, address, completed, error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error || value !== expected) begin
      fail($sformatf("%s (%h): expected %h, seen %h with pslverr %0d", what, address, expected, value, error));
    end
  endtask

  // Every register against the model, with the core idle
  task automatic check_registers();
    apb_expect(ADDR_STORED, model.stored_total, "STORED");
    apb_expect(ADDR_DROPPED, model.dropped_value(), "DROPPED");
    apb_expect(ADDR_ERRORS, model.error_count, "ERRORS");
    apb_expect(ADDR_EVENTS, {28'd0, model.events}, "EVENTS");
    apb_expect(ADDR_STATUS, model.idle_status(swaps_returned), "STATUS");
  endtask

  // SWAP counts, judged once every string is described
  function automatic void check_swap_counts();
    foreach (swap_counts_seen[batch_number]) begin
      if (swap_counts_seen[batch_number] != model.batch(batch_number).stored) begin
        fail($sformatf("SWAP closing batch %0d returned %0d strings, %0d were stored",
                       batch_number, swap_counts_seen[batch_number], model.batch(batch_number).stored));
      end
    end
  endfunction

  function automatic void reset_figures();
    ingest_count = 0;
    ingest_first = -1;
    ingest_last = -1;
    output_count = 0;
    output_first = -1;
    output_last = -1;
    query_count = 0;
    query_first = -1;
    query_last = -1;
  endfunction

  function automatic longint per_kcycle(longint count, longint first, longint last);
    if (count == 0 || first < 0) begin
      return 0;
    end
    return count * 1000 / (last - first + 1);
  endfunction

  // Latency of one query into an idle core
  task automatic probe_latency(input logic [63:0] word, output longint latency);
    wait_idle(5000);
    probe_accept = -1;
    probe_result = -1;
    probe_output = -1;
    probe_armed = 1'b1;
    push_query(word);
    wait_idle(5000);
    probe_armed = 1'b0;
    if (word[63:62] == OP_SUBSTRING) begin
      latency = probe_output - probe_accept - 1;
    end else begin
      latency = probe_result - probe_accept - 1;
    end
    probe_accept = -1;
  endtask

  // A SUBSTRING from a lead off the lane edge in the given lane of one beat to the last code point
  // that ends in that beat. Only leads at least 4 bytes before the end of the beat are taken, since
  // the rank stage may end the read at a lead plus 4 when the next lead is outside its index pair.
  function automatic bit one_window_query(ssu_known known, int lane, output int start, output int length,
                                          output int first_byte);
    int beat_first;
    int beat_end;
    int code;
    beat_first = (lane + 1) * BEAT_BYTES;
    beat_end = beat_first + BEAT_BYTES;
    start = 0;
    length = 0;
    first_byte = -1;
    code = 0;
    for (int offset = 0; offset < known.byte_count && offset + 4 <= beat_end; offset++) begin
      if (!is_lead(known.bytes[offset])) begin
        continue;
      end
      code++;
      if (first_byte < 0 && offset / 16 == beat_first / 16 + lane && offset % 16 != 0) begin
        first_byte = offset;
        start = code;
      end
      if (first_byte >= 0) begin
        length++;
      end
    end
    return first_byte >= 0;
  endfunction

  // One-window SUBSTRINGs, one shifted start in each lane, at the design latency
  task automatic check_one_window_latency(ssu_known strings [$]);
    if (strings.size() == 0) begin
      fail("no stored string for the one-window latency check");
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      ssu_known known;
      int start;
      int length;
      int first_byte;
      longint latency;

      // Find the range
      known = strings[lane % strings.size()];
      if (!one_window_query(known, lane, start, length, first_byte)) begin
        fail($sformatf("no lead off the lane edge in lane %0d of beat %0d of a %0d-byte string",
                       lane, lane + 1, known.byte_count));
        continue;
      end

      // Probe and judge
      probe_latency(make_substring(known, start, length, 1'b0), latency);
      progress($sformatf("SUBSTRING latency, one window from byte %0d of lane %0d (%0d code points): %0d cycles",
                         first_byte % BEAT_BYTES, lane, length, latency));
      if (probe_output < 0) begin
        fail($sformatf("SUBSTRING of code points %0d to %0d read in one window sent no output beat",
                       start, start + length - 1));
      end else if (latency != SUBSTRING_LATENCY) begin
        fail($sformatf("SUBSTRING of code points %0d to %0d read in one window (byte %0d of lane %0d): first beat after %0d cycles, expected %0d",
                       start, start + length - 1, first_byte % BEAT_BYTES, lane, latency, SUBSTRING_LATENCY));
      end
    end
  endtask

  task automatic finish_test();
    wait_idle(40000);
    check_swap_counts();
    check_registers();
    wait_cycles(8);
    if (empty_data_count > 0) begin
      progress($sformatf("%0d empty output beats", empty_data_count));
    end
    if (loose_count > 0) begin
      progress($sformatf("%0d SUBSTRINGs outside every stored string", loose_count));
    end
    progress($sformatf("done: %0d pass-through checks, %0d errors", pass_checks, error_total));
    if (error_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_total);
    end
    $finish;
  endtask

  // Sustained traffic, latency and throughput
  task automatic test_workload();
    ssu_known strings [$];
    longint latency;
    longint worst;
    int output_beats;

    // Batch 0 for reading
    for (int index = 0; index < 8; index++) begin
      send_string(stimulus.text_of_bytes(30 * 64 - stimulus.range(0, 40), 15));
    end
    wait_idle(5000);
    swap_and_wait();
    readable_strings(strings);
    progress($sformatf("batch 0 holds %0d strings", strings.size()));

    // Latency without contention
    worst = 0;
    probe_latency(make_position(strings[0], 100, 1'b0), latency);
    progress($sformatf("POSITION latency %0d cycles", latency));
    worst = latency;
    probe_latency(make_position(strings[3], 1000, 1'b0), latency);
    progress($sformatf("POSITION latency %0d cycles", latency));
    worst = latency > worst ? latency : worst;
    $display("FIGURE position_latency_cycles %0d", worst);

    probe_latency(make_substring(strings[1], 1, 64, 1'b0), latency);
    progress($sformatf("SUBSTRING latency, aligned start: %0d cycles", latency));
    worst = latency;
    probe_latency(make_substring(strings[2], 37, 20, 1'b0), latency);
    progress($sformatf("SUBSTRING latency, start inside lane 2: %0d cycles", latency));
    worst = latency > worst ? latency : worst;
    probe_latency(make_substring(strings[4], 700, 60, 1'b0), latency);
    progress($sformatf("SUBSTRING latency, spilling into the next beat: %0d cycles", latency));
    worst = latency > worst ? latency : worst;
    probe_latency(make_substring(strings[5], 222, 900, 1'b0), latency);
    progress($sformatf("SUBSTRING latency, end beyond the index pair: %0d cycles", latency));
    worst = latency > worst ? latency : worst;
    $display("FIGURE substring_latency_cycles %0d", worst);

    // Ingest batch 1 while SUBSTRINGs stream from batch 0
    reset_figures();
    for (int index = 0; index < 8; index++) begin
      send_string(stimulus.text_of_bytes(31 * 64 - stimulus.range(0, 40), 15));
    end
    output_beats = 0;
    while (output_beats < 300) begin
      ssu_known known;
      int start;
      known = strings[stimulus.range(0, strings.size() - 1)];
      start = stimulus.range(1, 200);
      push_query(make_substring(known, start, 65535, 1'b0));
      output_beats += (known.byte_count + 63) / 64;
    end
    wait_idle(20000);
    $display("FIGURE ingest_beats_per_kcycle %0d", per_kcycle(ingest_count, ingest_first, ingest_last));
    $display("FIGURE output_beats_per_kcycle %0d", per_kcycle(output_count, output_first, output_last));
    progress($sformatf("%0d beats in over %0d cycles, %0d beats out over %0d cycles", ingest_count,
                       ingest_last - ingest_first + 1, output_count, output_last - output_first + 1));

    // POSITION at one query per cycle
    swap_and_wait();
    readable_strings(strings);
    reset_figures();
    for (int index = 0; index < 1000; index++) begin
      ssu_known known;
      known = strings[stimulus.range(0, strings.size() - 1)];
      push_query(make_position(known, stimulus.range(0, known.byte_count - 1), 1'b0));
    end
    wait_idle(20000);
    $display("FIGURE queries_per_kcycle %0d", per_kcycle(query_count, query_first, query_last));
    progress($sformatf("%0d queries accepted over %0d cycles", query_count, query_last - query_first + 1));

    // One-window SUBSTRINGs at the design latency
    // These probes come last, so that the traffic above and its figures keep their random stream.
    check_one_window_latency(strings);
  endtask

  // Every start and length of a short string, the edges of a longer one, every byte offset
  task automatic query_everything(ssu_known known);
    int count;
    int starts [$];
    if (known == null) begin
      fail("no stored string to query");
      return;
    end
    count = known.code_points;
    if (count <= 8) begin
      for (int start = 1; start <= count; start++) begin
        starts.push_back(start);
      end
    end else begin
      starts = '{1, 2, 3, count / 2, count - 2, count - 1, count};
    end
    foreach (starts[index]) begin
      int start;
      start = starts[index];
      for (int length = 1; length <= count - start + 1; length++) begin
        if (count <= 8 || length <= 3 || length >= count - start - 1) begin
          push_query(make_substring(known, start, length, 1'b0));
        end
      end
      push_query(make_substring(known, start, 65535, 1'b0));
    end
    for (int offset = 0; offset < known.byte_count; offset++) begin
      push_query(make_position(known, offset, 1'b0));
    end
  endtask

  // Short strings one per beat, and each kind of malformed string
  task automatic test_short_strings();
    ssu_known strings [$];
    beats_t beats;
    bytes_t bytes;
    string names [6] = '{"ab", "cd", "ef", "gh", "ij", "kl"};

    foreach (names[index]) begin
      send_string(stimulus.ascii_text(names[index]));
    end
    for (int index = 0; index < 60; index++) begin
      send_string(stimulus.random_text(stimulus.range(1, 3), 60));
      if (index % 5 == 2) begin
        case ((index / 5) % 12)
          0: send_string(stimulus.bytes_of(64'h8041, 2));
          1: send_string(stimulus.bytes_of(64'h41C341, 3));
          2: send_string(stimulus.bytes_of(64'hE28241, 3));
          3: send_string(stimulus.bytes_of(64'hF09F984142, 5));
          4: send_string(stimulus.bytes_of(64'h41C3A9A9, 4));
          5: send_string(stimulus.bytes_of(64'h41F842, 3));
          6: send_string(stimulus.bytes_of(64'hFF, 1));
          7: send_string(stimulus.bytes_of(64'h4142E282, 4));
          8: send_string(stimulus.bytes_of(64'hF09F, 2));
          9: send_string(stimulus.bytes_of(64'h41FC8080, 4));
          10: send_string(stimulus.bytes_of(64'hC3, 1));
          default: send_string(stimulus.bytes_of(64'h41F48FBF, 4));
        endcase
      end
      if (index == 20) begin
        send_string(stimulus.bytes_of(64'h0, 0));
      end
    end

    // Bad TKEEP: a short middle beat, a gap in the last beat, a last beat not from byte 0
    beats = stimulus.string_beats(stimulus.text_of_bytes(100, 0));
    beats[0].keep[10] = 1'b0;
    send_beats(beats);
    beats = stimulus.string_beats(stimulus.ascii_text("abcdef"));
    beats[0].keep = 64'b101101;
    send_beats(beats);
    beats = stimulus.string_beats(stimulus.ascii_text("xy"));
    beats[0].keep = 64'b10;
    send_beats(beats);
    send_string(stimulus.ascii_text("ok"));

    // One gap at each byte of a last beat, alone or followed by one more byte
    for (int gap = 0; gap < BEAT_BYTES - 1; gap++) begin
      beats = stimulus.string_beats(stimulus.text_of_bytes(gap % 2 == 0 ? BEAT_BYTES : 2 * BEAT_BYTES, 0));
      if (gap % 3 == 2) begin
        beats[beats.size() - 1].keep = (64'd1 << (gap + 2)) - 64'd1;
      end
      beats[beats.size() - 1].keep[gap] = 1'b0;
      send_beats(beats);
    end
    send_string(stimulus.text_of_bytes(BEAT_BYTES - 1, 0));

    // Faults in a later beat of a long string
    bytes = stimulus.text_of_bytes(150, 0);
    bytes[70] = 8'hA5;
    send_string(bytes);
    bytes = stimulus.join_bytes(stimulus.text_of_bytes(63, 0), stimulus.bytes_of(64'hE2, 1));
    bytes = stimulus.join_bytes(bytes, stimulus.bytes_of(64'h82, 1));
    send_string(bytes);
    bytes = stimulus.join_bytes(stimulus.text_of_bytes(128, 0), stimulus.bytes_of(64'hF9, 1));
    send_string(bytes);
    send_string(stimulus.random_text(2, 50));
    send_string(stimulus.random_text(3, 100));
    wait_idle(10000);
    progress("strings in, swapping");

    push_query(make_position(known_strings[0], 0, 1'b0));
    swap_and_wait();
    readable_strings(strings);
    progress($sformatf("%0d strings stored; querying each", strings.size()));
    foreach (strings[index]) begin
      query_everything(strings[index]);
      if (index % 8 == 7) begin
        wait_idle(10000);
      end
    end
    wait_idle(10000);
    push_query(make_position(strings[2], 0, 1'b1));
    push_query(make_substring(strings[5], 1, 2, 1'b1));
    wait_idle(10000);

    // Many short strings against a slow descriptor consumer
    progress("short strings with the descriptor FIFO full");
    credit_check = 1'b1;
    descriptor_ready_percent = 20;
    for (int index = 0; index < 80; index++) begin
      send_string(stimulus.random_text(stimulus.range(0, 12), 40));
      if (index % 9 == 4) begin
        send_string(stimulus.text_of_bytes(2 * BEAT_BYTES + stimulus.range(1, 64), 20));
      end
      if (index % 16 == 7) begin
        send_string(stimulus.bytes_of(64'h41C3, 2));
      end
    end
    wait_idle(10000);
    credit_check = 1'b0;
    descriptor_ready_percent = 100;
    swap_and_wait();
    readable_strings(strings);
    foreach (strings[index]) begin
      push_query(random_query(strings[index]));
    end
  endtask

  // A half filled to its last beat, NOFIT, and shorter later batches
  task automatic test_full_half();
    ssu_known strings [$];
    beats_t held;
    int used;
    logic [31:0] status;
    bit error;

    used = 0;
    while (used < 240) begin
      int beats;
      beats = stimulus.range(1, 12);
      if (used + beats > 250) begin
        beats = 250 - used;
      end
      send_string(stimulus.text_of_bytes(beats * 64 - stimulus.range(0, 63), 25));
      used += beats;
    end
    while (used < 250) begin
      send_string(stimulus.text_of_bytes(stimulus.range(1, 64), 30));
      used++;
    end
    send_string(stimulus.text_of_bytes(9 * 64 + 5, 0));
    for (int index = 0; index < 5; index++) begin
      send_string(stimulus.text_of_bytes(stimulus.range(1, 64), 30));
    end
    send_string(stimulus.ascii_text("xyz"));
    wait_idle(10000);
    progress("half 0 full");

    // A new string waits while the fill half is full
    held = stimulus.string_beats(stimulus.text_of_bytes(200, 20));
    send_beats(held);
    wait_cycles(60);
    if (ingest_queue.size() != held.size() || current_string != null) begin
      fail("a string was taken into a full half");
    end
    apb_read(ADDR_STATUS, status, error);
    if (error || status[18] != 1'b1 || status[17:10] != 8'd255 || status[9:2] != 8'd0) begin
      fail($sformatf("STATUS with half 0 full: %h, pslverr %0d", status, error));
    end
    swap_and_wait();
    readable_strings(strings);
    progress($sformatf("batch 0: %0d strings; querying the last beats", strings.size()));
    for (int index = strings.size() - 7; index < strings.size(); index++) begin
      query_everything(strings[index]);
    end
    for (int index = 0; index < 40; index++) begin
      push_query(random_query(strings[stimulus.range(0, strings.size() - 1)]));
    end
    wait_idle(20000);

    // Batch 1 in half 1, then a short batch 2 over the full half 0
    for (int index = 0; index < 8; index++) begin
      send_string(stimulus.text_of_bytes(stimulus.range(1, 300), 30));
    end
    send_string(stimulus.random_text(2, 50));
    swap_and_wait();
    readable_strings(strings);
    query_everything(strings[strings.size() - 1]);
    for (int index = 0; index < 30; index++) begin
      push_query(random_query(strings[stimulus.range(0, strings.size() - 1)]));
    end
    for (int index = 0; index < 6; index++) begin
      send_string(stimulus.text_of_bytes(stimulus.range(1, 150), 30));
    end
    send_string(stimulus.random_text(3, 60));
    wait_idle(20000);
    swap_and_wait();
    readable_strings(strings);
    progress($sformatf("batch 2: %0d strings over the old full half", strings.size()));
    query_everything(strings[strings.size() - 1]);
    query_everything(strings[strings.size() - 2]);
    for (int index = 0; index < 30; index++) begin
      push_query(random_query(strings[stimulus.range(0, strings.size() - 1)]));
    end
  endtask

  // Tell whether fab_clk or pclk has an edge within the next span_ps picoseconds
  function automatic bit other_clock_edge(longint span_ps);
    longint now_ps;
    real now;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    for (longint time_ps = now_ps; time_ps <= now_ps + span_ps; time_ps++) begin
      if (time_ps % 500 == 0 || (time_ps - pclk_phase_ps) % 5000 == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pulse scan_en across falling edges of clk while results wait in the queue. Flops and clock
  // gates sample scan_en only on a rising edge of their clock, so the pulses must change
  // nothing. A gate clocked on the falling edge would load its registers at each pulse, and the
  // corrupted results would reach the scoreboard. The scan flops of the other clock domains
  // share scan_en in the netlist, so a pulse is skipped when fab_clk or pclk has an edge in it.
  task automatic scan_enable_pulses(ssu_known strings [$]);
    int pulses;
    for (int round = 0; round < 3; round++) begin
      result_ready_percent = 0;
      for (int index = 0; index < 24; index++) begin
        push_query(random_query(strings[stimulus.range(0, strings.size() - 1)]));
      end
      wait_cycles(40);
      pulses = 0;
      while (pulses < 8) begin
        @(posedge clk);
        #(real'(clk_half_ps - 20) / 1000.0);
        if (!other_clock_edge(40)) begin
          scan_en = 1'b1;
          #40ps;
          scan_en = 1'b0;
          pulses++;
        end
      end
      result_ready_percent = 100;
      wait_idle(10000);
    end
    progress("scan_en pulses on falling edges of clk changed no result");
  endtask

  // Back-to-back one-beat SUBSTRINGs
  task automatic test_short_substrings();
    ssu_known strings [$];
    ssu_known ascii [$];
    longint rate;

    for (int index = 0; index < 6; index++) begin
      send_string(stimulus.text_of_bytes(8 * 64, 0));
    end
    for (int index = 0; index < 4; index++) begin
      send_string(stimulus.text_of_bytes(6 * 64 - 7, 40));
    end
    wait_idle(5000);
    swap_and_wait();
    readable_strings(strings);
    foreach (strings[index]) begin
      if (strings[index].code_points == strings[index].byte_count) begin
        ascii.push_back(strings[index]);
      end
    end

    // 200 one-beat results, starts in every lane
    reset_figures();
    for (int index = 0; index < 200; index++) begin
      ssu_known known;
      int start;
      int length;
      if (index % 5 == 4) begin
        known = strings[stimulus.range(ascii.size(), strings.size() - 1)];
        start = stimulus.range(1, known.code_points - 16);
        length = stimulus.range(1, 16);
      end else begin
        known = ascii[stimulus.range(0, ascii.size() - 1)];
        start = stimulus.range(0, 6) * 64 + (index % 4) * 16 + stimulus.range(0, 15) + 1;
        length = stimulus.range(1, 64);
      end
      push_query(make_substring(known, start, length, 1'b0));
    end
    wait_idle(20000);
    rate = per_kcycle(output_count, output_first, output_last);
    $display("FIGURE short_substrings_per_kcycle %0d", rate);
    progress($sformatf("200 short SUBSTRINGs: %0d accepted over %0d cycles, %0d beats out over %0d cycles",
                       query_count, query_last - query_first + 1, output_count, output_last - output_first + 1));

    // 64 code points from byte 0 of a beat
    reset_figures();
    for (int index = 0; index < 100; index++) begin
      push_query(make_substring(ascii[stimulus.range(0, ascii.size() - 1)], stimulus.range(0, 7) * 64 + 1, 64, 1'b0));
    end
    wait_idle(20000);
    $display("FIGURE aligned_64_substrings_per_kcycle %0d", per_kcycle(output_count, output_first, output_last));
    progress($sformatf("100 aligned 64-code-point SUBSTRINGs: %0d accepted over %0d cycles, %0d beats out over %0d cycles",
                       query_count, query_last - query_first + 1, output_count, output_last - output_first + 1));

    // 20 code points from byte 0 of a beat
    reset_figures();
    for (int index = 0; index < 100; index++) begin
      push_query(make_substring(ascii[stimulus.range(0, ascii.size() - 1)], stimulus.range(0, 7) * 64 + 1, 20, 1'b0));
    end
    wait_idle(20000);
    $display("FIGURE aligned_20_substrings_per_kcycle %0d", per_kcycle(output_count, output_first, output_last));
    progress($sformatf("100 aligned 20-code-point SUBSTRINGs: %0d accepted over %0d cycles, %0d beats out over %0d cycles",
                       query_count, query_last - query_first + 1, output_count, output_last - output_first + 1));

    // Long SUBSTRINGs of varied starts and lengths, back to back with short ones
    for (int index = 0; index < 60; index++) begin
      ssu_known known;
      known = strings[stimulus.range(0, strings.size() - 1)];
      if (index % 3 == 2) begin
        push_query(make_substring(known, stimulus.range(1, known.code_points), stimulus.range(1, 8), 1'b0));
      end else begin
        push_query(make_substring(known, stimulus.range(1, known.code_points / 2), stimulus.range(65, known.code_points), 1'b0));
      end
    end
    wait_idle(20000);

    // The same traffic with a slow consumer must not hang
    output_ready_percent = 30;
    for (int index = 0; index < 100; index++) begin
      ssu_known known;
      known = ascii[stimulus.range(0, ascii.size() - 1)];
      push_query(make_substring(known, stimulus.range(1, 500), stimulus.range(1, 64), 1'b0));
    end
    wait_idle(20000);
    output_ready_percent = 100;

    // Queued results under scan_en pulses
    scan_enable_pulses(strings);
  endtask

  // Code points across lane and beat boundaries
  task automatic test_straddle();
    ssu_known strings [$];
    int boundaries [6] = '{16, 32, 48, 64, 80, 128};
    bytes_t bytes;

    bytes = stimulus.join_bytes(stimulus.ascii_text({62{"a"}}), stimulus.bytes_of(64'hE282AC, 3));
    send_string(bytes);
    foreach (boundaries[which]) begin
      for (int size = 2; size <= 4; size++) begin
        for (int split = 1; split < size; split++) begin
          for (int tail = 0; tail < 2; tail++) begin
            bytes = stimulus.text_of_bytes(boundaries[which] - split, tail == 0 ? 0 : 30);
            bytes = stimulus.join_bytes(bytes, stimulus.code_point(size));
            if (tail == 1) begin
              bytes = stimulus.join_bytes(bytes, stimulus.random_text(stimulus.range(1, 5), 50));
            end
            send_string(bytes);
          end
        end
      end
    end
    wait_idle(10000);
    swap_and_wait();
    readable_strings(strings);
    progress($sformatf("%0d strings with a straddling code point", strings.size()));

    push_query(make_substring(strings[0], 1, 63, 1'b0));
    push_query(make_substring(strings[0], 63, 1, 1'b0));
    push_query(make_substring(strings[0], 60, 10, 1'b0));
    foreach (strings[index]) begin
      ssu_known known;
      int lead;
      int straddler;
      int code;
      known = strings[index];

      // Locate the last multi-byte code point before the tail
      lead = 0;
      straddler = 0;
      code = 0;
      for (int offset = 0; offset < known.byte_count; offset++) begin
        if (is_lead(known.bytes[offset])) begin
          code++;
          if (known.bytes[offset][7] && (offset % 16) + code_length(known.bytes[offset]) > 16) begin
            lead = offset;
            straddler = code;
          end
        end
      end
      if (straddler == 0) begin
        continue;
      end
      push_query(make_substring(known, 1, straddler, 1'b0));
      push_query(make_substring(known, straddler, 1, 1'b0));
      push_query(make_substring(known, straddler, 65535, 1'b0));
      push_query(make_substring(known, straddler - 1, 2, 1'b0));
      for (int start = straddler - 1; start >= 1; start -= 13) begin
        push_query(make_substring(known, start, straddler - start + 1, 1'b0));
      end
      for (int offset = lead - 1; offset <= lead + 4 && offset < known.byte_count; offset++) begin
        push_query(make_position(known, offset, 1'b0));
      end
      if (index % 8 == 7) begin
        wait_idle(10000);
      end
    end
  endtask

  // SWAP in each beat of a string, wrong halves, ingest held at a SWAP
  task automatic test_swap();
    ssu_known strings [$];
    logic [31:0] status;
    bit error;

    // Queries before the first SWAP
    send_string(stimulus.ascii_text("before"));
    wait_idle(2000);
    push_query(make_position(known_strings[0], 1, 1'b0));
    push_query(make_substring(known_strings[0], 1, 2, 1'b0));
    swap_and_wait();

    // SWAP during each beat of a ten-beat string
    for (int beat = -1; beat < 10; beat++) begin
      int landed;
      send_string(stimulus.ascii_text("lead"));
      send_string(stimulus.text_of_bytes(10 * 64 - 3, 20));
      while (ingest_queue.size() > 10 - beat) begin
        @(negedge clk);
      end
      landed = 10 - ingest_queue.size();
      push_swap();
      wait_idle(10000);
      readable_strings(strings);
      progress($sformatf("SWAP pushed after beat %0d of the string: %0d strings readable", landed, strings.size()));
      foreach (strings[index]) begin
        push_query(make_substring(strings[index], 1, 65535, 1'b0));
        push_query(make_position(strings[index], strings[index].byte_count - 1, 1'b0));
        push_query(make_substring(strings[index], 2, 3, 1'b1));
        push_query(make_position(strings[index], 0, 1'b1));
      end
      wait_idle(10000);
    end

    // Two SWAPs with nothing between
    push_swap();
    push_swap();
    wait_idle(5000);

    // Continuous one-beat strings across a SWAP
    for (int index = 0; index < 60; index++) begin
      send_string(stimulus.random_text(stimulus.range(0, 20), 30));
      if (index % 7 == 3) begin
        send_string(stimulus.text_of_bytes(3 * 64 - 1, 30));
      end
    end
    while (ingest_queue.size() > 40) begin
      @(negedge clk);
    end
    push_swap();
    wait_idle(10000);
    swap_and_wait();
    readable_strings(strings);
    progress($sformatf("continuous ingest across a SWAP: %0d strings after it", strings.size()));
    foreach (strings[index]) begin
      push_query(random_query(strings[index]));
    end
    wait_idle(10000);

    // A SWAP that waits for a slow string holds the next string at its first beat
    ingest_gap_percent = 95;
    send_string(stimulus.text_of_bytes(20 * 64 - 9, 20));
    send_string(stimulus.text_of_bytes(90, 20));
    send_string(stimulus.text_of_bytes(30, 20));
    while (current_string == null || current_string.beats.size() < 2) begin
      @(negedge clk);
    end
    push_swap();
    wait_cycles(30);
    apb_read(ADDR_STATUS, status, error);
    if (current_string == null) begin
      fail("the slow string ended before STATUS was read");
    end else if (error || status[19] != 1'b1) begin
      fail($sformatf("STATUS while a SWAP waits for a string: %h, pslverr %0d", status, error));
    end
    wait_idle(10000);
    ingest_gap_percent = 0;
    if (known_strings.size() < 3 || known_strings[known_strings.size() - 1].batch != swaps_pushed ||
        known_strings[known_strings.size() - 2].batch != swaps_pushed ||
        known_strings[known_strings.size() - 3].batch != swaps_pushed - 1) begin
      fail("the strings after a waiting SWAP did not go to the new fill half");
    end

    // A SWAP behind reads that stall on the output; later strings overwrite the half they read
    readable_strings(strings);
    output_ready_percent = 10;
    foreach (strings[index]) begin
      push_query(make_substring(strings[index], 1, 65535, 1'b0));
    end
    push_swap();
    for (int index = 0; index < 12; index++) begin
      send_string(stimulus.text_of_bytes(stimulus.range(1, 400), 20));
    end
    wait_cycles(200);
    output_ready_percent = 100;
    wait_idle(20000);
    swap_and_wait();
    readable_strings(strings);
    foreach (strings[index]) begin
      push_query(random_query(strings[index]));
    end
    wait_idle(10000);

    // SWAPs right behind reads of the read half, which new strings overwrite as soon as it is the fill half
    for (int round = 0; round < 16; round++) begin
      ssu_known known;
      for (int index = 0; index < 3; index++) begin
        send_string(stimulus.text_of_bytes(stimulus.range(20, 300), 30));
      end
      wait_idle(10000);
      readable_strings(strings);
      known = strings[stimulus.range(0, strings.size() - 1)];
      case (round % 4)
        0: begin
          push_query(make_substring(known, stimulus.range(1, known.code_points), stimulus.range(1, 60), 1'b0));
        end
        1: begin
          push_query(make_substring(known, 1, 65535, 1'b0));
        end
        2: begin
          push_query(make_position(known, 0, 1'b0));
          push_query(make_substring(known, stimulus.range(1, 40), stimulus.range(1, 200), 1'b0));
        end
        default: begin
          push_query(make_substring(known, stimulus.range(1, 10), stimulus.range(1, 70), 1'b0));
          push_query(make_position(known, known.byte_count - 1, 1'b0));
        end
      endcase
      push_swap();

      // Send the next strings once the SWAP waits, so that it waits for nothing but the reads
      while (swaps_accepted < swaps_pushed) begin
        @(negedge clk);
      end
      wait_cycles(round % 3);
      for (int index = 0; index < 3; index++) begin
        send_string(stimulus.text_of_bytes(stimulus.range(20, 300), 30));
      end
      wait_idle(10000);
    end
    progress("SWAPs right behind reads done");
  endtask

  // Start and length classes, with the host's saturation
  task automatic test_bounds();
    ssu_known strings [$];
    longint starts [$];
    longint lengths [$];
    logic [63:0] word;

    // One string of 16384 code points
    send_string(stimulus.text_of_bytes(HALF_BYTES, 0));
    wait_idle(5000);
    swap_and_wait();
    readable_strings(strings);
    progress($sformatf("one string of %0d code points", strings[0].code_points));
    push_query(make_substring(strings[0], 16000, 500, 1'b0));
    push_query(make_substring(strings[0], 1, 65535, 1'b0));
    push_query(make_substring(strings[0], 16384, 1, 1'b0));
    push_query(make_substring(strings[0], 16384, 10, 1'b0));
    push_query(make_substring(strings[0], 16385, 1, 1'b0));
    push_query(make_substring(strings[0], 100, 16285, 1'b0));
    push_query(make_substring(strings[0], 100, 16286, 1'b0));
    push_query(make_substring(strings[0], -40000, 50000, 1'b0));
    push_query(make_substring(strings[0], -40000, 56000, 1'b0));
    push_query(make_substring(strings[0], 40000, 3, 1'b0));
    push_query(make_substring(strings[0], 1, 100000, 1'b0));
    push_query(make_substring(strings[0], 8000, 0, 1'b0));
    push_query(make_position(strings[0], 16383, 1'b0));
    push_query(make_position(strings[0], 8191, 1'b0));
    wait_idle(20000);

    // Mixed strings, every class of start and length
    send_string(stimulus.bytes_of(64'h0, 0));
    send_string(stimulus.random_text(1, 50));
    send_string(stimulus.random_text(300, 30));
    send_string(stimulus.random_text(10, 50));
    send_string(stimulus.ascii_text("abc"));
    wait_idle(5000);
    swap_and_wait();
    readable_strings(strings);
    foreach (strings[index]) begin
      int count;
      count = strings[index].code_points;
      starts = '{-32768, -1, 0, 1, 2, count / 2 + 1, count - 1, count, count + 1, 32767, -2147483648, 2147483647};
      foreach (starts[which]) begin
        longint start;
        start = starts[which];
        lengths = '{0, 1, count - start + 1, count - start + 5, 65535, 4294967295};
        foreach (lengths[choice]) begin
          if (lengths[choice] >= 0) begin
            push_query(make_substring(strings[index], start, lengths[choice], 1'b0));
          end
        end
      end
      if (index % 2 == 1) begin
        wait_idle(20000);
      end
    end

    // Reserved opcode, a beat past the half, a SWAP with its half bit set
    word = make_position(strings[2], 0, 1'b0);
    word[63:62] = OP_RESERVED;
    push_query(word);
    push_query(position_query(half_of(strings[2].batch), 250, strings[2].base16, 640, next_tag()));
    push_query(position_query(half_of(strings[2].batch), 255, strings[2].base16, 64, next_tag()));
    push_query(swap_query(1'b1, next_tag()));
  endtask

  // Random traffic with random gaps and back-pressure
  task automatic test_backpressure();
    ssu_known strings [$];
    int beats_in_batch;

    output_ready_percent = stimulus.range(25, 90);
    result_ready_percent = stimulus.range(25, 90);
    descriptor_ready_percent = stimulus.range(25, 90);
    ingest_gap_percent = stimulus.range(0, 50);
    query_gap_percent = stimulus.range(0, 50);
    progress($sformatf("ready %0d%% out, %0d%% results, %0d%% descriptors; gaps %0d%% in, %0d%% queries",
                       output_ready_percent, result_ready_percent, descriptor_ready_percent,
                       ingest_gap_percent, query_gap_percent));

    beats_in_batch = 0;
    for (int index = 0; index < 30; index++) begin
      send_string(stimulus.text_of_bytes(stimulus.range(0, 400), 30));
    end
    wait_idle(20000);
    swap_and_wait();

    for (int round = 0; round < 6; round++) begin
      readable_strings(strings);
      for (int index = 0; index < 25; index++) begin
        if (stimulus.percent(8)) begin
          send_string(stimulus.bytes_of(64'h41C341, 3));
        end
        send_string(stimulus.text_of_bytes(stimulus.range(0, 300), 30));
      end
      for (int index = 0; index < 120 && strings.size() > 0; index++) begin
        push_query(random_query(strings[stimulus.range(0, strings.size() - 1)]));
        if (index == 60) begin
          push_swap();
          readable_strings(strings);
          if (strings.size() == 0) begin
            break;
          end
        end
      end
      while (ingest_queue.size() > 0 || query_queue.size() > 0) begin
        @(negedge clk);
      end
      progress($sformatf("round %0d: %0d results and %0d output beats outstanding", round,
                         expect_results.size(), expect_beats.size()));
      wait_idle(40000);
      swap_and_wait();
      if (round == 2) begin
        output_ready_percent = stimulus.range(5, 30);
      end
    end
  endtask

  // Registers, pass-through, and core-register access while the core is in reset
  task automatic test_apb();
    logic [31:0] value;
    bit error;
    int waits;
    bit completed;
    logic [11:0] invalid [6] = '{12'h008, 12'h00C, 12'h024, 12'h100, 12'h800, 12'hFFC};

    apb_access(1'b0, ADDR_ID, '0, value, error, waits, completed);
    if (!completed || error || value != APB_ID_VALUE || waits != 0) begin
      fail($sformatf("ID read: %h, pslverr %0d, %0d wait states", value, error, waits));
    end
    apb_expect(12'h003, APB_ID_VALUE, "ID with low address bits set");
    apb_access(1'b1, ADDR_ID, 32'hFFFF_FFFF, value, error, waits, completed);
    apb_expect(ADDR_ID, APB_ID_VALUE, "ID after a write");
    foreach (invalid[index]) begin
      logic [31:0] pattern;
      pattern = stimulus.word();
      apb_access(1'b1, ADDR_SCRATCH, pattern, value, error, waits, completed);
      if (!completed || error || waits != 0) begin
        fail($sformatf("SCRATCH write: pslverr %0d, %0d wait states", error, waits));
      end
      apb_access(1'b0, ADDR_SCRATCH | 12'(index % 4), '0, value, error, waits, completed);
      if (!completed || error || waits != 0 || value != pattern) begin
        fail($sformatf("SCRATCH read: %h, expected %h, pslverr %0d, %0d wait states", value, pattern, error, waits));
      end
      apb_access(1'b1, invalid[index], ~pattern, value, error, waits, completed);
      if (!completed || !error) begin
        fail($sformatf("write to %h: pslverr %0d", invalid[index], error));
      end
      apb_access(1'b0, invalid[index], '0, value, error, waits, completed);
      if (!completed || !error || value != 0) begin
        fail($sformatf("read of %h: %h, pslverr %0d", invalid[index], value, error));
      end
      apb_expect(ADDR_SCRATCH, pattern, "SCRATCH after an invalid write");
    end
    check_registers();

    // Counters and events
    send_string(stimulus.text_of_bytes(250 * 64, 10));
    send_string(stimulus.bytes_of(64'h80, 1));
    send_string(stimulus.text_of_bytes(10 * 64, 10));
    send_string(stimulus.bytes_of(64'hC341, 2));
    send_string(stimulus.ascii_text("fits"));
    wait_idle(5000);
    push_query(position_query(1'b0, 0, 0, 0, next_tag()));
    push_query(position_query(1'b1, 0, 0, 0, next_tag()));
    wait_idle(5000);
    check_registers();
    apb_write(ADDR_EVENTS, 32'h1);
    model.events[0] = 1'b0;
    apb_expect(ADDR_EVENTS, {28'd0, model.events}, "EVENTS after clearing bit 0");
    swap_and_wait();
    check_registers();
    apb_write(ADDR_EVENTS, 32'hF);
    model.events = '0;
    apb_write(ADDR_DROPPED, 32'h0);
    model.clear_dropped();
    apb_write(ADDR_ERRORS, 32'h1234);
    model.error_count = 0;
    check_registers();

    // Core registers while the core is in reset
    wait_cycles(3);
    step_off_edges();
    rst_n = 1'b0;
    repeat (5) begin
      @(posedge pclk);
    end
    apb_access(1'b0, ADDR_STATUS, '0, value, error, waits, completed);
    if (!completed || !error || waits != 0) begin
      fail($sformatf("STATUS read with the core in reset: pslverr %0d, %0d wait states", error, waits));
    end
    apb_access(1'b1, ADDR_DROPPED, '0, value, error, waits, completed);
    if (!completed || !error || waits != 0) begin
      fail($sformatf("DROPPED write with the core in reset: pslverr %0d, %0d wait states", error, waits));
    end
    apb_access(1'b0, ADDR_SCRATCH, '0, value, error, waits, completed);
    if (!completed || error || waits != 0) begin
      fail($sformatf("SCRATCH read with the core in reset: pslverr %0d, %0d wait states", error, waits));
    end
    step_off_edges();
    rst_n = 1'b1;
    wait_cycles(20);
    check_registers();

    // Pass-through reset alone, in traffic
    send_string(stimulus.text_of_bytes(300, 20));
    step_off_edges();
    fab_rst_n = 1'b0;
    #4.0;
    step_off_edges();
    fab_rst_n = 1'b1;
    swap_and_wait();
  endtask

  // One reset case for the reset run
  task automatic reset_case(int kind, int cycle_in_transfer);
    ssu_known strings [$];
    logic [31:0] value;
    bit error;
    int waits;
    bit completed;
    bit write_access;
    bit released;
    int stored_before;
    int errors_before;
    logic [31:0] second_value;
    bit second_error;
    int second_waits;
    bit second_completed;
    int flushes_before;

    // Known content, a cleared error counter, then two errors
    readable_strings(strings);
    if (strings.size() < 3) begin
      for (int index = 0; index < 5; index++) begin
        send_string(stimulus.text_of_bytes(stimulus.range(1, 200), 30));
      end
      send_string(stimulus.bytes_of(64'hBF, 1));
      wait_idle(5000);
      swap_and_wait();
      readable_strings(strings);
    end
    apb_write(ADDR_ERRORS, 32'h0);
    model.error_count = 0;
    for (int index = 0; index < 2; index++) begin
      logic [63:0] word;
      word = swap_query(1'b0, next_tag());
      word[63:62] = OP_RESERVED;
      push_query(word);
    end
    wait_idle(5000);
    stored_before = model.stored_total;
    errors_before = model.error_count;

    // Traffic in flight when the reset comes
    for (int index = 0; index < 4; index++) begin
      send_string(stimulus.text_of_bytes(stimulus.range(1, 380), 30));
    end
    for (int index = 0; index < 12; index++) begin
      push_query(make_substring(strings[stimulus.range(0, strings.size() - 1)], stimulus.range(1, 20), stimulus.range(1, 400), 1'b0));
      push_query(make_position(strings[stimulus.range(0, strings.size() - 1)], 0, 1'b0));
    end
    wait_cycles(stimulus.range(0, 20));

    write_access = cycle_in_transfer % 2 == 0;
    released = 1'b0;
    flushes_before = flush_count;
    fork
      begin
        apb_access(write_access, write_access ? ADDR_ERRORS : ADDR_STORED, '0, value, error, waits, completed);
        if ((kind & RESET_APB) == 0 && !completed) begin
          fail("APB access cut by a core or fabric reset never completed");
        end
        if (completed && error && (kind & RESET_CORE) == 0) begin
          fail("APB access failed with only the APB or fabric reset asserted");
        end
        // A core access still waiting when the core reset reached its logic must end with pslverr
        if (completed && !error && flushes_before != flush_count && apb_response_time > flush_time + 30.0) begin
          fail($sformatf("core %s cut by the core reset completed without pslverr %0.1f ns after the reset reached the core",
                         write_access ? "write" : "read", apb_response_time - flush_time));
        end
        if (completed && !error && !write_access && (value < ((kind & RESET_CORE) ? 0 : stored_before) || value > stored_before + 4)) begin
          fail($sformatf("STORED read across the reset: %0d, stored before %0d", value, stored_before));
        end
        if (kind & (RESET_CORE | RESET_APB)) begin
          wait (released);

          // An access in the first cycle after the reset
          apb_access(1'b0, ADDR_DROPPED, '0, second_value, second_error, second_waits, second_completed);
          if (!second_completed) begin
            fail("APB access after the reset did not complete");
          end else if ((second_error && (kind & RESET_CORE) == 0) || (!second_error && second_value !== model.dropped_value())) begin
            fail($sformatf("DROPPED in the first cycle after the reset: %h, pslverr %0d, expected %h", second_value, second_error, model.dropped_value()));
          end
        end
      end
      begin
        repeat (cycle_in_transfer + 1) begin
          @(posedge pclk);
        end
        #(real'(stimulus.range(100, 9400)) / 1000.0);
        step_off_edges();
        if (kind & RESET_APB) begin
          presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        if (kind & RESET_CORE) begin
          rst_n = 1'b0;
        end
        if (kind & RESET_FABRIC) begin
          fab_rst_n = 1'b0;
          #4.0;
          step_off_edges();
          fab_rst_n = 1'b1;
        end
        if (kind & (RESET_CORE | RESET_APB)) begin
          #(40.0 - ((kind & RESET_FABRIC) ? 4.0 : 0.0));
          step_off_edges();
          rst_n = 1'b1;
          presetn = 1'b1;

          // Traffic from the first cycle after the core reset
          if (kind & RESET_CORE) begin
            push_swap();
            send_string(stimulus.text_of_bytes(stimulus.range(1, 150), 30));
            send_string(stimulus.text_of_bytes(stimulus.range(1, 150), 30));
          end
          released = 1'b1;
        end
      end
    join

    wait_idle(20000);

    // A write cut by the APB reset ran once or not at all, and nothing else ran
    if ((kind & RESET_CORE) == 0 && (kind & RESET_APB) != 0) begin
      logic [31:0] errors_now;
      bit errors_error;
      apb_read(ADDR_ERRORS, errors_now, errors_error);
      if (errors_now == errors_before || (write_access && errors_now == 0)) begin
        model.error_count = errors_now;
      end else begin
        fail($sformatf("ERRORS after the APB reset: %0d, expected %0d%s", errors_now, errors_before,
                       write_access ? " or 0" : ""));
        model.error_count = errors_now;
      end
    end else if ((kind & RESET_CORE) == 0 && write_access) begin
      model.error_count = 0;
    end
    check_registers();
    progress($sformatf("reset kind %0d in cycle %0d of a core %s: completed %0d, pslverr %0d, %0d wait states; next access pslverr %0d",
                       kind, cycle_in_transfer, write_access ? "write" : "read", completed, error, waits, second_error));
  endtask

  task automatic test_resets();
    int kinds [5] = '{RESET_CORE, RESET_APB, RESET_CORE | RESET_APB, RESET_FABRIC, RESET_CORE | RESET_APB | RESET_FABRIC};
    foreach (kinds[which]) begin
      for (int offset = 0; offset < 6; offset++) begin
        if (kinds[which] == RESET_FABRIC && offset % 3 != 0) begin
          continue;
        end
        if (kinds[which] == (RESET_CORE | RESET_APB | RESET_FABRIC) && offset % 3 != 1) begin
          continue;
        end
        reset_case(kinds[which], offset);
      end
    end
  endtask

  // Test list
  string test_list [$];

  function automatic void split_tests(string text);
    int from;
    test_list.delete();
    from = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        test_list.push_back(text.substr(from, index - 1));
        from = index + 1;
      end
    end
  endfunction

  // Starts at and below 1
  bit case_watch = 1'b0;
  beat_t case_beats [$];
  logic [63:0] case_results [$];
  int case_count = 0;

  always @(posedge clk) begin : case_monitor
    beat_t beat;
    if (case_watch && m_axis_tvalid && m_axis_tready) begin
      beat.data = m_axis_tdata;
      beat.keep = m_axis_tkeep;
      beat.last = m_axis_tlast;
      case_beats.push_back(beat);
    end
    if (case_watch && res_valid && res_ready) begin
      case_results.push_back(res_data);
    end
  end

  // One SUBSTRING alone, judged against the SQL range and the revision's start rule
  task automatic start_case(ssu_known known, longint start, longint length);
    string label;
    longint last;
    int first;
    int wanted;
    int code;
    int kept;
    bit rejected;
    bytes_t expected;
    logic [63:0] result;

    // Find the SQL range, clipped to the string
    first = start < 1 ? 1 : int'(start);
    last = start + length - 1;
    if (last > known.code_points) begin
      last = known.code_points;
    end
    wanted = last >= first ? int'(last - first + 1) : 0;
    rejected = !ECO_REVISION && start < 1;
    code = 0;
    foreach (known.bytes[offset]) begin
      if (is_lead(known.bytes[offset])) begin
        code++;
      end
      if (code >= first && code < first + wanted) begin
        expected.push_back(known.bytes[offset]);
      end
    end
    label = $sformatf("start %0d length %0d on %0d code points", start, length, known.code_points);

    // Run it with nothing else in flight
    case_beats.delete();
    case_results.delete();
    case_watch = 1'b1;
    push_query(make_substring(known, start, length, 1'b0));
    wait_idle(2000);
    // Wait past the first beat's latency so that a stray beat lands in this case
    wait_cycles(20);
    case_watch = 1'b0;
    case_count++;

    // Check the result word
    if (case_results.size() != 1) begin
      fail($sformatf("%s: %0d results", label, case_results.size()));
    end else begin
      result = case_results[0];
      if (rejected && (result[57:56] != RES_START || result[15:0] != 16'd0)) begin
        fail($sformatf("%s: result %h, expected status START and count 0", label, result));
      end
      if (!rejected && (result[57:56] != RES_OK || result[15:0] != 16'(wanted))) begin
        fail($sformatf("%s: result %h, expected status OK and count %0d", label, result, wanted));
      end
    end

    // Check the packet
    if (rejected) begin
      if (case_beats.size() != 0) begin
        fail($sformatf("%s: %0d output beats after START", label, case_beats.size()));
      end
    end else if (wanted == 0) begin
      if (case_beats.size() != 1 || case_beats[0].keep != '0 || case_beats[0].last != 1'b1) begin
        fail($sformatf("%s: %0d beats (first keep %h last %0d), expected one beat with keep 0 and last 1",
                       label, case_beats.size(), case_beats.size() > 0 ? case_beats[0].keep : 64'd0,
                       case_beats.size() > 0 ? case_beats[0].last : 1'b0));
      end
    end else if (case_beats.size() != (expected.size() + BEAT_BYTES - 1) / BEAT_BYTES) begin
      fail($sformatf("%s: %0d beats for %0d bytes", label, case_beats.size(), expected.size()));
    end else begin
      kept = 0;
      foreach (case_beats[index]) begin
        if (case_beats[index].last != (index == case_beats.size() - 1)) begin
          fail($sformatf("%s: TLAST %0d on beat %0d of %0d", label, case_beats[index].last, index, case_beats.size()));
        end
        for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
          if (case_beats[index].keep[byte_index]) begin
            if (kept >= expected.size() || case_beats[index].data[8 * byte_index +: 8] != expected[kept]) begin
              fail($sformatf("%s: byte %0d of the packet wrong or extra", label, kept));
              return;
            end
            kept++;
          end
        end
      end
      if (kept != expected.size()) begin
        fail($sformatf("%s: %0d bytes kept, expected %0d", label, kept, expected.size()));
      end
    end
  endtask

  task automatic test_eco_starts();
    ssu_known strings [$];
    ssu_known twenty;
    longint starts [$];
    longint lengths [$];
    logic [15:0] start_field;
    logic [15:0] length_field;

    // Drain an earlier test, so that the strings below land in one batch
    wait_idle(20000);
    if (ECO_REVISION) begin
      progress("ECO revision");
    end else begin
      progress("base revision");
    end
    send_string(stimulus.random_text(20, 50));
    send_string(stimulus.bytes_of(64'h0, 0));
    send_string(stimulus.random_text(1, 100));
    send_string(stimulus.random_text(300, 30));
    wait_idle(5000);
    swap_and_wait();
    readable_strings(strings);
    foreach (strings[index]) begin
      if (strings[index].code_points == 20) begin
        twenty = strings[index];
      end
    end
    if (twenty == null) begin
      fail("no string of 20 code points stored");
      return;
    end

    // Start -100000 and length 100010 as the host sends them, then code points 1 to 9
    saturate(-100000, 100010, start_field, length_field);
    if (start_field != 16'h8000 || length_field != 16'd32778) begin
      fail($sformatf("start -100000 length 100010 sent as start %h length %0d", start_field, length_field));
    end
    start_case(twenty, -100000, 100010);

    // Lengths that leave something, exactly nothing and less than nothing
    starts = '{1, 0, -1, -2, -1000, -32768, -40000, -100000};
    foreach (strings[index]) begin
      int count;
      count = strings[index].code_points;
      foreach (starts[which]) begin
        longint shortfall;
        bit tried [longint];
        tried.delete();
        shortfall = 1 - starts[which];
        lengths = '{shortfall + 1, shortfall + 9, shortfall + count, shortfall + count + 5, shortfall, shortfall - 1, 0, 4294967295};
        foreach (lengths[choice]) begin
          if (lengths[choice] >= 0 && !tried.exists(lengths[choice])) begin
            tried[lengths[choice]] = 1'b1;
            start_case(strings[index], starts[which], lengths[choice]);
          end
        end
      end
      progress($sformatf("string of %0d code points: %0d start cases so far", count, case_count));
    end
  endtask

  // A SUBSTRING with its string fields given, and a start and length that need no saturation
  function automatic logic [63:0] make_range(bit half, int base16, int string_length, int start, int length);
    return substring_query(half, base16, string_length, 16'(start), 16'(length), next_tag());
  endfunction

  // A SUBSTRING near a stored string, with a base or string length that its descriptor does not give
  function automatic logic [63:0] random_outside(ssu_known known);
    int count;
    int base16;
    int string_length;
    int start;
    int length;
    count = known.code_points;
    base16 = known.base16;
    case (stimulus.range(0, 4))
      0: begin
        string_length = count + stimulus.range(1, 30);
        start = stimulus.range(count + 1, count + 30);
        length = stimulus.range(1, 40);
      end
      1: begin
        string_length = 16384;
        start = stimulus.range(1, count + 80);
        length = stimulus.percent(20) ? 65535 : stimulus.range(1, 150);
      end
      2: begin
        base16 = stimulus.range(0, 1023);
        string_length = stimulus.range(0, 16384);
        start = stimulus.range(1, 300);
        length = stimulus.range(0, 300);
      end
      3: begin
        base16 = (known.base16 + stimulus.range(1, 4)) % 1024;
        string_length = stimulus.range(1, 200);
        start = stimulus.range(1, 40);
        length = stimulus.range(1, 60);
      end
      default: begin
        string_length = stimulus.range(16385, 32767);
        start = stimulus.range(1, count + 40);
        length = stimulus.range(1, 100);
      end
    endcase
    return make_range(half_of(known.batch), base16, string_length, start, length);
  endfunction

  // Queries back to back, then one result each in query order and one packet per SUBSTRING with status OK
  task automatic outside_case(string label, logic [63:0] words [$], int limit, output int packet_bytes [$]);
    int waited;
    int kept;
    int ok_substrings;
    string sizes;

    case_beats.delete();
    case_results.delete();
    case_watch = 1'b1;
    foreach (words[index]) begin
      push_query(words[index]);
    end
    waited = 0;
    while (!core_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    case_watch = 1'b0;

    // Results
    if (case_results.size() != words.size()) begin
      fail($sformatf("%s: %0d results for %0d queries after %0d cycles", label, case_results.size(), words.size(),
                     waited));
    end
    ok_substrings = 0;
    foreach (case_results[index]) begin
      if (index < words.size() && (case_results[index][63:60] != words[index][3:0] ||
                                   case_results[index][59:58] != words[index][63:62])) begin
        fail($sformatf("%s: result %0d is %h, expected tag %0d and opcode %0d of query %h", label, index,
                       case_results[index], words[index][3:0], words[index][63:62], words[index]));
      end
      if (case_results[index][59:58] == OP_SUBSTRING && case_results[index][57:56] == RES_OK) begin
        ok_substrings++;
      end
    end

    // Packets, split at TLAST
    packet_bytes.delete();
    kept = 0;
    foreach (case_beats[index]) begin
      kept += $countones(case_beats[index].keep);
      if (case_beats[index].last) begin
        packet_bytes.push_back(kept);
        kept = 0;
      end
    end
    if (case_beats.size() > 0 && !case_beats[case_beats.size() - 1].last) begin
      fail($sformatf("%s: %0d bytes sent after the last TLAST", label, kept));
    end
    if (packet_bytes.size() != ok_substrings) begin
      fail($sformatf("%s: %0d packets for %0d SUBSTRINGs with status OK", label, packet_bytes.size(), ok_substrings));
    end
    sizes = "";
    foreach (packet_bytes[index]) begin
      sizes = {sizes, $sformatf(" %0d", packet_bytes[index])};
    end
    progress($sformatf("%s: %0d results, packets of%s bytes", label, case_results.size(), sizes));

    // Stops the run if the unit never went idle
    wait_idle(limit);
  endtask

  // SUBSTRINGs with a base or string length that no descriptor gives
  task automatic test_outside_ranges();
    ssu_known strings [$];
    ssu_known first;
    ssu_known second;
    logic [63:0] words [$];
    logic [63:0] ordinary [$];
    logic [63:0] shapes [$];
    int shape_fields [9][4];
    string shape_names [9];
    int ordinary_fields [4][4];
    int directed_fields [3][5];
    int lead_fields [3][2];
    logic [63:0] leads [$];
    logic [63:0] beyond_a;
    string reads;
    string label;
    int packet_bytes [$];
    bit half;

    // An empty fill half in half 0
    wait_idle(20000);
    output_ready_percent = 100;
    result_ready_percent = 100;
    while (model.batch(swaps_pushed).fill_beats > 0 || half_of(swaps_pushed) != 1'b0) begin
      swap_and_wait();
    end

    // A, 40 code points at base 0, and B, 64 code points at base 48
    send_string(stimulus.four_byte_text(40, 8'h90, 8'h80));
    send_string(stimulus.four_byte_text(64, 8'h9F, 8'h81));
    wait_idle(5000);
    swap_and_wait();
    readable_strings(strings);
    if (strings.size() != 2 || strings[0].start_beat != 0 || strings[0].base16 != 0 ||
        strings[1].start_beat != 3 || strings[1].base16 != 3) begin
      fail("A and B are not stored at start beats 0 and 3 with bases 0 and 48");
      return;
    end
    first = strings[0];
    second = strings[1];
    half = half_of(first.batch);

    // Shapes of a range outside the stored strings, and ordinary SUBSTRINGs of B and A, as base/16, string
    // length, S and L. The last shape starts after A and its end falls in B's first beat, so its job makes a
    // single read, whose 16 leads fall short of L; only that read can end the packet.
    shape_fields = '{'{0, 16384, 44, 10}, '{0, 48, 41, 8}, '{3, 16384, 60, 30}, '{3, 16384, 70, 5},
                     '{1000, 16384, 1, 20}, '{1000, 16384, 1, 65535}, '{1, 24, 1, 24}, '{0, 20000, 30, 40},
                     '{0, 16384, 44, 20}};
    shape_names = '{"start in the unused code points after A", "A's base with its 8 unused code points",
                    "run past B, the last stored string", "start past B", "base/16 1000, where nothing was written",
                    "base/16 1000 to the end of the half", "base inside A", "string length above 16384",
                    "start after A, one read with fewer leads than L"};
    ordinary_fields = '{'{3, 64, 1, 10}, '{3, 64, 5, 3}, '{0, 40, 2, 38}, '{3, 64, 1, 65535}};
    directed_fields = '{'{0, 16384, 41, 30, 1}, '{3, 64, 1, 10, 3}, '{3, 64, 5, 3, 12}};
    foreach (shape_fields[index]) begin
      shapes.push_back(make_range(half, shape_fields[index][0], shape_fields[index][1], shape_fields[index][2],
                                  shape_fields[index][3]));
    end
    foreach (ordinary_fields[index]) begin
      ordinary.push_back(make_range(half, ordinary_fields[index][0], ordinary_fields[index][1],
                                    ordinary_fields[index][2], ordinary_fields[index][3]));
    end

    // Code points 40 to 69 of the half and two SUBSTRINGs of B on consecutive cycles, then each shape
    // between ordinary SUBSTRINGs, then every shape back to back
    for (int step = 0; step <= shapes.size() + 1; step++) begin
      if (step == 0) begin
        words.delete();
        foreach (directed_fields[index]) begin
          words.push_back(substring_query(half, directed_fields[index][0], directed_fields[index][1],
                                          16'(directed_fields[index][2]), 16'(directed_fields[index][3]),
                                          directed_fields[index][4]));
        end
        label = $sformatf("queries %h, %h, %h", words[0], words[1], words[2]);
      end else if (step <= shapes.size()) begin
        words = '{ordinary[0], shapes[step - 1], ordinary[1], ordinary[2]};
        label = shape_names[step - 1];
      end else begin
        words = shapes;
        words.push_back(ordinary[3]);
        words.push_back(ordinary[2]);
        label = "every shape back to back";
      end
      outside_case(label, words, 10000, packet_bytes);

      // B's packets and results exactly
      if (step == 0) begin
        if (case_results.size() == 3 && (case_results[1][57:56] != RES_OK || case_results[1][15:0] != 16'd10 ||
                                         case_results[2][57:56] != RES_OK || case_results[2][15:0] != 16'd3)) begin
          fail($sformatf("results for B: %h and %h, expected status OK with N 10 and 3", case_results[1],
                         case_results[2]));
        end
        if (packet_bytes.size() == 3 && (packet_bytes[1] != 40 || packet_bytes[2] != 12)) begin
          fail($sformatf("packets for B of %0d and %0d bytes, expected 40 and 12", packet_bytes[1], packet_bytes[2]));
        end
      end
    end

    // Code points 40 to 69 of the half behind one or two SUBSTRINGs of B that read one, two or three windows each.
    // Each read after the first of a SUBSTRING ahead delays the outside job's reads by a cycle but not its end
    // lookup, so the job ends 6 down to 2 cycles after its last read, and only that read can end its packet.
    lead_fields = '{'{1, 10}, '{1, 24}, '{2, 24}};
    foreach (lead_fields[index]) begin
      leads.push_back(make_range(half, second.base16, second.code_points, lead_fields[index][0],
                                 lead_fields[index][1]));
    end
    beyond_a = make_range(half, 0, 16384, 41, 30);
    for (int earlier = -1; earlier < 3; earlier++) begin
      for (int later = 0; later < 3; later++) begin
        words.delete();
        reads = "";
        if (earlier >= 0) begin
          words.push_back(leads[earlier]);
          reads = $sformatf(" %0d and", earlier + 1);
        end
        words.push_back(leads[later]);
        words.push_back(beyond_a);
        words.push_back(ordinary[1]);
        label = $sformatf("code points 40 to 69 of the half behind SUBSTRINGs of B, reads%s %0d", reads, later + 1);
        outside_case(label, words, 10000, packet_bytes);
      end
    end

    // Random strings, then outside SUBSTRINGs mixed with ordinary queries, and ordinary ones alone last
    for (int index = 0; index < 16; index++) begin
      send_string(stimulus.random_text(stimulus.range(0, 150), 40));
      if (index % 5 == 1) begin
        send_string(stimulus.text_of_bytes(stimulus.range(65, 700), 10));
      end
    end
    wait_idle(5000);
    swap_and_wait();
    readable_strings(strings);
    for (int round = 0; round < 5; round++) begin
      words.delete();
      for (int index = 0; index < 40; index++) begin
        ssu_known known;
        known = strings[stimulus.range(0, strings.size() - 1)];
        words.push_back(round < 4 && stimulus.percent(40) ? random_outside(known) : random_query(known));
      end
      if (round == 2) begin
        output_ready_percent = 40;
        result_ready_percent = 60;
      end
      outside_case($sformatf("round %0d, %0d%% outside SUBSTRINGs", round, round < 4 ? 40 : 0), words, 40000,
                   packet_bytes);
      output_ready_percent = 100;
      result_ready_percent = 100;
    end
  endtask

  // Every 16-code-point group, the whole string and three byte offsets of a stored string
  task automatic query_groups(ssu_known known);
    int starts [$];
    int lengths [$];
    int offsets [$];
    starts = '{1};
    lengths = '{65535};
    for (int start = 1; start <= known.code_points; start += 16) begin
      starts.push_back(start);
      lengths.push_back(16);
      starts.push_back(start + 9);
      lengths.push_back(3);
    end
    foreach (starts[index]) begin
      push_query(make_range(half_of(known.batch), known.base16, known.code_points, starts[index], lengths[index]));
    end
    if (known.byte_count > 0) begin
      offsets = '{0, known.byte_count / 2, known.byte_count - 1};
    end
    foreach (offsets[index]) begin
      push_query(make_position(known, offsets[index], 1'b0));
    end
  endtask

  // Every stored string of the read half against the model
  task automatic query_batch(string label);
    ssu_known strings [$];
    readable_strings(strings);
    foreach (strings[index]) begin
      query_groups(strings[index]);
      if (index % 16 == 15) begin
        wait_idle(20000);
      end
    end
    wait_idle(20000);
    progress($sformatf("%s: %0d stored strings read back", label, strings.size()));
  endtask

  // Long dropped strings leave the strings stored around them as they were
  task automatic test_long_drops();
    ssu_known strings [$];
    bytes_t bytes;
    string label;
    bit nofit;
    int nofit_before;
    int malformed_before;

    // An empty fill half
    wait_idle(20000);
    if (model.batch(swaps_pushed).fill_beats > 0) begin
      swap_and_wait();
    end

    for (int part = 0; part < 3; part++) begin
      nofit_before = model.nofit_count;
      malformed_before = model.malformed_count;

      // P of 200 and A of 100 ASCII bytes
      if (part < 2) begin
        send_string(stimulus.text_of_bytes(200, 0));
        send_string(stimulus.text_of_bytes(100, 0));
      end

      // The dropped string, then strings behind it in the same half
      case (part)
        0: begin
          label = "NOFIT of 33000 bytes after P and A";
          nofit = 1'b1;
          send_string(stimulus.text_of_bytes(33000, 0));
        end
        1: begin
          // 520 beats take base plus code points past 32,768 by more than the groups of P and A
          label = "MALFORMED of 520 beats after P and A";
          nofit = 1'b0;
          bytes = stimulus.text_of_bytes(520 * BEAT_BYTES - 1, 0);
          bytes.push_back(8'hFF);
          send_string(bytes);
        end
        default: begin
          label = "NOFIT of 17000 bytes after 250 one-beat strings";
          nofit = 1'b1;
          for (int index = 0; index < 250; index++) begin
            send_string(stimulus.text_of_bytes(BEAT_BYTES, 0));
          end
          send_string(stimulus.text_of_bytes(17000, 0));
          send_string(stimulus.ascii_text("end"));
        end
      endcase
      send_string(stimulus.random_text(20, 50));
      send_string(stimulus.text_of_bytes(2 * BEAT_BYTES, 10));
      wait_idle(5000);
      if (model.nofit_count != nofit_before + int'(nofit) ||
          model.malformed_count != malformed_before + int'(!nofit)) begin
        fail($sformatf("%s: the long string was not dropped as %s", label, nofit ? "NOFIT" : "MALFORMED"));
      end
      swap_and_wait();

      // A whole, then every stored string
      readable_strings(strings);
      if (part < 2) begin
        if (strings.size() != 4 || strings[1].start_beat != 4 || strings[1].base16 != 13) begin
          fail($sformatf("%s: A is not stored at start beat 4 with base 208", label));
        end else begin
          push_query(make_range(half_of(strings[1].batch), strings[1].base16, strings[1].code_points, 1, 100));
        end
      end
      query_batch(label);
    end
  endtask

  // Clocks
  initial begin : clocks
    string text;
    real period;
    clk = 1'b0;
    fab_clk = 1'b0;
    pclk = 1'b0;
    period = 0.8889;
    if ($value$plusargs("period_ns=%s", text)) begin
      period = text.atoreal();
    end
    clk_half_ps = longint'(period * 500.0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    pclk_phase_ps = 1000 + 37 * (seed % 97);
    fork
      forever begin
        #(real'(clk_half_ps) / 1000.0);
        clk = ~clk;
      end
      forever begin
        #0.5;
        fab_clk = ~fab_clk;
      end
      begin
        #(real'(pclk_phase_ps) / 1000.0);
        forever begin
          pclk = ~pclk;
          #5.0;
        end
      end
    join_none
  end

  // Watchdog
  initial begin : watchdog
    #(watchdog_ns);
    $display("ERROR %s: watchdog after %0t", test_name, $realtime);
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // Main sequence
  initial begin : main
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    qry_data = '0;
    qry_valid = 1'b0;
    res_ready = 1'b0;
    dsc_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    pt_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    current_string = null;
    model = new();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stimulus = new(seed);
    progress($sformatf("seed %0d", seed));

    // Resets at their minimum length, then a settled start
    #50.0;
    step_off_edges();
    fab_rst_n = 1'b1;
    #(real'(stimulus.range(1, 3000)) / 1000.0);
    step_off_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(20);

    // Run the tests of a comma-separated list in turn, since the bench is limited to twelve runs
    foreach (test_list[which]) begin
      case (test_list[which])
        "workload": test_workload();
        "short_strings": test_short_strings();
        "full_half": test_full_half();
        "short_substrings": test_short_substrings();
        "resets": test_resets();
        "straddle": test_straddle();
        "swap": test_swap();
        "bounds": test_bounds();
        "backpressure": test_backpressure();
        "apb": test_apb();
        "eco_starts": test_eco_starts();
        "outside_ranges": test_outside_ranges();
        "long_drops": test_long_drops();
        default: begin
          fail($sformatf("no test named %s", test_list[which]));
        end
      endcase
    end
    finish_test();
  end

endmodule
