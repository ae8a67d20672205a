// String slice top

module ssu #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         fab_clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         fab_rst_n,
  input  logic         presetn,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [63:0]  qry_data,
  input  logic         qry_valid,
  output logic         qry_ready,

  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,

  output logic [63:0]  dsc_data,
  output logic         dsc_valid,
  input  logic         dsc_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [287:0] pt_in,
  output logic [287:0] pt_out,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int JOB_WIDTH = 65;
  localparam int BEAT_DEPTH = 8;

  // Chains are stitched in the layout
  assign scan_out = 16'd0;

  // Core reset
  logic core_rst_n;

  ssu_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  //--------------------------------------------------------------------------
  // Ingest
  //--------------------------------------------------------------------------

  logic         fill_half;
  logic         buf_wr_en;
  logic [7:0]   buf_wr_beat;
  logic [511:0] buf_wr_data;
  logic         idx_wr_en;
  logic [7:0]   idx_wr_beat;
  logic [127:0] idx_wr_data;
  logic         dir_wr_en;
  logic [7:0]   dir_wr_row;
  logic [31:0]  dir_wr_data;
  logic         swap_waiting;
  logic         swap_commit;
  logic         swap_pulse;
  logic         string_busy;
  logic         read_valid;
  logic         read_half;
  logic [7:0]   batch;
  logic [8:0]   batch_strings;
  logic [8:0]   fill_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         fill_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         stored_pulse;
  logic         malformed_pulse;
  logic         nofit_pulse;
  logic         error_pulse;

  ssu_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .dsc_data        (dsc_data),
    .dsc_valid       (dsc_valid),
    .dsc_ready       (dsc_ready),
    .fill_half       (fill_half),
    .buf_wr_en       (buf_wr_en),
    .buf_wr_beat     (buf_wr_beat),
    .buf_wr_data     (buf_wr_data),
    .idx_wr_en       (idx_wr_en),
    .idx_wr_beat     (idx_wr_beat),
    .idx_wr_data     (idx_wr_data),
    .dir_wr_en       (dir_wr_en),
    .dir_wr_row      (dir_wr_row),
    .dir_wr_data     (dir_wr_data),
    .swap_waiting    (swap_waiting),
    .swap_commit     (swap_commit),
    .string_busy     (string_busy),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .batch           (batch),
    .batch_strings   (batch_strings),
    .fill_pointer    (fill_pointer),
    .fill_full       (fill_full),
    .stored_pulse    (stored_pulse),
    .malformed_pulse (malformed_pulse),
    .nofit_pulse     (nofit_pulse)
  );

  //--------------------------------------------------------------------------
  // Memories
  //--------------------------------------------------------------------------

  logic         directory_read_enable;
  logic [7:0]   directory_read_row;
  logic [31:0]  directory_read_data;
  logic         index_read_enable;
  logic         index_read_pair;
  logic [7:0]   index_read_beat;
  logic [127:0] first_entry;
  logic [127:0] second_entry;
  logic [3:0]   buffer_read_enable;
  logic [31:0]  buffer_read_row;
  logic [511:0] buffer_read_data;

  ssu_buffer u_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .fill_half    (fill_half),
    .write_enable (buf_wr_en),
    .write_beat   (buf_wr_beat),
    .write_data   (buf_wr_data),
    .read_half    (read_half),
    .read_enable  (buffer_read_enable),
    .read_row     (buffer_read_row),
    .read_data    (buffer_read_data)
  );

  ssu_index u_index (
    .clk          (clk),
    .scan_en      (scan_en),
    .fill_half    (fill_half),
    .write_enable (idx_wr_en),
    .write_beat   (idx_wr_beat),
    .write_data   (idx_wr_data),
    .read_half    (read_half),
    .read_enable  (index_read_enable),
    .read_pair    (index_read_pair),
    .read_beat    (index_read_beat),
    .first_entry  (first_entry),
    .second_entry (second_entry)
  );

  ssu_directory u_directory (
    .clk          (clk),
    .fill_half    (fill_half),
    .write_enable (dir_wr_en),
    .write_row    (dir_wr_row),
    .write_data   (dir_wr_data),
    .read_half    (read_half),
    .read_enable  (directory_read_enable),
    .read_row     (directory_read_row),
    .read_data    (directory_read_data)
  );

  //--------------------------------------------------------------------------
  // Issue and rank
  //--------------------------------------------------------------------------

  logic         credit_return;
  logic         read_side_idle;
  logic         rank_busy;
  logic         gather_idle;
  logic         lookup_request;
  logic [15:0]  lookup_target;
  logic         query_valid;
  logic [2:0]   query_kind;
  logic [1:0]   query_status;
  logic [3:0]   query_tag;
  logic [7:0]   query_target;
  logic [15:0]  query_end;
  logic [15:0]  query_count;
  logic         query_empty;
  logic [7:0]   query_beat;
  logic [5:0]   query_offset;
  logic [9:0]   query_string_base;
  logic [7:0]   query_swap_batch;
  logic [8:0]   query_swap_strings;

  assign read_side_idle = ~rank_busy & gather_idle;

  ssu_issue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .qry_data              (qry_data),
    .qry_valid             (qry_valid),
    .qry_ready             (qry_ready),
    .credit_return         (credit_return),
    .swap_waiting          (swap_waiting),
    .swap_commit           (swap_commit),
    .swap_pulse            (swap_pulse),
    .string_busy           (string_busy),
    .read_valid            (read_valid),
    .read_half             (read_half),
    .batch                 (batch),
    .batch_strings         (batch_strings),
    .read_side_idle        (read_side_idle),
    .lookup_request        (lookup_request),
    .lookup_target         (lookup_target),
    .directory_read_enable (directory_read_enable),
    .directory_read_row    (directory_read_row),
    .directory_read_data   (directory_read_data),
    .index_read_enable     (index_read_enable),
    .index_read_pair       (index_read_pair),
    .index_read_beat       (index_read_beat),
    .query_valid           (query_valid),
    .query_kind            (query_kind),
    .query_status          (query_status),
    .query_tag             (query_tag),
    .query_target          (query_target),
    .query_end             (query_end),
    .query_count           (query_count),
    .query_empty           (query_empty),
    .query_beat            (query_beat),
    .query_offset          (query_offset),
    .query_string_base     (query_string_base),
    .query_swap_batch      (query_swap_batch),
    .query_swap_strings    (query_swap_strings)
  );

  logic         result_valid;
  logic [63:0]  result_word;
  logic         result_packet;
  logic         job_valid;
  logic [13:0]  job_start;
  logic [7:0]   job_beat_next;
  logic [15:0]  job_count;
  logic         job_empty;
  logic         job_lookup;
  logic [7:0]   job_end_beat;
  logic [6:0]   job_end_offset;
  logic         job_end_delta;
  logic [8:0]   job_pair_end;
  logic         lookup_valid;
  logic [7:0]   lookup_beat;
  logic [6:0]   lookup_offset;

  ssu_rank u_rank (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .query_valid        (query_valid),
    .query_kind         (query_kind),
    .query_status       (query_status),
    .query_tag          (query_tag),
    .query_target       (query_target),
    .query_end          (query_end),
    .query_count        (query_count),
    .query_empty        (query_empty),
    .query_beat         (query_beat),
    .query_offset       (query_offset),
    .query_string_base  (query_string_base),
    .query_swap_batch   (query_swap_batch),
    .query_swap_strings (query_swap_strings),
    .first_entry        (first_entry),
    .second_entry       (second_entry),
    .busy               (rank_busy),
    .result_valid       (result_valid),
    .result_word        (result_word),
    .result_packet      (result_packet),
    .job_valid          (job_valid),
    .job_start          (job_start),
    .job_beat_next      (job_beat_next),
    .job_count          (job_count),
    .job_empty          (job_empty),
    .job_lookup         (job_lookup),
    .job_end_beat       (job_end_beat),
    .job_end_offset     (job_end_offset),
    .job_end_delta      (job_end_delta),
    .job_pair_end       (job_pair_end),
    .lookup_request     (lookup_request),
    .lookup_target      (lookup_target),
    .lookup_valid       (lookup_valid),
    .lookup_beat        (lookup_beat),
    .lookup_offset      (lookup_offset)
  );

  //--------------------------------------------------------------------------
  // Gather and queues
  //--------------------------------------------------------------------------

  logic [JOB_WIDTH-1:0] rank_job_word;
  logic                 rank_job_take;
  logic                 queue_job_valid;
  logic [JOB_WIDTH-1:0] queue_job_word;
  logic                 queue_job_pop;
  logic                 queue_lookup_valid;
  logic [14:0]          queue_lookup_word;
  logic                 queue_lookup_pop;
  logic                 beat_valid;
  logic [511:0]         beat_data;
  logic [63:0]          beat_keep;
  logic                 beat_last;
  logic                 slot_release;

  assign rank_job_word = {job_pair_end, job_end_delta, job_end_offset, job_end_beat, job_lookup, job_empty, job_count, job_beat_next, job_start};

  ssu_gather #(
    .SLOTS     (BEAT_DEPTH + 1),
    .JOB_WIDTH (JOB_WIDTH)
  ) u_gather (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rank_job_valid  (job_valid),
    .rank_job_word   (rank_job_word),
    .rank_job_take   (rank_job_take),
    .queue_job_valid (queue_job_valid),
    .queue_job_word  (queue_job_word),
    .queue_job_pop   (queue_job_pop),
    .lookup_valid    (queue_lookup_valid),
    .lookup_word     (queue_lookup_word),
    .lookup_pop      (queue_lookup_pop),
    .read_enable     (buffer_read_enable),
    .read_row        (buffer_read_row),
    .read_data       (buffer_read_data),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .slot_release    (slot_release),
    .idle            (gather_idle)
  );

  ssu_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .BEAT_DEPTH  (BEAT_DEPTH),
    .JOB_WIDTH   (JOB_WIDTH)
  ) u_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .job_push           (job_valid & ~rank_job_take),
    .job_push_word      (rank_job_word),
    .job_valid          (queue_job_valid),
    .job_word           (queue_job_word),
    .job_pop            (queue_job_pop),
    .lookup_push        (lookup_valid),
    .lookup_push_word   ({lookup_beat, lookup_offset}),
    .lookup_valid       (queue_lookup_valid),
    .lookup_word        (queue_lookup_word),
    .lookup_pop         (queue_lookup_pop),
    .result_push        (result_valid),
    .result_push_word   (result_word),
    .result_push_packet (result_packet),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .credit_return      (credit_return),
    .error_pulse        (error_pulse),
    .beat_push          (beat_valid),
    .beat_push_data     (beat_data),
    .beat_push_keep     (beat_keep),
    .beat_push_last     (beat_last),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tkeep       (m_axis_tkeep),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .slot_release       (slot_release)
  );

  //--------------------------------------------------------------------------
  // Control registers and pass-through
  //--------------------------------------------------------------------------

  ssu_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .read_valid      (read_valid),
    .read_half       (read_half),
    .batch           (batch),
    .fill_pointer    (fill_pointer),
    .swap_waiting    (swap_waiting),
    .stored_pulse    (stored_pulse),
    .malformed_pulse (malformed_pulse),
    .nofit_pulse     (nofit_pulse),
    .error_pulse     (error_pulse),
    .swap_pulse      (swap_pulse)
  );

  ssu_passthru u_passthru (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .pt_in     (pt_in),
    .pt_out    (pt_out)
  );

endmodule
