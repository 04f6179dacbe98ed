module set_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        discard,
  input  logic        hold,
  input  logic [3:0]  pair_enable,
  input  logic [16:0] set_window,
  input  logic        start_valid,
  input  logic [1:0]  start_pair,
  input  logic        end_valid,
  input  logic [1:0]  end_pair,
  input  logic [7:0]  end_rows,
  input  logic [7:0]  end_errors,
  output logic [3:0]  pair_active,
  output logic [3:0]  pair_bank,
  output logic        open_valid,
  output logic        open_bank,
  output logic        set_ready,
  input  logic        set_take,
  input  logic        set_done,
  output logic        drain_bank,
  output logic [3:0]  drain_present,
  output logic [31:0] drain_rows,
  output logic [1:0]  banks_busy,
  output logic [31:0] drop_count,
  output logic [31:0] proto_count
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  logic [1:0]  state [2];
  logic [16:0] age [2];
  logic [3:0]  present [2];
  logic [3:0]  ended [2];
  logic [7:0]  rows [2][4];
  logic        newest;
  logic [1:0]  closing;
  logic [1:0]  filling;
  logic        join_bank;
  logic        join_filling;
  logic        free_other;
  logic        free_newest;
  logic        take_bank;
  logic        start_open;
  logic        start_drop;
  logic [7:0]  drop_old;
  logic [7:0]  proto_old;
  logic [8:0]  proto_sum;

  // frame start: join the newest filling set, open one, or drop
  assign filling[0] = state[0] == FILLING && !closing[0];
  assign filling[1] = state[1] == FILLING && !closing[1];
  assign join_bank = filling[newest] ? newest : !newest;
  assign join_filling = filling[join_bank]
                     && !present[join_bank][start_pair]
                     && age[join_bank] < set_window;
  assign free_other = state[!newest] == FREE;
  assign free_newest = state[newest] == FREE;

  assign start_open = start_valid && !hold && !join_filling && (free_other || free_newest);
  assign start_drop = start_valid && !hold && !join_filling && !free_other && !free_newest;
  assign open_valid = start_open;
  assign open_bank = free_other ? !newest : newest;

  // close when every joined frame has ended and the window expired or all enabled pairs joined
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      closing[b] = state[b] == FILLING
                && ended[b] == present[b]
                && (age[b] >= set_window || (present[b] & pair_enable) == pair_enable);
    end
  end

  // older closed set drains first
  assign set_ready = state[0] != DRAINING && state[1] != DRAINING && (state[0] == CLOSED || state[1] == CLOSED);
  assign take_bank = (state[0] == CLOSED && state[1] == CLOSED) ? !newest : state[1] == CLOSED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= FREE;
        age[b] <= 17'd0;
        present[b] <= 4'd0;
        ended[b] <= 4'd0;
      end
      newest <= 1'b0;
      pair_active <= 4'd0;
      pair_bank <= 4'd0;
      drain_bank <= 1'b0;
    end else if (discard) begin
      for (int b = 0; b < 2; b++) begin
        state[b] <= FREE;
        age[b] <= 17'd0;
        present[b] <= 4'd0;
        ended[b] <= 4'd0;
      end
      pair_active <= 4'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (state[b] == FILLING && age[b] != 17'h1FFFF) begin
          age[b] <= age[b] + 17'd1;
        end
        if (closing[b]) begin
          state[b] <= CLOSED;
        end
      end

      if (start_valid && !hold) begin
        if (join_filling) begin
          present[join_bank][start_pair] <= 1'b1;
          pair_active[start_pair] <= 1'b1;
          pair_bank[start_pair] <= join_bank;
        end else if (start_open) begin
          state[open_bank] <= FILLING;
          age[open_bank] <= 17'd0;
          present[open_bank] <= 4'd1 << start_pair;
          ended[open_bank] <= 4'd0;
          newest <= open_bank;
          pair_active[start_pair] <= 1'b1;
          pair_bank[start_pair] <= open_bank;
        end
      end

      if (end_valid && !hold) begin
        if (pair_active[end_pair]) begin
          ended[pair_bank[end_pair]][end_pair] <= 1'b1;
          pair_active[end_pair] <= 1'b0;
        end
      end

      if (set_take) begin
        state[take_bank] <= DRAINING;
        drain_bank <= take_bank;
      end
      if (set_done) begin
        state[drain_bank] <= FREE;
      end
    end
  end

  // row counts, written at the end of each frame
  always_ff @(posedge clk) begin
    if (start_open) begin
      for (int p = 0; p < 4; p++) begin
        rows[open_bank][p] <= 8'd0;
      end
    end
    if (end_valid && !hold && pair_active[end_pair]) begin
      rows[pair_bank[end_pair]][end_pair] <= end_rows;
    end
  end

  assign drain_present = present[drain_bank];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      drain_rows[8*p +: 8] = rows[drain_bank][p];
    end
  end

  assign banks_busy[0] = state[0] != FREE;
  assign banks_busy[1] = state[1] != FREE;

  // status counts, saturating
  assign drop_old = drop_count[8*start_pair +: 8];
  assign proto_old = proto_count[8*end_pair +: 8];
  assign proto_sum = {1'b0, proto_old} + {1'b0, end_errors};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
      proto_count <= 32'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (start_drop && start_pair == 2'(p) && drop_old != 8'hFF) begin
          drop_count[8*p +: 8] <= drop_old + 8'd1;
        end
        if (end_valid && end_pair == 2'(p)) begin
          proto_count[8*p +: 8] <= proto_sum[8] ? 8'hFF : proto_sum[7:0];
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(start_valid && !hold && pair_active[start_pair]))
    else $error("frame start while the frame of the pair is still open");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(set_take && !set_ready))
    else $error("drain took no closed set");
  /* verilator lint_on SYNCASYNCNET */

endmodule
