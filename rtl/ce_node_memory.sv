// Node memories and their ports

module ce_node_memory
  import ce_pkg::*;
#(
  parameter int LANES = ce_pkg::LANES
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           node_zero,
  input  logic [LANES-1:0]               bank_read,
  input  logic [LANES-1:0]               bank_write,
  input  logic [LANES-1:0]               bank_select,
  input  logic [LANES-1:0][7:0]          bank_address,
  input  logic [LANES-1:0][ROW_BITS-1:0] update_row,
  input  logic [LANES-1:0]               pilot_read,
  input  logic [LANES-1:0]               pilot_select,
  input  logic [LANES-1:0][7:0]          pilot_address,
  input  logic                           init_write,
  input  logic [7:0]                     init_address,
  input  logic                           readout_request,
  input  logic                           readout_bank,
  input  logic [7:0]                     readout_address,
  output logic                           readout_grant,
  output logic [1:0]                     pilot_busy,
  input  logic                           writer_enable,
  input  logic                           writer_buffer,
  input  logic [7:0]                     writer_address,
  input  logic [63:0]                    writer_data,
  output logic [1:0][ROW_BITS-1:0]       bank_read_data,
  output logic [1:0][63:0]               pilot_read_data
);

  logic [1:0] readout_bank_grant;
  logic [63:0] pilot_write_data;

  // Write the pilot words from a register
  always_ff @(posedge clk) begin
    pilot_write_data <= writer_data;
  end

  assign readout_grant = |readout_bank_grant;

  // Basis banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [LANES-1:0] lane_read;
    logic [LANES-1:0] lane_write;
    logic             any_read;
    logic             any_write;
    logic [7:0]       lane_address;
    logic             enable;
    logic             write;
    logic             init_data;
    logic [LANES-1:0] source;
    logic [7:0]       address;
    logic [ROW_BITS-1:0] lane_data;
    logic [ROW_BITS-1:0] init_row;
    logic [ROW_BITS-1:0] write_data;

    // Gather the lanes' requests
    always_comb begin
      lane_address = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_read[lane] = reaches(lane, bank) && bank_read[lane] && bank_select[lane] == 1'(bank);
        lane_write[lane] = reaches(lane, bank) && bank_write[lane] && bank_select[lane] == 1'(bank);
        if (lane_read[lane] || lane_write[lane])
          lane_address = lane_address | bank_address[lane];
      end
    end

    assign any_read = |lane_read;
    assign any_write = |lane_write;

    // Give the readout the cycles the lanes leave idle
    assign readout_bank_grant[bank] = readout_request && readout_bank == 1'(bank) && !any_read && !any_write
      && !init_write;

    // Register the macro command
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= init_write || any_read || any_write || readout_bank_grant[bank];
        write <= init_write || any_write;
      end
    end

    always_ff @(posedge clk) begin
      init_data <= init_write;
      source <= lane_write;
      if (init_write)
        address <= init_address;
      else if (any_read || any_write)
        address <= lane_address;
      else
        address <= readout_address;
    end

    // Form the initial row, a unit weight on the diagonal of node 0
    always_comb begin
      init_row = '0;
      for (int word = 0; word < 8; word++) begin
        if (bank == 0 && node_zero && address[2:0] == 3'(word))
          init_row[32*word +: 16] = 16'h7FFF;
      end
    end

    // Take the updated row from the writing lane
    always_comb begin
      lane_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (reaches(lane, bank) && (sole_lane(lane, bank) || source[lane]))
          lane_data = lane_data | update_row[lane];
      end
    end

    assign write_data = init_data ? init_row : lane_data;

    ce_sram_256x128 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[127:0]),
      .read_data  (bank_read_data[bank][127:0])
    );

    ce_sram_256x128 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[255:128]),
      .read_data  (bank_read_data[bank][255:128])
    );

    // Check that the lanes never meet on a bank
    always_ff @(posedge clk) begin
      if (!reset)
        assert ($countones({lane_read, lane_write}) <= 1);
    end
  end

  // Pilot buffers
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pilot
    logic [LANES-1:0] lane_read;
    logic [7:0]       lane_address;
    logic             writer_here;
    logic             enable;
    logic             write;
    logic [7:0]       address;

    // Gather the lanes' reads
    always_comb begin
      lane_address = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_read[lane] = pilot_read[lane] && pilot_select[lane] == 1'(buffer);
        if (lane_read[lane])
          lane_address = lane_address | pilot_address[lane];
      end
    end

    assign pilot_busy[buffer] = |lane_read;
    assign writer_here = writer_enable && writer_buffer == 1'(buffer);

    // Register the macro command
    always_ff @(posedge clk) begin
      if (reset) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= pilot_busy[buffer] || writer_here;
        write <= writer_here;
      end
    end

    always_ff @(posedge clk) begin
      if (pilot_busy[buffer])
        address <= lane_address;
      else
        address <= writer_address;
    end

    ce_sram_256x64 u_buffer (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (pilot_write_data),
      .read_data  (pilot_read_data[buffer])
    );

    // Check that reads and writes never meet on a buffer
    always_ff @(posedge clk) begin
      if (!reset)
        assert ($countones(lane_read) + 32'(writer_here) <= 1);
    end
  end

  // Find the lanes that reach a bank
  function automatic logic reaches(input int lane, input int bank);
    return lane_first_bank(LANES, lane) <= bank && lane_last_bank(LANES, lane) >= bank;
  endfunction

  function automatic logic sole_lane(input int lane, input int bank);
    int count;
    count = 0;
    for (int other = 0; other < LANES; other++) begin
      if (reaches(other, bank))
        count++;
    end
    return reaches(lane, bank) && count == 1;
  endfunction

endmodule
