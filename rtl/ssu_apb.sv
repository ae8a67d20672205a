// APB control and status registers

module ssu_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  // A transfer starts on its first selected cycle, so PENABLE is not needed,
  // and byte address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        read_valid,
  input  logic        read_half,
  input  logic [7:0]  batch,
  input  logic [8:0]  fill_pointer,
  input  logic        swap_waiting,
  input  logic        stored_pulse,
  input  logic        malformed_pulse,
  input  logic        nofit_pulse,
  input  logic        error_pulse,
  input  logic        swap_pulse
);

  localparam logic [31:0] ID_VALUE = 32'h5355_0001;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_SCRATCH = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd4;
  localparam logic [9:0] WORD_EVENTS = 10'd8;

  localparam logic [2:0] CORE_STATUS = 3'd0;
  localparam logic [2:0] CORE_STORED = 3'd1;
  localparam logic [2:0] CORE_DROPPED = 3'd2;
  localparam logic [2:0] CORE_ERRORS = 3'd3;
  localparam logic [2:0] CORE_EVENTS = 3'd4;

  //--------------------------------------------------------------------------
  // Resets in the APB domain
  //--------------------------------------------------------------------------

  logic apb_rst_n;
  logic core_up;
  logic link_rst_n;

  ssu_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  ssu_reset_sync u_core_reset_seen (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_up)
  );

  // Reset the crossing when either domain is in reset. A flop keeps the
  // combined reset free of glitches before it is resynchronised to clk.
  always_ff @(posedge pclk) begin
    link_rst_n <= apb_rst_n & core_up;
  end

  //--------------------------------------------------------------------------
  // APB slave
  //--------------------------------------------------------------------------

  logic [9:0]  word;
  logic        pready_q;
  logic        pslverr_q;
  logic        begin_access;
  logic        address_ok;
  logic        core_word;
  logic [2:0]  core_index;
  logic [31:0] scratch;
  logic [31:0] local_value;
  logic        core_wait;
  logic        core_start;
  logic        start_write;
  logic [2:0]  start_addr;
  logic [3:0]  start_wdata;
  logic        link_idle;
  logic        link_done;
  logic [31:0] link_rdata;

  always_comb begin
    word = apb_paddr[11:2];
    begin_access = apb_psel & ~pready_q & ~core_wait;
    core_word = (word >= WORD_STATUS) & (word <= WORD_EVENTS);
    core_index = 3'(word - WORD_STATUS);
    address_ok = (word == WORD_ID) | (word == WORD_SCRATCH) | core_word;
    local_value = 32'd0;
    if (word == WORD_ID) begin
      local_value = ID_VALUE;
    end
    if (word == WORD_SCRATCH) begin
      local_value = scratch;
    end
  end

  // Start on the first selected cycle rather than on the setup phase alone,
  // so a transfer whose setup phase fell inside the synchronised reset is
  // still answered once the reset ends.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      apb_prdata <= 32'd0;
      scratch <= 32'd0;
      core_wait <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      if (begin_access & ~core_word) begin
        pready_q <= 1'b1;
        pslverr_q <= ~address_ok;
        apb_prdata <= apb_pwrite ? 32'd0 : local_value;
        if (apb_pwrite & (word == WORD_SCRATCH)) begin
          scratch <= apb_pwdata;
        end
      end else if (begin_access & core_word & ~core_up) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (begin_access & core_word) begin
        core_wait <= 1'b1;
      end else if (core_wait & ~link_rst_n) begin
        core_wait <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (core_wait & link_done) begin
        core_wait <= 1'b0;
        pready_q <= 1'b1;
        apb_prdata <= start_write ? 32'd0 : link_rdata;
      end
    end
  end

  // Keep the response low in the first cycle of the synchronised reset
  assign apb_pready = pready_q & apb_rst_n;
  assign apb_pslverr = pslverr_q & apb_rst_n;

  // Launch a core access once the crossing is free
  always_ff @(posedge pclk) begin
    if (begin_access & core_word) begin
      start_write <= apb_pwrite;
      start_addr <= core_index;
      start_wdata <= apb_pwdata[3:0];
    end
  end

  logic core_launched;

  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      core_launched <= 1'b0;
    end else if (core_start) begin
      core_launched <= 1'b1;
    end else if (link_done) begin
      core_launched <= 1'b0;
    end
  end

  assign core_start = core_wait & ~core_launched & link_idle & apb_rst_n;

  //--------------------------------------------------------------------------
  // Crossing to the core clock
  //--------------------------------------------------------------------------

  logic        core_valid;
  logic        core_write;
  logic [2:0]  core_addr;
  logic [3:0]  core_wdata;
  logic [31:0] core_rdata;

  ssu_handshake #(
    .ADDR_WIDTH  (3),
    .WDATA_WIDTH (4),
    .RDATA_WIDTH (32)
  ) u_handshake (
    .src_clk    (pclk),
    .src_rst_n  (link_rst_n),
    .src_idle   (link_idle),
    .src_start  (core_start),
    .src_write  (start_write),
    .src_addr   (start_addr),
    .src_wdata  (start_wdata),
    .src_done   (link_done),
    .src_rdata  (link_rdata),
    .dst_clk    (clk),
    .dst_enable (core_rst_n),
    .dst_valid  (core_valid),
    .dst_write  (core_write),
    .dst_addr   (core_addr),
    .dst_wdata  (core_wdata),
    .dst_rdata  (core_rdata)
  );

  //--------------------------------------------------------------------------
  // Core registers
  //--------------------------------------------------------------------------

  logic [31:0] status_value;
  logic [31:0] stored_count;
  logic [15:0] malformed_count;
  logic [15:0] nofit_count;
  logic [31:0] error_count;
  logic [3:0]  events;
  logic        write_dropped;
  logic        write_errors;
  logic        write_events;

  always_comb begin
    status_value = 32'd0;
    status_value[0] = read_valid;
    status_value[1] = read_half;
    status_value[9:2] = batch;
    status_value[17:10] = fill_pointer[8] ? 8'hff : fill_pointer[7:0];
    status_value[18] = fill_pointer[8];
    status_value[19] = swap_waiting;
    write_dropped = core_valid & core_write & (core_addr == CORE_DROPPED);
    write_errors = core_valid & core_write & (core_addr == CORE_ERRORS);
    write_events = core_valid & core_write & (core_addr == CORE_EVENTS);
  end

  // Select the core register for a read
  always_comb begin
    case (core_addr)
      CORE_STATUS: core_rdata = status_value;
      CORE_STORED: core_rdata = stored_count;
      CORE_DROPPED: core_rdata = {nofit_count, malformed_count};
      CORE_ERRORS: core_rdata = error_count;
      CORE_EVENTS: core_rdata = {28'd0, events};
      default: core_rdata = 32'd0;
    endcase
  end

  // Count events; a pulse in the cycle of a clearing write is still counted
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stored_count <= 32'd0;
      malformed_count <= 16'd0;
      nofit_count <= 16'd0;
      error_count <= 32'd0;
      events <= 4'd0;
    end else begin
      stored_count <= stored_count + {31'd0, stored_pulse};
      if (write_dropped) begin
        malformed_count <= {15'd0, malformed_pulse};
        nofit_count <= {15'd0, nofit_pulse};
      end else begin
        if (malformed_pulse & ~(&malformed_count)) begin
          malformed_count <= malformed_count + 16'd1;
        end
        if (nofit_pulse & ~(&nofit_count)) begin
          nofit_count <= nofit_count + 16'd1;
        end
      end
      if (write_errors) begin
        error_count <= {31'd0, error_pulse};
      end else if (error_pulse & ~(&error_count)) begin
        error_count <= error_count + 32'd1;
      end
      events <= (events & ~({4{write_events}} & core_wdata[3:0]))
              | {swap_pulse, error_pulse, nofit_pulse, malformed_pulse};
    end
  end

endmodule
