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
    logic rst_n_sync;

    always_ff @(posedge clk) begin
        rst_n_meta <= rst_n;
        rst_n_sync <= rst_n_meta;
    end

    assign rst = ~rst_n_sync;

endmodule
