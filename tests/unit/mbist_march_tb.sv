module mbist_march_tb;

  localparam int MACROS = 3;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #4.34 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // functional port of macro 0, used once after the march
  logic men = 1'b0;
  logic wen = 1'b0;
  logic ren = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] din = '0;

  logic [MACROS-1:0] busy;
  logic [MACROS-1:0] done;
  logic [MACROS-1:0] fail;
  logic [MACROS-1:0] bist_en;
  logic [MACROS-1:0] bist_men;
  logic [MACROS-1:0] bist_wen;
  logic [MACROS-1:0] bist_ren;
  logic [MACROS-1:0] bist_data;
  logic [7:0] bist_addr0;
  logic [8:0] bist_addr1;
  logic [8:0] bist_addr2;
  logic [63:0] dout0;
  logic [31:0] dout1;
  logic [15:0] dout2;

  int words [MACROS] = '{256, 512, 512};

  // line buffer size
  mbist_march #(.ADDR_BITS(8), .DATA_BITS(64)) u_engine0 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy[0]),
    .done(done[0]),
    .fail(fail[0]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr0),
    .bist_data(bist_data[0]),
    .bist_read(dout0)
  );

  sram_256x64 u_sram0 (
    .clk(clk),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
    .dout(dout0),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr0),
    .bist_data(bist_data[0])
  );

  // template and bank size
  mbist_march #(.ADDR_BITS(9), .DATA_BITS(32)) u_engine1 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy[1]),
    .done(done[1]),
    .fail(fail[1]),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr1),
    .bist_data(bist_data[1]),
    .bist_read(dout1)
  );

  sram_512x32 u_sram1 (
    .clk(clk),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr(9'd0),
    .din(32'd0),
    .dout(dout1),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr1),
    .bist_data(bist_data[1])
  );

  // range table size
  mbist_march #(.ADDR_BITS(9), .DATA_BITS(16)) u_engine2 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy[2]),
    .done(done[2]),
    .fail(fail[2]),
    .bist_en(bist_en[2]),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen[2]),
    .bist_ren(bist_ren[2]),
    .bist_addr(bist_addr2),
    .bist_data(bist_data[2]),
    .bist_read(dout2)
  );

  sram_512x16 u_sram2 (
    .clk(clk),
    .men(1'b0),
    .wen(1'b0),
    .ren(1'b0),
    .addr(9'd0),
    .din(16'd0),
    .dout(dout2),
    .bist_en(bist_en[2]),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen[2]),
    .bist_ren(bist_ren[2]),
    .bist_addr(bist_addr2),
    .bist_data(bist_data[2])
  );

  // datasheet rule, seen at the macro pins at every edge
  logic [MACROS-1:0] access;
  logic [MACROS-1:0] access_last = '0;
  logic [MACROS-1:0] enable_last = '0;
  logic [MACROS-1:0] busy_last = '0;
  int accesses [MACROS];
  int first_access [MACROS];
  int last_access [MACROS];
  int rise [MACROS];
  int fall [MACROS];

  int address [MACROS];

  assign address[0] = int'(bist_addr0);
  assign address[1] = int'(bist_addr1);
  assign address[2] = int'(bist_addr2);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  task automatic expected_access(input int n, input int step, output bit write, output int where, output bit value);
    int element;
    int position;
    if (step < n) begin
      write = 1'b1;
      where = step;
      value = 1'b0;
    end else if (step >= 9 * n) begin
      write = 1'b0;
      where = step - 9 * n;
      value = 1'b0;
    end else begin
      element = 1 + (step - n) / (2 * n);
      position = (step - n) % (2 * n);
      write = (position % 2) == 1;
      where = (element >= 3) ? n - 1 - position / 2 : position / 2;
      value = write ? element[0] : !element[0];
    end
  endtask

  assign access[0] = (bist_men[0] && (bist_wen[0] || bist_ren[0])) || (men && (wen || ren));
  assign access[1] = bist_men[1] && (bist_wen[1] || bist_ren[1]);
  assign access[2] = bist_men[2] && (bist_wen[2] || bist_ren[2]);

  always @(posedge clk) begin
    for (int i = 0; i < MACROS; i++) begin
      if (bist_en[i] != enable_last[i]) begin
        if (access[i] || access_last[i]) begin
          $display("ERROR cycle %0d macro %0d: access beside a bist_en change", cycle, i);
          errors++;
        end
        if (!busy[i] || !busy_last[i]) begin
          $display("ERROR cycle %0d macro %0d: busy low beside a bist_en change", cycle, i);
          errors++;
        end
        if (bist_en[i]) begin
          rise[i] = cycle;
        end else begin
          fall[i] = cycle;
        end
      end
      if (access[i] && !bist_en[i] && busy[i]) begin
        $display("ERROR cycle %0d macro %0d: access outside bist_en while busy", cycle, i);
        errors++;
      end
      if (access[i] && bist_en[i]) begin
        bit write;
        int where;
        bit value;
        expected_access(words[i], accesses[i], write, where, value);
        if (bist_wen[i] != write || bist_ren[i] != !write || address[i] != where || (write && bist_data[i] != value)) begin
          $display("ERROR cycle %0d macro %0d: access %0d is wen %0b ren %0b address %0d data %0b, expected %s at %0d",
                   cycle, i, accesses[i], bist_wen[i], bist_ren[i], address[i], bist_data[i], write ? "write" : "read", where);
          errors++;
        end
        if (accesses[i] == 0) begin
          first_access[i] = cycle;
        end
        last_access[i] = cycle;
        accesses[i]++;
      end
    end
    access_last <= access;
    enable_last <= bist_en;
    busy_last <= busy;
  end

  // one march on all macros, expected fail pattern given
  task automatic run_march(input string name, input logic [MACROS-1:0] expect_fail, input bit restart);
    int start_cycle;
    int done_cycle [MACROS];
    logic [MACROS-1:0] finished;

    for (int i = 0; i < MACROS; i++) begin
      accesses[i] = 0;
      done_cycle[i] = 0;
    end
    finished = '0;

    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    while (finished != '1 && (cycle - start_cycle) < TIMEOUT) begin
      @(negedge clk);
      if (restart && (cycle - start_cycle) == 1000) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
      for (int i = 0; i < MACROS; i++) begin
        if (done[i] && !finished[i]) begin
          finished[i] = 1'b1;
          done_cycle[i] = cycle;
        end
      end
    end

    for (int i = 0; i < MACROS; i++) begin
      if (!finished[i]) begin
        $display("ERROR %s macro %0d: no done", name, i);
        errors++;
      end else begin
        $display("%s macro %0d: %0d words, %0d accesses, done after %0d cycles, bist_en %0d to %0d, accesses %0d to %0d, fail %0b",
                 name, i, words[i], accesses[i], done_cycle[i] - start_cycle, rise[i], fall[i],
                 first_access[i], last_access[i], fail[i]);
        if (accesses[i] != 10 * words[i]) begin
          $display("ERROR %s macro %0d: %0d accesses, expected %0d", name, i, accesses[i], 10 * words[i]);
          errors++;
        end
        if (done_cycle[i] - start_cycle != 10 * words[i] + 6) begin
          $display("ERROR %s macro %0d: done after %0d cycles", name, i, done_cycle[i] - start_cycle);
          errors++;
        end
        if (first_access[i] != rise[i] + 1 || fall[i] != last_access[i] + 2) begin
          $display("ERROR %s macro %0d: idle cycles around bist_en not as planned", name, i);
          errors++;
        end
        if (fail[i] != expect_fail[i]) begin
          $display("ERROR %s macro %0d: fail %0b, expected %0b", name, i, fail[i], expect_fail[i]);
          errors++;
        end
        if (busy[i]) begin
          $display("ERROR %s macro %0d: busy with done", name, i);
          errors++;
        end
      end
    end

    // done and fail hold until the next start
    repeat (20) @(negedge clk);
    if (done != '1) begin
      $display("ERROR %s: done not held", name);
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i < MACROS; i++) begin
      accesses[i] = 0;
      rise[i] = 0;
      fall[i] = 0;
      first_access[i] = 0;
      last_access[i] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (busy != '0 || done != '0 || fail != '0 || bist_en != '0) begin
      $display("ERROR: outputs not idle after reset");
      errors++;
    end

    // good memories, with a second start while busy
    run_march("good", 3'b000, 1'b1);
    for (int a = 0; a < 256; a++) begin
      if (u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != '0) begin
        $display("ERROR: word %0d not zero after the march", a);
        errors++;
      end
    end

    // functional port after the march: write then read back
    @(negedge clk);
    men = 1'b1;
    wen = 1'b1;
    addr = 8'd77;
    din = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    wen = 1'b0;
    ren = 1'b1;
    @(negedge clk);
    men = 1'b0;
    ren = 1'b0;
    @(negedge clk);
    if (dout0 != 64'h0123_4567_89ab_cdef) begin
      $display("ERROR: functional read gave %h", dout0);
      errors++;
    end

    // read capture bit stuck at 0
    force u_sram0.dout[17] = 1'b0;
    run_march("dout17_stuck0", 3'b001, 1'b0);
    release u_sram0.dout[17];

    // macro write data bit stuck at 1
    force u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.DIN_MUX[40] = 1'b1;
    run_march("din40_stuck1", 3'b001, 1'b0);
    release u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.DIN_MUX[40];

    // address decoder fault, bit 3 stuck at 0
    force u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[3] = 1'b0;
    run_march("addr3_stuck0", 3'b001, 1'b0);
    release u_sram0.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[3];

    // top address bit of the range table size stuck at 1
    force u_sram2.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[8] = 1'b1;
    run_march("range_addr8_stuck1", 3'b100, 1'b0);
    release u_sram2.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[8];

    // last bit of the template size stuck at 1
    force u_sram1.dout[31] = 1'b1;
    run_march("template_dout31_stuck1", 3'b010, 1'b0);
    release u_sram1.dout[31];

    // fault gone, pass again
    run_march("good_again", 3'b000, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
