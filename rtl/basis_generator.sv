// ============================================================================
// basis_generator.sv -- phasor, activity powers and the four basis terms
// ============================================================================

module basis_generator (
    input  logic        clk,
    input  logic [3:0]  frame_slot,
    input  logic        active,
    input  logic [15:0] phase,
    input  logic [9:0]  activity,
    output logic [63:0] word0,
    output logic [63:0] word1
);

    // ------------------------------------------------------------------------
    // Quarter-wave table
    // ------------------------------------------------------------------------

    // S[j] = round(32767 * sin(pi/2 * j/256)) and its slope S[j+1] - S[j] for
    // j = 0 to 255. S[256] = 32767 is only reached at u = 16384, where the
    // fraction is zero.
    localparam logic [14:0] SINE_TABLE [256] = '{
        15'd0,     15'd201,   15'd402,   15'd603,   15'd804,   15'd1005,  15'd1206,  15'd1407,
        15'd1608,  15'd1809,  15'd2009,  15'd2210,  15'd2410,  15'd2611,  15'd2811,  15'd3012,
        15'd3212,  15'd3412,  15'd3612,  15'd3811,  15'd4011,  15'd4210,  15'd4410,  15'd4609,
        15'd4808,  15'd5007,  15'd5205,  15'd5404,  15'd5602,  15'd5800,  15'd5998,  15'd6195,
        15'd6393,  15'd6590,  15'd6786,  15'd6983,  15'd7179,  15'd7375,  15'd7571,  15'd7767,
        15'd7962,  15'd8157,  15'd8351,  15'd8545,  15'd8739,  15'd8933,  15'd9126,  15'd9319,
        15'd9512,  15'd9704,  15'd9896,  15'd10087, 15'd10278, 15'd10469, 15'd10659, 15'd10849,
        15'd11039, 15'd11228, 15'd11417, 15'd11605, 15'd11793, 15'd11980, 15'd12167, 15'd12353,
        15'd12539, 15'd12725, 15'd12910, 15'd13094, 15'd13279, 15'd13462, 15'd13645, 15'd13828,
        15'd14010, 15'd14191, 15'd14372, 15'd14553, 15'd14732, 15'd14912, 15'd15090, 15'd15269,
        15'd15446, 15'd15623, 15'd15800, 15'd15976, 15'd16151, 15'd16325, 15'd16499, 15'd16673,
        15'd16846, 15'd17018, 15'd17189, 15'd17360, 15'd17530, 15'd17700, 15'd17869, 15'd18037,
        15'd18204, 15'd18371, 15'd18537, 15'd18703, 15'd18868, 15'd19032, 15'd19195, 15'd19357,
        15'd19519, 15'd19680, 15'd19841, 15'd20000, 15'd20159, 15'd20317, 15'd20475, 15'd20631,
        15'd20787, 15'd20942, 15'd21096, 15'd21250, 15'd21403, 15'd21554, 15'd21705, 15'd21856,
        15'd22005, 15'd22154, 15'd22301, 15'd22448, 15'd22594, 15'd22739, 15'd22884, 15'd23027,
        15'd23170, 15'd23311, 15'd23452, 15'd23592, 15'd23731, 15'd23870, 15'd24007, 15'd24143,
        15'd24279, 15'd24413, 15'd24547, 15'd24680, 15'd24811, 15'd24942, 15'd25072, 15'd25201,
        15'd25329, 15'd25456, 15'd25582, 15'd25708, 15'd25832, 15'd25955, 15'd26077, 15'd26198,
        15'd26319, 15'd26438, 15'd26556, 15'd26674, 15'd26790, 15'd26905, 15'd27019, 15'd27133,
        15'd27245, 15'd27356, 15'd27466, 15'd27575, 15'd27683, 15'd27790, 15'd27896, 15'd28001,
        15'd28105, 15'd28208, 15'd28310, 15'd28411, 15'd28510, 15'd28609, 15'd28706, 15'd28803,
        15'd28898, 15'd28992, 15'd29085, 15'd29177, 15'd29268, 15'd29358, 15'd29447, 15'd29534,
        15'd29621, 15'd29706, 15'd29791, 15'd29874, 15'd29956, 15'd30037, 15'd30117, 15'd30195,
        15'd30273, 15'd30349, 15'd30424, 15'd30498, 15'd30571, 15'd30643, 15'd30714, 15'd30783,
        15'd30852, 15'd30919, 15'd30985, 15'd31050, 15'd31113, 15'd31176, 15'd31237, 15'd31297,
        15'd31356, 15'd31414, 15'd31470, 15'd31526, 15'd31580, 15'd31633, 15'd31685, 15'd31736,
        15'd31785, 15'd31833, 15'd31880, 15'd31926, 15'd31971, 15'd32014, 15'd32057, 15'd32098,
        15'd32137, 15'd32176, 15'd32213, 15'd32250, 15'd32285, 15'd32318, 15'd32351, 15'd32382,
        15'd32412, 15'd32441, 15'd32469, 15'd32495, 15'd32521, 15'd32545, 15'd32567, 15'd32589,
        15'd32609, 15'd32628, 15'd32646, 15'd32663, 15'd32678, 15'd32692, 15'd32705, 15'd32717,
        15'd32728, 15'd32737, 15'd32745, 15'd32752, 15'd32757, 15'd32761, 15'd32765, 15'd32766
    };

    localparam logic [7:0] SINE_SLOPE [256] = '{
        8'd201,    8'd201,    8'd201,    8'd201,    8'd201,    8'd201,    8'd201,    8'd201,
        8'd201,    8'd200,    8'd201,    8'd200,    8'd201,    8'd200,    8'd201,    8'd200,
        8'd200,    8'd200,    8'd199,    8'd200,    8'd199,    8'd200,    8'd199,    8'd199,
        8'd199,    8'd198,    8'd199,    8'd198,    8'd198,    8'd198,    8'd197,    8'd198,
        8'd197,    8'd196,    8'd197,    8'd196,    8'd196,    8'd196,    8'd196,    8'd195,
        8'd195,    8'd194,    8'd194,    8'd194,    8'd194,    8'd193,    8'd193,    8'd193,
        8'd192,    8'd192,    8'd191,    8'd191,    8'd191,    8'd190,    8'd190,    8'd190,
        8'd189,    8'd189,    8'd188,    8'd188,    8'd187,    8'd187,    8'd186,    8'd186,
        8'd186,    8'd185,    8'd184,    8'd185,    8'd183,    8'd183,    8'd183,    8'd182,
        8'd181,    8'd181,    8'd181,    8'd179,    8'd180,    8'd178,    8'd179,    8'd177,
        8'd177,    8'd177,    8'd176,    8'd175,    8'd174,    8'd174,    8'd174,    8'd173,
        8'd172,    8'd171,    8'd171,    8'd170,    8'd170,    8'd169,    8'd168,    8'd167,
        8'd167,    8'd166,    8'd166,    8'd165,    8'd164,    8'd163,    8'd162,    8'd162,
        8'd161,    8'd161,    8'd159,    8'd159,    8'd158,    8'd158,    8'd156,    8'd156,
        8'd155,    8'd154,    8'd154,    8'd153,    8'd151,    8'd151,    8'd151,    8'd149,
        8'd149,    8'd147,    8'd147,    8'd146,    8'd145,    8'd145,    8'd143,    8'd143,
        8'd141,    8'd141,    8'd140,    8'd139,    8'd139,    8'd137,    8'd136,    8'd136,
        8'd134,    8'd134,    8'd133,    8'd131,    8'd131,    8'd130,    8'd129,    8'd128,
        8'd127,    8'd126,    8'd126,    8'd124,    8'd123,    8'd122,    8'd121,    8'd121,
        8'd119,    8'd118,    8'd118,    8'd116,    8'd115,    8'd114,    8'd114,    8'd112,
        8'd111,    8'd110,    8'd109,    8'd108,    8'd107,    8'd106,    8'd105,    8'd104,
        8'd103,    8'd102,    8'd101,    8'd99,     8'd99,     8'd97,     8'd97,     8'd95,
        8'd94,     8'd93,     8'd92,     8'd91,     8'd90,     8'd89,     8'd87,     8'd87,
        8'd85,     8'd85,     8'd83,     8'd82,     8'd81,     8'd80,     8'd78,     8'd78,
        8'd76,     8'd75,     8'd74,     8'd73,     8'd72,     8'd71,     8'd69,     8'd69,
        8'd67,     8'd66,     8'd65,     8'd63,     8'd63,     8'd61,     8'd60,     8'd59,
        8'd58,     8'd56,     8'd56,     8'd54,     8'd53,     8'd52,     8'd51,     8'd49,
        8'd48,     8'd47,     8'd46,     8'd45,     8'd43,     8'd43,     8'd41,     8'd39,
        8'd39,     8'd37,     8'd37,     8'd35,     8'd33,     8'd33,     8'd31,     8'd30,
        8'd29,     8'd28,     8'd26,     8'd26,     8'd24,     8'd22,     8'd22,     8'd20,
        8'd19,     8'd18,     8'd17,     8'd15,     8'd14,     8'd13,     8'd12,     8'd11,
        8'd9,      8'd8,      8'd7,      8'd5,      8'd4,      8'd4,      8'd1,      8'd1
    };

    // ------------------------------------------------------------------------
    // Phasor
    // ------------------------------------------------------------------------

    // Slot 0 looks up Q(u), every later slot Q(16384 - u)
    logic [13:0] offset;
    logic [14:0] position;
    logic [14:0] table_value;
    logic [7:0]  table_slope;
    logic [5:0]  fraction;

    assign offset = phase[13:0];
    assign position = (frame_slot == 4'd0) ? {1'b0, offset} : 15'd16384 - {1'b0, offset};

    always_ff @(posedge clk) begin
        table_value <= position[14] ? 15'd32767 : SINE_TABLE[position[13:6]];
        table_slope <= SINE_SLOPE[position[13:6]];
        fraction <= position[5:0];
    end

    // Interpolation
    logic [7:0]  slope_step;
    logic [14:0] quarter;
    logic [14:0] quarter_near;
    logic [14:0] quarter_far;

    assign slope_step = 8'(({6'd0, table_slope} * {8'd0, fraction}) >> 6);
    assign quarter = table_value + {7'd0, slope_step};

    always_ff @(posedge clk) begin
        if (frame_slot == 4'd1) begin
            quarter_near <= quarter;
        end
        quarter_far <= quarter;
    end

    // Quadrant folding, in slot 3 with Q(u) and Q(16384 - u) both held
    logic [1:0]         quadrant;
    logic [14:0]        cosine_magnitude;
    logic [14:0]        sine_magnitude;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    assign quadrant = phase[15:14];
    assign cosine_magnitude = quadrant[0] ? quarter_near : quarter_far;
    assign sine_magnitude = quadrant[0] ? quarter_far : quarter_near;

    always_ff @(posedge clk) begin
        if (frame_slot == 4'd3) begin
            cosine <= (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
            sine <= quadrant[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
        end
    end

    // ------------------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------------------

    // Issue order by slot:
    //   0 a*a    3 a*a2   6 a*a3
    //   4 cos*a  5 sin*a  7 cos*a2  8 sin*a2
    //   9 cos*a3 10 sin*a3 11 cos*a4 12 sin*a4
    // A product is seen three slots after its operands are selected.
    logic [14:0]        scaled_activity;
    logic signed [15:0] factor_x;
    logic [14:0]        factor_y;
    logic signed [15:0] operand_x;
    logic [14:0]        operand_y;
    logic signed [24:0] partial_low;
    logic signed [23:0] partial_high;
    logic signed [15:0] product;
    logic [14:0]        power_two;
    logic [14:0]        power_three;
    logic [14:0]        power_four;

    assign scaled_activity = {activity, 5'd0};

    always_comb begin
        case (frame_slot)
            4'd4, 4'd7, 4'd9, 4'd11:  factor_x = cosine;
            4'd5, 4'd8, 4'd10, 4'd12: factor_x = sine;
            default:                  factor_x = $signed({1'b0, scaled_activity});
        endcase
    end

    always_comb begin
        case (frame_slot)
            4'd3, 4'd6:   factor_y = product[14:0];
            4'd7, 4'd8:   factor_y = power_two;
            4'd9, 4'd10:  factor_y = power_three;
            4'd11, 4'd12: factor_y = power_four;
            default:      factor_y = scaled_activity;
        endcase
    end

    always_ff @(posedge clk) begin
        operand_x <= factor_x;
        operand_y <= factor_y;
    end

    // Two stages: partial products on the low and high bytes of y, then their
    // sum. Only bits 30:15 are kept, since every use shifts the product by 15.
    always_ff @(posedge clk) begin
        partial_low <= operand_x * $signed({1'b0, operand_y[7:0]});
        partial_high <= operand_x * $signed({1'b0, operand_y[14:8]});
        product <= 16'((31'(partial_low) + (31'(partial_high) <<< 8)) >>> 15);
    end

    // Activity powers
    always_ff @(posedge clk) begin
        if (frame_slot == 4'd3) begin
            power_two <= product[14:0];
        end
        if (frame_slot == 4'd6) begin
            power_three <= product[14:0];
        end
        if (frame_slot == 4'd9) begin
            power_four <= product[14:0];
        end
    end

    // ------------------------------------------------------------------------
    // Terms
    // ------------------------------------------------------------------------

    // The chain delays each product by one slot per stage. In slot 15 it holds
    // T1 to T4 with a4 in stage 5, and the product register holds T4.Q.
    logic [15:0] term_chain [8];

    always_ff @(posedge clk) begin
        term_chain[0] <= product;
        for (int stage = 1; stage < 8; stage++) begin
            term_chain[stage] <= term_chain[stage - 1];
        end
    end

    always_ff @(posedge clk) begin
        if (active && frame_slot == 4'd15) begin
            word0 <= {term_chain[3], term_chain[4], term_chain[6], term_chain[7]};
            word1 <= {product, term_chain[0], term_chain[1], term_chain[2]};
        end
    end

endmodule
