module aggregate_l2r_tb;
  import sgm_pkg::*;

  localparam int ROWS_RUN = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [COST_VECTOR_BITS-1:0] in_cost = '0;
  logic [5:0] p1 = '0;
  logic [5:0] p2 = '0;
  logic out_valid;
  logic [PATH_VECTOR_BITS-1:0] out_path;

  aggregate_l2r dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_cost(in_cost),
    .p1(p1),
    .p2(p2),
    .out_valid(out_valid),
    .out_path(out_path)
  );

  always #5 clk = ~clk;

  int previous [DISPARITIES];
  logic [PATH_VECTOR_BITS-1:0] expected [$];
  int tokens = 0;
  int checked = 0;
  int errors = 0;
  int saturated = 0;

  function automatic logic [PATH_VECTOR_BITS-1:0] reference(input logic [COST_VECTOR_BITS-1:0] cost, input bit first);
    int lanes [DISPARITIES];
    int least;
    logic [PATH_VECTOR_BITS-1:0] packed_lanes;

    least = 63;
    for (int d = 0; d < DISPARITIES; d++) begin
      if (previous[d] < least) least = previous[d];
    end

    for (int d = 0; d < DISPARITIES; d++) begin
      int c;
      int term;
      c = int'(cost[COST_BITS*d +: COST_BITS]);
      if (first) begin
        lanes[d] = c;
      end else begin
        term = previous[d];
        if (d > 0 && previous[d-1] + int'(p1) < term) term = previous[d-1] + int'(p1);
        if (d < DISPARITIES - 1 && previous[d+1] + int'(p1) < term) term = previous[d+1] + int'(p1);
        if (least + int'(p2) < term) term = least + int'(p2);
        lanes[d] = c + term - least;
        if (lanes[d] > 63) begin
          lanes[d] = 63;
          saturated++;
        end
      end
    end

    for (int d = 0; d < DISPARITIES; d++) begin
      previous[d] = lanes[d];
      packed_lanes[PATH_BITS*d +: PATH_BITS] = PATH_BITS'(lanes[d]);
    end
    return packed_lanes;
  endfunction

  function automatic logic [COST_VECTOR_BITS-1:0] random_cost(input int mode, input int column);
    logic [COST_VECTOR_BITS-1:0] vector;
    for (int d = 0; d < DISPARITIES; d++) begin
      int c;
      case (mode)
        0: c = $urandom_range(24);
        1: c = ($urandom_range(1) == 1) ? 24 : 0;
        2: c = (d == (column % DISPARITIES)) ? 0 : 24;
        default: c = (d == 5) ? $urandom_range(3) : 24 - $urandom_range(2);
      endcase
      vector[COST_BITS*d +: COST_BITS] = COST_BITS'(c);
    end
    return vector;
  endfunction

  function automatic logic [5:0] random_penalty();
    case ($urandom_range(3))
      0: return 6'd0;
      1: return 6'd63;
      default: return 6'($urandom_range(63));
    endcase
  endfunction

  // outputs checked on the falling edge, inputs driven there too
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("error: out_valid without a token");
        errors++;
      end else begin
        logic [PATH_VECTOR_BITS-1:0] want;
        want = expected.pop_front();
        if (out_path !== want) begin
          if (errors < 10) $display("error: token %0d lanes %h, expected %h", checked, out_path, want);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // phase 0 is every even cycle after reset
    @(negedge clk);
    for (int row = 0; row < ROWS_RUN; row++) begin
      int length;
      int mode;
      length = (row % 4 == 0) ? 252 : 1 + $urandom_range(80);
      mode = $urandom_range(3);
      p1 = random_penalty();
      p2 = random_penalty();

      for (int column = 0; column < length; column++) begin
        in_valid = 1'b1;
        in_first = (column == 0);
        in_cost = random_cost(mode, column);
        expected.push_back(reference(in_cost, in_first));
        tokens++;
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'($urandom_range(1));
        in_cost = random_cost(0, 0);
        @(negedge clk);
        while ($urandom_range(5) == 0) begin
          repeat (2) @(negedge clk);
        end
      end

      repeat (2 * $urandom_range(3)) @(negedge clk);
    end

    repeat (4) @(negedge clk);
    $display("tokens %0d, checked %0d, saturated lanes %0d, errors %0d", tokens, checked, saturated, errors);
    if (errors == 0 && checked == tokens && saturated > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
