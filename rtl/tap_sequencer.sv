// ============================================================================
// tap_sequencer.sv -- bank schedule, addresses and operand tags of the taps
// ============================================================================

module tap_sequencer #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [3:0]          frame_slot,
  input  logic                sample_start,
  input  logic [LANES*20-1:0] sample_taps,
  input  logic                sample_restart,

  output logic [LANES*8-1:0]  port_addr,
  output logic [LANES-1:0]    port_read,
  output logic [LANES-1:0]    port_valid,
  output logic [7:0]          write_addr,
  output logic                write_enable,
  output logic                write_word,
  output logic [2:0]          rotation,

  output logic [LANES*3-1:0]  xbar_select,
  output logic [LANES-1:0]    xbar_load,
  output logic [LANES-1:0]    xbar_zero,

  output logic [LANES-1:0]    operand_valid,
  output logic [LANES-1:0]    operand_tap0,
  output logic [LANES-1:0]    operand_tap1,
  output logic [LANES-1:0]    operand_word,
  output logic [1:0]          operand_set
);

  // The writer is the port after the last lane.
  localparam logic [2:0] WRITER = 3'(LANES);

  // --------------------------------------------------------------------------
  // Write pointer and fill count
  // --------------------------------------------------------------------------

  logic [9:0]  position;
  logic [10:0] fill;
  logic        active;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      fill     <= '0;
    end else if (sample_start) begin
      position <= position + 10'd1;
      if (sample_restart) begin
        fill <= 11'd1;
      end else if (fill != 11'd1024) begin
        fill <= fill + 11'd1;
      end
    end
  end

  // Schedule of the sample in its operand frame
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (sample_start) begin
      active <= 1'b1;
    end else if (frame_slot == 4'd0) begin
      active <= 1'b0;
    end
  end

  // Sequencer slot s is held in the address registers while frame_slot is
  // s + 2, so the slot computed now is frame_slot - 1.
  logic [3:0] slot_next;

  assign slot_next = frame_slot - 4'd1;

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  logic [7:0] writer_addr;
  logic [2:0] writer_slot0;
  logic [2:0] writer_slot1;
  logic [1:0] sample_set;
  logic       writer_hit0;
  logic       writer_hit1;

  always_ff @(posedge clk) begin
    if (sample_start) begin
      writer_addr  <= position[9:2];
      writer_slot0 <= {position[1:0], 1'b0} - WRITER;
      writer_slot1 <= {position[1:0], 1'b1} - WRITER;
      sample_set   <= position[1:0];
    end
  end

  assign writer_hit0 = active && slot_next == {1'b0, writer_slot0};
  assign writer_hit1 = active && slot_next == {1'b0, writer_slot1};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= writer_hit0 || writer_hit1;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= writer_hit1;
    write_addr <= writer_addr;
    rotation   <= slot_next[2:0];
  end

  // --------------------------------------------------------------------------
  // Shared pipeline to the crossbar and the lanes
  // --------------------------------------------------------------------------

  logic [2:0] rotation_b;
  logic [2:0] rotation_c;
  logic [1:0] set_a;
  logic [1:0] set_b;
  logic [1:0] set_c;
  logic [1:0] set_d;

  always_ff @(posedge clk) begin
    rotation_b  <= rotation;
    rotation_c  <= rotation_b;
    set_a       <= sample_set;
    set_b       <= set_a;
    set_c       <= set_b;
    set_d       <= set_c;
    operand_set <= set_d;
  end

  // --------------------------------------------------------------------------
  // Lane ports
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_port

    localparam logic [2:0] PORT = 3'(l);

    // Candidate reads of the new sample
    logic [9:0] delay0;
    logic [9:0] delay1;
    logic [9:0] source0;
    logic [9:0] source1;
    logic       collide;
    logic       second0;
    logic       second1;

    assign delay0  = sample_taps[20*l +: 10];
    assign delay1  = sample_taps[20*l+10 +: 10];
    assign source0 = position - delay0;
    assign source1 = position - delay1;
    assign collide = delay0[1:0] == delay1[1:0];

    // Taps in different bank pairs both read at the second meeting. Taps on
    // one bank pair split the two meetings, and a tap of delay 0 always takes
    // the second one, after the writer has stored the sample.
    assign second0 = !collide || delay0 == delay1 || delay0 == 10'd0;
    assign second1 = !collide || delay0 != 10'd0;

    logic [7:0] addr0;
    logic [7:0] addr1;
    logic [3:0] slot00;
    logic [3:0] slot01;
    logic [3:0] slot10;
    logic [3:0] slot11;
    logic       zero0;
    logic       zero1;
    logic       same;

    always_ff @(posedge clk) begin
      if (sample_start) begin
        addr0  <= source0[9:2];
        addr1  <= source1[9:2];
        slot00 <= {second0, {source0[1:0], 1'b0} - PORT};
        slot01 <= {second0, {source0[1:0], 1'b1} - PORT};
        slot10 <= {second1, {source1[1:0], 1'b0} - PORT};
        slot11 <= {second1, {source1[1:0], 1'b1} - PORT};
        zero0  <= sample_restart ? delay0 != 10'd0 : {1'b0, delay0} > fill;
        zero1  <= sample_restart ? delay1 != 10'd0 : {1'b0, delay1} > fill;
        same   <= delay0 == delay1;
      end
    end

    // Slot match
    logic hit00;
    logic hit01;
    logic hit10;
    logic hit11;
    logic tap0_hit;
    logic tap1_hit;

    assign hit00    = active && slot00 == slot_next;
    assign hit01    = active && slot01 == slot_next;
    assign hit10    = active && !same && slot10 == slot_next;
    assign hit11    = active && !same && slot11 == slot_next;
    assign tap0_hit = hit00 || hit01;
    assign tap1_hit = hit10 || hit11;

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(hit00 && (hit01 || hit10 || hit11)));
        assert (!(hit01 && (hit10 || hit11)));
        assert (!(hit10 && hit11));
      end
    end

    // Address stage
    logic valid_a;
    logic read_a;
    logic zero_a;
    logic tap0_a;
    logic tap1_a;
    logic word_a;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_a <= 1'b0;
        read_a  <= 1'b0;
      end else begin
        valid_a <= tap0_hit || tap1_hit;
        read_a  <= tap1_hit ? !zero1 : tap0_hit && !zero0;
      end
    end

    always_ff @(posedge clk) begin
      port_addr[8*l +: 8] <= tap1_hit ? addr1 : addr0;
      zero_a              <= tap1_hit ? zero1 : zero0;
      tap0_a              <= tap0_hit;
      tap1_a              <= tap1_hit || (tap0_hit && same);
      word_a              <= hit01 || hit11;
    end

    assign port_valid[l] = valid_a;
    assign port_read[l]  = read_a;

    // Bank address, SRAM and bank data stages
    logic valid_b;
    logic valid_c;
    logic zero_b;
    logic zero_c;
    logic tap0_b;
    logic tap0_c;
    logic tap0_d;
    logic tap1_b;
    logic tap1_c;
    logic tap1_d;
    logic word_b;
    logic word_c;
    logic word_d;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_b          <= 1'b0;
        valid_c          <= 1'b0;
        xbar_load[l]     <= 1'b0;
        operand_valid[l] <= 1'b0;
      end else begin
        valid_b          <= valid_a;
        valid_c          <= valid_b;
        xbar_load[l]     <= valid_c;
        operand_valid[l] <= xbar_load[l];
      end
    end

    always_ff @(posedge clk) begin
      zero_b                <= zero_a;
      zero_c                <= zero_b;
      xbar_zero[l]          <= zero_c;
      xbar_select[3*l +: 3] <= rotation_c + PORT;
      tap0_b                <= tap0_a;
      tap0_c                <= tap0_b;
      tap0_d                <= tap0_c;
      operand_tap0[l]       <= tap0_d;
      tap1_b                <= tap1_a;
      tap1_c                <= tap1_b;
      tap1_d                <= tap1_c;
      operand_tap1[l]       <= tap1_d;
      word_b                <= word_a;
      word_c                <= word_b;
      word_d                <= word_c;
      operand_word[l]       <= word_d;
    end

  end

endmodule
