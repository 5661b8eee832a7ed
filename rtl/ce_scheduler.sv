// Slot scheduler

module ce_scheduler
  import ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        init_start,
  output logic        init_done,
  output logic        schedule_idle,
  output logic        rows_clear,
  input  logic [63:0] region_held,
  input  logic [63:0] region_filling,
  input  logic [1:0]  frame_open,
  input  logic [1:0]  frame_ended,
  input  logic [5:0]  frame_end_0,
  input  logic [5:0]  frame_end_1,
  input  logic        next_parity,
  output logic        frame_release,
  output logic        frame_release_parity,
  output logic        region_free,
  output logic [5:0]  region_free_index,
  output logic        flush,
  input  logic        gain_busy,
  output logic [4:0]  gain_subband,
  output logic        gain_init_start,
  input  logic        row_left_valid,
  input  logic [4:0]  row_left_subband,
  output logic        slot_start,
  output logic        slot_project,
  output logic        slot_update,
  output logic        slot_init,
  output logic        slot_parity,
  output logic [4:0]  slot_subband,
  output logic        chain_start
);

  localparam int LENGTH = slot_cycles(LANES);
  localparam int TIMER_MAX = 1023;

  logic [9:0] timer;
  logic [9:0] length;
  logic       slot_done;
  logic       init_wanted;
  logic       init_running;
  logic       flushed;

  logic       pointer_parity;
  logic [5:0] pointer_subband;
  logic [5:0] pointer_region;
  logic [5:0] pointer_end;
  logic       frame_finished;
  logic       candidate;
  logic       candidate_filling;

  logic       pending_valid;
  logic       pending_parity;
  logic [4:0] pending_subband;
  logic       update_parity;
  logic [4:0] update_subband;
  logic       free_at_end;
  logic       pending_same;

  logic [6:0] rows_left [32];
  logic       hold_clear;
  logic       start_init;
  logic       start_project;
  logic       start_close;
  logic       any_rows;

  // Time the slot
  assign slot_done = timer >= length - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 10'(TIMER_MAX);
      length <= 10'(LENGTH);
    end else if (start_init) begin
      timer <= 10'd0;
      length <= 10'(init_slot_cycles());
    end else if (start_project || start_close) begin
      timer <= 10'd0;
      length <= 10'(LENGTH);
    end else if (timer != 10'(TIMER_MAX)) begin
      timer <= timer + 10'd1;
    end
  end

  // Follow the frames in order
  assign pointer_region = {pointer_parity, pointer_subband[4:0]};
  assign pointer_end = pointer_parity ? frame_end_1 : frame_end_0;
  assign frame_finished = frame_open[pointer_parity] && frame_ended[pointer_parity] && pointer_subband == pointer_end;
  assign candidate = frame_open[pointer_parity] && !pointer_subband[5] && region_held[pointer_region];
  assign candidate_filling = frame_open[pointer_parity] && !pointer_subband[5] && region_filling[pointer_region];

  // Hold the update of a subband until its previous rows have left
  assign hold_clear = !pending_valid || rows_left[pending_subband] == 7'd0;

  // A slot that projected subband s while it updated subband s would project on the rows before that update
  assign pending_same = pending_valid && pending_subband == pointer_subband[4:0];

  // Pick the next slot. A closing slot waits while the next subband is still arriving, for at most about a
  // thousand cycles. When the next subband is the one awaiting its update, that update gets a closing slot first.
  always_comb begin
    start_init = 1'b0;
    start_project = 1'b0;
    start_close = 1'b0;
    if (slot_done) begin
      if (init_wanted) begin
        start_init = !gain_busy;
      end else if (run && candidate && hold_clear && !pending_same) begin
        start_project = 1'b1;
      end else if (pending_valid && hold_clear) begin
        start_close = !run || !candidate_filling || timer == 10'(TIMER_MAX);
      end
    end
  end

  // Track the projected subband that awaits its update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_parity <= 1'b0;
      pointer_subband <= 6'd0;
      pending_valid <= 1'b0;
      pending_parity <= 1'b0;
      pending_subband <= 5'd0;
      frame_release <= 1'b0;
      frame_release_parity <= 1'b0;
    end else begin
      frame_release <= 1'b0;
      if (flush || init_running) begin
        pointer_parity <= next_parity;
        pointer_subband <= 6'd0;
      end else if (start_project) begin
        pointer_subband <= pointer_subband + 6'd1;
      end else if (frame_finished && !frame_release) begin
        frame_release <= 1'b1;
        frame_release_parity <= pointer_parity;
        pointer_parity <= !pointer_parity;
        pointer_subband <= 6'd0;
      end
      if (start_project) begin
        pending_valid <= 1'b1;
        pending_parity <= pointer_parity;
        pending_subband <= pointer_subband[4:0];
      end else if (start_close || start_init) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Free the pilots of the updated subband when its slot ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_at_end <= 1'b0;
      region_free <= 1'b0;
    end else begin
      region_free <= free_at_end && slot_done;
      if (start_project || start_close) begin
        free_at_end <= pending_valid;
      end else if (start_init || slot_done) begin
        free_at_end <= 1'b0;
      end
    end
    if (start_project || start_close) begin
      update_parity <= pending_parity;
      update_subband <= pending_subband;
    end
    region_free_index <= {update_parity, update_subband};
  end

  // Count the rows of each update still to leave the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        rows_left[s] <= 7'd0;
      end
    end else begin
      for (int s = 0; s < 32; s++) begin
        if ((start_project || start_close) && pending_valid && pending_subband == 5'(s)) begin
          rows_left[s] <= 7'd64;
        end else if (row_left_valid && row_left_subband == 5'(s) && rows_left[s] != 7'd0) begin
          rows_left[s] <= rows_left[s] - 7'd1;
        end
      end
    end
  end

  always_comb begin
    any_rows = 1'b0;
    for (int s = 0; s < 32; s++) begin
      if (rows_left[s] != 7'd0) begin
        any_rows = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_clear <= 1'b1;
    end else begin
      rows_clear <= !any_rows;
    end
  end

  // Run the init slot when asked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_wanted <= 1'b0;
      init_running <= 1'b0;
      init_done <= 1'b0;
    end else begin
      init_done <= 1'b0;
      if (init_start) begin
        init_wanted <= 1'b1;
      end else if (start_init) begin
        init_wanted <= 1'b0;
        init_running <= 1'b1;
      end else if (init_running && slot_done && !gain_busy) begin
        init_running <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Drop the held pilots once the array has stopped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      flushed <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (run) begin
        flushed <= 1'b0;
      end else if (!flushed && !pending_valid && !free_at_end && slot_done && !init_wanted && !init_running) begin
        flush <= 1'b1;
        flushed <= 1'b1;
      end
    end
  end

  assign schedule_idle = flushed && !flush && slot_done && !gain_busy && !init_wanted && !init_running;

  // Drive the slot controls to the nodes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_project <= 1'b0;
      slot_update <= 1'b0;
      slot_init <= 1'b0;
      slot_parity <= 1'b0;
      slot_subband <= 5'd0;
      chain_start <= 1'b0;
      gain_init_start <= 1'b0;
    end else begin
      slot_start <= start_init || start_project || start_close;
      gain_init_start <= start_init;
      if (start_init || start_project || start_close) begin
        slot_project <= start_project;
        slot_update <= (start_project || start_close) && pending_valid;
        slot_init <= start_init;
        slot_parity <= pointer_parity;
        slot_subband <= start_close ? pending_subband : pointer_subband[4:0];
      end
      chain_start <= slot_project && timer == 10'(CHAIN_START_CYCLE - 1);
    end
  end

  // Keep the projected subband for the gain
  always_ff @(posedge clk) begin
    if (start_project) begin
      gain_subband <= pointer_subband[4:0];
    end
  end

endmodule
