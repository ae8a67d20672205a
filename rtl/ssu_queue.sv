// Query, result and output-beat queues

module ssu_queue #(
  parameter int QUEUE_DEPTH = 16,
  parameter int BEAT_DEPTH = 8,
  parameter int JOB_WIDTH = 65
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 job_push,
  input  logic [JOB_WIDTH-1:0] job_push_word,
  output logic                 job_valid,
  output logic [JOB_WIDTH-1:0] job_word,
  input  logic                 job_pop,

  input  logic                 lookup_push,
  input  logic [14:0]          lookup_push_word,
  output logic                 lookup_valid,
  output logic [14:0]          lookup_word,
  input  logic                 lookup_pop,

  input  logic                 result_push,
  input  logic [63:0]          result_push_word,
  input  logic                 result_push_packet,
  output logic [63:0]          res_data,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic                 credit_return,
  output logic                 error_pulse,

  input  logic                 beat_push,
  input  logic [511:0]         beat_push_data,
  input  logic [63:0]          beat_push_keep,
  input  logic                 beat_push_last,
  output logic [511:0]         m_axis_tdata,
  output logic [63:0]          m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic                 slot_release
);

  localparam int QUEUE_POINTER = $clog2(QUEUE_DEPTH);
  localparam int BEAT_POINTER = $clog2(BEAT_DEPTH);

  // Round the storage up to a power of two so that the pointers wrap freely
  localparam int QUEUE_ENTRIES = 1 << QUEUE_POINTER;

  //--------------------------------------------------------------------------
  // Jobs waiting for the gather
  //--------------------------------------------------------------------------

  logic [JOB_WIDTH-1:0]   job_entry [QUEUE_ENTRIES];
  logic [QUEUE_POINTER:0] job_write;
  logic [QUEUE_POINTER:0] job_read;

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_job
    logic gated_clk;

    ssu_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_push && job_write[QUEUE_POINTER-1:0] == QUEUE_POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [JOB_WIDTH-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= job_push_word;
    end

    assign job_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write <= '0;
      job_read <= '0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 1'b1;
      end
      if (job_pop) begin
        job_read <= job_read + 1'b1;
      end
    end
  end

  assign job_valid = job_write != job_read;
  assign job_word = job_entry[job_read[QUEUE_POINTER-1:0]];

  //--------------------------------------------------------------------------
  // End lookups returned in job order
  //--------------------------------------------------------------------------

  logic [14:0]            lookup_entry [QUEUE_ENTRIES];
  logic [QUEUE_POINTER:0] lookup_write;
  logic [QUEUE_POINTER:0] lookup_read;

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_lookup
    logic gated_clk;

    ssu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_push && lookup_write[QUEUE_POINTER-1:0] == QUEUE_POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [14:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= lookup_push_word;
    end

    assign lookup_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_write <= '0;
      lookup_read <= '0;
    end else begin
      if (lookup_push) begin
        lookup_write <= lookup_write + 1'b1;
      end
      if (lookup_pop) begin
        lookup_read <= lookup_read + 1'b1;
      end
    end
  end

  assign lookup_valid = lookup_write != lookup_read;
  assign lookup_word = lookup_entry[lookup_read[QUEUE_POINTER-1:0]];

  //--------------------------------------------------------------------------
  // Results in query order
  //--------------------------------------------------------------------------

  logic [64:0]            result_entry [QUEUE_ENTRIES];
  logic [QUEUE_POINTER:0] result_write;
  logic [QUEUE_POINTER:0] result_read;
  logic                   result_stored;
  logic [64:0]            result_head;
  logic [QUEUE_POINTER:0] packets;
  logic                   packet_end;
  logic                   result_bypass;
  logic                   result_candidate;
  logic [64:0]            result_next;
  logic                   result_ready;
  logic                   result_load;
  logic                   result_write_entry;

  assign result_stored = result_write != result_read;
  assign result_head = result_entry[result_read[QUEUE_POINTER-1:0]];
  assign result_candidate = result_stored | result_push;
  assign result_next = result_stored ? result_head : {result_push_packet, result_push_word};

  // A SUBSTRING result leaves only after its packet has been written
  assign result_ready = ~result_next[64] | (packets != '0);
  assign result_load = result_candidate & result_ready & (~res_valid | res_ready);
  assign result_bypass = result_load & ~result_stored;
  assign result_write_entry = result_push & ~result_bypass;
  assign packet_end = beat_push & beat_push_last;

  // Write the entry at the write pointer on every push, bypassed or not. The entry is free
  // either way, and the clock-gate enable then does not wait for res_ready.
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_result
    logic gated_clk;

    ssu_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_push && result_write[QUEUE_POINTER-1:0] == QUEUE_POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [64:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= {result_push_packet, result_push_word};
    end

    assign result_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read <= '0;
      packets <= '0;
      res_valid <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      if (result_write_entry) begin
        result_write <= result_write + 1'b1;
      end
      if (result_load && result_stored) begin
        result_read <= result_read + 1'b1;
      end
      if (packet_end && !(result_load && result_next[64])) begin
        packets <= packets + 1'b1;
      end else if (!packet_end && result_load && result_next[64]) begin
        packets <= packets - 1'b1;
      end
      if (result_load) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      error_pulse <= result_push & (result_push_word[57:56] != 2'd0);
    end
  end

  // Result port register on the free-running clock
  always_ff @(posedge clk) begin
    if (result_load) begin
      res_data <= result_next[63:0];
    end
  end

  assign credit_return = res_valid & res_ready;

  //--------------------------------------------------------------------------
  // Output beats
  //--------------------------------------------------------------------------

  logic [576:0]          beat_entry [BEAT_DEPTH];
  logic [BEAT_POINTER:0] beat_write;
  logic [BEAT_POINTER:0] beat_read;
  logic                  beat_stored;
  logic                  beat_load;
  logic                  beat_bypass;
  logic                  beat_write_entry;
  logic [576:0]          beat_next;

  assign beat_stored = beat_write != beat_read;
  assign beat_load = (beat_stored | beat_push) & (~m_axis_tvalid | m_axis_tready);
  assign beat_bypass = beat_load & ~beat_stored;
  assign beat_write_entry = beat_push & ~beat_bypass;
  assign beat_next = beat_stored ? beat_entry[beat_read[BEAT_POINTER-1:0]] : {beat_push_last, beat_push_keep, beat_push_data};

  // Write the entry at the write pointer on every push, as for results, so that the
  // clock-gate enable does not wait for m_axis_tready.
  for (genvar i = 0; i < BEAT_DEPTH; i++) begin : g_beat
    logic gated_clk;

    ssu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_push && beat_write[BEAT_POINTER-1:0] == BEAT_POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [576:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= {beat_push_last, beat_push_keep, beat_push_data};
    end

    assign beat_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= '0;
      beat_read <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      if (beat_write_entry) begin
        beat_write <= beat_write + 1'b1;
      end
      if (beat_load && beat_stored) begin
        beat_read <= beat_read + 1'b1;
      end
      if (beat_load) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
    end
  end

  // Output port registers on the free-running clock
  always_ff @(posedge clk) begin
    if (beat_load) begin
      m_axis_tdata <= beat_next[511:0];
      m_axis_tkeep <= beat_next[575:512];
    end
  end

  // Reset the last flag, since it is a control output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (beat_load) begin
      m_axis_tlast <= beat_next[576];
    end
  end

  assign slot_release = m_axis_tvalid & m_axis_tready;

endmodule
