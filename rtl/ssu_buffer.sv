// String buffer banks

module ssu_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         fill_half,
  input  logic         write_enable,
  input  logic [7:0]   write_beat,
  input  logic [511:0] write_data,

  input  logic         read_half,
  input  logic [3:0]   read_enable,
  input  logic [31:0]  read_row,
  output logic [511:0] read_data
);

  logic [127:0] bank_data [2][4];
  logic [3:0]   pending;
  logic [3:0]   pending_half;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic       writing;
      logic       reading;
      logic [7:0] address;

      // Write the fill half, read the other one
      assign writing = write_enable & (fill_half == 1'(h));
      assign reading = read_enable[k] & (read_half == 1'(h));
      assign address = writing ? write_beat : read_row[8 * k +: 8];

      ssu_sram_256x128 u_bank (
        .clk        (clk),
        .enable     (writing | reading),
        .write      (writing),
        .address    (address),
        .write_data (write_data[128 * k +: 128]),
        .read_data  (bank_data[h][k])
      );
    end
  end

  // Capture read data only in the cycle after a read
  always_ff @(posedge clk) begin
    pending <= read_enable;
    pending_half <= {4{read_half}};
  end

  for (genvar k = 0; k < 4; k++) begin : g_capture
    logic gated_clk;

    ssu_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] captured;

    always_ff @(posedge gated_clk) begin
      captured <= pending_half[k] ? bank_data[1][k] : bank_data[0][k];
    end

    assign read_data[128 * k +: 128] = captured;
  end

endmodule
