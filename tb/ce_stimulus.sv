// Pilot stimulus for the channel-estimation testbench
`timescale 1ns/1ps

package ce_stimulus;

  import ce_model::ANTENNAS;
  import ce_model::SUBBANDS;

  parameter int MAX_RANK = 8;

  typedef enum int {
    CHANNEL_RANDOM,
    CHANNEL_LOS,
    CHANNEL_SILENT
  } channel_kind_t;

  // Random numbers that repeat in every simulator
  class ce_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return int'(next() % longint'(limit));
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = uniform();
      if (u1 < 1.0e-12)
        u1 = 1.0e-12;
      u2 = uniform();
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction
  endclass

  // Multipath channel of every subband
  class ce_channel;
    ce_random rng;
    channel_kind_t kind[SUBBANDS];
    int rank[SUBBANDS];
    real h_re[SUBBANDS][ANTENNAS][MAX_RANK];
    real h_im[SUBBANDS][ANTENNAS][MAX_RANK];
    real rms;
    real noise_rms;

    function new(longint unsigned seed);
      rng = new(seed);
      rms = 0.25;
      noise_rms = 0.0025;
      for (int s = 0; s < SUBBANDS; s++)
        set_random(s, MAX_RANK);
    endfunction

    // Draw i.i.d. paths of the given rank
    function void set_random(int s, int paths);
      real path_rms;
      kind[s] = CHANNEL_RANDOM;
      rank[s] = paths;
      path_rms = rms / $sqrt(real'(paths));
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int k = 0; k < MAX_RANK; k++) begin
          h_re[s][a][k] = (k < paths) ? path_rms * rng.gauss() : 0.0;
          h_im[s][a][k] = (k < paths) ? path_rms * rng.gauss() : 0.0;
        end
      end
    endfunction

    // Use one steering vector of equal amplitude on every antenna
    function void set_los(int s, real sine);
      kind[s] = CHANNEL_LOS;
      rank[s] = 1;
      for (int a = 0; a < ANTENNAS; a++) begin
        real phase;
        phase = 3.141592653589793 * sine * real'(a);
        for (int k = 0; k < MAX_RANK; k++) begin
          h_re[s][a][k] = (k == 0) ? rms * $sqrt(2.0) * $cos(phase) : 0.0;
          h_im[s][a][k] = (k == 0) ? rms * $sqrt(2.0) * $sin(phase) : 0.0;
        end
      end
    endfunction

    function void set_silent(int s);
      kind[s] = CHANNEL_SILENT;
      rank[s] = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int k = 0; k < MAX_RANK; k++) begin
          h_re[s][a][k] = 0.0;
          h_im[s][a][k] = 0.0;
        end
      end
    endfunction

    // Quantize to the pilot format, clipping at full scale
    function int quantize(real value);
      int code;
      code = int'(value * 32768.0);
      if (code > 32767)
        code = 32767;
      if (code < -32768)
        code = -32768;
      return code;
    endfunction

    // Draw one pilot vector of subband s
    function void pilots(int s, output int x_re[ANTENNAS], output int x_im[ANTENNAS]);
      real symbol_re[MAX_RANK];
      real symbol_im[MAX_RANK];
      for (int k = 0; k < MAX_RANK; k++) begin
        symbol_re[k] = $sqrt(0.5) * rng.gauss();
        symbol_im[k] = $sqrt(0.5) * rng.gauss();
      end
      for (int a = 0; a < ANTENNAS; a++) begin
        real re;
        real im;
        re = 0.0;
        im = 0.0;
        for (int k = 0; k < rank[s]; k++) begin
          re += h_re[s][a][k] * symbol_re[k] - h_im[s][a][k] * symbol_im[k];
          im += h_re[s][a][k] * symbol_im[k] + h_im[s][a][k] * symbol_re[k];
        end
        if (kind[s] != CHANNEL_SILENT) begin
          re += noise_rms * rng.gauss();
          im += noise_rms * rng.gauss();
        end
        x_re[a] = quantize(re);
        x_im[a] = quantize(im);
      end
    endfunction

    // Pack beat b (antennas 8b to 8b+7) of a pilot vector
    function logic [255:0] beat(int b, const ref int x_re[ANTENNAS], const ref int x_im[ANTENNAS]);
      logic [255:0] data;
      for (int j = 0; j < 8; j++) begin
        data[32*j +: 16] = 16'(x_re[8*b + j]);
        data[32*j+16 +: 16] = 16'(x_im[8*b + j]);
      end
      return data;
    endfunction

    // Fraction of the channel's power inside the span of a basis
    function real captured(int s, const ref int w_re[ANTENNAS][MAX_RANK], const ref int w_im[ANTENNAS][MAX_RANK]);
      real q_re[MAX_RANK][ANTENNAS];
      real q_im[MAX_RANK][ANTENNAS];
      int columns;
      real total;
      real in_span;
      columns = 0;

      // Orthonormalize the basis columns
      for (int k = 0; k < MAX_RANK; k++) begin
        real v_re[ANTENNAS];
        real v_im[ANTENNAS];
        real norm;
        for (int a = 0; a < ANTENNAS; a++) begin
          v_re[a] = real'(w_re[a][k]) / 32768.0;
          v_im[a] = real'(w_im[a][k]) / 32768.0;
        end
        for (int c = 0; c < columns; c++) begin
          real dot_re;
          real dot_im;
          dot_re = 0.0;
          dot_im = 0.0;
          for (int a = 0; a < ANTENNAS; a++) begin
            dot_re += q_re[c][a] * v_re[a] + q_im[c][a] * v_im[a];
            dot_im += q_re[c][a] * v_im[a] - q_im[c][a] * v_re[a];
          end
          for (int a = 0; a < ANTENNAS; a++) begin
            v_re[a] -= dot_re * q_re[c][a] - dot_im * q_im[c][a];
            v_im[a] -= dot_re * q_im[c][a] + dot_im * q_re[c][a];
          end
        end
        norm = 0.0;
        for (int a = 0; a < ANTENNAS; a++)
          norm += v_re[a] * v_re[a] + v_im[a] * v_im[a];
        if (norm > 1.0e-9) begin
          norm = $sqrt(norm);
          for (int a = 0; a < ANTENNAS; a++) begin
            q_re[columns][a] = v_re[a] / norm;
            q_im[columns][a] = v_im[a] / norm;
          end
          columns++;
        end
      end

      // Project every channel path onto that span
      total = 0.0;
      in_span = 0.0;
      for (int k = 0; k < rank[s]; k++) begin
        for (int a = 0; a < ANTENNAS; a++)
          total += h_re[s][a][k] * h_re[s][a][k] + h_im[s][a][k] * h_im[s][a][k];
        for (int c = 0; c < columns; c++) begin
          real dot_re;
          real dot_im;
          dot_re = 0.0;
          dot_im = 0.0;
          for (int a = 0; a < ANTENNAS; a++) begin
            dot_re += q_re[c][a] * h_re[s][a][k] + q_im[c][a] * h_im[s][a][k];
            dot_im += q_re[c][a] * h_im[s][a][k] - q_im[c][a] * h_re[s][a][k];
          end
          in_span += dot_re * dot_re + dot_im * dot_im;
        end
      end
      if (total <= 0.0)
        return 1.0;
      return in_span / total;
    endfunction
  endclass

endpackage
