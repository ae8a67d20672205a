// Top-level harness
// Included inside a testbench module. The including bench sets the inputs at time 0.

  reg clk;
  reg fab_clk;
  reg pclk;
  reg rst_n;
  reg fab_rst_n;
  reg presetn;

  reg [511:0] s_axis_tdata;
  reg [63:0] s_axis_tkeep;
  reg s_axis_tlast;
  reg s_axis_tvalid;
  wire s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire [63:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  reg m_axis_tready;
  reg [63:0] qry_data;
  reg qry_valid;
  wire qry_ready;
  wire [63:0] res_data;
  wire res_valid;
  reg res_ready;
  wire [63:0] dsc_data;
  wire dsc_valid;
  reg dsc_ready;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [11:0] apb_paddr;
  reg [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  reg [287:0] pt_in;
  wire [287:0] pt_out;
  reg scan_en;
  reg [15:0] scan_in;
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

  // Drive every input to its level at the start
  task start_inputs;
    input reset_level;
    input ready_level;
    input scan_level;
    begin
      clk = 1'b0;
      fab_clk = 1'b0;
      pclk = 1'b0;
      rst_n = reset_level;
      fab_rst_n = reset_level;
      presetn = reset_level;
      s_axis_tdata = 512'd0;
      s_axis_tkeep = 64'd0;
      s_axis_tlast = 1'b0;
      s_axis_tvalid = 1'b0;
      m_axis_tready = ready_level;
      qry_data = 64'd0;
      qry_valid = 1'b0;
      res_ready = ready_level;
      dsc_ready = ready_level;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'd0;
      apb_pwdata = 32'd0;
      pt_in = 288'd0;
      scan_en = scan_level;
      scan_in = 16'd0;
    end
  endtask
