// Beat index banks

module ssu_index (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         fill_half,
  input  logic         write_enable,
  input  logic [7:0]   write_beat,
  input  logic [127:0] write_data,

  input  logic         read_half,
  input  logic         read_enable,
  input  logic         read_pair,
  input  logic [7:0]   read_beat,
  output logic [127:0] first_entry,
  output logic [127:0] second_entry
);

  logic [6:0]   even_row;
  logic [6:0]   odd_row;
  logic         even_read;
  logic         odd_read;
  logic [127:0] bank_data [2][2];

  // Beat d and d+1 sit in opposite banks
  assign even_row = read_beat[0] ? read_beat[7:1] + 7'd1 : read_beat[7:1];
  assign odd_row = read_beat[7:1];
  assign even_read = read_enable & (~read_beat[0] | read_pair);
  assign odd_read = read_enable & (read_beat[0] | read_pair);

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic       writing;
      logic       reading;
      logic [6:0] address;

      assign writing = write_enable & (fill_half == 1'(h)) & (write_beat[0] == 1'(b));
      assign reading = ((b == 0) ? even_read : odd_read) & (read_half == 1'(h));
      assign address = writing ? write_beat[7:1] : ((b == 0) ? even_row : odd_row);

      for (genvar part = 0; part < 2; part++) begin : g_part
        ssu_sram_128x64 u_macro (
          .clk        (clk),
          .enable     (writing | reading),
          .write      (writing),
          .address    (address),
          .write_data (write_data[64 * part +: 64]),
          .read_data  (bank_data[h][b][64 * part +: 64])
        );
      end
    end
  end

  // Register the pair next to the macros
  logic pending;
  logic pending_odd;
  logic pending_half;
  logic gated_clk;

  always_ff @(posedge clk) begin
    pending <= read_enable;
    pending_odd <= read_beat[0];
    pending_half <= read_half;
  end

  ssu_clock_gate u_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    first_entry <= bank_data[pending_half][pending_odd];
    second_entry <= bank_data[pending_half][~pending_odd];
  end

endmodule
