module pair_chain_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] pair_id = 2'd1;
  logic res_in_valid = 1'b0;
  logic [39:0] res_in_data = '0;
  logic res_out_valid;
  logic [39:0] res_out_data;
  logic own_valid = 1'b0;
  logic [39:0] own_data = '0;
  logic bist_result_valid = 1'b0;
  logic [3:0] bist_fail = '0;
  logic cmd_in_valid = 1'b0;
  logic [23:0] cmd_in_data = '0;
  logic cmd_out_valid;
  logic [23:0] cmd_out_data;
  logic cfg_enable;
  logic [5:0] cfg_p1;
  logic [5:0] cfg_p2;
  logic [6:0] cfg_uniqueness;
  logic [7:0] cfg_threshold;
  logic bist_start;

  int cycle = 0;
  int errors = 0;

  always #4.34 clk = ~clk;

  pair_chain u_chain (
    .clk(clk),
    .rst_n(rst_n),
    .pair_id(pair_id),
    .res_in_valid(res_in_valid),
    .res_in_data(res_in_data),
    .res_out_valid(res_out_valid),
    .res_out_data(res_out_data),
    .own_valid(own_valid),
    .own_data(own_data),
    .bist_result_valid(bist_result_valid),
    .bist_fail(bist_fail),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_data(cmd_in_data),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_data(cmd_out_data),
    .cfg_enable(cfg_enable),
    .cfg_p1(cfg_p1),
    .cfg_p2(cfg_p2),
    .cfg_uniqueness(cfg_uniqueness),
    .cfg_threshold(cfg_threshold),
    .bist_start(bist_start)
  );

  // result chain scoreboard
  logic [39:0] own_queue [$];
  int own_push_cycle [$];
  logic west_due [2];
  logic [39:0] west_word [2];
  logic bist_pending = 1'b0;
  logic [3:0] bist_fail_held = '0;
  int west_sent = 0;
  int own_sent = 0;
  int bist_sent = 0;
  int west_received = 0;
  int own_received = 0;
  int bist_received = 0;
  int deepest = 0;

  // command scoreboard, a word in cycle k shows its effect in cycle k + 2
  logic command_due [2];
  logic [23:0] command_word [2];
  logic model_enable;
  logic [5:0] model_p1;
  logic [5:0] model_p2;
  logic [6:0] model_uniqueness;
  logic [7:0] model_threshold;
  int commands_forwarded = 0;
  int bist_pulses = 0;

  task automatic model_reset();
    own_queue.delete();
    own_push_cycle.delete();
    west_due = '{1'b0, 1'b0};
    command_due = '{1'b0, 1'b0};
    bist_pending = 1'b0;
    model_enable = 1'b0;
    model_p1 = 6'd4;
    model_p2 = 6'd24;
    model_uniqueness = 7'd4;
    model_threshold = 8'd64;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      model_reset();
      if (res_out_valid || cmd_out_valid || bist_start || cfg_enable) begin
        $display("ERROR cycle %0d: output active in reset", cycle);
        errors++;
      end
    end else begin
      logic [2:0] operation;
      logic [3:0] index;
      logic [3:0] enable_bits;

      // result word out in this cycle
      if (west_due[1]) begin
        if (!res_out_valid || res_out_data != west_word[1]) begin
          $display("ERROR cycle %0d: west word %h not passed, out %0b %h", cycle, west_word[1], res_out_valid, res_out_data);
          errors++;
        end else begin
          west_received++;
        end
      end else if (res_out_valid) begin
        if (own_queue.size() == 0) begin
          $display("ERROR cycle %0d: unexpected word %h", cycle, res_out_data);
          errors++;
        end else if (res_out_data != own_queue[0]) begin
          $display("ERROR cycle %0d: own word %h, expected %h", cycle, res_out_data, own_queue[0]);
          errors++;
          void'(own_queue.pop_front());
          void'(own_push_cycle.pop_front());
        end else begin
          if (res_out_data[39:38] == 2'd2) begin
            bist_received++;
          end else begin
            own_received++;
          end
          void'(own_queue.pop_front());
          void'(own_push_cycle.pop_front());
        end
      end else if (own_queue.size() != 0 && own_push_cycle[0] <= cycle - 2) begin
        $display("ERROR cycle %0d: own word %h waits with the chain free", cycle, own_queue[0]);
        errors++;
      end

      // own words into the model fifo, the bist word when no own word competes
      if (own_valid) begin
        own_queue.push_back(own_data);
        own_push_cycle.push_back(cycle);
      end else if (bist_pending) begin
        own_queue.push_back({2'd2, pair_id, 1'b1, bist_fail_held, 31'd0});
        own_push_cycle.push_back(cycle);
        bist_pending = 1'b0;
      end
      if (bist_result_valid) begin
        bist_pending = 1'b1;
        bist_fail_held = bist_fail;
      end
      if (own_queue.size() > deepest) begin
        deepest = own_queue.size();
      end

      west_due[1] = west_due[0];
      west_word[1] = west_word[0];
      west_due[0] = res_in_valid;
      west_word[0] = res_in_data;

      // command effects in this cycle
      if (command_due[1]) begin
        operation = command_word[1][23:21];
        index = command_word[1][20:17];
        enable_bits = command_word[1][3:0];
        if (operation == 3'd2) begin
          model_enable = 1'b0;
        end else if (operation == 3'd1) begin
          case (index)
            4'd0: model_enable = enable_bits[pair_id];
            4'd1: model_p1 = command_word[1][5:0];
            4'd2: model_p2 = command_word[1][5:0];
            4'd3: model_uniqueness = command_word[1][6:0];
            4'd4: model_threshold = command_word[1][7:0];
            default: ;
          endcase
        end
      end
      if (cmd_out_valid != command_due[1] || (command_due[1] && cmd_out_data != command_word[1])) begin
        $display("ERROR cycle %0d: forwarded %0b %h, expected %0b %h", cycle, cmd_out_valid, cmd_out_data, command_due[1], command_word[1]);
        errors++;
      end else if (cmd_out_valid) begin
        commands_forwarded++;
      end
      if (bist_start != (command_due[1] && command_word[1][23:21] == 3'd2)) begin
        $display("ERROR cycle %0d: bist_start %0b", cycle, bist_start);
        errors++;
      end
      if (bist_start) begin
        bist_pulses++;
      end
      if (cfg_enable != model_enable || cfg_p1 != model_p1 || cfg_p2 != model_p2 ||
          cfg_uniqueness != model_uniqueness || cfg_threshold != model_threshold) begin
        $display("ERROR cycle %0d: configuration %0b %0d %0d %0d %0d, expected %0b %0d %0d %0d %0d", cycle,
                 cfg_enable, cfg_p1, cfg_p2, cfg_uniqueness, cfg_threshold,
                 model_enable, model_p1, model_p2, model_uniqueness, model_threshold);
        errors++;
      end
      command_due[1] = command_due[0];
      command_word[1] = command_word[0];
      command_due[0] = cmd_in_valid;
      command_word[0] = cmd_in_data;
    end
  end

  // traffic sources, driven between edges
  bit west_on = 1'b0;
  bit west_solid = 1'b0;
  bit own_on = 1'b0;
  int west_left = 0;
  int west_gap = 0;
  int own_left = 0;
  int own_wait = 20;
  int own_spacing = 1;
  int own_step = 0;
  int own_extra = 0;

  always @(negedge clk) begin
    res_in_valid <= 1'b0;
    own_valid <= 1'b0;

    if (west_on) begin
      if (west_solid || west_left > 0) begin
        res_in_valid <= 1'b1;
        res_in_data <= {2'd0, 2'd0, 4'h0, 32'(west_sent)};
        west_sent++;
        west_left--;
        if (west_left == 0) begin
          west_gap = $urandom_range(1, 10);
        end
      end else if (west_gap > 0) begin
        west_gap--;
      end else begin
        west_left = $urandom_range(1, 12);
      end
    end

    // own bursts of four words, every cycle or every other cycle
    if (own_extra > 0) begin
      own_valid <= 1'b1;
      own_data <= {2'd1, pair_id, 4'h8, 32'(own_sent)};
      own_sent++;
      own_extra--;
    end else if (own_on) begin
      if (own_left > 0) begin
        if (own_step == 0) begin
          own_valid <= 1'b1;
          own_data <= {2'd0, pair_id, 4'h8, 32'(own_sent)};
          own_sent++;
          own_left--;
          own_step = own_spacing - 1;
        end else begin
          own_step--;
        end
      end else if (own_wait > 0) begin
        own_wait--;
      end else begin
        own_left = 4;
        own_step = 0;
        own_spacing = $urandom_range(1, 2);
        own_wait = $urandom_range(10, 60);
      end
    end
  end

  task automatic send_command(input logic [2:0] operation, input logic [3:0] index, input logic [15:0] value);
    @(negedge clk);
    cmd_in_valid = 1'b1;
    cmd_in_data = {operation, index, 1'b0, value};
    @(negedge clk);
    cmd_in_valid = 1'b0;
  endtask

  task automatic send_bist(input logic [3:0] fail_bits);
    bist_result_valid = 1'b1;
    bist_fail = fail_bits;
    @(negedge clk);
    bist_result_valid = 1'b0;
    bist_sent++;
  endtask

  task automatic settle();
    west_on = 1'b0;
    own_on = 1'b0;
    repeat (80) @(negedge clk);
  endtask

  task automatic tally(input string name);
    $display("%s: west %0d sent %0d received, own %0d sent %0d received, bist %0d sent %0d received",
             name, west_sent, west_received, own_sent, own_received, bist_sent, bist_received);
    if (west_sent != west_received || own_sent != own_received || bist_sent != bist_received || own_queue.size() != 0) begin
      $display("ERROR %s: words lost or added", name);
      errors++;
    end
    west_received = 0;
    own_received = 0;
    bist_received = 0;
    west_sent = 0;
    own_sent = 0;
    bist_sent = 0;
  endtask

  initial begin
    model_reset();
    repeat (3) @(negedge clk);

    // reset values, and a command in the first cycle after release
    rst_n = 1'b1;
    cmd_in_valid = 1'b1;
    cmd_in_data = {3'd1, 4'd1, 1'b0, 16'd13};
    @(negedge clk);
    cmd_in_valid = 1'b0;
    repeat (3) @(negedge clk);
    if (cfg_p1 != 6'd13) begin
      $display("ERROR: command in the first cycle after reset lost");
      errors++;
    end

    // every register, fields wider than the register, unknown operations and indices
    send_command(3'd1, 4'd1, 16'hffea);
    send_command(3'd1, 4'd2, 16'h0011);
    send_command(3'd1, 4'd3, 16'h00d5);
    send_command(3'd1, 4'd4, 16'h01c8);
    send_command(3'd1, 4'd0, 16'h0002);
    send_command(3'd1, 4'd0, 16'h000d);
    send_command(3'd1, 4'd0, 16'h000f);
    send_command(3'd0, 4'd1, 16'h0001);
    send_command(3'd3, 4'd2, 16'h0001);
    send_command(3'd7, 4'd3, 16'h0001);
    send_command(3'd1, 4'd5, 16'h0001);
    send_command(3'd1, 4'd15, 16'h0001);
    send_command(3'd2, 4'd0, 16'h0000);
    send_command(3'd1, 4'd0, 16'h0008);
    repeat (3) @(negedge clk);
    pair_id = 2'd3;
    send_command(3'd1, 4'd0, 16'h0008);
    send_command(3'd1, 4'd0, 16'h0007);
    repeat (3) @(negedge clk);
    pair_id = 2'd1;

    // back to back commands
    @(negedge clk);
    cmd_in_valid = 1'b1;
    cmd_in_data = {3'd1, 4'd2, 1'b0, 16'd40};
    @(negedge clk);
    cmd_in_data = {3'd2, 4'd0, 1'b0, 16'd0};
    @(negedge clk);
    cmd_in_data = {3'd2, 4'd0, 1'b0, 16'd0};
    @(negedge clk);
    cmd_in_data = {3'd1, 4'd0, 1'b0, 16'h0002};
    @(negedge clk);
    cmd_in_valid = 1'b0;
    repeat (5) @(negedge clk);

    // mixed traffic, with bist results meeting own words
    west_on = 1'b1;
    own_on = 1'b1;
    repeat (6) begin
      repeat ($urandom_range(200, 600)) @(negedge clk);
      wait (own_valid == 1'b1);
      send_bist(4'($urandom));
      send_command(3'd1, 4'd4, 16'($urandom));
    end
    settle();
    tally("mixed");

    // solid west traffic while own words and a bist result pile up
    west_on = 1'b1;
    west_solid = 1'b1;
    repeat (3) @(negedge clk);
    own_extra = 5;
    repeat (5) @(negedge clk);
    send_bist(4'b0101);
    repeat (40) @(negedge clk);
    west_solid = 1'b0;
    settle();
    tally("solid");

    // reset in mid-traffic, words in flight are lost
    west_on = 1'b1;
    own_on = 1'b1;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    west_on = 1'b0;
    own_on = 1'b0;
    repeat (4) @(negedge clk);
    west_received = 0;
    own_received = 0;
    bist_received = 0;
    west_sent = 0;
    own_sent = 0;
    bist_sent = 0;
    rst_n = 1'b1;
    west_on = 1'b1;
    own_on = 1'b1;
    repeat (1500) @(negedge clk);
    settle();
    tally("after reset");

    $display("commands forwarded %0d, bist pulses %0d, deepest fifo %0d", commands_forwarded, bist_pulses, deepest);
    if (deepest > 8) begin
      $display("ERROR: fifo model deeper than eight");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
