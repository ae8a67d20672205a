// Four-state reset check
`timescale 1ns/1ps

module ssu_fourstate_tb;

  reg clk = 1'b0;
  reg fab_clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg fab_rst_n = 1'b0;
  reg presetn = 1'b0;

  reg [511:0] s_axis_tdata = 512'd0;
  reg [63:0] s_axis_tkeep = 64'd0;
  reg s_axis_tlast = 1'b0;
  reg s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire [63:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  reg m_axis_tready = 1'b1;
  reg [63:0] qry_data = 64'd0;
  reg qry_valid = 1'b0;
  wire qry_ready;
  wire [63:0] res_data;
  wire res_valid;
  reg res_ready = 1'b1;
  wire [63:0] dsc_data;
  wire dsc_valid;
  reg dsc_ready = 1'b1;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  reg [287:0] pt_in = 288'd0;
  wire [287:0] pt_out;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  ssu dut (
    .clk(clk), .fab_clk(fab_clk), .pclk(pclk),
    .rst_n(rst_n), .fab_rst_n(fab_rst_n), .presetn(presetn),
    .s_axis_tdata(s_axis_tdata), .s_axis_tkeep(s_axis_tkeep), .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tkeep(m_axis_tkeep), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready),
    .qry_data(qry_data), .qry_valid(qry_valid), .qry_ready(qry_ready),
    .res_data(res_data), .res_valid(res_valid), .res_ready(res_ready),
    .dsc_data(dsc_data), .dsc_valid(dsc_valid), .dsc_ready(dsc_ready),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .pt_in(pt_in), .pt_out(pt_out),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #0.44445 clk = ~clk;
  always #0.5 fab_clk = ~fab_clk;
  always #5 pclk = ~pclk;

  integer errors = 0;

  // Check one control output for X or Z
  task check_known;
    input [8*16-1:0] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        $display("FOURSTATE FAIL %0s is %b at %0t ns", name, value, $time);
        errors = errors + 1;
      end
    end
  endtask

  task check_all;
    begin
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
      check_known("qry_ready", qry_ready);
      check_known("res_valid", res_valid);
      check_known("dsc_valid", dsc_valid);
      check_known("apb_pready", apb_pready);
      check_known("apb_pslverr", apb_pslverr);
      check_known("scan_out[0]", scan_out[0]);
    end
  endtask

  integer cycle;

  initial begin
    // Hold every reset for its minimum length and more
    $display("fourstate: resets asserted");
    #60;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    presetn = 1'b1;
    $display("fourstate: resets released at %0t ns", $time);

    // Let the synchronisers and pipelines settle
    #50;

    // Check control outputs over 200 core cycles with idle inputs
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      check_all;
    end

    // Check the APB outputs through one access
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && cycle < 400) begin
      @(posedge pclk);
      cycle = cycle + 1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    check_all;

    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d unknown control outputs", errors);
    $finish;
  end

endmodule
