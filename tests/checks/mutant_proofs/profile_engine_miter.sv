module profile_engine_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  input  logic [39:0]  res_data,
  input  logic [3:0]   pair_enable,
  input  logic [16:0]  set_window,
  input  logic [8:0]   min_points,
  input  logic [127:0] cal_a,
  input  logic [127:0] cal_b,
  input  logic [127:0] cal_c,
  input  logic [63:0]  rail_rs,
  input  logic [63:0]  rail_gf,
  input  logic [63:0]  rail_org,
  input  logic [7:0]   rail_shift,
  input  logic         table_request,
  input  logic         table_write,
  input  logic         table_select,
  input  logic [8:0]   table_address,
  input  logic [31:0]  table_write_data,
  input  logic         bist_start,
  input  logic         m_axis_tready
);

  logic started = 1'b0;
  logic bist_busy [2];
  logic bist_done [2];

  profile_engine u_original (
    .table_done      (),
    .table_read_data (),
    .bist_busy       (bist_busy[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (),
    .pair_bist_valid (),
    .pair_bist_pair  (),
    .pair_bist_fail  (),
    .engine_empty    (),
    .banks_busy      (),
    .drop_count      (),
    .proto_count     (),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tlast    (),
    .*
  );

  profile_engine_mutant u_mutant (
    .table_done      (),
    .table_read_data (),
    .bist_busy       (bist_busy[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (),
    .pair_bist_valid (),
    .pair_bist_pair  (),
    .pair_bist_fail  (),
    .engine_empty    (),
    .banks_busy      (),
    .drop_count      (),
    .proto_count     (),
    .m_axis_tdata    (),
    .m_axis_tvalid   (),
    .m_axis_tlast    (),
    .*
  );

  // reset asserted until the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the changed term, and the outputs it drives
  always_comb begin
    assert (u_original.all_finished == u_mutant.all_finished);
    assert (bist_busy[0] == bist_busy[1]);
    assert (bist_done[0] == bist_done[1]);
  end

  // invariants for induction
  // a finished engine is idle with bist_en low, and nothing restarts it but a
  // new request, which clears every finished flag two cycles before the
  // engines see their start.
  always_comb begin
    assert (u_original.start_delay != 2'b11);
    if (!u_original.bist_busy) begin
      assert (u_original.start_delay == 2'b00);
      assert (u_original.engine_busy == 4'h0);
    end
    if (u_original.start_delay != 2'b00) begin
      assert (u_original.engine_finished == 4'h0);
      assert (u_original.engine_seen == 4'h0);
      assert (u_original.engine_busy == 4'h0);
    end
    assert ((u_original.engine_finished & ~u_original.engine_done) == 4'h0);
  end

  // both copies in step
  always_comb begin
    assert (u_original.start_delay == u_mutant.start_delay);
    assert (u_original.engine_seen == u_mutant.engine_seen);
    assert (u_original.engine_finished == u_mutant.engine_finished);
    assert (u_original.quiet_count == u_mutant.quiet_count);
  end

  march_checks u_range_checks (
    .state          (u_original.u_range_bist.state),
    .busy           (u_original.u_range_bist.busy),
    .done           (u_original.u_range_bist.done),
    .bist_en        (u_original.u_range_bist.bist_en),
    .element        (u_original.u_range_bist.element),
    .second         (u_original.u_range_bist.second),
    .bist_addr      (u_original.u_range_bist.bist_addr),
    .mutant_state   (u_mutant.u_range_bist.state),
    .mutant_busy    (u_mutant.u_range_bist.busy),
    .mutant_done    (u_mutant.u_range_bist.done),
    .mutant_bist_en (u_mutant.u_range_bist.bist_en),
    .mutant_element (u_mutant.u_range_bist.element),
    .mutant_second  (u_mutant.u_range_bist.second),
    .mutant_addr    (u_mutant.u_range_bist.bist_addr)
  );

  march_checks u_template_checks (
    .state          (u_original.u_template_bist.state),
    .busy           (u_original.u_template_bist.busy),
    .done           (u_original.u_template_bist.done),
    .bist_en        (u_original.u_template_bist.bist_en),
    .element        (u_original.u_template_bist.element),
    .second         (u_original.u_template_bist.second),
    .bist_addr      (u_original.u_template_bist.bist_addr),
    .mutant_state   (u_mutant.u_template_bist.state),
    .mutant_busy    (u_mutant.u_template_bist.busy),
    .mutant_done    (u_mutant.u_template_bist.done),
    .mutant_bist_en (u_mutant.u_template_bist.bist_en),
    .mutant_element (u_mutant.u_template_bist.element),
    .mutant_second  (u_mutant.u_template_bist.second),
    .mutant_addr    (u_mutant.u_template_bist.bist_addr)
  );

  march_checks u_bank0_checks (
    .state          (u_original.u_bank0_bist.state),
    .busy           (u_original.u_bank0_bist.busy),
    .done           (u_original.u_bank0_bist.done),
    .bist_en        (u_original.u_bank0_bist.bist_en),
    .element        (u_original.u_bank0_bist.element),
    .second         (u_original.u_bank0_bist.second),
    .bist_addr      (u_original.u_bank0_bist.bist_addr),
    .mutant_state   (u_mutant.u_bank0_bist.state),
    .mutant_busy    (u_mutant.u_bank0_bist.busy),
    .mutant_done    (u_mutant.u_bank0_bist.done),
    .mutant_bist_en (u_mutant.u_bank0_bist.bist_en),
    .mutant_element (u_mutant.u_bank0_bist.element),
    .mutant_second  (u_mutant.u_bank0_bist.second),
    .mutant_addr    (u_mutant.u_bank0_bist.bist_addr)
  );

  march_checks u_bank1_checks (
    .state          (u_original.u_bank1_bist.state),
    .busy           (u_original.u_bank1_bist.busy),
    .done           (u_original.u_bank1_bist.done),
    .bist_en        (u_original.u_bank1_bist.bist_en),
    .element        (u_original.u_bank1_bist.element),
    .second         (u_original.u_bank1_bist.second),
    .bist_addr      (u_original.u_bank1_bist.bist_addr),
    .mutant_state   (u_mutant.u_bank1_bist.state),
    .mutant_busy    (u_mutant.u_bank1_bist.busy),
    .mutant_done    (u_mutant.u_bank1_bist.done),
    .mutant_bist_en (u_mutant.u_bank1_bist.bist_en),
    .mutant_element (u_mutant.u_bank1_bist.element),
    .mutant_second  (u_mutant.u_bank1_bist.second),
    .mutant_addr    (u_mutant.u_bank1_bist.bist_addr)
  );

endmodule

module march_checks (
  input logic [2:0] state,
  input logic       busy,
  input logic       done,
  input logic       bist_en,
  input logic [2:0] element,
  input logic       second,
  input logic [8:0] bist_addr,
  input logic [2:0] mutant_state,
  input logic       mutant_busy,
  input logic       mutant_done,
  input logic       mutant_bist_en,
  input logic [2:0] mutant_element,
  input logic       mutant_second,
  input logic [8:0] mutant_addr
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ENABLE = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] DISABLE = 3'd4;
  localparam logic [2:0] FINISH = 3'd6;

  // busy from start to FINISH, bist_en from ENABLE to DISABLE, done only in IDLE
  always_comb begin
    assert (state <= FINISH);
    assert (busy == (state != IDLE));
    assert (bist_en == (state == ENABLE || state == MARCH || state == DISABLE));
    assert (!done || state == IDLE);
  end

  always_comb begin
    assert (state == mutant_state);
    assert (busy == mutant_busy);
    assert (done == mutant_done);
    assert (bist_en == mutant_bist_en);
    assert (element == mutant_element);
    assert (second == mutant_second);
    assert (bist_addr == mutant_addr);
  end

endmodule
