  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [15:0] pix0_data = '0;
  logic        pix0_valid = 1'b0;
  logic        pix0_sof = 1'b0;
  logic        pix0_sol = 1'b0;
  logic [15:0] pix1_data = '0;
  logic        pix1_valid = 1'b0;
  logic        pix1_sof = 1'b0;
  logic        pix1_sol = 1'b0;
  logic [15:0] pix2_data = '0;
  logic        pix2_valid = 1'b0;
  logic        pix2_sof = 1'b0;
  logic        pix2_sol = 1'b0;
  logic [15:0] pix3_data = '0;
  logic        pix3_valid = 1'b0;
  logic        pix3_sof = 1'b0;
  logic        pix3_sol = 1'b0;

  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_pass;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  yerres_sgm dut (.*);

  always #4.34 clk = ~clk;
  always #10.0 pclk = ~pclk;
