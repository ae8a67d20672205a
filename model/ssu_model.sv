// String slice reference model

package ssu_model_pkg;

  localparam int BEAT_BYTES = 64;
  localparam int HALF_BEATS = 256;
  localparam int HALF_BYTES = BEAT_BYTES * HALF_BEATS;
  localparam int DESCRIPTOR_DEPTH = 8;

  localparam logic [1:0] OP_POSITION = 2'd0;
  localparam logic [1:0] OP_SUBSTRING = 2'd1;
  localparam logic [1:0] OP_SWAP = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [1:0] RES_OK = 2'd0;
  localparam logic [1:0] RES_START = 2'd1;
  localparam logic [1:0] RES_HALF = 2'd2;
  localparam logic [1:0] RES_BAD = 2'd3;

  localparam logic [1:0] DSC_STORED = 2'd0;
  localparam logic [1:0] DSC_MALFORMED = 2'd1;
  localparam logic [1:0] DSC_NOFIT = 2'd2;

  localparam logic [31:0] APB_ID_VALUE = 32'h5355_0001;

  // Revision: SSU_ECO selects the ECO start semantics
`ifdef SSU_ECO
  localparam bit ECO_REVISION = 1'b1;
`else
  localparam bit ECO_REVISION = 1'b0;
`endif

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
  } beat_t;

  // Byte classes of UTF-8
  function automatic bit is_lead(byte unsigned value);
    return value[7:6] != 2'b10;
  endfunction

  function automatic int code_length(byte unsigned lead);
    if (lead[7] == 1'b0) begin
      return 1;
    end
    if (lead[7:5] == 3'b110) begin
      return 2;
    end
    if (lead[7:4] == 4'b1110) begin
      return 3;
    end
    return 4;
  endfunction

  function automatic int round_up_16(int value);
    return (value + 15) / 16 * 16;
  endfunction

  // Host saturation of an SQL start and length to the query fields
  function automatic void saturate(input longint sql_start, input longint sql_length,
                                   output logic [15:0] start_field, output logic [15:0] length_field);
    longint start_value;
    longint length_value;
    start_value = sql_start;
    length_value = sql_length;
    if (length_value < 0) begin
      length_value = 0;
    end
    if (start_value < -32768) begin
      length_value = length_value - (-32768 - start_value);
      if (length_value < 0) begin
        length_value = 0;
      end
      start_value = -32768;
    end
    if (start_value > 32767) begin
      start_value = 32767;
    end
    if (length_value > 65535) begin
      length_value = 65535;
    end
    start_field = 16'(start_value);
    length_field = 16'(length_value);
  endfunction

  // Query words
  function automatic logic [63:0] substring_query(bit half, int base16, int string_length,
                                                  logic [15:0] start_field, logic [15:0] length_field, int tag);
    logic [63:0] word;
    word = '0;
    word[63:62] = OP_SUBSTRING;
    word[61] = half;
    word[60:51] = 10'(base16);
    word[50:36] = 15'(string_length);
    word[35:20] = start_field;
    word[19:4] = length_field;
    word[3:0] = 4'(tag);
    return word;
  endfunction

  function automatic logic [63:0] position_query(bit half, int start_beat, int base16, int offset, int tag);
    logic [63:0] word;
    word = '0;
    word[63:62] = OP_POSITION;
    word[61] = half;
    word[60:53] = 8'(start_beat);
    word[52:43] = 10'(base16);
    word[42:29] = 14'(offset);
    word[3:0] = 4'(tag);
    return word;
  endfunction

  function automatic logic [63:0] swap_query(bit half, int tag);
    logic [63:0] word;
    word = '0;
    word[63:62] = OP_SWAP;
    word[61] = half;
    word[3:0] = 4'(tag);
    return word;
  endfunction

  function automatic logic [63:0] result_word(logic [3:0] tag, logic [1:0] opcode, logic [1:0] status,
                                              logic [7:0] swap_batch, logic [15:0] value);
    logic [63:0] word;
    word = '0;
    word[63:60] = tag;
    word[59:58] = opcode;
    word[57:56] = status;
    word[23:16] = swap_batch;
    word[15:0] = value;
    return word;
  endfunction

  // One fill of a half, from one SWAP to the next
  class ssu_batch;
    int number;
    bit half;
    byte unsigned memory [HALF_BYTES];
    logic [63:0] lead_mask [HALF_BEATS];
    int beat_base [HALF_BEATS];
    bit beat_written [HALF_BEATS];
    bit byte_used [HALF_BYTES];
    int code_address [int];
    bit described [int];
    int fill_beats;
    int next_base;
    int stored;

    function new(int number_value, bit half_value);
      number = number_value;
      half = half_value;
      fill_beats = 0;
      next_base = 0;
      stored = 0;
      foreach (memory[index]) begin
        memory[index] = 8'h00;
        byte_used[index] = 1'b0;
      end
      foreach (lead_mask[index]) begin
        lead_mask[index] = '0;
        beat_base[index] = 0;
        beat_written[index] = 1'b0;
      end
    endfunction
  endclass

  // What a query must produce
  class ssu_expect;
    logic [63:0] result;
    logic [63:0] result_mask;
    bit packet;
    byte unsigned bytes [$];
    bit swap;
    int swap_batch;
    logic [63:0] query;
    // SUBSTRING outside every stored string: result and packet contents not specified
    bit loose;
  endclass

  class ssu_model;
    bit eco_revision;
    ssu_batch batches [int];
    int last_string_batch;
    int query_swaps;

    // Register counters
    int unsigned stored_total;
    int unsigned malformed_count;
    int unsigned nofit_count;
    int unsigned error_count;
    logic [3:0] events;

    function new();
      eco_revision = ECO_REVISION;
      reset();
    endfunction

    function void reset();
      batches.delete();
      last_string_batch = 0;
      query_swaps = 0;
      stored_total = 0;
      malformed_count = 0;
      nofit_count = 0;
      error_count = 0;
      events = '0;
    endfunction

    function ssu_batch batch(int number);
      if (!batches.exists(number)) begin
        batches[number] = new(number, number[0]);
      end
      return batches[number];
    endfunction

    // Register views
    function void clear_dropped();
      malformed_count = 0;
      nofit_count = 0;
    endfunction

    function logic [31:0] dropped_value();
      logic [31:0] value;
      value[15:0] = malformed_count > 65535 ? 16'hFFFF : 16'(malformed_count);
      value[31:16] = nofit_count > 65535 ? 16'hFFFF : 16'(nofit_count);
      return value;
    endfunction

    // STATUS with every string described and every SWAP committed
    function logic [31:0] idle_status(int committed_swaps);
      logic [31:0] value;
      ssu_batch fill;
      fill = batch(committed_swaps);
      value = '0;
      value[0] = committed_swaps > 0;
      value[1] = !1'(committed_swaps % 2);
      value[9:2] = 8'(committed_swaps);
      value[17:10] = fill.fill_beats >= HALF_BEATS ? 8'd255 : 8'(fill.fill_beats);
      value[18] = fill.fill_beats >= HALF_BEATS;
      value[19] = 1'b0;
      return value;
    endfunction

    // Structural UTF-8 check of the string's bytes
    function bit well_formed(byte unsigned bytes [$]);
      int wanted;
      wanted = 0;
      foreach (bytes[index]) begin
        if (wanted > 0) begin
          if (bytes[index][7:6] != 2'b10) begin
            return 1'b0;
          end
          wanted--;
        end else if (bytes[index][7:6] == 2'b10) begin
          return 1'b0;
        end else if (bytes[index][7:3] == 5'b11111) begin
          return 1'b0;
        end else begin
          wanted = code_length(bytes[index]) - 1;
        end
      end
      return wanted == 0;
    endfunction

    // Base/16 and code points of a string, as one key
    function int string_key(int base16, int code_points);
      return base16 * 32768 + code_points;
    endfunction

    // Ingest one string into the batch that its descriptor names
    function logic [63:0] ingest(beat_t beats [$], int batch_number);
      ssu_batch fill;
      byte unsigned bytes [$];
      bit keep_ok;
      int beat_count;
      int code_points;
      int base;
      int leads_before;
      logic [63:0] descriptor;

      fill = batch(batch_number);
      last_string_batch = batch_number;
      beat_count = beats.size();
      keep_ok = 1'b1;
      foreach (beats[index]) begin
        if (!beats[index].last) begin
          if (beats[index].keep != '1) begin
            keep_ok = 1'b0;
          end
          for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
            bytes.push_back(beats[index].data[8 * byte_index +: 8]);
          end
        end else begin
          int count;
          count = 0;
          while (count < BEAT_BYTES && beats[index].keep[count]) begin
            count++;
          end
          if ((count < BEAT_BYTES) && (beats[index].keep >> count) != 0) begin
            keep_ok = 1'b0;
          end
          if (count == 0 && beat_count != 1) begin
            keep_ok = 1'b0;
          end
          for (int byte_index = 0; byte_index < count; byte_index++) begin
            bytes.push_back(beats[index].data[8 * byte_index +: 8]);
          end
        end
      end

      descriptor = '0;
      descriptor[61] = fill.half;
      descriptor[60:53] = 8'(batch_number);

      if (!keep_ok || !well_formed(bytes)) begin
        descriptor[63:62] = DSC_MALFORMED;
        malformed_count++;
        events[0] = 1'b1;
        return descriptor;
      end

      if (fill.fill_beats + beat_count > HALF_BEATS) begin
        descriptor[63:62] = DSC_NOFIT;
        nofit_count++;
        events[1] = 1'b1;
        return descriptor;
      end

      base = fill.next_base;
      code_points = 0;
      leads_before = 0;
      for (int beat_index = 0; beat_index < beat_count; beat_index++) begin
        int beat_number;
        beat_number = fill.fill_beats + beat_index;
        fill.lead_mask[beat_number] = '0;
        fill.beat_base[beat_number] = base + leads_before;
        fill.beat_written[beat_number] = 1'b1;
        for (int byte_index = 0; byte_index < BEAT_BYTES; byte_index++) begin
          int position;
          byte unsigned value;
          position = beat_index * BEAT_BYTES + byte_index;
          value = position < bytes.size() ? bytes[position] : 8'h00;
          fill.memory[beat_number * BEAT_BYTES + byte_index] = value;
          fill.byte_used[beat_number * BEAT_BYTES + byte_index] = position < bytes.size();
          if (position < bytes.size() && is_lead(value)) begin
            fill.lead_mask[beat_number][byte_index] = 1'b1;
            fill.code_address[base + code_points] = beat_number * BEAT_BYTES + byte_index;
            code_points++;
            leads_before++;
          end
        end
      end

      fill.described[string_key(base / 16, code_points)] = 1'b1;
      descriptor[63:62] = DSC_STORED;
      descriptor[52:45] = 8'(fill.fill_beats);
      descriptor[44:35] = 10'(base / 16);
      descriptor[34:20] = 15'(code_points);
      descriptor[19:5] = 15'(bytes.size());

      fill.fill_beats += beat_count;
      fill.next_base = round_up_16(base + code_points);
      fill.stored++;
      stored_total++;
      return descriptor;
    endfunction

    // Predict the result and packet of a query, in query order
    function ssu_expect query(logic [63:0] word);
      ssu_expect expect_item;
      logic [1:0] opcode;
      logic [1:0] status;
      logic [15:0] value;
      logic [7:0] swap_batch;
      int read_batch;

      expect_item = new();
      expect_item.query = word;
      expect_item.packet = 1'b0;
      expect_item.swap = 1'b0;
      expect_item.loose = 1'b0;
      expect_item.result_mask = '1;
      opcode = word[63:62];
      status = RES_OK;
      value = '0;
      swap_batch = '0;
      read_batch = query_swaps - 1;

      if (opcode == OP_SWAP) begin
        swap_batch = 8'(query_swaps);
        expect_item.swap = 1'b1;
        expect_item.swap_batch = query_swaps;
        // The closed batch's count is judged once its strings are all described
        expect_item.result_mask[15:0] = '0;
        query_swaps++;
        events[3] = 1'b1;
      end else if (opcode == OP_RESERVED) begin
        status = RES_BAD;
      end else if (query_swaps == 0 || word[61] != 1'(read_batch % 2)) begin
        status = RES_HALF;
      end else if (opcode == OP_POSITION) begin
        int start_beat;
        int base;
        int offset;
        int beat_number;
        start_beat = int'(word[60:53]);
        base = int'(word[52:43]) * 16;
        offset = int'(word[42:29]);
        beat_number = start_beat + offset / BEAT_BYTES;
        if (beat_number > HALF_BEATS - 1) begin
          status = RES_BAD;
        end else begin
          ssu_batch readable;
          int count;
          readable = batch(read_batch);
          // An offset past the end of the string has no defined position
          if (!readable.byte_used[beat_number * BEAT_BYTES + offset % BEAT_BYTES]) begin
            expect_item.result_mask[15:0] = '0;
          end else begin
            count = readable.beat_base[beat_number] - base;
            for (int byte_index = 0; byte_index <= offset % BEAT_BYTES; byte_index++) begin
              count += int'(readable.lead_mask[beat_number][byte_index]);
            end
            value = 16'(count);
          end
        end
      end else begin
        int base;
        int string_length;
        int start;
        int length;
        int wanted;
        base = int'(word[60:51]) * 16;
        string_length = int'(word[50:36]);
        start = int'($signed(word[35:20]));
        length = int'(word[19:4]);
        // Shorten the length by the start's shortfall
        if (eco_revision && start < 1) begin
          length = length + start - 1;
          start = 1;
          if (length < 0) begin
            length = 0;
          end
        end
        if (start < 1) begin
          status = RES_START;
        end else if (!batch(read_batch).described.exists(string_key(base / 16, string_length))) begin
          // Status and N are left open, and the packet is judged only for its framing
          expect_item.packet = 1'b1;
          expect_item.loose = 1'b1;
          expect_item.result_mask = 64'hFCFF_FFFF_FFFF_0000;
        end else begin
          expect_item.packet = 1'b1;
          if (length == 0 || start > string_length) begin
            wanted = 0;
          end else begin
            wanted = length < string_length - start + 1 ? length : string_length - start + 1;
          end
          value = 16'(wanted);
          if (wanted > 0) begin
            ssu_batch readable;
            readable = batch(read_batch);
            for (int code = 0; code < wanted; code++) begin
              int address;
              int size;
              address = readable.code_address[base + start - 1 + code];
              size = code_length(readable.memory[address]);
              for (int part = 0; part < size; part++) begin
                expect_item.bytes.push_back(readable.memory[address + part]);
              end
            end
          end
        end
      end

      if (status != RES_OK) begin
        if (error_count != 32'hFFFF_FFFF) begin
          error_count++;
        end
        events[2] = 1'b1;
      end
      expect_item.result = result_word(word[3:0], opcode, status, swap_batch, value);
      return expect_item;
    endfunction
  endclass

endpackage
