module aggregate_t2b_miter import sgm_pkg::*; (
  input logic                         clk,
  input logic                         rst_n,
  input logic                         pre_valid,
  input logic [7:0]                   pre_column,
  input logic                         in_valid,
  input logic                         in_restart,
  input logic                         other_restart,
  input logic [7:0]                   in_column,
  input logic [COST_VECTOR_BITS-1:0]  in_cost,
  input logic [5:0]                   p1,
  input logic [5:0]                   p2,
  input logic [T2B_WORD_BITS-1:0]     mem_rdata
);

  logic                        started = 1'b0;
  logic                        out_valid [2];
  logic [PATH_VECTOR_BITS-1:0] out_path [2];
  logic                        mem_men [2];
  logic                        mem_wen [2];
  logic                        mem_ren [2];
  logic [7:0]                  mem_addr [2];
  logic [T2B_WORD_BITS-1:0]    mem_wdata [2];

  // both copies share the macro, so its read data is one input
  aggregate_t2b u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .pre_valid  (pre_valid),
    .pre_column (pre_column),
    .in_valid   (in_valid),
    .in_restart (in_restart),
    .in_column  (in_column),
    .in_cost    (in_cost),
    .p1         (p1),
    .p2         (p2),
    .out_valid  (out_valid[0]),
    .out_path   (out_path[0]),
    .mem_men    (mem_men[0]),
    .mem_wen    (mem_wen[0]),
    .mem_ren    (mem_ren[0]),
    .mem_addr   (mem_addr[0]),
    .mem_wdata  (mem_wdata[0]),
    .mem_rdata  (mem_rdata)
  );

  aggregate_t2b u_other (
    .clk        (clk),
    .rst_n      (rst_n),
    .pre_valid  (pre_valid),
    .pre_column (pre_column),
    .in_valid   (in_valid),
    .in_restart (other_restart),
    .in_column  (in_column),
    .in_cost    (in_cost),
    .p1         (p1),
    .p2         (p2),
    .out_valid  (out_valid[1]),
    .out_path   (out_path[1]),
    .mem_men    (mem_men[1]),
    .mem_wen    (mem_wen[1]),
    .mem_ren    (mem_ren[1]),
    .mem_addr   (mem_addr[1]),
    .mem_wdata  (mem_wdata[1]),
    .mem_rdata  (mem_rdata)
  );

  // reset asserted until the first clock edge
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // the restart flags differ only while in_valid is low
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (in_valid) begin
      assume (other_restart == in_restart);
    end
  end

  // the restart flags do differ inside
  always_comb begin
    cover (u_original.restart != u_other.restart);
  end

  // outputs
  always_comb begin
    assert (out_valid[0] == out_valid[1]);
    assert (out_path[0] == out_path[1]);
    assert (mem_men[0] == mem_men[1]);
    assert (mem_wen[0] == mem_wen[1]);
    assert (mem_ren[0] == mem_ren[1]);
    assert (mem_addr[0] == mem_addr[1]);
    assert (mem_wdata[0] == mem_wdata[1]);
  end

endmodule
