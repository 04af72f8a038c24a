// ============================================================================
// reset_sync.sv -- two-flop synchronizer of the block reset
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    // Plain flops, since the scan flops of the library have no asynchronous reset
    logic rst_n_meta;

    always_ff @(posedge clk) begin
        rst_n_meta <= rst_n;
        rst <= ~rst_n_meta;
    end

endmodule
