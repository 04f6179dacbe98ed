`timescale 1ns / 1ps

module yerres_sgm_bist_tb;

  import memory_fault_pkg::*;

  localparam int MACROS = 20;
  localparam int BIST_CYCLES = 12000;
  localparam int STARTUP_CYCLES = 16;
  localparam int FORWARD_CYCLES = 2;
  localparam int PIN_CYCLES = 8;
  localparam int PIN_TO_DONE = 5138;
  localparam int HELD_CYCLES = 300;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;

  localparam int RUN_STUCK = 0;
  localparam int RUN_COUPLING = 1;
  localparam int RUN_START = 2;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_pass;
  logic [7:0] scan_out;

  yerres_sgm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix0_data    (16'h0000),
    .pix0_valid   (1'b0),
    .pix0_sof     (1'b0),
    .pix0_sol     (1'b0),
    .pix1_data    (16'h0000),
    .pix1_valid   (1'b0),
    .pix1_sof     (1'b0),
    .pix1_sol     (1'b0),
    .pix2_data    (16'h0000),
    .pix2_valid   (1'b0),
    .pix2_sof     (1'b0),
    .pix2_sol     (1'b0),
    .pix3_data    (16'h0000),
    .pix3_valid   (1'b0),
    .pix3_sof     (1'b0),
    .pix3_sol     (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(1'b1),
    .pclk         (pclk),
    .presetn      (presetn),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  string test_name = "stuck";
  int run = RUN_STUCK;
  real period_ns = 8.68;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #7.3;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  int edges = 0;
  bit checking = 1'b0;
  bit failed = 1'b0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s at %0t (cycle %0d)", test_name, message, $time, edges);
    failed = 1'b1;
    $finish(0);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (edges > 200000) fail("watchdog: run exceeded its budget");
    if (checking && $isunknown({m_axis_tvalid, bist_done, bist_pass})) fail("control output unknown");
    if (checking && m_axis_tvalid) fail("stream word with no traffic");
  end

  // apb master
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
      if (waited > 4000) fail($sformatf("no pready on access to 0x%03h", address));
    end while (pready !== 1'b1);
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h: pslverr", address));
  endtask

  // macro models in BIST_FAIL bit order
  string macro_name [MACROS];
  int macro_site [MACROS];
  int macro_words [MACROS];
  int macro_bits [MACROS];

  task automatic find_macros();
    macro_name[0] = "u_profile_engine.u_range.u_macro";
    macro_name[1] = "u_profile_engine.u_template.u_macro";
    macro_name[2] = "u_profile_engine.u_bank0.u_macro";
    macro_name[3] = "u_profile_engine.u_bank1.u_macro";
    for (int pair = 0; pair < 4; pair++) begin
      macro_name[4 + 4 * pair] = $sformatf("u_pair%0d.u_line_memory.u_macro", pair);
      for (int part = 0; part < 3; part++) begin
        macro_name[5 + 4 * pair + part] = $sformatf("u_pair%0d.g_t2b_memory[%0d].u_memory.u_macro", pair, part);
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_site[macro] = find_site(macro_name[macro]);
      if (macro_site[macro] < 0) fail({"no memory model, or more than one, at ", macro_name[macro]});
      macro_words[macro] = macro < 4 ? 512 : 256;
      macro_bits[macro] = macro == 0 ? 16 : macro < 4 ? 32 : 64;
    end
    if (site_count != MACROS) fail($sformatf("%0d memory models, expected %0d", site_count, MACROS));
  endtask

  // resets
  realtime core_release;

  task automatic reset_all(input bit pin_level = 1'b0);
    checking = 1'b0;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    bist_start = pin_level;
    #200;
    checking = 1'b1;
    #3 presetn = 1'b1;
    repeat (24) @(posedge clk);
    #2 rst_n = 1'b1;
    // the core's reset synchronizer releases on the second edge
    repeat (2) @(posedge clk);
    core_release = $realtime;
  endtask

  // One march, started by CTRL.BIST_START or the pin, with its expected fail
  // bits. The pin rises and the outputs are sampled at falling clk edges, so
  // edges counts the rising edges between. bist_done changes on a rising edge
  // and is sampled high by clk on the next one.
  task automatic run_bist(input string name, input logic [19:0] expected, input bit from_pin);
    logic [31:0] data;
    logic error;
    int started;

    started = edges;
    if (from_pin) begin
      @(negedge clk);
      bist_start = 1'b1;
      started = edges;
      repeat (PIN_CYCLES) @(negedge clk);
      bist_start = 1'b0;
    end else begin
      apb_access(1'b1, ADDR_CTRL, 32'h0000_0100, data, error);
      if (error !== 1'b0) fail("CTRL.BIST_START refused");
    end
    while (bist_done !== 1'b0) begin
      @(negedge clk);
      if (edges > started + 200) fail($sformatf("%s: BIST not started", name));
    end
    while (bist_done !== 1'b1) begin
      if (bist_pass !== 1'b0) fail($sformatf("%s: bist_pass high before bist_done", name));
      @(negedge clk);
      if (edges > started + BIST_CYCLES) fail($sformatf("%s: no bist_done within %0d cycles", name, BIST_CYCLES));
    end
    if (from_pin && edges + 1 - started != PIN_TO_DONE) begin
      fail($sformatf("%s: bist_done sampled high on clk edge %0d after the pin rose, expected %0d", name, edges + 1 - started, PIN_TO_DONE));
    end
    if (bist_pass !== (expected == 20'd0)) fail($sformatf("%s: bist_pass %b", name, bist_pass));
    repeat (4) @(posedge pclk);
    apb_read(ADDR_BIST_FAIL, data);
    if (data !== {12'd0, expected}) fail($sformatf("%s: BIST_FAIL 0x%05h, expected 0x%05h", name, data, expected));
    apb_read(ADDR_STATUS, data);
    if (data[5:3] !== {expected == 20'd0, 2'b10}) fail($sformatf("%s: STATUS 0x%08h", name, data));
    $display("%s: BIST_FAIL 0x%05h after %0d cycles", name, expected, edges - started);
  endtask

  // stuck cells: each macro fails in the runs of the set bits of its number plus one
  task automatic run_stuck();
    logic [19:0] expected;

    run_bist("no fault", 20'd0, 1'b0);
    for (int code_bit = 0; code_bit < 5; code_bit++) begin
      clear_faults();
      expected = '0;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (((macro + 1) >> code_bit) & 1) begin
          set_stuck(macro_site[macro], (37 * macro + 11 * code_bit + 5) % macro_words[macro],
                    (7 * macro + 3 * code_bit + 1) % macro_bits[macro], 1'((macro + code_bit) % 2));
          expected[macro] = 1'b1;
        end
      end
      run_bist($sformatf("stuck cells, code bit %0d", code_bit), expected, code_bit % 2 == 1);
    end
    clear_faults();
    run_bist("faults removed", 20'd0, 1'b0);
  endtask

  // A coupling fault from word 1 to word 2 shows only when word 1 makes its
  // transition after the march has passed word 2, which the descending
  // elements alone do.
  task automatic set_rise_coupling(input int macro);
    set_coupling(macro_site[macro], 1, (5 * macro) % macro_bits[macro], 1'b1, 2, (11 * macro + 1) % macro_bits[macro], 1'b0);
  endtask

  task automatic set_fall_coupling(input int macro);
    set_coupling(macro_site[macro], 1, (3 * macro + 2) % macro_bits[macro], 1'b0, 2, (13 * macro) % macro_bits[macro], 1'b1);
  endtask

  task automatic run_coupling();
    for (int half = 0; half < 2; half++) begin
      clear_faults();
      for (int macro = half; macro < MACROS; macro += 2) set_rise_coupling(macro);
      run_bist($sformatf("rise sets 0, macros %0s", half ? "odd" : "even"), half ? 20'hAAAAA : 20'h55555, 1'b0);
      clear_faults();
      for (int macro = half; macro < MACROS; macro += 2) set_fall_coupling(macro);
      run_bist($sformatf("fall sets 1, macros %0s", half ? "odd" : "even"), half ? 20'hAAAAA : 20'h55555, 1'b1);
    end
    clear_faults();
    run_bist("faults removed", 20'd0, 1'b0);
  endtask

  // A partition's macros can take their BIST port no earlier than one edge
  // after the command word reaches it, and the top holds every word back for
  // 16 cycles after its release, so u_pairN is on its BIST port at the
  // earliest 17 + 2 * (3 - N) cycles after the core's release.
  task automatic check_partition_start(input string name);
    realtime earliest;
    realtime first;
    realtime rise;

    for (int pair = 0; pair < 4; pair++) begin
      earliest = core_release + (STARTUP_CYCLES + 1 + FORWARD_CYCLES * (3 - pair)) * period_ns - 0.01;
      first = -1.0;
      for (int macro = 4 + 4 * pair; macro < 8 + 4 * pair; macro++) begin
        rise = enable_rise[macro_site[macro]];
        if (rise < 0.0) fail($sformatf("%s: %s never on its BIST port", name, macro_name[macro]));
        if (first < 0.0) first = rise;
        if (rise != first) fail($sformatf("%s: the macros of u_pair%0d leave their functional port apart", name, pair));
      end
      $display("%s: u_pair%0d on its BIST port %0.1f cycles after the core's release", name, pair,
               (first - core_release) / period_ns);
      if (first < earliest) begin
        fail($sformatf("%s: u_pair%0d on its BIST port %0.1f cycles after the core's release, expected %0d or more",
                       name, pair, (first - core_release) / period_ns, STARTUP_CYCLES + 1 + FORWARD_CYCLES * (3 - pair)));
      end
    end
  endtask

  task automatic run_start();
    logic [31:0] data;

    // The pin rises between the second and the third clk edge after the
    // release of rst_n, the first cycle after the core has left reset.
    for (int attempt = 0; attempt < 2; attempt++) begin
      reset_all();
      clear_enable_rise();
      clear_faults();
      if (attempt == 1) begin
        set_stuck(macro_site[19], 200, 63, 1'b0);
        set_stuck(macro_site[1], 3, 0, 1'b1);
      end
      run_bist($sformatf("pin at the core's release, attempt %0d", attempt), attempt == 1 ? 20'h80002 : 20'd0, 1'b1);
      check_partition_start($sformatf("attempt %0d", attempt));
    end

    // pin held high through a reset, then lowered and raised again
    reset_all(1'b1);
    clear_enable_rise();
    clear_faults();
    repeat (HELD_CYCLES) @(negedge clk);
    for (int macro = 0; macro < MACROS; macro++) begin
      if (enable_rise[macro_site[macro]] >= 0.0) fail({"pin held high through a reset: ", macro_name[macro], " on its BIST port"});
    end
    if (bist_done !== 1'b0 || bist_pass !== 1'b0) fail("pin held high through a reset: bist_done or bist_pass high");
    apb_read(ADDR_STATUS, data);
    if (data[5:3] !== 3'b000) fail($sformatf("pin held high through a reset: STATUS 0x%08h", data));
    @(negedge clk);
    bist_start = 1'b0;
    repeat (PIN_CYCLES) @(negedge clk);
    run_bist("pin raised again after a reset held high", 20'd0, 1'b1);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "stuck": run = RUN_STUCK;
      "coupling": run = RUN_COUPLING;
      "start": run = RUN_START;
      default: fail("unknown test");
    endcase
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    reset_all();
    find_macros();
    repeat (100) @(posedge clk);

    case (run)
      RUN_STUCK: run_stuck();
      RUN_COUPLING: run_coupling();
      RUN_START: run_start();
      default: ;
    endcase

    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
