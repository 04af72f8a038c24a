// ============================================================================
// adaptation_loop_tb.sv -- adaptation loop latency and arithmetic of the core
// ============================================================================

module adaptation_loop_tb;

`ifndef SPUR_LANES
`define SPUR_LANES 6
`endif
  localparam int LANES   = `SPUR_LANES;
  localparam int SAMPLES = 420;
  localparam int LOOP    = 8;

  // ==========================================================================
  // Core under test
  // ==========================================================================

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [3:0]          frame_slot = 4'd0;
  logic                sample_start = 1'b0;
  logic [63:0]         sample_word0 = '0;
  logic [63:0]         sample_word1 = '0;
  logic [63:0]         sample_rx = '0;
  logic [LANES*20-1:0] sample_taps = '0;
  logic [1:0]          sample_gain = '0;
  logic                sample_adapt = 1'b0;
  logic                sample_change = 1'b0;
  logic                sample_restart = 1'b0;
  logic [15:0]         sample_step = '0;
  logic [15:0]         sample_floor = '0;
  logic                load_valid = 1'b0;
  logic [2:0]          load_lane = '0;
  logic [5:0]          load_addr = '0;
  logic [63:0]         load_data = '0;
  logic                load_done;
  logic                rb_valid = 1'b0;
  logic [2:0]          rb_lane = '0;
  logic [1:0]          rb_state = '0;
  logic                rb_busy;
  logic                rb_word_valid;
  logic [63:0]         rb_word_data;
  logic                rb_word_last;
  logic                rb_word_ready = 1'b1;
  logic                clean_valid;
  logic [63:0]         clean_data;
  logic                sweep_busy;
  logic                pipe_busy;
  logic [LANES-1:0]    lane_busy;

  always #5 clk = ~clk;

  canceller_core #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .clk_seq        (clk),
    .clk_err        (clk),
    .clk_lane       ({LANES{clk}}),
    .rst            (rst),
    .frame_slot     (frame_slot),
    .sample_start   (sample_start),
    .sample_word0   (sample_word0),
    .sample_word1   (sample_word1),
    .sample_rx      (sample_rx),
    .sample_taps    (sample_taps),
    .sample_gain    (sample_gain),
    .sample_adapt   (sample_adapt),
    .sample_change  (sample_change),
    .sample_restart (sample_restart),
    .sample_step    (sample_step),
    .sample_floor   (sample_floor),
    .load_valid     (load_valid),
    .load_lane      (load_lane),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_done      (load_done),
    .rb_valid       (rb_valid),
    .rb_lane        (rb_lane),
    .rb_state       (rb_state),
    .rb_busy        (rb_busy),
    .rb_word_valid  (rb_word_valid),
    .rb_word_data   (rb_word_data),
    .rb_word_last   (rb_word_last),
    .rb_word_ready  (rb_word_ready),
    .clean_valid    (clean_valid),
    .clean_data     (clean_data),
    .sweep_busy     (sweep_busy),
    .pipe_busy      (pipe_busy),
    .lane_busy      (lane_busy)
  );

  // ==========================================================================
  // Sample-level reference
  // ==========================================================================

  typedef struct {
    logic [63:0] word [2];
    logic [63:0] rx;
    int          delay [LANES][2];
    int          gain;
    int          adapt;
    int          change;
    int          restart;
    int          step;
    int          floor;
  } sample_t;

  sample_t     samples [SAMPLES];
  int          fill [SAMPLES];
  longint      x_i [SAMPLES][LANES][8];
  longint      x_q [SAMPLES][LANES][8];
  longint      lane_i [SAMPLES][LANES][2];
  longint      lane_q [SAMPLES][LANES][2];
  longint      error_ref_i [SAMPLES][2];
  longint      error_ref_q [SAMPLES][2];
  longint      scaled_i [SAMPLES][2];
  longint      scaled_q [SAMPLES][2];
  longint      coef_i [LANES][64];
  longint      coef_q [LANES][64];
  int          errors = 0;
  int          coef_saturations = 0;
  int          error_saturations = 0;

  function automatic longint saturate(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint part(input logic [63:0] word, input int h);
    return longint'(signed'(word[16*h +: 16]));
  endfunction

  // Filter, error and step factor of sample n, then the update it applies
  task automatic reference(input int n);
    longint power;
    longint factor;
    longint total_i;
    longint total_q;
    fill[n] = samples[n].restart != 0 ? 1 : (fill[n-1] < 1024 ? fill[n-1] + 1 : 1024);
    power = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 8; t++) begin
        automatic int d = samples[n].delay[l][t / 4];
        if (d < fill[n]) begin
          x_i[n][l][t] = part(samples[n - d].word[(t / 2) % 2], 2 * (t % 2));
          x_q[n][l][t] = part(samples[n - d].word[(t / 2) % 2], 2 * (t % 2) + 1);
        end else begin
          x_i[n][l][t] = 0;
          x_q[n][l][t] = 0;
        end
        power += (x_i[n][l][t] >>> 8) * (x_i[n][l][t] >>> 8) + (x_q[n][l][t] >>> 8) * (x_q[n][l][t] >>> 8);
      end
    end
    factor = (longint'(samples[n].step) * 32768) / (power + longint'(samples[n].floor) + 1);
    if (factor > 65535) factor = 65535;
    for (int ch = 0; ch < 2; ch++) begin
      total_i = 0;
      total_q = 0;
      for (int l = 0; l < LANES; l++) begin
        lane_i[n][l][ch] = 0;
        lane_q[n][l][ch] = 0;
        for (int t = 0; t < 8; t++) begin
          automatic int     a  = samples[n].gain * 16 + ch * 8 + t;
          automatic longint ci = coef_i[l][a] >>> 16;
          automatic longint cq = coef_q[l][a] >>> 16;
          lane_i[n][l][ch] += x_i[n][l][t] * ci - x_q[n][l][t] * cq;
          lane_q[n][l][ch] += x_i[n][l][t] * cq + x_q[n][l][t] * ci;
        end
        total_i += lane_i[n][l][ch];
        total_q += lane_q[n][l][ch];
      end
      error_ref_i[n][ch] = saturate(part(samples[n].rx, 2 * ch) - (total_i >>> 15), 16);
      error_ref_q[n][ch] = saturate(part(samples[n].rx, 2 * ch + 1) - (total_q >>> 15), 16);
      scaled_i[n][ch]    = saturate((error_ref_i[n][ch] * factor) >>> 15, 8);
      scaled_q[n][ch]    = saturate((error_ref_q[n][ch] * factor) >>> 15, 8);
      if (scaled_i[n][ch] != (error_ref_i[n][ch] * factor) >>> 15) error_saturations++;
    end
    if (n >= 2 && samples[n].adapt != 0 && samples[n].change == 0 && samples[n - 1].change == 0) begin
      for (int l = 0; l < LANES; l++) begin
        for (int ch = 0; ch < 2; ch++) begin
          for (int t = 0; t < 8; t++) begin
            automatic int     a  = samples[n].gain * 16 + ch * 8 + t;
            automatic longint ei = scaled_i[n - 2][ch];
            automatic longint eq = scaled_q[n - 2][ch];
            automatic longint xi = x_i[n - 2][l][t];
            automatic longint xq = x_q[n - 2][l][t];
            automatic longint next_i = coef_i[l][a] + 4 * (ei * xi + eq * xq);
            automatic longint next_q = coef_q[l][a] + 4 * (eq * xi - ei * xq);
            coef_i[l][a] = saturate(next_i, 32);
            coef_q[l][a] = saturate(next_q, 32);
            if (coef_i[l][a] != next_i || coef_q[l][a] != next_q) coef_saturations++;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Stimulus plan
  // ==========================================================================

  // Samples 0 to 299 adapt with a few tap and gain changes and a quiet
  // stretch. From 300 on adaptation is off for the readback checks.
  function automatic logic [63:0] random_word(input int n);
    logic [63:0] value;
    value = {$urandom, $urandom};
    if (n >= 120 && n < 150) begin
      return '0;
    end
    if (n % 7 == 3) begin
      for (int h = 0; h < 4; h++) begin
        value[16*h +: 16] = 16'(signed'(value[16*h +: 8]));
      end
    end
    return value;
  endfunction

  initial begin
    for (int n = 0; n < SAMPLES; n++) begin
      samples[n].word[0] = random_word(n);
      samples[n].word[1] = random_word(n);
      samples[n].rx      = {$urandom, $urandom};
      samples[n].gain    = n < 200 ? (n / 70) % 4 : (n < 300 ? 2 : 1);
      samples[n].adapt   = n < 300 ? 1 : 0;
      samples[n].restart = n == 0 ? 1 : 0;
      samples[n].step    = n < 100 ? 1500 : 40000;
      samples[n].floor   = n < 160 ? 0 : 3000;
      for (int l = 0; l < LANES; l++) begin
        samples[n].delay[l][0] = n < 250 ? l : (l * 131 + 7) % 1024;
        samples[n].delay[l][1] = n < 250 ? 4 * l + 4 : (l == 2 ? 0 : 1023 - l);
      end
      samples[n].change = (n == 0 || samples[n].gain != samples[n - 1].gain
                           || samples[n].delay[0][0] != samples[n - 1].delay[0][0]) ? 1 : 0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 64; a++) begin
        coef_i[l][a] = 0;
        coef_q[l][a] = 0;
      end
    end
  end

  // ==========================================================================
  // Frames and sample driver
  // ==========================================================================

  int unsigned cycle = 0;
  int          sample_total = 0;
  int          start_cycle [SAMPLES];
  logic        admit_enable = 1'b0;
  int          admit_limit = 0;
  int          gap_chance = 8;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      frame_slot <= 4'd0;
    end else begin
      frame_slot <= frame_slot + 4'd1;
    end
  end

  always @(posedge clk) begin
    sample_start <= 1'b0;
    if (admit_enable && frame_slot == 4'd15 && sample_total < admit_limit && $urandom_range(0, gap_chance) != 0) begin
      automatic int n = sample_total;
      automatic logic [LANES*20-1:0] taps;
      for (int l = 0; l < LANES; l++) begin
        taps[20*l +: 20] = {10'(samples[n].delay[l][1]), 10'(samples[n].delay[l][0])};
      end
      reference(n);
      start_cycle[n] = cycle + 1;
      sample_start   <= 1'b1;
      sample_word0   <= samples[n].word[0];
      sample_word1   <= samples[n].word[1];
      sample_rx      <= samples[n].rx;
      sample_taps    <= taps;
      sample_gain    <= 2'(samples[n].gain);
      sample_adapt   <= samples[n].adapt != 0;
      sample_change  <= samples[n].change != 0;
      sample_restart <= samples[n].restart != 0;
      sample_step    <= 16'(samples[n].step);
      sample_floor   <= 16'(samples[n].floor);
      sample_total   <= n + 1;
    end
  end

  // ==========================================================================
  // Lane sums, loop latency and scaled errors
  // ==========================================================================

  logic [35:0] sum_i_view [LANES];
  logic [35:0] sum_q_view [LANES];
  logic [15:0] error_view [LANES][2][2];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_view
    assign sum_i_view[l] = dut.g_lane[l].u_lane.sum_i;
    assign sum_q_view[l] = dut.g_lane[l].u_lane.sum_q;
    for (genvar p = 0; p < 2; p++) begin : g_parity
      for (genvar c = 0; c < 2; c++) begin : g_chain
        assign error_view[l][p][c] = dut.g_lane[l].u_lane.error_hold[p][c];
      end
    end
  end

  function automatic logic [35:0] lane_sum(input int l, input int part_q);
    return part_q != 0 ? sum_q_view[l] : sum_i_view[l];
  endfunction

  function automatic logic [15:0] held_error(input int l, input int parity, input int ch);
    return error_view[l][parity][ch];
  endfunction

  int   sum_events = 0;
  int   loop_checks = 0;
  int   loop_max = 0;
  int   loop_min = 1000;
  int   loop_sample [$];
  int   loop_chain [$];
  int   loop_start [$];

  always @(negedge clk) begin
    if (!rst && dut.g_lane[0].u_lane.sum_final) begin
      automatic int n  = sum_events / 2;
      automatic int ch = sum_events % 2;
      for (int l = 0; l < LANES; l++) begin
        if ((^lane_sum(l, 0)) === 1'bx || (^lane_sum(l, 1)) === 1'bx
            || longint'(signed'(lane_sum(l, 0))) != lane_i[n][l][ch] || longint'(signed'(lane_sum(l, 1))) != lane_q[n][l][ch]) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR sample %0d chain %0d lane %0d sum %0d,%0d want %0d,%0d", n, ch, l,
                     longint'(signed'(lane_sum(l, 0))), longint'(signed'(lane_sum(l, 1))),
                     lane_i[n][l][ch], lane_q[n][l][ch]);
          end
        end
      end
      loop_sample.push_back(n);
      loop_chain.push_back(ch);
      loop_start.push_back(int'(cycle));
      sum_events++;
    end
  end

  // The scaled error has landed when every lane holds it in the update
  // register of its sample parity and chain, written in this cycle.
  always @(negedge clk) begin
    if (!rst && loop_sample.size() > 0) begin
      automatic int  n      = loop_sample[0];
      automatic int  ch     = loop_chain[0];
      automatic int  age    = int'(cycle) - loop_start[0];
      automatic bit  landed = 1'b1;
      automatic logic [15:0] want = {8'(scaled_q[n][ch]), 8'(scaled_i[n][ch])};
      for (int l = 0; l < LANES; l++) begin
        if (held_error(l, n % 2, ch) !== want) begin
          landed = 1'b0;
        end
      end
      if (!dut.g_lane[0].u_lane.error_loaded || dut.g_lane[0].u_lane.error_loaded_chain != ch[0]) begin
        landed = 1'b0;
      end
      if (landed) begin
        loop_checks++;
        if (age > loop_max) loop_max = age;
        if (age < loop_min) loop_min = age;
        void'(loop_sample.pop_front());
        void'(loop_chain.pop_front());
        void'(loop_start.pop_front());
      end else if (age > 20) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR sample %0d chain %0d scaled error never landed (lanes hold %h, want %h)",
                   n, ch, held_error(0, n % 2, ch), want);
        end
        void'(loop_sample.pop_front());
        void'(loop_chain.pop_front());
        void'(loop_start.pop_front());
      end
    end
  end

  // Paths the run must reach
  int nonzero_sums = 0;
  int steals = 0;
  int refreshes = 0;
  int overflows = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (dut.g_lane[0].u_lane.sum_final && dut.g_lane[0].u_lane.sum_i != '0) nonzero_sums++;
      if (dut.g_lane[3].u_lane.steal_c || dut.g_lane[1].u_lane.steal_c) steals++;
      if (dut.g_lane[4].u_lane.refresh_c || dut.g_lane[1].u_lane.refresh_c) refreshes++;
      if (dut.u_error.divide_count == 5'd1 && dut.u_error.overflow) overflows++;
    end
  end

  // ==========================================================================
  // Cleaned samples
  // ==========================================================================

  int cleaned = 0;

  always @(negedge clk) begin
    if (!rst && clean_valid) begin
      automatic logic [63:0] want;
      for (int ch = 0; ch < 2; ch++) begin
        want[32*ch +: 32] = {16'(error_ref_q[cleaned][ch]), 16'(error_ref_i[cleaned][ch])};
      end
      if (clean_data !== want) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR cleaned sample %0d: got %h want %h", cleaned, clean_data, want);
        end
      end
      cleaned++;
    end
  end

  // ==========================================================================
  // Load and readback
  // ==========================================================================

  int readback_words = 0;
  int readback_first = 0;
  int readback_last = 0;

  task automatic load_coefficient(input int l, input int a, input longint ci, input longint cq);
    @(negedge clk);
    load_valid = 1'b1;
    load_lane  = 3'(l);
    load_addr  = 6'(a);
    load_data  = {32'(cq), 32'(ci)};
    while (!load_done) @(negedge clk);
    load_valid = 1'b0;
    coef_i[l][a] = ci;
    coef_q[l][a] = cq;
  endtask

  // Every word must equal the reference store, one word per frame at least
  // after start-up.
  task automatic readback(input int l, input int state, input bit stall);
    int k = 0;
    int request;
    while (rb_busy) @(negedge clk);
    @(negedge clk);
    rb_valid = 1'b1;
    rb_lane  = 3'(l);
    rb_state = 2'(state);
    request  = int'(cycle);
    @(negedge clk);
    rb_valid = 1'b0;
    while (k < 16) begin
      @(negedge clk);
      rb_word_ready = !stall || $urandom_range(0, 3) == 0;
      if (rb_word_valid && rb_word_ready) begin
        automatic logic [63:0] want = {32'(coef_q[l][state * 16 + k]), 32'(coef_i[l][state * 16 + k])};
        if (rb_word_data !== want || rb_word_last !== (k == 15)) begin
          errors++;
          $display("ERROR readback lane %0d state %0d word %0d: got %h last %b want %h", l, state, k,
                   rb_word_data, rb_word_last, want);
        end
        if (k == 0) readback_first = int'(cycle) - request;
        k++;
      end
      if (int'(cycle) - request > 2000) begin
        errors++;
        $display("ERROR readback lane %0d state %0d stopped after %0d words", l, state, k);
        k = 16;
      end
    end
    @(negedge clk);
    rb_word_ready = 1'b1;
    readback_last  = int'(cycle) - request;
    readback_words += 16;
    $display("readback lane %0d state %0d: first word after %0d cycles, all 16 after %0d", l, state,
             readback_first, readback_last);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic drain(input int count);
    admit_limit = count;
    while (sample_total < count) @(negedge clk);
    repeat (80) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (sweep_busy) @(negedge clk);
    admit_enable = 1'b1;
    drain(150);

    // Coefficients at the limits of the active state, loaded in a gap
    for (int l = 0; l < LANES; l++) begin
      load_coefficient(l, 2 * 16 + (3 * l) % 16, 64'sh7FFF_FF00, -64'sh7FFF_FF00);
      load_coefficient(l, 2 * 16 + 8 + l, -64'sh7FFF_FFF0, 64'sh7FFF_FFF0);
    end
    drain(300);

    // Loads during a gap, then readback with traffic and no adaptation
    load_coefficient(2, 1 * 16 + 5, 64'sd123456789, -64'sd987654);
    load_coefficient(3, 3 * 16 + 0, -64'sd5, 64'sd77);
    gap_chance  = 1000;
    admit_limit = SAMPLES;
    readback(2, 1, 1'b0);
    readback(3, 2, 1'b0);
    readback(3, 3, 1'b1);
    gap_chance = 1;
    readback(4, 0, 1'b0);
    readback(1, 2, 1'b0);
    drain(SAMPLES);

    $display("FIGURE adaptation_loop_cycles %0d", loop_max);
    $display("loop checks %0d (%0d to %0d cycles), cleaned samples %0d, readback words %0d, errors %0d",
             loop_checks, loop_min, loop_max, cleaned, readback_words, errors);
    $display("nonzero lane sums %0d, coefficient saturations %0d, error saturations %0d, factor overflows %0d, bypass steals %0d, refreshes %0d",
             nonzero_sums, coef_saturations, error_saturations, overflows, steals, refreshes);
    if (nonzero_sums == 0 || coef_saturations == 0 || error_saturations == 0 || overflows == 0 || steals == 0 || refreshes == 0) begin
      errors++;
      $display("ERROR the run missed a path it must exercise");
    end
    if (errors == 0 && loop_checks == 2 * SAMPLES && cleaned == SAMPLES && loop_max <= LOOP) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

  initial begin
    #5000000;
    $display("FIGURE adaptation_loop_cycles %0d", loop_max);
    $display("ERROR time-out after %0d samples", sample_total);
    $display("FAIL");
    $fatal(1);
  end

endmodule
