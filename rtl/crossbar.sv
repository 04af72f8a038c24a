// ============================================================================
// crossbar.sv -- registered any-bank-to-any-lane crossbar
// ============================================================================

module crossbar #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic [8*64-1:0]     bank_data,
  input  logic [LANES*3-1:0]  select,
  input  logic [LANES-1:0]    load,
  input  logic [LANES-1:0]    zero,
  output logic [LANES*64-1:0] lane_data
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic [2:0] bank;

    assign bank = select[3*l +: 3];

    // Operands past the fill count are loaded as zero.
    always_ff @(posedge clk) begin
      if (load[l]) begin
        lane_data[64*l +: 64] <= zero[l] ? 64'd0 : bank_data[64*bank +: 64];
      end
    end

  end

endmodule
