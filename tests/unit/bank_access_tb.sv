// ============================================================================
// bank_access_tb.sv -- bank access latency and operand check of the core
// ============================================================================

module bank_access_tb;

`ifndef SPUR_LANES
`define SPUR_LANES 6
`endif
  localparam int LANES   = `SPUR_LANES;
  localparam int SAMPLES = 1400;
  localparam int LATENCY = 5;

  // ==========================================================================
  // Core under test
  // ==========================================================================

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic [3:0]          frame_slot = 4'd0;
  logic                sample_start = 1'b0;
  logic [63:0]         sample_word0 = '0;
  logic [63:0]         sample_word1 = '0;
  logic [LANES*20-1:0] sample_taps = '0;
  logic                sample_restart = 1'b0;
  logic                load_done;
  logic                rb_busy;
  logic                rb_word_valid;
  logic [63:0]         rb_word_data;
  logic                rb_word_last;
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
    .sample_rx      (64'd0),
    .sample_taps    (sample_taps),
    .sample_gain    (2'd0),
    .sample_adapt   (1'b0),
    .sample_change  (1'b0),
    .sample_restart (sample_restart),
    .sample_step    (16'd0),
    .sample_floor   (16'd0),
    .load_valid     (1'b0),
    .load_lane      (3'd0),
    .load_addr      (6'd0),
    .load_data      (64'd0),
    .load_done      (load_done),
    .rb_valid       (1'b0),
    .rb_lane        (3'd0),
    .rb_state       (2'd0),
    .rb_busy        (rb_busy),
    .rb_word_valid  (rb_word_valid),
    .rb_word_data   (rb_word_data),
    .rb_word_last   (rb_word_last),
    .rb_word_ready  (1'b1),
    .clean_valid    (clean_valid),
    .clean_data     (clean_data),
    .sweep_busy     (sweep_busy),
    .pipe_busy      (pipe_busy),
    .lane_busy      (lane_busy)
  );

  // ==========================================================================
  // Reference of the delay line
  // ==========================================================================

  int unsigned cycle = 0;
  int          sample_total = 0;
  int          delay [SAMPLES][LANES][2];
  int          fill [SAMPLES];
  int          start_cycle [SAMPLES];
  int          errors = 0;
  int          operand_checks = 0;
  int          latency_checks = 0;
  int          latency_min = 1000;
  int          latency_max = 0;

  // Part h of word w of sample m, unique and never zero
  function automatic logic [15:0] part(input int m, input int w, input int h);
    return {m[11:0], w[0], h[1:0], 1'b1};
  endfunction

  function automatic logic [63:0] word(input int m, input int w);
    return {part(m, w, 3), part(m, w, 2), part(m, w, 1), part(m, w, 0)};
  endfunction

  function automatic logic [31:0] expected(input int n, input int l, input int t);
    int d;
    d = delay[n][l][t / 4];
    if (d >= fill[n]) begin
      return 32'd0;
    end
    return 32'(word(n - d, (t / 2) % 2) >> (32 * (t % 2)));
  endfunction

  // Tap settings: fixed corners first, then random delays
  function automatic int pick(input int n, input int l, input int tap);
    int corner [7][2] = '{'{0, 1}, '{0, 4}, '{8, 0}, '{1023, 3}, '{5, 5}, '{2, 6}, '{0, 1023}};
    int base;
    if (n < 1100) begin
      return corner[l][tap];
    end
    base = $urandom_range(0, 1023);
    case ($urandom_range(0, 5))
      0: return tap == 0 ? 0 : base;
      1: return tap == 0 ? base : (base + 4 * $urandom_range(0, 255)) % 1024;
      2: return base == 1023 ? 1023 : base;
      3: return tap == 0 ? 1023 : 0;
      default: return $urandom_range(0, 1023);
    endcase
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      frame_slot <= 4'd0;
    end else begin
      frame_slot <= frame_slot + 4'd1;
    end
  end

  // Samples follow back to back, with occasional empty frames
  always @(posedge clk) begin
    sample_start <= 1'b0;
    if (!rst && !sweep_busy && frame_slot == 4'd15 && sample_total < SAMPLES && $urandom_range(0, 9) != 0) begin
      automatic int n = sample_total;
      automatic logic [LANES*20-1:0] taps;
      for (int l = 0; l < LANES; l++) begin
        delay[n][l][0] = pick(n, l, 0);
        delay[n][l][1] = (n >= 1100 && delay[n][l][0] == 0 && $urandom_range(0, 3) == 0) ? 0 : pick(n, l, 1);
        taps[20*l +: 20] = {10'(delay[n][l][1]), 10'(delay[n][l][0])};
      end
      fill[n]        = (n == 0 || n == 1200) ? 1 : (fill[n-1] < 1024 ? fill[n-1] + 1 : 1024);
      start_cycle[n] = cycle + 1;
      sample_start   <= 1'b1;
      sample_word0   <= word(n, 0);
      sample_word1   <= word(n, 1);
      sample_taps    <= taps;
      sample_restart <= n == 0 || n == 1200;
      sample_total   <= n + 1;
    end
  end

  // ==========================================================================
  // Bank access latency
  // ==========================================================================

  typedef struct {
    int          lane;
    int          set;
    int          entry;
    logic [31:0] value;
    int          issued;
  } pending_t;

  pending_t pending [$];

  logic [31:0] operand_view [LANES][4][8];

  for (genvar l = 0; l < LANES; l++) begin : g_operand_view
    for (genvar s = 0; s < 4; s++) begin : g_set
      for (genvar t = 0; t < 8; t++) begin : g_entry
        assign operand_view[l][s][t] = dut.g_lane[l].u_lane.operand[s][t];
      end
    end
  end

  function automatic logic [31:0] operand_value(input int l, input int set, input int entry);
    return operand_view[l][set][entry];
  endfunction

  // A read found in a lane's address register names a bank and an address,
  // which give the source sample. The low half of the word must then appear
  // in the lane's operand register of its tap. A register that already holds
  // that value from an older sample gives no measurement.
  always @(negedge clk) begin
    if (!rst) begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.u_sequencer.port_valid[l] && dut.u_sequencer.port_read[l]) begin
          automatic int bank = (int'(dut.u_sequencer.rotation) + l) % 8;
          automatic int position = int'({dut.u_sequencer.port_addr[8*l +: 8], 2'(bank / 2)});
          automatic int n = -1;
          automatic int m;
          automatic int w = bank % 2;
          automatic pending_t p;
          for (int k = 0; k < sample_total; k++) begin
            if (start_cycle[k] + 2 <= int'(cycle) && int'(cycle) <= start_cycle[k] + 17) begin
              n = k;
            end
          end
          if (n < 0) begin
            $display("ERROR lane %0d read at cycle %0d outside any operand frame", l, cycle);
            errors++;
          end else begin
            m = n - ((n - position) % 1024 + 1024) % 1024;
            p.lane   = l;
            p.set    = n % 4;
            p.entry  = (delay[n][l][0] == n - m) ? 2 * w : 4 + 2 * w;
            p.value  = word(m, w)[31:0];
            p.issued = cycle;
            if (operand_value(l, p.set, p.entry) != p.value) begin
              pending.push_back(p);
            end
          end
        end
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        automatic int age = int'(cycle) - pending[i].issued;
        if (operand_value(pending[i].lane, pending[i].set, pending[i].entry) == pending[i].value) begin
          latency_checks++;
          if (age < latency_min) latency_min = age;
          if (age > latency_max) latency_max = age;
          if (age != LATENCY) begin
            $display("ERROR lane %0d word arrived after %0d cycles", pending[i].lane, age);
            errors++;
          end
          pending.delete(i);
        end else if (age > 10) begin
          $display("ERROR lane %0d word from cycle %0d never arrived", pending[i].lane, pending[i].issued);
          errors++;
          pending.delete(i);
        end
      end
    end
  end

  // ==========================================================================
  // Operand sets after each operand period
  // ==========================================================================

  int checked = 0;

  always @(negedge clk) begin
    if (checked < sample_total && int'(cycle) == start_cycle[checked] + 30) begin
      for (int l = 0; l < LANES; l++) begin
        for (int t = 0; t < 8; t++) begin
          automatic logic [31:0] got = operand_value(l, checked % 4, t);
          automatic logic [31:0] want = expected(checked, l, t);
          operand_checks++;
          if (got !== want) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR sample %0d lane %0d operand %0d delays %0d/%0d fill %0d: got %h want %h",
                       checked, l, t, delay[checked][l][0], delay[checked][l][1], fill[checked], got, want);
            end
          end
        end
      end
      checked++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (checked == SAMPLES);
    repeat (8) @(posedge clk);
    $display("FIGURE bank_access_cycles %0d", latency_max);
    $display("bank reads checked %0d (latency %0d to %0d), operands checked %0d, errors %0d",
             latency_checks, latency_min, latency_max, operand_checks, errors);
    if (errors == 0 && latency_checks > 0 && latency_min == LATENCY && latency_max == LATENCY) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("FIGURE bank_access_cycles %0d", latency_max);
    $display("ERROR time-out after %0d samples", checked);
    $display("FAIL");
    $fatal(1);
  end

endmodule
