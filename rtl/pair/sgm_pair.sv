module sgm_pair import sgm_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] pix_data,
  input  logic pix_valid,
  input  logic pix_sof,
  input  logic pix_sol,
  input  logic [1:0] pair_id,
  input  logic res_in_valid,
  input  logic [RESULT_BITS-1:0] res_in_data,
  output logic res_out_valid,
  output logic [RESULT_BITS-1:0] res_out_data,
  input  logic cmd_in_valid,
  input  logic [COMMAND_BITS-1:0] cmd_in_data,
  output logic cmd_out_valid,
  output logic [COMMAND_BITS-1:0] cmd_out_data,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // cycles from a token leaving pair_input to its centre leaving winner_select
  localparam int LINE_LATENCY = 2;
  localparam int CENSUS_LATENCY = 1;
  localparam int COST_LATENCY = 3;
  localparam int AGGREGATE_LATENCY = (T2B_LATENCY > L2R_LATENCY) ? T2B_LATENCY : L2R_LATENCY;
  localparam int WINNER_LATENCY = 10;
  localparam int CENTRE_LATENCY = COST_LATENCY + AGGREGATE_LATENCY + WINNER_LATENCY;
  localparam int PIPELINE_LATENCY = LINE_LATENCY + CENSUS_LATENCY + CENTRE_LATENCY;
  localparam int SIDE_STAGES = LINE_LATENCY + CENSUS_LATENCY + COST_LATENCY;
  localparam int CENSUS_STAGE = LINE_LATENCY + CENSUS_LATENCY - 1;
  localparam int PRE_STAGE = SIDE_STAGES - 6;
  localparam int COST_STAGE = SIDE_STAGES - 1;

  // row ends reach the picker one or two cycles after the last centre of the row
  localparam int EVENT_SLOTS = (PIPELINE_LATENCY + 3) / 2;
  localparam int DRAIN_CYCLES = 2 * EVENT_SLOTS + 4;
  localparam int QUIET_CYCLES = 3;

  typedef struct packed {
    logic valid;
    logic centre;
    logic first;
    logic restart;
    logic row_start;
    logic signature;
    logic [7:0] column;
  } side_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] value;
  } event_t;

  logic reset_n;
  logic slot_phase;
  logic pipeline_clock;
  logic pipeline_enable;
  logic [5:0] drain_count;

  logic cfg_enable;
  logic [5:0] cfg_p1;
  logic [5:0] cfg_p2;
  logic [6:0] cfg_uniqueness;
  logic [7:0] cfg_threshold;
  logic bist_start;
  logic own_valid;
  logic [RESULT_BITS-1:0] own_data;
  logic bist_result_valid;
  logic [3:0] bist_fail;

  logic token_valid;
  logic [7:0] token_column;
  logic [6:0] token_row;
  logic [15:0] token_pair;
  event_t token_event;

  logic line_valid;
  logic [63:0] line_rows;
  logic [15:0] line_pair;
  logic line_men;
  logic line_wen;
  logic line_ren;
  logic [7:0] line_addr;
  logic [63:0] line_din;
  logic [63:0] line_dout;

  logic census_valid;
  logic [23:0] census_left;
  logic [23:0] census_right;
  logic [7:0] census_centre;

  side_t side_entry;
  side_t side [SIDE_STAGES];

  logic cost_valid;
  logic [COST_VECTOR_BITS-1:0] cost;
  logic aggregate_valid;
  logic l2r_valid;
  logic [PATH_VECTOR_BITS-1:0] l2r_path;
  logic t2b_valid;
  logic [PATH_VECTOR_BITS-1:0] t2b_path;
  logic t2b_men;
  logic t2b_wen;
  logic t2b_ren;
  logic [7:0] t2b_addr;
  logic [T2B_WORD_BITS-1:0] t2b_wdata;
  logic [T2B_WORD_BITS-1:0] t2b_rdata;

  logic winner_valid;
  logic [DISP_BITS-1:0] winner_disparity;
  logic winner_unique;
  logic [CENTRE_LATENCY-1:0] centre_delay;
  logic [7:0] pixel_delay [CENTRE_LATENCY];

  event_t event_delay [EVENT_SLOTS];
  event_t picker_event;

  logic memory_quiet;
  logic launch;
  logic line_request;
  logic t2b_request;
  logic [1:0] march_delay;
  logic march_start;
  logic march_running;
  logic march_complete;
  logic [1:0] quiet_count;
  logic [3:0] march_busy;
  logic [3:0] march_done;
  logic [3:0] march_fail;
  logic [3:0] bist_en;
  logic [3:0] bist_men;
  logic [3:0] bist_wen;
  logic [3:0] bist_ren;
  logic [7:0] bist_addr [4];
  logic [3:0] bist_data;
  logic [63:0] macro_dout [4];

  // partition reset and slot phase
  reset_sync u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // chain ports and configuration
  pair_chain u_chain (
    .clk(clk),
    .rst_n(reset_n),
    .pair_id(pair_id),
    .res_in_valid(res_in_valid),
    .res_in_data(res_in_data),
    .res_out_valid(res_out_valid),
    .res_out_data(res_out_data),
    .own_valid(own_valid),
    .own_data(own_data),
    .bist_result_valid(bist_result_valid),
    .bist_fail(bist_fail),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_data(cmd_in_data),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_data(cmd_out_data),
    .cfg_enable(cfg_enable),
    .cfg_p1(cfg_p1),
    .cfg_p2(cfg_p2),
    .cfg_uniqueness(cfg_uniqueness),
    .cfg_threshold(cfg_threshold),
    .bist_start(bist_start)
  );

  // pixel port
  pair_input u_input (
    .clk(clk),
    .rst_n(reset_n),
    .slot_phase(slot_phase),
    .enable(cfg_enable),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_sol(pix_sol),
    .token_valid(token_valid),
    .token_column(token_column),
    .token_row(token_row),
    .token_pair(token_pair),
    .event_kind(token_event.kind),
    .event_value(token_event.value)
  );

  // the pipeline clock runs while the pair is enabled, drains or is tested
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= '0;
    end else if (token_valid || (token_event.kind != '0)) begin
      drain_count <= 6'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign pipeline_enable = cfg_enable || token_valid || (token_event.kind != '0) || (drain_count != '0) || memory_quiet;

  clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(pipeline_clock)
  );

  // line buffer and census
  line_buffer u_line (
    .clk(pipeline_clock),
    .rst_n(reset_n),
    .slot_phase(slot_phase),
    .in_valid(token_valid),
    .in_column(token_column),
    .in_pair(token_pair),
    .out_valid(line_valid),
    .out_rows(line_rows),
    .out_pair(line_pair),
    .mem_men(line_men),
    .mem_wen(line_wen),
    .mem_ren(line_ren),
    .mem_addr(line_addr),
    .mem_din(line_din),
    .mem_dout(line_dout)
  );

  census5x5 u_census (
    .clk(pipeline_clock),
    .rst_n(reset_n),
    .in_valid(line_valid),
    .in_rows(line_rows),
    .in_pair(line_pair),
    .out_valid(census_valid),
    .out_left(census_left),
    .out_right(census_right),
    .out_centre(census_centre)
  );

  // centre flags of each token, the pair at (x, y) completes centre (x - 2, y - 2)
  assign side_entry.valid = token_valid;
  assign side_entry.centre = (token_column >= 8'd4) && (token_row >= 7'd4);
  assign side_entry.first = (token_column == 8'd4);
  assign side_entry.restart = (token_row == 7'd4);
  assign side_entry.row_start = (token_column == 8'd0);
  assign side_entry.signature = (token_column >= 8'd4);
  assign side_entry.column = token_column - 8'd2;

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < SIDE_STAGES; stage++) begin
        side[stage] <= '0;
      end
    end else begin
      side[0] <= side_entry;
      for (int stage = 1; stage < SIDE_STAGES; stage++) begin
        side[stage] <= side[stage-1];
      end
    end
  end

  // matching cost and aggregation
  hamming_cost u_cost (
    .clk(pipeline_clock),
    .rst_n(reset_n),
    .in_valid(census_valid),
    .in_row_start(side[CENSUS_STAGE].row_start),
    .in_signature_valid(side[CENSUS_STAGE].signature),
    .in_left(census_left),
    .in_right(census_right),
    .out_valid(cost_valid),
    .out_cost(cost)
  );

  assign aggregate_valid = cost_valid && side[COST_STAGE].centre;

  aggregate_l2r u_l2r (
    .clk(pipeline_clock),
    .rst_n(reset_n),
    .in_valid(aggregate_valid),
    .in_first(side[COST_STAGE].first),
    .in_cost(cost),
    .p1(cfg_p1),
    .p2(cfg_p2),
    .out_valid(l2r_valid),
    .out_path(l2r_path)
  );

  aggregate_t2b u_t2b (
    .clk(pipeline_clock),
    .rst_n(reset_n),
    .pre_valid(side[PRE_STAGE].valid && side[PRE_STAGE].centre),
    .pre_column(side[PRE_STAGE].column),
    .in_valid(aggregate_valid),
    .in_restart(side[COST_STAGE].restart),
    .in_column(side[COST_STAGE].column),
    .in_cost(cost),
    .p1(cfg_p1),
    .p2(cfg_p2),
    .out_valid(t2b_valid),
    .out_path(t2b_path),
    .mem_men(t2b_men),
    .mem_wen(t2b_wen),
    .mem_ren(t2b_ren),
    .mem_addr(t2b_addr),
    .mem_wdata(t2b_wdata),
    .mem_rdata(t2b_rdata)
  );

  // winner and picker
  winner_select u_winner (
    .clk(pipeline_clock),
    .rst_n(reset_n),
    .l2r_valid(l2r_valid),
    .l2r_path(l2r_path),
    .t2b_valid(t2b_valid),
    .t2b_path(t2b_path),
    .uniqueness(cfg_uniqueness),
    .out_valid(winner_valid),
    .out_disparity(winner_disparity),
    .out_unique(winner_unique)
  );

  // the centre pixel and its flag travel beside the cost
  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      centre_delay <= '0;
    end else begin
      centre_delay <= {centre_delay[CENTRE_LATENCY-2:0], census_valid && side[CENSUS_STAGE].centre};
    end
  end

  always_ff @(posedge pipeline_clock) begin
    pixel_delay[0] <= census_centre;
    for (int stage = 1; stage < CENTRE_LATENCY; stage++) begin
      pixel_delay[stage] <= pixel_delay[stage-1];
    end
  end

  // row ends and frame ends move once per slot
  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < EVENT_SLOTS; stage++) begin
        event_delay[stage] <= '0;
      end
    end else if (!slot_phase) begin
      event_delay[0] <= token_event;
      for (int stage = 1; stage < EVENT_SLOTS; stage++) begin
        event_delay[stage] <= event_delay[stage-1];
      end
    end
  end

  always_comb begin
    picker_event = event_delay[EVENT_SLOTS-1];
    if (!slot_phase) begin
      picker_event.kind = '0;
    end
  end

  stripe_picker u_picker (
    .clk(clk),
    .rst_n(reset_n),
    .pair_id(pair_id),
    .threshold(cfg_threshold),
    .in_valid(winner_valid),
    .in_disparity(winner_disparity),
    .in_unique(winner_unique),
    .in_pixel(pixel_delay[CENTRE_LATENCY-1]),
    .event_kind(picker_event.kind),
    .event_value(picker_event.value),
    .own_valid(own_valid),
    .own_data(own_data)
  );

  // memory test: the functional side goes quiet before the march and stays
  // quiet a few cycles after it, so no access is next to an A_BIST_EN change
  assign launch = bist_start && !memory_quiet;
  assign march_complete = march_running && (march_done == 4'hf) && (march_busy == 4'h0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_quiet <= 1'b0;
      march_delay <= 2'b00;
      march_running <= 1'b0;
      quiet_count <= 2'd0;
      bist_result_valid <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      march_delay <= {march_delay[0], launch};
      bist_result_valid <= 1'b0;
      if (launch) begin
        memory_quiet <= 1'b1;
      end else if (quiet_count == 2'd1) begin
        memory_quiet <= 1'b0;
      end
      if (march_start) begin
        march_running <= 1'b1;
      end else if (march_complete) begin
        march_running <= 1'b0;
        bist_result_valid <= 1'b1;
        bist_fail <= march_fail;
      end
      if (march_complete) begin
        quiet_count <= 2'(QUIET_CYCLES);
      end else if (quiet_count != 2'd0) begin
        quiet_count <= quiet_count - 2'd1;
      end
    end
  end

  assign march_start = march_delay[1];

  // engines in result order: line buffer, T2B 0, T2B 1, T2B 2
  for (genvar macro = 0; macro < 4; macro++) begin : g_march
    mbist_march #(
      .ADDR_BITS(8),
      .DATA_BITS(64)
    ) u_march (
      .clk(clk),
      .rst_n(reset_n),
      .start(march_start),
      .busy(march_busy[macro]),
      .done(march_done[macro]),
      .fail(march_fail[macro]),
      .bist_en(bist_en[macro]),
      .bist_men(bist_men[macro]),
      .bist_wen(bist_wen[macro]),
      .bist_ren(bist_ren[macro]),
      .bist_addr(bist_addr[macro]),
      .bist_data(bist_data[macro]),
      .bist_read(macro_dout[macro])
    );
  end

  // macros, functional requests held off while the march owns them
  assign line_request = line_men && !memory_quiet;
  assign t2b_request = t2b_men && !memory_quiet;

  sram_256x64 u_line_memory (
    .clk(pipeline_clock),
    .men(line_request),
    .wen(line_wen),
    .ren(line_ren),
    .addr(line_addr),
    .din(line_din),
    .dout(macro_dout[0]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[0]),
    .bist_data(bist_data[0])
  );

  assign line_dout = macro_dout[0];

  for (genvar part = 0; part < 3; part++) begin : g_t2b_memory
    sram_256x64 u_memory (
      .clk(pipeline_clock),
      .men(t2b_request),
      .wen(t2b_wen),
      .ren(t2b_ren),
      .addr(t2b_addr),
      .din(t2b_wdata[64*part +: 64]),
      .dout(macro_dout[part+1]),
      .bist_en(bist_en[part+1]),
      .bist_men(bist_men[part+1]),
      .bist_wen(bist_wen[part+1]),
      .bist_ren(bist_ren[part+1]),
      .bist_addr(bist_addr[part+1]),
      .bist_data(bist_data[part+1])
    );

    assign t2b_rdata[64*part +: 64] = macro_dout[part+1];
  end

  // chains are stitched after synthesis
  assign scan_out = 8'd0;

  // checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(t2b_men && t2b_ren && slot_phase))
    else $error("sgm_pair: T2B read outside phase 0");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(t2b_men && t2b_wen && !slot_phase))
    else $error("sgm_pair: T2B write outside phase 1");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !((line_request || t2b_request) && (bist_en != 4'd0)))
    else $error("sgm_pair: functional access while a macro is on its BIST port");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) winner_valid == centre_delay[CENTRE_LATENCY-1])
    else $error("sgm_pair: centre pixel out of step with the winner");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(own_valid && $past(own_valid)))
    else $error("sgm_pair: own words closer than one slot");

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) $countones({own_valid, $past(own_valid, 1), $past(own_valid, 2), $past(own_valid, 3), $past(own_valid, 4), $past(own_valid, 5), $past(own_valid, 6), $past(own_valid, 7)}) <= 4)
    else $error("sgm_pair: more than four own words in eight cycles");
  /* verilator lint_on SYNCASYNCNET */

endmodule
