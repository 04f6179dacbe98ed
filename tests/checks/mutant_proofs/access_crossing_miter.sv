module access_crossing_miter (
  input logic        pclk,
  input logic        presetn,
  input logic        clk,
  input logic        rst_n,
  input logic        command_valid,
  input logic        command_write,
  input logic [11:0] command_address,
  input logic [31:0] command_write_data,
  input logic        access_done,
  input logic        access_error,
  input logic [31:0] access_read_data
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        clk_started = 1'b0;
  logic        pclk_started = 1'b0;
  logic        command_taken [2];
  logic        response_valid [2];
  logic        response_error [2];
  logic [31:0] response_read_data [2];
  logic        access_valid [2];
  logic        access_write [2];
  logic [11:0] access_address [2];
  logic [31:0] access_write_data [2];

  // reset synchronizers as in yerres_sgm
  // test_mode is 0 in functional operation; in scan shift it bypasses them
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  access_crossing u_original (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (1'b0),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_taken      (command_taken[0]),
    .response_valid     (response_valid[0]),
    .response_error     (response_error[0]),
    .response_read_data (response_read_data[0]),
    .access_valid       (access_valid[0]),
    .access_write       (access_write[0]),
    .access_address     (access_address[0]),
    .access_write_data  (access_write_data[0]),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  access_crossing_mutant u_mutant (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (1'b0),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_taken      (command_taken[1]),
    .response_valid     (response_valid[1]),
    .response_error     (response_error[1]),
    .response_read_data (response_read_data[1]),
    .access_valid       (access_valid[1]),
    .access_write       (access_write[1]),
    .access_address     (access_address[1]),
    .access_write_data  (access_write_data[1]),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  // both resets asserted until the first edge of their clock
  always_ff @(posedge clk) begin
    clk_started <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    pclk_started <= 1'b1;
  end

  always_comb begin
    if (!clk_started) begin
      assume (!rst_n);
    end
    if (!pclk_started) begin
      assume (!presetn);
    end
  end

  // registers without reset power up alike in both copies
  always_comb begin
    if (!pclk_started) begin
      assume (u_original.hold_write == u_mutant.hold_write);
      assume (u_original.hold_address == u_mutant.hold_address);
      assume (u_original.hold_write_data == u_mutant.hold_write_data);
    end
    if (!clk_started) begin
      assume (u_original.hold_error == u_mutant.hold_error);
      assume (u_original.hold_read_data == u_mutant.hold_read_data);
    end
  end

  // the acknowledge does differ, after a later reset
  always_comb begin
    cover (clk_started && u_original.acknowledge != u_mutant.acknowledge);
  end

  // outputs
  always_comb begin
    assert (command_taken[0] == command_taken[1]);
    assert (response_valid[0] == response_valid[1]);
    assert (response_error[0] == response_error[1]);
    assert (response_read_data[0] == response_read_data[1]);
    assert (access_valid[0] == access_valid[1]);
    assert (access_write[0] == access_write[1]);
    assert (access_address[0] == access_address[1]);
    assert (access_write_data[0] == access_write_data[1]);
  end

endmodule
