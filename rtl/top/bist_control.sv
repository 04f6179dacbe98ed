module bist_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_pin,
  input  logic        start_request,
  input  logic        table_busy,

  output logic        start,
  output logic        running,
  output logic        done,
  output logic        pass,
  output logic [19:0] fail,

  input  logic        engine_busy,
  input  logic        engine_done,
  input  logic [3:0]  engine_fail,
  input  logic        pair_result_valid,
  input  logic [1:0]  pair_result_pair,
  input  logic [3:0]  pair_result_fail
);

  logic       pin_sync;
  logic       pin_previous;
  logic       pin_rise;
  logic       start_pending;
  logic       start_wanted;
  logic       start_now;
  logic       engine_done_previous;
  logic       top_received;
  logic [3:0] pair_received;

  // start pin
  // the stages and pin_previous have no reset, so they follow the pin while
  // the core is held in reset and an edge after the release is judged
  // against the pin's level at the end of the reset. a pin held high through
  // a reset with clk running starts nothing.
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_pin),
    .q     (pin_sync)
  );

  always_ff @(posedge clk) begin
    pin_previous <= pin_sync;
  end

  assign pin_rise = pin_sync && !pin_previous;

  // start, held back while a table access completes
  // a start during a run is ignored.
  assign start_wanted = (start_pending || pin_rise || start_request) && !running;
  assign start_now = start_wanted && !table_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start <= 1'b0;
    end else begin
      start_pending <= start_wanted && table_busy;
      start <= start_now;
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_done_previous <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      top_received <= 1'b0;
      pair_received <= '0;
    end else begin
      engine_done_previous <= engine_done;
      if (start_now) begin
        running <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        fail <= '0;
        top_received <= 1'b0;
        pair_received <= '0;
      end else if (running) begin
        if (engine_done && !engine_done_previous && !top_received) begin
          top_received <= 1'b1;
          fail[3:0] <= engine_fail;
        end
        if (pair_result_valid && !pair_received[pair_result_pair]) begin
          pair_received[pair_result_pair] <= 1'b1;
          for (int p = 0; p < 4; p++) begin
            if (pair_result_pair == 2'(p)) begin
              fail[4 + 4 * p +: 4] <= pair_result_fail;
            end
          end
        end
        if (top_received && pair_received == 4'hF && !engine_busy) begin
          running <= 1'b0;
          done <= 1'b1;
          pass <= fail == 20'd0;
        end
      end
    end
  end

endmodule
