// String and beat generators for the testbench

package ssu_stimulus_pkg;

  import ssu_model_pkg::*;

  typedef byte unsigned bytes_t [$];
  typedef beat_t beats_t [$];

  class ssu_stimulus;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 32'h1234_5678;
      end
      repeat (4) begin
        void'(word());
      end
    endfunction

    // Xorshift, so runs repeat on every simulator
    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in low..high inclusive
    function int range(int low, int high);
      int unsigned span;
      if (high <= low) begin
        return low;
      end
      span = $unsigned(high - low + 1);
      return low + int'(word() % span);
    endfunction

    function bit percent(int share);
      return range(0, 99) < share;
    endfunction

    // One code point of the given byte length
    function bytes_t code_point(int size);
      bytes_t bytes;
      case (size)
        1: begin
          if (percent(5)) begin
            bytes.push_back(8'(range(0, 127)));
          end else begin
            bytes.push_back(8'(range(32, 126)));
          end
        end
        2: begin
          bytes.push_back(8'(range(8'hC2, 8'hDF)));
          bytes.push_back(8'(range(8'h80, 8'hBF)));
        end
        3: begin
          bytes.push_back(8'(range(8'hE0, 8'hEF)));
          bytes.push_back(8'(range(8'h80, 8'hBF)));
          bytes.push_back(8'(range(8'h80, 8'hBF)));
        end
        default: begin
          bytes.push_back(8'(range(8'hF0, 8'hF4)));
          bytes.push_back(8'(range(8'h80, 8'hBF)));
          bytes.push_back(8'(range(8'h80, 8'hBF)));
          bytes.push_back(8'(range(8'h80, 8'hBF)));
        end
      endcase
      return bytes;
    endfunction

    // Text of whole code points, multi-byte ones at the given share
    function bytes_t random_text(int code_points, int multibyte_percent);
      bytes_t bytes;
      for (int index = 0; index < code_points; index++) begin
        bytes_t piece;
        piece = code_point(percent(multibyte_percent) ? range(2, 4) : 1);
        foreach (piece[part]) begin
          bytes.push_back(piece[part]);
        end
      end
      return bytes;
    endfunction

    // Text of exactly the given number of bytes
    function bytes_t text_of_bytes(int byte_count, int multibyte_percent);
      bytes_t bytes;
      while (bytes.size() < byte_count) begin
        bytes_t piece;
        int size;
        size = percent(multibyte_percent) ? range(2, 4) : 1;
        if (bytes.size() + size > byte_count) begin
          size = 1;
        end
        piece = code_point(size);
        foreach (piece[part]) begin
          bytes.push_back(piece[part]);
        end
      end
      return bytes;
    endfunction

    // Four-byte code points F0, second, a third byte counting from 80, fourth
    function bytes_t four_byte_text(int code_points, byte unsigned second, byte unsigned fourth);
      bytes_t bytes;
      for (int index = 0; index < code_points; index++) begin
        bytes.push_back(8'hF0);
        bytes.push_back(second);
        bytes.push_back(8'h80 + 8'(index % 64));
        bytes.push_back(fourth);
      end
      return bytes;
    endfunction

    function bytes_t ascii_text(string text);
      bytes_t bytes;
      for (int index = 0; index < text.len(); index++) begin
        bytes.push_back(text[index]);
      end
      return bytes;
    endfunction

    function bytes_t join_bytes(bytes_t first, bytes_t second);
      bytes_t joined;
      joined = first;
      foreach (second[index]) begin
        joined.push_back(second[index]);
      end
      return joined;
    endfunction

    function bytes_t bytes_of(logic [63:0] packed_bytes, int count);
      bytes_t bytes;
      for (int index = 0; index < count; index++) begin
        bytes.push_back(packed_bytes[8 * (count - 1 - index) +: 8]);
      end
      return bytes;
    endfunction

    // Beats of a string, with random bytes outside TKEEP
    function beats_t string_beats(bytes_t bytes);
      beats_t beats;
      beat_t beat;
      int count;
      count = bytes.size();
      for (int offset = 0; offset < count || (count == 0 && offset == 0); offset += BEAT_BYTES) begin
        for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
          if (offset + byte_index < count) begin
            beat.data[8 * byte_index +: 8] = bytes[offset + byte_index];
            beat.keep[byte_index] = 1'b1;
          end else begin
            beat.data[8 * byte_index +: 8] = 8'(word());
            beat.keep[byte_index] = 1'b0;
          end
        end
        beat.last = offset + BEAT_BYTES >= count;
        beats.push_back(beat);
      end
      return beats;
    endfunction

    function bytes_t kept_bytes(beats_t beats);
      bytes_t bytes;
      foreach (beats[index]) begin
        for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
          if (beats[index].keep[byte_index]) begin
            bytes.push_back(beats[index].data[8 * byte_index +: 8]);
          end
        end
      end
      return bytes;
    endfunction

    // Beats that a packet of these bytes must arrive as
    function beats_t packet_beats(bytes_t bytes);
      beats_t beats;
      beat_t beat;
      int count;
      count = bytes.size();
      for (int offset = 0; offset < count || (count == 0 && offset == 0); offset += BEAT_BYTES) begin
        beat.data = '0;
        beat.keep = '0;
        for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
          if (offset + byte_index < count) begin
            beat.data[8 * byte_index +: 8] = bytes[offset + byte_index];
            beat.keep[byte_index] = 1'b1;
          end
        end
        beat.last = offset + BEAT_BYTES >= count;
        beats.push_back(beat);
      end
      return beats;
    endfunction
  endclass

endpackage
