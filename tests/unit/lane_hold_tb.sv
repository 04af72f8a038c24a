// ============================================================================
// lane_hold_tb.sv -- whole-frame updates of a held lane
// ============================================================================

module lane_hold_tb;

  // Lane REFERENCE has the same taps as lane HELD and is never held, so its
  // step in a frame is exactly the update that lane HELD must take or drop.
  localparam int LANES     = 6;
  localparam int HELD      = 0;
  localparam int REFERENCE = 1;
  localparam int GAIN      = 2;

  localparam int ROUNDS  = 3;
  localparam int EVENTS  = ROUNDS * 32;
  localparam int SPACING = 8;
  localparam int FIRST   = 8;
  localparam int FRAMES  = FIRST + SPACING * EVENTS + 8;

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
  logic                sample_change = 1'b0;
  logic                sample_restart = 1'b0;
  logic [LANES-1:0]    sample_hold = '0;
  logic [LANES-1:0]    config_hold = '0;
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
    .sample_rx      (sample_rx),
    .sample_taps    (sample_taps),
    .sample_gain    (2'(GAIN)),
    .sample_adapt   (1'b1),
    .sample_hold    (sample_hold),
    .config_hold    (config_hold),
    .sample_change  (sample_change),
    .sample_restart (sample_restart),
    .sample_step    (16'd2048),
    .sample_floor   (16'd256),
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
  // Frame plan
  // ==========================================================================

  // Each event sets or releases the hold at one lane slot, every slot in
  // turn. Samples run back to back in round 0. In round 1 a sample takes the
  // mask of two frames before its start, as with two samples buffered, and
  // in round 2 the event falls in an empty frame.

  int event_slot [FRAMES];
  bit event_value [FRAMES];
  bit filtered [FRAMES];
  int lag [FRAMES];

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      event_slot[f] = -1;
      event_value[f] = 1'b0;
      filtered[f] = f >= 2 && f < FRAMES - 2;
      lag[f] = 0;
    end
    for (int e = 0; e < EVENTS; e++) begin
      automatic int f     = FIRST + SPACING * e;
      automatic int round = e / 32;
      event_slot[f]  = (e % 32) / 2;
      event_value[f] = e % 2 == 0;
      if (round == 2) begin
        filtered[f] = 1'b0;
      end
      for (int k = 0; k < SPACING; k++) begin
        lag[f + k] = round == 1 ? 32 : 0;
      end
    end
  end

  // ==========================================================================
  // Samples
  // ==========================================================================

  int unsigned cycle = 0;
  int          frame = -1;
  int          sample_total = 0;
  bit          running = 1'b0;
  bit          hold_trace [(FRAMES + 16) * 16];
  int          sample_of [FRAMES];
  bit          sample_copy [FRAMES];
  bit          hold_at_start [FRAMES + 1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hold_trace[cycle] <= config_hold[HELD];
    if (rst) begin
      frame_slot <= 4'd0;
    end else begin
      frame_slot <= frame_slot + 4'd1;
    end
  end

  // A sample started now is filtered two lane frames later. Its mask is the
  // one in force at its acceptance, lag cycles before the start.
  always @(posedge clk) begin
    sample_start <= 1'b0;
    if (running && frame_slot == 4'd15 && frame >= 0 && frame + 2 < FRAMES && filtered[frame + 2]) begin
      automatic int n = sample_total;
      automatic int f = frame + 2;
      automatic bit copy = lag[frame] == 0 ? config_hold[HELD] : hold_trace[cycle - lag[frame]];
      sample_of[f]    = n;
      sample_copy[f]  = copy;
      sample_start    <= 1'b1;
      sample_word0    <= {$urandom, $urandom};
      sample_word1    <= {$urandom, $urandom};
      sample_rx       <= {$urandom, $urandom};
      sample_taps     <= {LANES{10'd1, 10'd0}};
      sample_change   <= n == 0;
      sample_restart  <= n == 0;
      sample_hold     <= LANES'(copy) << HELD;
      sample_total    <= n + 1;
    end
  end

  // ==========================================================================
  // Coefficient stores of the held and the reference lane
  // ==========================================================================

  logic [63:0] store_view [2][64];

  for (genvar a = 0; a < 64; a++) begin : g_word
    assign store_view[0][a] = dut.g_lane[HELD].u_lane.u_coef.u_macro.mem[a];
    assign store_view[1][a] = dut.g_lane[REFERENCE].u_lane.u_coef.u_macro.mem[a];
  end

  logic [63:0] snapshot [2][64];
  bit          snapped = 1'b0;

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint part_step(input logic [63:0] later, input logic [63:0] earlier, input int h);
    return longint'(signed'(later[32*h +: 32])) - longint'(signed'(earlier[32*h +: 32]));
  endfunction

  // ==========================================================================
  // Whole-or-nothing check of one frame
  // ==========================================================================

  int errors = 0;
  int whole_frames = 0;
  int dropped_frames = 0;
  int dropped_by_copy = 0;
  int dropped_by_register = 0;
  int empty_frames = 0;
  int events_applied = 0;
  longint step_min = 64'h7FFF_FFFF_FFFF_FFFF;

  task automatic report(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s", text);
    end
  endtask

  // The store seen in lane slot 4 holds every write of the frame before,
  // whose coefficients 12 to 15 land in slots 0 to 3, and none of this one.
  task automatic judge(input int f);
    longint reference_step [16][2];
    longint held_step [16][2];
    bit     whole = 1'b1;
    bit     none = 1'b1;
    bit     held;
    logic [15:0] moved = '0;

    for (int a = 0; a < 64; a++) begin
      if (a / 16 != GAIN || !filtered[f]) begin
        for (int side = 0; side < 2; side++) begin
          if (store_view[side][a] !== snapshot[side][a]) begin
            report($sformatf("frame %0d: %s lane word %0d changed outside a filter frame's active state",
                             f, side == 0 ? "held" : "reference", a));
          end
        end
      end
    end

    if (!filtered[f]) begin
      empty_frames++;
      return;
    end

    for (int k = 0; k < 16; k++) begin
      for (int h = 0; h < 2; h++) begin
        reference_step[k][h] = part_step(store_view[1][GAIN * 16 + k], snapshot[1][GAIN * 16 + k], h);
        held_step[k][h]      = part_step(store_view[0][GAIN * 16 + k], snapshot[0][GAIN * 16 + k], h);
      end
      if (held_step[k][0] != reference_step[k][0] || held_step[k][1] != reference_step[k][1]) whole = 1'b0;
      if (held_step[k][0] != 0 || held_step[k][1] != 0) begin
        none = 1'b0;
        moved[k] = 1'b1;
      end
      if (sample_of[f] >= 3) begin
        automatic longint size = magnitude(reference_step[k][0]) + magnitude(reference_step[k][1]);
        if (size < step_min) step_min = size;
        if (size == 0) begin
          report($sformatf("frame %0d: reference coefficient %0d did not move, so the frame gives no verdict", f, k));
        end
      end
    end

    // Samples 0 and 1 apply nothing, because sample 0 carries the change flag.
    held = sample_copy[f] || hold_at_start[f];
    if (sample_of[f] < 2) begin
      held = 1'b1;
    end

    if (!whole && !none) begin
      report($sformatf("frame %0d (sample %0d): update split, coefficients moved %b (bit k is coefficient k), held %0d",
                       f, sample_of[f], moved, held));
    end else if (held && !none) begin
      report($sformatf("frame %0d (sample %0d): update applied although held (sample copy %0d, register %0d)",
                       f, sample_of[f], sample_copy[f], hold_at_start[f]));
    end else if (!held && !whole) begin
      report($sformatf("frame %0d (sample %0d): update dropped although not held", f, sample_of[f]));
    end else if (!held) begin
      whole_frames++;
    end else if (sample_of[f] >= 2) begin
      dropped_frames++;
      if (!hold_at_start[f]) dropped_by_copy++;
      if (!sample_copy[f]) dropped_by_register++;
    end
  endtask

  // ==========================================================================
  // Lane frames: hold events, frame start mask, snapshots
  // ==========================================================================

  always @(negedge clk) begin
    if (running) begin
      automatic int slot = int'(dut.lane_slot);

      if (slot == 0) begin
        frame++;
        if (frame < FRAMES && dut.filter_valid !== filtered[frame]) begin
          report($sformatf("frame %0d: filter valid %b, the plan has %0d", frame, dut.filter_valid, filtered[frame]));
        end
      end

      if (frame >= 0 && frame < FRAMES && event_slot[frame] == slot) begin
        config_hold[HELD] = event_value[frame];
        events_applied++;
      end

      // The mask sampled at the start of the next frame
      if (slot == 15 && frame + 1 < FRAMES) begin
        hold_at_start[frame + 1] = config_hold[HELD];
      end

      if (slot == 4 && frame >= 0) begin
        if (snapped && frame - 1 < FRAMES) begin
          judge(frame - 1);
        end
        for (int side = 0; side < 2; side++) begin
          for (int a = 0; a < 64; a++) begin
            snapshot[side][a] = store_view[side][a];
          end
        end
        snapped = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (sweep_busy) @(negedge clk);
    while (dut.lane_slot != 4'd15) @(negedge clk);
    running = 1'b1;
    while (frame < FRAMES) @(negedge clk);

    $display("lane hold: %0d events, %0d frames with the update whole, %0d dropped whole (%0d by the sample copy alone, %0d by the register alone), %0d empty",
             events_applied, whole_frames, dropped_frames, dropped_by_copy, dropped_by_register, empty_frames);
    $display("lane hold: smallest reference step %0d (sum of both parts), errors %0d", step_min, errors);
    if (events_applied != EVENTS || whole_frames == 0 || dropped_by_copy == 0 || dropped_by_register == 0
        || empty_frames < 32) begin
      report("the run missed a case it must exercise");
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

  initial begin
    #1000000;
    $display("ERROR time-out in frame %0d", frame);
    $display("FAIL");
    $fatal(1);
  end

endmodule
