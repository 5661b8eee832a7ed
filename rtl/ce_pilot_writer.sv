// Pilot writer

module ce_pilot_writer
  import ce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 pilot_valid,
  input  logic                 pilot_sof,
  input  logic [BEAT_BITS-1:0] pilot_data,
  output logic                 pilot_ready,
  input  logic [1:0]           buffer_busy,
  output logic                 write_enable,
  output logic                 write_buffer,
  output logic [7:0]           write_address,
  output logic [63:0]          write_data
);

  logic                 entry_clk;
  logic                 frame_parity;
  logic [5:0]           next_beat;
  logic [5:0]           beat;
  logic [BEAT_BITS-1:0] entry;
  logic                 entry_parity;
  logic [5:0]           entry_beat;
  logic                 pending;
  logic [1:0]           word;
  logic                 last_word;

  // Count beats from the frame start
  assign beat = pilot_sof ? 6'd0 : next_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_parity <= 1'b1;
      next_beat <= 6'd0;
    end else begin
      if (pilot_sof)
        frame_parity <= !frame_parity;
      if (pilot_valid)
        next_beat <= beat + 6'd1;
      else if (pilot_sof)
        next_beat <= 6'd0;
    end
  end

  // Take the beat
  ce_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (pilot_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= pilot_data;
    entry_parity <= frame_parity ^ pilot_sof;
    entry_beat <= beat;
  end

  // Write four words when the datapath leaves the buffer free
  assign write_enable = pending && !buffer_busy[entry_parity];
  assign write_buffer = entry_parity;
  assign write_address = {entry_beat, word};
  assign write_data = entry[64*word +: 64];
  assign last_word = write_enable && word == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      word <= 2'd0;
    end else if (pilot_valid) begin
      pending <= 1'b1;
      word <= 2'd0;
    end else if (write_enable) begin
      pending <= !last_word;
      word <= word + 2'd1;
    end
  end

  // Show ready once every word is issued
  always_ff @(posedge clk) begin
    if (reset)
      pilot_ready <= 1'b0;
    else
      pilot_ready <= !pending || last_word;
  end

  // Check the spine's spacing of beats once a reset has acted
  // Before the first reset every register may hold anything, those that bring the reset here too, so the
  // check waits for eight cycles of reset in a row, half the reset's minimum length. The count and flag are
  // two-state, so they start at 0 in simulation, and only the check reads them.
  bit [2:0] reset_run;
  bit       checking;

  always_ff @(posedge clk) begin
    if (!reset)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;
    if (reset_run == 3'd7)
      checking <= 1'b1;
    if (checking && !reset && pilot_valid)
      assert (!pending);
  end

endmodule
