// Pilot input and distribution

module ce_pilot_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         pilot_valid,
  input  logic         pilot_sof,
  input  logic [255:0] pilot_data,
  output logic         pilot_ready,
  output logic [3:0]   node_valid,
  output logic [3:0]   node_sof,
  output logic [255:0] south_data,
  output logic [255:0] north_data,
  input  logic [3:0]   node_ready,
  output logic [63:0]  region_held,
  output logic [63:0]  region_filling,
  output logic [1:0]   frame_open,
  output logic [1:0]   frame_ended,
  output logic [5:0]   frame_end_0,
  output logic [5:0]   frame_end_1,
  output logic         next_parity,
  input  logic         frame_release,
  input  logic         frame_release_parity,
  input  logic         region_free,
  input  logic [5:0]   region_free_index,
  input  logic         flush,
  output logic         framing_error_set
);

  typedef enum logic [1:0] {
    FRAME_WAIT_SOF,
    FRAME_IN,
    FRAME_AFTER,
    FRAME_FILL
  } frame_state_t;

  // Parity of the first frame after reset, which the nodes assume as well
  localparam logic FIRST_PARITY = 1'b0;

  // Cycles after a beat during which the node's ready still shows the time before it. A north node's beat and
  // its ready each pass a hop register on the way along the spine, so it is ignored for two cycles more.
  localparam logic [2:0] SOUTH_READY_LAG = 3'd4;
  localparam logic [2:0] NORTH_READY_LAG = 3'd6;

  logic         head_valid;
  logic         head_sof;
  logic         head_usable;
  logic         incoming;
  logic         pop;
  logic         drop;
  logic         sent;

  frame_state_t state;
  logic         frame_parity;
  logic [7:0]   beat_count;
  logic [1:0]   fill_node;
  logic         fill_after;
  logic         confirm_valid;
  logic [5:0]   confirm_region;

  logic         out_valid;
  logic [3:0]   bus_valid;
  logic [3:0]   bus_sof;
  logic [1:0]   north_valid;
  logic [1:0]   north_sof;
  logic [1:0]   north_ready;
  logic [3:0]   ready_seen;
  logic [2:0]   blind [4];
  logic         target_ready;

  logic         send;
  logic [1:0]   send_node;
  logic         send_sof;
  logic         send_dummy;
  logic         mark_filling;
  logic [5:0]   filling_index;
  logic         mark_free;
  logic [5:0]   free_index;
  logic         start_frame;
  logic         end_frame;
  logic [5:0]   end_subband;
  logic         mark_held;
  logic [5:0]   current_region;
  logic [5:0]   start_region;
  logic         region_is_free;
  logic         start_is_free;

  // Register the port beat, which drives the bus and stays there for the cycle after it is sent
  assign incoming = pilot_valid && pilot_ready;
  assign pop = drop || sent;
  assign head_usable = head_valid && !sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      pilot_ready <= 1'b0;
      sent <= 1'b0;
    end else begin
      head_valid <= incoming || (head_valid && !pop);
      pilot_ready <= !(incoming || (head_valid && !pop));
      sent <= send && !send_dummy;
    end
    if (incoming) begin
      head_sof <= pilot_sof;
      south_data <= pilot_data;
    end
  end

  // Look up the regions that the head beat needs
  assign current_region = {frame_parity, beat_count[7:3]};
  assign start_region = {!frame_parity, 5'd0};
  assign region_is_free = !region_held[current_region] && !region_filling[current_region];
  assign start_is_free = !region_held[start_region] && !region_filling[start_region] && !frame_open[!frame_parity];
  assign next_parity = !frame_parity;

  // Send to a node only when its ready reflects every beat it was given
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 4'd0;
      for (int n = 0; n < 4; n++) begin
        blind[n] <= 3'd0;
      end
    end else begin
      ready_seen <= {node_ready[3:2], north_ready};
      for (int n = 0; n < 4; n++) begin
        if (send && send_node == 2'(n)) begin
          blind[n] <= (n < 2) ? NORTH_READY_LAG : SOUTH_READY_LAG;
        end else if (blind[n] != 3'd0) begin
          blind[n] <= blind[n] - 3'd1;
        end
      end
    end
  end

  assign target_ready = ready_seen[send_node] && blind[send_node] == 3'd0;

  // Decide what happens to the head beat

  always_comb begin
    drop = 1'b0;
    send = 1'b0;
    send_node = beat_count[2:1];
    send_sof = beat_count[7:3] == 5'd0 && !beat_count[0];
    send_dummy = 1'b0;
    mark_filling = 1'b0;
    filling_index = current_region;
    mark_free = 1'b0;
    free_index = current_region;
    start_frame = 1'b0;
    end_frame = 1'b0;
    end_subband = {1'b0, beat_count[7:3]};
    framing_error_set = 1'b0;
    if (state == FRAME_FILL) begin
      send_node = fill_node;
      send = target_ready;
      send_sof = 1'b1;
      send_dummy = 1'b1;
    end else if (state == FRAME_IN && (!run || (head_usable && head_sof))) begin
      end_frame = 1'b1;
      mark_free = beat_count[2:0] != 3'd0;
      framing_error_set = run;
    end else if (head_usable && !run) begin
      drop = 1'b1;
    end else if (head_usable && head_sof) begin
      send_node = 2'd0;
      if (target_ready && start_is_free && !confirm_valid) begin
        send = 1'b1;
        send_sof = 1'b1;
        start_frame = 1'b1;
        mark_filling = 1'b1;
        filling_index = start_region;
      end
    end else if (head_usable && state == FRAME_IN) begin
      if (target_ready && (beat_count[2:0] != 3'd0 || (region_is_free && !confirm_valid))) begin
        send = 1'b1;
        mark_filling = beat_count[2:0] == 3'd0;
      end
    end else if (head_usable) begin
      drop = 1'b1;
      framing_error_set = state == FRAME_AFTER;
    end
  end

  // Step the framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FRAME_WAIT_SOF;
      frame_parity <= !FIRST_PARITY;
      beat_count <= 8'd0;
      fill_node <= 2'd0;
      fill_after <= 1'b0;
    end else if (end_frame) begin
      // The ended frame's count is read here for the last time. Node n had its first beat when beat 2n was
      // sent, so only a frame that ends before beat 6 was sent leaves a node without one. The count then
      // starts again at 0, as after a full frame, so that nothing after the frame end reads the ended frame's
      // position.
      fill_after <= run;
      fill_node <= 2'((beat_count + 8'd1) >> 1);
      beat_count <= 8'd0;
      if (beat_count < 8'd7) begin
        state <= FRAME_FILL;
      end else begin
        state <= run ? FRAME_AFTER : FRAME_WAIT_SOF;
      end
    end else if (state == FRAME_FILL) begin
      if (send) begin
        fill_node <= fill_node + 2'd1;
        if (fill_node == 2'd3) begin
          state <= fill_after ? FRAME_AFTER : FRAME_WAIT_SOF;
        end
      end
    end else if (!run) begin
      state <= FRAME_WAIT_SOF;
    end else if (start_frame) begin
      state <= FRAME_IN;
      frame_parity <= !frame_parity;
      beat_count <= 8'd1;
    end else if (send) begin
      beat_count <= beat_count + 8'd1;
      if (beat_count == 8'd255) begin
        state <= FRAME_AFTER;
      end
    end
  end

  // Keep each frame's extent for the scheduler
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      frame_open <= 2'b00;
      frame_ended <= 2'b00;
      frame_end_0 <= 6'd0;
      frame_end_1 <= 6'd0;
    end else begin
      if (frame_release) begin
        frame_open[frame_release_parity] <= 1'b0;
      end
      if (start_frame) begin
        frame_open[!frame_parity] <= 1'b1;
        frame_ended[!frame_parity] <= 1'b0;
      end else if (end_frame) begin
        frame_ended[frame_parity] <= 1'b1;
        if (frame_parity) begin
          frame_end_1 <= end_subband;
        end else begin
          frame_end_0 <= end_subband;
        end
      end else if (send && !send_dummy && beat_count == 8'd255) begin
        frame_ended[frame_parity] <= 1'b1;
        if (frame_parity) begin
          frame_end_1 <= 6'd32;
        end else begin
          frame_end_0 <= 6'd32;
        end
      end
    end
  end

  // Hold a subband once its last beat is written in every node
  assign mark_held = confirm_valid && !out_valid && ready_seen == 4'b1111 && blind[0] == 3'd0 && blind[1] == 3'd0
                     && blind[2] == 3'd0 && blind[3] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      confirm_valid <= 1'b0;
      confirm_region <= 6'd0;
    end else if (send && !send_dummy && beat_count[2:0] == 3'd7) begin
      confirm_valid <= 1'b1;
      confirm_region <= current_region;
    end else if (mark_held) begin
      confirm_valid <= 1'b0;
    end
  end

  // Step the state of every region
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      region_held <= 64'd0;
      region_filling <= 64'd0;
    end else begin
      for (int r = 0; r < 64; r++) begin
        if ((mark_free && free_index == 6'(r)) || (region_free && region_free_index == 6'(r))) begin
          region_held[r] <= 1'b0;
          region_filling[r] <= 1'b0;
        end else if (mark_held && confirm_region == 6'(r)) begin
          region_held[r] <= 1'b1;
          region_filling[r] <= 1'b0;
        end else if (mark_filling && filling_index == 6'(r)) begin
          region_filling[r] <= 1'b1;
        end
      end
    end
  end

  // Drive the pilot bus at the south end, one cycle a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 4'd0;
      bus_sof <= 4'd0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        bus_valid[n] <= send && send_node == 2'(n);
        bus_sof[n] <= send && send_sof && send_node == 2'(n);
      end
    end
  end

  assign out_valid = bus_valid != 4'd0;

  // Carry the north nodes' beats and readies through a hop register halfway along the spine
  // The bus from the south end would else cross the die's height in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 2'd0;
      north_sof <= 2'd0;
      north_ready <= 2'd0;
    end else begin
      north_valid <= bus_valid[1:0];
      north_sof <= bus_sof[1:0];
      north_ready <= node_ready[1:0];
    end
    if (bus_valid[1:0] != 2'd0) begin
      north_data <= south_data;
    end
  end

  assign node_valid = {bus_valid[3:2], north_valid};
  assign node_sof = {bus_sof[3:2], north_sof};

endmodule
