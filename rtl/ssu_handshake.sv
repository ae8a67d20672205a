// Request and acknowledge toggle crossing

module ssu_handshake #(
  parameter int ADDR_WIDTH = 3,
  parameter int WDATA_WIDTH = 4,
  parameter int RDATA_WIDTH = 32
) (
  input  logic                  src_clk,
  input  logic                  src_rst_n,
  output logic                  src_idle,
  input  logic                  src_start,
  input  logic                  src_write,
  input  logic [ADDR_WIDTH-1:0] src_addr,
  input  logic [WDATA_WIDTH-1:0] src_wdata,
  output logic                  src_done,
  output logic [RDATA_WIDTH-1:0] src_rdata,

  input  logic                  dst_clk,
  input  logic                  dst_enable,
  output logic                  dst_valid,
  output logic                  dst_write,
  output logic [ADDR_WIDTH-1:0] dst_addr,
  output logic [WDATA_WIDTH-1:0] dst_wdata,
  input  logic [RDATA_WIDTH-1:0] dst_rdata
);

  //--------------------------------------------------------------------------
  // Source end
  //--------------------------------------------------------------------------

  logic                  request_toggle;
  logic                  acknowledge_toggle;
  logic                  acknowledge_seen;
  logic                  busy;
  logic                  hold_write;
  logic [ADDR_WIDTH-1:0] hold_addr;
  logic [WDATA_WIDTH-1:0] hold_wdata;
  logic [RDATA_WIDTH-1:0] read_hold;

  ssu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (src_clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  // Start only once the acknowledge of the last request has arrived, so an
  // acknowledge toggled by a reset of the far end is never taken for a reply.
  assign src_idle = src_rst_n & ~busy & (acknowledge_seen == request_toggle);
  assign src_done = src_rst_n & busy & (acknowledge_seen == request_toggle);
  assign src_rdata = read_hold;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request_toggle <= 1'b0;
      busy <= 1'b0;
    end else if (src_start & src_idle) begin
      request_toggle <= ~request_toggle;
      busy <= 1'b1;
    end else if (src_done) begin
      busy <= 1'b0;
    end
  end

  // Hold address and data while the request crosses
  always_ff @(posedge src_clk) begin
    if (src_start & src_idle) begin
      hold_write <= src_write;
      hold_addr <= src_addr;
      hold_wdata <= src_wdata;
    end
  end

  //--------------------------------------------------------------------------
  // Destination end
  //--------------------------------------------------------------------------

  logic dst_rst_n;
  logic request_seen;
  logic request_done;

  // Reset this end after the source end, from the source end's own reset
  ssu_reset_sync u_dst_reset (
    .clk         (dst_clk),
    .async_rst_n (src_rst_n),
    .sync_rst_n  (dst_rst_n)
  );

  ssu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (dst_clk),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  assign dst_valid = dst_rst_n & dst_enable & (request_seen != request_done);
  assign dst_write = hold_write;
  assign dst_addr = hold_addr;
  assign dst_wdata = hold_wdata;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      request_done <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (dst_valid) begin
      request_done <= request_seen;
      acknowledge_toggle <= request_seen;
    end
  end

  // Keep the read value until the next request
  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      read_hold <= dst_rdata;
    end
  end

endmodule
