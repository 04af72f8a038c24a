// ============================================================================
// spur_canceller.sv -- clock-coupling spur canceller, block top
// ============================================================================

// Lane count of the build, six unless the design description sets it
`ifndef SPUR_LANES
`define SPUR_LANES 6
`endif

module spur_canceller #(
    parameter int LANES       = `SPUR_LANES,
    parameter int SCAN_CHAINS = 64
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic [63:0]            rx_tdata,
    input  logic                   rx_tvalid,
    output logic                   rx_tready,

    input  logic [31:0]            ref_tdata,
    input  logic                   ref_tuser,
    input  logic                   ref_tlast,
    input  logic                   ref_tvalid,
    output logic                   ref_tready,

    output logic [63:0]            clean_tdata,
    output logic                   clean_tuser,
    output logic                   clean_tlast,
    output logic                   clean_tvalid,
    input  logic                   clean_tready,

    input  logic                   scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Reset and frame control
    // ------------------------------------------------------------------------

    logic       rst;
    logic [3:0] frame_slot;
    logic       in_sync;
    logic       candidate;
    logic       basis_busy;
    logic       pop;
    logic       sample_start;
    logic       restart;
    logic [1:0] rx_count;
    logic [1:0] ref_count;
    logic [3:0] out_count;
    logic       clean_valid;

    reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    frame_control u_frame_control (
        .clk          (clk),
        .rst          (rst),
        .restart      (restart),
        .rx_count     (rx_count),
        .ref_count    (ref_count),
        .out_count    (out_count),
        .clean_valid  (clean_valid),
        .frame_slot   (frame_slot),
        .in_sync      (in_sync),
        .candidate    (candidate),
        .basis_busy   (basis_busy),
        .pop          (pop),
        .sample_start (sample_start)
    );

    // ------------------------------------------------------------------------
    // Input streams
    // ------------------------------------------------------------------------

    logic [15:0]         head_phase;
    logic [9:0]          head_activity;
    logic [63:0]         sample_rx;
    logic [LANES*20-1:0] sample_taps;
    logic [1:0]          sample_gain;
    logic                sample_adapt;
    logic                sample_change;
    logic                sample_restart;
    logic [15:0]         sample_step;
    logic [15:0]         sample_floor;
    logic                load_apply;
    logic [2:0]          apply_lane;
    logic                load_valid;
    logic [2:0]          load_lane;
    logic [5:0]          load_addr;
    logic [63:0]         load_data;
    logic                load_done;
    logic                rb_valid;
    logic [2:0]          rb_lane;
    logic [1:0]          rb_state;
    logic                rb_pending;
    logic                rb_busy;
    logic                sweep_busy;

    rx_align u_rx_align (
        .clk        (clk),
        .rst        (rst),
        .sweep_busy (sweep_busy),
        .rx_tdata   (rx_tdata),
        .rx_tvalid  (rx_tvalid),
        .rx_tready  (rx_tready),
        .in_sync    (in_sync),
        .flush      (restart),
        .reserved   (basis_busy),
        .pop        (pop),
        .beat_count (rx_count),
        .sample_rx  (sample_rx)
    );

    ref_ingress #(
        .LANES (LANES)
    ) u_ref_ingress (
        .clk            (clk),
        .rst            (rst),
        .sweep_busy     (sweep_busy),
        .ref_tdata      (ref_tdata),
        .ref_tuser      (ref_tuser),
        .ref_tlast      (ref_tlast),
        .ref_tvalid     (ref_tvalid),
        .ref_tready     (ref_tready),
        .in_sync        (in_sync),
        .reserved       (basis_busy),
        .pop            (pop),
        .restart        (restart),
        .fill_count     (ref_count),
        .head_phase     (head_phase),
        .head_activity  (head_activity),
        .sample_taps    (sample_taps),
        .sample_gain    (sample_gain),
        .sample_adapt   (sample_adapt),
        .sample_change  (sample_change),
        .sample_restart (sample_restart),
        .sample_step    (sample_step),
        .sample_floor   (sample_floor),
        .load_apply     (load_apply),
        .apply_lane     (apply_lane),
        .load_valid     (load_valid),
        .load_lane      (load_lane),
        .load_addr      (load_addr),
        .load_data      (load_data),
        .load_done      (load_done),
        .rb_valid       (rb_valid),
        .rb_lane        (rb_lane),
        .rb_state       (rb_state),
        .rb_pending     (rb_pending),
        .rb_busy        (rb_busy)
    );

    // ------------------------------------------------------------------------
    // Root clock gates
    // ------------------------------------------------------------------------

    logic             pipe_busy;
    logic [LANES-1:0] lane_busy;
    logic             unit_enable;
    logic [LANES-1:0] lane_enable;
    logic             clk_basis;
    logic             clk_seq;
    logic             clk_err;
    logic [LANES-1:0] clk_lane;

    activity_control #(
        .LANES (LANES)
    ) u_activity_control (
        .clk          (clk),
        .rst          (rst),
        .sweep_busy   (sweep_busy),
        .pipe_busy    (pipe_busy),
        .basis_busy   (basis_busy),
        .sample_start (sample_start),
        .candidate    (candidate),
        .lane_busy    (lane_busy),
        .load_apply   (load_apply),
        .apply_lane   (apply_lane),
        .load_valid   (load_valid),
        .load_lane    (load_lane),
        .rb_pending   (rb_pending),
        .rb_lane      (rb_lane),
        .unit_enable  (unit_enable),
        .lane_enable  (lane_enable)
    );

    clock_gate u_gate_basis (
        .clk       (clk),
        .enable    (unit_enable),
        .scan_en   (scan_en),
        .clk_gated (clk_basis)
    );

    clock_gate u_gate_seq (
        .clk       (clk),
        .enable    (unit_enable),
        .scan_en   (scan_en),
        .clk_gated (clk_seq)
    );

    clock_gate u_gate_err (
        .clk       (clk),
        .enable    (unit_enable),
        .scan_en   (scan_en),
        .clk_gated (clk_err)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
        clock_gate u_gate_lane (
            .clk       (clk),
            .enable    (lane_enable[lane]),
            .scan_en   (scan_en),
            .clk_gated (clk_lane[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Basis generator
    // ------------------------------------------------------------------------

    logic [63:0] sample_word0;
    logic [63:0] sample_word1;

    basis_generator u_basis_generator (
        .clk        (clk_basis),
        .frame_slot (frame_slot),
        .active     (basis_busy),
        .phase      (head_phase),
        .activity   (head_activity),
        .word0      (sample_word0),
        .word1      (sample_word1)
    );

    // ------------------------------------------------------------------------
    // Canceller core
    // ------------------------------------------------------------------------

    logic        rb_word_valid;
    logic [63:0] rb_word_data;
    logic        rb_word_last;
    logic        rb_word_ready;
    logic [63:0] clean_data;

    canceller_core #(
        .LANES (LANES)
    ) u_canceller_core (
        .clk            (clk),
        .clk_seq        (clk_seq),
        .clk_err        (clk_err),
        .clk_lane       (clk_lane),
        .rst            (rst),
        .frame_slot     (frame_slot),
        .sample_start   (sample_start),
        .sample_word0   (sample_word0),
        .sample_word1   (sample_word1),
        .sample_rx      (sample_rx),
        .sample_taps    (sample_taps),
        .sample_gain    (sample_gain),
        .sample_adapt   (sample_adapt),
        .sample_change  (sample_change),
        .sample_restart (sample_restart),
        .sample_step    (sample_step),
        .sample_floor   (sample_floor),
        .load_valid     (load_valid),
        .load_lane      (load_lane),
        .load_addr      (load_addr),
        .load_data      (load_data),
        .load_done      (load_done),
        .rb_valid       (rb_valid),
        .rb_lane        (rb_lane),
        .rb_state       (rb_state),
        .rb_busy        (rb_busy),
        .rb_word_valid  (rb_word_valid),
        .rb_word_data   (rb_word_data),
        .rb_word_last   (rb_word_last),
        .rb_word_ready  (rb_word_ready),
        .clean_valid    (clean_valid),
        .clean_data     (clean_data),
        .sweep_busy     (sweep_busy),
        .pipe_busy      (pipe_busy),
        .lane_busy      (lane_busy)
    );

    // ------------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------------

    clean_egress u_clean_egress (
        .clk          (clk),
        .rst          (rst),
        .clean_tdata  (clean_tdata),
        .clean_tuser  (clean_tuser),
        .clean_tlast  (clean_tlast),
        .clean_tvalid (clean_tvalid),
        .clean_tready (clean_tready),
        .sample_valid (clean_valid),
        .sample_data  (clean_data),
        .word_valid   (rb_word_valid),
        .word_data    (rb_word_data),
        .word_last    (rb_word_last),
        .word_ready   (rb_word_ready),
        .sample_count (out_count)
    );

endmodule
