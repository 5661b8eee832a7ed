// Channel-estimation array testbench procedures
`timescale 1ns/1ps

package ce_bench;

  import ce_model::*;
  import ce_stimulus::*;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_BETA = 12'h010;
  localparam logic [11:0] ADDR_INV_BETA = 12'h014;
  localparam logic [11:0] ADDR_P_INIT = 12'h018;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4345_4101;

  // Status bits
  localparam logic [31:0] RUNNING = 32'h01;
  localparam logic [31:0] CMD_BUSY = 32'h02;
  localparam logic [31:0] CORE_RESET = 32'h04;
  localparam logic [31:0] CORE_RESET_SEEN = 32'h08;
  localparam logic [31:0] INITIALIZING = 32'h10;
  localparam logic [31:0] INIT_PENDING = 32'h20;
  localparam logic [31:0] FRAMING_ERROR = 32'h40;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam int RESET_MIN_CYCLES = 16;
  localparam int HRESET_MIN_CYCLES = 4;

  // Schedule at LANES = 2
  localparam int SLOT_CYCLES = 208;
  localparam int FIRST_OFFER_SLOT_CYCLE = 208;
  localparam int ARRIVAL_WAIT_CYCLES = 1023;

  // Allow cycles beyond the schedule for the last beat to reach its node and be written, for the spine's hold and
  // slot start, and for the row to cross the merge
  localparam int ROW_LATENCY_ALLOWANCE = 24;

  // Inputs of the design. The procedures below set these variables and then trigger inputs_changed, on
  // which the bench's top copies them onto the design's pins from a process of its own. Writing the pins
  // from class methods, directly or through the virtual interface, leaves logic in a gate-level netlist
  // that depends on nothing but those pins unevaluated in the simulator that the sign-off uses (seen as
  // an address that stayed 0 in the gate-level runs), so every write goes through this event.
  event inputs_changed;
  logic drive_rst_n = 1'b0;
  logic drive_hresetn = 1'b0;
  logic drive_pilot_valid = 1'b0;
  logic drive_pilot_sof = 1'b0;
  logic [255:0] drive_pilot_data = '0;
  logic drive_basis_ready = 1'b0;
  logic drive_ahb_sel = 1'b0;
  logic [11:0] drive_ahb_addr = '0;
  logic [1:0] drive_ahb_trans = 2'b00;
  logic drive_ahb_write = 1'b0;
  logic [2:0] drive_ahb_size = 3'b010;
  logic [2:0] drive_ahb_burst = 3'b000;
  logic [3:0] drive_ahb_prot = 4'b0011;
  logic [31:0] drive_ahb_wdata = '0;

  // Beta pairs (BETA, INV_BETA)
  localparam logic [15:0] BETA_90 = 16'h7333;
  localparam logic [15:0] INV_BETA_90 = 16'h471C;
  localparam logic [15:0] BETA_80 = 16'h6666;
  localparam logic [15:0] INV_BETA_80 = 16'h5000;
  localparam logic [15:0] BETA_50 = 16'h4000;
  localparam logic [15:0] INV_BETA_50 = 16'h8000;
  localparam logic [15:0] BETA_375 = 16'h3000;
  localparam logic [15:0] INV_BETA_375 = 16'hAAAB;

  class ce_array_bench;

    // Run control
    virtual ce_array_if vif;
    longint cycle = 0;
    int reset_low_edges = 0;
    int reset_release_edges = 0;
    int hreset_low_edges = 0;
    string test_name = "workload";
    longint unsigned seed = 1;
    int errors = 0;
    int mismatches = 0;
    bit outputs_live = 1'b0;

    // Reference model and software view
    ce_array_model model;
    ce_framer framer;
    ce_config registers;
    ce_channel channel;
    ce_random source_random;
    ce_random sink_random;
    bit enabled = 1'b0;
    bit init_pending = 1'b1;
    bit framer_running = 1'b0;
    bit uncertain = 1'b0;
    bit core_in_reset = 1'b1;

    // Scoreboard
    ce_expected pending[SUBBANDS][$];
    ce_expected order[$];
    ce_expected completed[$];
    int sequence_number = 0;
    int max_processed_uncertain = -1;
    longint rows_checked = 0;
    longint rows_in_reset = 0;
    int updates_done = 0;
    int updates_cancelled = 0;
    int updates_dropped = 0;
    longint complete_cycle[int];
    longint first_row_cycle[int];

    // Pilot source
    typedef struct {
      logic [255:0] data;
      bit sof;
    } beat_t;
    beat_t beats[$];
    bit hold_sof = 1'b1;
    int gap_min = 0;
    int gap_max = 0;
    int gap_left = 0;
    longint beats_accepted = 0;
    longint beats_discarded = 0;
    longint release_cycle = 0;
    longint first_accept_cycle = -1;

    // Timing of pilot_ready after a beat
    typedef enum {BEAT_UNTIMED, BEAT_DISCARDED, BEAT_TAKEN} beat_kind_t;
    beat_kind_t last_beat_kind = BEAT_UNTIMED;
    bit ready_timing = 1'b0;
    int ready_low_cycles = 0;
    int ready_discarded_count = 0;
    int ready_taken_count = 0;
    int ready_taken_min = 0;
    int ready_taken_max = 0;

    // Basis sink
    int ready_percent = 100;
    bit ready_hold_low = 1'b0;

    // AHB master
    typedef struct {
      bit sel;
      bit write;
      logic [11:0] addr;
      logic [31:0] data;
      logic [2:0] size;
      logic [1:0] trans;
      int expect_resp;
    } ahb_request_t;

    typedef struct {
      logic [31:0] rdata;
      bit resp;
      int wait_states;
      bit aborted;
    } ahb_result_t;

    function new(virtual ce_array_if bus);
      vif = bus;
    endfunction

    // Report an error, stopping after many
    function void fail(string message);
      errors++;
      $display("[%0.3f ns] ERROR %s", $realtime, message);
      if (errors >= 25) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $fatal(1, "too many errors");
      end
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
    endfunction

    // Pass a taken beat to the framer
    function void accept_beat(beat_t beat);
      ce_pilots pilots;
      bit flag;
      longint dropped;
      beats_accepted++;
      last_beat_kind = BEAT_UNTIMED;
      if (first_accept_cycle < 0 && drive_rst_n)
        first_accept_cycle = cycle;
      if (!drive_rst_n || core_in_reset)
        return;
      if (!framer_running) begin
        beats_discarded++;
        if (!uncertain)
          last_beat_kind = BEAT_DISCARDED;
        return;
      end
      flag = framer.framing_error;
      dropped = framer.dropped_beats;
      pilots = framer.push(beat.data, beat.sof);
      if (!uncertain && framer.dropped_beats == dropped && !framer.framing_error)
        last_beat_kind = BEAT_TAKEN;
      if (uncertain)
        framer.framing_error = flag;
      if (pilots != null)
        add_expected(pilots);
    endfunction

    function void add_expected(ce_pilots pilots);
      ce_expected item;
      item = model.run(pilots);
      item.serial = sequence_number++;
      item.uncertain = uncertain;
      complete_cycle[item.serial] = cycle;
      pending[item.subband].push_back(item);
      order.push_back(item);
    endfunction

    function string row_difference(logic [255:0] want, logic [255:0] got);
      string text = "";
      for (int k = 0; k < RANK; k++) begin
        if (want[32*k +: 32] !== got[32*k +: 32])
          text = {text, $sformatf(" w%0d exp (%0d,%0d) got (%0d,%0d)", k,
            $signed(want[32*k +: 16]), $signed(want[32*k+16 +: 16]),
            $signed(got[32*k +: 16]), $signed(got[32*k+16 +: 16]))};
      end
      return text;
    endfunction

    function void remove_from_order(ce_expected item);
      for (int i = 0; i < order.size(); i++) begin
        if (order[i] == item) begin
          order.delete(i);
          return;
        end
      end
    endfunction

    function void check_row(logic [4:0] subband, logic [5:0] antenna, logic [255:0] data);
      ce_expected item;
      if ($isunknown({subband, antenna})) begin
        fail($sformatf("row with unknown subband %b or antenna %b", subband, antenna));
        return;
      end
      if (!drive_rst_n || core_in_reset) begin
        rows_in_reset++;
        return;
      end
      if (pending[subband].size() == 0) begin
        fail($sformatf("row of subband %0d antenna %0d arrived with no update of that subband outstanding", subband, antenna));
        return;
      end
      item = pending[subband][0];
      if (item.seen[antenna]) begin
        fail($sformatf("second row of subband %0d antenna %0d in frame %0d", subband, antenna, item.frame));
        return;
      end
      item.seen[antenna] = 1'b1;
      if (item.seen_count == 0)
        first_row_cycle[item.serial] = cycle;
      item.seen_count++;
      rows_checked++;
      if (item.uncertain && item.serial > max_processed_uncertain)
        max_processed_uncertain = item.serial;
      if (data !== item.rows[antenna]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("basis mismatch frame %0d subband %0d antenna %0d:%s", item.frame, subband, antenna,
            row_difference(item.rows[antenna], data)));
        else
          errors++;
      end
      if (antenna < ANTENNAS_PER_NODE) begin
        item.node0_count++;
        if (item.node0_count == ANTENNAS_PER_NODE) begin
          item.node0_done_cycle = cycle;
          item.node0_done_ns = $realtime;
        end
      end
      if (item.seen_count == ANTENNAS) begin
        void'(pending[subband].pop_front());
        remove_from_order(item);
        completed.push_back(item);
        updates_done++;
        if (updates_done % 32 == 0)
          note($sformatf("%0d subband updates checked, %0d rows", updates_done, rows_checked));
      end
    endfunction

    // Forget every update in flight, as a core reset loses them
    function void cancel_all();
      foreach (pending[s]) begin
        updates_cancelled += pending[s].size();
        pending[s].delete();
      end
      order.delete();
    endfunction

    // Mark what a stop may drop
    function void start_uncertain();
      uncertain = 1'b1;
      foreach (order[i]) begin
        if (order[i].seen_count == 0)
          order[i].uncertain = 1'b1;
      end
    endfunction

    // Undo the updates that the stop dropped, newest first
    function void resolve_uncertain();
      int oldest_dropped = -1;
      for (int i = order.size() - 1; i >= 0; i--) begin
        ce_expected item = order[i];
        if (!item.uncertain)
          continue;
        if (item.seen_count == 0) begin
          int s = item.subband;
          model.restore(s, item.saved_state);
          if (pending[s].size() == 0 || pending[s][pending[s].size() - 1] != item)
            fail($sformatf("dropped update of subband %0d is not the newest of its subband", s));
          else
            void'(pending[s].pop_back());
          order.delete(i);
          updates_dropped++;
          oldest_dropped = item.serial;
        end
        else if (item.seen_count < ANTENNAS)
          fail($sformatf("update of frame %0d subband %0d stopped after %0d of 64 rows", item.frame, item.subband, item.seen_count));
      end
      if (oldest_dropped >= 0 && max_processed_uncertain > oldest_dropped)
        fail("a later update ran while an earlier held subband was dropped");
      foreach (order[i])
        order[i].uncertain = 1'b0;
      uncertain = 1'b0;
      max_processed_uncertain = -1;
    endfunction

    function int outstanding();
      int count = 0;
      foreach (pending[s])
        count += pending[s].size();
      return count;
    endfunction

    // Stimulus

    // Queue a frame of the given subbands and an optional partial subband
    function void queue_frame(int subbands, int partial_beats = 0);
      int x_re[ANTENNAS];
      int x_im[ANTENNAS];
      for (int s = 0; s <= subbands && s < SUBBANDS; s++) begin
        int count;
        count = (s < subbands) ? BEATS_PER_SUBBAND : partial_beats;
        if (count == 0)
          continue;
        channel.pilots(s, x_re, x_im);
        for (int b = 0; b < count; b++) begin
          beat_t beat;
          beat.data = channel.beat(b, x_re, x_im);
          beat.sof = (s == 0 && b == 0);
          beats.push_back(beat);
        end
      end
    endfunction

    // Queue beats that carry no start of frame
    function void queue_loose_beats(int count);
      int x_re[ANTENNAS];
      int x_im[ANTENNAS];
      channel.pilots(0, x_re, x_im);
      for (int b = 0; b < count; b++) begin
        beat_t beat;
        beat.data = channel.beat(b % BEATS_PER_SUBBAND, x_re, x_im);
        beat.sof = 1'b0;
        beats.push_back(beat);
      end
    endfunction

    // Queue one subband's beats
    function void queue_pilots(int s, bit sof, const ref int x_re[ANTENNAS], const ref int x_im[ANTENNAS]);
      for (int b = 0; b < BEATS_PER_SUBBAND; b++) begin
        beat_t beat;
        beat.data = channel.beat(b, x_re, x_im);
        beat.sof = sof && (b == 0);
        beats.push_back(beat);
      end
    endfunction

    // Sum one lane's products of word k (part 0 real, 1 imaginary)
    function longint lane_sum(int s, int node, int lane, int k, int part, const ref int x_re[ANTENNAS],
                              const ref int x_im[ANTENNAS]);
      longint sum = 0;
      for (int i = 8 * lane; i < 8 * lane + 8; i++) begin
        int a = ANTENNAS_PER_NODE * node + i;
        longint wr = model.w_re[s][a][k];
        longint wi = model.w_im[s][a][k];
        if (part == 0)
          sum += wr * x_re[a] + wi * x_im[a];
        else
          sum += wr * x_im[a] - wi * x_re[a];
      end
      return sum;
    endfunction

    // Draw pilots of subband s that put node's sum of word k just below a carry into the partial's kept bits,
    // with the low bits of lane 0's sum clear and y20 at 3 modulo 4, so one wrong low bit moves y16
    function bit boundary_pilots(int s, int node, int k, int part, int low_bits, output int x_re[ANTENNAS],
                                 output int x_im[ANTENNAS]);
      longint other;
      longint rest;
      longint need;
      longint target;
      int tries;
      channel.pilots(s, x_re, x_im);

      // Clear lane 0's low bits
      for (tries = 0; tries < 200 && (lane_sum(s, node, 0, k, part, x_re, x_im) & 3) != 0; tries++) begin
        for (int i = 0; i < 8; i++) begin
          x_re[ANTENNAS_PER_NODE * node + i] = int'(channel.rng.below(8192)) - 4096;
          x_im[ANTENNAS_PER_NODE * node + i] = int'(channel.rng.below(8192)) - 4096;
        end
      end
      if (tries == 200)
        return 1'b0;

      // Find the other nodes' share of y20
      other = 0;
      for (int m = 0; m < NODES; m++) begin
        if (m != node)
          other += wrap(asr(lane_sum(s, m, 0, k, part, x_re, x_im) + lane_sum(s, m, 1, k, part, x_re, x_im), 15), 20);
      end
      target = (((3 - other) & 3) <<< 15) + 32768 - 2 + low_bits;

      // Solve one lane 1 antenna
      for (int i = 8; i < 16; i++) begin
        int a = ANTENNAS_PER_NODE * node + i;
        longint wr = model.w_re[s][a][k];
        longint wi = model.w_im[s][a][k];
        longint coefficient;
        longint inverse;
        bit solve_re;
        if ((wr & 1) == 1)
          solve_re = (part == 0);
        else if ((wi & 1) == 1)
          solve_re = (part == 1);
        else
          continue;
        coefficient = (part == 0) ? (solve_re ? wr : wi) : (solve_re ? -wi : wr);
        inverse = coefficient;
        for (int step = 0; step < 6; step++)
          inverse = (inverse * (2 - coefficient * inverse)) & 17'h1FFFF;
        for (tries = 0; tries < 64; tries++) begin
          longint value;
          if (solve_re)
            x_re[a] = 0;
          else
            x_im[a] = 0;
          rest = lane_sum(s, node, 0, k, part, x_re, x_im) + lane_sum(s, node, 1, k, part, x_re, x_im);
          need = (target - rest) & 17'h1FFFF;
          value = (need * inverse) & 17'h1FFFF;
          if (value >= 65536)
            value -= 131072;
          if (value >= -32768 && value < 32768) begin
            if (solve_re)
              x_re[a] = int'(value);
            else
              x_im[a] = int'(value);
            return 1'b1;
          end
          if (solve_re)
            x_im[a] = x_im[a] + 1;
          else
            x_re[a] = x_re[a] + 1;
        end
      end
      return 1'b0;
    endfunction

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_updates(int count, int timeout_cycles = 40000);
      int target = updates_done + count;
      int waited = 0;
      while (updates_done < target) begin
        @(posedge vif.clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("waited %0d cycles for %0d updates, %0d arrived", timeout_cycles, count, count - (target - updates_done)));
          return;
        end
      end
    endtask

    // Wait until every beat is taken and every expected row has left
    task wait_all_done(int timeout_cycles = 60000);
      int waited = 0;
      while (beats.size() > 0 || outstanding() > 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("%0d beats not taken and %0d updates not read out after %0d cycles", beats.size(), outstanding(), timeout_cycles));
          foreach (pending[s]) begin
            if (pending[s].size() > 0)
              fail($sformatf("missing rows: frame %0d subband %0d has %0d of 64", pending[s][0].frame, s, pending[s][0].seen_count));
          end
          return;
        end
      end
    endtask

    // Wait until no row has left for a while
    task wait_drained(int quiet_cycles = 300);
      int quiet = 0;
      int waited = 0;
      while (quiet < quiet_cycles) begin
        @(negedge vif.clk);
        waited++;
        if (vif.basis_valid === 1'b1)
          quiet = 0;
        else
          quiet++;
        if (waited > 40000) begin
          fail("basis output never went quiet");
          return;
        end
      end
    endtask

    // Build one AHB-Lite transfer; expect_resp is 0 for OKAY, 1 for ERROR and -1 for either
    function ahb_request_t request(bit write, logic [11:0] addr, logic [31:0] data = '0, int expect_resp = 0,
                                   logic [2:0] size = SIZE_WORD, logic [1:0] trans = TRANS_NONSEQ, bit sel = 1'b1);
      ahb_request_t r;
      r.sel = sel;
      r.write = write;
      r.addr = addr;
      r.data = data;
      r.size = size;
      r.trans = trans;
      r.expect_resp = expect_resp;
      return r;
    endfunction

    task drive_address(ahb_request_t r);
      drive_ahb_sel = r.sel;
      drive_ahb_trans = r.trans;
      drive_ahb_addr = r.addr;
      drive_ahb_write = r.write;
      drive_ahb_size = r.size;
      drive_ahb_burst = (r.trans == TRANS_SEQ) ? 3'b001 : 3'b000;
      -> inputs_changed;
    endtask

    task drive_idle();
      drive_ahb_sel = 1'b0;
      drive_ahb_trans = TRANS_IDLE;
      drive_ahb_write = 1'b0;
      -> inputs_changed;
    endtask

    function string response_name(bit resp);
      if (resp)
        return "ERROR";
      return "OKAY";
    endfunction

    function void check_result(ahb_request_t r, ahb_result_t result, bit first_resp);
      bit valid;
      string name;
      valid = r.sel && r.trans[1];
      name = $sformatf("read 0x%03h size %0d trans %0d", r.addr, r.size, r.trans);
      if (r.write)
        name = $sformatf("write 0x%03h size %0d trans %0d", r.addr, r.size, r.trans);
      if ($isunknown(result.resp)) begin
        fail($sformatf("%s: response unknown", name));
        return;
      end
      if (!valid) begin
        if (result.wait_states != 0 || result.resp != 1'b0)
          fail($sformatf("%s: %0d wait states, resp %b, expected zero-wait OKAY", name, result.wait_states, result.resp));
        return;
      end
      if (result.wait_states != 1)
        fail($sformatf("%s: %0d wait states, expected 1", name, result.wait_states));
      if (first_resp != result.resp)
        fail($sformatf("%s: response %b in the first cycle and %b in the second", name, first_resp, result.resp));
      if (r.expect_resp >= 0 && result.resp != r.expect_resp[0])
        fail($sformatf("%s: got %s, expected %s", name, response_name(result.resp), response_name(r.expect_resp[0])));
      if (!r.write && !result.resp && $isunknown(result.rdata))
        fail($sformatf("%s: read data unknown", name));
    endfunction

    // Run transfers back to back, the next address held through the current data phase
    task ahb_run(input ahb_request_t requests[$], output ahb_result_t results[$], input bit start_now = 1'b0);
      int address_index;
      int data_index;
      int data_cycles;
      bit first_resp;
      bit ready;
      address_index = 0;
      data_index = -1;
      data_cycles = 0;
      first_resp = 1'b0;
      results = {};
      foreach (requests[i]) begin
        ahb_result_t blank;
        blank.rdata = '0;
        blank.resp = 1'b0;
        blank.wait_states = 0;
        blank.aborted = 1'b1;
        results.push_back(blank);
      end
      if (!start_now)
        @(negedge vif.hclk);
      forever begin
        if (!drive_hresetn) begin
          drive_idle();
          return;
        end

        // Drive write data in the first cycle of a data phase
        if (data_index >= 0 && data_cycles == 0) begin
          drive_ahb_wdata = requests[data_index].data;
          -> inputs_changed;
        end

        // Account for the data phase that ends at the coming edge
        ready = (vif.ahb_readyout === 1'b1);
        if (data_index >= 0) begin
          data_cycles++;
          if (data_cycles == 1)
            first_resp = vif.ahb_resp;
          if (ready) begin
            results[data_index].rdata = vif.ahb_rdata;
            results[data_index].resp = vif.ahb_resp;
            results[data_index].wait_states = data_cycles - 1;
            results[data_index].aborted = 1'b0;
            check_result(requests[data_index], results[data_index], first_resp);
            data_index = -1;
          end
          else if (data_cycles > 8) begin
            fail($sformatf("AHB transfer to 0x%03h never completed", requests[data_index].addr));
            drive_idle();
            return;
          end
        end

        // Present the next address, taken when the bus is ready
        if (address_index < requests.size()) begin
          drive_address(requests[address_index]);
          if (ready) begin
            data_index = address_index;
            data_cycles = 0;
            address_index++;
          end
        end
        else
          drive_idle();
        if (address_index >= requests.size() && data_index < 0) begin
          @(posedge vif.hclk);
          return;
        end
        @(negedge vif.hclk);
      end
    endtask

    task write_register(logic [11:0] addr, logic [31:0] data, int expect_resp = 0, logic [2:0] size = SIZE_WORD);
      ahb_request_t requests[$];
      ahb_result_t results[$];
      requests.push_back(request(1'b1, addr, data, expect_resp, size));
      ahb_run(requests, results);
      if (!results[0].aborted && !results[0].resp)
        note_write(addr, data);
    endtask

    task read_register(logic [11:0] addr, output logic [31:0] data, input int expect_resp = 0, input logic [2:0] size = SIZE_WORD);
      ahb_request_t requests[$];
      ahb_result_t results[$];
      requests.push_back(request(1'b0, addr, '0, expect_resp, size));
      ahb_run(requests, results);
      data = results[0].rdata;
    endtask

    // Follow an accepted write in the software view of the registers
    function void note_write(logic [11:0] addr, logic [31:0] data);
      case (addr)
        ADDR_CTRL: enabled = data[0];
        ADDR_BETA: registers.beta = data[15:0];
        ADDR_INV_BETA: registers.inv_beta = data[15:0];
        ADDR_P_INIT: registers.p_init = data;
        ADDR_THRESHOLD: registers.threshold = data;
        default: ;
      endcase
    endfunction

    task expect_register(logic [11:0] addr, logic [31:0] want, string what);
      logic [31:0] value;
      read_register(addr, value);
      if (value !== want)
        fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, value, addr, want));
    endtask

    task read_status(output logic [31:0] status);
      read_register(ADDR_STATUS, status);
    endtask

    // Poll STATUS until the masked bits read the value twice in a row
    task wait_status(logic [31:0] mask, logic [31:0] value, string what, real timeout_ns = 20000.0,
                               output logic [31:0] seen);
      int agreeing = 0;
      realtime start = $realtime;
      seen = '0;
      while (agreeing < 2) begin
        read_status(seen);
        if ((seen & mask) === value)
          agreeing++;
        else
          agreeing = 0;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("STATUS 0x%02h never showed %s within %0.0f ns", seen, what, timeout_ns));
          return;
        end
      end
    endtask

    task expect_status(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] status;
      read_status(status);
      if ((status & mask) !== value)
        fail($sformatf("%s: STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, status, value, mask));
    endtask

    // Control sequences

    task configure(logic [15:0] beta, logic [15:0] inv_beta, logic [31:0] p_init, logic [31:0] threshold);
      write_register(ADDR_BETA, {16'h0, beta});
      write_register(ADDR_INV_BETA, {16'h0, inv_beta});
      write_register(ADDR_P_INIT, p_init);
      write_register(ADDR_THRESHOLD, threshold);
    endtask

    // Wait for the array to run, then let the next start of frame through
    task settle_running();
      logic [31:0] status;
      wait_status(RUNNING | INITIALIZING | INIT_PENDING, RUNNING, "running after init", 20000.0, status);
      framer.resync();
      framer_running = 1'b1;
      hold_sof = 1'b0;
    endtask

    task enable_array();
      write_register(ADDR_CTRL, 32'h1);
      model.copy_config(registers);
      if (init_pending) begin
        model.init();
        framer.framing_error = 1'b0;
        init_pending = 1'b0;
      end
      settle_running();
    endtask

    task disable_array();
      logic [31:0] status;
      hold_sof = 1'b1;
      wait_cycles(3);
      start_uncertain();
      write_register(ADDR_CTRL, 32'h0);
      wait_status(RUNNING, 32'h0, "stopped", 20000.0, status);
      wait_drained();
      resolve_uncertain();
      framer_running = 1'b0;
    endtask

    // Init while running: stop, init, discard until the next start of frame
    task init_while_running();
      logic [31:0] status;
      hold_sof = 1'b1;
      wait_cycles(3);
      start_uncertain();
      write_register(ADDR_CMD, 32'h1);
      wait_status(RUNNING | CMD_BUSY | INITIALIZING | INIT_PENDING, RUNNING, "init done and running", 30000.0, status);
      wait_drained();
      resolve_uncertain();
      model.init();
      framer.framing_error = 1'b0;
      framer.resync();
      hold_sof = 1'b0;
    endtask

    // Pulse rst_n alone, asserted and released between clock edges
    task core_reset(int low_cycles, real offset_ns = 0.31, bit settle = 1'b1, int loose_beats = 0);
      hold_sof = 1'b1;
      wait_cycles(3);
      #(offset_ns);
      drive_rst_n = 1'b0;
      -> inputs_changed;
      core_in_reset = 1'b1;
      queue_loose_beats(loose_beats);
      cancel_all();
      framer_running = 1'b0;
      framer.reset();
      init_pending = 1'b1;
      uncertain = 1'b0;
      max_processed_uncertain = -1;
      repeat (low_cycles) @(posedge vif.clk);
      #(offset_ns * 0.7);
      drive_rst_n = 1'b1;
      -> inputs_changed;
      core_in_reset = 1'b0;
      release_cycle = cycle;
      first_accept_cycle = -1;

      // The enable still high in the fabric domain rises again for the core
      if (enabled) begin
        model.copy_config(registers);
        model.init();
        init_pending = 1'b0;
      end
      if (settle && enabled)
        settle_running();
    endtask

    // Pulse hresetn alone, optionally with an access in its first cycle after
    task fabric_reset(int low_cycles, bit first_access = 1'b0);
      bit was_running;
      logic [31:0] status;
      was_running = enabled;
      if (was_running) begin
        hold_sof = 1'b1;
        wait_cycles(3);
        start_uncertain();
      end
      @(negedge vif.hclk);
      drive_hresetn = 1'b0;
      -> inputs_changed;
      registers.set_defaults();
      enabled = 1'b0;
      repeat (low_cycles) @(posedge vif.hclk);
      @(negedge vif.hclk);
      drive_hresetn = 1'b1;
      -> inputs_changed;
      if (first_access)
        first_access_after_fabric_reset();
      if (was_running) begin
        wait_status(RUNNING, 32'h0, "stopped after fabric reset", 20000.0, status);
        wait_drained();
        resolve_uncertain();
        framer_running = 1'b0;
      end
    endtask

    // Write in the first cycle after hresetn, then read it back
    task first_access_after_fabric_reset();
      ahb_request_t requests[$];
      ahb_result_t results[$];
      requests.push_back(request(1'b1, ADDR_THRESHOLD, 32'h0000_5A5A, 0));
      requests.push_back(request(1'b0, ADDR_THRESHOLD, '0, 0));
      ahb_run(requests, results, 1'b1);
      if (!results[0].resp)
        registers.threshold = 32'h0000_5A5A;
      if (results[1].rdata !== 32'h0000_5A5A)
        fail($sformatf("first write after hresetn lost: THRESHOLD reads 0x%08h", results[1].rdata));
      else
        note("write in the first cycle after hresetn taken and read back");
    endtask

    // Pulse rst_n alone
    task pulse_core_reset(int low_cycles, real release_ns = 0.19);
      drive_rst_n = 1'b0;
      -> inputs_changed;
      core_in_reset = 1'b1;
      cancel_all();
      framer_running = 1'b0;
      framer.reset();
      init_pending = 1'b1;
      uncertain = 1'b0;
      max_processed_uncertain = -1;
      repeat (low_cycles) @(posedge vif.clk);
      #(release_ns);
      drive_rst_n = 1'b1;
      -> inputs_changed;
      core_in_reset = 1'b0;
      release_cycle = cycle;
    endtask

    // Pulse hresetn alone from a falling edge
    task pulse_fabric_reset(int low_cycles);
      drive_hresetn = 1'b0;
      -> inputs_changed;
      registers.set_defaults();
      enabled = 1'b0;
      repeat (low_cycles) @(posedge vif.hclk);
      @(negedge vif.hclk);
      drive_hresetn = 1'b1;
      -> inputs_changed;
    endtask

    // Write CTRL from this falling hclk edge, so enable changes at the rising edge 3 ns later
    task write_ctrl_now(logic [31:0] data, int expect_resp, output ahb_result_t result);
      ahb_request_t requests[$];
      ahb_result_t results[$];
      requests.push_back(request(1'b1, ADDR_CTRL, data, expect_resp));
      ahb_run(requests, results, 1'b1);
      result = results[0];
      if (!result.aborted && !result.resp)
        note_write(ADDR_CTRL, data);
    endtask

    // Read STATUS once
    task poll_status(output logic [31:0] status, output bit valid);
      ahb_request_t requests[$];
      ahb_result_t results[$];
      requests.push_back(request(1'b0, ADDR_STATUS, '0, -1));
      ahb_run(requests, results);
      status = results[0].rdata;
      valid = !results[0].aborted && !results[0].resp;
    endtask

    // Write one of two configurations, so a stale copy shows in the basis
    task configure_point(int point, bit default_p_init = 1'b0);
      logic [31:0] p_init;
      if (point % 2 == 0) begin
        p_init = default_p_init ? P_INIT_DEFAULT : 32'h0080_0000;
        configure(BETA_90, INV_BETA_90, p_init, 32'h0000_4000);
      end
      else begin
        p_init = default_p_init ? P_INIT_DEFAULT : 32'h00C0_0000;
        configure(BETA_80, INV_BETA_80, p_init, 32'h0000_2000);
      end
    endtask

    // Wait for subband 0's first row
    task wait_first_row();
      int waited = 0;
      while ((pending[0].size() == 0 || pending[0][0].seen_count == 0) && waited < 20000) begin
        @(posedge vif.clk);
        waited++;
      end
      if (waited >= 20000)
        fail("no row of subband 0 left");
    endtask

    task power_on(int reset_cycles = 24, int hreset_cycles = 6);
      drive_rst_n = 1'b0;
      drive_hresetn = 1'b0;
      -> inputs_changed;
      core_in_reset = 1'b1;
      fork
        begin
          repeat (hreset_cycles) @(posedge vif.hclk);
          @(negedge vif.hclk);
          drive_hresetn = 1'b1;
          -> inputs_changed;
        end
        begin
          repeat (reset_cycles) @(posedge vif.clk);
          #0.29;
          drive_rst_n = 1'b1;
          -> inputs_changed;
        end
      join
      core_in_reset = 1'b0;
      release_cycle = cycle;
      registers.set_defaults();
      enabled = 1'b0;
      init_pending = 1'b1;
      framer_running = 1'b0;
      repeat (4) @(posedge vif.hclk);
      outputs_live = 1'b1;
      note($sformatf("out of reset (rst_n %0d clk cycles, hresetn %0d hclk cycles)", reset_cycles, hreset_cycles));
    endtask

    // Compare STATUS with the expected state and close the run
    task finish_test();
      logic [31:0] status;
      logic [31:0] want;
      wait_all_done();
      wait_drained(200);
      read_status(status);
      want = (enabled ? RUNNING : 32'h0) | (init_pending ? INIT_PENDING : 32'h0) | (framer.framing_error ? FRAMING_ERROR : 32'h0);
      if ((status & ~CORE_RESET_SEEN) !== want)
        fail($sformatf("final STATUS 0x%02h, expected 0x%02h (core_reset_seen aside)", status, want));
      note($sformatf("%0d rows checked in %0d updates (%0d cancelled by reset, %0d dropped by stop), %0d rows during reset",
        rows_checked, updates_done, updates_cancelled, updates_dropped, rows_in_reset));
      note($sformatf("%0d beats taken, %0d discarded while stopped, %0d dropped by framing",
        beats_accepted, beats_discarded, framer.dropped_beats));
      note($sformatf("model: %0d updates, case A %0d, no division %0d, saturated y %0d h %0d g %0d, s clamped %0d, chain overflow %0d",
        model.updates, model.case_a_count, model.no_div_count, model.y_saturated_count,
        model.h_saturated_count, model.g_saturated_count, model.s_clamped_count, model.chain_overflow_count));
      note($sformatf("pilot_ready low 1 cycle after each of %0d discarded beats, %0d to %0d cycles after %0d taken beats",
        ready_discarded_count, ready_taken_min, ready_taken_max, ready_taken_count));
      if (errors == 0 && mismatches == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL: %0d errors, %0d mismatching rows", errors, mismatches);
        $fatal(1, "bench failed");
      end
      $finish;
    endtask

    function real captured_of(int s);
      int w_re[ANTENNAS][RANK];
      int w_im[ANTENNAS][RANK];
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int k = 0; k < RANK; k++) begin
          w_re[a][k] = model.w_re[s][a][k];
          w_im[a][k] = model.w_im[s][a][k];
        end
      end
      return channel.captured(s, w_re, w_im);
    endfunction

    // Tests

    // Sustained full-rate pilots, throughput and activity
    task test_workload();
      ce_expected start_item;
      ce_expected end_item;
      longint interval;
      longint shortest;
      longint longest;
      ce_expected previous;
      power_on();
      enable_array();
      note("three frames at the full pilot rate");
      for (int f = 0; f < 3; f++)
        queue_frame(SUBBANDS);
      wait_all_done(3 * 8000);

      // Measure node 0 over frame 1, from its subband 0 to that of frame 2
      start_item = null;
      end_item = null;
      shortest = 1 << 30;
      longest = 0;
      previous = null;
      foreach (completed[i]) begin
        ce_expected item = completed[i];
        if (item.frame == 1 && item.subband == 0)
          start_item = item;
        if (item.frame == 2 && item.subband == 0)
          end_item = item;
      end
      if (start_item == null || end_item == null)
        fail("workload did not complete frames 1 and 2");
      else begin
        foreach (completed[i]) begin
          ce_expected item = completed[i];
          if (item.serial > start_item.serial && item.serial <= end_item.serial) begin
            interval = item.node0_done_cycle - previous.node0_done_cycle;
            if (interval < shortest)
              shortest = interval;
            if (interval > longest)
              longest = interval;
          end
          if (item.serial >= start_item.serial && item.serial < end_item.serial)
            previous = item;
        end
        note($sformatf("node 0 completions from frame 1 subband 0 at cycle %0d to frame 2 subband 0 at cycle %0d, interval %0d to %0d",
          start_item.node0_done_cycle, end_item.node0_done_cycle, shortest, longest));
        $display("FIGURE subband_cycles %0.1f", real'(end_item.node0_done_cycle - start_item.node0_done_cycle) / 32.0);
        $display("FIGURE steady_from_ns %0.0f", start_item.node0_done_ns);
        $display("FIGURE steady_to_ns %0.0f", end_item.node0_done_ns);
      end
      note($sformatf("captured channel power after 3 updates: subband 0 %0.3f, subband 31 %0.3f", captured_of(0), captured_of(31)));
      finish_test();
    endtask

    // Each reset alone in mid-traffic, at minimum length, and during the P write-back
    task test_resets();
      logic [31:0] status;
      power_on();
      configure(BETA_90, INV_BETA_90, 32'h0080_0000, 32'h0000_4000);
      enable_array();

      note("rst_n alone in mid-frame, pilots keep coming");
      queue_frame(12);
      wait_updates(5);
      beats.delete();
      core_reset(24, 0.37, 1'b0, 40);
      wait_cycles(12);
      if (first_accept_cycle < 0 || first_accept_cycle - release_cycle > 8)
        fail($sformatf("no beat taken within 8 cycles after rst_n rose (first at %0d)", first_accept_cycle - release_cycle));
      else
        note($sformatf("first beat after core reset taken %0d cycles after rst_n rose", first_accept_cycle - release_cycle));
      settle_running();
      expect_status(CORE_RESET_SEEN | CORE_RESET, CORE_RESET_SEEN, "after rst_n");
      write_register(ADDR_STATUS, CORE_RESET_SEEN);
      expect_status(CORE_RESET_SEEN, 32'h0, "core_reset_seen cleared");
      queue_frame(6);
      wait_all_done();

      note("hresetn alone in mid-frame");
      queue_frame(12);
      wait_updates(4);
      fabric_reset(6);
      expect_register(ADDR_CTRL, 32'h0, "CTRL after hresetn");
      expect_register(ADDR_BETA, {16'h0, BETA_DEFAULT}, "BETA after hresetn");
      expect_register(ADDR_P_INIT, P_INIT_DEFAULT, "P_INIT after hresetn");
      configure(BETA_80, INV_BETA_80, 32'h0100_0000, 32'h0000_4000);
      enable_array();
      queue_frame(6);
      wait_all_done();

      note("rst_n alone at its minimum length");
      queue_frame(10);
      wait_updates(3);
      core_reset(RESET_MIN_CYCLES, 0.13);
      queue_frame(4);
      wait_all_done();

      note("hresetn alone at its minimum length");
      queue_frame(10);
      wait_updates(3);
      fabric_reset(HRESET_MIN_CYCLES);
      configure(BETA_90, INV_BETA_90, 32'h0080_0000, 32'h0000_4000);
      enable_array();
      queue_frame(4);
      wait_all_done();

      // Sweep rst_n over the gain and P write-back of the subbands in flight
      for (int point = 0; point < 12; point++) begin
        bit saw_init;
        int offset;
        int waited;
        offset = 25 * point + 7;
        note($sformatf("rst_n %0d cycles after the first row of subband 0 leaves", offset));
        queue_frame(4);
        waited = 0;
        while ((pending[0].size() == 0 || pending[0][0].seen_count == 0) && waited < 20000) begin
          @(posedge vif.clk);
          waited++;
        end
        wait_cycles(offset);
        core_reset(RESET_MIN_CYCLES, 0.05 * point, 1'b0);
        saw_init = 1'b0;
        for (int poll = 0; poll < 200 && !saw_init; poll++) begin
          read_status(status);
          if (status & (INIT_PENDING | INITIALIZING))
            saw_init = 1'b1;
        end
        if (!saw_init)
          fail("STATUS never showed init pending or initializing after rst_n");
        settle_running();
        queue_frame(4);
        wait_all_done();
      end
      finish_test();
    endtask

    // Both resets at their minimum length from a random start state
    task test_random_start();
      logic [31:0] status;
      note("both resets at their minimum length from the start state");
      power_on(RESET_MIN_CYCLES, HRESET_MIN_CYCLES);
      expect_register(ADDR_ID, ID_VALUE, "ID");
      expect_register(ADDR_CTRL, 32'h0, "CTRL");
      expect_register(ADDR_BETA, {16'h0, BETA_DEFAULT}, "BETA");
      expect_register(ADDR_INV_BETA, {16'h0, INV_BETA_DEFAULT}, "INV_BETA");
      expect_register(ADDR_P_INIT, P_INIT_DEFAULT, "P_INIT");
      expect_register(ADDR_THRESHOLD, THRESHOLD_DEFAULT, "THRESHOLD");
      expect_status(~CORE_RESET_SEEN, INIT_PENDING, "after power-on");
      configure(BETA_90, INV_BETA_90, 32'h00C0_0000, 32'h0000_4000);
      enable_array();
      queue_frame(8);
      wait_all_done();

      note("both resets together at their minimum length in mid-frame");
      queue_frame(12);
      wait_updates(4);
      hold_sof = 1'b1;
      wait_cycles(3);
      fork
        begin
          @(negedge vif.hclk);
          drive_hresetn = 1'b0;
          -> inputs_changed;
          repeat (HRESET_MIN_CYCLES) @(posedge vif.hclk);
          @(negedge vif.hclk);
          drive_hresetn = 1'b1;
          -> inputs_changed;
        end
        begin
          #0.21;
          drive_rst_n = 1'b0;
          -> inputs_changed;
          core_in_reset = 1'b1;
          cancel_all();
          framer_running = 1'b0;
          framer.reset();
          init_pending = 1'b1;
          registers.set_defaults();
          enabled = 1'b0;
          repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
          #0.17;
          drive_rst_n = 1'b1;
          -> inputs_changed;
          core_in_reset = 1'b0;
        end
      join
      wait_status(CORE_RESET | RUNNING | INIT_PENDING | CMD_BUSY, INIT_PENDING, "idle with init pending", 5000.0, status);
      expect_register(ADDR_BETA, {16'h0, BETA_DEFAULT}, "BETA after both resets");
      configure(BETA_80, INV_BETA_80, 32'h0100_0000, 32'h0000_2000);
      enable_array();
      queue_frame(8);
      wait_all_done();
      finish_test();
    endtask

    // Sweep each reset over the cycles of the init command handshake
    task test_handshake();
      logic [31:0] status;
      ahb_request_t requests[$];
      ahb_result_t results[$];
      int points;
      real step_ns;
      power_on();
      configure(BETA_90, INV_BETA_90, 32'h0080_0000, 32'h0000_4000);
      enable_array();
      queue_frame(2);
      wait_all_done();
      disable_array();
      for (int kind = 0; kind < 2; kind++) begin
        points = (kind == 0) ? 22 : 12;
        step_ns = (kind == 0) ? 1.0 : 2.0;
        for (int point = 0; point < points; point++) begin
          real offset_ns;
          realtime write_start;
          realtime write_end;
          realtime reset_start;
          bit pending_now;
          string outcome;
          string reset_name[2] = '{"rst_n", "hresetn"};
          offset_ns = step_ns * point;
          requests = {};
          requests.push_back(request(1'b1, ADDR_CMD, 32'h1, -1));

          // Issue the command and start the reset at the offset
          @(negedge vif.hclk);
          write_start = $realtime;
          fork
            begin
              ahb_run(requests, results, 1'b1);
              write_end = $realtime;
            end
            begin
              #(offset_ns);
              reset_start = $realtime;
              if (kind == 0) begin
                drive_rst_n = 1'b0;
                -> inputs_changed;
                core_in_reset = 1'b1;
                framer.reset();
                init_pending = 1'b1;
                repeat (RESET_MIN_CYCLES) @(posedge vif.clk);
                #0.19;
                drive_rst_n = 1'b1;
                -> inputs_changed;
                core_in_reset = 1'b0;
              end
              else begin
                reset_start = $realtime;
                drive_hresetn = 1'b0;
                -> inputs_changed;
                registers.set_defaults();
                enabled = 1'b0;
                repeat (HRESET_MIN_CYCLES) @(posedge vif.hclk);
                @(negedge vif.hclk);
                drive_hresetn = 1'b1;
                -> inputs_changed;
              end
            end
          join

          // The handshake must return to idle, and STATUS must tell whether an init is owed
          wait_status(CMD_BUSY | CORE_RESET, 32'h0, "handshake idle after the reset", 5000.0, status);
          pending_now = status[5];
          if (kind == 0) begin
            if (!pending_now)
              fail($sformatf("rst_n %0.2f ns into the command: no init pending", offset_ns));
            expect_status(CORE_RESET_SEEN, CORE_RESET_SEEN, "core_reset_seen after rst_n");
            write_register(ADDR_STATUS, CORE_RESET_SEEN);
            expect_register(ADDR_BETA, {16'h0, BETA_90}, "BETA after rst_n alone");
          end
          else begin
            expect_register(ADDR_BETA, {16'h0, BETA_DEFAULT}, "BETA after hresetn");
            if (!results[0].aborted && results[0].resp == 1'b0 && reset_start - write_end > 12.0 && !pending_now)
              fail($sformatf("hresetn %0.2f ns after an accepted init command lost it", reset_start - write_end));
            if (reset_start < write_start + 2.5 && pending_now)
              fail($sformatf("hresetn before the command's data phase still left an init pending"));
            init_pending = pending_now;
            configure(BETA_90, INV_BETA_90, 32'h0080_0000, 32'h0000_4000);
          end
          outcome = results[0].aborted ? "aborted" : response_name(results[0].resp);
          note($sformatf("%s %0.2f ns after the command address: response %s, init pending %0d",
            reset_name[kind], offset_ns, outcome, pending_now));

          // Run one subband so that a missing or extra init shows in the basis
          enable_array();
          queue_frame(1);
          wait_all_done();
          disable_array();
        end
      end

      // A new command must be taken once the handshake is idle
      write_register(ADDR_CMD, 32'h1);
      init_pending = 1'b1;
      wait_status(CMD_BUSY | INIT_PENDING, INIT_PENDING, "command taken after the sweep", 5000.0, status);
      enable_array();
      queue_frame(2);
      wait_all_done();

      // Command during the stop
      note("init command while the array stops after a disable");
      queue_frame(4);
      wait_updates(1);
      hold_sof = 1'b1;
      wait_cycles(3);
      start_uncertain();
      requests = {};
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h0, 0));
      requests.push_back(request(1'b1, ADDR_CMD, 32'h1, 0));
      ahb_run(requests, results);
      enabled = 1'b0;
      wait_status(RUNNING | CMD_BUSY, 32'h0, "stopped with the command acknowledged", 20000.0, status);
      wait_drained();
      resolve_uncertain();
      framer_running = 1'b0;
      beats.delete();
      expect_status(INIT_PENDING | INITIALIZING, INIT_PENDING, "init left pending by the stop");
      init_pending = 1'b1;
      enable_array();
      queue_frame(2);
      wait_all_done();

      // Leave rows waiting behind basis_ready, so the init after the next start waits for them
      note("init command while an init waits for rows to leave");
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
      expect_status(CMD_BUSY | INITIALIZING, CMD_BUSY | INITIALIZING, "second command while the init waits");
      ready_hold_low = 1'b0;
      model.init();
      framer.framing_error = 1'b0;
      init_pending = 1'b0;
      settle_running();
      wait_status(CMD_BUSY, 32'h0, "second command acknowledged by the same init", 5000.0, status);
      queue_frame(2);
      wait_all_done();

      // Command during an init slot
      note("init command during an init slot");
      disable_array();
      write_register(ADDR_CMD, 32'h1);
      wait_status(CMD_BUSY | INIT_PENDING, INIT_PENDING, "init pending while stopped", 5000.0, status);
      write_register(ADDR_CTRL, 32'h1);
      model.copy_config(registers);
      wait_status(INITIALIZING | INIT_PENDING, INITIALIZING, "init slot running", 5000.0, status);
      write_register(ADDR_CMD, 32'h1);
      wait_status(INIT_PENDING | INITIALIZING, INIT_PENDING | INITIALIZING, "second init owed", 2000.0, status);
      model.init();
      framer.framing_error = 1'b0;
      init_pending = 1'b0;
      settle_running();
      wait_status(CMD_BUSY, 32'h0, "command during the init slot acknowledged", 5000.0, status);
      queue_frame(2);
      wait_all_done();
      finish_test();
    endtask

    // Registers, responses and the consecutive disable, config and enable
    task test_ahb();
      ahb_request_t requests[$];
      ahb_result_t results[$];
      logic [31:0] value;
      logic [31:0] status;
      power_on();

      note("register reset values");
      expect_register(ADDR_ID, ID_VALUE, "ID");
      expect_register(ADDR_CTRL, 32'h0, "CTRL");
      expect_register(ADDR_CMD, 32'h0, "CMD");
      expect_register(ADDR_BETA, {16'h0, BETA_DEFAULT}, "BETA");
      expect_register(ADDR_INV_BETA, {16'h0, INV_BETA_DEFAULT}, "INV_BETA");
      expect_register(ADDR_P_INIT, P_INIT_DEFAULT, "P_INIT");
      expect_register(ADDR_THRESHOLD, THRESHOLD_DEFAULT, "THRESHOLD");
      write_register(ADDR_STATUS, CORE_RESET_SEEN);
      expect_status(32'h7F, INIT_PENDING, "after power-on");

      note("unused bits read zero");
      write_register(ADDR_BETA, 32'hFFFF_FFFF);
      expect_register(ADDR_BETA, 32'h0000_FFFF, "BETA upper bits");
      write_register(ADDR_CTRL, 32'hFFFF_FFFE);
      expect_register(ADDR_CTRL, 32'h0, "CTRL upper bits");
      write_register(ADDR_BETA, {16'h0, BETA_DEFAULT});

      note("error responses for size, alignment, unmapped addresses and read-only registers");
      write_register(ADDR_BETA, 32'h1234, 1, 3'b000);
      write_register(ADDR_BETA, 32'h1234, 1, 3'b001);
      write_register(ADDR_BETA, 32'h1234, 1, 3'b011);
      read_register(ADDR_BETA, value, 1, 3'b000);
      read_register(ADDR_BETA, value, 1, 3'b001);
      write_register(12'h011, 32'h1234, 1);
      write_register(12'h012, 32'h1234, 1);
      read_register(12'h013, value, 1);
      write_register(12'h020, 32'h1234, 1);
      read_register(12'h020, value, 1);
      read_register(12'h100, value, 1);
      read_register(12'hFFC, value, 1);
      write_register(ADDR_ID, 32'h0, 1);
      expect_register(ADDR_BETA, {16'h0, BETA_DEFAULT}, "BETA after refused writes");
      expect_register(ADDR_ID, ID_VALUE, "ID after refused write");

      note("IDLE and BUSY get zero-wait OKAY, unselected transfers do nothing");
      requests = {};
      requests.push_back(request(1'b1, ADDR_BETA, 32'h1111, 0, SIZE_WORD, TRANS_IDLE));
      requests.push_back(request(1'b1, ADDR_BETA, 32'h2222, 0, SIZE_WORD, TRANS_BUSY));
      requests.push_back(request(1'b1, ADDR_BETA, 32'h3333, 0, SIZE_WORD, TRANS_NONSEQ, 1'b0));
      requests.push_back(request(1'b0, ADDR_ID, '0, 0, SIZE_WORD, TRANS_IDLE));
      requests.push_back(request(1'b1, ADDR_BETA, 32'h7A00, 0, SIZE_WORD, TRANS_NONSEQ));
      requests.push_back(request(1'b1, ADDR_INV_BETA, 32'h4400, 0, SIZE_WORD, TRANS_SEQ));
      requests.push_back(request(1'b0, ADDR_BETA, '0, 0, SIZE_WORD, TRANS_NONSEQ));
      requests.push_back(request(1'b0, ADDR_INV_BETA, '0, 0, SIZE_WORD, TRANS_SEQ));
      ahb_run(requests, results);
      if (results[6].rdata !== 32'h7A00 || results[7].rdata !== 32'h4400)
        fail($sformatf("back-to-back writes read back 0x%08h 0x%08h", results[6].rdata, results[7].rdata));
      configure(BETA_90, INV_BETA_90, 32'h0080_0000, 32'h0000_4000);

      note("CMD refused while a command is pending, then taken");
      requests = {};
      requests.push_back(request(1'b1, ADDR_CMD, 32'h1, 0));
      requests.push_back(request(1'b1, ADDR_CMD, 32'h1, 1));
      ahb_run(requests, results);
      init_pending = 1'b1;
      wait_status(CMD_BUSY | INIT_PENDING, INIT_PENDING, "command done", 5000.0, status);
      write_register(ADDR_CMD, 32'h0);
      expect_status(CMD_BUSY, 32'h0, "CMD write of 0 does nothing");

      note("CMD refused while the core is in reset");
      drive_rst_n = 1'b0;
      -> inputs_changed;
      core_in_reset = 1'b1;
      framer.reset();
      wait_status(CORE_RESET, CORE_RESET, "core reset seen", 2000.0, status);
      write_register(ADDR_CMD, 32'h1, 1);
      wait_cycles(RESET_MIN_CYCLES);
      drive_rst_n = 1'b1;
      -> inputs_changed;
      core_in_reset = 1'b0;
      wait_status(CORE_RESET | CMD_BUSY, 32'h0, "core out of reset", 2000.0, status);
      expect_status(CORE_RESET_SEEN | INIT_PENDING, CORE_RESET_SEEN | INIT_PENDING, "after the refused command");

      // Keep core_reset_seen through other writes
      write_register(ADDR_THRESHOLD, THRESHOLD_DEFAULT | 32'h8);
      write_register(ADDR_STATUS, ~CORE_RESET_SEEN);
      expect_status(CORE_RESET_SEEN, CORE_RESET_SEEN, "core_reset_seen after other writes of bit 3");
      write_register(ADDR_STATUS, CORE_RESET_SEEN);
      expect_status(CORE_RESET_SEEN, 32'h0, "core_reset_seen cleared");

      note("CTRL writes while enable and running are both 0");
      write_register(ADDR_CTRL, 32'h0);
      expect_status(RUNNING, 32'h0, "after a CTRL write of 0 while disabled");

      // Hold the core in reset, so running stays 0 while enable is 1
      note("CTRL writes refused, whatever their data, while enable is 1 and running is 0");
      drive_rst_n = 1'b0;
      -> inputs_changed;
      core_in_reset = 1'b1;
      framer.reset();
      wait_status(CORE_RESET, CORE_RESET, "core reset seen", 2000.0, status);
      write_register(ADDR_CTRL, 32'h1);
      write_register(ADDR_CTRL, 32'h0, 1);
      write_register(ADDR_CTRL, 32'h1, 1);
      write_register(ADDR_CTRL, 32'hFFFF_FFFE, 1);
      write_register(ADDR_BETA, 32'h4000, 1);
      expect_register(ADDR_CTRL, 32'h1, "CTRL after refused writes in core reset");
      drive_rst_n = 1'b1;
      -> inputs_changed;
      core_in_reset = 1'b0;
      model.copy_config(registers);
      model.init();
      init_pending = 1'b0;
      settle_running();
      write_register(ADDR_STATUS, CORE_RESET_SEEN);

      // Refuse in the first cycles of a start
      note("CTRL writes refused in the first cycles of a start");
      disable_array();
      requests = {};
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h1, 0));
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h1, 1));
      ahb_run(requests, results);
      enabled = 1'b1;
      model.copy_config(registers);
      settle_running();
      disable_array();
      requests = {};
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h1, 0));
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h0, 1));
      ahb_run(requests, results);
      enabled = 1'b1;
      model.copy_config(registers);
      settle_running();

      note("config writes refused and CTRL writes that keep enable taken while running");
      write_register(ADDR_BETA, 32'h4000, 1);
      write_register(ADDR_INV_BETA, 32'h8000, 1);
      write_register(ADDR_P_INIT, 32'h0, 1);
      write_register(ADDR_THRESHOLD, 32'h0, 1);
      expect_register(ADDR_BETA, {16'h0, BETA_90}, "BETA after refused write");
      queue_frame(4);
      wait_updates(1);
      write_register(ADDR_CTRL, 32'h1);
      write_register(ADDR_CTRL, 32'hFFFF_FFFF);
      expect_register(ADDR_CTRL, 32'h1, "CTRL after writes that keep enable");
      expect_status(RUNNING | INITIALIZING | INIT_PENDING | CMD_BUSY, RUNNING, "still running after writes that keep enable");
      wait_all_done();

      note("disable, beta and enable in consecutive transfers in mid-frame");
      queue_frame(SUBBANDS);
      wait_updates(6);
      hold_sof = 1'b1;
      wait_cycles(3);
      start_uncertain();
      requests = {};
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h0, 0));
      requests.push_back(request(1'b1, ADDR_BETA, {16'h0, BETA_80}, 1));
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h1, 1));
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h0, 1));
      ahb_run(requests, results);
      enabled = 1'b0;
      wait_status(RUNNING, 32'h0, "stopped", 20000.0, status);
      wait_drained();
      resolve_uncertain();
      framer_running = 1'b0;
      beats.delete();
      expect_register(ADDR_BETA, {16'h0, BETA_90}, "BETA after the refused write");
      requests = {};
      requests.push_back(request(1'b1, ADDR_BETA, {16'h0, BETA_80}, 0));
      requests.push_back(request(1'b1, ADDR_INV_BETA, {16'h0, INV_BETA_80}, 0));
      requests.push_back(request(1'b1, ADDR_CTRL, 32'h1, 0));
      ahb_run(requests, results);
      registers.beta = BETA_80;
      registers.inv_beta = INV_BETA_80;
      enabled = 1'b1;
      model.copy_config(registers);
      settle_running();
      queue_frame(6);
      wait_all_done();

      note("hresetn with a write and read-back in its first cycle after");
      disable_array();
      fabric_reset(HRESET_MIN_CYCLES, 1'b1);
      expect_register(ADDR_BETA, {16'h0, BETA_DEFAULT}, "BETA after hresetn");
      finish_test();
    endtask

    // Check that an update's first row leaves more than the schedule's cycles after a port event, within the allowance
    function longint check_first_row(int serial, longint from_cycle, int schedule_cycles, string event_name);
      ce_expected item;
      longint latency;
      item = null;
      foreach (completed[i]) begin
        if (completed[i].serial == serial)
          item = completed[i];
      end
      if (item == null) begin
        fail($sformatf("update %0d was never read out", serial));
        return -1;
      end
      latency = first_row_cycle[serial] - from_cycle;
      if (latency <= schedule_cycles || latency > schedule_cycles + ROW_LATENCY_ALLOWANCE)
        fail($sformatf("frame %0d subband %0d: first row %0d cycles after %s, expected %0d to %0d", item.frame,
          item.subband, latency, event_name, schedule_cycles + 1, schedule_cycles + ROW_LATENCY_ALLOWANCE));
      return latency;
    endfunction

    // Pace two frames so that each subband is still arriving when the slot before it ends
    task check_update_waits_for_arriving_subband();
      int first;
      int last;
      longint latency;
      longint shortest;
      longint longest;
      first = sequence_number;
      gap_min = 30;
      gap_max = 30;
      note("two frames at one beat every 31 cycles, each subband still arriving when the slot before it ends");
      queue_frame(SUBBANDS);
      queue_frame(SUBBANDS);
      wait_all_done();
      gap_min = 0;
      gap_max = 0;
      last = sequence_number - 1;

      // Expect each update in the next subband's projection slot
      shortest = 1 << 30;
      longest = 0;
      for (int serial = first; serial < last; serial++) begin
        latency = check_first_row(serial, complete_cycle[serial + 1], FIRST_OFFER_SLOT_CYCLE,
          "the next subband's last beat");
        if (latency < shortest)
          shortest = latency;
        if (latency > longest)
          longest = latency;
      end
      note($sformatf("%0d updates read out from %0d to %0d cycles after the next subband's last beat", last - first,
        shortest, longest));

      // Expect the last one closed once its own slot ends
      latency = check_first_row(last, complete_cycle[last], SLOT_CYCLES + FIRST_OFFER_SLOT_CYCLE, "its own last beat");
      note($sformatf("last update, with no pilots after it, read out from %0d cycles after its last beat", latency));
    endtask

    // Spread one subband over more than the wait limit, so the subband before it is closed without it
    task check_closing_after_wait_limit();
      longint base;
      int first;
      first = sequence_number;
      base = beats_accepted;
      note("a frame with subband 1's beats 251 cycles apart, so subband 0 is closed 1023 cycles after its slot starts");
      queue_frame(SUBBANDS);

      // Space subband 1's beats 251 cycles apart
      while (beats_accepted < base + BEATS_PER_SUBBAND)
        @(posedge vif.clk);
      gap_min = 250;
      gap_max = 250;
      while (beats_accepted < base + 2 * BEATS_PER_SUBBAND - 1)
        @(posedge vif.clk);
      gap_min = 0;
      gap_max = 0;
      wait_all_done();
      void'(check_first_row(first, complete_cycle[first], ARRIVAL_WAIT_CYCLES + FIRST_OFFER_SLOT_CYCLE,
        "its own last beat"));
      if (first_row_cycle[first] >= complete_cycle[first + 1])
        fail("subband 0 waited for subband 1 beyond the wait limit");
      note($sformatf("subband 0 read out from %0d cycles after its last beat, subband 1 complete %0d cycles after it",
        first_row_cycle[first] - complete_cycle[first], complete_cycle[first + 1] - complete_cycle[first]));
    endtask

    // Frames with gaps, pilots that stop after one frame, and paced frames that time the closing slots
    task test_gaps();
      power_on();
      enable_array();
      note("one frame at full rate, a gap, then a frame with gaps between beats");
      queue_frame(SUBBANDS);
      wait_all_done();
      wait_cycles(1500);
      gap_max = 55;
      queue_frame(SUBBANDS);
      note("pilots stop after this frame; every subband must still be updated and read out");
      wait_all_done();
      gap_max = 0;
      foreach (completed[i]) begin
        if (completed[i].frame == 1 && completed[i].subband == SUBBANDS - 1)
          note($sformatf("last subband of the last frame read out at cycle %0d", completed[i].node0_done_cycle));
      end
      check_update_waits_for_arriving_subband();
      check_closing_after_wait_limit();
      finish_test();
    endtask

    // A silent and a faded subband at small beta, then pilots return
    task test_silent();
      longint peak;
      power_on();
      configure(BETA_50, INV_BETA_50, 32'h0100_0000, 32'h0000_4000);
      enable_array();
      channel.set_silent(0);
      channel.rms = 0.008;
      channel.noise_rms = 0.0;
      channel.set_random(1, 2);
      channel.rms = 0.25;
      channel.noise_rms = 0.0025;
      channel.set_random(2, 2);
      note("subband 0 silent, subband 1 faded, beta 0.5");
      peak = 0;
      for (int f = 0; f < 12; f++)
        queue_frame(3);

      // Track the faded subband's P as the model follows the taken pilots
      while (beats.size() > 0 || outstanding() > 0) begin
        @(posedge vif.clk);
        if (model.p_peak(1) > peak)
          peak = model.p_peak(1);
      end
      note($sformatf("faded subband: largest P component %0.2f", real'(peak) / 16777216.0));
      if (peak < (64'sd1 <<< 30))
        fail("the faded subband never reached the half-range bound, so the test does not exercise it");
      if (model.p_peak(0) != 64'sd1 <<< 24)
        fail("the silent subband's P moved in the model");
      note("pilots return on every subband");
      channel.set_random(0, 2);
      channel.set_random(1, 2);
      for (int f = 0; f < 10; f++)
        queue_frame(3);
      wait_all_done();
      note($sformatf("captured channel power: silent %0.3f, faded %0.3f, reference %0.3f",
        captured_of(0), captured_of(1), captured_of(2)));
      if (captured_of(0) < 0.9)
        fail("the silent subband did not converge after pilots returned");

      // Restore the faded subband with an init, as software does after a deep fade
      note("init after the fade");
      init_while_running();
      for (int f = 0; f < 10; f++)
        queue_frame(3);
      wait_all_done();
      note($sformatf("captured channel power after the init: faded %0.3f", captured_of(1)));
      if (captured_of(1) < 0.95)
        fail("the faded subband did not recover after an init");

      // Report the slow recovery at the default beta too, which the init above answers
      note("subband 1 faded again at the default beta");
      disable_array();
      configure(BETA_DEFAULT, INV_BETA_DEFAULT, 32'h0100_0000, 32'h0000_4000);
      enable_array();
      channel.rms = 0.008;
      channel.noise_rms = 0.0;
      channel.set_random(1, 2);
      for (int f = 0; f < 12; f++)
        queue_frame(3);
      channel.rms = 0.25;
      channel.noise_rms = 0.0025;
      channel.set_random(1, 2);
      for (int f = 0; f < 10; f++)
        queue_frame(3);
      wait_all_done();
      note($sformatf("captured channel power 10 updates after pilots returned at beta 0.95: faded %0.3f, reference %0.3f",
        captured_of(1), captured_of(2)));
      finish_test();
    endtask

    // Saturating line-of-sight P and a negative P_INIT drive q below zero
    task test_case_a();
      int case_a_before;
      power_on();
      configure(BETA_375, INV_BETA_375, 32'h1000_0000, 32'h0000_4000);
      enable_array();
      for (int s = 0; s < 4; s++)
        channel.set_los(s, 0.1 + 0.2 * s);
      note("line of sight at beta 0.375 with P_INIT 16 until P saturates");
      for (int f = 0; f < 7; f++)
        queue_frame(4);
      wait_all_done();
      note($sformatf("model saw case A %0d times and skipped the division %0d times", model.case_a_count, model.no_div_count));
      if (model.case_a_count == 0)
        fail("the line-of-sight run never reached case A");

      note("negative P_INIT gives case A on every update");
      disable_array();
      beats.delete();
      write_register(ADDR_P_INIT, 32'hFF00_0000);
      write_register(ADDR_CMD, 32'h1);
      init_pending = 1'b1;
      channel.set_random(0, 8);
      channel.set_random(1, 4);
      enable_array();
      case_a_before = model.case_a_count;
      queue_frame(2);
      queue_frame(2);
      wait_all_done();
      if (model.case_a_count - case_a_before != 4)
        fail($sformatf("model saw case A %0d times in 4 updates", model.case_a_count - case_a_before));

      // Take beta below S_MIN, with INV_BETA at its largest code, on a silent subband
      note("beta 0.1875 on a silent subband clamps s at S_MIN");
      disable_array();
      beats.delete();
      configure(16'h1800, 16'hFFFF, 32'h0100_0000, 32'h0000_0000);
      write_register(ADDR_CMD, 32'h1);
      init_pending = 1'b1;
      channel.set_silent(0);
      channel.set_random(1, 2);
      enable_array();
      queue_frame(2);
      queue_frame(2);
      wait_all_done();
      if (model.s_clamped_count == 0)
        fail("no update clamped s at S_MIN");

      // Saturate g with a large P and weak pilots, then drive full-scale pilots through the grown basis
      note("P_INIT 127 and weak pilots saturate g, then full-scale pilots");
      disable_array();
      beats.delete();
      configure(16'h2000, 16'hFFFF, 32'h7F00_0000, 32'h0000_0000);
      write_register(ADDR_CMD, 32'h1);
      init_pending = 1'b1;
      channel.noise_rms = 0.0;
      channel.rms = 0.004;
      channel.set_random(0, 8);
      channel.set_random(1, 2);
      enable_array();
      queue_frame(2);
      queue_frame(2);
      wait_all_done();
      channel.rms = 0.6;
      channel.set_random(0, 8);
      channel.set_random(1, 1);
      for (int f = 0; f < 3; f++)
        queue_frame(2);
      wait_all_done();
      if (model.g_saturated_count == 0)
        fail("no update saturated g");
      note($sformatf("chain overflowed in %0d updates", model.chain_overflow_count));

      // Node sums at the partial's rounding step
      note("node sums one LSB below a carry into the partial, for every node, word and part");
      disable_array();
      beats.delete();
      configure(BETA_90, INV_BETA_90, 32'h0100_0000, 32'h0000_4000);
      write_register(ADDR_CMD, 32'h1);
      init_pending = 1'b1;
      channel.rms = 0.25;
      channel.noise_rms = 0.0025;
      for (int s = 0; s < SUBBANDS; s++)
        channel.set_random(s, 4);
      enable_array();
      queue_frame(SUBBANDS);
      wait_all_done();
      for (int f = 0; f < 4; f++) begin
        int crafted = 0;
        for (int s = 0; s < SUBBANDS; s++) begin
          int x_re[ANTENNAS];
          int x_im[ANTENNAS];
          if (boundary_pilots(s, s % NODES, (s / NODES) % RANK, f % 2, f / 2, x_re, x_im))
            crafted++;
          queue_pilots(s, s == 0, x_re, x_im);
        end
        if (crafted < SUBBANDS - 2)
          fail($sformatf("only %0d of 32 subbands could be put at the boundary", crafted));
        wait_all_done();
      end
      finish_test();
    endtask

    // basis_ready low for longer than a frame
    task test_backpressure();
      power_on();
      enable_array();
      ready_percent = 70;
      note("four frames at full rate, basis_ready low for 7500 cycles from the first rows, then high in one cycle of ten");
      for (int f = 0; f < 4; f++)
        queue_frame(SUBBANDS);
      while (rows_checked == 0)
        @(posedge vif.clk);
      ready_hold_low = 1'b1;
      wait_cycles(7500);
      note($sformatf("releasing basis_ready with %0d beats waiting and %0d updates outstanding", beats.size(), outstanding()));
      if (outstanding() < SUBBANDS)
        fail("the hold did not back up a frame of updates");

      // The stalled schedule must hold the pilots back rather than drop rows
      if (beats.size() == 0)
        fail("the pilots were all taken while basis_ready was low");

      // Drain the first frame slower than the slots run, so the hold stops the next update of every subband in turn
      ready_percent = 10;
      ready_hold_low = 1'b0;
      while (updates_done < SUBBANDS && errors == 0)
        @(posedge vif.clk);
      ready_percent = 100;
      wait_all_done();

      // Hold rows of short frames
      note("frames of two subbands with basis_ready low for 3000 cycles, then high in one cycle of ten");
      ready_hold_low = 1'b1;
      for (int f = 0; f < 3; f++)
        queue_frame(2);
      wait_cycles(3000);
      if (outstanding() < 4)
        fail($sformatf("only %0d updates waited behind basis_ready", outstanding()));
      ready_percent = 10;
      ready_hold_low = 1'b0;
      wait_all_done();
      ready_percent = 100;
      finish_test();
    endtask

    // Early and late start of frame
    task test_framing();
      logic [31:0] status;
      power_on();
      enable_array();
      note("early pilot_sof during subband 5");
      queue_frame(5, 3);
      queue_frame(4);
      wait_all_done();
      wait_drained(200);
      if (!framer.framing_error)
        fail("the model did not flag the early start of frame");
      expect_status(FRAMING_ERROR, FRAMING_ERROR, "framing_error after an early pilot_sof");

      note("two early starts in a row, the second while the first frame is still being processed");
      queue_frame(6, 3);
      queue_frame(2, 5);
      queue_frame(3);
      wait_all_done();
      wait_drained(200);

      note("early pilot_sof within the first subband");
      queue_frame(0, 3);
      queue_frame(2);
      wait_all_done();
      wait_drained(200);

      note("init clears framing_error");
      init_while_running();
      expect_status(FRAMING_ERROR | RUNNING, RUNNING, "framing_error after init");

      note("late pilot_sof: a full frame and twelve more beats");
      queue_frame(SUBBANDS);
      queue_loose_beats(12);
      queue_frame(3);
      wait_all_done();
      wait_drained(200);
      expect_status(FRAMING_ERROR, FRAMING_ERROR, "framing_error after a late pilot_sof");
      cut_by_early_start();
      cut_short_subband();
      cut_by_stop();
      finish_test();
    endtask

    // Ways to end a frame before its last beat
    typedef enum {CUT_BY_EARLY_START, CUT_BY_DISABLE, CUT_BY_INIT, CUT_BY_FABRIC_RESET} cut_t;

    function string cut_name(cut_t cut);
      case (cut)
        CUT_BY_EARLY_START: return "early pilot_sof";
        CUT_BY_DISABLE: return "disable";
        CUT_BY_INIT: return "init command";
        default: return "hresetn";
      endcase
    endfunction

    // Wait until every queued beat has moved
    task wait_beats_taken(int timeout_cycles = 20000);
      int waited = 0;
      while (beats.size() > 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("%0d beats not taken after %0d cycles", beats.size(), timeout_cycles));
          return;
        end
      end
    endtask

    // End a frame after the given number of taken beats, then send two frames of the given number of subbands.
    // The second of them fills the cut frame's buffer past the cut subband, so a region left held there, or nodes
    // switched to the other buffer, show in its rows.
    task cut_frame(cut_t cut, int taken, int subbands);
      note($sformatf("%s after %0d %s, then two frames of %0d subbands", cut_name(cut), taken,
        (taken == 1) ? "beat" : "beats", subbands));
      queue_frame(taken / BEATS_PER_SUBBAND, taken % BEATS_PER_SUBBAND);

      // Stop once the last beat is taken, and start again
      if (cut != CUT_BY_EARLY_START)
        wait_beats_taken();
      case (cut)
        CUT_BY_DISABLE: begin
          disable_array();
          enable_array();
        end
        CUT_BY_INIT:
          init_while_running();
        CUT_BY_FABRIC_RESET: begin
          fabric_reset(HRESET_MIN_CYCLES);
          enable_array();
        end
        default: ;
      endcase

      queue_frame(subbands);
      queue_frame(subbands);
      wait_all_done();
    endtask

    // Early start of frame after each beat of the first two subbands
    task cut_by_early_start();

      // Cut in subband 1 first, where the next frame's subband 0 is held before the cut frame's is updated
      for (int taken = BEATS_PER_SUBBAND; taken <= 2 * BEATS_PER_SUBBAND; taken++)
        cut_frame(CUT_BY_EARLY_START, taken, 2);

      // Cut in subband 0
      for (int taken = 1; taken < BEATS_PER_SUBBAND; taken++)
        cut_frame(CUT_BY_EARLY_START, taken, 2);
    endtask

    // Each kind of cut one beat before the end of a subband late in the frame
    task cut_short_subband();
      note("two full frames");
      queue_frame(SUBBANDS);
      queue_frame(SUBBANDS);
      wait_all_done();

      // Cut 7 beats into subband 13
      cut_frame(CUT_BY_EARLY_START, 13 * BEATS_PER_SUBBAND + 7, SUBBANDS);
      cut_frame(CUT_BY_DISABLE, 13 * BEATS_PER_SUBBAND + 7, SUBBANDS);
      cut_frame(CUT_BY_INIT, 13 * BEATS_PER_SUBBAND + 7, SUBBANDS);
      cut_frame(CUT_BY_FABRIC_RESET, 13 * BEATS_PER_SUBBAND + 7, SUBBANDS);

      // Cut one beat short of a full frame
      cut_frame(CUT_BY_EARLY_START, FRAME_BEATS - 1, SUBBANDS);
    endtask

    // A disable, an init command and hresetn after each beat of the first two subbands
    task cut_by_stop();
      cut_t stops[3] = '{CUT_BY_DISABLE, CUT_BY_INIT, CUT_BY_FABRIC_RESET};
      foreach (stops[i]) begin
        for (int taken = 1; taken <= 2 * BEATS_PER_SUBBAND; taken++)
          cut_frame(stops[i], taken, 2);
      end

      note("two full frames");
      queue_frame(SUBBANDS);
      queue_frame(SUBBANDS);
      wait_all_done();
    endtask

    // rst_n alone at each clk cycle across the enable rise
    task sweep_rise_core_reset();
      for (int point = 0; point < 20; point++) begin
        real offset_ns;
        ahb_result_t result;
        offset_ns = 3.0 + 0.941 * (point - 3) + 0.13;
        configure_point(point);
        @(negedge vif.hclk);
        fork
          write_ctrl_now(32'h1, 0, result);
          begin
            #(offset_ns);
            pulse_core_reset(RESET_MIN_CYCLES);
          end
        join
        note($sformatf("rst_n %0.2f ns after the enable write's edge", offset_ns - 3.0));

        // Restart with the init after the reset
        model.copy_config(registers);
        model.init();
        init_pending = 1'b0;
        settle_running();
        expect_status(CORE_RESET_SEEN, CORE_RESET_SEEN, "core_reset_seen after rst_n at the enable rise");
        write_register(ADDR_STATUS, CORE_RESET_SEEN);
        queue_frame(1);
        wait_all_done();
        disable_array();
      end
    endtask

    // hresetn at its minimum length across the enable rise and the configuration copy, with an init pending
    // Point 2 puts the reset's first edge one hclk period after the enable's, inside the copy window, and
    // steps the phase of the two clocks there, since each hclk period moves it by 2.0 - 2 x 0.941 ns.
    task sweep_rise_fabric_reset();
      logic [31:0] status;
      ce_config written;
      int cut_copies;
      written = new();
      cut_copies = 0;
      for (int point = 0; point < 9; point++) begin
        for (int phase = 0; phase < ((point == 2) ? 8 : 1); phase++) begin
          ahb_result_t result;
          bit pending_now;
          real enable_edge_ns;
          real copy_edge_ns;
          real reset_edge_ns;
          string side;

          // Write every configuration register away from its reset value
          if ((point + phase) % 2 == 0)
            configure(BETA_90, INV_BETA_90, 32'h0080_0000, 32'h0000_2000);
          else
            configure(BETA_80, INV_BETA_80, 32'h00C0_0000, 32'h0000_3000);
          written.copy(registers);
          write_register(ADDR_CMD, 32'h1);
          wait_status(CMD_BUSY | INIT_PENDING, INIT_PENDING, "init pending before the start", 5000.0, status);
          init_pending = 1'b1;
          repeat (phase) @(posedge vif.hclk);
          @(negedge vif.hclk);
          fork
            write_ctrl_now(32'h1, -1, result);
            begin
              repeat (point) @(negedge vif.hclk);
              pulse_fabric_reset(HRESET_MIN_CYCLES);
            end
            begin
              @(posedge vif.hclk);
              @(posedge vif.hclk);
              enable_edge_ns = $realtime;
              repeat (3) @(posedge vif.clk);
              copy_edge_ns = $realtime;
            end
          join
          reset_edge_ns = enable_edge_ns + 2.0 * (point - 1);
          wait_status(RUNNING | INITIALIZING | CMD_BUSY | CORE_RESET, 32'h0, "stopped after hresetn at the start", 20000.0,
            status);
          pending_now = status[5];
          if (point == 2 && reset_edge_ns < copy_edge_ns)
            cut_copies++;
          if (reset_edge_ns < copy_edge_ns)
            side = $sformatf("%0.3f ns before", copy_edge_ns - reset_edge_ns);
          else
            side = $sformatf("%0.3f ns after", reset_edge_ns - copy_edge_ns);
          note($sformatf("hresetn from hclk edge %0d of the enable write, %s the copy edge: write %s, init pending %0d",
            point + 1, side, outcome_name(result), pending_now));
          if (point < 2 && !pending_now)
            fail("hresetn before the enable was written still ran the init");
          if (point >= 2 && pending_now)
            fail("an enable written before hresetn did not run the init");

          // Expect the init to have used the values written before the reset
          init_pending = pending_now;
          if (!pending_now) begin
            model.copy_config(written);
            model.init();
          end
          expect_register(ADDR_CTRL, 32'h0, "CTRL after hresetn");
          expect_register(ADDR_P_INIT, P_INIT_DEFAULT, "P_INIT after hresetn");

          // Show the initial P in subband 0
          configure_point(point);
          enable_array();
          queue_frame(1);
          wait_all_done();
          disable_array();
        end
      end
      note($sformatf("hresetn reached the configuration before its copy in %0d of 8 phases", cut_copies));
      if (cut_copies == 0)
        fail("no phase put hresetn inside the copy window");
    endtask

    // rst_n alone at each clk cycle across the enable fall, with subbands in flight
    task sweep_fall_core_reset();
      logic [31:0] status;
      configure_point(0);
      enable_array();
      for (int point = 0; point < 20; point++) begin
        real offset_ns;
        ahb_result_t result;
        offset_ns = 3.0 + 0.941 * (point - 3) + 0.13;
        queue_frame(3);
        wait_updates(1);
        hold_sof = 1'b1;
        @(negedge vif.hclk);
        fork
          write_ctrl_now(32'h0, 0, result);
          begin
            #(offset_ns);
            pulse_core_reset(RESET_MIN_CYCLES);
          end
        join
        beats.delete();
        note($sformatf("rst_n %0.2f ns after the disable write's edge", offset_ns - 3.0));
        wait_status(RUNNING | CORE_RESET | INIT_PENDING | INITIALIZING, INIT_PENDING, "idle with init pending after rst_n at the stop",
          5000.0, status);
        write_register(ADDR_STATUS, CORE_RESET_SEEN);
        configure_point(point + 1);
        enable_array();
      end
      queue_frame(2);
      wait_all_done();
      disable_array();
    endtask

    // hresetn alone at each hclk cycle across the enable fall, with subbands in flight
    task sweep_fall_fabric_reset();
      logic [31:0] status;
      configure_point(1);
      enable_array();
      for (int point = 0; point < 9; point++) begin
        ahb_result_t result;
        queue_frame(3);
        wait_updates(1);
        hold_sof = 1'b1;
        wait_cycles(3);
        start_uncertain();
        @(negedge vif.hclk);
        fork
          write_ctrl_now(32'h0, -1, result);
          begin
            repeat (point) @(negedge vif.hclk);
            pulse_fabric_reset(HRESET_MIN_CYCLES);
          end
        join
        note($sformatf("hresetn from hclk edge %0d of the disable write (1 is its address phase): write %s",
          point + 1, outcome_name(result)));
        wait_status(RUNNING, 32'h0, "stopped after hresetn at the stop", 20000.0, status);
        wait_drained();
        resolve_uncertain();
        framer_running = 1'b0;
        beats.delete();
        expect_status(INIT_PENDING | INITIALIZING | CMD_BUSY, 32'h0, "no init after hresetn at the stop");
        configure_point(point);
        enable_array();
      end
      queue_frame(2);
      wait_all_done();
      disable_array();
    endtask

    function string outcome_name(ahb_result_t result);
      if (result.aborted)
        return "aborted";
      return response_name(result.resp);
    endfunction

    function string taken_name(bit taken);
      if (taken)
        return "taken";
      return "discarded";
    endfunction

    // Offer one subband from a given time
    task offer_start(real release_ns, output bit taken);
      int done_before;
      int waited;
      hold_sof = 1'b1;
      queue_frame(1);
      framer.resync();
      framer_running = 1'b1;
      start_uncertain();
      done_before = updates_done;
      #(release_ns);
      hold_sof = 1'b0;
      waited = 0;
      while ((beats.size() > 0 || outstanding() > 0) && waited < 2000) begin
        @(posedge vif.clk);
        waited++;
      end
      wait_drained(100);
      taken = updates_done > done_before;
      resolve_uncertain();
      hold_sof = 1'b1;
    endtask

    // Start of frame across the start of running
    task sweep_sof_at_start();
      logic [31:0] status;
      bit outcome;
      int low;
      int high;
      int first_taken;
      first_taken = -1;
      for (int point = 0; point < 14; point++) begin
        ahb_result_t result;
        model.copy_config(registers);
        @(negedge vif.hclk);
        fork
          write_ctrl_now(32'h1, 0, result);
          offer_start(3.0 + 0.941 * (point - 3) + 0.05, outcome);
        join
        note($sformatf("pilot_sof offered from %0d clk cycles after the enable write's edge: %s", point - 3, taken_name(outcome)));
        if (outcome && first_taken < 0)
          first_taken = point;
        if (!outcome && first_taken >= 0)
          fail("a start of frame was discarded after an earlier one had been taken");
        expect_status(FRAMING_ERROR | INIT_PENDING, 32'h0, "after a start of frame at the start");
        disable_array();
      end
      if (first_taken <= 0)
        fail("the sweep did not span the start of running");

      // Bisect the end of an init
      configure_point(0);
      enable_array();
      low = 0;
      high = 1200;
      for (int trial = 0; trial < 16 && high - low > 1; trial++) begin
        int point;
        ahb_request_t requests[$];
        ahb_result_t results[$];
        if (trial == 0)
          point = low;
        else if (trial == 1)
          point = high;
        else
          point = (low + high) / 2;
        requests.push_back(request(1'b1, ADDR_CMD, 32'h1, 0));
        start_uncertain();
        @(negedge vif.hclk);
        fork
          ahb_run(requests, results, 1'b1);
          begin
            model.init();
            framer.framing_error = 1'b0;
            offer_start(1.05 + 0.941 * point, outcome);
          end
        join
        note($sformatf("pilot_sof offered from %0d clk cycles after the init command: %s", point, taken_name(outcome)));
        wait_status(RUNNING | CMD_BUSY | INITIALIZING | INIT_PENDING, RUNNING, "running after the init", 20000.0, status);
        if (trial == 0 && outcome)
          fail("a start of frame in the cycle of the init command was taken");
        else if (trial == 1 && !outcome)
          fail("a start of frame long after the init was discarded");
        else if (outcome)
          high = point;
        else
          low = point;

        // End the frame
        disable_array();
        enable_array();
      end
      if (high - low != 1)
        fail($sformatf("the bisection ended between %0d and %0d", low, high));
      else
        note($sformatf("the frame after an init is taken from cycle %0d", high));
      disable_array();
    endtask

    // Each reset across the enable crossing, and a start of frame as the array starts
    task test_reset_cdc();
      power_on();
      configure_point(0);
      enable_array();
      queue_frame(2);
      wait_all_done();
      disable_array();
      sweep_rise_core_reset();
      sweep_rise_fabric_reset();
      sweep_fall_core_reset();
      sweep_fall_fabric_reset();
      sweep_sof_at_start();
      configure_point(1);
      enable_array();
      queue_frame(SUBBANDS);
      wait_all_done();
      finish_test();
    endtask

    // Init while running with rst_n (kind 0), hresetn (kind 1) or no reset (kind 2) at a step from the command
    task init_running_point(int kind, int step, output real init_start_ns, output real init_end_ns, output real idle_ns,
                            output bit init_ran);
      ahb_request_t requests[$];
      ahb_result_t results[$];
      logic [31:0] status;
      logic [31:0] final_status;
      bit valid;
      bit reset_done;
      bit saw_init;
      int agreeing;
      int polls;
      realtime write_start;
      string outcome;
      init_start_ns = -1.0;
      init_end_ns = -1.0;
      idle_ns = -1.0;
      init_ran = 1'b1;
      queue_frame(2);
      wait_first_row();
      hold_sof = 1'b1;
      start_uncertain();
      requests.push_back(request(1'b1, ADDR_CMD, 32'h1, -1));
      reset_done = (kind == 2);
      saw_init = 1'b0;
      agreeing = 0;
      polls = 0;
      @(negedge vif.hclk);
      write_start = $realtime;
      fork
        begin
          ahb_run(requests, results, 1'b1);

          // Watch STATUS until settled
          while (agreeing < 2) begin
            while (!drive_hresetn)
              @(negedge vif.hclk);
            poll_status(status, valid);
            polls++;
            if (polls > 3000) begin
              fail($sformatf("STATUS 0x%02h never settled after the init command", status));
              break;
            end
            if (!valid)
              continue;
            if (status & INITIALIZING) begin
              if (!saw_init)
                init_start_ns = $realtime - write_start;
              saw_init = 1'b1;
            end
            else if (saw_init && init_end_ns < 0.0)
              init_end_ns = $realtime - write_start;
            if (!reset_done)
              agreeing = 0;
            else if (kind == 1 && (status & (RUNNING | INITIALIZING | CMD_BUSY | CORE_RESET)) == 0)
              agreeing++;
            else if (kind != 1 && (status & (RUNNING | INITIALIZING | INIT_PENDING | CMD_BUSY | CORE_RESET)) == RUNNING)
              agreeing++;
            else
              agreeing = 0;
            final_status = status;
          end
          idle_ns = $realtime - write_start;
        end
        begin
          if (kind == 0) begin
            #(1.0 + 0.941 * step + 0.13);
            pulse_core_reset(RESET_MIN_CYCLES);
          end
          else if (kind == 1) begin
            repeat (step) @(negedge vif.hclk);
            pulse_fabric_reset(HRESET_MIN_CYCLES);
          end
          reset_done = 1'b1;
        end
      join

      // Follow what STATUS showed
      if (kind == 0) begin
        model.copy_config(registers);
        model.init();
        init_pending = 1'b0;
        settle_running();
        write_register(ADDR_STATUS, CORE_RESET_SEEN);
        outcome = "one init after the reset";
      end
      else if (kind == 1) begin
        wait_drained();
        resolve_uncertain();
        framer_running = 1'b0;
        if (final_status & INIT_PENDING) begin
          init_pending = 1'b1;
          init_ran = 1'b0;
          outcome = "init left pending";
        end
        else if (saw_init) begin
          model.init();
          framer.framing_error = 1'b0;
          init_pending = 1'b0;
          outcome = "init ran";
        end
        else begin
          init_pending = 1'b0;
          init_ran = 1'b0;
          outcome = "command dropped";
        end
        configure_point(step);
        enable_array();
      end
      else begin
        wait_drained();
        resolve_uncertain();
        model.init();
        framer.framing_error = 1'b0;
        framer.resync();
        hold_sof = 1'b0;
        outcome = "init ran";
      end
      if (kind == 0)
        note($sformatf("rst_n %0.2f ns after the init command's address phase: %s (initializing seen at %0.1f ns)", 0.13 + 0.941 * step, outcome, init_start_ns));
      else if (kind == 1)
        note($sformatf("hresetn %0.2f ns after the init command's address phase: %s (initializing seen at %0.1f ns)", 2.0 * step - 1.0, outcome, init_start_ns));
    endtask

    // Init while running, each reset swept over the command's handshake, stop and init slot
    task test_init_running();
      real init_start_ns;
      real init_end_ns;
      real idle_ns;
      real ignore_start;
      real ignore_end;
      real ignore_idle;
      bit init_ran;
      int low;
      int high;
      int steps[$];
      power_on();
      configure_point(0);
      enable_array();
      queue_frame(2);
      wait_all_done();

      // Time the handshake once without a reset
      init_running_point(2, 0, init_start_ns, init_end_ns, idle_ns, init_ran);
      note($sformatf("init while running: initializing seen from %0.1f to %0.1f ns, handshake idle at %0.1f ns",
        init_start_ns, init_end_ns, idle_ns));
      if (init_start_ns < 0.0 || init_end_ns < 0.0)
        fail("STATUS never showed the init");

      // hresetn at every hclk cycle through the request
      for (int step = 0; step < 8; step++)
        init_running_point(1, step, ignore_start, ignore_end, ignore_idle, init_ran);

      // Bisect for the last hclk cycle at which hresetn leaves the init pending
      low = 8;
      high = int'(init_start_ns / 2.0) + 4;
      for (int trial = 0; trial < 12 && high - low > 1; trial++) begin
        int step;
        step = (trial == 0) ? low : (trial == 1) ? high : (low + high) / 2;
        init_running_point(1, step, ignore_start, ignore_end, ignore_idle, init_ran);
        if (trial == 0 && init_ran)
          fail("hresetn early in the stop still let the init run");
        else if (trial == 1 && !init_ran)
          fail("hresetn after initializing was seen left the init pending");
        else if (init_ran)
          high = step;
        else
          low = step;
      end
      note($sformatf("hresetn from %0.1f ns after the command lets the init run", 2.0 * high));

      // hresetn around that point and the acknowledge
      steps = {};
      for (int step = high - 5; step < high + 5; step++)
        steps.push_back(step);
      for (int part = 1; part < 4; part++)
        steps.push_back(int'((init_start_ns + (init_end_ns - init_start_ns) * part / 4.0) / 2.0));
      for (int step = int'((init_end_ns - 16.0) / 2.0); step < int'((idle_ns + 4.0) / 2.0); step++)
        steps.push_back(step);
      foreach (steps[i])
        init_running_point(1, steps[i], ignore_start, ignore_end, ignore_idle, init_ran);

      // rst_n at every clk cycle of the same spans
      steps = {};
      for (int step = 0; step < 16; step++)
        steps.push_back(step);
      for (int step = int'((2.0 * high - 8.0) / 0.941); step < int'((2.0 * high + 8.0) / 0.941); step++)
        steps.push_back(step);
      for (int part = 1; part < 4; part++)
        steps.push_back(int'((init_start_ns + (init_end_ns - init_start_ns) * part / 4.0) / 0.941));
      for (int step = int'((init_end_ns - 16.0) / 0.941); step < int'((idle_ns + 4.0) / 0.941); step++)
        steps.push_back(step);
      foreach (steps[i])
        init_running_point(0, steps[i], ignore_start, ignore_end, ignore_idle, init_ran);

      queue_frame(SUBBANDS);
      wait_all_done();
      finish_test();
    endtask

    // Port processes, driven and sampled on the falling edge, where every registered output is stable

    task count_cycles();
      forever begin
        @(posedge vif.clk);
        cycle++;
      end
    endtask


    // Offer the next beat and account for the one that the rising edge takes
    // Hold pilot_ready low in the cycle after a beat, for exactly one cycle after a discarded beat and for at least
    // two after a taken one
    function void time_ready();
      if (!drive_rst_n || core_in_reset)
        ready_timing = 1'b0;
      if (!ready_timing)
        return;
      if (vif.pilot_ready !== 1'b1) begin
        ready_low_cycles++;
        if (last_beat_kind == BEAT_DISCARDED && ready_low_cycles > 1)
          fail("pilot_ready stayed low for more than one cycle after a discarded beat");
        return;
      end
      ready_timing = 1'b0;
      if (ready_low_cycles == 0)
        fail("pilot_ready was high in the cycle after a beat moved");
      else if (last_beat_kind == BEAT_DISCARDED)
        ready_discarded_count++;
      else if (last_beat_kind == BEAT_TAKEN) begin
        if (ready_low_cycles < 2)
          fail($sformatf("pilot_ready was low for only %0d cycle after a taken beat", ready_low_cycles));
        if (ready_taken_count == 0 || ready_low_cycles < ready_taken_min)
          ready_taken_min = ready_low_cycles;
        if (ready_low_cycles > ready_taken_max)
          ready_taken_max = ready_low_cycles;
        ready_taken_count++;
      end
    endfunction

    task run_source();
      bit offer;
      forever begin
        @(negedge vif.clk);
        if (outputs_live && drive_rst_n && !core_in_reset && $isunknown(vif.pilot_ready))
          fail("pilot_ready is unknown");
        time_ready();
        offer = (beats.size() > 0) && (gap_left == 0) && !(beats[0].sof && hold_sof);
        if (gap_left > 0)
          gap_left--;
        drive_pilot_valid = offer;
        if (offer) begin
          drive_pilot_data = beats[0].data;
          drive_pilot_sof = beats[0].sof;
          -> inputs_changed;
        end
        else begin
          drive_pilot_sof = 1'b0;
          -> inputs_changed;
        end
        if (offer && vif.pilot_ready === 1'b1) begin
          accept_beat(beats[0]);
          ready_timing = drive_rst_n && !core_in_reset;
          ready_low_cycles = 0;
          void'(beats.pop_front());
          gap_left = (gap_max > gap_min) ? gap_min + int'(source_random.below(gap_max - gap_min + 1)) : gap_max;
        end
      end
    endtask

    // Take the handshake of a row and check it
    task run_sink();
      bit ready;
      forever begin
        @(negedge vif.clk);
        ready = !ready_hold_low && (ready_percent >= 100 || int'(sink_random.below(100)) < ready_percent);
        drive_basis_ready = ready;
        -> inputs_changed;
        if (outputs_live && drive_rst_n && !core_in_reset && $isunknown(vif.basis_valid))
          fail("basis_valid is unknown");
        if (vif.basis_valid === 1'b1 && ready)
          check_row(vif.basis_subband, vif.basis_antenna, vif.basis_data);
      end
    endtask

    // Hold pilot_ready and basis_valid low while the core is in reset
    task watch_core_reset();
      forever begin
        @(negedge vif.clk);
        if (!drive_rst_n) begin
          reset_low_edges++;
          reset_release_edges = 0;
        end
        else if (reset_low_edges > 0) begin
          reset_release_edges++;
          if (reset_release_edges > 2)
            reset_low_edges = 0;
        end
        if (reset_low_edges >= 4) begin
          if (vif.pilot_ready !== 1'b0)
            fail($sformatf("pilot_ready is %b in core reset", vif.pilot_ready));
          if (vif.basis_valid !== 1'b0)
            fail($sformatf("basis_valid is %b in core reset", vif.basis_valid));
        end
      end
    endtask

    // Keep the slave ready and OKAY while the fabric is in reset
    task watch_fabric_reset();
      forever begin
        @(negedge vif.hclk);
        if (!drive_hresetn)
          hreset_low_edges++;
        else
          hreset_low_edges = 0;
        if (hreset_low_edges >= 2 && (vif.ahb_readyout !== 1'b1 || vif.ahb_resp !== 1'b0))
          fail($sformatf("AHB readyout %b resp %b in fabric reset", vif.ahb_readyout, vif.ahb_resp));
      end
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
        "workload": test_workload();
        "resets": test_resets();
        "random_start": test_random_start();
        "handshake": test_handshake();
        "ahb": test_ahb();
        "gaps": test_gaps();
        "silent": test_silent();
        "case_a": test_case_a();
        "backpressure": test_backpressure();
        "framing": test_framing();
        "reset_cdc": test_reset_cdc();
        "init_running": test_init_running();
        default: begin
          $display("BENCH FAIL: unknown test %s", test_name);
          $fatal(1, "unknown test");
        end
      endcase
    endtask

  endclass

endpackage
