// Core run control

module ce_core_ctrl
  import ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        enable,
  input  logic        init_request,
  input  logic [15:0] beta_register,
  input  logic [15:0] inv_beta_register,
  input  logic [31:0] p_init_register,
  input  logic [31:0] threshold_register,
  input  logic        framing_error_set,
  input  logic        schedule_idle,
  input  logic        rows_clear,
  input  logic        init_done,
  output logic        run,
  output logic        init_start,
  output logic        running,
  output logic        initializing,
  output logic        init_pending,
  output logic        framing_error,
  output logic        ack,
  output logic        in_reset,
  output logic [15:0] beta,
  output logic [15:0] inv_beta,
  output logic [31:0] p_init,
  output logic [31:0] threshold
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_STOP,
    STATE_INIT_WAIT,
    STATE_INIT
  } state_t;

  state_t state;
  logic   enable_sync;
  logic   request_sync;
  logic   fabric_running_sync;
  logic   fabric_reset_sync;
  logic   enable_seen;
  logic   enable_rise;
  logic   command;
  logic   command_waiting;

  // Synchronize the fabric side
  ce_sync u_sync_enable (
    .clk      (clk),
    .async_in (enable),
    .sync_out (enable_sync)
  );

  ce_sync u_sync_request (
    .clk      (clk),
    .async_in (init_request),
    .sync_out (request_sync)
  );

  ce_sync u_sync_fabric_reset (
    .clk      (clk),
    .async_in (hresetn),
    .sync_out (fabric_running_sync)
  );

  assign fabric_reset_sync = !fabric_running_sync;

  assign enable_rise = enable_sync && !enable_seen;
  assign command = request_sync && !ack && !command_waiting && !fabric_reset_sync;

  // Show the core reset to the fabric
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  // Copy the configuration when enable rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      beta <= BETA_DEFAULT;
      inv_beta <= INV_BETA_DEFAULT;
      p_init <= P_INIT_DEFAULT;
      threshold <= THRESHOLD_DEFAULT;
    end else begin
      enable_seen <= enable_sync;
      if (enable_rise && state == STATE_IDLE) begin
        beta <= beta_register;
        inv_beta <= inv_beta_register;
        p_init <= p_init_register;
        threshold <= threshold_register;
      end
    end
  end

  // Step the run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      init_pending <= 1'b1;
      init_start <= 1'b0;
    end else begin
      init_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (command) begin
            init_pending <= 1'b1;
          end
          if (enable_rise) begin
            state <= (init_pending || command) ? STATE_INIT_WAIT : STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (!enable_sync) begin
            state <= STATE_STOP;
          end else if (command) begin
            init_pending <= 1'b1;
            state <= STATE_STOP;
          end
        end
        STATE_STOP: begin
          if (command) begin
            init_pending <= 1'b1;
          end
          if (schedule_idle) begin
            state <= (enable_sync && (init_pending || command)) ? STATE_INIT_WAIT : STATE_IDLE;
          end
        end
        STATE_INIT_WAIT: begin
          if (schedule_idle && rows_clear) begin
            init_start <= 1'b1;
            init_pending <= command;
            state <= STATE_INIT;
          end else if (command) begin
            init_pending <= 1'b1;
          end
        end
        default: begin
          if (command) begin
            init_pending <= 1'b1;
          end
          if (init_done) begin
            if (init_pending || command) begin
              state <= STATE_INIT_WAIT;
            end else begin
              state <= enable_sync ? STATE_RUN : STATE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Acknowledge a command at once when idle, else once its init has run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      command_waiting <= 1'b0;
    end else if (fabric_reset_sync) begin
      ack <= 1'b0;
      command_waiting <= 1'b0;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end else if (command && state == STATE_IDLE) begin
      ack <= 1'b1;
    end else if (command) begin
      command_waiting <= 1'b1;
    end else if (command_waiting && state == STATE_STOP && schedule_idle && !enable_sync) begin
      ack <= 1'b1;
      command_waiting <= 1'b0;
    end else if (command_waiting && state == STATE_INIT && init_done && !init_pending) begin
      ack <= 1'b1;
      command_waiting <= 1'b0;
    end
  end

  // Hold the framing error until the next init
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (state == STATE_INIT && init_done) begin
      framing_error <= 1'b0;
    end else if (framing_error_set) begin
      framing_error <= 1'b1;
    end
  end

  assign run = state == STATE_RUN;

  // Register the status that crosses to the fabric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      initializing <= 1'b0;
    end else begin
      running <= state != STATE_IDLE;
      initializing <= state == STATE_INIT_WAIT || state == STATE_INIT;
    end
  end

endmodule
