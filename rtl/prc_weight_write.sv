// ----------------------------------------------------------------------------
// prc_weight_write.sv
// Weight stream framing, calibration and word assembly
// ----------------------------------------------------------------------------
module prc_weight_write (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [63:0]  weight_tdata,
    input  logic         weight_tlast,
    input  logic         weight_tvalid,
    output logic         weight_tready,
    input  logic [255:0] coef,
    input  logic         live_buffer,
    input  logic         select_pending,
    input  logic         hold,
    input  logic         abort,
    output logic         wr_valid,
    input  logic         wr_ready,
    output logic         wr_buffer,
    output logic [9:0]   wr_index,
    output logic [191:0] wr_word,
    output logic         set_start,
    output logic         set_in_flight,
    output logic         set_buffer,
    output logic         set_done,
    output logic         set_error
);

    localparam logic [11:0] LAST_BEAT = 12'd2207;

    // ------------------------------------------------------------------------
    // Calibration product
    // ------------------------------------------------------------------------
    // Partial products of one complex product (w Q1.15 times c Q2.14), split
    // at the coefficient's byte boundary: {wr cr, wi ci, wr ci, wi cr} high
    // and low halves, 24 bits each.
    function automatic logic [191:0] partial_products(input logic [31:0] weight_value, input logic [31:0] coef_value);
        logic signed [15:0] wr;
        logic signed [15:0] wi;
        logic signed [7:0]  cr_high;
        logic signed [8:0]  cr_low;
        logic signed [7:0]  ci_high;
        logic signed [8:0]  ci_low;
        logic signed [23:0] wrcr_high;
        logic signed [23:0] wrcr_low;
        logic signed [23:0] wici_high;
        logic signed [23:0] wici_low;
        logic signed [23:0] wrci_high;
        logic signed [23:0] wrci_low;
        logic signed [23:0] wicr_high;
        logic signed [23:0] wicr_low;
        wr        = weight_value[15:0];
        wi        = weight_value[31:16];
        cr_high   = coef_value[15:8];
        cr_low    = {1'b0, coef_value[7:0]};
        ci_high   = coef_value[31:24];
        ci_low    = {1'b0, coef_value[23:16]};
        wrcr_high = wr * cr_high;
        wrcr_low  = wr * cr_low;
        wici_high = wi * ci_high;
        wici_low  = wi * ci_low;
        wrci_high = wr * ci_high;
        wrci_low  = wr * ci_low;
        wicr_high = wi * cr_high;
        wicr_low  = wi * cr_low;
        partial_products = {wrcr_high, wrcr_low, wici_high, wici_low, wrci_high, wrci_low, wicr_high, wicr_low};
    endfunction

    // Sum, round by 2^17 and shift by 18; {Q, I}, 16 bits each.
    function automatic logic [31:0] scaled_weight(input logic [191:0] partials);
        logic signed [33:0] real_sum;
        logic signed [33:0] imag_sum;
        real_sum      = (34'($signed(partials[191:168])) <<< 8) - (34'($signed(partials[143:120])) <<< 8)
                      + 34'($signed(partials[167:144])) - 34'($signed(partials[119:96])) + 34'sd131072;
        imag_sum      = (34'($signed(partials[95:72])) <<< 8) + (34'($signed(partials[47:24])) <<< 8)
                      + 34'($signed(partials[71:48])) + 34'($signed(partials[23:0])) + 34'sd131072;
        scaled_weight = {imag_sum[33:18], real_sum[33:18]};
    endfunction

    // Saturate to 12 bits; {Q, I}.
    function automatic logic [23:0] calibrated_weight(input logic [31:0] scaled);
        logic signed [15:0] real_scaled;
        logic signed [15:0] imag_scaled;
        logic [11:0]        real_value;
        logic [11:0]        imag_value;
        real_scaled = scaled[15:0];
        imag_scaled = scaled[31:16];
        if (real_scaled > 16'sd2047) begin
            real_value = 12'h7FF;
        end else if (real_scaled < -16'sd2048) begin
            real_value = 12'h800;
        end else begin
            real_value = real_scaled[11:0];
        end
        if (imag_scaled > 16'sd2047) begin
            imag_value = 12'h7FF;
        end else if (imag_scaled < -16'sd2048) begin
            imag_value = 12'h800;
        end else begin
            imag_value = imag_scaled[11:0];
        end
        calibrated_weight = {imag_value, real_value};
    endfunction

    // ------------------------------------------------------------------------
    // Beat framing
    // ------------------------------------------------------------------------
    // beat_count is the index of the next beat within its set. Past beat 2207
    // the set is only drained up to its tlast. words_open counts words whose
    // first beat was accepted and that are not yet written or discarded. The
    // assembly and output registers hold two words, so a beat that opens a
    // word waits while two are open.
    logic [11:0] beat_count;
    logic        draining;
    logic [1:0]  words_open;
    logic        next_first;
    logic        next_opens_word;
    logic        accept;
    logic        accept_first;
    logic        word_written;
    logic        word_discarded;

    assign next_first      = (beat_count == 12'd0) & ~draining;
    assign next_opens_word = (beat_count[1:0] == 2'd0) & ~draining;

    always_comb begin
        weight_tready = 1'b0;
        if (!rst && !hold && !abort) begin
            if (!next_opens_word) begin
                weight_tready = 1'b1;
            end else if (next_first) begin
                weight_tready = ~select_pending & ~set_in_flight & (words_open == 2'd0);
            end else begin
                weight_tready = (words_open != 2'd2);
            end
        end
    end

    assign accept       = weight_tvalid & weight_tready;
    assign accept_first = accept & next_first;
    assign word_written = wr_valid & wr_ready;

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            beat_count <= 12'd0;
            draining   <= 1'b0;
        end else if (accept) begin
            if (weight_tlast) begin
                beat_count <= 12'd0;
                draining   <= 1'b0;
            end else if (beat_count == LAST_BEAT) begin
                beat_count <= 12'd0;
                draining   <= 1'b1;
            end else if (!draining) begin
                beat_count <= beat_count + 12'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            words_open <= 2'd0;
        end else begin
            words_open <= words_open + 2'(accept & next_opens_word) - 2'(word_written) - 2'(word_discarded);
        end
    end

    // ------------------------------------------------------------------------
    // Set start
    // ------------------------------------------------------------------------
    logic set_ending;

    always_ff @(posedge clk) begin
        if (rst) begin
            set_start  <= 1'b0;
            set_buffer <= 1'b0;
        end else begin
            set_start <= accept_first;
            if (accept_first) begin
                set_buffer <= ~live_buffer;
            end
        end
    end

    // Coefficient snapshot, clocked only at a set's first beat
    logic         snapshot_clk;
    logic [255:0] coef_snapshot;

    prc_clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (accept_first),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        coef_snapshot <= coef;
    end

    // ------------------------------------------------------------------------
    // Stage 1: accepted beat
    // ------------------------------------------------------------------------
    // beat_valid marks a beat that carries weights into the assembly. A beat
    // with tlast ends the set, good only as beat 2207, and is also sent when
    // it is drained so that the set's end follows its last word.
    logic        beat_valid;
    logic        beat_end;
    logic        beat_good;
    logic [63:0] beat_data;
    logic [1:0]  beat_slot;
    logic [9:0]  beat_word;
    logic [63:0] beat_coef;

    // The first beat of a set takes its coefficients from coef directly,
    // because the snapshot loads at the same edge.
    always_ff @(posedge clk) begin
        if (next_first) begin
            beat_coef <= coef[63:0];
        end else begin
            case (beat_count[1:0])
                2'd0:    beat_coef <= coef_snapshot[63:0];
                2'd1:    beat_coef <= coef_snapshot[127:64];
                2'd2:    beat_coef <= coef_snapshot[191:128];
                default: beat_coef <= coef_snapshot[255:192];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            beat_valid <= 1'b0;
            beat_end   <= 1'b0;
        end else begin
            beat_valid <= accept & ~draining;
            beat_end   <= accept & weight_tlast;
        end
        beat_good <= (beat_count == LAST_BEAT) & ~draining;
        beat_data <= weight_tdata;
        beat_slot <= beat_count[1:0];
        beat_word <= beat_count[11:2];
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products
    // ------------------------------------------------------------------------
    logic         partial_valid;
    logic         partial_end;
    logic         partial_good;
    logic [1:0]   partial_slot;
    logic [9:0]   partial_word;
    logic [191:0] partial_even;
    logic [191:0] partial_odd;

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            partial_valid <= 1'b0;
            partial_end   <= 1'b0;
        end else begin
            partial_valid <= beat_valid;
            partial_end   <= beat_end;
        end
        partial_good <= beat_good;
        partial_slot <= beat_slot;
        partial_word <= beat_word;
        partial_even <= partial_products(beat_data[31:0], beat_coef[31:0]);
        partial_odd  <= partial_products(beat_data[63:32], beat_coef[63:32]);
    end

    // ------------------------------------------------------------------------
    // Stage 3: products summed and scaled
    // ------------------------------------------------------------------------
    logic         scaled_valid;
    logic         scaled_end;
    logic         scaled_good;
    logic [1:0]   scaled_slot;
    logic [9:0]   scaled_word;
    logic [31:0]  scaled_even;
    logic [31:0]  scaled_odd;

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            scaled_valid <= 1'b0;
            scaled_end   <= 1'b0;
        end else begin
            scaled_valid <= partial_valid;
            scaled_end   <= partial_end;
        end
        scaled_good <= partial_good;
        scaled_slot <= partial_slot;
        scaled_word <= partial_word;
        scaled_even <= scaled_weight(partial_even);
        scaled_odd  <= scaled_weight(partial_odd);
    end

    // ------------------------------------------------------------------------
    // Stage 4: calibrated pair into the word
    // ------------------------------------------------------------------------
    // A finished word goes straight to the output register when that is
    // empty, otherwise it waits complete in the assembly register.
    logic [47:0]  calibrated_pair;
    logic [143:0] assembly;
    logic [47:0]  assembly_last;
    logic [9:0]   assembly_word;
    logic         assembly_final;
    logic         assembly_full;
    logic         word_complete;
    logic         word_to_output;
    logic         held_to_output;
    logic         wr_final;

    assign calibrated_pair = {calibrated_weight(scaled_odd), calibrated_weight(scaled_even)};
    assign word_complete   = scaled_valid & (scaled_slot == 2'd3);
    assign word_to_output  = word_complete & ~wr_valid;
    assign held_to_output  = assembly_full & ~wr_valid;
    assign word_discarded  = scaled_end & scaled_valid & (scaled_slot != 2'd3);

    always_ff @(posedge clk) begin
        // Slots are written by case, because Yosys reads the indexed
        // part-select of this register differently from simulators.
        if (scaled_valid) begin
            case (scaled_slot)
                2'd0:    assembly[47:0]   <= calibrated_pair;
                2'd1:    assembly[95:48]  <= calibrated_pair;
                2'd2:    assembly[143:96] <= calibrated_pair;
                default: ;
            endcase
        end
        if (word_complete) begin
            assembly_last  <= calibrated_pair;
            assembly_word  <= scaled_word;
            assembly_final <= scaled_end & scaled_good;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || abort) begin
            assembly_full <= 1'b0;
        end else if (word_complete && wr_valid) begin
            assembly_full <= 1'b1;
        end else if (held_to_output) begin
            assembly_full <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Memory write request
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst || abort) begin
            wr_valid <= 1'b0;
        end else if (word_to_output || held_to_output) begin
            wr_valid <= 1'b1;
        end else if (wr_ready) begin
            wr_valid <= 1'b0;
        end
        if (word_to_output) begin
            wr_word  <= {calibrated_pair, assembly};
            wr_index <= scaled_word;
            wr_final <= scaled_end & scaled_good;
        end else if (held_to_output) begin
            wr_word  <= {assembly_last, assembly};
            wr_index <= assembly_word;
            wr_final <= assembly_final;
        end
    end

    assign wr_buffer = set_buffer;

    assert property (@(posedge clk) disable iff (rst) !(word_complete && assembly_full))
        else $error("prc_weight_write: word completed while another waits in the assembly register");

    // ------------------------------------------------------------------------
    // Set end
    // ------------------------------------------------------------------------
    // A bad end waits until every word of the set has been written, so that no
    // write of the set follows set_error. A good set stays in flight through
    // the cycle of set_done and leaves it as the sequencer sets its buffer's
    // valid flag, so that no cycle sees the set out of flight and its buffer
    // still invalid.
    always_ff @(posedge clk) begin
        if (rst || abort) begin
            set_in_flight <= 1'b0;
            set_ending    <= 1'b0;
            set_done      <= 1'b0;
            set_error     <= 1'b0;
        end else begin
            set_done  <= 1'b0;
            set_error <= 1'b0;
            if (accept_first) begin
                set_in_flight <= 1'b1;
            end
            if (scaled_end && !(scaled_valid && scaled_good)) begin
                set_ending <= 1'b1;
            end
            if (word_written && wr_final) begin
                set_done <= 1'b1;
            end
            if (set_done) begin
                set_in_flight <= 1'b0;
            end
            if (set_ending && !wr_valid && !assembly_full) begin
                set_in_flight <= 1'b0;
                set_ending    <= 1'b0;
                set_error     <= 1'b1;
            end
        end
    end

endmodule
