// ============================================================================
// delay_line.sv -- eight basis banks with address and read-data registers
// ============================================================================

module delay_line #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [LANES*8-1:0] port_addr,
  input  logic [LANES-1:0]   port_read,
  input  logic [7:0]         write_addr,
  input  logic               write_enable,
  input  logic               write_word,
  input  logic [2:0]         rotation,
  input  logic [63:0]        sample_word0,
  input  logic [63:0]        sample_word1,
  output logic [8*64-1:0]    bank_data
);

  // One write data register feeds every bank, because only one bank writes
  // in any cycle.
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_data <= write_word ? sample_word1 : sample_word0;
    end
  end

  // Ports in bank rotation order, the writer after the lanes
  logic [7:0] port_address [8];
  logic       port_enable [8];
  logic       port_write [8];

  for (genvar p = 0; p < 8; p++) begin : g_port
    if (p < LANES) begin : g_reader
      assign port_address[p] = port_addr[8*p +: 8];
      assign port_enable[p]  = port_read[p];
      assign port_write[p]   = 1'b0;
    end else begin : g_writer
      assign port_address[p] = write_addr;
      assign port_enable[p]  = p == LANES && write_enable;
      assign port_write[p]   = 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank

    localparam logic [2:0] BANK = 3'(b);

    // Port facing this bank
    logic [2:0] port;
    logic [7:0] addr_next;
    logic       enable_next;
    logic       write_next;

    assign port        = BANK - rotation;
    assign addr_next   = port_address[port];
    assign enable_next = port_enable[port];
    assign write_next  = port_write[port];

    // Bank address register
    logic [7:0] bank_addr;
    logic       bank_enable;
    logic       bank_write;
    logic       read_done;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable <= 1'b0;
        bank_write  <= 1'b0;
        read_done   <= 1'b0;
      end else begin
        bank_enable <= enable_next;
        bank_write  <= write_next;
        read_done   <= bank_enable && !bank_write;
      end
    end

    always_ff @(posedge clk) begin
      if (enable_next) begin
        bank_addr <= addr_next;
      end
    end

    // SRAM
    logic [63:0] read_word;

    bank_ram u_ram (
      .clk     (clk),
      .ce_in   (bank_enable),
      .we_in   (bank_write),
      .addr_in (bank_addr),
      .wd_in   (write_data),
      .rd_out  (read_word)
    );

    // Bank read-data register
    always_ff @(posedge clk) begin
      if (read_done) begin
        bank_data[64*b +: 64] <= read_word;
      end
    end

  end

endmodule
