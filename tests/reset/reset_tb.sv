// ============================================================================
// reset_tb.sv -- reset entry, sweep and release in four states
// ============================================================================

module reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  real period_ns = 1.01725;

`ifndef SPUR_LANES
`define SPUR_LANES 6
`endif
  localparam int LANES        = `SPUR_LANES;
  localparam int RESET_CYCLES = 8;
  localparam int SYNC_CYCLES  = 2;
  localparam int SWEEP_CYCLES = 64;
  localparam int MAX_CYCLES   = 40000;

  localparam logic [31:0] RESTART    = 32'hc580_0000;
  localparam logic [31:0] LOAD_LANE0 = 32'hc560_0003;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  logic        clk   = 1'b0;
  logic        rst_n = 1'b1;

  logic [63:0] rx_tdata     = '0;
  logic        rx_tvalid    = 1'b0;
  logic        rx_tready;
  logic [31:0] ref_tdata    = '0;
  logic        ref_tuser    = 1'b0;
  logic        ref_tlast    = 1'b0;
  logic        ref_tvalid   = 1'b0;
  logic        ref_tready;
  logic [63:0] clean_tdata;
  logic        clean_tuser;
  logic        clean_tlast;
  logic        clean_tvalid;
  logic        clean_tready = 1'b1;
  logic        scan_en      = 1'b0;
  logic [63:0] scan_in      = '0;
  logic [63:0] scan_out;

  spur_canceller dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_tdata     (rx_tdata),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .ref_tdata    (ref_tdata),
    .ref_tuser    (ref_tuser),
    .ref_tlast    (ref_tlast),
    .ref_tvalid   (ref_tvalid),
    .ref_tready   (ref_tready),
    .clean_tdata  (clean_tdata),
    .clean_tuser  (clean_tuser),
    .clean_tlast  (clean_tlast),
    .clean_tvalid (clean_tvalid),
    .clean_tready (clean_tready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    longint edges;
    edges = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edges++;
      #(real'(edges) * period_ns / 2.0 - $realtime) clk = ~clk;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int          errors;
  longint      cycle;
  int          low_edges;
  longint      since_rise;
  bit          reset_acted;
  bit          synced;
  int          packet_beats;
  logic [31:0] packet_header;
  logic [63:0] expected_clean[$];
  int          clean_seen;
  int          readback_seen;
  int          resets_checked;
  string       phase = "start";

  task automatic fail(string message);
    errors++;
    $error("%0.3f ns, %s: %s", $realtime, phase, message);
  endtask

  always @(posedge clk) begin : monitor
    cycle++;

    // Reset phases
    if (rst_n !== 1'b1) begin
      low_edges++;
      since_rise = 0;
      synced = 1'b0;
      packet_beats = 0;
      expected_clean.delete();
      if (low_edges > SYNC_CYCLES) reset_acted = 1'b1;
    end else begin
      low_edges = 0;
      if (since_rise < 1000000) since_rise++;
    end

    // Control outputs known from the first edge at which the reset has cleared the registers
    if (reset_acted && (rst_n === 1'b1 || low_edges > SYNC_CYCLES + 1)) begin
      if ($isunknown({rx_tready, ref_tready, clean_tvalid, clean_tuser, clean_tlast}))
        fail($sformatf("unknown control output (rx_tready %b ref_tready %b clean_tvalid %b clean_tuser %b clean_tlast %b)",
                       rx_tready, ref_tready, clean_tvalid, clean_tuser, clean_tlast));
      if (clean_tvalid === 1'b1 && $isunknown(clean_tdata))
        fail($sformatf("unknown clean_tdata %h", clean_tdata));
    end

    // Ready and valid low in reset and sweep
    if (reset_acted && ((rst_n !== 1'b1 && low_edges > SYNC_CYCLES) ||
                        (rst_n === 1'b1 && since_rise <= SYNC_CYCLES + SWEEP_CYCLES))) begin
      if (rx_tready !== 1'b0 || ref_tready !== 1'b0 || clean_tvalid !== 1'b0)
        fail($sformatf("handshake output not low in reset or sweep (rx_tready %b ref_tready %b clean_tvalid %b)",
                       rx_tready, ref_tready, clean_tvalid));
    end

    // Access in the first cycle after the sweep
    if (reset_acted && rst_n === 1'b1 && since_rise == SYNC_CYCLES + SWEEP_CYCLES + 1) begin
      resets_checked++;
      if (!(rx_tvalid || ref_tvalid) || (rx_tvalid && rx_tready !== 1'b1) || (ref_tvalid && ref_tready !== 1'b1))
        fail($sformatf("access in the first cycle after the sweep not accepted (rx %b/%b ref %b/%b)",
                       rx_tvalid, rx_tready, ref_tvalid, ref_tready));
    end

    // Traffic after reset, with zero coefficients the cleaned sample is the receive beat
    if (rst_n === 1'b1 && reset_acted) begin
      if (clean_tvalid === 1'b1 && clean_tready) begin
        if (clean_tuser === 1'b0) begin
          clean_seen++;
          if (!synced) fail($sformatf("cleaned sample while unsynchronized (%016h)", clean_tdata));
          else if (expected_clean.size() == 0) fail($sformatf("extra cleaned sample %016h", clean_tdata));
          else begin
            if (clean_tdata !== expected_clean[0] || clean_tlast !== 1'b1)
              fail($sformatf("cleaned sample: expected %016h, got %016h tlast %b",
                             expected_clean[0], clean_tdata, clean_tlast));
            void'(expected_clean.pop_front());
          end
        end else begin
          readback_seen++;
          if (clean_tdata !== 64'h0)
            fail($sformatf("readback word %0d after reset: expected 0, got %016h", readback_seen, clean_tdata));
        end
      end
      if (rx_tvalid && rx_tready === 1'b1 && synced) expected_clean.push_back(rx_tdata);
      if (ref_tvalid && ref_tready === 1'b1 && ref_tuser) begin
        if (packet_beats == 0) packet_header = ref_tdata;
        packet_beats++;
        if (ref_tlast) begin
          if (packet_beats == 1 && packet_header == RESTART) synced = 1'b1;
          packet_beats = 0;
        end
      end
    end

    if (cycle > MAX_CYCLES) begin
      fail("cycle limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int unsigned random_state = 32'h2f6b_1d93;
  int          rx_sent;
  int          ref_samples_sent;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic send_ref(logic user, logic last, logic [31:0] data);
    ref_tdata  = data;
    ref_tuser  = user;
    ref_tlast  = last;
    ref_tvalid = 1'b1;
    do @(posedge clk); while (ref_tready !== 1'b1);
    @(negedge clk);
    ref_tvalid = 1'b0;
  endtask

  task automatic send_rx(logic [63:0] data);
    rx_tdata  = data;
    rx_tvalid = 1'b1;
    do @(posedge clk); while (rx_tready !== 1'b1);
    @(negedge clk);
    rx_tvalid = 1'b0;
    rx_sent++;
  endtask

  // The reference source keeps at most two samples ahead of the receive beats.
  task automatic stream(int samples);
    int rx_start = rx_sent;
    fork
      repeat (samples) send_rx({next_random(), next_random()});
      for (int i = 1; i <= samples; i++) begin
        while (i > rx_sent - rx_start + 2) @(negedge clk);
        send_ref(1'b0, 1'b0, next_random() & 32'h03ff_ffff);
      end
    join
  endtask

  task automatic restart();
    repeat (4) @(negedge clk);
    send_ref(1'b1, 1'b1, RESTART);
    repeat (4) @(negedge clk);
  endtask

  task automatic readback(logic [2:0] lane, logic [1:0] state);
    int start = readback_seen;
    send_ref(1'b1, 1'b1, {8'hc5, 4'd7, 1'b0, lane, 14'd0, state});
    while (readback_seen < start + 16 && cycle < MAX_CYCLES) @(negedge clk);
  endtask

  task automatic drain();
    while (expected_clean.size() != 0 && cycle < MAX_CYCLES) @(negedge clk);
    repeat (80) @(negedge clk);
  endtask

  task automatic hold_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Hold reset for its minimum length, then offer a beat on each input from
  // the release on. The monitor checks that both are taken in the first cycle
  // after the sweep.
  task automatic pulse_reset(logic ref_user, logic ref_last, logic [31:0] ref_data);
    hold_reset();
    rx_tdata   = {next_random(), next_random()};
    rx_tvalid  = 1'b1;
    ref_tdata  = ref_data;
    ref_tuser  = ref_user;
    ref_tlast  = ref_last;
    ref_tvalid = 1'b1;
    fork
      begin
        do @(posedge clk); while (rx_tready !== 1'b1);
        @(negedge clk);
        rx_tvalid = 1'b0;
      end
      begin
        do @(posedge clk); while (ref_tready !== 1'b1);
        @(negedge clk);
        ref_tvalid = 1'b0;
      end
    join
  endtask

  task automatic traffic_check(int samples);
    int clean_start = clean_seen;
    restart();
    stream(samples);
    drain();
    if (clean_seen - clean_start != samples)
      fail($sformatf("%0d cleaned samples after restart, expected %0d", clean_seen - clean_start, samples));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : main
    repeat (5) @(negedge clk);

    // From the start state. Assertions inside the block may fire before this
    // first reset has acted, so the release time is printed for the runner.
    phase = "reset from the start state";
    fork
      pulse_reset(1'b0, 1'b0, next_random() & 32'h03ff_ffff);
      begin
        @(posedge rst_n);
        $display("reset bench: first reset released at %0d ps", longint'($realtime * 1000.0));
      end
    join
    traffic_check(6);
    readback(3'd0, 2'd0);
    readback(3'(LANES - 1), 2'd3);

    // Receive beat held across reset, at several frame phases
    for (int offset = 0; offset < 4; offset++) begin
      phase = $sformatf("reset in traffic, offset %0d", offset);
      restart();
      fork
        stream(10);
        begin
          repeat (40 + 5 * offset) @(negedge clk);
          if (rx_tvalid !== 1'b1) fail("no receive beat offered when reset starts");
          hold_reset();
        end
      join
      traffic_check(4);
    end

    // Load packet cut by reset, its last beat offered after the sweep must not act
    phase = "reset inside a load packet";
    restart();
    send_ref(1'b1, 1'b0, LOAD_LANE0);
    send_ref(1'b1, 1'b0, 32'h0100_0000);
    pulse_reset(1'b1, 1'b1, 32'h0000_0001);
    traffic_check(4);
    readback(3'd0, 2'd0);

    // Output stalled across reset
    phase = "reset with the output stalled";
    restart();
    clean_tready = 1'b0;
    stream(6);
    repeat (100) @(negedge clk);
    if (clean_tvalid !== 1'b1) fail("no cleaned sample waiting before the reset");
    pulse_reset(1'b0, 1'b0, next_random() & 32'h03ff_ffff);
    clean_tready = 1'b1;
    traffic_check(4);

    // Idle, root clock gates closed
    phase = "reset from idle";
    restart();
    stream(4);
    drain();
    repeat (300) @(negedge clk);
    pulse_reset(1'b0, 1'b0, next_random() & 32'h03ff_ffff);
    traffic_check(6);
    readback(3'd2, 2'd1);

    // Summary
    if (resets_checked != 8) fail($sformatf("%0d of 8 resets reached the end of the sweep", resets_checked));
    $display("reset bench: %0d resets, %0d cleaned samples, %0d readback words, %0d errors",
             resets_checked, clean_seen, readback_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
