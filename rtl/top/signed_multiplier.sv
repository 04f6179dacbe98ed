module signed_multiplier (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] product
);

  logic signed [26:0] low_part;
  logic signed [24:0] high_part;
  logic signed [33:0] low_extended;
  logic signed [33:0] high_shifted;

  // partial products on the two halves of b
  always_ff @(posedge clk) begin
    low_part <= a * $signed({1'b0, b[8:0]});
    high_part <= a * $signed(b[16:9]);
  end

  assign low_extended = {{7{low_part[26]}}, low_part};
  assign high_shifted = {high_part, 9'd0};

  always_ff @(posedge clk) begin
    product <= low_extended + high_shifted;
  end

endmodule
