module aggregate_l2r import sgm_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [COST_VECTOR_BITS-1:0] in_cost,
  input  logic [5:0] p1,
  input  logic [5:0] p2,
  output logic out_valid,
  output logic [PATH_VECTOR_BITS-1:0] out_path
);

  localparam int LEVELS = ($clog2(DISPARITIES) + 1) / 2;
  localparam int LEAVES = 1 << (2 * LEVELS);
  localparam int NODES = (LEAVES - 1) / 3;

  logic [PATH_VECTOR_BITS-1:0] path;
  logic [PATH_VECTOR_BITS-1:0] path_next;
  logic [PATH_BITS-1:0] minimum;
  logic [PATH_BITS:0] step [DISPARITIES];
  logic [PATH_BITS-1:0] tree [NODES+LEAVES];

  // stage one: every lane from the previous column
  for (genvar d = 0; d < DISPARITIES; d++) begin : g_step
    assign step[d] = {1'b0, path[PATH_BITS*d +: PATH_BITS]} + {1'b0, p1};
  end

  // the previous minimum is folded out of the recursion: with X the least of the
  // own and neighbour terms, a lane is C + X - Lmin while X < Lmin + min(63 - C, P2)
  // and min(63, C + P2) otherwise, so no adder or saturation follows the compare
  for (genvar d = 0; d < DISPARITIES; d++) begin : g_lane
    logic [PATH_BITS-1:0] cost;
    logic [PATH_BITS-1:0] own;
    logic [PATH_BITS-1:0] local_best;
    logic [PATH_BITS-1:0] reach;
    logic [PATH_BITS:0] limit;
    logic [PATH_BITS-1:0] bias;
    logic [PATH_BITS-1:0] jump;
    logic [PATH_BITS-1:0] moved;
    logic [PATH_BITS-1:0] fallback;
    logic keep_local;

    assign cost = {1'b0, in_cost[COST_BITS*d +: COST_BITS]};
    assign own = path[PATH_BITS*d +: PATH_BITS];

    if (d == 0 || d == DISPARITIES - 1) begin : g_edge
      logic [PATH_BITS:0] side;
      assign side = (d == 0) ? step[1] : step[DISPARITIES-2];
      assign local_best = ({1'b0, own} <= side) ? own : side[PATH_BITS-1:0];
    end else begin : g_inner
      logic [PATH_BITS:0] below;
      logic [PATH_BITS:0] above;
      logic own_below;
      logic own_above;
      logic below_above;

      assign below = step[d-1];
      assign above = step[d+1];
      assign own_below = {1'b0, own} <= below;
      assign own_above = {1'b0, own} <= above;
      assign below_above = path[PATH_BITS*(d-1) +: PATH_BITS] <= path[PATH_BITS*(d+1) +: PATH_BITS];

      assign local_best = (own_below && own_above) ? own : below_above ? below[PATH_BITS-1:0] : above[PATH_BITS-1:0];
    end

    // 63 - C is the inverted cost
    assign reach = (~cost < p2) ? ~cost : p2;
    assign limit = {1'b0, minimum} + {1'b0, reach};
    assign jump = cost + reach;
    assign bias = cost - minimum;
    assign moved = local_best + bias;

    assign fallback = in_first ? cost : jump;
    assign keep_local = !in_first && ({1'b0, local_best} < limit);
    assign path_next[PATH_BITS*d +: PATH_BITS] = keep_local ? moved : fallback;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      path <= path_next;
    end
  end

  // stage two: minimum over the lanes, four inputs per node
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < DISPARITIES) begin : g_used
      assign tree[NODES+leaf] = path[PATH_BITS*leaf +: PATH_BITS];
    end else begin : g_spare
      assign tree[NODES+leaf] = '1;
    end
  end

  // every pair is compared at once, ties going to the lower input
  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic [PATH_BITS-1:0] first;
    logic [PATH_BITS-1:0] second;
    logic [PATH_BITS-1:0] third;
    logic [PATH_BITS-1:0] fourth;
    logic [5:0] order;
    logic [3:0] pick;

    assign first = tree[4*node+1];
    assign second = tree[4*node+2];
    assign third = tree[4*node+3];
    assign fourth = tree[4*node+4];

    assign order[0] = first <= second;
    assign order[1] = first <= third;
    assign order[2] = first <= fourth;
    assign order[3] = second <= third;
    assign order[4] = second <= fourth;
    assign order[5] = third <= fourth;

    assign pick[0] = order[0] && order[1] && order[2];
    assign pick[1] = !order[0] && order[3] && order[4];
    assign pick[2] = !order[1] && !order[3] && order[5];
    assign pick[3] = !order[2] && !order[4] && !order[5];

    assign tree[node] = ({PATH_BITS{pick[0]}} & first)
                      | ({PATH_BITS{pick[1]}} & second)
                      | ({PATH_BITS{pick[2]}} & third)
                      | ({PATH_BITS{pick[3]}} & fourth);
  end

  always_ff @(posedge clk) begin
    minimum <= tree[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  assign out_path = path;

endmodule
