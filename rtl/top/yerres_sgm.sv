module yerres_sgm (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] pix0_data,
  input  logic        pix0_valid,
  input  logic        pix0_sof,
  input  logic        pix0_sol,
  input  logic [15:0] pix1_data,
  input  logic        pix1_valid,
  input  logic        pix1_sof,
  input  logic        pix1_sol,
  input  logic [15:0] pix2_data,
  input  logic        pix2_valid,
  input  logic        pix2_sof,
  input  logic        pix2_sol,
  input  logic [15:0] pix3_data,
  input  logic        pix3_valid,
  input  logic        pix3_sof,
  input  logic        pix3_sol,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_pass,

  input  logic        test_mode,
  input  logic        scan_en,
  // chains 4 to 7 of the top's own flops are stitched by the scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;

  logic [4:0]   result_valid;
  logic [39:0]  result_data [5];
  logic [4:1]   chain_command_valid;
  logic [23:0]  chain_command_data [1:4];
  logic [7:0]   pair_scan_in [4];
  logic [7:0]   pair_scan_out [4];

  logic         command_valid;
  logic         command_write;
  logic [11:0]  command_address;
  logic [31:0]  command_write_data;
  logic         command_taken;
  logic         response_valid;
  logic         response_error;
  logic [31:0]  response_read_data;

  logic         access_valid;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_read_data;

  logic [3:0]   pair_enable;
  logic [5:0]   small_penalty;
  logic [5:0]   large_penalty;
  logic [6:0]   uniqueness_margin;
  logic [7:0]   stripe_threshold;
  logic [16:0]  set_window;
  logic [8:0]   min_points;
  logic [127:0] cal_a;
  logic [127:0] cal_b;
  logic [127:0] cal_c;
  logic [63:0]  rail_rs;
  logic [63:0]  rail_gf;
  logic [63:0]  rail_org;
  logic [7:0]   rail_shift;
  logic         send_enable;
  logic         send_penalty;
  logic         send_pick;
  logic         send_bist;

  logic         table_request;
  logic         table_write;
  logic         table_select;
  logic [8:0]   table_address;
  logic [31:0]  table_write_data;
  logic         table_done;
  logic [31:0]  table_read_data;
  logic         table_busy;

  logic         engine_empty;
  logic [1:0]   banks_busy;
  logic [31:0]  drop_count;
  logic [31:0]  proto_count;

  logic         bist_request;
  logic         bist_begin;
  logic         bist_running;
  logic [19:0]  bist_fail;
  logic         engine_bist_busy;
  logic         engine_bist_done;
  logic [3:0]   engine_bist_fail;
  logic         pair_bist_valid;
  logic [1:0]   pair_bist_pair;
  logic [3:0]   pair_bist_fail;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // configuration access
  apb_slave u_apb_slave (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .paddr              (paddr),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_taken      (command_taken),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  access_crossing u_access_crossing (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .command_valid      (command_valid),
    .command_write      (command_write),
    .command_address    (command_address),
    .command_write_data (command_write_data),
    .command_taken      (command_taken),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  register_file u_register_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .pair_enable       (pair_enable),
    .small_penalty     (small_penalty),
    .large_penalty     (large_penalty),
    .uniqueness_margin (uniqueness_margin),
    .stripe_threshold  (stripe_threshold),
    .set_window        (set_window),
    .min_points        (min_points),
    .cal_a             (cal_a),
    .cal_b             (cal_b),
    .cal_c             (cal_c),
    .rail_rs           (rail_rs),
    .rail_gf           (rail_gf),
    .rail_org          (rail_org),
    .rail_shift        (rail_shift),
    .send_enable       (send_enable),
    .send_penalty      (send_penalty),
    .send_pick         (send_pick),
    .send_bist         (send_bist),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .table_busy        (table_busy),
    .engine_empty      (engine_empty),
    .banks_busy        (banks_busy),
    .drop_count        (drop_count),
    .proto_count       (proto_count),
    .bist_request      (bist_request),
    .bist_start        (bist_begin),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail)
  );

  // memory bist
  bist_control u_bist_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_pin         (bist_start),
    .start_request     (bist_request),
    .table_busy        (table_busy),
    .start             (bist_begin),
    .running           (bist_running),
    .done              (bist_done),
    .pass              (bist_pass),
    .fail              (bist_fail),
    .engine_busy       (engine_bist_busy),
    .engine_done       (engine_bist_done),
    .engine_fail       (engine_bist_fail),
    .pair_result_valid (pair_bist_valid),
    .pair_result_pair  (pair_bist_pair),
    .pair_result_fail  (pair_bist_fail)
  );

  // command chain head
  command_source u_command_source (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .send_enable       (send_enable),
    .send_penalty      (send_penalty),
    .send_pick         (send_pick),
    .send_bist         (send_bist),
    .pair_enable       (pair_enable),
    .small_penalty     (small_penalty),
    .large_penalty     (large_penalty),
    .uniqueness_margin (uniqueness_margin),
    .stripe_threshold  (stripe_threshold),
    .command_valid     (chain_command_valid[4]),
    .command_data      (chain_command_data[4])
  );

  // profile engine
  profile_engine u_profile_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .res_valid        (result_valid[4]),
    .res_data         (result_data[4]),
    .pair_enable      (pair_enable),
    .set_window       (set_window),
    .min_points       (min_points),
    .cal_a            (cal_a),
    .cal_b            (cal_b),
    .cal_c            (cal_c),
    .rail_rs          (rail_rs),
    .rail_gf          (rail_gf),
    .rail_org         (rail_org),
    .rail_shift       (rail_shift),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .bist_start       (bist_begin),
    .bist_busy        (engine_bist_busy),
    .bist_done        (engine_bist_done),
    .bist_fail        (engine_bist_fail),
    .pair_bist_valid  (pair_bist_valid),
    .pair_bist_pair   (pair_bist_pair),
    .pair_bist_fail   (pair_bist_fail),
    .engine_empty     (engine_empty),
    .banks_busy       (banks_busy),
    .drop_count       (drop_count),
    .proto_count      (proto_count),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready)
  );

  // chain ends
  assign result_valid[0] = 1'b0;
  assign result_data[0] = '0;

  // scan chains 0 to 3 run west through the pairs and return east on 4 to 7
  assign pair_scan_in[3][3:0] = scan_in[3:0];
  assign pair_scan_in[0][7:4] = pair_scan_out[0][3:0];
  assign scan_out[3:0] = pair_scan_out[3][7:4];
  assign scan_out[7:4] = 4'd0;

  for (genvar pair = 0; pair < 4; pair++) begin : g_scan
    if (pair < 3) begin : g_westward
      assign pair_scan_in[pair][3:0] = pair_scan_out[pair + 1][3:0];
    end
    if (pair > 0) begin : g_eastward
      assign pair_scan_in[pair][7:4] = pair_scan_out[pair - 1][7:4];
    end
  end

  // matching partitions, west to east
  sgm_pair u_pair0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_data      (pix0_data),
    .pix_valid     (pix0_valid),
    .pix_sof       (pix0_sof),
    .pix_sol       (pix0_sol),
    .pair_id       (2'd0),
    .res_in_valid  (result_valid[0]),
    .res_in_data   (result_data[0]),
    .res_out_valid (result_valid[1]),
    .res_out_data  (result_data[1]),
    .cmd_in_valid  (chain_command_valid[1]),
    .cmd_in_data   (chain_command_data[1]),
    // the command chain ends here
    /* verilator lint_off PINCONNECTEMPTY */
    .cmd_out_valid (),
    .cmd_out_data  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (pair_scan_in[0]),
    .scan_out      (pair_scan_out[0])
  );

  sgm_pair u_pair1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_data      (pix1_data),
    .pix_valid     (pix1_valid),
    .pix_sof       (pix1_sof),
    .pix_sol       (pix1_sol),
    .pair_id       (2'd1),
    .res_in_valid  (result_valid[1]),
    .res_in_data   (result_data[1]),
    .res_out_valid (result_valid[2]),
    .res_out_data  (result_data[2]),
    .cmd_in_valid  (chain_command_valid[2]),
    .cmd_in_data   (chain_command_data[2]),
    .cmd_out_valid (chain_command_valid[1]),
    .cmd_out_data  (chain_command_data[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (pair_scan_in[1]),
    .scan_out      (pair_scan_out[1])
  );

  sgm_pair u_pair2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_data      (pix2_data),
    .pix_valid     (pix2_valid),
    .pix_sof       (pix2_sof),
    .pix_sol       (pix2_sol),
    .pair_id       (2'd2),
    .res_in_valid  (result_valid[2]),
    .res_in_data   (result_data[2]),
    .res_out_valid (result_valid[3]),
    .res_out_data  (result_data[3]),
    .cmd_in_valid  (chain_command_valid[3]),
    .cmd_in_data   (chain_command_data[3]),
    .cmd_out_valid (chain_command_valid[2]),
    .cmd_out_data  (chain_command_data[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (pair_scan_in[2]),
    .scan_out      (pair_scan_out[2])
  );

  sgm_pair u_pair3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_data      (pix3_data),
    .pix_valid     (pix3_valid),
    .pix_sof       (pix3_sof),
    .pix_sol       (pix3_sol),
    .pair_id       (2'd3),
    .res_in_valid  (result_valid[3]),
    .res_in_data   (result_data[3]),
    .res_out_valid (result_valid[4]),
    .res_out_data  (result_data[4]),
    .cmd_in_valid  (chain_command_valid[4]),
    .cmd_in_data   (chain_command_data[4]),
    .cmd_out_valid (chain_command_valid[3]),
    .cmd_out_data  (chain_command_data[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (pair_scan_in[3]),
    .scan_out      (pair_scan_out[3])
  );

endmodule
