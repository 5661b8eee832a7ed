// Basis row merge

module ce_basis_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        node_valid,
  output logic [3:0]        node_ready,
  input  logic [3:0][8:0]   node_index,
  input  logic [3:0][255:0] node_data,
  output logic              basis_valid,
  input  logic              basis_ready,
  output logic [5:0]        basis_antenna,
  output logic [4:0]        basis_subband,
  output logic [255:0]      basis_data,
  output logic              row_left_valid,
  output logic [4:0]        row_left_subband
);

  // A node takes a row as gone when it sees its ready one cycle later, so a ready is a one-cycle grant that
  // is never given in two cycles running, and a row is taken straight from the node's output register.

  // Row width (antenna, subband and data)
  localparam int WIDTH = 6 + 5 + 256;

  // Entries of the queue at the north end, each one credit of the south end
  localparam logic [1:0] QUEUE_ENTRIES = 2'd2;

  logic [3:0][WIDTH-1:0] node_row;
  logic                  south_valid;
  logic [WIDTH-1:0]      south_row;
  logic                  south_push;
  logic                  south_send;
  logic                  south_empty_next;
  logic                  south_last;
  logic                  south_pick;
  logic                  south_grant;
  logic [1:0]            credits;
  logic                  hop_valid;
  logic [WIDTH-1:0]      hop_row;
  logic                  credit_return;
  logic                  credit_hop;
  logic [1:0][WIDTH-1:0]  queue_row;
  logic                  queue_head;
  logic                  queue_tail;
  logic [1:0]            queue_count;
  logic                  south_taken;
  logic                  south_pop;
  logic [1:0]            north_last;
  logic [1:0]            north_pick;
  logic [1:0]            north_candidate;
  logic [3:0]            north_wanted;
  logic                  north_grant;
  logic                  push;
  logic [WIDTH-1:0]      push_row;
  logic                  out_take;
  logic                  skid_valid;
  logic [WIDTH-1:0]      skid_row;

  for (genvar n = 0; n < 4; n++) begin : g_row
    assign node_row[n] = {2'(n), node_index[n][3:0], node_index[n][8:4], node_data[n]};
  end

  // Take the south rows into one register at the south end
  // The register empties into the hop toward the north end whenever the queue there has room, which the
  // south end knows from its credits alone, so no control signal crosses the die within a cycle.
  assign south_push = (node_ready[2] && node_valid[2]) || (node_ready[3] && node_valid[3]);
  assign south_send = south_valid && credits != 2'd0;
  assign south_empty_next = !south_push && (!south_valid || south_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
    end else begin
      south_valid <= !south_empty_next;
    end
    if (south_push) begin
      south_row <= node_ready[3] ? node_row[3] : node_row[2];
    end
  end

  // Grant one south node at a time, in turn
  always_comb begin
    south_pick = 1'b0;
    if (node_valid[2] && !node_ready[2] && node_valid[3] && !node_ready[3]) begin
      south_pick = !south_last;
    end else if (node_valid[3] && !node_ready[3]) begin
      south_pick = 1'b1;
    end
  end

  assign south_grant = south_empty_next && ((node_valid[2] && !node_ready[2]) || (node_valid[3] && !node_ready[3]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_ready[3:2] <= 2'b00;
      south_last <= 1'b0;
    end else begin
      node_ready[2] <= south_grant && !south_pick;
      node_ready[3] <= south_grant && south_pick;
      if (south_grant) begin
        south_last <= south_pick;
      end
    end
  end

  // Count the free queue entries at the south end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= QUEUE_ENTRIES;
    end else begin
      credits <= credits - 2'(south_send) + 2'(credit_hop);
    end
  end

  // Carry the south rows north and the credits south through hop registers halfway along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
      credit_hop <= 1'b0;
    end else begin
      hop_valid <= south_send;
      credit_hop <= credit_return;
    end
    if (south_send) begin
      hop_row <= south_row;
    end
  end

  // Queue the south rows at the north end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      credit_return <= 1'b0;
    end else begin
      if (hop_valid) begin
        queue_tail <= !queue_tail;
      end
      if (south_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(hop_valid) - 2'(south_pop);
      credit_return <= south_pop;
    end
    if (hop_valid) begin
      queue_row[queue_tail] <= hop_row;
    end
  end

  // Merge the north nodes and the south queue in turn at the north end
  assign south_pop = south_taken;
  assign north_wanted[0] = node_valid[0] && !node_ready[0];
  assign north_wanted[1] = node_valid[1] && !node_ready[1];
  assign north_wanted[2] = queue_count != 2'd0 && !south_pop;
  assign north_wanted[3] = 1'b0;

  always_comb begin
    north_pick = north_last;
    for (int step = 1; step <= 3; step++) begin
      north_candidate = 2'((int'(north_last) + 4 - step) % 3);
      if (north_wanted[north_candidate]) begin
        north_pick = north_candidate;
      end
    end
  end

  // Grant only when the skid register is empty and stays so, which needs no look at basis_ready
  assign push = (node_ready[0] && node_valid[0]) || (node_ready[1] && node_valid[1]) || south_pop;
  assign north_grant = !skid_valid && !push && north_wanted != 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_ready[1:0] <= 2'b00;
      south_taken <= 1'b0;
      north_last <= 2'd2;
    end else begin
      node_ready[0] <= north_grant && north_pick == 2'd0;
      node_ready[1] <= north_grant && north_pick == 2'd1;
      south_taken <= north_grant && north_pick == 2'd2;
      if (north_grant) begin
        north_last <= north_pick;
      end
    end
  end

  always_comb begin
    if (node_ready[0]) begin
      push_row = node_row[0];
    end else if (node_ready[1]) begin
      push_row = node_row[1];
    end else begin
      push_row = queue_row[queue_head];
    end
  end

  // Drive the top port through a skid register on basis_ready
  assign out_take = !basis_valid || basis_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      basis_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take && skid_valid) begin
      {basis_antenna, basis_subband, basis_data} <= skid_row;
    end else if (out_take && push) begin
      {basis_antenna, basis_subband, basis_data} <= push_row;
    end
    if (!out_take && push) begin
      skid_row <= push_row;
    end
  end

  // Count each row that leaves the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_left_valid <= 1'b0;
    end else begin
      row_left_valid <= basis_valid && basis_ready;
    end
    row_left_subband <= basis_subband;
  end

endmodule
