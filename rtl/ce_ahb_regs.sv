// AHB-Lite register file

module ce_ahb_regs
  import ce_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  input  logic        core_running,
  input  logic        core_initializing,
  input  logic        core_init_pending,
  input  logic        core_framing_error,
  input  logic        core_in_reset,
  input  logic        core_ack,
  output logic        enable,
  output logic        init_request,
  output logic [15:0] beta,
  output logic [15:0] inv_beta,
  output logic [31:0] p_init,
  output logic [31:0] threshold
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  logic running;
  logic initializing;
  logic init_pending;
  logic framing_error;
  logic core_reset;
  logic ack;
  logic core_reset_seen;

  logic        transfer;
  logic        data_phase;
  logic        write_phase;
  logic        error_phase;
  logic        mapped;
  logic        refuse;
  logic [31:0] read_value;
  logic [31:0] status;

  // Synchronize the core's status
  ce_sync u_sync_running (
    .clk      (hclk),
    .async_in (core_running),
    .sync_out (running)
  );

  ce_sync u_sync_initializing (
    .clk      (hclk),
    .async_in (core_initializing),
    .sync_out (initializing)
  );

  ce_sync u_sync_init_pending (
    .clk      (hclk),
    .async_in (core_init_pending),
    .sync_out (init_pending)
  );

  ce_sync u_sync_framing_error (
    .clk      (hclk),
    .async_in (core_framing_error),
    .sync_out (framing_error)
  );

  ce_sync u_sync_core_reset (
    .clk      (hclk),
    .async_in (core_in_reset),
    .sync_out (core_reset)
  );

  ce_sync u_sync_ack (
    .clk      (hclk),
    .async_in (core_ack),
    .sync_out (ack)
  );

  // Decode the address phase
  assign transfer = ahb_sel && ahb_ready && (ahb_trans == TRANS_NONSEQ || ahb_trans == TRANS_SEQ)
                    && !(data_phase && !ahb_readyout);
  assign mapped = ahb_addr[11:5] == 7'd0 && ahb_addr[1:0] == 2'd0;

  assign status = {25'd0, framing_error, init_pending, initializing, core_reset_seen, core_reset,
                   init_request || ack, running};

  // Refuse the transfers that the register map does not allow
  always_comb begin
    refuse = 1'b0;
    if (ahb_size != 3'b010 || !mapped) begin
      refuse = 1'b1;
    end else if (ahb_write) begin
      case (ahb_addr)
        REG_ID: refuse = 1'b1;
        REG_CTRL: refuse = running != enable;
        REG_CMD: refuse = core_reset || init_request || ack;
        REG_STATUS: refuse = 1'b0;
        default: refuse = enable || running;
      endcase
    end
  end

  always_comb begin
    case (ahb_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, enable};
      REG_STATUS: read_value = status;
      REG_BETA: read_value = {16'd0, beta};
      REG_INV_BETA: read_value = {16'd0, inv_beta};
      REG_P_INIT: read_value = p_init;
      REG_THRESHOLD: read_value = threshold;
      default: read_value = 32'd0;
    endcase
  end

  // Answer every transfer after one wait state
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      write_phase <= 1'b0;
      error_phase <= 1'b0;
    end else if (transfer) begin
      data_phase <= 1'b1;
      ahb_readyout <= 1'b0;
      ahb_resp <= refuse;
      write_phase <= ahb_write && !refuse;
      error_phase <= refuse;
    end else if (data_phase && !ahb_readyout) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= error_phase;
    end else begin
      data_phase <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      write_phase <= 1'b0;
      error_phase <= 1'b0;
    end
  end

  // Return read data from the address phase
  logic [11:0] write_address;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_rdata <= 32'd0;
      write_address <= 12'd0;
    end else if (transfer) begin
      ahb_rdata <= (refuse || ahb_write) ? 32'd0 : read_value;
      write_address <= ahb_addr;
    end
  end

  // Write the registers in the first data cycle
  logic write_now;

  assign write_now = write_phase && data_phase && !ahb_readyout;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
    end else if (write_now && write_address == REG_CTRL) begin
      enable <= ahb_wdata[0];
    end
  end

  // Delay enable by one edge, outside hresetn
  logic enable_last;

  always_ff @(posedge hclk) begin
    enable_last <= enable;
  end

  // Reset the configuration only once enable has been 0 at two edges. The clk domain may copy it for up to three
  // clk periods after enable falls, and enable_last has no reset so that hresetn cannot shorten that wait.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      if (!enable && !enable_last) begin
        beta <= BETA_DEFAULT;
        inv_beta <= INV_BETA_DEFAULT;
        p_init <= P_INIT_DEFAULT;
        threshold <= THRESHOLD_DEFAULT;
      end
    end else if (write_now) begin
      case (write_address)
        REG_BETA: beta <= ahb_wdata[15:0];
        REG_INV_BETA: inv_beta <= ahb_wdata[15:0];
        REG_P_INIT: p_init <= ahb_wdata;
        REG_THRESHOLD: threshold <= ahb_wdata;
        default: ;
      endcase
    end
  end

  // Request an init and drop the request once it is acknowledged
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      init_request <= 1'b0;
    end else if (core_reset || ack) begin
      init_request <= 1'b0;
    end else if (write_now && write_address == REG_CMD && ahb_wdata[0]) begin
      init_request <= 1'b1;
    end
  end

  // Note a core reset until software clears it
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_seen <= 1'b0;
    end else if (core_reset) begin
      core_reset_seen <= 1'b1;
    end else if (write_now && write_address == REG_STATUS && ahb_wdata[3]) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
