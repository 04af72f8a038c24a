// ============================================================================
// ref_ingress.sv -- reference samples, configuration packets and sample buffer
// ============================================================================

module ref_ingress #(
    parameter int LANES = 6
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                sweep_busy,

    input  logic [31:0]         ref_tdata,
    input  logic                ref_tuser,
    input  logic                ref_tlast,
    input  logic                ref_tvalid,
    output logic                ref_tready,

    input  logic                in_sync,
    input  logic                reserved,
    input  logic                pop,
    output logic                restart,
    output logic [1:0]          fill_count,
    output logic [15:0]         head_phase,
    output logic [9:0]          head_activity,

    output logic [LANES*20-1:0] sample_taps,
    output logic [1:0]          sample_gain,
    output logic                sample_adapt,
    output logic                sample_change,
    output logic                sample_restart,
    output logic [15:0]         sample_step,
    output logic [15:0]         sample_floor,

    output logic                load_apply,
    output logic [2:0]          apply_lane,
    output logic                load_valid,
    output logic [2:0]          load_lane,
    output logic [5:0]          load_addr,
    output logic [63:0]         load_data,
    input  logic                load_done,

    output logic                rb_valid,
    output logic [2:0]          rb_lane,
    output logic [1:0]          rb_state,
    output logic                rb_pending,
    input  logic                rb_busy
);

    localparam logic [7:0] MARKER    = 8'hC5;
    localparam logic [3:0] SET_TAPS  = 4'd1;
    localparam logic [3:0] SET_GAIN  = 4'd2;
    localparam logic [3:0] SET_STEP  = 4'd3;
    localparam logic [3:0] SET_FLOOR = 4'd4;
    localparam logic [3:0] SET_ADAPT = 4'd5;
    localparam logic [3:0] LOAD      = 4'd6;
    localparam logic [3:0] READBACK  = 4'd7;
    localparam logic [3:0] RESTART   = 4'd8;

    typedef struct packed {
        logic [LANES*20-1:0] taps;
        logic [1:0]          gain;
        logic                adapt;
        logic                change;
        logic                restart;
        logic [15:0]         step;
        logic [15:0]         power_floor;
        logic [9:0]          activity;
        logic [15:0]         phase;
    } sample_entry_t;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        ready;
    logic        beat_valid;
    logic [31:0] beat_data;
    logic        beat_user;
    logic        beat_last;

    assign ref_tready = ready & ~rst & ~sweep_busy;

    // beat_valid needs no reset of its own, since ref_tready is low in reset
    always_ff @(posedge clk) begin
        beat_valid <= ref_tvalid & ref_tready;
        beat_data <= ref_tdata;
        beat_user <= ref_tuser;
        beat_last <= ref_tlast;
    end

    // ------------------------------------------------------------------------
    // Packet decoder
    // ------------------------------------------------------------------------

    logic        packet_beat;
    logic        sample_beat;
    logic        in_packet;
    logic [1:0]  beats_seen;
    logic        header_marker;
    logic [3:0]  header_opcode;
    logic [3:0]  header_lane;
    logic [15:0] header_argument;
    logic        marker_ok;
    logic [3:0]  opcode;
    logic [3:0]  lane;
    logic [15:0] argument;
    logic [2:0]  position;
    logic [2:0]  length;
    logic        lane_named;
    logic        accepted;

    assign packet_beat = beat_valid & beat_user;
    assign sample_beat = beat_valid & ~beat_user;

    // Header fields come from the beat itself for the first beat
    assign marker_ok = in_packet ? header_marker : beat_data[31:24] == MARKER;
    assign opcode = in_packet ? header_opcode : beat_data[23:20];
    assign lane = in_packet ? header_lane : beat_data[19:16];
    assign argument = in_packet ? header_argument : beat_data[15:0];

    // Beat position in the packet, 4 standing for 4 or more
    assign position = in_packet ? {1'b0, beats_seen} + 3'd1 : 3'd1;

    always_comb begin
        case (opcode)
            SET_TAPS:  length = 3'd2;
            LOAD:      length = 3'd3;
            SET_GAIN,
            SET_STEP,
            SET_FLOOR,
            SET_ADAPT,
            READBACK,
            RESTART:   length = 3'd1;
            default:   length = 3'd0;
        endcase
    end

    assign lane_named = opcode == SET_TAPS || opcode == LOAD || opcode == READBACK;
    assign accepted = packet_beat & beat_last & marker_ok & (length != 3'd0) & (position == length) & (~lane_named | (lane < 4'(LANES)));

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= 1'b0;
        end else if (packet_beat) begin
            in_packet <= ~beat_last;
        end
    end

    always_ff @(posedge clk) begin
        if (packet_beat) begin
            beats_seen <= (position == 3'd4) ? 2'd3 : position[1:0];
        end
        if (packet_beat && !in_packet) begin
            header_marker <= beat_data[31:24] == MARKER;
            header_opcode <= beat_data[23:20];
            header_lane <= beat_data[19:16];
            header_argument <= beat_data[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic                apply_taps;
    logic                apply_gain;
    logic                apply_load;
    logic                apply_readback;
    logic [LANES*20-1:0] taps;
    logic [1:0]          gain;
    logic                adapt;
    logic [15:0]         step;
    logic [15:0]         power_floor;
    logic                pending_change;
    logic                pending_restart;

    assign apply_taps = accepted & (opcode == SET_TAPS);
    assign apply_gain = accepted & (opcode == SET_GAIN);
    assign apply_load = accepted & (opcode == LOAD);
    assign restart = accepted & (opcode == RESTART);

    always_ff @(posedge clk) begin
        if (rst) begin
            taps <= '0;
            gain <= 2'd0;
            adapt <= 1'b0;
            step <= 16'd0;
            power_floor <= 16'd0;
        end else if (accepted) begin
            for (int index = 0; index < LANES; index++) begin
                if (opcode == SET_TAPS && lane == 4'(index)) begin
                    taps[index*20 +: 20] <= {beat_data[25:16], beat_data[9:0]};
                end
            end
            if (opcode == SET_GAIN) begin
                gain <= argument[1:0];
            end
            if (opcode == SET_STEP) begin
                step <= argument;
            end
            if (opcode == SET_FLOOR) begin
                power_floor <= argument;
            end
            if (opcode == SET_ADAPT) begin
                adapt <= argument[0];
            end
        end
    end

    // The first sample after reset counts as following a change
    always_ff @(posedge clk) begin
        if (rst) begin
            pending_change <= 1'b1;
            pending_restart <= 1'b0;
        end else begin
            if (apply_taps || apply_gain || restart) begin
                pending_change <= 1'b1;
            end else if (sample_beat && in_sync) begin
                pending_change <= 1'b0;
            end
            if (restart) begin
                pending_restart <= 1'b1;
            end else if (sample_beat && in_sync) begin
                pending_restart <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample buffer, head in entry 0
    // ------------------------------------------------------------------------

    sample_entry_t entries [3];
    sample_entry_t incoming;
    logic          write;
    logic [1:0]    remaining;
    logic [1:0]    count_next;

    assign incoming.taps = taps;
    assign incoming.gain = gain;
    assign incoming.adapt = adapt;
    assign incoming.change = pending_change;
    assign incoming.restart = pending_restart;
    assign incoming.step = step;
    assign incoming.power_floor = power_floor;
    assign incoming.activity = beat_data[25:16];
    assign incoming.phase = beat_data[15:0];

    // Samples are dropped while unsynchronized. A restart keeps only the
    // sample in its basis frame.
    assign write = sample_beat & in_sync;
    assign remaining = restart ? {1'b0, reserved & ~pop} : fill_count - {1'b0, pop};
    assign count_next = remaining + {1'b0, write};

    always_ff @(posedge clk) begin
        if (write && remaining == 2'd0) begin
            entries[0] <= incoming;
        end else if (pop) begin
            entries[0] <= entries[1];
        end
        if (write && remaining == 2'd1) begin
            entries[1] <= incoming;
        end else if (pop) begin
            entries[1] <= entries[2];
        end
        if (write && remaining == 2'd2) begin
            entries[2] <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_count <= 2'd0;
        end else begin
            fill_count <= count_next;
        end
    end

    assign head_phase = entries[0].phase;
    assign head_activity = entries[0].activity;

    // Core copy, held from the start of the operand frame to the next one
    always_ff @(posedge clk) begin
        if (pop) begin
            sample_taps <= entries[0].taps;
            sample_gain <= entries[0].gain;
            sample_adapt <= entries[0].adapt;
            sample_change <= entries[0].change;
            sample_restart <= entries[0].restart;
            sample_step <= entries[0].step;
            sample_floor <= entries[0].power_floor;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient load
    // ------------------------------------------------------------------------

    logic [31:0] load_real;
    logic [31:0] load_imag;

    // The second beat of every packet is captured here and used only by LOAD.
    // ref_tready is low while a load waits, so no later packet reaches its
    // second beat before load_done.
    always_ff @(posedge clk) begin
        if (packet_beat && position == 3'd2) begin
            load_real <= beat_data;
        end
    end

    always_ff @(posedge clk) begin
        if (apply_load) begin
            load_lane <= lane[2:0];
            load_addr <= argument[5:0];
            load_imag <= beat_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            load_valid <= 1'b0;
        end else if (apply_load) begin
            load_valid <= 1'b1;
        end else if (load_done) begin
            load_valid <= 1'b0;
        end
    end

    assign load_data = {load_imag, load_real};

    // The gate of the load's lane opens from the application cycle
    assign load_apply = apply_load;
    assign apply_lane = lane[2:0];

    // ------------------------------------------------------------------------
    // Readback request
    // ------------------------------------------------------------------------

    // The request waits one cycle so that the lane gate is open for the
    // pulse, and blocks a second request until the core reports rb_busy.
    logic [2:0] rb_stage;

    assign apply_readback = accepted & (opcode == READBACK) & ~rb_busy & ~rb_pending;
    assign rb_valid = rb_stage[1];
    assign rb_pending = |rb_stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            rb_stage <= 3'd0;
        end else begin
            rb_stage <= {rb_stage[1:0], apply_readback};
        end
    end

    always_ff @(posedge clk) begin
        if (apply_readback) begin
            rb_lane <= lane[2:0];
            rb_state <= argument[1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // A sample accepted now is written at the next edge, so it is counted
    // before the next acceptance is allowed.
    logic       arriving;
    logic       load_waits;
    logic [2:0] arriving_position;
    logic       load_closing;

    assign arriving = ref_tvalid & ref_tready & ~ref_tuser;
    assign load_waits = (load_valid & ~load_done) | apply_load;

    // A LOAD whose last beat is taken now is applied in the next cycle, when
    // ref_tready must already be low, or a READBACK taken then would read the
    // coefficient before the load writes it. The terms below are those of
    // apply_load for the beat one cycle later.
    assign arriving_position = packet_beat ? position + 3'd1 : position;
    assign load_closing = ref_tvalid & ref_tready & ref_tuser & ref_tlast
                        & (packet_beat ? ~beat_last : in_packet)
                        & marker_ok & (opcode == LOAD) & (lane < 4'(LANES))
                        & (arriving_position == 3'd3);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= ~load_waits & ~load_closing & ({1'b0, count_next} + {2'd0, arriving} < 3'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(write && remaining == 2'd3));
            assert (!(apply_load && load_valid));
            assert (!(apply_load && ref_tready));
        end
    end

endmodule
