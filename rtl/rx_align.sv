// ============================================================================
// rx_align.sv -- two-beat receive buffer
// ============================================================================

module rx_align (
    input  logic        clk,
    input  logic        rst,
    input  logic        sweep_busy,

    input  logic [63:0] rx_tdata,
    input  logic        rx_tvalid,
    output logic        rx_tready,

    input  logic        in_sync,
    input  logic        flush,
    input  logic        reserved,
    input  logic        pop,
    output logic [1:0]  beat_count,
    output logic [63:0] sample_rx
);

    logic        ready;
    logic        accept;
    logic        write;
    logic [1:0]  remaining;
    logic [1:0]  count_next;
    logic [63:0] beats [2];

    assign rx_tready = ready & ~rst & ~sweep_busy;
    assign accept = rx_tvalid & rx_tready;

    // Beats are dropped while unsynchronized. A beat accepted in the cycle of
    // a restart follows the restart and is kept.
    assign write = accept & (in_sync | flush);

    // A restart keeps only the beat of the sample in its basis frame
    assign remaining = flush ? {1'b0, reserved & ~pop} : beat_count - {1'b0, pop};
    assign count_next = remaining + {1'b0, write};

    // ------------------------------------------------------------------------
    // Beat store, head in entry 0
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (write && remaining == 2'd0) begin
            beats[0] <= rx_tdata;
        end else if (pop) begin
            beats[0] <= beats[1];
        end
        if (write && remaining == 2'd1) begin
            beats[1] <= rx_tdata;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            sample_rx <= beats[0];
        end
    end

    // ------------------------------------------------------------------------
    // Fill and ready
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_count <= 2'd0;
            ready <= 1'b0;
        end else begin
            beat_count <= count_next;
            ready <= count_next != 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(write && remaining == 2'd2));
        end
    end

endmodule
