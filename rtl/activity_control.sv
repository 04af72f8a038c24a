// ============================================================================
// activity_control.sv -- idle detection and root clock gate enables
// ============================================================================

module activity_control #(
    parameter int LANES = 6
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             sweep_busy,
    input  logic             pipe_busy,
    input  logic             basis_busy,
    input  logic             sample_start,
    input  logic             candidate,
    input  logic [LANES-1:0] lane_busy,
    input  logic             load_apply,
    input  logic [2:0]       apply_lane,
    input  logic             load_valid,
    input  logic [2:0]       load_lane,
    input  logic             rb_pending,
    input  logic [2:0]       rb_lane,

    output logic             unit_enable,
    output logic [LANES-1:0] lane_enable
);

    // sample_start bridges the cycle between the end of the basis frame and
    // the rise of pipe_busy.
    logic busy;

    assign busy = sweep_busy | pipe_busy | basis_busy | sample_start | candidate;

    // A load opens the gate of its lane from the application cycle on, so a
    // closed lane is clocked in time for the lane slot 15 that arms the load,
    // as a running lane is.
    logic [LANES-1:0] load_opens;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            load_opens[lane] = (load_apply && apply_lane == 3'(lane)) || (load_valid && load_lane == 3'(lane));
        end
    end

    // Reset opens every gate
    always_ff @(posedge clk) begin
        if (rst) begin
            unit_enable <= 1'b1;
            lane_enable <= '1;
        end else begin
            unit_enable <= busy;
            for (int lane = 0; lane < LANES; lane++) begin
                lane_enable[lane] <= busy | lane_busy[lane] | load_opens[lane] | (rb_pending && rb_lane == 3'(lane));
            end
        end
    end

endmodule
