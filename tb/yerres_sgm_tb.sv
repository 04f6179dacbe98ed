`timescale 1ns / 1ps

module yerres_sgm_tb;

  localparam int FRAME = 66556;
  localparam int LINE = 516;
  localparam int APB_WORDS = 8192;
  localparam int EXPECTED_WORDS = 32768;

  localparam int RUN_SMOKE = 0;
  localparam int RUN_WORKLOAD = 1;
  localparam int RUN_SKEW = 2;
  localparam int RUN_LATE = 3;
  localparam int RUN_MISSING = 4;
  localparam int RUN_GAP = 5;
  localparam int RUN_PROTOCOL = 6;
  localparam int RUN_RESETS = 7;
  localparam int RUN_BIST = 8;
  localparam int RUN_BUSY = 9;
  localparam int RUN_REGS = 10;
  localparam int RUN_RESTART = 11;

  // regs: pairs 2 and 3 are disabled before frame 12
  localparam int JOIN_START = 5 * FRAME + 27000;
  localparam int JOIN_DISABLE = JOIN_START - 2000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h018;
  localparam logic [11:0] ADDR_PROTO_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_PENALTY = 12'h020;
  localparam logic [11:0] ADDR_TABLE_ADDR = 12'h100;
  localparam logic [11:0] ADDR_TABLE_DATA = 12'h104;
  localparam logic [31:0] ID_VALUE = 32'h53474D01;

  localparam int REG_UNLISTED = 0;
  localparam int REG_READ_ONLY = 1;
  localparam int REG_READ_WRITE = 2;
  localparam int REG_CONTROL = 3;
  localparam int REG_TABLE_DATA = 4;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  // high at the start, so that the first reset is an edge
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [15:0] pix_data [4];
  logic pix_valid [4];
  logic pix_sof [4];
  logic pix_sol [4];
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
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
    .pix0_data    (pix_data[0]),
    .pix0_valid   (pix_valid[0]),
    .pix0_sof     (pix_sof[0]),
    .pix0_sol     (pix_sol[0]),
    .pix1_data    (pix_data[1]),
    .pix1_valid   (pix_valid[1]),
    .pix1_sof     (pix_sof[1]),
    .pix1_sol     (pix_sol[1]),
    .pix2_data    (pix_data[2]),
    .pix2_valid   (pix_valid[2]),
    .pix2_sof     (pix_sof[2]),
    .pix2_sol     (pix_sol[2]),
    .pix3_data    (pix_data[3]),
    .pix3_valid   (pix_valid[3]),
    .pix3_sof     (pix_sof[3]),
    .pix3_sol     (pix_sol[3]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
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

  // run selection
  string test_name = "smoke";
  int run = RUN_SMOKE;
  real period_ns = 8.68;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at a phase unrelated to clk
  initial begin
    #7.3;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  // bench state
  int edges = 0;
  int start_edge = 0;
  bit traffic = 1'b0;
  bit x_check = 1'b0;
  int limit_cycles = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  function automatic int now();
    return edges - start_edge;
  endfunction

  // $finish lets the current time step run on, so nothing may pass after a failure
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s at %0t (cycle %0d)", test_name, message, $time, now());
    failed = 1'b1;
    $finish(0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input int cycle);
    while (now() < cycle) @(posedge clk);
  endtask

  // files written by the reference model
  logic [31:0] setup_words [APB_WORDS];
  logic [31:0] tables_words [APB_WORDS];
  logic [31:0] enable_words [APB_WORDS];
  logic [31:0] expected_words [EXPECTED_WORDS];
  int setup_count = 0;
  int tables_count = 0;
  int enable_count = 0;
  int expected_count = 0;

  task automatic load_files();
    string expected_file;

    for (int i = 0; i < APB_WORDS; i++) begin
      setup_words[i] = '1;
      tables_words[i] = '1;
      enable_words[i] = '1;
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      expected_words[i] = '1;
    end

    // regs keeps every register but the tables and the enable at its reset value
    if (run == RUN_REGS) $readmemh("tests/cases/regs.apb", setup_words);
    else $readmemh("tests/cases/setup.apb", setup_words);
    $readmemh("tests/cases/tables.apb", tables_words);
    $readmemh("tests/cases/enable.apb", enable_words);

    // an address never reaches 0xFFFFFFFF, so the fill marks the end
    while (setup_count < APB_WORDS / 2 && setup_words[2 * setup_count] != '1) setup_count++;
    while (tables_count < APB_WORDS / 2 && tables_words[2 * tables_count] != '1) tables_count++;
    while (enable_count < APB_WORDS / 2 && enable_words[2 * enable_count] != '1) enable_count++;
    if (setup_count == 0 || tables_count == 0 || enable_count == 0) fail("configuration files missing or empty");

    expected_file = {"tests/cases/", test_name, ".exp"};
    $readmemh(expected_file, expected_words);
    while (expected_count < EXPECTED_WORDS / 2 && expected_words[2 * expected_count] <= 1) expected_count++;
    if (expected_count == 0) fail({"no expected stream in ", expected_file});
  endtask

  // register map
  function automatic int register_kind(input logic [11:0] address);
    if (address[1:0] != 2'b00) return REG_UNLISTED;
    if (address == ADDR_CTRL) return REG_CONTROL;
    if (address == ADDR_TABLE_DATA) return REG_TABLE_DATA;
    if (address == ADDR_TABLE_ADDR) return REG_READ_WRITE;
    if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_BIST_FAIL) return REG_READ_ONLY;
    if (address == ADDR_DROP_COUNT || address == ADDR_PROTO_COUNT) return REG_READ_ONLY;
    if (address >= 12'h010 && address <= 12'h024 && address != ADDR_DROP_COUNT && address != ADDR_PROTO_COUNT) return REG_READ_WRITE;
    if (address >= 12'h040 && address <= 12'h07C && address[3:0] != 4'hC) return REG_READ_WRITE;
    if (address >= 12'h080 && address <= 12'h09C) return REG_READ_WRITE;
    return REG_UNLISTED;
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address)
      12'h010: return 32'h0001FFFF;
      12'h014: return 32'h000001FF;
      12'h020: return 32'h00003F3F;
      12'h024: return 32'h0000FF7F;
      ADDR_TABLE_ADDR: return 32'h000011FF;
      ADDR_CTRL: return 32'h0000000F;
      default: ;
    endcase
    if (address >= 12'h040 && address <= 12'h07C && address[3:0] == 4'h0) return 32'hFFFF007F;
    if (address >= 12'h080 && address <= 12'h09C && address[3:0] == 4'hC) return 32'h0000000F;
    return 32'hFFFFFFFF;
  endfunction

  function automatic logic [31:0] register_reset(input logic [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_STATUS: return 32'h00000001;
      12'h010: return 32'd60000;
      12'h014: return 32'd8;
      12'h020: return 32'h00001804;
      12'h024: return 32'h00004004;
      default: ;
    endcase
    if (address >= 12'h040 && address <= 12'h07C && address[3:0] == 4'h4) return 32'h00004000;
    return 32'h00000000;
  endfunction

  // shadows of what was written
  logic [31:0] register_shadow [65];
  logic [31:0] control_shadow = '0;
  logic [12:0] table_address_shadow = '0;
  logic [31:0] table_shadow [2][512];
  bit table_loaded [2];

  function automatic int shadow_index(input logic [11:0] address);
    return address == ADDR_TABLE_ADDR ? 64 : int'(address[7:2]);
  endfunction

  task automatic reset_shadows();
    for (int i = 0; i < 64; i++) register_shadow[i] = register_reset(12'(4 * i));
    register_shadow[64] = '0;
    control_shadow = '0;
    table_address_shadow = '0;
    table_loaded[0] = 1'b0;
    table_loaded[1] = 1'b0;
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    int table_select;
    int word;

    case (register_kind(address))
      REG_READ_WRITE: begin
        register_shadow[shadow_index(address)] = data & register_mask(address);
        if (address == ADDR_TABLE_ADDR) table_address_shadow = {data[12], 3'b000, data[8:0]};
      end
      REG_CONTROL: control_shadow = data & 32'hF;
      REG_TABLE_DATA: begin
        table_select = int'(table_address_shadow[12]);
        word = table_address_shadow[8:0];
        table_shadow[table_select][word] = table_select == 0 ? {16'h0000, data[15:0]} : data;
        if (word == 511) table_loaded[table_select] = 1'b1;
        table_address_shadow[8:0] = table_address_shadow[8:0] + 9'd1;
        register_shadow[64] = 32'(table_address_shadow);
      end
      default: ;
    endcase
  endtask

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
    if (x_check && $isunknown(pslverr)) fail("pslverr unknown");
    if (x_check && !write && !pslverr && $isunknown(prdata)) fail($sformatf("prdata unknown from 0x%03h", address));
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data, input bit expected_error);
    logic [31:0] unused;
    logic error;

    apb_access(1'b1, address, data, unused, error);
    if (error !== expected_error) begin
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0b, expected %0b", data, address, error, expected_error));
    end
    if (!error) note_write(address, data);
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic error;

    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h: pslverr", address));
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of 0x%03h: got 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic apb_read_refused(input logic [11:0] address);
    logic [31:0] data;
    logic error;

    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b1) fail($sformatf("read of 0x%03h: expected pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%03h: pslverr", address));
  endtask

  // one of the model's files; enable writes refused when asked
  task automatic apb_file(input int which, input bit enable_refused, input bit check_progress);
    logic [11:0] address;
    logic [31:0] data;
    int count;
    bit checked;
    logic [31:0] status;

    count = which == 0 ? setup_count : which == 1 ? tables_count : enable_count;
    checked = 1'b0;
    for (int i = 0; i < count; i++) begin
      address = which == 0 ? setup_words[2 * i][11:0] : which == 1 ? tables_words[2 * i][11:0] : enable_words[2 * i][11:0];
      data = which == 0 ? setup_words[2 * i + 1] : which == 1 ? tables_words[2 * i + 1] : enable_words[2 * i + 1];
      apb_write_expect(address, data, enable_refused && address == ADDR_CTRL && data[3:0] != 4'h0);

      // a table is loaded by its last word, not before
      if (check_progress && register_kind(address) == REG_TABLE_DATA && table_address_shadow[8:0] == 9'd511) begin
        apb_read(ADDR_STATUS, status);
        if (status[1 + int'(table_address_shadow[12])] !== table_loaded[table_address_shadow[12]]) begin
          fail($sformatf("STATUS 0x%08h before the last table word", status));
        end
      end

      // one table loaded alone: status shows it and enable is refused
      if (check_progress && !checked && table_loaded[0] != table_loaded[1]) begin
        checked = 1'b1;
        apb_read(ADDR_STATUS, status);
        if (status[2:1] !== {table_loaded[1], table_loaded[0]}) fail($sformatf("STATUS 0x%08h with one table loaded", status));
        apb_write_expect(ADDR_CTRL, 32'h1, 1'b1);
        apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
      end
    end
  endtask

  task automatic check_reset_values();
    for (int address = 0; address <= 12'h100; address += 4) begin
      if (register_kind(12'(address)) != REG_UNLISTED) apb_read_expect(12'(address), register_reset(12'(address)), 32'hFFFFFFFF);
    end
  endtask

  task automatic check_configuration();
    for (int address = 'h010; address <= 'h100; address += 4) begin
      if (register_kind(12'(address)) == REG_READ_WRITE) begin
        apb_read_expect(12'(address), register_shadow[shadow_index(12'(address))], 32'hFFFFFFFF);
      end
    end
    apb_read_expect(ADDR_CTRL, control_shadow, 32'hFFFFFFFF);
  endtask

  // image
  function automatic logic [31:0] hash32(input logic [31:0] a);
    logic [31:0] h;

    h = a * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA77;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic bit gap_row(input int pair, input int frame, input int y);
    return run == RUN_GAP && pair == 1 && frame == 2 && y >= 60 && y <= 69;
  endfunction

  // disparities up to the top lanes
  function automatic bit deeper_frame(input int frame);
    return run == RUN_RESTART && frame == 1;
  endfunction

  // stripe near column 0, inside the reach of the cost window
  function automatic bit edge_row(input int pair, input int frame, input int y);
    return run == RUN_GAP && pair == 2 && frame == 1 && y >= 20 && y <= 39;
  endfunction

  logic [15:0] row_data [4][256];

  task automatic fill_row(input int pair, input int frame, input int y);
    logic [31:0] seed;
    int disparity;
    int stripe_column;
    logic [7:0] scene [280];
    int stripe;
    logic [31:0] key;

    seed = 32'(16 * pair + frame);
    disparity = 4 + int'((32'(7 * y) + 32'd3 * seed) % 32'd16);
    if (deeper_frame(frame)) disparity += 4;
    stripe_column = 40 + int'((32'(3 * y) + 32'd11 * seed) % 32'd170);
    if (edge_row(pair, frame, y)) stripe_column = 4 + y % 16;
    for (int u = 0; u < 256 + disparity; u++) begin
      stripe = 0;
      if (!gap_row(pair, frame, y)) begin
        if (u == stripe_column) stripe = 120;
        else if (u == stripe_column - 1 || u == stripe_column + 1) stripe = 60;
      end
      key = (seed << 20) ^ (32'(y) << 10) ^ 32'(u);
      scene[u] = 8'(hash32(key) & 32'h7F) + 8'(stripe);
    end
    for (int x = 0; x < 256; x++) row_data[pair][x] = {scene[x + disparity], scene[x]};
  endtask

  // frame schedule
  function automatic int frames_per_pair();
    case (run)
      RUN_SMOKE: return 2;
      RUN_RESTART: return 2;
      RUN_WORKLOAD: return 4;
      RUN_BIST: return 4;
      RUN_REGS: return 14;
      default: return 3;
    endcase
  endfunction

  function automatic int offset(input int pair);
    if (run == RUN_SKEW) return pair == 1 ? 22185 : pair == 2 ? 44370 : pair == 3 ? 1 : 0;
    if (run == RUN_LATE) return pair == 0 ? 0 : 66556 - 100 * pair;
    return 0;
  endfunction

  // regs: short rows, each case followed by a compliant frame, frames 6 to
  // 10 cut in quick succession, then frames 12 and 13 on pairs 0 and 1 alone
  function automatic int regs_start(input int pair, input int frame);
    case (frame)
      0: return 0;
      1: return FRAME;
      2: return 2 * FRAME;
      3: return 2 * FRAME + 6400;
      4: return 3 * FRAME + 7000;
      5: return 3 * FRAME + 10000;
      6: return 4 * FRAME + 14000;
      7: return 4 * FRAME + 14010;
      8: return 4 * FRAME + 14570;
      9: return 4 * FRAME + 14780;
      10: return 4 * FRAME + 15920;
      11: return 4 * FRAME + 19000;
      12: return pair == 0 ? JOIN_START : pair == 1 ? JOIN_START + 26000 : -1;
      default: return pair == 0 ? JOIN_START + 14000 : pair == 1 ? JOIN_START + 36000 : -1;
    endcase
  endfunction

  // negative when the frame is not sent
  function automatic int frame_start(input int pair, input int frame);
    if (run == RUN_MISSING && pair == 0 && frame == 1) return -1;
    if (run == RUN_RESETS && frame == 2) return 110000;
    if (run == RUN_RESTART && frame == 1) return FRAME + 2000;
    if (run == RUN_REGS) return regs_start(pair, frame);
    return offset(pair) + frame * FRAME;
  endfunction

  function automatic int line_period(input int pair, input int frame);
    if (run == RUN_REGS && pair == 0 && frame == 13) return 1400;
    return run == RUN_PROTOCOL && pair == 3 && frame == 0 ? 530 : LINE;
  endfunction

  // first of the one-pair rows that run to a row 128, or -1
  function automatic int first_one_pair_row(input int pair, input int frame);
    if (run == RUN_REGS && frame == 0) return 127;
    if (run == RUN_REGS && frame == 2 && (pair == 1 || pair == 2)) return 10;
    if (run == RUN_REGS && frame == 4) return 1;
    if (run == RUN_REGS && frame == 12) return 16;
    if (run == RUN_REGS && pair == 0 && frame == 13) return 16;
    return -1;
  endfunction

  // one-pair rows follow each other at this interval
  function automatic int one_pair_step(input int frame);
    return run == RUN_REGS && frame == 4 ? 2 : 6;
  endfunction

  // the first one-pair row starts a step after the last pair of the row before
  function automatic int row_offset(input int pair, input int frame, input int row);
    int first;

    first = first_one_pair_row(pair, frame);
    if (first < 0 || row < first) return row * line_period(pair, frame);
    return line_period(pair, frame) * (first - 1) + 2 * 255 + one_pair_step(frame) * (row - first + 1);
  endfunction

  function automatic int rows_in_frame(input int pair, input int frame);
    if (first_one_pair_row(pair, frame) >= 0) return 129;
    if (run == RUN_REGS && frame == 2) return 10;
    if (run == RUN_REGS && frame >= 6 && frame <= 10) return frame == 7 ? 2 : frame == 9 ? 3 : 1;
    if (run == RUN_RESETS && frame == 1) return 40;
    if (run == RUN_PROTOCOL && pair == 2 && frame == 0) return 129;
    if (run == RUN_PROTOCOL && pair == 3 && frame == 0) return 126;
    return 128;
  endfunction

  function automatic int pairs_in_row(input int pair, input int frame, input int row);
    if (first_one_pair_row(pair, frame) >= 0 && row >= first_one_pair_row(pair, frame)) return 1;
    if (run == RUN_REGS && row == rows_in_frame(pair, frame) - 1) begin
      case (frame)
        6: return 4;
        7: return 20;
        8: return 100;
        9: return 50;
        10: return 1;
        default: ;
      endcase
    end
    if (run == RUN_PROTOCOL && frame == 0) begin
      if (pair == 1 && row == 20) return 257;
      if (pair == 2 && row == 128) return 8;
      if (pair == 3 && row == 30) return 200;
      if (pair == 3 && row == 125) return 153;
    end
    return 256;
  endfunction

  function automatic bit sof_sent(input int pair, input int frame);
    return !(run == RUN_MISSING && pair == 2 && frame == 1);
  endfunction

  function automatic int extra_pair_at(input int pair, input int frame, input int start);
    if (run == RUN_PROTOCOL && pair == 0 && frame == 0) return start + 10 * LINE + 201;
    return -1;
  endfunction

  // pixel sources
  int frame_index [4];
  int row_index [4];
  int column_index [4];
  int current_start [4];
  int next_pair_at [4];
  int extra_at [4];

  task automatic start_frame(input int pair);
    int start;

    next_pair_at[pair] = -1;
    extra_at[pair] = -1;
    while (frame_index[pair] < frames_per_pair()) begin
      start = frame_start(pair, frame_index[pair]);
      if (start >= 0) begin
        current_start[pair] = start;
        next_pair_at[pair] = start;
        extra_at[pair] = extra_pair_at(pair, frame_index[pair], start);
        row_index[pair] = 0;
        column_index[pair] = 0;
        return;
      end
      frame_index[pair]++;
    end
  endtask

  task automatic advance_pair(input int pair);
    int frame;

    frame = frame_index[pair];
    column_index[pair]++;
    if (column_index[pair] < pairs_in_row(pair, frame, row_index[pair])) begin
      next_pair_at[pair] += 2;
      return;
    end
    column_index[pair] = 0;
    row_index[pair]++;
    if (row_index[pair] < rows_in_frame(pair, frame)) begin
      next_pair_at[pair] = current_start[pair] + row_offset(pair, frame, row_index[pair]);
      return;
    end
    frame_index[pair]++;
    start_frame(pair);
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      pix_data[p] = '0;
      pix_valid[p] = 1'b0;
      pix_sof[p] = 1'b0;
      pix_sol[p] = 1'b0;
      frame_index[p] = 0;
      row_index[p] = 0;
      column_index[p] = 0;
      current_start[p] = 0;
      next_pair_at[p] = -1;
      extra_at[p] = -1;
    end
  end

  always @(posedge clk) begin
    int cycle;
    int frame;
    int row;
    int column;

    if (traffic) begin
      cycle = now();
      for (int p = 0; p < 4; p++) begin
        frame = frame_index[p];
        row = row_index[p];
        column = column_index[p];
        if (cycle == next_pair_at[p]) begin
          if (column == 0 && row < 128) fill_row(p, frame, row);
          pix_valid[p] <= 1'b1;
          pix_sol[p] <= column == 0;
          pix_sof[p] <= column == 0 && row == 0 && sof_sent(p, frame);
          pix_data[p] <= row >= 128 || column >= 256 ? 16'hFFFF : row_data[p][column];
          advance_pair(p);
        end else if (cycle == extra_at[p]) begin
          pix_valid[p] <= 1'b1;
          pix_sol[p] <= 1'b0;
          pix_sof[p] <= 1'b0;
          pix_data[p] <= 16'hFFFF;
        end else begin
          pix_valid[p] <= 1'b0;
          pix_sol[p] <= 1'b0;
          pix_sof[p] <= 1'b0;
        end
      end
    end
  end

  // stream sink
  int expected_position = 0;
  int packet_index = 0;
  int packet_words = 0;
  int stall_packet = -1;
  int stall_after = -1;
  bit stall = 1'b0;
  int stall_cycle = 0;
  bit stream_quiet = 1'b0;
  bit pending = 1'b0;
  logic [32:0] pending_word = '0;
  logic [31:0] packet_header [64];
  int packet_end [64];

  function automatic bit ready_pattern(input int cycle);
    case (run)
      RUN_WORKLOAD: begin
        if (cycle >= 2 * FRAME - 1000 && cycle < 2 * FRAME + 16 * LINE) return 1'b0;
        if (cycle >= 2 * FRAME + 16 * LINE && cycle < 2 * FRAME + 16 * LINE + 2000) return 1'b1;
        return cycle % 4 != 3;
      end
      RUN_LATE: return cycle % 2 == 0;
      RUN_MISSING: return cycle % 3 != 2;
      RUN_PROTOCOL: return cycle % 4 != 0;
      RUN_BUSY: return cycle % 2 == 0;
      default: return 1'b1;
    endcase
  endfunction

  task automatic accept_word();
    logic [31:0] expected_flags;
    logic [31:0] expected_data;

    if (stream_quiet) fail($sformatf("stream word 0x%08h while no packet may be sent", m_axis_tdata));
    if (expected_position >= expected_count) begin
      fail($sformatf("unexpected word 0x%08h tlast %0b, packet %0d word %0d", m_axis_tdata, m_axis_tlast, packet_index, packet_words));
    end
    expected_flags = expected_words[2 * expected_position];
    expected_data = expected_words[2 * expected_position + 1];

    if (m_axis_tlast !== expected_flags[0] || m_axis_tdata !== expected_data) begin
      $display("packet %0d word %0d: expected tlast %0b data 0x%08h, got tlast %0b data 0x%08h",
               packet_index, packet_words, expected_flags[0], expected_data, m_axis_tlast, m_axis_tdata);
      fail($sformatf("stream mismatch in packet %0d at word %0d", packet_index, packet_words));
    end
    if (packet_words == 0 && packet_index < 64) packet_header[packet_index] = m_axis_tdata;
    expected_position++;
    packet_words++;
    if (packet_index == stall_packet && packet_words == stall_after) begin
      stall = 1'b1;
      stall_cycle = now();
    end
    if (m_axis_tlast) begin
      if (packet_index < 64) packet_end[packet_index] = now();
      $display("packet %0d received, %0d words, header 0x%08h, cycle %0d", packet_index, packet_words,
               packet_header[packet_index < 64 ? packet_index : 63], now());
      packet_index++;
      packet_words = 0;
    end
  endtask

  // drop the rest of the expected packet cut by a core reset
  task automatic skip_packet();
    while (expected_position < expected_count && expected_words[2 * expected_position][0] == 1'b0) expected_position++;
    if (expected_position < expected_count) expected_position++;
    $display("packet %0d cut by core reset after %0d words", packet_index, packet_words);
    packet_index++;
    packet_words = 0;
  endtask

  always @(posedge clk) begin
    if (x_check && $isunknown({m_axis_tvalid, bist_done, bist_pass})) fail("control output unknown");
    if (!rst_n && m_axis_tvalid === 1'b1) fail("m_axis_tvalid during core reset");

    // axi4-stream: held word stays until taken
    if (pending && rst_n) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before m_axis_tready");
      end else if ({m_axis_tlast, m_axis_tdata} !== pending_word) begin
        fail($sformatf("stream word changed while stalled: 0x%09h to 0x%09h", pending_word, {m_axis_tlast, m_axis_tdata}));
      end
    end
    if (rst_n && m_axis_tvalid === 1'b1 && x_check && $isunknown({m_axis_tlast, m_axis_tdata})) fail("stream word unknown");

    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) accept_word();
    pending = rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    pending_word = {m_axis_tlast, m_axis_tdata};
    m_axis_tready <= !stall && ready_pattern(now() + 1);
  end

  // watchdog
  always @(posedge clk) begin
    if (traffic && now() > limit_cycles) fail("watchdog: run exceeded its budget");
    if (!traffic && edges > 600000) fail("watchdog: no traffic start");
  end

  always @(posedge pclk) begin
    if (x_check && $isunknown({pready, pslverr})) fail("apb response unknown");
  end

  // sequences
  task automatic reset_all();
    if ($time == 0) #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #200;
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low in reset");
    x_check = 1'b1;
    #3 presetn = 1'b1;
    wait_cycles(24);
    #2 rst_n = 1'b1;
    wait_cycles(100);
    if (bist_done !== 1'b0) fail("bist_done high after reset");
  endtask

  task automatic start_traffic();
    wait_cycles(100);
    @(posedge clk);
    start_edge = edges;
    for (int p = 0; p < 4; p++) begin
      frame_index[p] = 0;
      start_frame(p);
    end
    limit_cycles = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < frames_per_pair(); k++) begin
        if (frame_start(p, k) + FRAME > limit_cycles) limit_cycles = frame_start(p, k) + FRAME;
      end
    end
    limit_cycles += 40000;
    traffic = 1'b1;
  endtask

  task automatic wait_stream_end();
    while (expected_position < expected_count) @(posedge clk);
    wait_cycles(3000);
  endtask

  task automatic wait_stall();
    while (!stall) @(posedge clk);
  endtask

  task automatic check_rates(input bit required);
    int first [4];
    int last [4];
    int count [4];
    real rate;
    real lowest;

    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) count[p] = 0;
    for (int i = 0; i < packet_index && i < 64; i++) begin
      for (int p = 0; p < 4; p++) begin
        if (packet_header[i][12 + p]) begin
          if (count[p] == 0) first[p] = packet_end[i];
          last[p] = packet_end[i];
          count[p]++;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (count[p] >= 2) begin
        rate = real'(count[p] - 1) / (real'(last[p] - first[p]) * period_ns * 1.0e-9);
        $display("pair %0d profiles_per_second %0d over %0d packets", p, int'(rate), count[p]);
        if (rate < lowest) lowest = rate;
        if (required && rate < 1700.0) fail($sformatf("pair %0d profile rate %0d below 1700", p, int'(rate)));
      end else if (required) begin
        fail($sformatf("pair %0d present in %0d packets", p, count[p]));
      end
    end
    if (run == RUN_WORKLOAD) $display("FIGURE profiles_per_second %0d", int'(lowest));
  endtask

  task automatic check_counters();
    logic [31:0] data;

    apb_read_expect(ADDR_DROP_COUNT, 32'h0, 32'hFFFFFFFF);
    apb_read(ADDR_PROTO_COUNT, data);
    case (run)
      RUN_MISSING: if ((data & 32'hFF00FFFF) != 32'h0) fail($sformatf("PROTO_COUNT 0x%08h", data));
      RUN_PROTOCOL: begin
        if (data[7:0] != 8'd1 || data[15:8] != 8'd1 || data[31:24] != 8'd1) fail($sformatf("PROTO_COUNT 0x%08h", data));
        if (data[23:16] != 8'd0 && data[23:16] != 8'd8) fail($sformatf("PROTO_COUNT 0x%08h", data));
      end
      // frames 12 and 13 add 2 errors on pair 0 and 1 on pair 1
      RUN_REGS: if (data != 32'h07080909) fail($sformatf("PROTO_COUNT 0x%08h", data));
      default: if (data != 32'h0) fail($sformatf("PROTO_COUNT 0x%08h", data));
    endcase
  endtask

  // pclk edges, and the last one at which pready rose
  int pclk_edges = 0;
  int ready_edge = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    #1;
    if (pready === 1'b1) ready_edge = pclk_edges;
  end

  // pclk edges from the setup phase to pready
  task automatic access_length(input bit write, output int length);
    logic [31:0] data;
    logic error;
    int setup_edge;

    setup_edge = pclk_edges + 1;
    apb_access(write, write ? 12'h010 : ADDR_ID, register_reset(12'h010), data, error);
    #2;
    length = ready_edge - setup_edge;
  endtask

  // rst_n falls lead pclk edges and offset ns into an access, and since it
  // reaches pclk through a two-flop synchronizer, only an answer from the
  // third pclk edge after that on may carry pslverr
  task automatic access_under_core_reset(input bit write, input int lead, input real offset);
    logic [31:0] data;
    logic error;
    int fall_edge;
    int answer_edge;
    int started;
    bit done;

    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= write ? 12'h010 : ADDR_ID;
    pwdata <= 32'h00012345;
    done = 1'b0;
    fall_edge = 0;
    for (int i = 0; !done && (fall_edge == 0 || pclk_edges - fall_edge <= 6); i++) begin
      if (i == lead) begin
        #(offset) rst_n = 1'b0;
        fall_edge = pclk_edges;
      end
      @(posedge pclk);
      penable <= 1'b1;
      if (pready === 1'b1) begin
        done = 1'b1;
        data = prdata;
        error = pslverr;
        psel <= 1'b0;
        penable <= 1'b0;
      end
    end
    if (!done) fail("no pready after rst_n fell during an access");
    while (fall_edge == 0) begin
      #(offset) rst_n = 1'b0;
      fall_edge = pclk_edges;
    end
    #2;
    answer_edge = ready_edge - fall_edge;

    // result until the reset is synchronized, pslverr from the fourth edge
    if ($isunknown({error, data})) fail("response unknown after rst_n fell during an access");
    if (answer_edge > 4) fail($sformatf("pready at pclk edge %0d after rst_n fell", answer_edge));
    if (answer_edge <= 2 && error) fail($sformatf("pslverr at pclk edge %0d after rst_n fell", answer_edge));
    if (answer_edge == 4 && !error) fail("no pslverr at the fourth pclk edge after rst_n fell");
    if (error && data !== 32'h0) fail($sformatf("prdata 0x%08h with pslverr after rst_n fell", data));
    if (!error && !write && data !== ID_VALUE) fail($sformatf("ID 0x%08h after rst_n fell", data));

    // after the release the write is gone and the next access works
    wait_cycles(3);
    #2 rst_n = 1'b1;
    started = now();
    do begin
      apb_access(1'b0, 12'h010, '0, data, error);
      if (now() - started > int'(2000.0 / period_ns)) fail("APB still refused 2 us after core reset");
    end while (error);
    if (data !== register_reset(12'h010)) fail($sformatf("SET_WINDOW 0x%08h after a write in flight at core reset", data));
  endtask

  // core reset during a stalled packet and during accesses, then presetn at
  // several handshake phases
  task automatic run_resets();
    logic [31:0] data;
    logic error;
    logic [31:0] previous;
    logic [31:0] value;
    int started;
    int waited;
    bit done;
    int length;

    stall_packet = 0;
    stall_after = 300;
    wait_stall();
    wait_until_cycle(stall_cycle + 40 > FRAME + 3000 ? stall_cycle + 40 : FRAME + 3000);
    #2 rst_n = 1'b0;
    skip_packet();
    stall = 1'b0;
    apb_access(1'b0, ADDR_ID, '0, data, error);
    if (error !== 1'b1) fail("access during core reset completed without pslverr");
    wait_cycles(20);
    #3 rst_n = 1'b1;

    // first pclk cycle after release, then until the core answers
    apb_access(1'b0, ADDR_ID, '0, data, error);
    if (error !== 1'b1) fail("access in the first cycle after core reset completed without pslverr");
    started = now();
    do begin
      apb_access(1'b0, ADDR_ID, '0, data, error);
      if (now() - started > int'(2000.0 / period_ns)) fail("APB still refused 2 us after core reset");
    end while (error);
    if (data !== ID_VALUE) fail($sformatf("ID 0x%08h after core reset", data));

    // a write and a read, with rst_n falling in every pclk cycle of the wait,
    // and at four points of the cycle in the last three
    for (int kind = 0; kind < 2; kind++) begin
      access_length(kind == 0, length);
      for (int lead = 0; lead < length; lead++) begin
        for (int step = 0; step < 4; step += lead < length - 3 ? 2 : 1) begin
          access_under_core_reset(kind == 0, lead, 2.5 + 5.0 * step);
        end
      end
    end
    apb_write_expect(12'h010, 32'h00001234, 1'b0);
    apb_read_expect(12'h010, 32'h00001234, 32'hFFFFFFFF);
    apb_write_expect(12'h010, register_reset(12'h010), 1'b0);
    reset_shadows();
    check_reset_values();
    apb_write_expect(ADDR_CTRL, 32'hF, 1'b1);
    apb_file(0, 1'b0, 1'b0);
    if (now() > 108000) fail("reconfiguration after core reset too slow for the next frame");

    // presetn alone
    wait_until_cycle(112000);
    previous = register_shadow[64];
    for (int hit = 0; hit < 8; hit++) begin
      value = hit < 6 ? 32'(((hit + 1) * 73) & 9'h1FF) | (hit[0] ? 32'h1000 : 32'h0) : 32'h0;
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= hit < 6;
      paddr <= hit < 6 ? ADDR_TABLE_ADDR : ADDR_ID;
      pwdata <= value;
      @(posedge pclk);
      penable <= 1'b1;
      done = 1'b0;
      waited = hit < 6 ? hit : hit - 5;
      for (int i = 0; i < waited && !done; i++) begin
        @(posedge pclk);
        if (pready === 1'b1) done = 1'b1;
      end
      #4;
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      repeat (3) @(posedge pclk);
      #4 presetn = 1'b1;
      apb_read(ADDR_TABLE_ADDR, data);
      if (hit < 6 && data !== previous && data !== value) begin
        fail($sformatf("TABLE_ADDR 0x%08h after presetn, expected 0x%08h or 0x%08h", data, previous, value));
      end
      if (hit >= 6 && data !== previous) fail($sformatf("TABLE_ADDR 0x%08h after presetn during a read", data));
      previous = data;
    end
    register_shadow[64] = previous;
    check_configuration();
    apb_read_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
  endtask

  // bist from the pin during a stalled packet, reload, restart
  task automatic run_bist();
    logic [31:0] status;
    int started;

    stall_packet = 0;
    stall_after = 400;
    wait_stall();
    wait_until_cycle(stall_cycle + 100 > FRAME + 3000 ? stall_cycle + 100 : FRAME + 3000);
    #2;
    bist_start = 1'b1;
    started = now();
    fork
      begin
        wait_cycles(10);
        #2 bist_start = 1'b0;
        wait_until_cycle(started + 200);
        stall = 1'b0;
      end
      begin
        apb_read(ADDR_STATUS, status);
        if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h during BIST", status));
        apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
      end
    join

    // the abort word ends the packet, then nothing until reload
    while (packet_index == 0) begin
      @(posedge clk);
      if (now() > started + 5000) fail("no abort word");
    end
    stream_quiet = 1'b1;
    while (bist_done !== 1'b1) begin
      @(posedge clk);
      if (now() > started + 400000) fail("BIST did not finish");
    end
    if (bist_pass !== 1'b1) fail("bist_pass low");
    apb_read(ADDR_STATUS, status);
    if (status[5:1] !== 5'b11000) fail($sformatf("STATUS 0x%08h after BIST", status));
    apb_read_expect(ADDR_BIST_FAIL, 32'h0, 32'hFFFFFFFF);
    apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    table_loaded[0] = 1'b0;
    table_loaded[1] = 1'b0;
    control_shadow = '0;
    apb_file(2, 1'b1, 1'b0);
    apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    apb_file(1, 1'b0, 1'b0);
    apb_file(2, 1'b0, 1'b0);
    if (now() > 2 * FRAME - 1000) fail("reload after BIST too slow for the next frame");
    @(posedge clk);
    stream_quiet = 1'b0;
    check_configuration();
  endtask

  // disable in mid-frame, table access while busy, engine idle
  task automatic run_busy();
    logic [31:0] status;
    int disabled;
    logic [8:0] word;

    wait_until_cycle(2 * FRAME + 64 * LINE + 200);
    apb_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    disabled = now();
    word = table_address_shadow[8:0];
    apb_write_expect(ADDR_TABLE_DATA, ~table_shadow[table_address_shadow[12]][word], 1'b1);
    apb_read_expect(ADDR_TABLE_ADDR, 32'(table_address_shadow), 32'hFFFFFFFF);

    while (!(packet_index > 2 || (packet_index == 2 && packet_words >= 100))) begin
      @(posedge clk);
      if (now() > disabled + 20000) fail("no drain after disable");
    end
    apb_read_refused(ADDR_TABLE_DATA);

    do begin
      apb_read(ADDR_STATUS, status);
      if (status[0] && now() < disabled + 1000) fail("engine idle less than 1,024 cycles after disable");
      if (now() > disabled + 40000) fail("engine never idle after disable");
    end while (!status[0]);
    if (status[7:6] !== 2'b00) fail($sformatf("STATUS 0x%08h when idle", status));

    apb_write_expect(ADDR_TABLE_ADDR, 32'h1005, 1'b0);
    apb_read_expect(ADDR_TABLE_DATA, table_shadow[1][5], 32'hFFFFFFFF);
    apb_read_expect(ADDR_TABLE_ADDR, 32'h1006, 32'hFFFFFFFF);
    table_address_shadow = 13'h1006;
    apb_write_expect(ADDR_TABLE_DATA, table_shadow[1][6], 1'b0);
    apb_read_expect(ADDR_TABLE_ADDR, 32'h1007, 32'hFFFFFFFF);
  endtask

  // Set 1 is held until row 16 of frame 2 and then drained at full rate
  // while every pair streams, which is the peak power case.
  task automatic run_workload();
    wait_until_cycle(2 * FRAME + 16 * LINE);
    $display("FIGURE peak_from_ns %0d", $time);
    while (packet_index < 2) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (frame_index[p] != 2) fail($sformatf("pair %0d not in frame 2 when set 1 ended", p));
    end
    $display("FIGURE peak_to_ns %0d", $time);
    $display("set 1 drained in %0d cycles from row 16 of frame 2", now() - 2 * FRAME - 16 * LINE);
  endtask

  // other penalties between the frames after a restart
  task automatic run_penalties();
    wait_until_cycle(FRAME + 500);
    apb_write_expect(ADDR_PENALTY, 32'h00002807, 1'b0);
    check_configuration();
  endtask

  // error count of the short rows, then pairs 0 and 1 alone
  task automatic run_join();
    wait_until_cycle(JOIN_DISABLE);
    // the errors of a frame cut in row 0 count towards the next frame
    apb_read_expect(ADDR_PROTO_COUNT, 32'h07080807, 32'hFFFFFFFF);
    apb_write_expect(ADDR_CTRL, 32'h3, 1'b0);
  endtask

  // every register, no traffic
  task automatic run_regs();
    logic [11:0] unlisted [12] = '{12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h07C, 12'h0A0,
                                   12'h0FC, 12'h108, 12'h10C, 12'h200, 12'h800, 12'hFFC};
    logic [31:0] pattern;
    logic [31:0] data;
    logic error;
    logic [31:0] status;
    int started;

    check_reset_values();

    foreach (unlisted[i]) begin
      apb_access(1'b1, unlisted[i], 32'hFFFFFFFF, data, error);
      if (error !== 1'b1) fail($sformatf("write to unlisted 0x%03h without pslverr", unlisted[i]));
      apb_access(1'b0, unlisted[i], '0, data, error);
      if (error !== 1'b1) fail($sformatf("read of unlisted 0x%03h without pslverr", unlisted[i]));
    end
    check_reset_values();

    // read-only registers ignore writes
    for (int address = 0; address <= 12'h01C; address += 4) begin
      if (register_kind(12'(address)) == REG_READ_ONLY) begin
        apb_access(1'b1, 12'(address), 32'hFFFFFFFF, data, error);
        apb_read_expect(12'(address), register_reset(12'(address)), 32'hFFFFFFFF);
      end
    end

    // read-write registers
    for (int address = 0; address <= 12'h100; address += 4) begin
      if (register_kind(12'(address)) == REG_READ_WRITE) begin
        apb_write_expect(12'(address), 32'hFFFFFFFF, 1'b0);
        apb_read_expect(12'(address), register_mask(12'(address)), 32'hFFFFFFFF);
        pattern = 32'hA5C35A3C ^ (32'(address) * 32'h01010101);
        apb_write_expect(12'(address), pattern, 1'b0);
        apb_read_expect(12'(address), pattern & register_mask(12'(address)), 32'hFFFFFFFF);
      end
    end
    for (int address = 0; address <= 12'h100; address += 4) begin
      if (register_kind(12'(address)) == REG_READ_WRITE) apb_write_expect(12'(address), register_reset(12'(address)), 1'b0);
    end
    check_reset_values();

    // enable needs both tables
    apb_write_expect(ADDR_CTRL, 32'hF, 1'b1);
    apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    apb_file(1, 1'b0, 1'b1);
    apb_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b111) fail($sformatf("STATUS 0x%08h with tables loaded", status));

    // table readback, wrapping at the last word
    apb_write_expect(ADDR_TABLE_ADDR, 32'h0, 1'b0);
    for (int i = 0; i < 4; i++) apb_read_expect(ADDR_TABLE_DATA, table_shadow[0][i], 32'h0000FFFF);
    apb_write_expect(ADDR_TABLE_ADDR, 32'h11FD, 1'b0);
    for (int i = 0; i < 4; i++) apb_read_expect(ADDR_TABLE_DATA, table_shadow[1][(509 + i) % 512], 32'hFFFFFFFF);
    apb_read_expect(ADDR_TABLE_ADDR, 32'h1001, 32'hFFFFFFFF);

    // enable, disable, idle after 1,024 cycles
    apb_file(2, 1'b0, 1'b0);
    apb_read_expect(ADDR_CTRL, control_shadow, 32'hFFFFFFFF);
    apb_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    started = now();
    apb_read_refused(ADDR_TABLE_DATA);
    apb_read_expect(ADDR_TABLE_ADDR, 32'h1001, 32'hFFFFFFFF);
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) fail($sformatf("STATUS 0x%08h right after disable", status));
    wait_until_cycle(started + 1500);
    apb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS 0x%08h 1,500 cycles after disable", status));
    apb_read_expect(ADDR_TABLE_DATA, table_shadow[1][1], 32'hFFFFFFFF);

    // bist from the register wins over the enable bits of the same write
    apb_write_expect(ADDR_CTRL, 32'h10F, 1'b0);
    started = now();
    apb_read(ADDR_STATUS, status);
    if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h during BIST", status));
    while (bist_done !== 1'b1) begin
      @(posedge clk);
      if (now() > started + 400000) fail("BIST did not finish");
    end
    if (bist_pass !== 1'b1) fail("bist_pass low");
    apb_read(ADDR_STATUS, status);
    if (status[5:1] !== 5'b11000) fail($sformatf("STATUS 0x%08h after BIST", status));
    apb_read_expect(ADDR_BIST_FAIL, 32'h0, 32'hFFFFFFFF);
    apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    apb_write_expect(ADDR_CTRL, 32'hF, 1'b1);

    // pin start at every clk cycle of a table access, each must start a run
    for (int delay = 0; delay < 16; delay++) begin
      fork
        apb_access(1'b0, ADDR_TABLE_DATA, '0, data, error);
        begin
          @(posedge pclk);
          wait_cycles(delay);
          #2 bist_start = 1'b1;
          started = now();
        end
      join
      while (bist_done !== 1'b0) begin
        @(posedge clk);
        if (now() > started + 100) fail($sformatf("BIST not started by the pin %0d cycles into a table access", delay));
      end
      #2 bist_start = 1'b0;
      while (bist_done !== 1'b1) begin
        @(posedge clk);
        if (now() > started + 400000) fail("BIST did not finish");
      end
      if (bist_pass !== 1'b1) fail("bist_pass low");
      wait_cycles(20);
    end
    wait_cycles(2000);
  endtask

  // core reset alone
  task automatic core_reset();
    @(posedge clk);
    #2 rst_n = 1'b0;
    wait_cycles(20);
    #2 rst_n = 1'b1;
    reset_shadows();
  endtask

  // one row on every pixel port, and a back-to-back pair after column extra_after
  task automatic send_row(input int frame, input int y, input bit sof, input int extra_after);
    for (int p = 0; p < 4; p++) fill_row(p, frame, y);
    for (int x = 0; x < 256; x++) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        pix_valid[p] <= 1'b1;
        pix_sol[p] <= x == 0;
        pix_sof[p] <= sof && x == 0;
        pix_data[p] <= row_data[p][x];
      end
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        pix_valid[p] <= x == extra_after;
        pix_sol[p] <= 1'b0;
        pix_sof[p] <= 1'b0;
        pix_data[p] <= 16'hFFFF;
      end
    end
    @(posedge clk);
    for (int p = 0; p < 4; p++) pix_valid[p] <= 1'b0;
    wait_cycles(LINE - 513);
  endtask

  // Frames cut between rows and by a disable, then a core reset with the
  // penalties away from their reset values, pixels while disabled, BIST from
  // the pin in the first cycle after a second core reset, and a reload that
  // leaves the penalties at their reset values for the first frame.
  task automatic run_restart();
    logic [31:0] status;
    int started;

    apb_file(0, 1'b0, 1'b0);
    apb_write_expect(ADDR_PENALTY, 32'h00002809, 1'b0);
    stall = 1'b1;

    // frame cut between rows, then a frame with one error cut by a disable
    for (int y = 0; y < 6; y++) send_row(5, y, y == 0, -1);
    send_row(6, 0, 1'b1, -1);
    send_row(6, 1, 1'b0, 100);
    send_row(6, 2, 1'b0, -1);
    apb_write_expect(ADDR_CTRL, 32'h0, 1'b0);
    wait_cycles(3000);
    apb_read_expect(ADDR_PROTO_COUNT, 32'h01010101, 32'hFFFFFFFF);
    apb_write_expect(ADDR_CTRL, 32'hF, 1'b0);
    wait_cycles(100);

    // the reset disables every pair, so pixels must not reach the stream
    core_reset();
    stall = 1'b0;
    stream_quiet = 1'b1;
    wait_cycles(20);
    for (int y = 0; y < 6; y++) send_row(7, y, y == 0, -1);
    send_row(8, 0, 1'b1, -1);
    wait_cycles(3000);
    apb_read_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    apb_read_expect(ADDR_PROTO_COUNT, 32'h0, 32'hFFFFFFFF);

    // pin in the first cycle after the core's release, which its reset
    // synchronizer gives on the second edge
    core_reset();
    wait_cycles(2);
    #2 bist_start = 1'b1;
    started = edges;
    wait_cycles(10);
    #2 bist_start = 1'b0;
    while (bist_done !== 1'b1) begin
      @(posedge clk);
      if (edges > started + 12000) fail("BIST did not finish");
    end
    if (bist_pass !== 1'b1) fail("bist_pass low");
    apb_read(ADDR_STATUS, status);
    if (status[5:1] !== 5'b11000) fail($sformatf("STATUS 0x%08h after BIST", status));
    apb_read_expect(ADDR_BIST_FAIL, 32'h0, 32'hFFFFFFFF);
    stream_quiet = 1'b0;

    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[2 * i][11:0] != ADDR_PENALTY) apb_write_expect(setup_words[2 * i][11:0], setup_words[2 * i + 1], 1'b0);
    end
    check_configuration();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "smoke": run = RUN_SMOKE;
      "workload": run = RUN_WORKLOAD;
      "skew": run = RUN_SKEW;
      "late": run = RUN_LATE;
      "missing": run = RUN_MISSING;
      "gap": run = RUN_GAP;
      "protocol": run = RUN_PROTOCOL;
      "resets": run = RUN_RESETS;
      "bist": run = RUN_BIST;
      "busy": run = RUN_BUSY;
      "regs": run = RUN_REGS;
      "restart": run = RUN_RESTART;
      default: begin
        fail("unknown test");
      end
    endcase
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    load_files();
    reset_shadows();
    reset_all();

    // register checks from reset, before any frame
    if (run == RUN_REGS) begin
      limit_cycles = 2000000;
      start_edge = edges;
      traffic = 1'b1;
      run_regs();
      traffic = 1'b0;
    end

    if (run == RUN_RESTART) run_restart();
    else apb_file(0, 1'b0, 1'b0);
    start_traffic();
    case (run)
      RUN_RESETS: run_resets();
      RUN_BIST: run_bist();
      RUN_BUSY: run_busy();
      RUN_WORKLOAD: run_workload();
      RUN_RESTART: run_penalties();
      RUN_REGS: run_join();
      default: ;
    endcase
    wait_stream_end();
    check_counters();
    check_rates(run == RUN_WORKLOAD || run == RUN_SKEW || run == RUN_LATE);

    if (!failed) $display("BENCH PASS");
    $finish(0);
  end

endmodule
