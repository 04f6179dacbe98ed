module rail_classify (
  input  logic        clk,
  input  logic        rail,
  input  logic [15:0] y,
  input  logic [15:0] z,
  input  logic [63:0] rail_rs,
  input  logic [63:0] rail_gf,
  input  logic [63:0] rail_org,
  input  logic [7:0]  rail_shift,
  output logic [1:0]  point_class,
  output logic [8:0]  template_address
);

  logic signed [15:0] running_min;
  logic signed [15:0] running_max;
  logic signed [15:0] gauge_min;
  logic signed [15:0] gauge_max;
  logic signed [15:0] origin_y;
  logic signed [15:0] origin_z;
  logic               on_running;
  logic               on_gauge;
  logic signed [16:0] y_offset;
  logic signed [16:0] z_offset;
  logic [3:0]         shift;
  logic               rail_q;
  logic signed [16:0] offset;
  logic signed [16:0] shifted;

  assign running_min = rail_rs[32*rail +: 16];
  assign running_max = rail_rs[32*rail+16 +: 16];
  assign gauge_min = rail_gf[32*rail +: 16];
  assign gauge_max = rail_gf[32*rail+16 +: 16];
  assign origin_y = rail_org[32*rail +: 16];
  assign origin_z = rail_org[32*rail+16 +: 16];

  // range checks and offsets from the origin
  always_ff @(posedge clk) begin
    on_running <= $signed(y) >= running_min && $signed(y) <= running_max;
    on_gauge <= $signed(z) >= gauge_min && $signed(z) <= gauge_max;
    y_offset <= 17'($signed(y)) - 17'(origin_y);
    z_offset <= 17'($signed(z)) - 17'(origin_z);
    shift <= rail_shift[4*rail +: 4];
    rail_q <= rail;
  end

  // class and clamped template index
  assign offset = on_running ? y_offset : z_offset;
  assign shifted = offset >>> shift;

  always_ff @(posedge clk) begin
    if (on_running) begin
      point_class <= 2'd1;
    end else if (on_gauge) begin
      point_class <= 2'd2;
    end else begin
      point_class <= 2'd0;
    end
    if (shifted < 0) begin
      template_address <= {rail_q, 8'd0};
    end else if (shifted > 17'sd255) begin
      template_address <= {rail_q, 8'd255};
    end else begin
      template_address <= {rail_q, shifted[7:0]};
    end
  end

endmodule
