// Channel-estimation array reference model
`timescale 1ns/1ps

package ce_model;

  parameter int NODES = 4;
  parameter int ANTENNAS = 64;
  parameter int ANTENNAS_PER_NODE = 16;
  parameter int SUBBANDS = 32;
  parameter int RANK = 8;
  parameter int FRAME_BEATS = 256;
  parameter int BEATS_PER_SUBBAND = 8;

  parameter logic [15:0] BETA_DEFAULT = 16'h7999;
  parameter logic [15:0] INV_BETA_DEFAULT = 16'h435E;
  parameter logic [31:0] P_INIT_DEFAULT = 32'h0100_0000;
  parameter logic [31:0] THRESHOLD_DEFAULT = 32'h0000_4000;

  parameter longint S_MIN = 64'sd1 <<< 22;
  parameter longint HALF_RANGE = 64'sd1 <<< 30;

  typedef logic [255:0] row_t;

  // Clamp to the signed range of n bits
  function automatic longint sat(longint value, int n);
    longint high;
    longint low;
    high = (64'sd1 <<< (n - 1)) - 1;
    low = -(64'sd1 <<< (n - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Keep the low n bits as a signed value
  function automatic longint wrap(longint value, int n);
    longint mask;
    longint low_bits;
    mask = (64'sd1 <<< n) - 1;
    low_bits = value & mask;
    if (low_bits >= (64'sd1 <<< (n - 1)))
      low_bits = low_bits - (64'sd1 <<< n);
    return low_bits;
  endfunction

  // Shift right rounding toward minus infinity
  function automatic longint asr(longint value, int n);
    return value >>> n;
  endfunction

  // Read one 16-bit two's-complement field
  function automatic int field16(logic [255:0] bits, int index);
    logic [15:0] raw;
    raw = bits[16*index +: 16];
    return int'($signed(raw));
  endfunction

  // Pack complex 16-bit words as {Q, I}
  function automatic row_t pack_row(const ref int re[RANK], const ref int im[RANK]);
    row_t row;
    for (int k = 0; k < RANK; k++) begin
      row[32*k +: 16] = 16'(re[k]);
      row[32*k+16 +: 16] = 16'(im[k]);
    end
    return row;
  endfunction

  // Configuration copied into the core clock domain
  class ce_config;
    int unsigned beta;
    int unsigned inv_beta;
    int p_init;
    int threshold;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      beta = BETA_DEFAULT;
      inv_beta = INV_BETA_DEFAULT;
      p_init = P_INIT_DEFAULT;
      threshold = THRESHOLD_DEFAULT;
    endfunction

    function void copy(ce_config other);
      beta = other.beta;
      inv_beta = other.inv_beta;
      p_init = other.p_init;
      threshold = other.threshold;
    endfunction
  endclass

  // State of one subband, kept to undo an update that was never run
  class ce_subband_state;
    int w_re[ANTENNAS][RANK];
    int w_im[ANTENNAS][RANK];
    int p_re[RANK][RANK];
    int p_im[RANK][RANK];
  endclass

  // Pilots of one subband and frame
  class ce_pilots;
    int frame;
    int subband;
    int x_re[ANTENNAS];
    int x_im[ANTENNAS];
  endclass

  // Expected rows of one update, with what the testbench has seen of them
  class ce_expected;
    int frame;
    int subband;
    int serial;
    row_t rows[ANTENNAS];
    bit seen[ANTENNAS];
    int seen_count;
    int node0_count;
    longint node0_done_cycle;
    real node0_done_ns;
    bit uncertain;
    bit case_a;
    bit no_div;
    ce_subband_state saved_state;

    function new();
      seen_count = 0;
      node0_count = 0;
      node0_done_cycle = -1;
      node0_done_ns = 0.0;
      uncertain = 0;
      for (int a = 0; a < ANTENNAS; a++)
        seen[a] = 0;
    endfunction
  endclass

  // Basis, inverse correlation and gain of the whole array
  class ce_array_model;
    ce_config cfg;
    int w_re[SUBBANDS][ANTENNAS][RANK];
    int w_im[SUBBANDS][ANTENNAS][RANK];
    int p_re[SUBBANDS][RANK][RANK];
    int p_im[SUBBANDS][RANK][RANK];

    // Values of the last update
    int y_re[RANK];
    int y_im[RANK];
    int g_re[RANK];
    int g_im[RANK];
    longint q;
    bit case_a;
    bit no_div;
    bit y_saturated;
    bit chain_overflow;

    // Event counts
    int updates;
    int case_a_count;
    int no_div_count;
    int y_saturated_count;
    int h_saturated_count;
    int g_saturated_count;
    int s_clamped_count;
    int chain_overflow_count;

    function new();
      cfg = new();
      updates = 0;
      case_a_count = 0;
      no_div_count = 0;
      y_saturated_count = 0;
      h_saturated_count = 0;
      g_saturated_count = 0;
      s_clamped_count = 0;
      chain_overflow_count = 0;
      case_a = 0;
      no_div = 0;
      q = 0;
      init();
    endfunction

    // Update one subband and give its expected rows
    function ce_expected run(ce_pilots pilots);
      ce_expected result = new();
      result.frame = pilots.frame;
      result.subband = pilots.subband;
      result.saved_state = save(pilots.subband);
      update(pilots);
      result.case_a = case_a;
      result.no_div = no_div;
      for (int a = 0; a < ANTENNAS; a++)
        result.rows[a] = row(pilots.subband, a);
      return result;
    endfunction

    function void copy_config(ce_config source);
      cfg.copy(source);
    endfunction

    // Set the initial basis and P of every subband
    function void init();
      for (int s = 0; s < SUBBANDS; s++) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          for (int k = 0; k < RANK; k++) begin
            w_re[s][a][k] = (a == k) ? 32'sh7FFF : 0;
            w_im[s][a][k] = 0;
          end
        end
        init_p(s);
      end
    endfunction

    function void init_p(int s);
      for (int j = 0; j < RANK; j++) begin
        for (int k = 0; k < RANK; k++) begin
          p_re[s][j][k] = (j == k) ? cfg.p_init : 0;
          p_im[s][j][k] = 0;
        end
      end
    endfunction

    function ce_subband_state save(int s);
      ce_subband_state state = new();
      state.w_re = w_re[s];
      state.w_im = w_im[s];
      state.p_re = p_re[s];
      state.p_im = p_im[s];
      return state;
    endfunction

    function void restore(int s, ce_subband_state state);
      w_re[s] = state.w_re;
      w_im[s] = state.w_im;
      p_re[s] = state.p_re;
      p_im[s] = state.p_im;
    endfunction

    function row_t row(int s, int a);
      int re[RANK];
      int im[RANK];
      for (int k = 0; k < RANK; k++) begin
        re[k] = w_re[s][a][k];
        im[k] = w_im[s][a][k];
      end
      return pack_row(re, im);
    endfunction

    // Largest magnitude of any stored P component of subband s
    function longint p_peak(int s);
      longint peak = 0;
      for (int j = 0; j < RANK; j++) begin
        for (int k = j; k < RANK; k++) begin
          if (p_re[s][j][k] > peak)
            peak = p_re[s][j][k];
          if (-longint'(p_re[s][j][k]) > peak)
            peak = -longint'(p_re[s][j][k]);
          if (p_im[s][j][k] > peak)
            peak = p_im[s][j][k];
          if (-longint'(p_im[s][j][k]) > peak)
            peak = -longint'(p_im[s][j][k]);
        end
      end
      return peak;
    endfunction

    // Stored P entry (j, k) of the full Hermitian matrix
    function void p_entry(int s, int j, int k, output longint re, output longint im);
      if (j == k) begin
        re = p_re[s][j][j];
        im = 0;
      end
      else if (j < k) begin
        re = p_re[s][j][k];
        im = p_im[s][j][k];
      end
      else begin
        re = p_re[s][k][j];
        im = -longint'(p_im[s][k][j]);
      end
    endfunction

    // Run projection, chain, gain, residual and row update of one subband
    function void update(ce_pilots pilots);
      int s;
      longint chain_re[RANK];
      longint chain_im[RANK];
      s = pilots.subband;

      // Project per node and add along the chain
      for (int k = 0; k < RANK; k++) begin
        chain_re[k] = 0;
        chain_im[k] = 0;
      end
      chain_overflow = 0;
      for (int n = 0; n < NODES; n++) begin
        for (int k = 0; k < RANK; k++) begin
          longint acc_re;
          longint acc_im;
          longint partial_re;
          longint partial_im;
          longint sum_re;
          longint sum_im;
          acc_re = 0;
          acc_im = 0;
          for (int i = 0; i < ANTENNAS_PER_NODE; i++) begin
            int a;
            a = ANTENNAS_PER_NODE * n + i;
            acc_re += longint'(w_re[s][a][k]) * pilots.x_re[a] + longint'(w_im[s][a][k]) * pilots.x_im[a];
            acc_im += longint'(w_re[s][a][k]) * pilots.x_im[a] - longint'(w_im[s][a][k]) * pilots.x_re[a];
          end
          partial_re = wrap(asr(acc_re, 15), 20);
          partial_im = wrap(asr(acc_im, 15), 20);
          sum_re = chain_re[k] + partial_re;
          sum_im = chain_im[k] + partial_im;
          if (sum_re != wrap(sum_re, 20) || sum_im != wrap(sum_im, 20))
            chain_overflow = 1;
`ifdef CE_ECO
          chain_re[k] = sat(sum_re, 20);
          chain_im[k] = sat(sum_im, 20);
