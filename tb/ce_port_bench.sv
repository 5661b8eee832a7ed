// Port checks of the slot schedule and the command handshake
// These runs extend the array's testbench with checks that its own runs leave
// out: the cycle count between updates in steady state, and the acknowledge
// of an init command that must wait for its init.

package ce_port_bench;

  import ce_model::*;
  import ce_bench::*;

  class ce_array_port_bench extends ce_array_bench;

    function new(virtual ce_array_if bus);
      super.new(bus);
    endfunction

    // Two frames at the full pilot rate. In steady state the array updates one subband every L cycles (section
    // "Throughput and lanes" of the specification), so node 0 must complete every update of the second frame
    // exactly L cycles after the one before it.
    task test_slot_interval();
      ce_expected previous;
      longint interval;
      int intervals;
      power_on();
      enable_array();
      note("two frames at the full pilot rate");
      queue_frame(SUBBANDS);
      queue_frame(SUBBANDS);
      wait_all_done(2 * 8000);
      previous = null;
      intervals = 0;
      foreach (completed[i]) begin
        ce_expected item = completed[i];
        if (item.frame == 1 && previous != null) begin
          interval = item.node0_done_cycle - previous.node0_done_cycle;
          intervals++;
          if (interval != SLOT_CYCLES)
            fail($sformatf("node 0 completed frame %0d subband %0d %0d cycles after frame %0d subband %0d, expected %0d",
              item.frame, item.subband, interval, previous.frame, previous.subband, SLOT_CYCLES));
        end
        previous = item;
      end
      if (intervals != SUBBANDS)
        fail($sformatf("%0d intervals measured into frame 1, expected %0d", intervals, SUBBANDS));
      note($sformatf("%0d intervals into frame 1 measured against %0d cycles", intervals, SLOT_CYCLES));
      finish_test();
    endtask

    // Watch STATUS after an init command written while the array runs. With no reset, the command is acknowledged
    // only after its init slot has run (Interface, "Command handshake"), so cmd_busy stays 1 until initializing has
    // risen and fallen again.
    task command_while_running();
      logic [31:0] status;
      bit saw_init;
      bit init_over;
      int agreeing;
      int polls;
      realtime write_end;
      hold_sof = 1'b1;
      wait_cycles(3);
      start_uncertain();
      write_register(ADDR_CMD, 32'h1);
      write_end = $realtime;
      saw_init = 1'b0;
      init_over = 1'b0;
      agreeing = 0;
      polls = 0;
      while (agreeing < 2) begin
        read_status(status);
        polls++;
        if (polls > 3000) begin
          fail($sformatf("STATUS 0x%02h never settled after the init command", status));
          break;
        end
        if (status & INITIALIZING)
          saw_init = 1'b1;
        else if (saw_init)
          init_over = 1'b1;
        if (!(status & CMD_BUSY) && !init_over) begin
          fail($sformatf("cmd_busy fell %0.1f ns after the init command, before its init had run (STATUS 0x%02h)",
            $realtime - write_end, status));
          break;
        end
        if ((status & (RUNNING | CMD_BUSY | INITIALIZING | INIT_PENDING)) == RUNNING)
          agreeing++;
        else
          agreeing = 0;
      end
      note($sformatf("init command while running acknowledged after its init, handshake idle %0.1f ns after the write",
        $realtime - write_end));
      wait_drained();
      resolve_uncertain();
      model.init();
      framer.framing_error = 1'b0;
      framer.resync();
      hold_sof = 1'b0;
    endtask

    // Leave rows waiting behind basis_ready, so that the init after the next enable waits for them, and write a second
    // command while it waits. That init serves the command (Interface, "Command handshake"), and can't run while the
    // rows wait, so cmd_busy and initializing stay 1 for as long as basis_ready is held low.
    task command_while_init_waits();
      logic [31:0] status;
      realtime held_from;
      ready_hold_low = 1'b1;
      queue_frame(2);
      while (beats.size() > 0)
        @(posedge vif.clk);
      wait_cycles(1500);
      hold_sof = 1'b1;
      write_register(ADDR_CTRL, 32'h0);
      wait_status(RUNNING, 32'h0, "stopped with rows waiting", 20000.0, status);
      framer_running = 1'b0;
      write_register(ADDR_CMD, 32'h1);
      wait_status(CMD_BUSY | INIT_PENDING, INIT_PENDING, "init pending while stopped", 5000.0, status);
      write_register(ADDR_CTRL, 32'h1);
      model.copy_config(registers);
      wait_status(INITIALIZING, INITIALIZING, "init waiting for rows", 5000.0, status);
      write_register(ADDR_CMD, 32'h1);
      held_from = $realtime;
      while ($realtime - held_from < 500.0) begin
        read_status(status);
        if ((status & (CMD_BUSY | INITIALIZING)) !== (CMD_BUSY | INITIALIZING)) begin
          fail($sformatf("second command while the init waits for rows: STATUS 0x%02h %0.1f ns after it, expected cmd_busy and initializing",
            status, $realtime - held_from));
          break;
        end
      end
      note("second command held in its handshake for 500 ns while the init waits for rows");
      ready_hold_low = 1'b0;
      model.init();
      framer.framing_error = 1'b0;
      init_pending = 1'b0;
      settle_running();
      wait_status(CMD_BUSY, 32'h0, "second command acknowledged by the same init", 5000.0, status);
    endtask

    task test_command_ack();
      power_on();
      enable_array();
      queue_frame(2);
      wait_all_done();
      note("init command while running");
      queue_frame(2);
      wait_first_row();
      command_while_running();
      queue_frame(2);
      wait_all_done();
      note("init command while an init waits for rows to leave");
      command_while_init_waits();
      queue_frame(2);
      wait_all_done();
      finish_test();
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      model = new();
      framer = new();
      registers = new();
      channel = new(seed);
      source_random = new(seed + 101);
      sink_random = new(seed + 202);
      $display("[0.000 ns] %s: seed %0d", test_name, seed);
      fork
        count_cycles();
        run_source();
        run_sink();
        watch_core_reset();
        watch_fabric_reset();
      join_none
      case (test_name)
        "slot_interval": test_slot_interval();
        "command_ack": test_command_ack();
        default: begin
          $display("BENCH FAIL: unknown test %s", test_name);
          $fatal(1, "unknown test");
        end
      endcase
    endtask

  endclass

endpackage
