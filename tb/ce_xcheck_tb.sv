// Array reset check from an unknown state

`timescale 1ns / 1ps

module ce_xcheck_tb;

  localparam real ClkPeriod = 0.941;
  localparam real HclkPeriod = 2.0;
  localparam int CoreResetCycles = 16;
  localparam int FabricResetCycles = 4;
  localparam int CheckedCycles = 1000;
  localparam logic [31:0] IdValue = 32'h4345_4101;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         core_out_of_reset = 1'b0;
  logic         fabric_out_of_reset = 1'b0;
  logic         done = 1'b0;

  logic         pilot_ready;
  logic         basis_valid;
  logic [5:0]   basis_antenna;
  logic [4:0]   basis_subband;
  logic [255:0] basis_data;

  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic         ahb_ready;

  logic [19:0]  scan_out;

  int core_cycles = 0;
  int fabric_cycles = 0;
  int failures = 0;
  int transfers = 0;
  int reported = 0;

  // Array with idle pilots and a sink that is always ready
  ce_array u_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pilot_valid   (1'b0),
    .pilot_ready   (pilot_ready),
    .pilot_sof     (1'b0),
    .pilot_data    (256'd0),
    .basis_valid   (basis_valid),
    .basis_ready   (1'b1),
    .basis_antenna (basis_antenna),
    .basis_subband (basis_subband),
    .basis_data    (basis_data),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (3'b000),
    .ahb_prot      (4'b0011),
    .ahb_ready     (ahb_ready),
    .ahb_wdata     (ahb_wdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // The array is the only slave, so HREADY follows its HREADYOUT
  assign ahb_ready = ahb_readyout;

  // Run both clocks from time 0 at unrelated phases
  always #(ClkPeriod / 2) clk = ~clk;
  initial begin
    #0.3;
    forever #(HclkPeriod / 2) hclk = ~hclk;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $fatal(1, "FAIL: no result after 20 us");
  end

  // Hold each reset for its minimum length
  initial begin
    repeat (CoreResetCycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_out_of_reset = 1'b1;
    $display("X check: rst_n released after %0d clk cycles at %0.3f ns", CoreResetCycles, $realtime);
  end
  initial begin
    repeat (FabricResetCycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_out_of_reset = 1'b1;
    $display("X check: hresetn released after %0d hclk cycles at %0.3f ns", FabricResetCycles, $realtime);
  end

  // Check the core outputs in every clk cycle after reset
  always @(negedge clk) begin
    if (core_out_of_reset && !done) begin
      core_cycles++;
      if ($isunknown({pilot_ready, basis_valid}))
        fail($sformatf("clk cycle %0d: pilot_ready %b, basis_valid %b", core_cycles, pilot_ready, basis_valid));
      else if (basis_valid && $isunknown({basis_antenna, basis_subband}))
        fail($sformatf("clk cycle %0d: basis_antenna %b, basis_subband %b", core_cycles, basis_antenna,
                       basis_subband));
    end
  end

  // Check the slave outputs in every hclk cycle after reset
  always @(negedge hclk) begin
    if (fabric_out_of_reset && !done) begin
      fabric_cycles++;
      if ($isunknown({ahb_readyout, ahb_resp}))
        fail($sformatf("hclk cycle %0d: ahb_readyout %b, ahb_resp %b", fabric_cycles, ahb_readyout, ahb_resp));
    end
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $display("FAIL: %s", message);
  endtask

  // One single transfer with its address and data phases
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_ready !== 1'b1 && waits < 8);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write_data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_readyout !== 1'b1 && waits < 8);
    read_data = ahb_rdata;
    transfers++;
    if (ahb_readyout !== 1'b1)
      fail($sformatf("transfer to 0x%03h: no ready after %0d cycles", address, waits));
    else if (!write && $isunknown(ahb_rdata))
      fail($sformatf("read of 0x%03h: ahb_rdata %h", address, ahb_rdata));
  endtask

  initial begin
    logic [31:0] value;

    wait (core_out_of_reset && fabric_out_of_reset);
    $display("X check: both resets released, checking %0d clk cycles", CheckedCycles);

    // Read the ID and status, then start the array
    repeat (2) @(posedge hclk);
    ahb_transfer(1'b0, 12'h000, 32'd0, value);
    $display("X check: ID reads %h", value);
    if (value !== IdValue)
      fail($sformatf("ID reads %h, expected %h", value, IdValue));
    ahb_transfer(1'b0, 12'h00C, 32'd0, value);
    $display("X check: STATUS reads %h", value);
    ahb_transfer(1'b1, 12'h004, 32'd1, value);
    $display("X check: CTRL.enable set");

    // Poll the status while the array runs its init
    while (core_cycles < CheckedCycles) begin
      repeat (40) @(posedge hclk);
      ahb_transfer(1'b0, 12'h00C, 32'd0, value);
      if (core_cycles / 200 != reported / 200) begin
        $display("X check: clk cycle %0d, STATUS reads %h, %0d failures so far", core_cycles, value, failures);
        reported = core_cycles;
      end
    end
    done = 1'b1;

    if (failures != 0)
      $fatal(1, "FAIL: %0d unknown outputs after reset", failures);
    $display("PASS: no unknown control output in %0d clk and %0d hclk cycles after reset, %0d transfers", core_cycles,
             fabric_cycles, transfers);
    $finish;
  end

endmodule
