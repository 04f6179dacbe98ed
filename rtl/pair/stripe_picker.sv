module stripe_picker import sgm_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] pair_id,
  input  logic [7:0] threshold,
  input  logic in_valid,
  input  logic [DISP_BITS-1:0] in_disparity,
  input  logic in_unique,
  input  logic [7:0] in_pixel,
  input  logic [1:0] event_kind,
  input  logic [7:0] event_value,
  output logic own_valid,
  output logic [RESULT_BITS-1:0] own_data
);

  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_ROW = 2'd1;
  localparam logic [1:0] EVENT_COMPLETE = 2'd2;
  localparam logic [1:0] EVENT_CUT = 2'd3;

  localparam logic [1:0] ENTRY_POINT = 2'd0;
  localparam logic [1:0] ENTRY_LAST = 2'd1;
  localparam logic [1:0] ENTRY_CUT = 2'd2;

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_END = 2'd1;

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 2 + 1 + 7 + DISP_BITS + 8 + 8;
  localparam logic [6:0] LAST_ROW = 7'(ROWS - 1);

  logic best_found;
  logic [7:0] best_pixel;
  logic [7:0] best_column;
  logic [DISP_BITS-1:0] best_disparity;
  logic best_unique;
  logic [7:0] column;
  logic better;
  logic point;
  logic [6:0] frame_words;

  logic push;
  logic store;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [1:0] push_kind;
  logic [6:0] push_row;
  logic push_point;
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic pop;

  logic [1:0] head_kind;
  logic head_point;
  logic [6:0] head_row;
  logic [DISP_BITS-1:0] head_disparity;
  logic [7:0] head_column;
  logic [7:0] head_errors;
  logic [1:0] step;
  logic send;
  logic [RESULT_BITS-1:0] word;

  // peak of the row: the first centre with the greatest left pixel
  assign better = !best_found || (in_pixel > best_pixel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      column <= 8'd2;
    end else if (event_kind != EVENT_NONE) begin
      best_found <= 1'b0;
      column <= 8'd2;
    end else if (in_valid) begin
      best_found <= 1'b1;
      column <= column + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && better) begin
      best_pixel <= in_pixel;
      best_column <= column;
      best_disparity <= in_disparity;
      best_unique <= in_unique;
    end
  end

  // the row ending is the bottom row of every window of the finished centre row
  assign point = best_found && (best_pixel > threshold) && best_unique;

  always_comb begin
    push = 1'b0;
    push_kind = ENTRY_POINT;
    push_row = event_value[6:0];
    push_point = 1'b0;
    case (event_kind)
      EVENT_ROW: begin
        if (event_value < 8'd2) begin
          push = 1'b1;
        end else if (event_value >= 8'd4) begin
          push = 1'b1;
          push_row = event_value[6:0] - 7'd2;
          push_point = point;
        end
      end
      EVENT_COMPLETE: begin
        push = 1'b1;
        push_kind = ENTRY_LAST;
        push_row = LAST_ROW - 7'd2;
        push_point = point;
      end
      EVENT_CUT: begin
        // a frame that sent no word never started at the top
        push = (frame_words != 7'd0);
        push_kind = ENTRY_CUT;
        push_row = frame_words;
      end
      default: ;
    endcase
  end

  assign push_entry = {push_kind, push_point, push_row, best_disparity, best_column, event_value};

  // point words of the frame so far
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words <= 7'd0;
    end else if ((event_kind == EVENT_COMPLETE) || (event_kind == EVENT_CUT)) begin
      frame_words <= 7'd0;
    end else if (push) begin
      frame_words <= frame_words + 7'd1;
    end
  end

  // words wait here, one leaves per slot
  assign store = push && ((count != 3'(DEPTH)) || pop);

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (store && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !store) begin
        count <= count - 3'd1;
      end
    end
  end

  assign {head_kind, head_point, head_row, head_disparity, head_column, head_errors} = entries[read_pointer];

  // the last entry of a frame makes rows 125 to 127 and the end of profile
  assign send = (count != 3'd0) && !own_valid;
  assign pop = send && ((head_kind != ENTRY_LAST) || (step == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
    end else if (pop) begin
      step <= 2'd0;
    end else if (send) begin
      step <= step + 2'd1;
    end
  end

  always_comb begin
    word = {KIND_POINT, pair_id, head_point, head_row, 28'd0};
    if (head_point) begin
      word[27:19] = head_disparity;
      word[18:11] = head_column;
    end
    if (head_kind == ENTRY_CUT) begin
      word = {KIND_END, pair_id, 1'b1, {1'b0, head_row}, head_errors, 19'd0};
    end else if (head_kind == ENTRY_LAST) begin
      case (step)
        2'd0: ;
        2'd1: word = {KIND_POINT, pair_id, 1'b0, LAST_ROW - 7'd1, 28'd0};
        2'd2: word = {KIND_POINT, pair_id, 1'b0, LAST_ROW, 28'd0};
        default: word = {KIND_END, pair_id, 1'b0, 8'(ROWS), head_errors, 19'd0};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_data <= '0;
    end else begin
      own_valid <= send;
      if (send) begin
        own_data <= word;
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid && (event_kind != EVENT_NONE)))
    else $error("stripe_picker: centre and row end in one cycle");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !store))
    else $error("stripe_picker: word queue overflow");
  /* verilator lint_on SYNCASYNCNET */

endmodule
