module census5x5 (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [63:0] in_rows,
  input  logic [15:0] in_pair,
  output logic out_valid,
  output logic [23:0] out_left,
  output logic [23:0] out_right,
  output logic [7:0] out_centre
);

  // window[image][column][row], column 3 newest, row 0 the oldest row
  logic [7:0] window [2][4][5];
  logic [7:0] incoming [2][5];
  logic [7:0] pixel [2][5][5];
  logic [23:0] signature [2];

  // the new column: stored rows y-4 to y-1, then the pair of row y
  for (genvar image = 0; image < 2; image++) begin : g_incoming
    for (genvar row = 0; row < 4; row++) begin : g_stored
      assign incoming[image][row] = in_rows[16*(3-row) + 8*image +: 8];
    end
    assign incoming[image][4] = in_pair[8*image +: 8];
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int image = 0; image < 2; image++) begin
        for (int column = 0; column < 3; column++) begin
          window[image][column] <= window[image][column+1];
        end
        window[image][3] <= incoming[image];
      end
    end
  end

  // compare against the centre, neighbours in raster order without the centre
  for (genvar image = 0; image < 2; image++) begin : g_image
    for (genvar row = 0; row < 5; row++) begin : g_row
      for (genvar column = 0; column < 5; column++) begin : g_column
        if (column < 4) begin : g_stored
          assign pixel[image][row][column] = window[image][column][row];
        end else begin : g_new
          assign pixel[image][row][column] = incoming[image][row];
        end
      end
    end

    for (genvar k = 0; k < 24; k++) begin : g_bit
      localparam int POSITION = (k < 12) ? k : k + 1;
      assign signature[image][k] = pixel[image][POSITION/5][POSITION%5] < pixel[image][2][2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_left <= signature[0];
    out_right <= signature[1];
    out_centre <= pixel[0][2][2];
  end

endmodule
