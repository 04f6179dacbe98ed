module sgm_pair_miter (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] pix_data,
  input logic        pix_valid,
  input logic        pix_sof,
  input logic        pix_sol,
  input logic [1:0]  pair_id,
  input logic        res_in_valid,
  input logic [39:0] res_in_data,
  input logic        cmd_in_valid,
  input logic [23:0] cmd_in_data,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in
);

  logic started = 1'b0;

  sgm_pair u_original (
    .res_out_valid (),
    .res_out_data  (),
    .cmd_out_valid (),
    .cmd_out_data  (),
    .scan_out      (),
    .*
  );

  sgm_pair_mutant u_mutant (
    .res_out_valid (),
    .res_out_data  (),
    .cmd_out_valid (),
    .cmd_out_data  (),
    .scan_out      (),
    .*
  );

  // reset asserted until the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the flags of a token do differ
  always_comb begin
    cover (u_original.token_valid && u_original.token_bad_rows != u_mutant.token_bad_rows);
  end

  // every use of the centre and restart flags
  // the flags reach the rest of the partition only here: the centre delay
  // line, both aggregators' valids, the T2B prefetch, and the T2B restart,
  // which that aggregator reads only with in_valid (aggregate_t2b.sby).
  always_comb begin
    assert (u_original.centre_delay == u_mutant.centre_delay);
    assert (u_original.u_l2r.in_valid == u_mutant.u_l2r.in_valid);
    assert (u_original.u_t2b.in_valid == u_mutant.u_t2b.in_valid);
    assert (u_original.u_t2b.pre_valid == u_mutant.u_t2b.pre_valid);
    if (u_original.u_t2b.in_valid) begin
      assert (u_original.u_t2b.in_restart == u_mutant.u_t2b.in_restart);
    end
  end

endmodule
