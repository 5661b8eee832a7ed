// Lane banks of the node control at two lanes

module ce_node_ctrl_banks
  import ce_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       slot_start,
  input  logic       slot_project,
  input  logic       slot_update,
  input  logic       slot_init,
  input  logic       slot_parity,
  input  logic [4:0] slot_subband
);

  localparam int LANES = 2;

  logic [LANES-1:0] fetch_bank;
  logic [1:0]       edges = 2'd0;

  ce_node_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk             (clk),
    .reset           (reset),
    .slot_start      (slot_start),
    .slot_project    (slot_project),
    .slot_update     (slot_update),
    .slot_init       (slot_init),
    .slot_parity     (slot_parity),
    .slot_subband    (slot_subband),
    .lane_enable     (),
    .fetch_load      (),
    .fetch_odd       (),
    .fetch_bank      (fetch_bank),
    .fetch_buffer    (),
    .issue_valid     (),
    .issue_kind      (),
    .issue_word      (),
    .issue_odd       (),
    .issue_first     (),
    .bank_read       (),
    .bank_write      (),
    .bank_select     (),
    .bank_address    (),
    .pilot_read      (),
    .pilot_select    (),
    .pilot_address   (),
    .init_write      (),
    .init_address    (),
    .broadcast_clear (),
    .broadcast_set   (),
    .broadcast_word  (),
    .partial_load    (),
    .readout_clear   (),
    .readout_push    (),
    .readout_subband ()
  );

  // Count the first two edges
  always_ff @(posedge clk) begin
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  // Check that each lane loads from its own bank
  always_comb begin
    if (edges == 2'd2)
      assert (fetch_bank == 2'b10);
  end

endmodule
