// Stream ingest and index build

module ssu_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  dsc_data,
  output logic         dsc_valid,
  input  logic         dsc_ready,

  output logic         fill_half,
  output logic         buf_wr_en,
  output logic [7:0]   buf_wr_beat,
  output logic [511:0] buf_wr_data,
  output logic         idx_wr_en,
  output logic [7:0]   idx_wr_beat,
  output logic [127:0] idx_wr_data,
  output logic         dir_wr_en,
  output logic [7:0]   dir_wr_row,
  output logic [31:0]  dir_wr_data,

  input  logic         swap_waiting,
  input  logic         swap_commit,
  output logic         string_busy,
  output logic         read_valid,
  output logic         read_half,
  output logic [7:0]   batch,
  output logic [8:0]   batch_strings,

  output logic [8:0]   fill_pointer,
  output logic         fill_full,
  output logic         stored_pulse,
  output logic         malformed_pulse,
  output logic         nofit_pulse
);

  localparam int DESCRIPTOR_DEPTH = 8;
  localparam int FIFO_ADDR_WIDTH = 3;
  localparam int RESERVE_WIDTH = 4;

  localparam logic [1:0] STATUS_STORED = 2'd0;
  localparam logic [1:0] STATUS_MALFORMED = 2'd1;
  localparam logic [1:0] STATUS_NOFIT = 2'd2;

  // Count leads in one 8-byte word
  function automatic logic [3:0] count_word(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // Convert a TKEEP thermometer to a byte count
  function automatic logic [6:0] thermometer_count(input logic [63:0] keep);
    logic [6:0] count;
    count = 7'd0;
    count[6] = keep[63];
    for (int k = 0; k < 6; k++) begin
      for (int m = 0; m < (64 >> (k + 1)); m++) begin
        count[k] = count[k] | (keep[(2 * m + 1) * (1 << k) - 1] & ~keep[(2 * m + 2) * (1 << k) - 1]);
      end
    end
    return count;
  endfunction

  //--------------------------------------------------------------------------
  // Port registers
  //--------------------------------------------------------------------------

  logic         tready_q;
  logic         accept;
  logic         in_string;
  logic         in_string_next;
  logic [511:0] p0_data;
  logic [63:0]  p0_keep;
  logic         p0_last;
  logic         p0_first;
  logic         p0_valid;

  // Mask the port flop with the reset so it is low in the first reset cycle
  assign s_axis_tready = tready_q & rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Capture the beat from the ungated clock. The enable is tready alone, so
  // the wide enable tree starts at a flop and not at the late s_axis_tvalid;
  // a beat captured without tvalid is ignored because p0_valid stays low.
  always_ff @(posedge clk) begin
    if (tready_q) begin
      p0_data <= s_axis_tdata;
      p0_keep <= s_axis_tkeep;
      p0_last <= s_axis_tlast;
      p0_first <= ~in_string;
    end
  end

  always_comb begin
    in_string_next = in_string;
    if (accept) begin
      in_string_next = ~s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      in_string <= 1'b0;
    end else begin
      p0_valid <= accept;
      in_string <= in_string_next;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 1: UTF-8 structure, lead mask, word counts
  //--------------------------------------------------------------------------

  logic [63:0] is_cont;
  logic [63:0] is_bad;
  logic [63:0] is_lead;
  logic [66:0] lead_any;
  logic [66:0] lead_three_four;
  logic [66:0] lead_four;
  logic [66:0] expect_cont;
  logic [63:0] byte_error;
  logic [62:0] keep_gap;
  logic        keep_error;
  logic        cut_error;
  logic        beat_error;
  logic [2:0]  tail_any;
  logic [2:0]  tail_three_four;
  logic [2:0]  tail_four;
  logic [511:0] zeroed_data;
  logic [7:0][3:0] word_count;

  // Classify each byte of the beat
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      is_cont[i] = p0_keep[i] & (p0_data[8 * i + 6 +: 2] == 2'b10);
      is_bad[i] = p0_keep[i] & (p0_data[8 * i + 3 +: 5] == 5'b11111);
      is_lead[i] = p0_keep[i] & (p0_data[8 * i + 6 +: 2] != 2'b10);
      lead_any[i + 3] = p0_keep[i] & (p0_data[8 * i + 6 +: 2] == 2'b11);
      lead_three_four[i + 3] = p0_keep[i] & (p0_data[8 * i + 5 +: 3] == 3'b111);
      lead_four[i + 3] = p0_keep[i] & (p0_data[8 * i + 4 +: 4] == 4'b1111);
      zeroed_data[8 * i +: 8] = p0_data[8 * i +: 8] & {8{p0_keep[i]}};
    end
    lead_any[2:0] = tail_any & {3{~p0_first}};
    lead_three_four[2:0] = tail_three_four & {3{~p0_first}};
    lead_four[2:0] = tail_four & {3{~p0_first}};
  end

  // Mark positions owed a continuation byte
  always_comb begin
    for (int i = 0; i < 67; i++) begin
      expect_cont[i] = lead_four[i];
      if (i <= 65) begin
        expect_cont[i] = expect_cont[i] | lead_three_four[i + 1];
      end
      if (i <= 64) begin
        expect_cont[i] = expect_cont[i] | lead_any[i + 2];
      end
    end
  end

  // Check every byte against the leads before it
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      byte_error[i] = (is_cont[i] ^ expect_cont[i]) | is_bad[i];
    end
    for (int i = 0; i < 63; i++) begin
      keep_gap[i] = p0_keep[i + 1] & ~p0_keep[i];
    end
    keep_error = p0_last ? ((|keep_gap) | (~p0_keep[0] & ~p0_first)) : ~(&p0_keep);
    cut_error = p0_last & (|expect_cont[66:64]);
    beat_error = (|byte_error) | keep_error | cut_error;
  end

  // Count leads per word
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_count[w] = count_word(is_lead[8 * w +: 8]);
    end
  end

  // Keep the classes of the last three bytes for the next beat
  always_ff @(posedge clk) begin
    if (p0_valid) begin
      tail_any <= lead_any[66:64];
      tail_three_four <= lead_three_four[66:64];
      tail_four <= lead_four[66:64];
    end
  end

  logic         p1_clk;
  logic         p1_valid;
  logic [511:0] p1_data;
  logic [63:0]  p1_lead;
  logic [7:0][3:0] p1_word_count;
  logic [6:0]   p1_bytes;
  logic         p1_error;
  logic         p1_last;
  logic         p1_first;

  ssu_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_data <= zeroed_data;
    p1_lead <= is_lead;
    p1_word_count <= word_count;
    p1_bytes <= thermometer_count(p0_keep);
    p1_error <= beat_error;
    p1_last <= p0_last;
    p1_first <= p0_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 2: beat number, drop decision, word prefixes, buffer write
  //--------------------------------------------------------------------------

  logic [8:0] fill_beat;
  logic [8:0] start_beat;
  logic [7:0] beats_before;
  logic       error_sticky;
  logic       nofit_sticky;
  logic       string_error;
  logic       string_nofit;
  logic       string_dropped;
  logic [8:0] start_beat_now;
  logic [7:0] beats_before_now;
  logic [1:0] string_status;
  logic [7:0][5:0] prefix;
  logic [6:0] beat_count;
  logic [3:0][4:0] pair_count;
  logic [6:0] quad_low;

  // Resolve the string's state for this beat
  always_comb begin
    string_error = p1_error | (error_sticky & ~p1_first);
    string_nofit = fill_beat[8] | (nofit_sticky & ~p1_first);
    string_dropped = string_error | string_nofit;
    start_beat_now = p1_first ? fill_beat : start_beat;
    beats_before_now = p1_first ? 8'd0 : beats_before + 8'd1;
    string_status = STATUS_STORED;
    if (string_nofit) begin
      string_status = STATUS_NOFIT;
    end
    if (string_error) begin
      string_status = STATUS_MALFORMED;
    end
  end

  // Return the pointer to the string start when a string is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= 9'd0;
    end else if (swap_commit) begin
      fill_beat <= 9'd0;
    end else if (p1_valid) begin
      if (p1_last & string_dropped) begin
        fill_beat <= start_beat_now;
      end else if (!fill_beat[8]) begin
        fill_beat <= fill_beat + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      error_sticky <= string_error;
      nofit_sticky <= string_nofit;
      start_beat <= start_beat_now;
      beats_before <= beats_before_now;
    end
  end

  // Sum the word counts into prefixes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_count[k] = {1'b0, p1_word_count[2 * k]} + {1'b0, p1_word_count[2 * k + 1]};
    end
    quad_low = {2'd0, pair_count[0]} + {2'd0, pair_count[1]};
    prefix[0] = 6'd0;
    prefix[1] = {2'd0, p1_word_count[0]};
    prefix[2] = {1'b0, pair_count[0]};
    prefix[3] = {1'b0, pair_count[0]} + {2'd0, p1_word_count[2]};
    prefix[4] = quad_low[5:0];
    prefix[5] = quad_low[5:0] + {2'd0, p1_word_count[4]};
    prefix[6] = quad_low[5:0] + {1'b0, pair_count[2]};
    prefix[7] = quad_low[5:0] + {1'b0, pair_count[2]} + {2'd0, p1_word_count[6]};
    beat_count = quad_low + {2'd0, pair_count[2]} + {2'd0, pair_count[3]};
  end

  // Write the beat into all four lanes
  logic p2_clk;

  ssu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr_en <= 1'b0;
    end else begin
      buf_wr_en <= p1_valid & ~fill_beat[8];
    end
  end

  logic [63:0] p2_lead;
  logic [7:0][5:0] p2_prefix;
  logic [6:0]  p2_count;
  logic [7:0]  p2_beat;
  logic        p2_beat_ok;
  logic [7:0]  p2_start_beat;
  logic [7:0]  p2_beats_before;
  logic [6:0]  p2_bytes;
  logic [1:0]  p2_status;
  logic        p2_first;
  logic        p2_last;
  logic        p2_valid;

  always_ff @(posedge p2_clk) begin
    buf_wr_beat <= fill_beat[7:0];
    buf_wr_data <= p1_data;
    p2_lead <= p1_lead;
    p2_prefix <= prefix;
    p2_count <= beat_count;
    p2_beat <= fill_beat[7:0];
    p2_beat_ok <= ~fill_beat[8];
    p2_start_beat <= start_beat_now[7:0];
    p2_beats_before <= beats_before_now;
    p2_bytes <= p1_bytes;
    p2_status <= string_status;
    p2_first <= p1_first;
    p2_last <= p1_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 3: code points within the string, byte count
  //--------------------------------------------------------------------------

  logic [14:0] points_sum;
  logic [14:0] points_before;
  logic [14:0] points_after;
  logic [14:0] string_bytes;

  always_comb begin
    points_before = p2_first ? 15'd0 : points_sum;
    points_after = points_before + {8'd0, p2_count};
    string_bytes = {1'b0, p2_beats_before, 6'd0} + {8'd0, p2_bytes};
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      points_sum <= points_after;
    end
  end

  logic        p3_clk;
  logic [63:0] p3_lead;
  logic [7:0][5:0] p3_prefix;
  logic [14:0] p3_points_before;
  logic [14:0] p3_points_after;
  logic [14:0] p3_bytes;
  logic [7:0]  p3_beat;
  logic        p3_beat_ok;
  logic [7:0]  p3_start_beat;
  logic [1:0]  p3_status;
  logic        p3_first;
  logic        p3_last;
  logic        p3_valid;

  ssu_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_lead <= p2_lead;
    p3_prefix <= p2_prefix;
    p3_points_before <= points_before;
    p3_points_after <= points_after;
    p3_bytes <= string_bytes;
    p3_beat <= p2_beat;
    p3_beat_ok <= p2_beat_ok;
    p3_start_beat <= p2_start_beat;
    p3_status <= p2_status;
    p3_first <= p2_first;
    p3_last <= p2_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  //--------------------------------------------------------------------------
  // Stage 4: beat base, index entry, string base, descriptor
  //--------------------------------------------------------------------------

  logic [10:0] base_block;
  logic [15:0] beat_base;
  logic [10:0] next_entry;
  logic        string_end;
  logic        string_stored;
  logic [47:0] prefix_field;
  logic [63:0] descriptor;
  logic        push;

  // Form the beat base and the next directory entry
  always_comb begin
    beat_base = {1'b0, base_block, 4'd0} + {1'b0, p3_points_before};
    next_entry = base_block + p3_points_after[14:4] + {10'd0, |p3_points_after[3:0]};
    string_end = p3_valid & p3_last;
    string_stored = p3_status == STATUS_STORED;
    push = string_end;
    prefix_field = p3_prefix;
  end

  // Build the descriptor word
  always_comb begin
    descriptor = 64'd0;
    descriptor[63:62] = p3_status;
    descriptor[61] = fill_half;
    descriptor[60:53] = batch;
    if (string_stored) begin
      descriptor[52:45] = p3_start_beat;
      descriptor[44:35] = base_block[9:0];
      descriptor[34:20] = p3_points_after;
      descriptor[19:5] = p3_bytes;
    end
  end

  // Advance the base past a stored string, rounded up to 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_block <= 11'd0;
    end else if (swap_commit) begin
      base_block <= 11'd0;
    end else if (string_end & string_stored) begin
      base_block <= next_entry;
    end
  end

  // Write the index entry
  logic p4_clk;

  ssu_clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_wr_en <= 1'b0;
    end else begin
      idx_wr_en <= p3_valid & p3_beat_ok;
    end
  end

  logic [7:0]  p4_beat;
  logic        p4_beat_ok;
  logic [10:0] p4_base_block;
  logic [10:0] p4_next_entry;
  logic        p4_first;
  logic        p4_last;
  logic        p4_stored;
  logic        p4_valid;

  always_ff @(posedge p4_clk) begin
    idx_wr_beat <= p3_beat;
    idx_wr_data <= {prefix_field, beat_base, p3_lead};
    p4_beat <= p3_beat;
    p4_beat_ok <= p3_beat_ok;
    p4_base_block <= base_block;
    p4_next_entry <= next_entry;
    p4_first <= p3_first;
    p4_last <= p3_last;
    p4_stored <= string_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  // Keep the batch state and event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      read_valid <= 1'b0;
      batch <= 8'd0;
      batch_strings <= 9'd0;
      stored_pulse <= 1'b0;
      malformed_pulse <= 1'b0;
      nofit_pulse <= 1'b0;
    end else begin
      stored_pulse <= push & (p3_status == STATUS_STORED);
      malformed_pulse <= push & (p3_status == STATUS_MALFORMED);
      nofit_pulse <= push & (p3_status == STATUS_NOFIT);
      if (swap_commit) begin
        fill_half <= ~fill_half;
        read_valid <= 1'b1;
        batch <= batch + 8'd1;
        batch_strings <= 9'd0;
      end else if (push & string_stored) begin
        batch_strings <= batch_strings + 9'd1;
      end
    end
  end

  assign read_half = ~fill_half;
  assign fill_pointer = fill_beat;
  assign fill_full = fill_beat[8];

  //--------------------------------------------------------------------------
  // Stage 5: directory rows
  //--------------------------------------------------------------------------

  // The macro has no write mask, so the open row is kept here and always
  // written whole. A beat adds at most four entries, so it completes at most
  // one row; a partial row left by a stored string is written in the next
  // cycle at the latest. Beats past beat 255 belong to a dropped string and
  // neither fill the row nor move the entry, so the code-point counts of
  // such a string, which wrap past 32,767, never reach the rows of the
  // stored strings.
  logic [10:0] dir_entry;
  logic [3:0][7:0] dir_row_data;
  logic [3:0][7:0] dir_row_saved;
  logic        flush_pending;
  logic [10:0] entry_before;
  logic [8:0]  row_now;
  logic [2:0]  row_end;
  logic [7:0]  slot_fill;
  logic        row_complete;
  logic [3:0][7:0] row_filled;
  logic [3:0][7:0] row_carry;
  logic        partial_left;
  logic        dir_write;
  logic        dropped_end;
  logic        flush_pending_next;

  always_comb begin
    entry_before = (p4_valid & p4_first) ? p4_base_block : dir_entry;
    row_now = entry_before[10:2];
    row_end = p4_next_entry[2:0] - {entry_before[2], 2'd0};
    for (int j = 0; j < 8; j++) begin
      slot_fill[j] = p4_valid & p4_beat_ok & (3'(j) >= {1'b0, entry_before[1:0]}) & (3'(j) < row_end);
    end
    row_complete = p4_valid & p4_beat_ok & row_end[2];
    for (int j = 0; j < 4; j++) begin
      row_filled[j] = slot_fill[j] ? p4_beat : dir_row_data[j];
      row_carry[j] = slot_fill[j + 4] ? p4_beat : 8'd0;
    end
    partial_left = p4_valid & p4_last & p4_stored & (p4_next_entry[1:0] != 2'd0);
    dropped_end = p4_valid & p4_last & ~p4_stored;
    dir_write = row_complete | partial_left | flush_pending;
    flush_pending_next = row_complete & partial_left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_entry <= 11'd0;
      flush_pending <= 1'b0;
      dir_wr_en <= 1'b0;
    end else begin
      dir_wr_en <= dir_write & ~row_now[8];
      flush_pending <= flush_pending_next;
      if (swap_commit) begin
        dir_entry <= 11'd0;
      end else if (dropped_end) begin
        dir_entry <= p4_base_block;
      end else if (p4_valid & p4_beat_ok) begin
        dir_entry <= p4_next_entry;
      end
    end
  end

  // Restore the open row when a string is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_row_data <= '0;
    end else if (swap_commit) begin
      dir_row_data <= '0;
    end else if (dropped_end) begin
      if (!p4_first) begin
        dir_row_data <= dir_row_saved;
      end
    end else if (row_complete) begin
      dir_row_data <= row_carry;
    end else begin
      dir_row_data <= row_filled;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_valid & p4_first) begin
      dir_row_saved <= dir_row_data;
    end
  end

  always_ff @(posedge clk) begin
    if (dir_write) begin
      dir_wr_row <= row_now[7:0];
      dir_wr_data <= row_filled;
    end
  end

  //--------------------------------------------------------------------------
  // Descriptor FIFO
  //--------------------------------------------------------------------------

  logic [DESCRIPTOR_DEPTH-1:0][63:0] fifo_entry;
  logic [FIFO_ADDR_WIDTH-1:0]        fifo_write_index;
  logic [FIFO_ADDR_WIDTH-1:0]        fifo_read_index;
  logic [RESERVE_WIDTH-1:0]          fifo_used;
  logic [RESERVE_WIDTH-1:0]          used_after_push;
  logic [RESERVE_WIDTH-1:0]          used_after_both;
  logic                              dsc_valid_q;
  logic                              pop;
  logic                              fifo_read;

  // Keep dsc_ready at the end of the paths it feeds: both counts are formed
  // ahead and only selected by it.
  always_comb begin
    pop = dsc_valid & dsc_ready;
    fifo_read = (~dsc_valid_q | dsc_ready) & (fifo_used != '0);
    used_after_push = fifo_used + RESERVE_WIDTH'(push);
    used_after_both = used_after_push - RESERVE_WIDTH'(1);
  end

  // Store each entry on its own gated clock
  for (genvar e = 0; e < DESCRIPTOR_DEPTH; e++) begin : g_fifo
    logic        entry_clk;
    logic [63:0] entry_data;

    ssu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push & (fifo_write_index == FIFO_ADDR_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= descriptor;
    end

    assign fifo_entry[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_index <= '0;
      fifo_read_index <= '0;
      fifo_used <= '0;
    end else begin
      if (push) begin
        fifo_write_index <= fifo_write_index + 1'b1;
      end
      if (fifo_read) begin
        fifo_read_index <= fifo_read_index + 1'b1;
      end
      fifo_used <= fifo_read ? used_after_both : used_after_push;
    end
  end

  // Drive the descriptor port from the ungated clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid_q <= 1'b0;
    end else if (~dsc_valid_q | dsc_ready) begin
      dsc_valid_q <= fifo_used != '0;
    end
  end

  assign dsc_valid = dsc_valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      dsc_data <= fifo_entry[fifo_read_index];
    end
  end

  //--------------------------------------------------------------------------
  // Stream ready and busy
  //--------------------------------------------------------------------------

  logic [RESERVE_WIDTH-1:0] reserved;
  logic [RESERVE_WIDTH-1:0] reserved_next;
  logic                     reserve;
  logic                     credit_ok;
  logic [9:0]               beats_ahead;
  logic                     fill_blocked;
  logic                     tready_next;
  logic                     busy_next;

  // Reserve a descriptor slot for every accepted last beat. The compares
  // are made on the old count, so the late port inputs only select.
  always_comb begin
    reserve = accept & s_axis_tlast;
    reserved_next = reserved;
    if (reserve & ~pop) begin
      reserved_next = reserved + RESERVE_WIDTH'(1);
    end
    if (pop & ~reserve) begin
      reserved_next = reserved - RESERVE_WIDTH'(1);
    end
    credit_ok = reserved < RESERVE_WIDTH'(DESCRIPTOR_DEPTH);
    if (reserve & ~pop) begin
      credit_ok = reserved < RESERVE_WIDTH'(DESCRIPTOR_DEPTH - 1);
    end
    if (pop & ~reserve) begin
      credit_ok = 1'b1;
    end
  end

  // Hold a new string while the fill half may be full or a SWAP waits. The
  // beats still ahead of stage 2 are counted as if stored, so the check can
  // only err towards waiting one or two cycles longer.
  always_comb begin
    beats_ahead = {1'b0, fill_beat} + {9'd0, p1_valid} + {9'd0, p0_valid};
    fill_blocked = accept ? (beats_ahead >= 10'd255) : (beats_ahead >= 10'd256);
    tready_next = credit_ok & (in_string_next | (~fill_blocked & ~swap_waiting & ~swap_commit));
    busy_next = accept | in_string_next | p0_valid | p1_valid | p2_valid | p3_valid | p4_valid
              | flush_pending | flush_pending_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      tready_q <= 1'b0;
      string_busy <= 1'b0;
    end else begin
      reserved <= reserved_next;
      tready_q <= tready_next;
      string_busy <= busy_next;
    end
  end

endmodule
