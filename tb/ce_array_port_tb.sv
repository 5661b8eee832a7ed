// Channel-estimation array testbench for the port checks of ce_port_bench
// The same harness as ce_array_tb, around the extended bench class
`timescale 1ns/1ps

module ce_array_port_tb;

  import ce_bench::*;
  import ce_port_bench::*;

  real clk_period_ns = 0.941;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.470;
  real hclk_phase_ns = 0.3137;
  real watchdog_us = 400.0;

  ce_array_if bus ();
  ce_array_port_bench bench;

  wire [19:0] scan_out;

  // The design's inputs, copied from the bench package whenever its procedures change them
  logic pin_rst_n;
  logic pin_hresetn;
  logic pin_pilot_valid;
  logic pin_pilot_sof;
  logic [255:0] pin_pilot_data;
  logic pin_basis_ready;
  logic pin_ahb_sel;
  logic [11:0] pin_ahb_addr;
  logic [1:0] pin_ahb_trans;
  logic pin_ahb_write;
  logic [2:0] pin_ahb_size;
  logic [2:0] pin_ahb_burst;
  logic [3:0] pin_ahb_prot;
  logic [31:0] pin_ahb_wdata;

  function automatic void copy_inputs();
    pin_rst_n = drive_rst_n;
    pin_hresetn = drive_hresetn;
    pin_pilot_valid = drive_pilot_valid;
    pin_pilot_sof = drive_pilot_sof;
    pin_pilot_data = drive_pilot_data;
    pin_basis_ready = drive_basis_ready;
    pin_ahb_sel = drive_ahb_sel;
    pin_ahb_addr = drive_ahb_addr;
    pin_ahb_trans = drive_ahb_trans;
    pin_ahb_write = drive_ahb_write;
    pin_ahb_size = drive_ahb_size;
    pin_ahb_burst = drive_ahb_burst;
    pin_ahb_prot = drive_ahb_prot;
    pin_ahb_wdata = drive_ahb_wdata;
  endfunction

  initial begin
    copy_inputs();
    forever begin
      @(inputs_changed);
      copy_inputs();
    end
  end

  ce_array dut (
    .clk (bus.clk),
    .rst_n (pin_rst_n),
    .hclk (bus.hclk),
    .hresetn (pin_hresetn),
    .pilot_valid (pin_pilot_valid),
    .pilot_ready (bus.pilot_ready),
    .pilot_sof (pin_pilot_sof),
    .pilot_data (pin_pilot_data),
    .basis_valid (bus.basis_valid),
    .basis_ready (pin_basis_ready),
    .basis_antenna (bus.basis_antenna),
    .basis_subband (bus.basis_subband),
    .basis_data (bus.basis_data),
    .ahb_sel (pin_ahb_sel),
    .ahb_addr (pin_ahb_addr),
    .ahb_trans (pin_ahb_trans),
    .ahb_write (pin_ahb_write),
    .ahb_size (pin_ahb_size),
    .ahb_burst (pin_ahb_burst),
    .ahb_prot (pin_ahb_prot),
    .ahb_ready (bus.ahb_readyout),
    .ahb_wdata (pin_ahb_wdata),
    .ahb_readyout (bus.ahb_readyout),
    .ahb_resp (bus.ahb_resp),
    .ahb_rdata (bus.ahb_rdata),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (20'h0),
    .scan_out (scan_out)
  );

  // Generate the core clock from the period the harness passes
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    $display("[0.000 ns] clk period %0.3f ns, hclk period 2.000 ns", clk_period_ns);
    forever begin
      #(clk_low_ns);
      bus.clk = 1'b1;
      #(clk_high_ns);
      bus.clk = 1'b0;
    end
  end

  // Run the fabric clock with a phase that never lines up with clk
  initial begin
    #(hclk_phase_ns);
    forever begin
      #1.0;
      bus.hclk = ~bus.hclk;
    end
  end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog expired after %0.1f us", watchdog_us);
    $fatal(1, "watchdog");
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
