// Select directory

module ssu_directory (
  input  logic        clk,

  input  logic        fill_half,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_data,

  input  logic        read_half,
  input  logic        read_enable,
  input  logic [7:0]  read_row,
  output logic [31:0] read_data
);

  logic [31:0] macro_data [2];
  logic        selected_half;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       writing;
    logic       reading;

    assign writing = write_enable & (fill_half == 1'(h));
    assign reading = read_enable & (read_half == 1'(h));

    ssu_sram_256x32 u_macro (
      .clk        (clk),
      .enable     (writing | reading),
      .write      (writing),
      .address    (writing ? write_row : read_row),
      .write_data (write_data),
      .read_data  (macro_data[h])
    );
  end

  // The macro output is used raw in the next cycle
  always_ff @(posedge clk) begin
    selected_half <= read_half;
  end

  assign read_data = macro_data[selected_half];

endmodule
