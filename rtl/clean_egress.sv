// ============================================================================
// clean_egress.sv -- output buffer with readback merge
// ============================================================================

module clean_egress (
    input  logic        clk,
    input  logic        rst,

    output logic [63:0] clean_tdata,
    output logic        clean_tuser,
    output logic        clean_tlast,
    output logic        clean_tvalid,
    input  logic        clean_tready,

    input  logic        sample_valid,
    input  logic [63:0] sample_data,
    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic        word_last,
    output logic        word_ready,

    output logic [3:0]  sample_count
);

    logic        out_valid;
    logic [63:0] out_data;
    logic        out_user;
    logic        out_last;
    logic        advance;
    logic        take_sample;
    logic        take_word;

    // ------------------------------------------------------------------------
    // Cleaned samples
    // ------------------------------------------------------------------------

    // Admission leaves room for every sample in flight, so a cleaned sample
    // is always written.
    logic [63:0] samples [8];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  stored;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            samples[write_index] <= sample_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_index <= 3'd0;
            read_index <= 3'd0;
            stored <= 4'd0;
        end else begin
            if (sample_valid) begin
                write_index <= write_index + 3'd1;
            end
            if (take_sample) begin
                read_index <= read_index + 3'd1;
            end
            stored <= stored + {3'd0, sample_valid} - {3'd0, take_sample};
        end
    end

    // ------------------------------------------------------------------------
    // Readback words, head in entry 0
    // ------------------------------------------------------------------------

    logic [64:0] words [2];
    logic [1:0]  word_count;
    logic [1:0]  words_left;
    logic [1:0]  word_count_next;
    logic        word_accept;

    assign word_accept = word_valid & word_ready;
    assign words_left = word_count - {1'b0, take_word};
    assign word_count_next = words_left + {1'b0, word_accept};

    always_ff @(posedge clk) begin
        if (word_accept && words_left == 2'd0) begin
            words[0] <= {word_last, word_data};
        end else if (take_word) begin
            words[0] <= words[1];
        end
        if (word_accept && words_left == 2'd1) begin
            words[1] <= {word_last, word_data};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_count <= 2'd0;
            word_ready <= 1'b0;
        end else begin
            word_count <= word_count_next;
            word_ready <= word_count_next != 2'd2;
        end
    end

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    // Cleaned samples go first, readback words fill the gaps between them
    assign advance = ~out_valid | clean_tready;
    assign take_sample = advance & (stored != 4'd0);
    assign take_word = advance & (stored == 4'd0) & (word_count != 2'd0);

    always_ff @(posedge clk) begin
        if (advance) begin
            out_data <= take_sample ? samples[read_index] : words[0][63:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_user <= 1'b0;
            out_last <= 1'b0;
        end else if (advance) begin
            out_valid <= take_sample | take_word;
            out_user <= take_word;
            out_last <= take_sample | (take_word & words[0][64]);
        end
    end

    assign clean_tvalid = out_valid & ~rst;
    assign clean_tdata = out_data;
    assign clean_tuser = out_user;
    assign clean_tlast = out_last;

    // Cleaned samples held, for admission
    assign sample_count = stored + {3'd0, out_valid & ~out_user};

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(sample_valid && stored == 4'd8 && !take_sample));
            assert (!(word_accept && words_left == 2'd2));
        end
    end

endmodule
