// ============================================================================
// canceller_core.sv -- delay line, lanes and error unit with frame bookkeeping
// ============================================================================

module canceller_core #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                clk_seq,
  input  logic                clk_err,
  input  logic [LANES-1:0]    clk_lane,
  input  logic                rst,

  input  logic [3:0]          frame_slot,
  input  logic                sample_start,
  input  logic [63:0]         sample_word0,
  input  logic [63:0]         sample_word1,
  input  logic [63:0]         sample_rx,
  input  logic [LANES*20-1:0] sample_taps,
  input  logic [1:0]          sample_gain,
  input  logic                sample_adapt,
  input  logic                sample_change,
  input  logic                sample_restart,
  input  logic [15:0]         sample_step,
  input  logic [15:0]         sample_floor,

  input  logic                load_valid,
  input  logic [2:0]          load_lane,
  input  logic [5:0]          load_addr,
  input  logic [63:0]         load_data,
  output logic                load_done,

  input  logic                rb_valid,
  input  logic [2:0]          rb_lane,
  input  logic [1:0]          rb_state,
  output logic                rb_busy,
  output logic                rb_word_valid,
  output logic [63:0]         rb_word_data,
  output logic                rb_word_last,
  input  logic                rb_word_ready,

  output logic                clean_valid,
  output logic [63:0]         clean_data,
  output logic                sweep_busy,
  output logic                pipe_busy,
  output logic [LANES-1:0]    lane_busy
);

  // ==========================================================================
  // Lane periods
  // ==========================================================================

  // Lanes count their slots seven cycles behind the frame: two cycles for the
  // sequencer to schedule the sample and five for the bank access.
  logic [3:0] lane_slot;
  logic       lane_period_end;

  always_ff @(posedge clk) begin
    lane_slot <= frame_slot + 4'd10;
  end

  assign lane_period_end = lane_slot == 4'd15;

  // ==========================================================================
  // Sample tokens
  // ==========================================================================

  logic        started;
  logic [1:0]  sample_count;
  logic        change_last;

  logic        operand_valid;
  logic [1:0]  operand_set;
  logic [1:0]  operand_gain;
  logic        operand_apply;
  logic [15:0] operand_step;
  logic [15:0] operand_floor;
  logic [63:0] operand_rx;

  logic        filter_valid;
  logic [1:0]  filter_set;
  logic [1:0]  filter_gain;
  logic        filter_apply;
  logic [63:0] filter_rx;

  logic        error_valid;
  logic        error_parity;
  logic [31:0] error_rx;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (sample_start) begin
      started <= 1'b1;
    end else if (lane_period_end) begin
      started <= 1'b0;
    end
  end

  // Operand, filter and error periods of each admitted sample
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count  <= 2'd0;
      change_last   <= 1'b1;
      operand_valid <= 1'b0;
      operand_set   <= 2'd0;
      operand_gain  <= 2'd0;
      operand_apply <= 1'b0;
      filter_valid  <= 1'b0;
      filter_set    <= 2'd0;
      filter_gain   <= 2'd0;
      filter_apply  <= 1'b0;
      error_valid   <= 1'b0;
      error_parity  <= 1'b0;
    end else if (lane_period_end) begin
      operand_valid <= started;
      if (started) begin
        sample_count  <= sample_count + 2'd1;
        change_last   <= sample_change;
        operand_set   <= sample_count;
        operand_gain  <= sample_gain;
        operand_apply <= sample_adapt && !sample_change && !change_last;
      end
      filter_valid <= operand_valid;
      filter_set   <= operand_set;
      filter_gain  <= operand_gain;
      filter_apply <= operand_apply;
      error_valid  <= filter_valid;
      error_parity <= filter_set[0];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_period_end && started) begin
      operand_step  <= sample_step;
      operand_floor <= sample_floor;
      operand_rx    <= sample_rx;
    end
    if (lane_period_end) begin
      filter_rx <= operand_rx;
      error_rx  <= filter_rx[63:32];
    end
  end

  // ==========================================================================
  // Error unit strobes
  // ==========================================================================

  // Lane power is complete in lane slot 15 of the operand period. Chain 0 is
  // summed in slot 13 of the filter period and chain 1 in slot 5 of the next.
  logic        power_take;
  logic        sum_take;
  logic        sum_chain;
  logic        sum_parity;
  logic [31:0] sum_rx;

  always_ff @(posedge clk) begin
    if (rst) begin
      power_take <= 1'b0;
      sum_take   <= 1'b0;
    end else begin
      power_take <= operand_valid && lane_slot == 4'd14;
      sum_take   <= (filter_valid && lane_slot == 4'd12) || (error_valid && lane_slot == 4'd4);
    end
  end

  always_ff @(posedge clk) begin
    sum_chain  <= lane_slot == 4'd4;
    sum_parity <= lane_slot == 4'd4 ? error_parity : filter_set[0];
    sum_rx     <= lane_slot == 4'd4 ? error_rx : filter_rx[31:0];
  end

  // ==========================================================================
  // Busy flags
  // ==========================================================================

  // A sample keeps the pipeline busy until its chain 1 error has reached the
  // lanes, 51 cycles after its operand frame starts.
  logic [5:0] pipe_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_count <= 6'd0;
      pipe_busy  <= 1'b0;
    end else begin
      if (sample_start) begin
        pipe_count <= 6'd51;
      end else if (pipe_count != 6'd0) begin
        pipe_count <= pipe_count - 6'd1;
      end
      pipe_busy <= sample_start || pipe_count > 6'd1;
    end
  end

  // Coefficient sweep
  logic [5:0] sweep_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_addr <= 6'd0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 6'd1;
      if (sweep_addr == 6'd63) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Load and readback
  // ==========================================================================

  logic [LANES-1:0] load_write;
  logic [LANES-1:0] load_request;
  logic             load_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_seen <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_done <= |load_write;
      if (!load_valid) begin
        load_seen <= 1'b0;
      end else if (|load_write) begin
        load_seen <= 1'b1;
      end
    end
  end

  logic [2:0]       rb_lane_q;
  logic [1:0]       rb_state_q;
  logic [4:0]       rb_index;
  logic [LANES-1:0] rb_issue;
  logic [LANES-1:0] rb_capture;
  logic [63:0]      coef_word [LANES];
  logic [63:0]      rb_word_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_busy       <= 1'b0;
      rb_lane_q     <= 3'd0;
      rb_state_q    <= 2'd0;
      rb_index      <= 5'd16;
      rb_word_valid <= 1'b0;
      rb_word_last  <= 1'b0;
    end else begin
      if (rb_valid && !rb_busy) begin
        rb_busy    <= 1'b1;
        rb_lane_q  <= rb_lane;
        rb_state_q <= rb_state;
        rb_index   <= 5'd0;
      end else if (|rb_issue) begin
        rb_index <= rb_index + 5'd1;
      end
      if (|rb_capture) begin
        rb_word_valid <= 1'b1;
        rb_word_last  <= rb_index == 5'd16;
      end else if (rb_word_valid && rb_word_ready) begin
        rb_word_valid <= 1'b0;
        if (rb_word_last) begin
          rb_busy <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    rb_word_next = 64'd0;
    for (int l = 0; l < LANES; l++) begin
      rb_word_next = rb_word_next | (rb_capture[l] ? coef_word[l] : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (|rb_capture) begin
      rb_word_data <= rb_word_next;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_busy

    localparam logic [2:0] LANE = 3'(l);

    assign load_request[l] = load_valid && load_lane == LANE && !load_seen;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_busy[l] <= 1'b0;
      end else begin
        lane_busy[l] <= (rb_busy && rb_lane_q == LANE) || (load_valid && load_lane == LANE);
      end
    end

  end

  // ==========================================================================
  // Sequencer, delay line and crossbar
  // ==========================================================================

  logic [LANES*8-1:0]  port_addr;
  logic [LANES-1:0]    port_read;
  logic [LANES-1:0]    port_valid;
  logic [7:0]          write_addr;
  logic                write_enable;
  logic                write_word;
  logic [2:0]          rotation;
  logic [LANES*3-1:0]  xbar_select;
  logic [LANES-1:0]    xbar_load;
  logic [LANES-1:0]    xbar_zero;
  logic [LANES-1:0]    tag_valid;
  logic [LANES-1:0]    tag_tap0;
  logic [LANES-1:0]    tag_tap1;
  logic [LANES-1:0]    tag_word;
  logic [1:0]          tag_set;
  logic [8*64-1:0]     bank_data;
  logic [LANES*64-1:0] lane_data;

  tap_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk_seq),
    .rst            (rst),
    .frame_slot     (frame_slot),
    .sample_start   (sample_start),
    .sample_taps    (sample_taps),
    .sample_restart (sample_restart),
    .port_addr      (port_addr),
    .port_read      (port_read),
    .port_valid     (port_valid),
    .write_addr     (write_addr),
    .write_enable   (write_enable),
    .write_word     (write_word),
    .rotation       (rotation),
    .xbar_select    (xbar_select),
    .xbar_load      (xbar_load),
    .xbar_zero      (xbar_zero),
    .operand_valid  (tag_valid),
    .operand_tap0   (tag_tap0),
    .operand_tap1   (tag_tap1),
    .operand_word   (tag_word),
    .operand_set    (tag_set)
  );

  delay_line #(
    .LANES (LANES)
  ) u_delay_line (
    .clk          (clk_seq),
    .rst          (rst),
    .port_addr    (port_addr),
    .port_read    (port_read),
    .write_addr   (write_addr),
    .write_enable (write_enable),
    .write_word   (write_word),
    .rotation     (rotation),
    .sample_word0 (sample_word0),
    .sample_word1 (sample_word1),
    .bank_data    (bank_data)
  );

  crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk       (clk_seq),
    .bank_data (bank_data),
    .select    (xbar_select),
    .load      (xbar_load),
    .zero      (xbar_zero),
    .lane_data (lane_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic              bcast_valid;
  logic              bcast_chain;
  logic              bcast_parity;
  logic [15:0]       bcast_value;
  logic [LANES*19-1:0] lane_power;
  logic [LANES*36-1:0] lane_sum_i;
  logic [LANES*36-1:0] lane_sum_q;
  logic [LANES-1:0]  sum_final;
  logic [LANES-1:0]  sum_final_chain;
  logic [LANES-1:0]  operand_loaded;
  logic [LANES-1:0]  error_loaded;
  logic [LANES-1:0]  error_loaded_chain;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    localparam logic [2:0] LANE = 3'(l);

    lane u_lane (
      .clk                (clk_lane[l]),
      .rst                (rst),
      .lane_slot          (lane_slot),
      .filter_valid       (filter_valid),
      .filter_gain        (filter_gain),
      .filter_set         (filter_set),
      .update_apply       (filter_apply),
      .update_set         (filter_set - 2'd2),
      .update_parity      (filter_set[0]),
      .next_gain          (operand_gain),
      .operand_data       (lane_data[64*l +: 64]),
      .operand_valid      (tag_valid[l]),
      .operand_tap0       (tag_tap0[l]),
      .operand_tap1       (tag_tap1[l]),
      .operand_word       (tag_word[l]),
      .operand_set        (tag_set),
      .error_valid        (bcast_valid),
      .error_chain        (bcast_chain),
      .error_parity       (bcast_parity),
      .error_value        (bcast_value),
      .load_request       (load_request[l]),
      .load_addr          (load_addr),
      .load_data          (load_data),
      .load_write         (load_write[l]),
      .readback_active    (rb_busy && rb_lane_q == LANE),
      .readback_state     (rb_state_q),
      .readback_index     (rb_index),
      .readback_room      (!rb_word_valid),
      .readback_issue     (rb_issue[l]),
      .readback_capture   (rb_capture[l]),
      .coef_word          (coef_word[l]),
      .sweep_busy         (sweep_busy),
      .sweep_addr         (sweep_addr),
      .power              (lane_power[19*l +: 19]),
      .sum_i              (lane_sum_i[36*l +: 36]),
      .sum_q              (lane_sum_q[36*l +: 36]),
      .sum_final          (sum_final[l]),
      .sum_chain          (sum_final_chain[l]),
      .operand_loaded     (operand_loaded[l]),
      .error_loaded       (error_loaded[l]),
      .error_loaded_chain (error_loaded_chain[l])
    );

  end

  // ==========================================================================
  // Error unit
  // ==========================================================================

  error_unit #(
    .LANES (LANES)
  ) u_error (
    .clk          (clk_err),
    .rst          (rst),
    .lane_power   (lane_power),
    .power_take   (power_take),
    .step         (operand_step),
    .floor        (operand_floor),
    .lane_sum_i   (lane_sum_i),
    .lane_sum_q   (lane_sum_q),
    .sum_take     (sum_take),
    .sum_chain    (sum_chain),
    .sum_parity   (sum_parity),
    .sum_rx       (sum_rx),
    .error_valid  (bcast_valid),
    .error_chain  (bcast_chain),
    .error_parity (bcast_parity),
    .error_value  (bcast_value),
    .clean_valid  (clean_valid),
    .clean_data   (clean_data)
  );

  // ==========================================================================
  // Latency checks
  // ==========================================================================

  // Bank access: a read scheduled in a lane's address register lands in its
  // operand register exactly five cycles later.
  for (genvar l = 0; l < LANES; l++) begin : g_bank_check

    logic [4:0] scheduled;

    always_ff @(posedge clk_seq) begin
      if (rst) begin
        scheduled <= 5'd0;
      end else begin
        scheduled <= {scheduled[3:0], port_valid[l]};
      end
    end

    always_ff @(posedge clk_seq) begin
      if (!rst) begin
        assert (scheduled[4] == operand_loaded[l]);
      end
    end

  end

  // Adaptation loop: every lane ends a chain sum in the same cycle as the
  // error unit takes it, and the scaled error is in every lane's update
  // register within eight cycles.
  logic [3:0] loop_age [2];

  for (genvar c = 0; c < 2; c++) begin : g_loop_check

    logic summed;
    logic landed;

    assign summed = sum_final[0] && sum_final_chain[0] == c[0];
    assign landed = &error_loaded && error_loaded_chain == {LANES{c[0]}};

    always_ff @(posedge clk) begin
      if (rst) begin
        loop_age[c] <= 4'd0;
      end else if (summed) begin
        loop_age[c] <= 4'd1;
      end else if (landed) begin
        loop_age[c] <= 4'd0;
      end else if (loop_age[c] != 4'd0) begin
        loop_age[c] <= loop_age[c] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (loop_age[c] <= 4'd8);
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (sum_final == {LANES{sum_take}});
      assert (!sum_take || sum_final_chain == {LANES{sum_chain}});
    end
  end

endmodule
