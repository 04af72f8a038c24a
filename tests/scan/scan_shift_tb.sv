// ============================================================================
// scan_shift_tb.sv -- shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS     = 64;
  parameter int MAX_LENGTH = 300;
  parameter int PATTERN    = 200;

  localparam int CYCLES = MAX_LENGTH + PATTERN;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift clock of 100 MHz
  always #5 clk = ~clk;

  // The functional inputs are held, and the reset stays asserted because it
  // reaches no register while scan_en is high.
  spur_canceller dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .rx_tdata     (64'd0),
    .rx_tvalid    (1'b0),
    .rx_tready    (),
    .ref_tdata    (32'd0),
    .ref_tuser    (1'b0),
    .ref_tlast    (1'b0),
    .ref_tvalid   (1'b0),
    .ref_tready   (),
    .clean_tdata  (),
    .clean_tuser  (),
    .clean_tlast  (),
    .clean_tvalid (),
    .clean_tready (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Chain table and patterns
  // ==========================================================================

  // Two words per chain from the netlist: length and inversion parity
  logic [31:0] table_words [0:2*CHAINS-1];
  logic        driven [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          errors [CHAINS];
  int          checked = 0;
  int          total_errors = 0;

  initial begin
    string table_file;
    int    length;
    logic  expected;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(table_file, table_words);
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]   = 32'h1D87_2B41 ^ (c * 32'h9E37_79B9);
      errors[c] = 0;
      if (^table_words[2*c] === 1'bx || table_words[2*c] == 0) begin
        $display("ERROR chain %0d has no length in the table", c);
        total_errors++;
      end
    end

    // Bit k is driven before edge k+1 and reaches scan_out after edge k+L
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        length = table_words[2*c];
        if (cycle >= length && cycle - length < PATTERN) begin
          expected = driven[c][cycle - length] ^ table_words[2*c + 1][0];
          checked++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            total_errors++;
            if (errors[c] == 1) begin
              $display("ERROR chain %0d bit %0d: scan_out %b, expected %b",
                       c, cycle - length, scan_out[c], expected);
            end
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        driven[c][cycle] = (cycle < PATTERN) ? lfsr[c][0] : 1'b0;
        scan_in[c] = driven[c][cycle];
      end
    end

    $display("FIGURE scan_bits_checked %0d", checked);
    $display("FIGURE scan_bit_errors %0d", total_errors);
    if (total_errors == 0 && checked == CHAINS * PATTERN) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
