module pair_input import sgm_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic slot_phase,
  input  logic enable,
  input  logic [15:0] pix_data,
  input  logic pix_valid,
  input  logic pix_sof,
  input  logic pix_sol,
  output logic token_valid,
  output logic [7:0] token_column,
  output logic [6:0] token_row,
  output logic [15:0] token_pair,
  output logic [1:0] event_kind,
  output logic [7:0] event_value
);

  localparam logic [1:0] EVENT_NONE = 2'd0;
  localparam logic [1:0] EVENT_ROW = 2'd1;
  localparam logic [1:0] EVENT_COMPLETE = 2'd2;
  localparam logic [1:0] EVENT_CUT = 2'd3;

  localparam logic [1:0] FRAME_IDLE = 2'd0;
  localparam logic [1:0] FRAME_OPEN = 2'd1;
  localparam logic [1:0] FRAME_DONE = 2'd2;

  localparam logic [6:0] LAST_ROW = 7'(ROWS - 1);
  localparam logic [7:0] LAST_COLUMN = 8'(COLUMNS - 1);

  logic offer_valid;
  logic offer_sof;
  logic offer_sol;
  logic [15:0] offer_data;

  logic [1:0] frame_state;
  logic [6:0] row;
  logic [7:0] column;
  logic row_active;
  logic accepted_previous;
  logic [7:0] error_count;

  logic offered;
  logic considered;
  logic accept;
  logic [7:0] accept_column;
  logic [6:0] accept_row;
  logic row_end;
  logic frame_complete;
  logic frame_cut;
  logic frame_error;
  logic later_error;
  logic [1:0] frame_state_next;
  logic [6:0] row_next;
  logic [7:0] column_next;
  logic row_active_next;
  logic [7:0] error_total;
  logic [1:0] current_kind;
  logic [7:0] current_value;
  logic disable_cut;

  logic hold_valid;
  logic [7:0] hold_column;
  logic [6:0] hold_row;
  logic [15:0] hold_pair;
  logic [1:0] hold_kind;
  logic [7:0] hold_value;

  logic cut_pending;
  logic [7:0] cut_value;

  logic slot_valid;
  logic [7:0] slot_column;
  logic [6:0] slot_row;
  logic [15:0] slot_pair;
  logic [1:0] slot_kind;
  logic [7:0] slot_value;
  logic slot_takes_cut;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_sof <= 1'b0;
      offer_sol <= 1'b0;
    end else begin
      offer_valid <= pix_valid;
      offer_sof <= pix_sof;
      offer_sol <= pix_sol;
    end
  end

  always_ff @(posedge clk) begin
    offer_data <= pix_data;
  end

  // what the offered pair does
  assign offered = offer_valid && enable;
  assign considered = offered && !accepted_previous;
  assign error_total = (error_count == 8'hff) ? error_count : error_count + {7'd0, frame_error};

  always_comb begin
    accept = 1'b0;
    accept_column = column;
    accept_row = row;
    row_end = 1'b0;
    frame_complete = 1'b0;
    frame_cut = 1'b0;
    frame_error = offered && accepted_previous;
    later_error = 1'b0;
    frame_state_next = frame_state;
    row_next = row;
    column_next = column;
    row_active_next = row_active;

    if (!enable) begin
      frame_state_next = FRAME_IDLE;
      row_active_next = 1'b0;
    end else if (considered && offer_sof) begin
      accept = 1'b1;
      accept_column = 8'd0;
      accept_row = 7'd0;
      frame_state_next = FRAME_OPEN;
      row_next = 7'd0;
      column_next = 8'd1;
      row_active_next = 1'b1;
      if (frame_state == FRAME_OPEN) begin
        frame_error = row_active;
        frame_cut = 1'b1;
      end
    end else if (considered && (frame_state == FRAME_DONE)) begin
      later_error = 1'b1;
    end else if (considered && (frame_state == FRAME_OPEN) && offer_sol) begin
      // a short row cuts the frame, pairs up to the next sof are ignored
      if (row_active) begin
        frame_error = 1'b1;
        frame_cut = 1'b1;
        frame_state_next = FRAME_IDLE;
        row_active_next = 1'b0;
      end else begin
        accept = 1'b1;
        accept_column = 8'd0;
        accept_row = row + 7'd1;
        row_next = row + 7'd1;
        column_next = 8'd1;
        row_active_next = 1'b1;
      end
    end else if (considered && (frame_state == FRAME_OPEN)) begin
      if (row_active) begin
        accept = 1'b1;
        column_next = column + 8'd1;
        if (column == LAST_COLUMN) begin
          row_end = 1'b1;
          row_active_next = 1'b0;
          if (row == LAST_ROW) begin
            frame_complete = 1'b1;
            frame_state_next = FRAME_DONE;
          end
        end
      end else begin
        frame_error = 1'b1;
      end
    end
  end

  assign disable_cut = !enable && (frame_state == FRAME_OPEN);

  always_comb begin
    current_kind = EVENT_NONE;
    current_value = {1'b0, row};
    if (frame_complete) begin
      current_kind = EVENT_COMPLETE;
      current_value = error_total;
    end else if (frame_cut) begin
      current_kind = EVENT_CUT;
      current_value = error_total;
    end else if (row_end) begin
      current_kind = EVENT_ROW;
    end
  end

  // frame bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      row <= 7'd0;
      column <= 8'd0;
      row_active <= 1'b0;
      accepted_previous <= 1'b0;
    end else begin
      frame_state <= frame_state_next;
      row <= row_next;
      column <= column_next;
      row_active <= row_active_next;
      accepted_previous <= accept;
    end
  end

  // protocol errors, the count restarts when a frame ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 8'd0;
    end else if (!enable) begin
      error_count <= 8'd0;
    end else if (frame_cut && (row == 7'd0) && row_active) begin
      // a frame cut in row 0 sends no word, so its errors go to the next
      error_count <= error_total;
    end else if (frame_complete || frame_cut) begin
      error_count <= 8'd0;
    end else if (frame_error || later_error) begin
      if (error_count != 8'hff) begin
        error_count <= error_count + 8'd1;
      end
    end
  end

  // a disable can meet an event already waiting for its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
      cut_value <= 8'd0;
    end else if (disable_cut) begin
      cut_pending <= 1'b1;
      cut_value <= error_count;
    end else if (slot_takes_cut) begin
      cut_pending <= 1'b0;
    end
  end

  // a pair taken in phase 0 waits one cycle for its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_kind <= EVENT_NONE;
    end else if (!slot_phase) begin
      hold_valid <= accept;
      hold_kind <= current_kind;
    end else begin
      hold_valid <= 1'b0;
      hold_kind <= EVENT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_phase) begin
      hold_column <= accept_column;
      hold_row <= accept_row;
      hold_pair <= offer_data;
      hold_value <= current_value;
    end
  end

  // slot contents, from the held pair or one taken in phase 1
  always_comb begin
    if (hold_valid) begin
      slot_valid = 1'b1;
      slot_column = hold_column;
      slot_row = hold_row;
      slot_pair = hold_pair;
    end else begin
      slot_valid = accept;
      slot_column = accept_column;
      slot_row = accept_row;
      slot_pair = offer_data;
    end
  end

  // a pair dropped in phase 0 can still end the frame, and then a pair of the
  // next frame may be taken in phase 1 of the same slot
  always_comb begin
    if (hold_kind != EVENT_NONE) begin
      slot_kind = hold_kind;
      slot_value = hold_value;
    end else begin
      slot_kind = current_kind;
      slot_value = current_value;
    end
  end

  assign slot_takes_cut = slot_phase && cut_pending && (slot_kind == EVENT_NONE);

  // token and event leave in phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      event_kind <= EVENT_NONE;
    end else if (slot_phase) begin
      token_valid <= slot_valid;
      event_kind <= slot_takes_cut ? EVENT_CUT : slot_kind;
    end else begin
      token_valid <= 1'b0;
      event_kind <= EVENT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase) begin
      token_column <= slot_column;
      token_row <= slot_row;
      token_pair <= slot_pair;
      event_value <= slot_takes_cut ? cut_value : slot_value;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hold_valid && accept))
    else $error("pair_input: two pairs in one slot");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !((hold_kind != EVENT_NONE) && (current_kind != EVENT_NONE)))
    else $error("pair_input: two events in one slot");
  /* verilator lint_on SYNCASYNCNET */

endmodule
