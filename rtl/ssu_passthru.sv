// Pass-through bus, two stages on the fabric clock

module ssu_passthru (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  logic         fab_sync_rst_n;
  logic [287:0] first_stage;

  ssu_reset_sync u_fab_reset (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .sync_rst_n  (fab_sync_rst_n)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_sync_rst_n) begin
      first_stage <= '0;
      pt_out <= '0;
    end else begin
      first_stage <= pt_in;
      pt_out <= first_stage;
    end
  end

endmodule
