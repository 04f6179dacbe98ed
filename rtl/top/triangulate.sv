module triangulate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         start,
  input  logic [1:0]   pair,
  input  logic [6:0]   row,
  input  logic [8:0]   disparity,
  input  logic [127:0] cal_a,
  input  logic [127:0] cal_b,
  input  logic [127:0] cal_c,
  output logic         range_read,
  output logic [8:0]   range_address,
  input  logic [15:0]  range_data,
  output logic         done,
  output logic [15:0]  y,
  output logic [15:0]  z
);

  logic [14:0]        step;
  logic [1:0]         pair_q;
  logic [6:0]         row_q;
  logic [6:0]         row_centre;
  logic [15:0]        lateral_scale;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] offset_y;
  logic signed [15:0] offset_z;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  logic signed [16:0] range_z;
  logic signed [16:0] row_delta;
  logic signed [15:0] lateral;
  logic signed [33:0] sine_range;
  logic signed [33:0] cosine_range;
  logic signed [34:0] y_rotated;
  logic signed [34:0] z_rotated;
  logic signed [21:0] y_translated;
  logic signed [21:0] z_translated;

  function automatic logic signed [15:0] sat16_34(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sd32767;
    end else if (value < -34'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16_22(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  // sequence of one point, one step per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 15'd0;
      done <= 1'b0;
    end else if (flush) begin
      step <= 15'd0;
      done <= 1'b0;
    end else begin
      step <= {step[13:0], start};
      done <= step[14];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pair_q <= pair;
      row_q <= row;
      range_address <= disparity;
    end
  end

  assign range_read = step[0];

  // per-pair calibration
  assign row_centre = cal_a[32*pair_q +: 7];
  assign lateral_scale = cal_a[32*pair_q+16 +: 16];
  assign cosine = cal_b[32*pair_q +: 16];
  assign sine = cal_b[32*pair_q+16 +: 16];
  assign offset_y = cal_c[32*pair_q +: 16];
  assign offset_z = cal_c[32*pair_q+16 +: 16];

  assign row_delta = 17'($signed({1'b0, row_q}) - $signed({1'b0, row_centre}));

  // operand schedule of the shared multiplier, product two cycles later
  always_ff @(posedge clk) begin
    if (step[2]) begin
      range_z <= {1'b0, range_data};
      operand_a <= {1'b0, range_data};
      operand_b <= {1'b0, lateral_scale};
    end
    if (step[3]) begin
      operand_a <= 17'(sine);
      operand_b <= range_z;
    end
    if (step[4]) begin
      operand_a <= 17'(cosine);
      operand_b <= range_z;
    end
    if (step[5]) begin
      operand_a <= row_delta;
      operand_b <= {1'b0, product[31:16]};
    end
    if (step[8]) begin
      lateral <= sat16_34(product);
      operand_a <= 17'(cosine);
      operand_b <= 17'(sat16_34(product));
    end
    if (step[9]) begin
      operand_a <= 17'(sine);
      operand_b <= 17'(lateral);
    end
  end

  signed_multiplier u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // rotation and translation
  always_ff @(posedge clk) begin
    if (step[6]) begin
      sine_range <= product;
    end
    if (step[7]) begin
      cosine_range <= product;
    end
    if (step[11]) begin
      y_rotated <= 35'(product) - 35'(sine_range);
    end
    if (step[12]) begin
      z_rotated <= 35'(product) + 35'(cosine_range);
      y_translated <= 22'(y_rotated >>> 14) + 22'(offset_y);
    end
    if (step[13]) begin
      z_translated <= 22'(z_rotated >>> 14) + 22'(offset_z);
      y <= sat16_22(y_translated);
    end
    if (step[14]) begin
      z <= sat16_22(z_translated);
    end
  end

endmodule
