`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 8;
  `include "top_harness.svh"

  int    cycles = 3000;
  bit    checking = 1'b0;
  bit    random_pixels = 1'b0;
  string phase = "";
  int    control_errors = 0;
  int    data_errors = 0;
  int    samples = 0;
  int    tdata_unknown = 0;
  int    prdata_unknown = 0;
  int    phase_control_errors = 0;

  // control outputs judged at every edge of either clock
  task automatic check_outputs(input string domain);
    samples++;
    if (^{m_axis_tvalid, m_axis_tlast, pready, pslverr, bist_done, bist_pass, scan_out} === 1'bx) begin
      control_errors++;
      phase_control_errors++;
      if (control_errors <= 10) begin
        $display("unknown control output in %s at %0.1f ns (%s): tvalid=%b tlast=%b pready=%b pslverr=%b bist_done=%b bist_pass=%b scan_out=%b",
                 phase, $realtime, domain, m_axis_tvalid, m_axis_tlast, pready, pslverr, bist_done, bist_pass, scan_out);
      end
    end

    if (^m_axis_tdata === 1'bx) begin
      if (m_axis_tvalid === 1'b1) begin
        data_errors++;
        if (data_errors <= 10) $display("m_axis_tdata unknown with m_axis_tvalid in %s at %0.1f ns: %h", phase, $realtime, m_axis_tdata);
      end else begin
        tdata_unknown++;
      end
    end

    if (^prdata === 1'bx) begin
      if (psel && penable && !pwrite && pready === 1'b1 && pslverr === 1'b0) begin
        data_errors++;
        if (data_errors <= 10) $display("prdata unknown on a read from 0x%03h in %s at %0.1f ns: %h", paddr, phase, $realtime, prdata);
      end else begin
        prdata_unknown++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) check_outputs("clk");
  end

  always @(negedge pclk) begin
    if (checking) check_outputs("pclk");
  end

  // random pixels and stream ready
  always @(posedge clk) begin
    if (random_pixels) begin
      {pix0_data, pix0_valid, pix0_sof, pix0_sol} <= 19'($urandom);
      {pix1_data, pix1_valid, pix1_sof, pix1_sol} <= 19'($urandom);
      {pix2_data, pix2_valid, pix2_sof, pix2_sol} <= 19'($urandom);
      {pix3_data, pix3_valid, pix3_sof, pix3_sol} <= 19'($urandom);
      m_axis_tready <= 1'($urandom);
    end
  end

  task automatic idle_inputs();
    random_pixels = 1'b0;
    {pix0_data, pix0_valid, pix0_sof, pix0_sol} = '0;
    {pix1_data, pix1_valid, pix1_sof, pix1_sol} = '0;
    {pix2_data, pix2_valid, pix2_sof, pix2_sol} = '0;
    {pix3_data, pix3_valid, pix3_sof, pix3_sol} = '0;
    m_axis_tready = 1'b1;
    {paddr, psel, penable, pwrite, pwdata} = '0;
    bist_start = 1'b0;
  endtask

  // apb pins toggle at random, a protocol that holds only while presetn is low
  task automatic random_apb();
    @(posedge pclk);
    paddr <= 12'($urandom);
    psel <= 1'($urandom);
    penable <= 1'($urandom);
    pwrite <= 1'($urandom);
    pwdata <= $urandom;
    bist_start <= 1'($urandom);
  endtask

  task automatic apb_read(input logic [11:0] address);
    int waited;

    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= address;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 2000);
    if (pready !== 1'b1) begin
      control_errors++;
      $display("no pready on a read from 0x%03h in %s", address, phase);
    end
    $display("%s: read 0x%03h gives %h, pslverr %b", phase, address, prdata, pslverr);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic release_resets(input bit core_first);
    if (core_first) begin
      @(posedge clk);
      #1.3 rst_n = 1'b1;
      repeat (3) @(posedge pclk);
      #2.7 presetn = 1'b1;
    end else begin
      @(posedge pclk);
      #3.1 presetn = 1'b1;
      repeat (5) @(posedge clk);
      #1.9 rst_n = 1'b1;
    end
    repeat (SETTLE_CYCLES) @(posedge pclk);
  endtask

  task automatic report_phase();
    $display("%s: %0d samples, %0d with a control output unknown, m_axis_tdata unknown in %0d idle samples, prdata unknown in %0d idle samples",
             phase, samples, phase_control_errors, tdata_unknown, prdata_unknown);
    samples = 0;
    phase_control_errors = 0;
    tdata_unknown = 0;
    prdata_unknown = 0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    // both resets from power-up with every input idle
    phase = "idle";
    idle_inputs();
    repeat (RESET_CYCLES) @(posedge clk);
    release_resets(1'b1);
    checking = 1'b1;
    repeat (cycles) @(posedge clk);
    checking = 1'b0;
    report_phase();

    // both resets again with random traffic on every input
    phase = "traffic";
    random_pixels = 1'b1;
    @(posedge clk);
    #2.2 rst_n = 1'b0;
    #5.0 presetn = 1'b0;
    repeat (RESET_CYCLES) random_apb();
    @(posedge pclk);
    {paddr, psel, penable, pwrite, pwdata} <= '0;
    bist_start <= 1'b0;
    release_resets(1'b0);
    checking = 1'b1;
    apb_read(12'h000);
    apb_read(12'h008);
    apb_read(12'h00C);
    apb_read(12'hFFC);
    repeat (cycles) @(posedge clk);
    checking = 1'b0;
    report_phase();

    if (control_errors == 0 && data_errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown control samples, %0d unknown data samples while valid", control_errors, data_errors);
    end
    $finish;
  end

endmodule
