module winner_select import sgm_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic l2r_valid,
  input  logic [PATH_VECTOR_BITS-1:0] l2r_path,
  input  logic t2b_valid,
  input  logic [PATH_VECTOR_BITS-1:0] t2b_path,
  input  logic [6:0] uniqueness,
  output logic out_valid,
  output logic [DISP_BITS-1:0] out_disparity,
  output logic out_unique
);

  localparam int LANES = 32;
  localparam int INDEX_BITS = 5;
  localparam int SKEW = T2B_LATENCY - L2R_LATENCY;
  localparam int DELAY = (SKEW < 0) ? -SKEW : SKEW;
  localparam int HOLDS = (DELAY + 1) / 2;
  localparam int STAGES = 10;
  localparam logic [SUM_BITS-1:0] NONE = '1;
  localparam logic [INDEX_BITS-1:0] LAST_LANE = INDEX_BITS'(DISPARITIES - 1);

  logic early_valid;
  logic [PATH_VECTOR_BITS-1:0] early_path;
  logic [PATH_VECTOR_BITS-1:0] early_aligned;
  logic late_valid;
  logic [PATH_VECTOR_BITS-1:0] late_path;
  logic [PATH_VECTOR_BITS-1:0] l2r_aligned;
  logic [PATH_VECTOR_BITS-1:0] t2b_aligned;

  logic [STAGES-1:0] valid_delay;
  logic [SUM_BITS-1:0] sum_first [LANES];
  logic [SUM_BITS-1:0] sum_second [LANES];

  logic [SUM_BITS-1:0] best_value [2];
  logic [INDEX_BITS-1:0] best_index [2];
  logic [INDEX_BITS-1:0] winner_next;
  logic [SUM_BITS-1:0] winner_cost_next;
  logic [LANES-1:0] outside_next;
  logic [INDEX_BITS-1:0] winner;
  logic [SUM_BITS-1:0] winner_cost;
  logic [LANES-1:0] outside;

  logic [SUM_BITS-1:0] other_value [8];
  logic [SUM_BITS-1:0] lower_cost;
  logic [SUM_BITS-1:0] upper_cost;
  logic [SUM_BITS-1:0] centre;
  logic [INDEX_BITS-1:0] winner_delay [6];
  logic [5:0] edge_delay;

  logic [SUM_BITS-1:0] second_best;
  logic [SUM_BITS-1:0] least;
  logic negative;
  logic [SUM_BITS-1:0] magnitude;
  logic [SUM_BITS:0] curvature;
  logic [SUM_BITS-1:0] near_gap;

  logic [3:0] negative_delay;
  logic [3:0] zero_delay;
  logic [3:0] exact_delay;
  logic [3:0] unique_delay;
  logic [SUM_BITS:0] divisor [3];
  logic [10:0] remainder [3];
  logic [2:0] quotient [3];
  logic [2:0] quotient_final;
  logic [3:0] fraction;
  logic [DISP_BITS-1:0] base;

  // line the earlier path up with the later one
  if (SKEW >= 0) begin : g_l2r_early
    assign early_valid = l2r_valid;
    assign early_path = l2r_path;
    assign late_valid = t2b_valid;
    assign late_path = t2b_path;
    assign l2r_aligned = early_aligned;
    assign t2b_aligned = late_path;
  end else begin : g_t2b_early
    assign early_valid = t2b_valid;
    assign early_path = t2b_path;
    assign late_valid = l2r_valid;
    assign late_path = l2r_path;
    assign l2r_aligned = late_path;
    assign t2b_aligned = early_aligned;
  end

  // tokens come two cycles apart, so each hold register covers two cycles
  if (DELAY == 0) begin : g_no_delay
    assign early_aligned = early_path;
  end else begin : g_delay
    logic [PATH_VECTOR_BITS-1:0] hold [HOLDS];
    logic [2*HOLDS-1:0] early_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        early_delay <= '0;
      end else begin
        early_delay <= {early_delay[2*HOLDS-2:0], early_valid};
      end
    end

    always_ff @(posedge clk) begin
      if (early_valid) begin
        hold[0] <= early_path;
      end
      for (int stage = 1; stage < HOLDS; stage++) begin
        if (early_delay[2*stage-1]) begin
          hold[stage] <= hold[stage-1];
        end
      end
    end

    assign early_aligned = hold[HOLDS-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[STAGES-2:0], late_valid};
    end
  end

  // sums, kept for two slots
  always_ff @(posedge clk) begin
    if (late_valid) begin
      for (int d = 0; d < LANES; d++) begin
        if (d < DISPARITIES) begin
          sum_first[d] <= {1'b0, l2r_aligned[PATH_BITS*d +: PATH_BITS]} + {1'b0, t2b_aligned[PATH_BITS*d +: PATH_BITS]};
        end else begin
          sum_first[d] <= NONE;
        end
      end
    end
    if (valid_delay[1]) begin
      sum_second <= sum_first;
    end
  end

  // least sum: 32 to 8 to 2 in one cycle, ties to the lower lane
  for (genvar level = 0; level < 2; level++) begin : g_best_level
    localparam int NODES = (level == 0) ? 8 : 2;
    logic [SUM_BITS-1:0] value_in [4*NODES];
    logic [INDEX_BITS-1:0] index_in [4*NODES];
    logic [SUM_BITS-1:0] value_out [NODES];
    logic [INDEX_BITS-1:0] index_out [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic [5:0] order;
      logic [3:0] pick;

      assign order[0] = value_in[4*node] <= value_in[4*node+1];
      assign order[1] = value_in[4*node] <= value_in[4*node+2];
      assign order[2] = value_in[4*node] <= value_in[4*node+3];
      assign order[3] = value_in[4*node+1] <= value_in[4*node+2];
      assign order[4] = value_in[4*node+1] <= value_in[4*node+3];
      assign order[5] = value_in[4*node+2] <= value_in[4*node+3];

      assign pick[0] = order[0] && order[1] && order[2];
      assign pick[1] = !order[0] && order[3] && order[4];
      assign pick[2] = !order[1] && !order[3] && order[5];
      assign pick[3] = !order[2] && !order[4] && !order[5];

      assign value_out[node] = ({SUM_BITS{pick[0]}} & value_in[4*node])
                             | ({SUM_BITS{pick[1]}} & value_in[4*node+1])
                             | ({SUM_BITS{pick[2]}} & value_in[4*node+2])
                             | ({SUM_BITS{pick[3]}} & value_in[4*node+3]);
      assign index_out[node] = ({INDEX_BITS{pick[0]}} & index_in[4*node])
                             | ({INDEX_BITS{pick[1]}} & index_in[4*node+1])
                             | ({INDEX_BITS{pick[2]}} & index_in[4*node+2])
                             | ({INDEX_BITS{pick[3]}} & index_in[4*node+3]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_best_leaf
    assign g_best_level[0].value_in[lane] = sum_first[lane];
    assign g_best_level[0].index_in[lane] = INDEX_BITS'(lane);
  end

  assign g_best_level[1].value_in = g_best_level[0].value_out;
  assign g_best_level[1].index_in = g_best_level[0].index_out;

  always_ff @(posedge clk) begin
    best_value <= g_best_level[1].value_out;
    best_index <= g_best_level[1].index_out;
  end

  // winner, and the lanes outside its neighbours
  assign winner_next = (best_value[0] <= best_value[1]) ? best_index[0] : best_index[1];
  assign winner_cost_next = (best_value[0] <= best_value[1]) ? best_value[0] : best_value[1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_outside
    logic [INDEX_BITS:0] distance_up;
    logic [INDEX_BITS:0] distance_down;

    assign distance_up = {1'b0, winner_next} - (INDEX_BITS+1)'(lane);
    assign distance_down = (INDEX_BITS+1)'(lane) - {1'b0, winner_next};
    assign outside_next[lane] = !distance_up[INDEX_BITS] ? (distance_up > 'd1) : (distance_down > 'd1);
  end

  always_ff @(posedge clk) begin
    winner <= winner_next;
    winner_cost <= winner_cost_next;
    outside <= outside_next;
  end

  // second least sum over the outside lanes: 32 to 8, then 8 to 2 to 1
  for (genvar level = 0; level < 2; level++) begin : g_other_level
    localparam int NODES = (level == 0) ? 8 : 2;
    logic [SUM_BITS-1:0] value_in [4*NODES];
    logic [SUM_BITS-1:0] value_out [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic [SUM_BITS-1:0] low_pair;
      logic [SUM_BITS-1:0] high_pair;

      assign low_pair = (value_in[4*node] <= value_in[4*node+1]) ? value_in[4*node] : value_in[4*node+1];
      assign high_pair = (value_in[4*node+2] <= value_in[4*node+3]) ? value_in[4*node+2] : value_in[4*node+3];
      assign value_out[node] = (low_pair <= high_pair) ? low_pair : high_pair;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_other_leaf
    assign g_other_level[0].value_in[lane] = outside[lane] ? sum_second[lane] : NONE;
  end

  always_ff @(posedge clk) begin
    other_value <= g_other_level[0].value_out;
  end

  assign g_other_level[1].value_in = other_value;

  // neighbours of the winner
  always_ff @(posedge clk) begin
    lower_cost <= sum_second[winner - INDEX_BITS'(1)];
    upper_cost <= sum_second[winner + INDEX_BITS'(1)];
    centre <= winner_cost;
  end

  always_ff @(posedge clk) begin
    winner_delay[0] <= winner;
    edge_delay[0] <= (winner == '0) || (winner == LAST_LANE);
    for (int stage = 1; stage < 6; stage++) begin
      winner_delay[stage] <= winner_delay[stage-1];
      edge_delay[stage] <= edge_delay[stage-1];
    end
  end

  // n = a - c and m = a + c - 2b
  always_ff @(posedge clk) begin
    second_best <= (g_other_level[1].value_out[0] <= g_other_level[1].value_out[1]) ? g_other_level[1].value_out[0] : g_other_level[1].value_out[1];
    least <= centre;
    negative <= lower_cost < upper_cost;
    magnitude <= (lower_cost < upper_cost) ? upper_cost - lower_cost : lower_cost - upper_cost;
    curvature <= ({1'b0, lower_cost} + {1'b0, upper_cost}) - {centre, 1'b0};
    near_gap <= ((lower_cost < upper_cost) ? lower_cost : upper_cost) - centre;
  end

  // uniqueness, and the dividend 8|n| + m/2
  always_ff @(posedge clk) begin
    unique_delay[0] <= (second_best == NONE) || ((second_best - least) >= uniqueness);
    negative_delay[0] <= negative;
    zero_delay[0] <= (curvature == '0);
    exact_delay[0] <= ({near_gap, 4'd0} <= {4'd0, curvature[SUM_BITS:1]});
    remainder[0] <= {1'b0, magnitude, 3'd0} + {3'd0, curvature[SUM_BITS:1]};
    divisor[0] <= curvature;
    for (int stage = 1; stage < 4; stage++) begin
      negative_delay[stage] <= negative_delay[stage-1];
      zero_delay[stage] <= zero_delay[stage-1];
      exact_delay[stage] <= exact_delay[stage-1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      unique_delay[stage] <= unique_delay[stage-1];
    end
  end

  // |n| <= m, so the quotient is at most 8, and it is 8 when
  // 8(m - |n|) <= m/2 with m - |n| = 2(min(a, c) - b); below 8 three
  // restoring steps give it
  assign quotient[0] = 3'd0;

  for (genvar step = 0; step < 2; step++) begin : g_divide
    localparam int SHIFT = 2 - step;
    logic [11:0] trial;

    assign trial = {1'b0, remainder[step]} - (12'(divisor[step]) << SHIFT);

    always_ff @(posedge clk) begin
      remainder[step+1] <= trial[11] ? remainder[step] : trial[10:0];
      divisor[step+1] <= divisor[step];
      quotient[step+1] <= quotient[step] | (3'(!trial[11]) << SHIFT);
    end
  end

  always_ff @(posedge clk) begin
    quotient_final <= {quotient[2][2:1], (remainder[2] >= 11'(divisor[2]))};
  end

  // q = 16 d* + f
  always_comb begin
    fraction = exact_delay[3] ? 4'd8 : {1'b0, quotient_final};
    if (edge_delay[5] || zero_delay[3]) begin
      fraction = 4'd0;
    end
    base = {winner_delay[5], 4'd0};
  end

  always_ff @(posedge clk) begin
    out_disparity <= negative_delay[3] ? base - DISP_BITS'(fraction) : base + DISP_BITS'(fraction);
    out_unique <= unique_delay[3];
  end

  assign out_valid = valid_delay[STAGES-1];

endmodule