`else
          chain_re[k] = wrap(sum_re, 20);
          chain_im[k] = wrap(sum_im, 20);
`endif
        end
      end

      // Scale the chain sum to the broadcast format
      y_saturated = 0;
      for (int k = 0; k < RANK; k++) begin
        y_re[k] = int'(sat(asr(chain_re[k], 2), 16));
        y_im[k] = int'(sat(asr(chain_im[k], 2), 16));
        if (y_re[k] != asr(chain_re[k], 2) || y_im[k] != asr(chain_im[k], 2))
          y_saturated = 1;
      end

      gain(s);

      // Form the residual and update every row
      for (int a = 0; a < ANTENNAS; a++) begin
        longint acc_re;
        longint acc_im;
        longint e_re;
        longint e_im;
        acc_re = longint'(pilots.x_re[a]) <<< 13;
        acc_im = longint'(pilots.x_im[a]) <<< 13;
        for (int k = 0; k < RANK; k++) begin
          acc_re -= longint'(w_re[s][a][k]) * y_re[k] - longint'(w_im[s][a][k]) * y_im[k];
          acc_im -= longint'(w_re[s][a][k]) * y_im[k] + longint'(w_im[s][a][k]) * y_re[k];
        end
`ifdef CE_ECO
        e_re = sat(asr(acc_re + 4096, 13), 16);
        e_im = sat(asr(acc_im + 4096, 13), 16);
`else
        e_re = sat(asr(acc_re, 13), 16);
        e_im = sat(asr(acc_im, 13), 16);
