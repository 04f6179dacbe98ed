module hamming_cost import sgm_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_row_start,
  input  logic in_signature_valid,
  input  logic [23:0] in_left,
  input  logic [23:0] in_right,
  output logic out_valid,
  output logic [COST_VECTOR_BITS-1:0] out_cost
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 6;
  localparam logic [COST_BITS-1:0] NO_MATCH = 5'd24;

  logic [23:0] left;
  logic [23:0] right [DISPARITIES];
  logic [DISPARITIES-1:0] right_valid;
  logic [2:0] partial [DISPARITIES][GROUPS];
  logic [DISPARITIES-1:0] lane_valid;
  logic [2:0] valid_delay;

  // right signatures, entry d holds column cx - d
  always_ff @(posedge clk) begin
    if (in_valid) begin
      left <= in_left;
      right[0] <= in_right;
      for (int d = 1; d < DISPARITIES; d++) begin
        right[d] <= right[d-1];
      end
    end
  end

  // entries from an earlier row or left of cx = 2 give no match
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_valid <= '0;
    end else if (in_valid) begin
      if (in_row_start) begin
        right_valid <= '0;
      end else begin
        right_valid <= {right_valid[DISPARITIES-2:0], in_signature_valid};
      end
    end
  end

  // differing bits, counted in groups of six
  for (genvar d = 0; d < DISPARITIES; d++) begin : g_lane
    logic [23:0] difference;
    logic [COST_BITS-1:0] total;

    assign difference = left ^ right[d];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUP_BITS-1:0] bits;
      logic [2:0] count;

      assign bits = difference[GROUP_BITS*g +: GROUP_BITS];

      always_comb begin
        count = 3'd0;
        for (int b = 0; b < GROUP_BITS; b++) begin
          count = count + {2'd0, bits[b]};
        end
      end

      always_ff @(posedge clk) begin
        partial[d][g] <= count;
      end
    end

    assign total = ({2'd0, partial[d][0]} + {2'd0, partial[d][1]})
                 + ({2'd0, partial[d][2]} + {2'd0, partial[d][3]});

    always_ff @(posedge clk) begin
      out_cost[COST_BITS*d +: COST_BITS] <= lane_valid[d] ? total : NO_MATCH;
    end
  end

  always_ff @(posedge clk) begin
    lane_valid <= right_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 3'd0;
    end else begin
      valid_delay <= {valid_delay[1:0], in_valid};
    end
  end

  assign out_valid = valid_delay[2];

endmodule
