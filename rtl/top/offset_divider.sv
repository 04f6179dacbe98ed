module offset_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               start,
  input  logic signed [25:0] dividend,
  input  logic [8:0]         divisor,
  output logic               done,
  output logic signed [17:0] quotient
);

  logic        busy;
  logic [4:0]  bit_count;
  logic        negative;
  logic [25:0] magnitude;
  logic [8:0]  divisor_q;
  logic [8:0]  remainder;
  logic [9:0]  partial;
  logic        fits;

  // restoring division of the magnitude, one quotient bit per cycle
  assign partial = {remainder, magnitude[25]};
  assign fits = partial >= {1'b0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bit_count <= 5'd0;
    end else if (flush) begin
      busy <= 1'b0;
      done <= 1'b0;
      bit_count <= 5'd0;
    end else begin
      done <= busy && bit_count == 5'd25;
      if (start) begin
        busy <= 1'b1;
        bit_count <= 5'd0;
      end else if (busy) begin
        if (bit_count == 5'd25) begin
          busy <= 1'b0;
        end
        bit_count <= bit_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      negative <= dividend < 0;
      magnitude <= dividend < 0 ? 26'(-dividend) : 26'(dividend);
      divisor_q <= divisor;
      remainder <= 9'd0;
    end else if (busy) begin
      remainder <= fits ? 9'(partial - {1'b0, divisor_q}) : partial[8:0];
      magnitude <= {magnitude[24:0], fits};
    end
  end

  // quotient bits shift in behind the dividend, so the sign is applied at the end
  assign quotient = negative ? -18'(magnitude) : 18'(magnitude);

endmodule