`endif
        for (int k = 0; k < RANK; k++) begin
          longint u_re;
          longint u_im;
          u_re = e_re * g_re[k] + e_im * g_im[k];
          u_im = e_im * g_re[k] - e_re * g_im[k];
          w_re[s][a][k] = int'(sat(w_re[s][a][k] + asr(u_re, 13), 16));
          w_im[s][a][k] = int'(sat(w_im[s][a][k] + asr(u_im, 13), 16));
        end
      end

      updates++;
      if (chain_overflow)
        chain_overflow_count++;
      if (case_a)
        case_a_count++;
      if (no_div)
        no_div_count++;
      if (y_saturated)
        y_saturated_count++;
    endfunction

    // Form the gain from y and update P of subband s
    function void gain(int s);
      longint h_re[RANK];
      longint h_im[RANK];
      longint sum;
      longint s_value;
      longint r;
      longint d_re[RANK][RANK];
      longint d_im[RANK][RANK];
      bit h_saturated;
      bit g_saturated;
      h_saturated = 0;
      g_saturated = 0;

      // Multiply P by y
      for (int j = 0; j < RANK; j++) begin
        longint acc_re;
        longint acc_im;
        acc_re = 0;
        acc_im = 0;
        for (int k = 0; k < RANK; k++) begin
          longint pr;
          longint pi;
          p_entry(s, j, k, pr, pi);
          acc_re += pr * y_re[k] - pi * y_im[k];
          acc_im += pr * y_im[k] + pi * y_re[k];
        end
        h_re[j] = sat(asr(acc_re, 13), 32);
        h_im[j] = sat(asr(acc_im, 13), 32);
        if (h_re[j] != asr(acc_re, 13) || h_im[j] != asr(acc_im, 13))
          h_saturated = 1;
      end

      // Take the real part of y^H h
      sum = 0;
      for (int j = 0; j < RANK; j++)
        sum += longint'(y_re[j]) * h_re[j] + longint'(y_im[j]) * h_im[j];
      q = sat(asr(sum, 13), 32);

      if (h_saturated)
        h_saturated_count++;

      // Restore P when it has lost positivity
      if (q < 0) begin
        case_a = 1;
        no_div = 0;
        for (int k = 0; k < RANK; k++) begin
          g_re[k] = 0;
          g_im[k] = 0;
        end
        init_p(s);
        return;
      end
      case_a = 0;

      // Take the reciprocal and scale h
      s_value = (longint'(cfg.beta) <<< 9) + q;
      if (s_value < S_MIN) begin
        s_value = S_MIN;
        s_clamped_count++;
      end
      r = (64'sd1 <<< 48) / s_value;
      for (int j = 0; j < RANK; j++) begin
        g_re[j] = int'(sat(asr(r * h_re[j], 35), 16));
        g_im[j] = int'(sat(asr(r * h_im[j], 35), 16));
        if (g_re[j] != asr(r * h_re[j], 35) || g_im[j] != asr(r * h_im[j], 35))
          g_saturated = 1;
      end
      if (g_saturated)
        g_saturated_count++;

      // Subtract g h^H from the upper triangle
      no_div = (q < longint'(cfg.threshold));
      for (int j = 0; j < RANK; j++) begin
        for (int k = j; k < RANK; k++) begin
          longint product_re;
          longint product_im;
          product_re = longint'(g_re[j]) * h_re[k] + longint'(g_im[j]) * h_im[k];
          product_im = longint'(g_im[j]) * h_re[k] - longint'(g_re[j]) * h_im[k];
          d_re[j][k] = p_re[s][j][k] - asr(product_re, 13);
          if (j == k)
            d_im[j][k] = 0;
          else
            d_im[j][k] = p_im[s][j][k] - asr(product_im, 13);
          if (d_re[j][k] < -HALF_RANGE || d_re[j][k] >= HALF_RANGE)
            no_div = 1;
          if (d_im[j][k] < -HALF_RANGE || d_im[j][k] >= HALF_RANGE)
            no_div = 1;
        end
      end

      // Divide by beta unless the update is held
      for (int j = 0; j < RANK; j++) begin
        for (int k = j; k < RANK; k++) begin
          if (no_div) begin
            p_re[s][j][k] = int'(sat(d_re[j][k], 32));
            p_im[s][j][k] = int'(sat(d_im[j][k], 32));
          end
          else begin
            p_re[s][j][k] = int'(sat(asr(d_re[j][k] * longint'(cfg.inv_beta), 14), 32));
            p_im[s][j][k] = int'(sat(asr(d_im[j][k] * longint'(cfg.inv_beta), 14), 32));
          end
        end
      end
    endfunction
  endclass

  // Pilot framing of the accepted beats
  class ce_framer;
    bit synced;
    int beat;
    int frame;
    bit framing_error;
    int dropped_beats;
    ce_pilots current;

    function new();
      frame = -1;
      dropped_beats = 0;
      current = null;
      reset();
    endfunction

    // Forget the frame and discard until a start of frame
    function void resync();
      synced = 0;
      beat = 0;
    endfunction

    function void reset();
      resync();
      framing_error = 0;
    endfunction

    // Take one accepted beat, return the pilots of a subband once it is complete
    function ce_pilots push(logic [255:0] data, bit sof);
      ce_pilots complete;
      int group;
      complete = null;

      // Start a frame, ending the one in progress early
      if (sof) begin
        if (synced && beat != 0 && beat != FRAME_BEATS)
          framing_error = 1;
        synced = 1;
        beat = 0;
        frame++;
      end
      else if (!synced) begin
        dropped_beats++;
        return null;
      end
      else if (beat == FRAME_BEATS) begin
        framing_error = 1;
        dropped_beats++;
        return null;
      end

      // Store the antenna group of this beat
      if (beat % BEATS_PER_SUBBAND == 0) begin
        current = new();
        current.frame = frame;
        current.subband = beat / BEATS_PER_SUBBAND;
      end
      group = beat % BEATS_PER_SUBBAND;
      for (int j = 0; j < 8; j++) begin
        current.x_re[8*group + j] = field16(data, 2*j);
        current.x_im[8*group + j] = field16(data, 2*j + 1);
      end
      beat++;
      if (beat % BEATS_PER_SUBBAND == 0)
        complete = current;
      return complete;
    endfunction
  endclass

endpackage
