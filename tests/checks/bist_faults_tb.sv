`timescale 1ns/1ps

module bist_faults_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;
  localparam int BIST_TIMEOUT = 20000;
  `include "top_harness.svh"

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
