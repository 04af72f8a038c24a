// ============================================================================
// error_unit.sv -- lane-sum reduction, error, step factor and broadcast
// ============================================================================

module error_unit #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [LANES*19-1:0] lane_power,
  input  logic                power_take,
  input  logic [15:0]         step,
  input  logic [15:0]         floor,

  input  logic [LANES*36-1:0] lane_sum_i,
  input  logic [LANES*36-1:0] lane_sum_q,
  input  logic                sum_take,
  input  logic                sum_chain,
  input  logic                sum_parity,
  input  logic [31:0]         sum_rx,

  output logic                error_valid,
  output logic                error_chain,
  output logic                error_parity,
  output logic [15:0]         error_value,

  output logic                clean_valid,
  output logic [63:0]         clean_data
);

  // ==========================================================================
  // Step factor
  // ==========================================================================

  logic [21:0] power_sum;

  always_comb begin
    power_sum = 22'd0;
    for (int l = 0; l < LANES; l++) begin
      power_sum = power_sum + 22'(lane_power[19*l +: 19]);
    end
  end

  logic [21:0] divisor;
  logic [15:0] dividend;
  logic [20:0] remainder;
  logic [14:0] quotient;
  logic [4:0]  divide_count;
  logic [15:0] step_factor;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_count <= 5'd0;
    end else if (power_take) begin
      divide_count <= 5'd16;
    end else if (divide_count != 5'd0) begin
      divide_count <= divide_count - 5'd1;
    end
  end

  // Restoring division of step * 32768, one quotient bit per cycle. The
  // upper dividend bits start as the remainder, which is below the divisor
  // whenever the quotient fits in 16 bits.
  logic        shift_in;
  logic [21:0] trial;
  logic        trial_fits;
  logic        overflow;

  assign shift_in   = divide_count == 5'd16 && dividend[0];
  assign trial      = {remainder, shift_in};
  assign trial_fits = trial >= divisor;
  assign overflow   = {7'd0, dividend} >= {divisor, 1'b0};

  always_ff @(posedge clk) begin
    if (power_take) begin
      divisor   <= power_sum + 22'(floor) + 22'd1;
      dividend  <= step;
      remainder <= {6'd0, step[15:1]};
    end else if (divide_count != 5'd0) begin
      remainder <= trial_fits ? 21'(trial - divisor) : trial[20:0];
      quotient  <= {quotient[13:0], trial_fits};
    end
  end

  always_ff @(posedge clk) begin
    if (divide_count == 5'd1) begin
      step_factor <= overflow ? 16'hFFFF : {quotient, trial_fits};
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic               valid_1;
  logic               chain_1;
  logic               parity_1;
  logic signed [15:0] rx_i_1;
  logic signed [15:0] rx_q_1;
  logic signed [37:0] lane_i_1 [LANES];
  logic signed [37:0] lane_q_1 [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sum_take;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_take) begin
      chain_1  <= sum_chain;
      parity_1 <= sum_parity;
      rx_i_1   <= sum_rx[15:0];
      rx_q_1   <= sum_rx[31:16];
      for (int l = 0; l < LANES; l++) begin
        lane_i_1[l] <= 38'(signed'(lane_sum_i[36*l +: 36]));
        lane_q_1[l] <= 38'(signed'(lane_sum_q[36*l +: 36]));
      end
    end
  end

  // ==========================================================================
  // Carry-save reduction to two terms
  // ==========================================================================

  logic [37:0] save_i [LANES];
  logic [37:0] carry_i [LANES];
  logic [37:0] save_q [LANES];
  logic [37:0] carry_q [LANES];

  assign save_i[1]  = lane_i_1[0];
  assign carry_i[1] = lane_i_1[1];
  assign save_q[1]  = lane_q_1[0];
  assign carry_q[1] = lane_q_1[1];

  for (genvar l = 2; l < LANES; l++) begin : g_reduce
    assign save_i[l]  = save_i[l-1] ^ carry_i[l-1] ^ lane_i_1[l];
    assign carry_i[l] = {(save_i[l-1][36:0] & carry_i[l-1][36:0]) | (save_i[l-1][36:0] & lane_i_1[l][36:0]) | (carry_i[l-1][36:0] & lane_i_1[l][36:0]), 1'b0};
    assign save_q[l]  = save_q[l-1] ^ carry_q[l-1] ^ lane_q_1[l];
    assign carry_q[l] = {(save_q[l-1][36:0] & carry_q[l-1][36:0]) | (save_q[l-1][36:0] & lane_q_1[l][36:0]) | (carry_q[l-1][36:0] & lane_q_1[l][36:0]), 1'b0};
  end

  logic               valid_2;
  logic               chain_2;
  logic               parity_2;
  logic signed [15:0] rx_i_2;
  logic signed [15:0] rx_q_2;
  logic [37:0]        save_i_2;
  logic [37:0]        carry_i_2;
  logic [37:0]        save_q_2;
  logic [37:0]        carry_q_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    chain_2   <= chain_1;
    parity_2  <= parity_1;
    rx_i_2    <= rx_i_1;
    rx_q_2    <= rx_q_1;
    save_i_2  <= save_i[LANES-1];
    carry_i_2 <= carry_i[LANES-1];
    save_q_2  <= save_q[LANES-1];
    carry_q_2 <= carry_q[LANES-1];
  end

  // ==========================================================================
  // Final sum and subtraction
  // ==========================================================================

  logic signed [22:0] filtered_i;
  logic signed [22:0] filtered_q;
  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;
  logic signed [15:0] error_i_2;
  logic signed [15:0] error_q_2;

  assign filtered_i   = 23'((save_i_2 + carry_i_2) >> 15);
  assign filtered_q   = 23'((save_q_2 + carry_q_2) >> 15);
  assign difference_i = 24'(rx_i_2) - 24'(filtered_i);
  assign difference_q = 24'(rx_q_2) - 24'(filtered_q);

  always_comb begin
    error_i_2 = difference_i[15:0];
    if (difference_i > 24'sd32767) begin
      error_i_2 = 16'sh7FFF;
    end else if (difference_i < -24'sd32768) begin
      error_i_2 = 16'sh8000;
    end
    error_q_2 = difference_q[15:0];
    if (difference_q > 24'sd32767) begin
      error_q_2 = 16'sh7FFF;
    end else if (difference_q < -24'sd32768) begin
      error_q_2 = 16'sh8000;
    end
  end

  logic               valid_3;
  logic               chain_3;
  logic               parity_3;
  logic signed [15:0] error_i_3;
  logic signed [15:0] error_q_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3     <= 1'b0;
      clean_valid <= 1'b0;
    end else begin
      valid_3     <= valid_2;
      clean_valid <= valid_2 && chain_2;
    end
  end

  always_ff @(posedge clk) begin
    chain_3   <= chain_2;
    parity_3  <= parity_2;
    error_i_3 <= error_i_2;
    error_q_3 <= error_q_2;
  end

  // Cleaned sample, chain 0 in the lower half
  always_ff @(posedge clk) begin
    if (valid_2 && !chain_2) begin
      clean_data[31:0] <= {error_q_2, error_i_2};
    end
    if (valid_2 && chain_2) begin
      clean_data[63:32] <= {error_q_2, error_i_2};
    end
  end

  // ==========================================================================
  // Scaling by the step factor
  // ==========================================================================

  logic signed [8:0]  factor_high;
  logic signed [8:0]  factor_low;
  logic               valid_4;
  logic               chain_4;
  logic               parity_4;
  logic signed [24:0] scaled_i_high_4;
  logic signed [24:0] scaled_i_low_4;
  logic signed [24:0] scaled_q_high_4;
  logic signed [24:0] scaled_q_low_4;

  assign factor_high = {1'b0, step_factor[15:8]};
  assign factor_low  = {1'b0, step_factor[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    chain_4         <= chain_3;
    parity_4        <= parity_3;
    scaled_i_high_4 <= error_i_3 * factor_high;
    scaled_i_low_4  <= error_i_3 * factor_low;
    scaled_q_high_4 <= error_q_3 * factor_high;
    scaled_q_low_4  <= error_q_3 * factor_low;
  end

  logic               valid_5;
  logic               chain_5;
  logic               parity_5;
  logic signed [17:0] scaled_i_5;
  logic signed [17:0] scaled_q_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    chain_5    <= chain_4;
    parity_5   <= parity_4;
    scaled_i_5 <= 18'(({scaled_i_high_4, 8'd0} + 33'(scaled_i_low_4)) >> 15);
    scaled_q_5 <= 18'(({scaled_q_high_4, 8'd0} + 33'(scaled_q_low_4)) >> 15);
  end

  // ==========================================================================
  // Saturation into the broadcast register
  // ==========================================================================

  logic        [7:0]  limited_i;
  logic        [7:0]  limited_q;

  always_comb begin
    limited_i = scaled_i_5[7:0];
    if (scaled_i_5 > 18'sd127) begin
      limited_i = 8'h7F;
    end else if (scaled_i_5 < -18'sd128) begin
      limited_i = 8'h80;
    end
    limited_q = scaled_q_5[7:0];
    if (scaled_q_5 > 18'sd127) begin
      limited_q = 8'h7F;
    end else if (scaled_q_5 < -18'sd128) begin
      limited_q = 8'h80;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    error_chain  <= chain_5;
    error_parity <= parity_5;
    error_value  <= {limited_q, limited_i};
  end

endmodule
