// ============================================================================
// frame_control.sv -- frame counter, sample pairing and admission
// ============================================================================

module frame_control (
    input  logic       clk,
    input  logic       rst,

    input  logic       restart,
    input  logic [1:0] rx_count,
    input  logic [1:0] ref_count,
    input  logic [3:0] out_count,
    input  logic       clean_valid,

    output logic [3:0] frame_slot,
    output logic       in_sync,
    output logic       candidate,
    output logic       basis_busy,
    output logic       pop,
    output logic       sample_start
);

    logic       last_slot;
    logic [2:0] in_flight;
    logic [4:0] committed;
    logic       admit;

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    // A sample in its basis frame still holds the head entry of both buffers,
    // so a new one needs a second entry in each.
    assign committed = {1'b0, out_count} + {2'b0, in_flight};
    assign candidate = (rx_count > {1'b0, basis_busy}) & (ref_count > {1'b0, basis_busy}) & (committed < 5'd8);

    // A restart applied in slot 15 discards the samples before admission can take them
    assign admit = last_slot & candidate & ~restart;
    assign pop = last_slot & basis_busy;

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_slot <= 4'd0;
            last_slot <= 1'b0;
            in_sync <= 1'b0;
            basis_busy <= 1'b0;
            sample_start <= 1'b0;
            in_flight <= 3'd0;
        end else begin
            frame_slot <= frame_slot + 4'd1;
            last_slot <= frame_slot == 4'd14;
            if (restart) begin
                in_sync <= 1'b1;
            end
            if (last_slot) begin
                basis_busy <= admit;
            end
            sample_start <= pop;
            in_flight <= in_flight + {2'd0, admit} - {2'd0, clean_valid};
        end
    end

    // Output buffer bound
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (committed <= 5'd8);
            assert (!(clean_valid && in_flight == 3'd0));
        end
    end

endmodule
