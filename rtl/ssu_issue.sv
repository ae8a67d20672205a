// Query issue

module ssu_issue #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  qry_data,
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic         credit_return,

  output logic         swap_waiting,
  output logic         swap_commit,
  output logic         swap_pulse,
  input  logic         string_busy,
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [7:0]   batch,
  input  logic [8:0]   batch_strings,
  input  logic         read_side_idle,

  input  logic         lookup_request,
  input  logic [15:0]  lookup_target,

  output logic         directory_read_enable,
  output logic [7:0]   directory_read_row,
  input  logic [31:0]  directory_read_data,

  output logic         index_read_enable,
  output logic         index_read_pair,
  output logic [7:0]   index_read_beat,

  output logic         query_valid,
  output logic [2:0]   query_kind,
  output logic [1:0]   query_status,
  output logic [3:0]   query_tag,
  output logic [7:0]   query_target,
  output logic [15:0]  query_end,
  output logic [15:0]  query_count,
  output logic         query_empty,
  output logic [7:0]   query_beat,
  output logic [5:0]   query_offset,
  output logic [9:0]   query_string_base,
  output logic [7:0]   query_swap_batch,
  output logic [8:0]   query_swap_strings
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  localparam logic [2:0] KIND_POSITION = 3'd0;
  localparam logic [2:0] KIND_SUBSTRING = 3'd1;
  localparam logic [2:0] KIND_LOOKUP = 3'd4;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_START = 2'd1;
  localparam logic [1:0] STATUS_HALF = 2'd2;
  localparam logic [1:0] STATUS_BAD = 2'd3;

  //--------------------------------------------------------------------------
  // Query port registers, two entries so that a stall never drops a query
  //--------------------------------------------------------------------------

  logic [63:0]             entry [2];
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              entries;
  logic [1:0]              entries_next;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic                    accept;
  logic                    pop;

  assign accept = qry_valid & qry_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= qry_data;
    end
  end

  always_comb begin
    entries_next = entries;
    if (accept) begin
      entries_next = entries_next + 2'd1;
    end
    if (pop) begin
      entries_next = entries_next - 2'd1;
    end
    credits_next = credits;
    if (accept) begin
      credits_next = credits_next - 1'b1;
    end
    if (credit_return) begin
      credits_next = credits_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entries <= 2'd0;
      credits <= CREDIT_WIDTH'(QUEUE_DEPTH);
      qry_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      entries <= entries_next;
      credits <= credits_next;
      qry_ready <= (entries_next != 2'd2) & (credits_next != '0);
    end
  end

  //--------------------------------------------------------------------------
  // Cycle 1: decode, checks, absolute code point, directory address
  //--------------------------------------------------------------------------

  logic [63:0] head;
  logic        head_valid;
  logic [1:0]  head_op;
  logic        lookup_pending;
  logic [15:0] lookup_pending_target;
  logic        lookup_go;
  logic        swap_head;
  logic        swap_go;
  logic        query_go;
  logic        stage1_fire;
  logic [1:0]  swap_age;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        drained;

  assign head = entry[read_pointer];
  assign head_valid = entries != 2'd0;
  assign head_op = head[63:62];
  assign lookup_go = lookup_pending;
  assign swap_head = head_valid & (head_op == 2'd2);
  assign drained = ~stage1_valid & ~stage2_valid & ~query_valid & ~lookup_pending & read_side_idle;

  // Commit only after ingest has seen the waiting level for two cycles
  assign swap_commit = ~lookup_go & swap_head & swap_waiting & (swap_age == 2'd2) & ~string_busy & drained;
  assign swap_go = swap_commit;
  assign query_go = ~lookup_go & head_valid & (head_op != 2'd2);
  assign pop = swap_go | query_go;
  assign stage1_fire = lookup_go | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_waiting <= 1'b0;
      swap_age <= 2'd0;
      swap_pulse <= 1'b0;
    end else begin
      swap_waiting <= swap_head & ~swap_go;
      swap_pulse <= swap_go;
      if (swap_waiting && !swap_go && swap_age != 2'd2) begin
        swap_age <= swap_age + 2'd1;
      end else if (!swap_waiting || swap_go) begin
        swap_age <= 2'd0;
      end
    end
  end

  // Pending end lookup takes the next issue cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_request;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_request) begin
      lookup_pending_target <= lookup_target;
    end
  end

  // Field decode
  logic [15:0] sub_start;
  logic [15:0] sub_length;
  logic [14:0] sub_strlen;
  logic [9:0]  sub_base;
  logic [7:0]  pos_start_beat;
  logic [9:0]  pos_base;
  logic [13:0] pos_offset;
  logic        half_ok;
  logic        start_low;
  logic        start_past;
  logic        sub_empty;
  logic [15:0] target;
  logic [15:0] available;
  logic [8:0]  pos_beat;
  logic [2:0]  kind;
  logic [1:0]  status;

  assign sub_start = head[35:20];
  assign sub_length = head[19:4];
  assign sub_strlen = head[50:36];
  assign sub_base = head[60:51];
  assign pos_start_beat = head[60:53];
  assign pos_base = head[52:43];
  assign pos_offset = head[42:29];

  assign half_ok = read_valid & (head[61] == read_half);
  assign start_low = sub_start[15] | (sub_start == 16'd0);
  assign start_past = sub_start[14:0] > sub_strlen;
  assign sub_empty = (sub_length == 16'd0) | start_past;
  assign target = {2'd0, sub_base, 4'd0} + sub_start - 16'd1;
  assign available = {1'b0, sub_strlen} - sub_start + 16'd1;
  assign pos_beat = {1'b0, pos_start_beat} + {1'b0, pos_offset[13:6]};
  assign kind = {1'b0, head_op};

  always_comb begin
    status = STATUS_OK;
    if (head_op == 2'd3) begin
      status = STATUS_BAD;
    end else if (head_op != 2'd2 && !half_ok) begin
      status = STATUS_HALF;
    end else if (head_op == 2'd1 && start_low) begin
      status = STATUS_START;
    end else if (head_op == 2'd0 && pos_beat[8]) begin
      status = STATUS_BAD;
    end
  end

  // Directory read for the start or the looked-up end
  assign directory_read_enable = lookup_go | (query_go & (head_op == 2'd1) & (status == STATUS_OK) & ~sub_empty);
  assign directory_read_row = lookup_go ? lookup_pending_target[13:6] : target[13:6];

  // Stage 1 registers
  logic [2:0]  kind_1;
  logic [1:0]  status_1;
  logic [3:0]  tag_1;
  logic [15:0] target_1;
  logic [15:0] available_1;
  logic [15:0] length_1;
  logic        empty_1;
  logic [7:0]  beat_1;
  logic [5:0]  offset_1;
  logic [9:0]  base_1;
  logic [7:0]  swap_batch_1;
  logic [8:0]  swap_strings_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      kind_1 <= KIND_LOOKUP;
      status_1 <= STATUS_OK;
      target_1 <= lookup_pending_target;
      empty_1 <= 1'b0;
    end else if (pop) begin
      kind_1 <= kind;
      status_1 <= status;
      tag_1 <= head[3:0];
      target_1 <= target;
      available_1 <= available;
      length_1 <= sub_length;
      empty_1 <= sub_empty;
      beat_1 <= pos_beat[7:0];
      offset_1 <= pos_offset[5:0];
      base_1 <= pos_base;
      swap_batch_1 <= batch;
      swap_strings_1 <= batch_strings;
    end
  end

  //--------------------------------------------------------------------------
  // Cycle 2: directory entry, index address, count of wanted code points
  //--------------------------------------------------------------------------

  logic [7:0]  directory_beat;
  logic [15:0] count;
  logic        status_ok_1;

  assign directory_beat = directory_read_data[8 * target_1[5:4] +: 8];
  assign status_ok_1 = status_1 == STATUS_OK;
  assign index_read_enable = stage1_valid & status_ok_1 & ((kind_1 == KIND_LOOKUP) | (kind_1 == KIND_POSITION) | ((kind_1 == KIND_SUBSTRING) & ~empty_1));
  assign index_read_pair = kind_1 != KIND_POSITION;
  assign index_read_beat = (kind_1 == KIND_POSITION) ? beat_1 : directory_beat;

  always_comb begin
    count = (length_1 < available_1) ? length_1 : available_1;
    if (empty_1 || !status_ok_1) begin
      count = 16'd0;
    end
  end

  // Stage 2 registers
  logic [2:0]  kind_2;
  logic [1:0]  status_2;
  logic [3:0]  tag_2;
  logic [15:0] target_2;
  logic [15:0] count_2;
  logic        empty_2;
  logic [7:0]  beat_2;
  logic [5:0]  offset_2;
  logic [9:0]  base_2;
  logic [7:0]  swap_batch_2;
  logic [8:0]  swap_strings_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      kind_2 <= kind_1;
      status_2 <= status_1;
      tag_2 <= tag_1;
      target_2 <= target_1;
      count_2 <= count;
      empty_2 <= empty_1;
      beat_2 <= index_read_beat;
      offset_2 <= offset_1;
      base_2 <= base_1;
      swap_batch_2 <= swap_batch_1;
      swap_strings_2 <= swap_strings_1;
    end
  end

  //--------------------------------------------------------------------------
  // Cycle 3: last wanted code point, while the index pair is read
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      query_kind <= kind_2;
      query_status <= status_2;
      query_tag <= tag_2;
      query_target <= target_2[7:0];
      query_end <= (kind_2 == KIND_LOOKUP) ? target_2 : target_2 + count_2 - 16'd1;
      query_count <= count_2;
      query_empty <= empty_2;
      query_beat <= beat_2;
      query_offset <= offset_2;
      query_string_base <= base_2;
      query_swap_batch <= swap_batch_2;
      query_swap_strings <= swap_strings_2;
    end
  end

endmodule
