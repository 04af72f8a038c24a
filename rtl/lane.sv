// ============================================================================
// lane.sv -- filter multiply-accumulate and NLMS update of one lane
// ============================================================================

module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  lane_slot,

  input  logic        filter_valid,
  input  logic [1:0]  filter_gain,
  input  logic [1:0]  filter_set,
  input  logic        update_apply,
  input  logic [1:0]  update_set,
  input  logic        update_parity,
  input  logic [1:0]  next_gain,

  input  logic [63:0] operand_data,
  input  logic        operand_valid,
  input  logic        operand_tap0,
  input  logic        operand_tap1,
  input  logic        operand_word,
  input  logic [1:0]  operand_set,

  input  logic        error_valid,
  input  logic        error_chain,
  input  logic        error_parity,
  input  logic [15:0] error_value,

  input  logic        load_request,
  input  logic [5:0]  load_addr,
  input  logic [63:0] load_data,
  output logic        load_write,

  input  logic        readback_active,
  input  logic [1:0]  readback_state,
  input  logic [4:0]  readback_index,
  input  logic        readback_room,
  output logic        readback_issue,
  output logic        readback_capture,
  output logic [63:0] coef_word,

  input  logic        sweep_busy,
  input  logic [5:0]  sweep_addr,

  output logic [18:0] power,
  output logic [35:0] sum_i,
  output logic [35:0] sum_q,
  output logic        sum_final,
  output logic        sum_chain,
  output logic        operand_loaded,
  output logic        error_loaded,
  output logic        error_loaded_chain
);

  // ==========================================================================
  // Operand sets
  // ==========================================================================

  // Set n mod 4 holds sample n. Operand t = 4 * tap + 2 * word + half, each
  // {Q, I}.
  logic [31:0] operand [4][8];

  for (genvar s = 0; s < 4; s++) begin : g_set
    for (genvar t = 0; t < 8; t++) begin : g_operand

      logic        load;
      logic [31:0] value;

      assign load = operand_valid && operand_set == 2'(s) && operand_word == t[1] && (t[2] ? operand_tap1 : operand_tap0);

      always_ff @(posedge clk) begin
        if (load) begin
          value <= operand_data[32*t[0] +: 32];
        end
      end

      assign operand[s][t] = value;

    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_loaded <= 1'b0;
    end else begin
      operand_loaded <= operand_valid;
    end
  end

  // ==========================================================================
  // Operand power
  // ==========================================================================

  logic signed [7:0]  part_top [4];
  logic signed [15:0] part_square [4];
  logic        [16:0] word_power;
  logic        [17:0] slot_power;

  for (genvar h = 0; h < 4; h++) begin : g_square
    assign part_top[h]    = operand_data[16*h+8 +: 8];
    assign part_square[h] = part_top[h] * part_top[h];
  end

  assign word_power = 17'(part_square[0]) + 17'(part_square[1]) + 17'(part_square[2]) + 17'(part_square[3]);

  // A word read once for both taps counts twice.
  always_comb begin
    slot_power = 18'd0;
    if (operand_valid && operand_tap0 && operand_tap1) begin
      slot_power = {word_power, 1'b0};
    end else if (operand_valid && (operand_tap0 || operand_tap1)) begin
      slot_power = {1'b0, word_power};
    end
  end

  // The first crossbar word of a sample arrives in lane slot 15.
  always_ff @(posedge clk) begin
    if (lane_slot == 4'd15) begin
      power <= {1'b0, slot_power};
    end else begin
      power <= power + {1'b0, slot_power};
    end
  end

  // ==========================================================================
  // Scaled errors, held per sample parity and chain
  // ==========================================================================

  logic [15:0] error_hold [2][2];

  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_hold[error_parity][error_chain] <= error_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_loaded <= 1'b0;
    end else begin
      error_loaded <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_loaded_chain <= error_chain;
  end

  // ==========================================================================
  // Slot issue
  // ==========================================================================

  logic        load_armed;
  logic        bypass_valid;
  logic [5:0]  bypass_addr;
  logic [63:0] bypass;
  logic        fetch_a;

  logic       readback_here;
  logic       bypass_hit;
  logic       capture_i;
  logic       steal_i;
  logic       spare_i;
  logic       fetch_i;
  logic       keep_i;
  logic       refresh_i;
  logic       load_i;
  logic       read_i;
  logic [1:0] read_gain_i;

  assign readback_here = readback_active && readback_room && readback_index == {1'b0, lane_slot};
  assign bypass_hit    = bypass_valid && bypass_addr == {filter_gain, lane_slot};
  assign capture_i     = readback_here && filter_valid && filter_gain == readback_state;
  assign steal_i       = readback_here && filter_valid && filter_gain != readback_state && bypass_hit;
  assign spare_i       = readback_here && !filter_valid;
  assign fetch_i       = capture_i || steal_i || spare_i;

  // In an empty frame the slot after a readback read refills the bypass
  // register from the coefficient that the next sample filters in that slot.
  // Between readbacks slot 0 of an empty frame refills it with coefficient 0
  // of the next sample whenever it holds another one.
  assign keep_i      = !readback_active && !filter_valid && !sweep_busy && lane_slot == 4'd0
                     && !(bypass_valid && bypass_addr == {next_gain, 4'd0});
  assign refresh_i   = (readback_active && !filter_valid && fetch_a && lane_slot != 4'd0) || keep_i;
  assign load_i      = load_armed && load_addr[3:0] == lane_slot;
  assign read_i      = filter_valid || fetch_i || refresh_i;
  assign read_gain_i = (steal_i || spare_i) ? readback_state : refresh_i ? next_gain : filter_gain;

  // ==========================================================================
  // Coefficient store
  // ==========================================================================

  logic        read_a;
  logic [5:0]  raddr_a;
  logic [63:0] rdata;
  logic        write_d;
  logic [5:0]  waddr_d;
  logic [63:0] wdata_d;
  logic        store_write;
  logic [5:0]  store_waddr;
  logic [63:0] store_wdata;

  // The reset sweep writes zeros straight from the frame bookkeeping.
  assign store_write = sweep_busy || write_d;
  assign store_waddr = sweep_busy ? sweep_addr : waddr_d;
  assign store_wdata = sweep_busy ? 64'd0 : wdata_d;

  coef_ram u_coef (
    .clk       (clk),
    .ren_in    (read_a),
    .raddr_in  (raddr_a),
    .rdata_out (rdata),
    .wen_in    (store_write),
    .waddr_in  (store_waddr),
    .wdata_in  (store_wdata)
  );

  // ==========================================================================
  // Stage A: read address, update operand
  // ==========================================================================

  logic        filter_a;
  logic        steal_a;
  logic        refresh_a;
  logic        load_a;
  logic [3:0]  slot_a;
  logic [1:0]  set_a;
  logic [1:0]  gain_a;
  logic [31:0] update_x_a;
  logic [15:0] update_e_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_a    <= 1'b0;
      filter_a  <= 1'b0;
      fetch_a   <= 1'b0;
      refresh_a <= 1'b0;
      load_a    <= 1'b0;
    end else begin
      read_a    <= read_i;
      filter_a  <= filter_valid;
      fetch_a   <= fetch_i;
      refresh_a <= refresh_i;
      load_a    <= load_i;
    end
  end

  always_ff @(posedge clk) begin
    raddr_a    <= {read_gain_i, lane_slot};
    steal_a    <= steal_i;
    slot_a     <= lane_slot;
    set_a      <= filter_set;
    gain_a     <= filter_gain;
    update_x_a <= (filter_valid && update_apply) ? operand[update_set][lane_slot[2:0]] : 32'd0;
    update_e_a <= (filter_valid && update_apply) ? error_hold[update_parity][lane_slot[3]] : 16'd0;
  end

  assign readback_issue = fetch_a;

  // ==========================================================================
  // Stage B: update products
  // ==========================================================================

  logic               read_b;
  logic               filter_b;
  logic               steal_b;
  logic               fetch_b;
  logic               refresh_b;
  logic               load_b;
  logic [3:0]         slot_b;
  logic [1:0]         set_b;
  logic [1:0]         gain_b;
  logic [5:0]         raddr_b;
  logic signed [23:0] update_ii_b;
  logic signed [23:0] update_qq_b;
  logic signed [23:0] update_qi_b;
  logic signed [23:0] update_iq_b;

  logic signed [7:0]  error_i_a;
  logic signed [7:0]  error_q_a;
  logic signed [15:0] update_xi_a;
  logic signed [15:0] update_xq_a;

  assign error_i_a   = update_e_a[7:0];
  assign error_q_a   = update_e_a[15:8];
  assign update_xi_a = update_x_a[15:0];
  assign update_xq_a = update_x_a[31:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_b    <= 1'b0;
      filter_b  <= 1'b0;
      fetch_b   <= 1'b0;
      refresh_b <= 1'b0;
      load_b    <= 1'b0;
    end else begin
      read_b    <= read_a;
      filter_b  <= filter_a;
      fetch_b   <= fetch_a;
      refresh_b <= refresh_a;
      load_b    <= load_a;
    end
  end

  always_ff @(posedge clk) begin
    steal_b     <= steal_a;
    slot_b      <= slot_a;
    set_b       <= set_a;
    gain_b      <= gain_a;
    raddr_b     <= raddr_a;
    update_ii_b <= error_i_a * update_xi_a;
    update_qq_b <= error_q_a * update_xq_a;
    update_qi_b <= error_q_a * update_xi_a;
    update_iq_b <= error_i_a * update_xq_a;
  end

  // ==========================================================================
  // Stage C: coefficient word, update step, filter operand
  // ==========================================================================

  logic               filter_c;
  logic               steal_c;
  logic               fetch_c;
  logic               refresh_c;
  logic               load_c;
  logic [3:0]         slot_c;
  logic [1:0]         gain_c;
  logic [5:0]         raddr_c;
  logic signed [24:0] delta_i_c;
  logic signed [24:0] delta_q_c;
  logic [31:0]        filter_x_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_c  <= 1'b0;
      fetch_c   <= 1'b0;
      refresh_c <= 1'b0;
      load_c    <= 1'b0;
    end else begin
      filter_c  <= filter_b;
      fetch_c   <= fetch_b;
      refresh_c <= refresh_b;
      load_c    <= load_b;
    end
  end

  always_ff @(posedge clk) begin
    if (read_b) begin
      coef_word <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    steal_c    <= steal_b;
    slot_c     <= slot_b;
    gain_c     <= gain_b;
    raddr_c    <= raddr_b;
    delta_i_c  <= 25'(update_ii_b) + 25'(update_qq_b);
    delta_q_c  <= 25'(update_qi_b) - 25'(update_iq_b);
    filter_x_c <= operand[set_b][slot_b[2:0]];
  end

  assign readback_capture = fetch_c;

  // A stolen read slot filters from the bypass register.
  logic [63:0]        coef_c;
  logic signed [31:0] coef_i_c;
  logic signed [31:0] coef_q_c;
  logic signed [32:0] next_i_c;
  logic signed [32:0] next_q_c;
  logic [31:0]        saturated_i_c;
  logic [31:0]        saturated_q_c;

  assign coef_c   = steal_c ? bypass : coef_word;
  assign coef_i_c = coef_c[31:0];
  assign coef_q_c = coef_c[63:32];
  assign next_i_c = 33'(coef_i_c) + (33'(delta_i_c) <<< 2);
  assign next_q_c = 33'(coef_q_c) + (33'(delta_q_c) <<< 2);

  always_comb begin
    saturated_i_c = next_i_c[31:0];
    if (next_i_c[32] != next_i_c[31]) begin
      saturated_i_c = next_i_c[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    saturated_q_c = next_q_c[31:0];
    if (next_q_c[32] != next_q_c[31]) begin
      saturated_q_c = next_q_c[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  // Filter products, split on the coefficient byte
  logic signed [15:0] filter_xi_c;
  logic signed [15:0] filter_xq_c;
  logic signed [7:0]  coef_i_high_c;
  logic signed [7:0]  coef_q_high_c;
  logic signed [8:0]  coef_i_low_c;
  logic signed [8:0]  coef_q_low_c;

  assign filter_xi_c   = filter_x_c[15:0];
  assign filter_xq_c   = filter_x_c[31:16];
  assign coef_i_high_c = coef_c[31:24];
  assign coef_q_high_c = coef_c[63:56];
  assign coef_i_low_c  = {1'b0, coef_c[23:16]};
  assign coef_q_low_c  = {1'b0, coef_c[55:48]};

  logic signed [24:0] real_high_d;
  logic signed [25:0] real_low_d;
  logic signed [24:0] imag_high_d;
  logic signed [25:0] imag_low_d;

  always_ff @(posedge clk) begin
    real_high_d <= 25'(filter_xi_c * coef_i_high_c) - 25'(filter_xq_c * coef_q_high_c);
    real_low_d  <= 26'(filter_xi_c * coef_i_low_c) - 26'(filter_xq_c * coef_q_low_c);
    imag_high_d <= 25'(filter_xi_c * coef_q_high_c) + 25'(filter_xq_c * coef_i_high_c);
    imag_low_d  <= 26'(filter_xi_c * coef_q_low_c) + 26'(filter_xq_c * coef_i_low_c);
  end

  // ==========================================================================
  // Stage D: write-back, complex product
  // ==========================================================================

  logic       filter_d;
  logic       load_d;
  logic [3:0] slot_d;

  // A load replaces the update of its write slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_d  <= 1'b0;
      filter_d <= 1'b0;
      load_d   <= 1'b0;
    end else begin
      write_d  <= filter_c || load_c;
      filter_d <= filter_c;
      load_d   <= load_c;
    end
  end

  always_ff @(posedge clk) begin
    waddr_d <= load_c ? load_addr : {gain_c, slot_c};
    wdata_d <= load_c ? load_data : {saturated_q_c, saturated_i_c};
    slot_d  <= slot_c;
  end

  assign load_write = load_d;

  logic               filter_e;
  logic [3:0]         slot_e;
  logic signed [32:0] real_e;
  logic signed [32:0] imag_e;

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_e <= 1'b0;
    end else begin
      filter_e <= filter_d;
    end
  end

  always_ff @(posedge clk) begin
    slot_e <= slot_d;
    real_e <= {real_high_d, 8'd0} + 33'(real_low_d);
    imag_e <= {imag_high_d, 8'd0} + 33'(imag_low_d);
  end

  // ==========================================================================
  // Stage E: accumulation per chain
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (filter_e && slot_e[2:0] == 3'd0) begin
      sum_i <= 36'(real_e);
      sum_q <= 36'(imag_e);
    end else if (filter_e) begin
      sum_i <= sum_i + 36'(real_e);
      sum_q <= sum_q + 36'(imag_e);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_final <= 1'b0;
    end else begin
      sum_final <= filter_e && slot_e[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    sum_chain <= slot_e[3];
  end

  // ==========================================================================
  // Load and readback bypass
  // ==========================================================================

  // A load is armed for the frame that begins next.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_armed <= 1'b0;
    end else if (load_d) begin
      load_armed <= 1'b0;
    end else if (lane_slot == 4'd15 && load_request) begin
      load_armed <= 1'b1;
    end
  end

  // During a readback the bypass register follows every write of the
  // coefficient index that readback fetches next, and is dropped when that
  // index moves on. Between readbacks it holds coefficient 0 of the next
  // sample, so a readback whose first read slot falls in a filter frame can
  // take it at once. It then follows the writes of that coefficient and of
  // the one it holds, so it is never stale. The reset sweep clears the store
  // behind it.
  logic [3:0] index_next;
  logic [3:0] index_seen;
  logic       write_capture;

  assign index_next = readback_active ? readback_index[3:0] : 4'd0;
  assign write_capture = write_d && (readback_active ? waddr_d[3:0] == readback_index[3:0]
                                                     : waddr_d == {next_gain, 4'd0} || (bypass_valid && waddr_d == bypass_addr));

  always_ff @(posedge clk) begin
    if (rst) begin
      index_seen   <= 4'd0;
      bypass_valid <= 1'b0;
    end else begin
      index_seen <= index_next;
      if (sweep_busy) begin
        bypass_valid <= 1'b0;
      end else if (write_capture || refresh_c) begin
        bypass_valid <= 1'b1;
      end else if (index_next != index_seen) begin
        bypass_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_capture) begin
      bypass      <= wdata_d;
      bypass_addr <= waddr_d;
    end else if (refresh_c) begin
      bypass      <= coef_word;
      bypass_addr <= raddr_c;
    end
  end

endmodule
