module access_crossing (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [11:0] command_address,
  input  logic [31:0] command_write_data,
  output logic        command_taken,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_PENDING,
    CORE_RESPOND,
    CORE_ACKNOWLEDGE
  } core_state_t;

  logic        request;
  logic        loaded;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        acknowledge_delayed;
  logic        acknowledge_seen;
  logic        request_sync;
  logic        handshake_free;
  logic        hold_load;
  logic        core_reset_view_n;
  logic        core_reset_sync_n;
  logic [3:0]  core_ready_shift;
  logic        core_ready;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_write_data;
  logic        hold_error;
  logic [31:0] hold_read_data;
  core_state_t core_state;
  core_state_t core_state_next;

  // core reset seen from pclk
  // the reset synchronizer holds a core reset of any length until two pclk
  // edges after its release, and only u_core_reset_sync samples it, so the
  // assertion too reaches the pclk logic at a pclk edge.
  reset_sync u_core_reset_view (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_view_n)
  );

  // a pclk reset alone leaves the core ready; the acknowledge synchronizer,
  // which comes out of that reset at 1, holds every access until this one
  // has sampled the core's state.
  sync_2ff #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_reset_view_n),
    .q     (core_reset_sync_n)
  );

  // refuse accesses for 4 more pclk cycles
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_ready_shift <= '1;
    end else if (!core_reset_sync_n) begin
      core_ready_shift <= '0;
    end else begin
      core_ready_shift <= {core_ready_shift[2:0], 1'b1};
    end
  end

  assign core_ready = core_reset_sync_n && core_ready_shift[3];

  // acknowledge into pclk
  // the stages and the delayed copy come out of a pclk reset at 1, so the
  // pclk side waits for the core to drop its acknowledge before it loads the
  // hold registers again. a request cut short by presetn is acted on, if at
  // all, within four clk cycles, well inside the three pclk cycles of that
  // wait, so the late acknowledge is always seen.
  sync_2ff #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      acknowledge_delayed <= 1'b1;
    end else begin
      acknowledge_delayed <= acknowledge_sync;
    end
  end

  assign handshake_free = !request && !loaded && !acknowledge_sync && !acknowledge_delayed;

  // a core reset sets the acknowledge at once, and that edge can reach pclk
  // one edge ahead of the reset itself, so the result is taken only once
  // the acknowledge has been high for two pclk edges.
  assign acknowledge_seen = acknowledge_sync && acknowledge_delayed;

  // pclk side
  assign command_taken = command_valid && (!core_ready || handshake_free);

  always_comb begin
    response_valid = 1'b0;
    response_error = 1'b0;
    response_read_data = '0;
    if (command_valid && !core_ready) begin
      response_valid = 1'b1;
      response_error = 1'b1;
    end
    if (loaded && !core_ready) begin
      response_valid = 1'b1;
      response_error = 1'b1;
    end
    if (request) begin
      if (!core_ready) begin
        response_valid = 1'b1;
        response_error = 1'b1;
      end else if (acknowledge_seen) begin
        response_valid = 1'b1;
        response_error = hold_error;
        response_read_data = hold_read_data;
      end
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else begin
      loaded <= hold_load;
      if (loaded && core_ready) begin
        request <= 1'b1;
      end else if (request && (!core_ready || acknowledge_seen)) begin
        request <= 1'b0;
      end
    end
  end

  // hold registers without reset
  // they are loaded one pclk cycle before the request rises and stay stable
  // until the core has acknowledged, so presetn can never mix two accesses.
  assign hold_load = command_valid && core_ready && handshake_free;

  always_ff @(posedge pclk) begin
    if (hold_load) begin
      hold_write <= command_write;
      hold_address <= command_address;
      hold_write_data <= command_write_data;
    end
  end

  // request into clk
  // the stages come out of a core reset at 1, so a request that was already
  // high then is never acted on.
  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // clk side
  assign access_valid = core_state == CORE_IDLE && request_sync;
  assign access_write = hold_write;
  assign access_address = hold_address;
  assign access_write_data = hold_write_data;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_IDLE: begin
        if (request_sync) begin
          core_state_next = CORE_PENDING;
        end
      end
      CORE_PENDING: begin
        if (access_done) begin
          core_state_next = CORE_RESPOND;
        end
      end
      CORE_RESPOND: begin
        core_state_next = CORE_ACKNOWLEDGE;
      end
      default: begin
        if (!request_sync) begin
          core_state_next = CORE_IDLE;
        end
      end
    endcase
  end

  // an access whose request was dropped by presetn still completes, and the
  // acknowledge stays high meanwhile so that the pclk side waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_ACKNOWLEDGE;
      acknowledge <= 1'b1;
    end else begin
      core_state <= core_state_next;
      acknowledge <= core_state_next == CORE_ACKNOWLEDGE || (core_state_next != CORE_IDLE && !request_sync);
    end
  end

  // read data held for pclk
  always_ff @(posedge clk) begin
    if (core_state == CORE_PENDING && access_done) begin
      hold_error <= access_error;
      hold_read_data <= access_read_data;
    end
  end

  // handshake checks
  hold_load_when_free : assert property (@(posedge pclk) disable iff (presetn !== 1'b1) !(hold_load && (request || loaded || acknowledge_sync)))
    else $error("hold registers loaded during a handshake");

  done_when_pending : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(access_done && core_state != CORE_PENDING))
    else $error("access done without a pending access");

endmodule
