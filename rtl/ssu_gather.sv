// Window reads, byte rotate and running count

module ssu_gather #(
  parameter int SLOTS = 9,
  parameter int JOB_WIDTH = 65
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 rank_job_valid,
  input  logic [JOB_WIDTH-1:0] rank_job_word,
  output logic                 rank_job_take,

  input  logic                 queue_job_valid,
  input  logic [JOB_WIDTH-1:0] queue_job_word,
  output logic                 queue_job_pop,

  input  logic                 lookup_valid,
  input  logic [14:0]          lookup_word,
  output logic                 lookup_pop,

  output logic [3:0]           read_enable,
  output logic [31:0]          read_row,
  input  logic [511:0]         read_data,

  output logic                 beat_valid,
  output logic [511:0]         beat_data,
  output logic [63:0]          beat_keep,
  output logic                 beat_last,
  input  logic                 slot_release,

  output logic                 idle
);

  localparam int SLOT_WIDTH = $clog2(SLOTS + 1);

  // Count set bits of a 16-bit lane
  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  //--------------------------------------------------------------------------
  // Job selection and window reads
  //--------------------------------------------------------------------------

  logic                 candidate_valid;
  logic [JOB_WIDTH-1:0] candidate;
  logic [13:0]          candidate_start;
  logic [7:0]           candidate_beat_next;
  logic [15:0]          candidate_count;
  logic                 candidate_empty;
  logic                 candidate_lookup;
  logic [7:0]           candidate_end_beat;
  logic [6:0]           candidate_end_offset;
  logic                 candidate_end_delta;
  logic [8:0]           candidate_pair_end;
  logic [1:0]           candidate_lane;
  logic [3:0]           candidate_shift;

  assign candidate_valid = queue_job_valid | rank_job_valid;
  assign candidate = queue_job_valid ? queue_job_word : rank_job_word;
  assign candidate_start = candidate[13:0];
  assign candidate_beat_next = candidate[21:14];
  assign candidate_count = candidate[37:22];
  assign candidate_empty = candidate[38];
  assign candidate_lookup = candidate[39];
  assign candidate_end_beat = candidate[47:40];
  assign candidate_end_offset = candidate[54:48];
  assign candidate_end_delta = candidate[55];
  assign candidate_pair_end = candidate[64:56];
  assign candidate_lane = candidate_start[5:4];
  assign candidate_shift = candidate_start[3:0];

  // Active job
  logic                 active;
  logic                 active_first;
  logic                 active_lookup;
  logic                 active_final;
  logic [15:0]          active_bound;
  logic [15:0]          active_compare;
  logic [7:0]           active_beat;
  logic [7:0]           active_beat_next;
  logic [1:0]           active_lane;
  logic [7:0]           active_end_beat;
  logic [6:0]           active_end_offset;
  logic                 active_end_delta;

  logic [SLOT_WIDTH-1:0] slots;
  logic                 slot_free;
  logic                 need_second;
  logic                 more;
  logic                 finish;
  logic                 continue_read;
  logic                 start_job;
  logic                 start_read;
  logic                 load_lookup;
  logic [6:0]           lane_edge;

  assign slot_free = slots != '0;
  assign lane_edge = {1'b0, active_lane, 4'd0};

  // Decide the second window from the end offset, since the bound is not registered yet
  assign need_second = active_lookup | (active_end_delta ? (active_end_offset > lane_edge) : (active_end_offset > lane_edge + 7'd64));
  assign more = active_first ? need_second : (active_compare < active_bound);
  assign finish = active & ~more & (active_first | active_final);
  assign continue_read = active & more & slot_free;
  assign start_job = (~active | finish) & candidate_valid & slot_free;
  assign start_read = start_job & ~candidate_empty;
  assign load_lookup = active & ~active_final & lookup_valid;

  assign rank_job_take = start_job & ~queue_job_valid;
  assign queue_job_pop = start_job & queue_job_valid;
  assign lookup_pop = load_lookup;
  assign idle = ~active & ~queue_job_valid;

  // Lane rows: lanes below the start lane read the next beat
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (start_job) begin
        read_row[8 * k +: 8] = (2'(k) >= candidate_lane) ? candidate_start[13:6] : candidate_beat_next;
      end else begin
        read_row[8 * k +: 8] = (2'(k) >= active_lane) ? active_beat : active_beat_next;
      end
    end
  end

  assign read_enable = {4{continue_read | start_read}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start_job) begin
      active <= ~candidate_empty;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      active_first <= 1'b1;
      active_lookup <= candidate_lookup;
      active_bound <= {1'b0, candidate_pair_end, 6'd0};
      active_final <= ~candidate_lookup;
      active_compare <= {{2'd0, candidate_start[13:6]} + ((candidate_shift == 4'd0) ? 10'd2 : 10'd1), candidate_start[5:0]};
      active_beat <= candidate_beat_next;
      active_beat_next <= candidate_beat_next + 8'd1;
      active_lane <= candidate_lane;
      active_end_beat <= candidate_end_beat;
      active_end_offset <= candidate_end_offset;
      active_end_delta <= candidate_end_delta;
    end else begin
      if (load_lookup) begin
        active_bound <= {2'd0, lookup_word[14:7], 6'd0} + {9'd0, lookup_word[6:0]};
        active_final <= 1'b1;
      end else if (active_first && !active_lookup) begin
        active_bound <= {2'd0, active_end_beat, 6'd0} + {9'd0, active_end_offset};
      end
      if (continue_read) begin
        active_first <= 1'b0;
        active_beat <= active_beat_next;
        active_beat_next <= active_beat_next + 8'd1;
        if (!active_first) begin
          active_compare <= active_compare + 16'd64;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Window tokens through the read
  //--------------------------------------------------------------------------

  logic        issue_valid;
  logic        issue_start;
  logic        issue_empty;
  logic [1:0]  issue_lane;
  logic [3:0]  issue_shift;
  logic [15:0] issue_count;
  logic        issue_emit;
  logic        early_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= start_job | continue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start_job) begin
      issue_start <= 1'b1;
      issue_empty <= candidate_empty;
      issue_lane <= candidate_lane;
      issue_shift <= candidate_shift;
      issue_count <= candidate_count;
    end else if (continue_read) begin
      issue_start <= 1'b0;
      issue_empty <= 1'b0;
    end
  end

  // The first window of a shifted job yields a beat only when it holds every wanted byte
  assign issue_emit = issue_empty | (issue_shift == 4'd0) | ~issue_start | ~need_second;
  assign early_return = issue_valid & ~issue_emit;

  // The job's last read ends its packet, whatever the running count says: the
  // count agrees with the read bound only for a range inside one stored
  // string. Each stage keeps whether its token is the active job's latest read
  // (latest_*), and finish marks that token's beat to end the packet
  // (job_end_*). The end lookup reaches the gather at most six cycles after
  // its job starts, since it takes the next issue cycle, and a lookup job
  // always reads its second window. The latest read is then at most six
  // cycles old when finish rises, so the mark reaches it at the latest in
  // the output register.
  logic        issue_latest;
  logic        latest_6;
  logic        latest_7;
  logic        latest_8;
  logic        latest_9;
  logic        latest_10;
  logic        job_end_6;
  logic        job_end_7;
  logic        job_end_8;
  logic        job_end_9;
  logic        latest_kept;

  assign latest_kept = ~continue_read & ~finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_latest <= 1'b0;
      latest_6 <= 1'b0;
      latest_7 <= 1'b0;
      latest_8 <= 1'b0;
      latest_9 <= 1'b0;
      latest_10 <= 1'b0;
      job_end_6 <= 1'b0;
      job_end_7 <= 1'b0;
      job_end_8 <= 1'b0;
      job_end_9 <= 1'b0;
    end else begin
      issue_latest <= start_read | continue_read;
      latest_6 <= issue_valid & issue_latest & latest_kept;
      latest_7 <= latest_6 & latest_kept;
      latest_8 <= latest_7 & latest_kept;
      latest_9 <= latest_8 & latest_kept;
      latest_10 <= latest_9 & latest_kept;
      job_end_6 <= issue_valid & issue_latest & finish;
      job_end_7 <= job_end_6 | (latest_6 & finish);
      job_end_8 <= job_end_7 | (latest_7 & finish);
      job_end_9 <= job_end_8 | (latest_8 & finish);
    end
  end

  // Beat slots
  logic        late_return;
  logic [SLOT_WIDTH-1:0] slots_next;

  always_comb begin
    slots_next = slots;
    if (start_job | continue_read) begin
      slots_next = slots_next - 1'b1;
    end
    if (slot_release) begin
      slots_next = slots_next + 1'b1;
    end
    if (early_return) begin
      slots_next = slots_next + 1'b1;
    end
    if (late_return) begin
      slots_next = slots_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= SLOT_WIDTH'(SLOTS);
    end else begin
      slots <= slots_next;
    end
  end

  // Stage 6: bank data registered in the buffer
  logic        read_valid_6;
  logic        read_emit_6;
  logic        read_start_6;
  logic        read_empty_6;
  logic [1:0]  read_lane_6;
  logic [3:0]  read_shift_6;
  logic [15:0] read_count_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_6 <= 1'b0;
    end else begin
      read_valid_6 <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_emit_6 <= issue_emit;
      read_start_6 <= issue_start;
      read_empty_6 <= issue_empty;
      read_lane_6 <= issue_lane;
      read_shift_6 <= issue_shift;
      read_count_6 <= issue_count;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 7: lane rotate and lead counts per lane
  //--------------------------------------------------------------------------

  logic [511:0] rotated;
  logic [63:0]  rotated_lead;
  logic [15:0]  below_mask;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rotated[128 * m +: 128] = read_data[128 * ((m + int'(read_lane_6)) % 4) +: 128];
    end
    for (int j = 0; j < 64; j++) begin
      rotated_lead[j] = rotated[8 * j + 6 +: 2] != 2'b10;
    end
    for (int j = 0; j < 16; j++) begin
      below_mask[j] = 4'(j) < read_shift_6;
    end
  end

  logic         gated_clk_7;
  logic [511:0] window_7;
  logic [63:0]  lead_7;
  logic [4:0]   lane_total_7 [4];
  logic [4:0]   below_7;
  logic         valid_7;
  logic         emit_7;
  logic         start_7;
  logic         empty_7;
  logic [3:0]   shift_7;
  logic [15:0]  count_7;

  ssu_clock_gate u_gate_7 (
    .clk         (clk),
    .enable      (read_valid_6),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_7)
  );

  always_ff @(posedge gated_clk_7) begin
    window_7 <= rotated;
    lead_7 <= rotated_lead;
    for (int m = 0; m < 4; m++) begin
      lane_total_7[m] <= popcount16(rotated_lead[16 * m +: 16]);
    end
    below_7 <= popcount16(rotated_lead[15:0] & below_mask);
    emit_7 <= read_emit_6;
    start_7 <= read_start_6;
    empty_7 <= read_empty_6;
    shift_7 <= read_shift_6;
    count_7 <= read_count_6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= read_valid_6;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 8: in-lane prefix counts and lane offsets
  //--------------------------------------------------------------------------

  logic [4:0]   prefix [64];
  logic [6:0]   lane_offset [5];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      prefix[16 * m] = {4'd0, lead_7[16 * m]};
      for (int j = 1; j < 16; j++) begin
        prefix[16 * m + j] = prefix[16 * m + j - 1] + {4'd0, lead_7[16 * m + j]};
      end
    end
    lane_offset[0] = 7'd0 - {2'd0, below_7};
    for (int m = 1; m < 5; m++) begin
      lane_offset[m] = lane_offset[m - 1] + {2'd0, lane_total_7[m - 1]};
    end
  end

  logic         gated_clk_8;
  logic [511:0] current_data;
  logic [4:0]   current_prefix [64];
  logic [6:0]   current_offset [5];
  logic [511:0] previous_data;
  logic [4:0]   previous_prefix [64];
  logic [6:0]   previous_offset [5];
  logic         valid_8;
  logic         emit_8;
  logic         start_8;
  logic         empty_8;
  logic [15:0]  count_8;

  // Copy the shift select for each quarter of the byte lanes to split its fanout.
  // keep stops synthesis from merging the copies back into shift_8.
  (* keep *) logic [3:0]      shift_8;
  (* keep *) logic [3:0][3:0] lane_shift_8;

  ssu_clock_gate u_gate_8 (
    .clk         (clk),
    .enable      (valid_7),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_8)
  );

  // Keep the previous window, which supplies the head of a shifted beat
  always_ff @(posedge gated_clk_8) begin
    current_data <= window_7;
    previous_data <= current_data;
    for (int j = 0; j < 64; j++) begin
      current_prefix[j] <= prefix[j];
      previous_prefix[j] <= current_prefix[j];
    end
    for (int m = 0; m < 5; m++) begin
      current_offset[m] <= lane_offset[m];
      previous_offset[m] <= current_offset[m];
    end
    emit_8 <= emit_7;
    start_8 <= start_7;
    empty_8 <= empty_7;
    shift_8 <= shift_7;
    lane_shift_8 <= {4{shift_7}};
    count_8 <= count_7;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 9: byte shift and beat lead count
  //--------------------------------------------------------------------------

  logic         use_current;
  logic [7:0]   joined_byte [80];
  logic [4:0]   joined_prefix [80];
  logic [6:0]   head_offset [5];
  logic [511:0] shifted;
  logic [6:0]   leads_upto [64];

  assign use_current = (shift_8 == 4'd0) | start_8;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      joined_byte[j] = use_current ? current_data[8 * j +: 8] : previous_data[8 * j +: 8];
      joined_prefix[j] = use_current ? current_prefix[j] : previous_prefix[j];
    end
    for (int j = 64; j < 80; j++) begin
      joined_byte[j] = current_data[8 * (j - 64) +: 8];
      joined_prefix[j] = current_prefix[j - 64];
    end
    for (int m = 0; m < 5; m++) begin
      head_offset[m] = use_current ? current_offset[m] : previous_offset[m];
    end
    for (int i = 0; i < 64; i++) begin
      shifted[8 * i +: 8] = joined_byte[i + int'(lane_shift_8[i / 16])];
      leads_upto[i] = {2'd0, joined_prefix[i + int'(shift_8)]} + head_offset[(i + int'(shift_8)) / 16];
    end
  end

  logic         gated_clk_9;
  logic [511:0] data_9;
  logic [6:0]   leads_9 [64];
  logic         valid_9;
  logic         emit_9;
  logic         start_9;
  logic         empty_9;
  logic [15:0]  count_9;

  ssu_clock_gate u_gate_9 (
    .clk         (clk),
    .enable      (valid_8),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_9)
  );

  always_ff @(posedge gated_clk_9) begin
    data_9 <= shifted;
    for (int i = 0; i < 64; i++) begin
      leads_9[i] <= leads_upto[i];
    end
    emit_9 <= emit_8;
    start_9 <= start_8;
    empty_9 <= empty_8;
    count_9 <= count_8;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_8;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 10: running count, TKEEP and TLAST
  //--------------------------------------------------------------------------

  logic         fresh;
  logic         done;
  logic         spill;
  logic [1:0]   spill_bytes;
  logic [15:0]  remaining;
  logic         load;
  logic [15:0]  wanted;
  logic         wanted_large;
  logic [6:0]   beat_leads;
  logic [63:0]  byte_lead;
  logic [63:0]  span_two;
  logic [63:0]  span_three;
  logic [63:0]  span_four;
  logic [63:0]  covered;
  logic [63:0]  keep;
  logic [63:0]  spill_keep;
  logic         tail;
  logic [1:0]   tail_bytes;
  logic         count_beat;
  logic         beat_out;
  logic         last_out;
  logic         drop;

  assign load = start_9 | fresh;
  assign wanted = load ? count_9 : remaining;
  assign wanted_large = wanted[15:7] != 9'd0;
  assign beat_leads = leads_9[63];

  // Bytes covered by the length their lead byte announces
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      byte_lead[i] = data_9[8 * i + 6 +: 2] != 2'b10;
      span_two[i] = data_9[8 * i + 6 +: 2] == 2'b11;
      span_three[i] = data_9[8 * i + 5 +: 3] == 3'b111;
      span_four[i] = data_9[8 * i + 4 +: 4] == 4'b1111;
    end
    for (int i = 0; i < 64; i++) begin
      covered[i] = byte_lead[i];
      if (i >= 1) begin
        covered[i] = covered[i] | (byte_lead[i - 1] & span_two[i - 1]);
      end
      if (i >= 2) begin
        covered[i] = covered[i] | (~byte_lead[i - 1] & byte_lead[i - 2] & span_three[i - 2]);
      end
      if (i >= 3) begin
        covered[i] = covered[i] | (~byte_lead[i - 1] & ~byte_lead[i - 2] & byte_lead[i - 3] & span_four[i - 3]);
      end
    end
    for (int i = 0; i < 64; i++) begin
      keep[i] = wanted_large | ({9'd0, leads_9[i]} < wanted) | (({9'd0, leads_9[i]} == wanted) & covered[i]);
      spill_keep[i] = 2'(i) < spill_bytes && i < 3;
    end
  end

  // Continuation bytes that the last lead carries into the next beat
  always_comb begin
    tail = 1'b0;
    tail_bytes = 2'd0;
    if (byte_lead[61] & ~byte_lead[62] & ~byte_lead[63] & span_four[61]) begin
      tail = 1'b1;
      tail_bytes = 2'd1;
    end
    if (byte_lead[62] & ~byte_lead[63] & span_three[62]) begin
      tail = 1'b1;
      tail_bytes = span_four[62] ? 2'd2 : 2'd1;
    end
    if (byte_lead[63] & span_two[63]) begin
      tail = 1'b1;
      tail_bytes = span_four[63] ? 2'd3 : (span_three[63] ? 2'd2 : 2'd1);
    end
  end

  assign count_beat = valid_9 & emit_9;
  assign drop = count_beat & ~empty_9 & ~load & done;

  always_comb begin
    beat_out = count_beat & ~drop;
    last_out = 1'b0;
    if (empty_9) begin
      last_out = 1'b1;
    end else if (job_end_9 || (latest_9 && finish)) begin
      last_out = 1'b1;
    end else if (!load && spill) begin
      last_out = 1'b1;
    end else if (!wanted_large && ({9'd0, beat_leads} > wanted)) begin
      last_out = 1'b1;
    end else if (!wanted_large && ({9'd0, beat_leads} == wanted)) begin
      last_out = ~tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      done <= 1'b1;
      spill <= 1'b0;
    end else if (valid_9 && !emit_9) begin
      fresh <= start_9;
    end else if (count_beat && !drop) begin
      fresh <= 1'b0;
      done <= last_out;
      spill <= ~empty_9 & ~last_out & ~wanted_large & ({9'd0, beat_leads} == wanted);
    end
  end

  always_ff @(posedge clk) begin
    if (count_beat && !drop) begin
      remaining <= wanted - {9'd0, beat_leads};
      spill_bytes <= tail_bytes;
    end
  end

  assign late_return = drop;

  // Output beat register
  logic gated_clk_10;

  ssu_clock_gate u_gate_10 (
    .clk         (clk),
    .enable      (count_beat),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_10)
  );

  logic beat_last_q;

  always_ff @(posedge gated_clk_10) begin
    beat_data <= data_9;
    beat_last_q <= last_out;
    if (empty_9) begin
      beat_keep <= 64'd0;
    end else if (!load && spill) begin
      beat_keep <= spill_keep;
    end else begin
      beat_keep <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_out;
    end
  end

  // A job that ends while its latest read's beat is in the output register
  // ends the packet there
  assign beat_last = beat_last_q | (beat_valid & latest_10 & finish);

endmodule
