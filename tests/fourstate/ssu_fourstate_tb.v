// Four-state reset check
`timescale 1ns/1ps

module ssu_fourstate_tb;

  `include "ssu_harness.vh"

  initial begin
    $timeformat(-9, 1, " ns", 0);
    start_inputs(1'b0, 1'b1, 1'b0);
  end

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
        $display("FOURSTATE FAIL %0s is %b at %0t", name, value, $time);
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
    $display("fourstate: resets released at %0t", $time);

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
