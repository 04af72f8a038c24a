// ============================================================================
// clock_gate.sv -- root clock gate on one library ICG cell
// ============================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic clk_gated
);

    ICGx1_ASAP7_75t_L u_icg (
        .GCLK (clk_gated),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clk)
    );

endmodule
