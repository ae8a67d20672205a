// Rank and select

module ssu_rank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         query_valid,
  input  logic [2:0]   query_kind,
  input  logic [1:0]   query_status,
  input  logic [3:0]   query_tag,
  input  logic [7:0]   query_target,
  input  logic [15:0]  query_end,
  input  logic [15:0]  query_count,
  input  logic         query_empty,
  input  logic [7:0]   query_beat,
  input  logic [5:0]   query_offset,
  input  logic [9:0]   query_string_base,
  input  logic [7:0]   query_swap_batch,
  input  logic [8:0]   query_swap_strings,

  input  logic [127:0] first_entry,
  input  logic [127:0] second_entry,

  output logic         busy,

  output logic         result_valid,
  output logic [63:0]  result_word,
  output logic         result_packet,

  output logic         job_valid,
  output logic [13:0]  job_start,
  output logic [7:0]   job_beat_next,
  output logic [15:0]  job_count,
  output logic         job_empty,
  output logic         job_lookup,
  output logic [7:0]   job_end_beat,
  output logic [6:0]   job_end_offset,
  output logic         job_end_delta,
  output logic [8:0]   job_pair_end,

  output logic         lookup_request,
  output logic [15:0]  lookup_target,

  output logic         lookup_valid,
  output logic [7:0]   lookup_beat,
  output logic [6:0]   lookup_offset
);

  localparam logic [2:0] KIND_POSITION = 3'd0;
  localparam logic [2:0] KIND_SUBSTRING = 3'd1;
  localparam logic [2:0] KIND_SWAP = 3'd2;
  localparam logic [2:0] KIND_LOOKUP = 3'd4;

  localparam logic [1:0] STATUS_OK = 2'd0;

  // Count set bits of a byte
  function automatic logic [3:0] popcount8(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  // Find the word holding lead number rank from the eight prefixes
  function automatic logic [2:0] word_of(input logic [127:0] entry, input logic [5:0] rank);
    logic [7:1] reached;
    logic [2:0] word;
    for (int i = 1; i < 8; i++) begin
      reached[i] = entry[80 + 6 * i +: 6] <= rank;
    end
    word[2] = reached[4];
    word[1] = (reached[2] & ~reached[4]) | reached[6];
    word[0] = (reached[1] & ~reached[2]) | (reached[3] & ~reached[4]) | (reached[5] & ~reached[6]) | reached[7];
    return word;
  endfunction

  // Find the position of set bit number rank in a byte
  function automatic logic [7:0] select_onehot(input logic [7:0] bits, input logic [2:0] rank);
    logic [7:0] hit;
    logic [3:0] below;
    below = 4'd0;
    for (int i = 0; i < 8; i++) begin
      hit[i] = bits[i] & (below == {1'b0, rank});
      below = below + {3'd0, bits[i]};
    end
    return hit;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] code;
    code = 3'd0;
    for (int i = 0; i < 8; i++) begin
      code = code | (3'(i) & {3{onehot[i]}});
    end
    return code;
  endfunction

  //--------------------------------------------------------------------------
  // Cycle 4: beat choice and word by prefix
  //--------------------------------------------------------------------------

  logic [63:0]  first_mask;
  logic [63:0]  second_mask;
  logic [15:0]  first_base;
  logic [15:0]  second_base;
  logic [6:0]   first_count;
  logic [6:0]   second_count;
  logic [7:0]   beat_next;

  assign first_mask = first_entry[63:0];
  assign second_mask = second_entry[63:0];
  assign first_base = first_entry[79:64];
  assign second_base = second_entry[79:64];
  assign first_count = {1'b0, first_entry[127:122]} + {3'd0, popcount8(first_mask[63:56])};
  assign second_count = {1'b0, second_entry[127:122]} + {3'd0, popcount8(second_mask[63:56])};
  assign beat_next = query_beat + 8'd1;

  // Locate the start code point in both beats, then choose
  logic [7:0]   start_rank_first;
  logic [5:0]   start_rank_second;
  logic         start_in_second;
  logic [2:0]   start_word_first;
  logic [2:0]   start_word_second;
  logic [2:0]   start_bit_rank_first;
  logic [2:0]   start_bit_rank_second;
  logic [7:0]   start_byte_first;
  logic [7:0]   start_byte_second;

  assign start_rank_first = query_target[7:0] - first_base[7:0];
  assign start_rank_second = query_target[5:0] - second_base[5:0];
  assign start_in_second = start_rank_first >= {1'b0, first_count};
  assign start_word_first = word_of(first_entry, start_rank_first[5:0]);
  assign start_word_second = word_of(second_entry, start_rank_second);

  always_comb begin
    start_bit_rank_first = start_rank_first[2:0];
    start_bit_rank_second = start_rank_second[2:0];
    start_byte_first = first_mask[7:0];
    start_byte_second = second_mask[7:0];
    for (int i = 1; i < 8; i++) begin
      if (start_word_first == 3'(i)) begin
        start_bit_rank_first = start_rank_first[2:0] - first_entry[80 + 6 * i +: 3];
        start_byte_first = first_mask[8 * i +: 8];
      end
      if (start_word_second == 3'(i)) begin
        start_bit_rank_second = start_rank_second[2:0] - second_entry[80 + 6 * i +: 3];
        start_byte_second = second_mask[8 * i +: 8];
      end
    end
  end

  // Locate the last wanted code point
  logic [15:0]  end_rank_first;
  logic [15:0]  end_rank_second;
  logic         end_in_first;
  logic         end_in_second;
  logic [2:0]   end_word_first;
  logic [2:0]   end_word_second;
  logic [10:0]  end_bits_first;
  logic [10:0]  end_bits_second;
  logic [127:0] pair_mask;
  logic [2:0]   end_rank_in_word_first;
  logic [2:0]   end_rank_in_word_second;

  assign end_rank_first = query_end - first_base;
  assign end_rank_second = query_end - second_base;
  assign end_in_first = (end_rank_first[15:7] == 9'd0) & (end_rank_first[6:0] < first_count);
  assign end_in_second = (end_rank_second[15:7] == 9'd0) & (end_rank_second[6:0] < second_count);
  assign end_word_first = word_of(first_entry, end_rank_first[5:0]);
  assign end_word_second = word_of(second_entry, end_rank_second[5:0]);
  assign pair_mask = {second_mask, first_mask};

  always_comb begin
    end_bits_first = 11'd0;
    end_bits_second = 11'd0;
    end_rank_in_word_first = end_rank_first[2:0];
    end_rank_in_word_second = end_rank_second[2:0];
    for (int i = 0; i < 8; i++) begin
      if (end_word_first == 3'(i)) begin
        end_bits_first = pair_mask[8 * i +: 11];
        end_rank_in_word_first = end_rank_first[2:0] - first_entry[80 + 6 * i +: 3];
      end
      if (end_word_second == 3'(i)) begin
        end_bits_second = (i == 7) ? {3'd0, second_mask[63:56]} : pair_mask[64 + 8 * i +: 11];
        end_rank_in_word_second = end_rank_second[2:0] - second_entry[80 + 6 * i +: 3];
      end
    end
  end

  // Position: prefix and leads up to the offset
  logic [2:0]   position_word;
  logic [7:0]   position_byte;
  logic [7:0]   position_upto;
  logic [5:0]   position_prefix;
  logic [15:0]  position_delta;

  assign position_word = query_offset[5:3];
  assign position_delta = first_base - {2'd0, query_string_base, 4'd0};

  always_comb begin
    position_byte = 8'd0;
    position_prefix = 6'd0;
    for (int i = 0; i < 8; i++) begin
      if (position_word == 3'(i)) begin
        position_byte = first_mask[8 * i +: 8];
      end
      if (position_word == 3'(i) && i > 0) begin
        position_prefix = first_entry[80 + 6 * i +: 6];
      end
    end
    for (int i = 0; i < 8; i++) begin
      position_upto[i] = position_byte[i] & (3'(i) <= query_offset[2:0]);
    end
  end

  // Cycle 4 registers
  logic         rank_valid;
  logic [2:0]   rank_kind;
  logic [1:0]   rank_status;
  logic [3:0]   rank_tag;
  logic [15:0]  rank_count;
  logic         rank_empty;
  logic [7:0]   rank_swap_batch;
  logic [8:0]   rank_swap_strings;
  logic [7:0]   rank_start_beat;
  logic [7:0]   rank_start_beat_next;
  logic [2:0]   rank_start_word;
  logic [2:0]   rank_start_rank;
  logic [7:0]   rank_start_byte;
  logic         rank_end_in_pair;
  logic [7:0]   rank_end_beat;
  logic         rank_end_delta;
  logic [2:0]   rank_end_word;
  logic [2:0]   rank_end_rank;
  logic [10:0]  rank_end_bits;
  logic [8:0]   rank_pair_end;
  logic [15:0]  rank_end;
  logic [5:0]   rank_position_prefix;
  logic [3:0]   rank_position_leads;
  logic [15:0]  rank_position_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      rank_kind <= query_kind;
      rank_status <= query_status;
      rank_tag <= query_tag;
      rank_count <= query_count;
      rank_empty <= query_empty;
      rank_swap_batch <= query_swap_batch;
      rank_swap_strings <= query_swap_strings;
      rank_start_beat <= start_in_second ? beat_next : query_beat;
      rank_start_beat_next <= start_in_second ? query_beat + 8'd2 : beat_next;
      rank_start_word <= start_in_second ? start_word_second : start_word_first;
      rank_start_rank <= start_in_second ? start_bit_rank_second : start_bit_rank_first;
      rank_start_byte <= start_in_second ? start_byte_second : start_byte_first;
      rank_end_in_pair <= end_in_first | end_in_second;
      rank_end_beat <= end_in_first ? query_beat : beat_next;
      rank_end_delta <= ~end_in_first & ~start_in_second;
      rank_end_word <= end_in_first ? end_word_first : end_word_second;
      rank_end_rank <= end_in_first ? end_rank_in_word_first : end_rank_in_word_second;
      rank_end_bits <= end_in_first ? end_bits_first : end_bits_second;
      rank_pair_end <= {1'b0, query_beat} + 9'd2;
      rank_end <= query_end;
      rank_position_prefix <= position_prefix;
      rank_position_leads <= popcount8(position_upto);
      rank_position_delta <= position_delta;
    end
  end

  assign busy = rank_valid;

  //--------------------------------------------------------------------------
  // Cycle 5: select within the word, start byte, end bound, position
  //--------------------------------------------------------------------------

  logic [7:0]   start_onehot;
  logic [2:0]   start_bit;
  logic [7:0]   end_onehot;
  logic [3:0]   end_step [8];
  logic [3:0]   end_step_chosen;
  logic [6:0]   end_offset;

  assign start_onehot = select_onehot(rank_start_byte, rank_start_rank);
  assign start_bit = encode8(start_onehot);
  assign end_onehot = select_onehot(rank_end_bits[7:0], rank_end_rank);

  // Bound the last code point by the next lead within three bytes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (rank_end_bits[i + 1]) begin
        end_step[i] = 4'(i + 1);
      end else if (rank_end_bits[i + 2]) begin
        end_step[i] = 4'(i + 2);
      end else if (rank_end_bits[i + 3]) begin
        end_step[i] = 4'(i + 3);
      end else begin
        end_step[i] = 4'(i + 4);
      end
    end
    end_step_chosen = 4'd0;
    for (int i = 0; i < 8; i++) begin
      end_step_chosen = end_step_chosen | (end_step[i] & {4{end_onehot[i]}});
    end
  end

  assign end_offset = {1'b0, rank_end_word, 3'd0} + {3'd0, end_step_chosen};

  logic         kind_position;
  logic         kind_substring;
  logic         kind_swap;
  logic         kind_lookup;
  logic         status_ok;
  logic [15:0]  position_value;
  logic [15:0]  result_value;

  assign kind_position = rank_kind == KIND_POSITION;
  assign kind_substring = rank_kind == KIND_SUBSTRING;
  assign kind_swap = rank_kind == KIND_SWAP;
  assign kind_lookup = rank_kind == KIND_LOOKUP;
  assign status_ok = rank_status == STATUS_OK;
  assign position_value = rank_position_delta + {10'd0, rank_position_prefix} + {12'd0, rank_position_leads};

  always_comb begin
    result_value = 16'd0;
    if (status_ok && kind_position) begin
      result_value = position_value;
    end
    if (status_ok && kind_substring) begin
      result_value = rank_count;
    end
    if (status_ok && kind_swap) begin
      result_value = {7'd0, rank_swap_strings};
    end
  end

  // Result word in query order
  assign result_valid = rank_valid & ~kind_lookup;
  assign result_packet = kind_substring & status_ok;
  assign result_word[63:60] = rank_tag;
  assign result_word[59:58] = rank_kind[1:0];
  assign result_word[57:56] = rank_status;
  assign result_word[55:24] = 32'd0;
  assign result_word[23:16] = kind_swap ? rank_swap_batch : 8'd0;
  assign result_word[15:0] = result_value;

  // Job for the gather
  assign job_valid = rank_valid & kind_substring & status_ok;
  assign job_start = {rank_start_beat, rank_start_word, start_bit};
  assign job_beat_next = rank_start_beat_next;
  assign job_count = rank_count;
  assign job_empty = rank_empty;
  assign job_lookup = ~rank_end_in_pair & ~rank_empty;
  assign job_end_beat = rank_end_beat;
  assign job_end_offset = end_offset;
  assign job_end_delta = rank_end_delta;
  assign job_pair_end = rank_pair_end;

  // End lookup through the issue stage
  assign lookup_request = job_valid & job_lookup;
  assign lookup_target = rank_end;

  assign lookup_valid = rank_valid & kind_lookup;
  assign lookup_beat = rank_end_beat;
  assign lookup_offset = end_offset;

endmodule
