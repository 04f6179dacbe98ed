`timescale 1ns/1ps

module bist_faults_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;
  localparam int BIST_TIMEOUT = 20000;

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

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 2000);
    if (pready !== 1'b1) begin
      $display("CHECK FAIL no pready on access to 0x%03h", address);
      $finish;
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  int          expected = -1;
  logic [31:0] data;
  logic [31:0] fail_bits;
  logic [19:0] wanted;
  logic        error;
  int          waited;
  bit          good;

  initial begin
    void'($value$plusargs("expect=%d", expected));
    wanted = (expected < 0) ? 20'd0 : 20'd1 << expected;

    // reset
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) @(posedge clk);

    // start over apb
    apb_access(1'b1, ADDR_CTRL, 32'h0000_0100, data, error);
    if (error !== 1'b0) begin
      $display("CHECK FAIL CTRL.BIST_START refused");
      $finish;
    end

    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      $display("CHECK FAIL no bist_done within %0d cycles", BIST_TIMEOUT);
      $finish;
    end
    repeat (4) @(posedge pclk);

    // result
    apb_access(1'b0, ADDR_BIST_FAIL, '0, fail_bits, error);
    apb_access(1'b0, ADDR_STATUS, '0, data, error);
    $display("bist_done after %0d cycles, BIST_FAIL %05h, bist_pass %b, STATUS %08h", waited, fail_bits, bist_pass, data);

    good = fail_bits === {12'd0, wanted} && bist_pass === (expected < 0) && data[5] === (expected < 0) && data[4] === 1'b1;
    if (good) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL expected BIST_FAIL %05h and bist_pass %0d", wanted, expected < 0);
    end
    $finish;
  end

endmodule
