module mbist_march #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic fail,
  output logic bist_en,
  output logic bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic bist_data,
  input  logic [DATA_BITS-1:0] bist_read
);

  localparam int GROUP_BITS = 8;
  localparam int GROUPS = DATA_BITS / GROUP_BITS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ENABLE,
    MARCH,
    DISABLE,
    SETTLE,
    FINISH
  } state_t;

  state_t state;
  logic [2:0] element;
  logic second;
  logic accept;
  logic down;
  logic last_operation;
  logic last_address;
  logic begin_march;
  logic advance_operation;
  logic advance_address;
  logic advance_element;
  logic end_march;
  logic read_sampled;
  logic read_captured;
  logic expect_sampled;
  logic expect_captured;
  logic [GROUPS-1:0] mismatch;

  // position in the march
  assign accept = start && (state == IDLE);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_operation = (element == 3'd0) || (element == LAST_ELEMENT) || second;
  assign last_address = down ? (bist_addr == '0) : (bist_addr == '1);

  assign begin_march = (state == ENABLE);
  assign advance_operation = (state == MARCH) && !last_operation;
  assign advance_address = (state == MARCH) && last_operation && !last_address;
  assign advance_element = (state == MARCH) && last_operation && last_address && (element != LAST_ELEMENT);
  assign end_march = (state == MARCH) && last_operation && last_address && (element == LAST_ELEMENT);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
          end
        end
        PREPARE: state <= ENABLE;
        ENABLE: state <= MARCH;
        MARCH: begin
          if (end_march) begin
            state <= DISABLE;
          end
        end
        DISABLE: state <= SETTLE;
        SETTLE: state <= FINISH;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (state == FINISH) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
    end else if (state == FINISH) begin
      done <= 1'b1;
    end
  end

  // the macro takes its bist port one idle cycle after bist_en rises and
  // leaves it one idle cycle before bist_en falls, as its datasheet requires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (state == PREPARE) begin
      bist_en <= 1'b1;
    end else if (state == DISABLE) begin
      bist_en <= 1'b0;
    end
  end

  // element and operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      second <= 1'b0;
    end else if (begin_march) begin
      element <= 3'd0;
      second <= 1'b0;
    end else if (advance_operation) begin
      second <= 1'b1;
    end else if (advance_address) begin
      second <= 1'b0;
    end else if (advance_element) begin
      element <= element + 3'd1;
      second <= 1'b0;
    end
  end

  // address, elements 3 and 4 run downward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
    end else if (begin_march) begin
      bist_addr <= '0;
    end else if (advance_address) begin
      if (down) begin
        bist_addr <= bist_addr - 1'b1;
      end else begin
        bist_addr <= bist_addr + 1'b1;
      end
    end else if (advance_element) begin
      if ((element == 3'd2) || (element == 3'd3)) begin
        bist_addr <= '1;
      end else begin
        bist_addr <= '0;
      end
    end
  end

  // access controls, element 0 writes only and every later element reads first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else if (begin_march) begin
      bist_men <= 1'b1;
      bist_wen <= 1'b1;
      bist_ren <= 1'b0;
    end else if (advance_operation) begin
      bist_wen <= 1'b1;
      bist_ren <= 1'b0;
    end else if (advance_address) begin
      bist_wen <= (element == 3'd0);
      bist_ren <= (element != 3'd0);
    end else if (advance_element) begin
      bist_wen <= 1'b0;
      bist_ren <= 1'b1;
    end else if (end_march) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  // background bit, even elements write 0 and odd elements write 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data <= 1'b0;
    end else if (begin_march) begin
      bist_data <= 1'b0;
    end else if (advance_element) begin
      bist_data <= ~element[0];
    end
  end

  // read data reaches bist_read two edges after the access is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_sampled <= bist_men && bist_ren;
      read_captured <= read_sampled;
    end
  end

  always_ff @(posedge clk) begin
    expect_sampled <= ~element[0];
    expect_captured <= expect_sampled;
  end

  // compare in two stages, groups of eight bits first
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_BITS-1:0] difference;

    assign difference = bist_read[GROUP_BITS*g +: GROUP_BITS] ^ {GROUP_BITS{expect_captured}};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatch[g] <= 1'b0;
      end else begin
        mismatch[g] <= read_captured && (difference != '0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (accept) begin
      fail <= 1'b0;
    end else if (mismatch != '0) begin
      fail <= 1'b1;
    end
  end

endmodule
