// ============================================================================
// spur_canceller_tb.sv -- self-checking top-level testbench of the canceller
// ============================================================================

module spur_canceller_tb;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       case_name;
`ifndef SPUR_CASE_DIR
`define SPUR_CASE_DIR "tests/cases"
`endif
  string       case_dir     = `SPUR_CASE_DIR;
  int unsigned stall        = 0;
  int unsigned seed         = 1;
  real         period_ns    = 1.01725;

`ifndef SPUR_LANES
`define SPUR_LANES 6
`endif
  localparam int LANES          = `SPUR_LANES;
  localparam int SWEEP_CYCLES   = 64;
  localparam int SYNC_CYCLES    = 2;
  localparam int BARRIER_WAIT   = 64;
  localparam int QUIET_CYCLES   = 96;
  localparam int STUCK_CYCLES   = 5000;
  localparam int MAX_CYCLES     = 4000000;
  localparam int MAX_ERRORS     = 8;
  localparam int MIN_SUSTAINED  = 8;
  localparam int FRAME_CYCLES   = 16;
  localparam int PACE_START     = 2 * FRAME_CYCLES;
  localparam int PACE_STEP      = FRAME_CYCLES + 2;
  localparam int GAIN_WINDOW    = 6 * FRAME_CYCLES;

  // Lane timing seen at the ports, counted in cycles since rst_n rose. The
  // frame counter starts with the cycle after the release, and a lane frame
  // starts 7 cycles into each counter frame. A load of slot k is written 4
  // cycles after lane slot k, and ref_tready rises 2 cycles after the write.
  // A cleaned sample leaves 26 cycles after its filter frame starts.
  localparam int FRAME_ORIGIN   = SYNC_CYCLES + 1;
  localparam int LANE_LAG       = 7;
  localparam int WRITE_LAG      = 4;
  localparam int READY_LAG      = 2;
  localparam int CLEAN_LAG      = 26;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  logic        clk   = 1'b0;
  logic        rst_n = 1'b0;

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

  // Edges are placed on absolute times, so rounding to the time precision
  // never accumulates into the period.
  initial begin
    longint edges = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      edges++;
      #(real'(edges) * period_ns / 2.0 - $realtime) clk = ~clk;
    end
  end

  // ==========================================================================
  // Case contents
  // ==========================================================================

  typedef enum {STEP_RX, STEP_REF, STEP_BARRIER, STEP_GAP, STEP_RESET} step_kind_t;

  typedef struct {
    step_kind_t  kind;
    logic [63:0] data;
    logic        user;
    logic        last;
    int          count;
  } step_t;

  typedef struct {
    logic        user;
    logic        last;
    logic        known;
    logic [63:0] data;
  } beat_t;

  step_t   steps[$];
  beat_t   expect_clean[$];
  beat_t   expect_readback[$];
  int      barrier_clean[$];
  int      barrier_readback[$];
  int      stim_barriers;

  // ==========================================================================
  // Checker state
  // ==========================================================================

  int      errors;
  longint  cycle;
  longint  stuck;
  int      clean_count;
  int      readback_count;
  longint  clean_cycle[$];
  bit      waiting_on_dut;
  bit      synced;
  bit      reset_acted;
  int      low_edges;
  longint  since_rise;
  int      packet_beats;
  logic [31:0] packet_header;
  bit      pace_active;
  longint  pace_deadline;
  longint  pace_start;
  int      pace_word;
  int      pace_state;
  int      pace_credit;
  longint  pace_credit_end;
  int      gain_state;

  bit      load_watch;
  longint  load_apply;
  longint  load_write;
  int      load_lane;
  int      load_address;

  int      rx_segment_accepted;
  bit      rx_segment_done;
  bit      rx_go;
  bit      ref_go;
  beat_t   segment_rx[$];
  beat_t   segment_ref[$];

  bit          prologue;
  bit          prologue_values;
  bit          hold_clean;
  bit          traffic_reset_armed;
  logic [63:0] prologue_clean[$];
  logic [63:0] prologue_readback[$];
  logic [63:0] prologue_coef[LANES][64];
  int          prologue_clean_count;
  int          prologue_readback_count;

  bit          replace_active;
  longint      replace_clean[$];
  logic [63:0] replace_words[$];
  longint      replace_frame;

  real     idle_start_ns = -1.0;
  real     idle_end_ns   = -1.0;

  int unsigned rx_random;
  int unsigned ref_random;
  int unsigned clean_random;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      finish_run();
    end
  endtask

  // ==========================================================================
  // Case file reader
  // ==========================================================================

  function automatic bit comment_or_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_stimulus(string path);
    int          file;
    string       line;
    string       token;
    int          fields;
    int          user;
    int          last;
    int          count;
    logic [63:0] value;
    step_t       step;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (comment_or_blank(line)) continue;
      fields = $sscanf(line, "%s", token);
      step = '{kind: STEP_RX, data: '0, user: 1'b0, last: 1'b0, count: 0};
      if (token == "R") begin
        fields = $sscanf(line, "%s %h", token, value);
        step.kind = STEP_RX;
        step.data = value;
        if (fields != 2) fail($sformatf("bad line in %s: %s", path, line));
      end else if (token == "F") begin
        fields = $sscanf(line, "%s %d %d %h", token, user, last, value);
        step.kind = STEP_REF;
        step.user = user[0];
        step.last = last[0];
        step.data = {32'h0, value[31:0]};
        if (fields != 4) fail($sformatf("bad line in %s: %s", path, line));
      end else if (token == "B") begin
        step.kind = STEP_BARRIER;
        stim_barriers++;
      end else if (token == "G" || token == "X") begin
        fields = $sscanf(line, "%s %d", token, count);
        step.kind  = (token == "G") ? STEP_GAP : STEP_RESET;
        step.count = count;
        if (fields != 2 || count < 0) fail($sformatf("bad line in %s: %s", path, line));
        if (token == "X" && count < 8) fail($sformatf("reset shorter than 8 cycles in %s: %s", path, line));
      end else begin
        fail($sformatf("unknown line in %s: %s", path, line));
        continue;
      end
      steps.push_back(step);
    end
    $fclose(file);
  endtask

  task automatic read_expected(string path);
    int          file;
    string       line;
    string       token;
    string       word;
    int          fields;
    int          last;
    logic [63:0] value;
    beat_t       beat;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (comment_or_blank(line)) continue;
      fields = $sscanf(line, "%s", token);
      if (token == "C") begin
        fields = $sscanf(line, "%s %h", token, value);
        beat = '{user: 1'b0, last: 1'b1, known: 1'b1, data: value};
        if (fields != 2) fail($sformatf("bad line in %s: %s", path, line));
        expect_clean.push_back(beat);
      end else if (token == "K") begin
        fields = $sscanf(line, "%s %d %s", token, last, word);
        beat = '{user: 1'b1, last: last[0], known: 1'b0, data: '0};
        if (fields != 3) fail($sformatf("bad line in %s: %s", path, line));
        if (word != "-") begin
          fields = $sscanf(word, "%h", value);
          beat.known = 1'b1;
          beat.data  = value;
        end
        expect_readback.push_back(beat);
      end else if (token == "B") begin
        barrier_clean.push_back(expect_clean.size());
        barrier_readback.push_back(expect_readback.size());
      end else begin
        fail($sformatf("unknown line in %s: %s", path, line));
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Stall patterns
  // ==========================================================================

  // A private generator keeps the stall pattern equal in every simulator and
  // independent of how the simulator seeds its own random functions.
  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int valid_gap(ref int unsigned state);
    int unsigned pick;
    if (stall == 0 || prologue) return 0;
    pick = next_random(state) % 100;
    if (pick < 60) return 0;
    if (pick < 70) return 1;
    if (pick < 78) return 2;
    if (pick < 84) return 16;
    if (pick < 89) return 32;
    if (pick < 97) return 20 + int'(next_random(state) % 20);
    return 100 + int'(next_random(state) % 200);
  endfunction

  function automatic int ready_low(ref int unsigned state);
    int unsigned pick;
    pick = next_random(state) % 100;
    if (pick < 35) return 1;
    if (pick < 60) return 2;
    if (pick < 90) return 20 + int'(next_random(state) % 20);
    if (pick < 95) return 32;
    return 100 + int'(next_random(state) % 100);
  endfunction

  // ==========================================================================
  // Cleaned stream sink
  // ==========================================================================

  initial begin : clean_sink
    int low;
    forever begin
      @(negedge clk);
      clean_tready = !hold_clean;
      if (stall != 0 && next_random(clean_random) % 32 == 0) begin
        low = ready_low(clean_random);
        clean_tready = 1'b0;
        repeat (low) @(negedge clk);
        clean_tready = !hold_clean;
      end
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  logic        last_rst_n;
  logic [63:0] last_rx_tdata;
  logic        last_rx_tvalid;
  logic        last_rx_tready;
  logic [34:0] last_ref_beat;
  logic        last_ref_tvalid;
  logic        last_ref_tready;
  logic [65:0] last_clean_beat;
  logic        last_clean_tvalid;
  logic        last_clean_tready;

  task automatic check_prologue_beat();
    if (!clean_tuser) begin
      if (!prologue_values) return;
      if (prologue_clean.size() == 0)
        fail($sformatf("self-test: extra cleaned sample %016h", clean_tdata));
      else if (clean_tdata !== prologue_clean[0] || clean_tlast !== 1'b1)
        fail($sformatf("self-test: cleaned sample expected %016h tlast 1, got %016h tlast %b",
                       prologue_clean[0], clean_tdata, clean_tlast));
      if (prologue_clean.size() != 0) void'(prologue_clean.pop_front());
      prologue_clean_count++;
    end else begin
      if (prologue_readback.size() == 0)
        fail($sformatf("self-test: extra readback word %016h", clean_tdata));
      else if (clean_tdata !== prologue_readback[0] || clean_tlast !== (prologue_readback.size() % 16 == 1))
        fail($sformatf("self-test: readback word expected %016h tlast %b, got %016h tlast %b",
                       prologue_readback[0], prologue_readback.size() % 16 == 1, clean_tdata, clean_tlast));
      if (prologue_readback.size() != 0) void'(prologue_readback.pop_front());
      prologue_readback_count++;
    end
  endtask

  task automatic check_clean_beat();
    beat_t expected;
    if (prologue && replace_active) begin
      if (clean_tuser) replace_words.push_back(clean_tdata);
      else replace_clean.push_back(cycle);
      return;
    end
    if (prologue) begin
      check_prologue_beat();
      return;
    end
    if (!clean_tuser) begin
      if (clean_count >= expect_clean.size()) begin
        fail($sformatf("extra cleaned sample %016h", clean_tdata));
        return;
      end
      expected = expect_clean[clean_count];
      if (clean_tlast !== 1'b1 || clean_tdata !== expected.data)
        fail($sformatf("cleaned sample %0d: expected %016h tlast 1, got %016h tlast %b",
                       clean_count, expected.data, clean_tdata, clean_tlast));
      clean_cycle.push_back(cycle);
      clean_count++;
    end else begin
      if (readback_count >= expect_readback.size()) begin
        fail($sformatf("extra readback word %016h tlast %b", clean_tdata, clean_tlast));
        return;
      end
      expected = expect_readback[readback_count];
      if (clean_tlast !== expected.last || (expected.known && clean_tdata !== expected.data))
        fail($sformatf("readback word %0d: expected %s tlast %b, got %016h tlast %b",
                       readback_count,
                       expected.known ? $sformatf("%016h", expected.data) : "any",
                       expected.last, clean_tdata, clean_tlast));
      readback_count++;
    end
  endtask

  // A load is written at its write slot in the first lane frame that starts
  // two or more cycles after the application, which is the cycle after the
  // last beat.
  task automatic watch_load();
    int phase;
    load_watch        = 1'b1;
    load_apply        = cycle + 1;
    load_lane         = packet_header[19:16];
    load_address      = packet_header[5:0];
    phase             = int'((since_rise + 3 - FRAME_ORIGIN - LANE_LAG) % FRAME_CYCLES);
    load_write        = cycle + 3 + (FRAME_CYCLES - phase) % FRAME_CYCLES + load_address % FRAME_CYCLES + WRITE_LAG;
  endtask

  task automatic follow_packets();
    bit marked;
    if (!ref_tuser) return;
    if (packet_beats == 0) packet_header = ref_tdata;
    packet_beats++;
    if (ref_tlast) begin
      marked = packet_header[31:24] == 8'hc5;
      if (packet_beats == 1 && marked && packet_header[23:20] == 4'd8)
        synced = 1'b1;
      if (packet_beats == 1 && marked && packet_header[23:20] == 4'd2) begin
        if (pace_active && pace_state != gain_state && pace_state != packet_header[1:0]) begin
          pace_credit     = FRAME_CYCLES;
          pace_credit_end = cycle + GAIN_WINDOW;
        end
        gain_state = packet_header[1:0];
      end
      if (packet_beats == 3 && marked && packet_header[23:20] == 4'd6 && packet_header[19:16] < LANES)
        watch_load();
      if (packet_beats == 1 && marked && packet_header[23:20] == 4'd7 &&
          packet_header[19:16] < LANES && stall == 0 && !pace_active) begin
        pace_active   = 1'b1;
        pace_word     = 0;
        pace_deadline = cycle + PACE_START;
        pace_start    = cycle;
        pace_state    = packet_header[1:0];
        pace_credit   = 0;
      end
      packet_beats = 0;
    end
  endtask

  // ref_tready is already low in the application cycle, so that no beat is
  // taken before the write, and stays low until the load is written. It
  // rises right after the write, because the last beat of the LOAD found
  // room in the reference buffer and no sample can arrive while it waits.
  task automatic check_load_ready();
    if (!load_watch) return;
    if (cycle >= load_apply && cycle < load_write + READY_LAG && ref_tready !== 1'b0) begin
      fail($sformatf("LOAD lane %0d address %0d: ref_tready high %0d cycles before its write slot",
                     load_lane, load_address, load_write + READY_LAG - cycle));
      load_watch = 1'b0;
    end else if (cycle == load_write + READY_LAG) begin
      if (ref_tready !== 1'b1)
        fail($sformatf("LOAD lane %0d address %0d: ref_tready still low after its write slot",
                       load_lane, load_address));
      load_watch = 1'b0;
    end
  endtask

  // Readback pace, checked in runs without stalls. The first word leaves
  // within the two-frame start-up, and every later word within one frame of
  // the previous one or of the end of the start-up. The step allows one
  // cycle more because word k is read in lane slot k, and one more for a
  // cleaned sample that goes out first. Cycles in which the sink holds
  // clean_tready low do not count. A SET_GAIN during the readback of a state
  // that is inactive before and after it may delay one word by one frame,
  // within six frames of the packet, because the lane refills its bypass.
  task automatic check_readback_pace(bit word_fire);
    if (!pace_active) return;
    if (word_fire) begin
      if (cycle > pace_deadline)
        fail($sformatf("readback word %0d left %0d cycles late", pace_word, cycle - pace_deadline));
      pace_word++;
      pace_deadline = ((cycle > pace_start + PACE_START) ? cycle : pace_start + PACE_START) + PACE_STEP;
      if (clean_tlast === 1'b1) pace_active = 1'b0;
    end else if (cycle > pace_deadline && pace_credit > 0 && cycle <= pace_credit_end) begin
      pace_deadline += pace_credit;
      pace_credit    = 0;
    end else if (cycle > pace_deadline) begin
      fail($sformatf("readback word %0d not returned in time", pace_word));
      pace_active = 1'b0;
    end else if (clean_tready !== 1'b1) begin
      pace_deadline++;
    end
  endtask

  always @(posedge clk) begin : monitor
    bit rx_fire;
    bit ref_fire;
    bit clean_fire;
    bit settled;

    cycle++;
    rx_fire    = rst_n && rx_tvalid && rx_tready;
    ref_fire   = rst_n && ref_tvalid && ref_tready;
    clean_fire = rst_n && clean_tvalid && clean_tready;

    // Reset phases
    if (!rst_n) begin
      low_edges++;
      since_rise = 0;
      synced = 1'b0;
      packet_beats = 0;
      pace_active = 1'b0;
      load_watch = 1'b0;
      gain_state = 0;
      if (low_edges > SYNC_CYCLES) reset_acted = 1'b1;
    end else begin
      low_edges = 0;
      if (since_rise < 1000000) since_rise++;
    end

    // Ready and valid held low in reset and sweep
    if (reset_acted && ((!rst_n && low_edges > SYNC_CYCLES) ||
                        (rst_n && since_rise <= SYNC_CYCLES + SWEEP_CYCLES))) begin
      if (rx_tready !== 1'b0 || ref_tready !== 1'b0 || clean_tvalid !== 1'b0)
        fail($sformatf("handshake output high in reset or sweep (rx_tready %b ref_tready %b clean_tvalid %b)",
                       rx_tready, ref_tready, clean_tvalid));
    end

    // Access in the first cycle after the sweep
    if (reset_acted && rst_n && since_rise == SYNC_CYCLES + SWEEP_CYCLES + 1) begin
      if (!(rx_tvalid || ref_tvalid) || (rx_tvalid && rx_tready !== 1'b1) || (ref_tvalid && ref_tready !== 1'b1))
        fail($sformatf("access in the first cycle after the sweep not accepted (rx %b/%b ref %b/%b)",
                       rx_tvalid, rx_tready, ref_tvalid, ref_tready));
    end

    // Unknown outputs, from the first edge at which the reset has cleared the registers
    settled = reset_acted && (rst_n || low_edges > SYNC_CYCLES + 1);
    if (settled) begin
      if ($isunknown({rx_tready, ref_tready, clean_tvalid, clean_tuser, clean_tlast, scan_out}))
        fail($sformatf("unknown output (rx_tready %b ref_tready %b clean_tvalid %b clean_tuser %b clean_tlast %b)",
                       rx_tready, ref_tready, clean_tvalid, clean_tuser, clean_tlast));
      if (clean_tvalid === 1'b1 && $isunknown(clean_tdata))
        fail($sformatf("unknown clean_tdata %h", clean_tdata));
    end

    // Stream stability while valid and not ready
    if (rst_n && last_rst_n) begin
      if (last_rx_tvalid && !last_rx_tready && (!rx_tvalid || rx_tdata !== last_rx_tdata))
        fail("rx beat changed or withdrawn before it was accepted");
      if (last_ref_tvalid && !last_ref_tready &&
          (!ref_tvalid || {ref_tuser, ref_tlast, 1'b0, ref_tdata} !== last_ref_beat))
        fail("reference beat changed or withdrawn before it was accepted");
      if (last_clean_tvalid && !last_clean_tready &&
          (clean_tvalid !== 1'b1 || {clean_tuser, clean_tlast, clean_tdata} !== last_clean_beat))
        fail($sformatf("cleaned beat changed or withdrawn before it was accepted (%b %b %016h, was %b %b %016h)",
                       clean_tuser, clean_tlast, clean_tdata,
                       last_clean_beat[65], last_clean_beat[64], last_clean_beat[63:0]));
    end

    // No cleaned sample while unsynchronized, readback words may leave
    if (rst_n && reset_acted && !synced && clean_tvalid === 1'b1 && clean_tuser !== 1'b1)
      fail($sformatf("cleaned sample while unsynchronized (%016h)", clean_tdata));

    // Accepted beats
    if (clean_fire) check_clean_beat();
    if (rst_n) check_load_ready();
    if (ref_fire) follow_packets();
    if (rst_n) check_readback_pace(clean_fire && clean_tuser === 1'b1);
    if (rx_fire && prologue && prologue_values && synced) prologue_clean.push_back(rx_tdata);

    // Watchdog
    if (rx_fire || ref_fire || clean_fire || !waiting_on_dut) stuck = 0;
    else stuck++;
    if (stuck > STUCK_CYCLES) begin
      fail($sformatf("no progress for %0d cycles (rx %0d ref %0d left in segment, %0d of %0d cleaned, %0d of %0d readback)",
                     STUCK_CYCLES, segment_rx.size(), segment_ref.size(),
                     clean_count, expect_clean.size(), readback_count, expect_readback.size()));
      finish_run();
    end
    if (cycle > MAX_CYCLES) begin
      fail("run exceeded its cycle limit");
      finish_run();
    end

    last_rst_n        = rst_n;
    last_rx_tdata     = rx_tdata;
    last_rx_tvalid    = rx_tvalid;
    last_rx_tready    = rx_tready;
    last_ref_beat     = {ref_tuser, ref_tlast, 1'b0, ref_tdata};
    last_ref_tvalid   = ref_tvalid;
    last_ref_tready   = ref_tready;
    last_clean_beat   = {clean_tuser, clean_tlast, clean_tdata};
    last_clean_tvalid = clean_tvalid;
    last_clean_tready = clean_tready;
  end

  // ==========================================================================
  // Stream masters
  // ==========================================================================

  // Inputs change on the falling edge and handshakes are taken on the rising
  // edge, which keeps the bench free of races in every simulator.
  task automatic drive_rx();
    beat_t beat;
    int    gap;
    while (segment_rx.size() != 0) begin
      beat = segment_rx.pop_front();
      gap  = valid_gap(rx_random);
      if (gap > 0) begin
        rx_tvalid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      rx_tdata  = beat.data;
      rx_tvalid = 1'b1;
      do @(posedge clk); while (rx_tready !== 1'b1);
      @(negedge clk);
      rx_segment_accepted++;
    end
    rx_tvalid = 1'b0;
    rx_segment_done = 1'b1;
  endtask

  // The reference source stays at most two samples ahead of the receive
  // beats, so a packet queued behind its samples can always be accepted.
  task automatic drive_ref();
    beat_t beat;
    int    gap;
    int    samples = 0;
    while (segment_ref.size() != 0) begin
      beat = segment_ref.pop_front();
      gap  = valid_gap(ref_random);
      if (gap > 0) begin
        ref_tvalid = 1'b0;
        repeat (gap) @(negedge clk);
      end
      if (!beat.user) begin
        samples++;
        while (samples > rx_segment_accepted + 2 && !rx_segment_done) begin
          ref_tvalid = 1'b0;
          @(negedge clk);
        end
      end
      ref_tdata  = beat.data[31:0];
      ref_tuser  = beat.user;
      ref_tlast  = beat.last;
      ref_tvalid = 1'b1;
      do @(posedge clk); while (ref_tready !== 1'b1);
      @(negedge clk);
    end
    ref_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  // The masters run as processes of their own, because a fork inside the
  // tasks of the main sequence broke the simulator's coverage build.
  initial begin : rx_master
    forever begin
      wait (rx_go);
      drive_rx();
      rx_go = 1'b0;
    end
  end

  initial begin : ref_master
    forever begin
      wait (ref_go);
      drive_ref();
      ref_go = 1'b0;
    end
  end

  task automatic run_segment();
    rx_segment_accepted = 0;
    rx_segment_done     = 1'b0;
    waiting_on_dut      = 1'b1;
    rx_go               = 1'b1;
    ref_go              = 1'b1;
    wait (!rx_go && !ref_go);
    waiting_on_dut = 1'b0;
  endtask

  task automatic wait_outputs(int cleaned, int readback);
    waiting_on_dut = 1'b1;
    while (clean_count < cleaned || readback_count < readback) @(negedge clk);
    waiting_on_dut = 1'b0;
  endtask

  task automatic drain();
    int quiet = 0;
    waiting_on_dut = 1'b1;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      quiet = (clean_tvalid === 1'b0) ? quiet + 1 : 0;
    end
    waiting_on_dut = 1'b0;
  endtask

  // Reset, then offer one beat on each input from the release on. Both are
  // discarded, because the block is unsynchronized, and must be accepted in
  // the first cycle after the sweep.
  task automatic apply_reset(int length);
    bit rx_taken;
    bit ref_taken;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n      = 1'b1;
    rx_tdata   = {next_random(rx_random), next_random(rx_random)};
    rx_tvalid  = 1'b1;
    ref_tdata  = next_random(ref_random) & 32'h03ff_ffff;
    ref_tuser  = 1'b0;
    ref_tlast  = 1'b0;
    ref_tvalid = 1'b1;
    waiting_on_dut = 1'b1;
    while (rx_tvalid || ref_tvalid) begin
      @(posedge clk);
      rx_taken  = rx_tready === 1'b1;
      ref_taken = ref_tready === 1'b1;
      @(negedge clk);
      if (rx_taken) rx_tvalid = 1'b0;
      if (ref_taken) ref_tvalid = 1'b0;
    end
    waiting_on_dut = 1'b0;
  endtask

  // ==========================================================================
  // Self-test ahead of the case
  // ==========================================================================

  // With the coefficients of gain state 0 cleared by reset and adaptation
  // off, every cleaned sample equals its receive beat, and loads into the
  // other gain states return exactly on readback. A busy block is then reset
  // in mid-traffic, and the case must still match the model bit exactly.

  function automatic beat_t config_beat(logic last, logic [31:0] data);
    return '{user: 1'b1, last: last, known: 1'b1, data: {32'h0, data}};
  endfunction

  function automatic logic [31:0] header(int opcode, int lane, int argument);
    return {8'hc5, 4'(opcode), 4'(lane), 16'(argument)};
  endfunction

  task automatic add_samples(int count);
    repeat (count) begin
      segment_rx.push_back('{user: 1'b0, last: 1'b0, known: 1'b1,
                             data: {next_random(rx_random), next_random(rx_random)}});
      segment_ref.push_back('{user: 1'b0, last: 1'b0, known: 1'b1,
                              data: {32'h0, next_random(ref_random) & 32'h03ff_ffff}});
    end
  endtask

  task automatic add_load_and_readback(int lane);
    int          state   = 1 + int'(next_random(ref_random) % 3);
    int          address = state * 16 + int'(next_random(ref_random) % 16);
    logic [31:0] real_part = next_random(ref_random);
    logic [31:0] imag_part = next_random(ref_random);
    prologue_coef[lane][address] = {imag_part, real_part};
    segment_ref.push_back(config_beat(1'b0, header(6, lane, address)));
    segment_ref.push_back(config_beat(1'b0, real_part));
    segment_ref.push_back(config_beat(1'b1, imag_part));
    segment_ref.push_back(config_beat(1'b1, header(7, lane, state)));
    for (int k = 0; k < 16; k++) prologue_readback.push_back(prologue_coef[lane][state * 16 + k]);
  endtask

  task automatic wait_prologue_readback();
    waiting_on_dut = 1'b1;
    while (prologue_readback.size() != 0) @(negedge clk);
    waiting_on_dut = 1'b0;
  endtask

  // Every packet is accepted well before this reset, because one that
  // crossed it would change the configuration that the case starts from.
  initial begin : traffic_reset
    wait (traffic_reset_armed);
    while (segment_ref.size() > 20) @(negedge clk);
    hold_clean = 1'b1;
    repeat (40) @(negedge clk);
    rst_n    = 1'b0;
    prologue = 1'b0;
    prologue_readback.delete();
    repeat (8) @(negedge clk);
    rst_n      = 1'b1;
    hold_clean = 1'b0;
    traffic_reset_armed = 1'b0;
  end

  // A load into the active state lands in a filter frame during adaptation.
  // Only lane 0 tap 0 reads a sample, at count 512 and phase 0, and every
  // receive part is 30,000, so both scaled errors stay at +127 and every
  // applied update adds the same step to slots 0 and 8. Slot 8 shows the
  // applied updates, and slot 0 must hold the load plus the updates written
  // in later filter frames.
  localparam int          REPLACE_BEFORE = 12;
  localparam int          REPLACE_AFTER  = 20;
  localparam logic [31:0] REPLACE_REAL   = 32'h0012_3456;
  localparam logic [31:0] REPLACE_IMAG   = 32'hff9a_bcdf;
  localparam logic [31:0] UPDATE_STEP    = 32'd8322564;

  task automatic add_constant_samples(int count);
    repeat (count) begin
      segment_rx.push_back('{user: 1'b0, last: 1'b0, known: 1'b1, data: {4{16'sd30000}}});
      segment_ref.push_back('{user: 1'b0, last: 1'b0, known: 1'b1, data: {32'h0, 6'h0, 10'd512, 16'h0}});
    end
  endtask

  task automatic check_load_replace();
    int          applied = REPLACE_BEFORE + REPLACE_AFTER - 2;
    int          later   = 0;
    bit          hit     = 1'b0;
    longint      filter_start;
    logic [31:0] expect_part;

    // Samples 3 onwards apply an update, the first two follow the change flag
    for (int n = 0; n < replace_clean.size(); n++) begin
      filter_start = replace_clean[n] - CLEAN_LAG;
      if (n < 2 || n >= REPLACE_BEFORE + REPLACE_AFTER) continue;
      if (filter_start > replace_frame) later++;
      if (filter_start == replace_frame) hit = 1'b1;
    end
    if (replace_clean.size() != REPLACE_BEFORE + REPLACE_AFTER + 4 || replace_words.size() != 16) begin
      fail($sformatf("load replace: %0d cleaned samples and %0d readback words", replace_clean.size(),
                     replace_words.size()));
      return;
    end
    if (!hit)
      fail("load replace: the load was not written in a filter frame with an applied update");
    expect_part = 32'(applied) * UPDATE_STEP;
    if (replace_words[8] !== {expect_part, expect_part})
      fail($sformatf("load replace: slot 8 expected %08h%08h after %0d updates, got %016h",
                     expect_part, expect_part, applied, replace_words[8]));
    expect_part = 32'(later) * UPDATE_STEP;
    if (replace_words[0] !== {REPLACE_IMAG + expect_part, REPLACE_REAL + expect_part})
      fail($sformatf("load replace: slot 0 expected %08h%08h (load and %0d later updates), got %016h",
                     REPLACE_IMAG + expect_part, REPLACE_REAL + expect_part, later, replace_words[0]));
  endtask

  task automatic run_load_replace();
    drain();
    replace_clean.delete();
    replace_words.delete();
    replace_active = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      segment_ref.push_back(config_beat(1'b0, header(1, lane, 0)));
      segment_ref.push_back(config_beat(1'b1, {6'h0, 10'd1023, 6'h0, lane == 0 ? 10'd0 : 10'd1023}));
    end
    segment_ref.push_back(config_beat(1'b1, header(3, 0, 16'hffff)));
    segment_ref.push_back(config_beat(1'b1, header(4, 0, 0)));
    segment_ref.push_back(config_beat(1'b1, header(2, 0, 0)));
    segment_ref.push_back(config_beat(1'b1, header(5, 0, 1)));
    add_constant_samples(REPLACE_BEFORE);
    segment_ref.push_back(config_beat(1'b0, header(6, 0, 0)));
    segment_ref.push_back(config_beat(1'b0, REPLACE_REAL));
    segment_ref.push_back(config_beat(1'b1, REPLACE_IMAG));
    add_constant_samples(REPLACE_AFTER);
    segment_ref.push_back(config_beat(1'b1, header(5, 0, 0)));
    add_constant_samples(4);
    run_segment();
    replace_frame = load_write - WRITE_LAG;
    drain();
    segment_ref.push_back(config_beat(1'b1, header(7, 0, 0)));
    run_segment();
    waiting_on_dut = 1'b1;
    while (replace_words.size() < 16) @(negedge clk);
    waiting_on_dut = 1'b0;
    drain();
    replace_active = 1'b0;
    check_load_replace();
  endtask

  task automatic run_prologue();
    prologue        = 1'b1;
    prologue_values = 1'b1;
    foreach (prologue_coef[lane, address]) prologue_coef[lane][address] = '0;

    // Restart
    segment_ref.push_back(config_beat(1'b1, header(8, 0, 0)));
    run_segment();
    repeat (BARRIER_WAIT) @(negedge clk);

    // Loads and readback in traffic
    for (int lane = 0; lane < LANES; lane++) begin
      add_samples(3);
      add_load_and_readback(lane);
      add_samples(18);
      run_segment();
      wait_prologue_readback();
    end

    // Loads and readback with the clock gates closed
    drain();
    repeat (200) @(negedge clk);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      add_load_and_readback(lane);
      run_segment();
      wait_prologue_readback();
      repeat (100) @(negedge clk);
    end

    // Load replacing an update, without stalls
    // The workload run leaves it out, so that its traffic and the idle start
    // that closes its power window stay those of the throughput figure.
    drain();
    prologue_values = 1'b0;
    if (stall == 0 && case_name != "workload") run_load_replace();

    // Adaptation on, then reset in mid-traffic with the output stalled
    segment_ref.push_back(config_beat(1'b1, header(3, 0, 16'h7fff)));
    segment_ref.push_back(config_beat(1'b1, header(5, 0, 1)));
    for (int lane = 0; lane < LANES; lane++) begin
      segment_ref.push_back(config_beat(1'b0, header(1, lane, 0)));
      segment_ref.push_back(config_beat(1'b1, {6'h0, 10'(40 + lane), 6'h0, 10'(lane)}));
    end
    segment_ref.push_back(config_beat(1'b1, header(7, 5, 2)));
    for (int k = 0; k < 16; k++) prologue_readback.push_back(prologue_coef[5][32 + k]);
    add_samples(20);
    segment_ref.push_back(config_beat(1'b1, header(2, 0, 1)));
    add_samples(28);

    traffic_reset_armed = 1'b1;
    run_segment();
    wait (!traffic_reset_armed);
    drain();
    $display("self-test: %0d cleaned samples and %0d readback words checked", prologue_clean_count,
             prologue_readback_count);
  endtask

  // ==========================================================================
  // Throughput and power window
  // ==========================================================================

  task automatic report_figures();
    int  first = 0;
    int  last  = 0;
    int  start = 0;
    int  stop;
    for (int i = 0; i <= barrier_clean.size(); i++) begin
      stop = (i < barrier_clean.size()) ? barrier_clean[i] : expect_clean.size();
      if (stop - start > last - first) begin
        first = start;
        last  = stop;
      end
      start = stop;
    end
    if (stall == 0 && last - first >= MIN_SUSTAINED && last <= clean_cycle.size())
      $display("FIGURE cycles_per_sample %0.3f",
               real'(clean_cycle[last - 1] - clean_cycle[first]) / real'(last - first - 1));
    if (idle_start_ns >= 0.0) begin
      $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int    barrier = 0;
    step_t step;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
      finish_run();
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("seed=%d", seed));
    rx_random    = 32'h1234_5678 ^ (stall * 32'h9e37_79b9) ^ (seed * 32'h85eb_ca6b);
    ref_random   = 32'h2545_f491 ^ (stall * 32'hc2b2_ae35) ^ (seed * 32'h27d4_eb2f);
    clean_random = 32'h7f4a_7c15 ^ (stall * 32'h1656_67b1) ^ (seed * 32'hd3a2_646c);

    read_stimulus({case_dir, "/", case_name, ".stim"});
    read_expected({case_dir, "/", case_name, ".expect"});
    if (stim_barriers != barrier_clean.size())
      fail($sformatf("%0d barriers in the stimulus, %0d in the expected results",
                     stim_barriers, barrier_clean.size()));
    $display("case %s, stall %0d, seed %0d: %0d steps, %0d cleaned samples, %0d readback words expected",
             case_name, stall, seed, steps.size(), expect_clean.size(), expect_readback.size());

    apply_reset(10);
    run_prologue();

    foreach (steps[i]) begin
      step = steps[i];
      case (step.kind)
        STEP_RX:  segment_rx.push_back('{user: 1'b0, last: 1'b0, known: 1'b1, data: step.data});
        STEP_REF: segment_ref.push_back('{user: step.user, last: step.last, known: 1'b1, data: step.data});
        default: begin
          run_segment();
          if (step.kind == STEP_BARRIER) begin
            if (barrier < barrier_clean.size())
              wait_outputs(barrier_clean[barrier], barrier_readback[barrier]);
            barrier++;
            repeat (BARRIER_WAIT) @(negedge clk);
          end else if (step.kind == STEP_GAP) begin
            drain();
            idle_start_ns = $realtime;
            repeat (step.count) @(negedge clk);
            idle_end_ns = $realtime;
          end else begin
            drain();
            apply_reset(step.count);
          end
        end
      endcase
    end
    run_segment();
    drain();

    if (clean_count != expect_clean.size())
      fail($sformatf("%0d of %0d cleaned samples received", clean_count, expect_clean.size()));
    if (readback_count != expect_readback.size())
      fail($sformatf("%0d of %0d readback words received", readback_count, expect_readback.size()));
    $display("case %s: %0d cleaned samples and %0d readback words checked in %0d cycles, %0d errors",
             case_name, clean_count, readback_count, cycle, errors);
    report_figures();
    finish_run();
  end

endmodule
