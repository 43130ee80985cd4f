// ----------------------------------------------------------------------------
// prc_rls.sv
// Per-antenna RLS reciprocity coefficient tracker
// ----------------------------------------------------------------------------
module prc_rls (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [15:0]  lambda,
    input  logic         in_valid,
    input  logic [5:0]   in_index,
    input  logic [31:0]  in_data,
    output logic [255:0] coef
);

    // ------------------------------------------------------------------------
    // Divider step
    // ------------------------------------------------------------------------
    // Two restoring steps at once: 4r is tested against d, 2d and 3d in
    // parallel, so a stage holds one subtraction delay instead of two.
    function automatic logic [23:0] divide_step(input logic [21:0] remainder, input logic [21:0] divisor);
        logic [23:0] shifted;
        logic [25:0] difference_1;
        logic [25:0] difference_2;
        logic [25:0] difference_3;
        shifted      = {remainder, 2'b00};
        difference_1 = {2'b00, shifted} - {4'b0000, divisor};
        difference_2 = {2'b00, shifted} - {3'b000, divisor, 1'b0};
        difference_3 = {2'b00, shifted} - {4'b0000, divisor} - {3'b000, divisor, 1'b0};
        if (!difference_3[25]) begin
            divide_step = {difference_3[21:0], 2'd3};
        end else if (!difference_2[25]) begin
            divide_step = {difference_2[21:0], 2'd2};
        end else if (!difference_1[25]) begin
            divide_step = {difference_1[21:0], 2'd1};
        end else begin
            divide_step = {shifted[21:0], 2'd0};
        end
    endfunction

    // ------------------------------------------------------------------------
    // State read
    // ------------------------------------------------------------------------
    logic [7:0][15:0] p_state;
    logic             launch;
    logic [2:0]       launch_antenna;
    logic [31:0]      coef_read;
    logic [15:0]      p_read;

    assign launch         = in_valid & ~in_index[0];
    assign launch_antenna = in_index[3:1];
    assign coef_read      = coef[32*launch_antenna +: 32];
    assign p_read         = p_state[launch_antenna];

    // ------------------------------------------------------------------------
    // Pipeline clock gate
    // ------------------------------------------------------------------------
    logic [14:1] stage_valid;
    logic        pipe_clk;

    prc_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (rst | in_valid | (|stage_valid)),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 1: x and state registered
    // ------------------------------------------------------------------------
    logic [2:0]         s1_antenna;
    logic signed [15:0] s1_xi;
    logic signed [15:0] s1_xq;
    logic signed [15:0] s1_ci;
    logic signed [15:0] s1_cq;
    logic [15:0]        s1_p;

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            stage_valid[1] <= 1'b0;
        end else begin
            stage_valid[1] <= launch;
        end
        s1_antenna <= launch_antenna;
        s1_xi      <= in_data[15:0];
        s1_xq      <= in_data[31:16];
        s1_ci      <= coef_read[15:0];
        s1_cq      <= coef_read[31:16];
        s1_p       <= p_read;
    end

    // ------------------------------------------------------------------------
    // Stage 2: y registered, partial products of |x|^2 and c x
    // ------------------------------------------------------------------------
    // Every 16x16 product is split by the second operand's bytes and summed in
    // the next stage, because a whole product does not fit one cycle.
    logic               y_match;
    logic signed [7:0]  s1_xi_high;
    logic signed [8:0]  s1_xi_low;
    logic signed [7:0]  s1_xq_high;
    logic signed [8:0]  s1_xq_low;

    assign y_match    = in_valid & in_index[0] & (in_index[3:1] == s1_antenna);
    assign s1_xi_high = s1_xi[15:8];
    assign s1_xi_low  = {1'b0, s1_xi[7:0]};
    assign s1_xq_high = s1_xq[15:8];
    assign s1_xq_low  = {1'b0, s1_xq[7:0]};

    logic [2:0]         s2_antenna;
    logic signed [15:0] s2_xi;
    logic signed [15:0] s2_xq;
    logic signed [15:0] s2_yi;
    logic signed [15:0] s2_yq;
    logic signed [15:0] s2_ci;
    logic signed [15:0] s2_cq;
    logic [15:0]        s2_p;
    logic signed [23:0] s2_xixi_high;
    logic signed [23:0] s2_xixi_low;
    logic signed [23:0] s2_xqxq_high;
    logic signed [23:0] s2_xqxq_low;
    logic signed [23:0] s2_cixi_high;
    logic signed [23:0] s2_cixi_low;
    logic signed [23:0] s2_cqxq_high;
    logic signed [23:0] s2_cqxq_low;
    logic signed [23:0] s2_cixq_high;
    logic signed [23:0] s2_cixq_low;
    logic signed [23:0] s2_cqxi_high;
    logic signed [23:0] s2_cqxi_low;

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            stage_valid[2] <= 1'b0;
        end else begin
            stage_valid[2] <= stage_valid[1] & y_match;
        end
        s2_antenna   <= s1_antenna;
        s2_xi        <= s1_xi;
        s2_xq        <= s1_xq;
        s2_yi        <= in_data[15:0];
        s2_yq        <= in_data[31:16];
        s2_ci        <= s1_ci;
        s2_cq        <= s1_cq;
        s2_p         <= s1_p;
        s2_xixi_high <= s1_xi * s1_xi_high;
        s2_xixi_low  <= s1_xi * s1_xi_low;
        s2_xqxq_high <= s1_xq * s1_xq_high;
        s2_xqxq_low  <= s1_xq * s1_xq_low;
        s2_cixi_high <= s1_ci * s1_xi_high;
        s2_cixi_low  <= s1_ci * s1_xi_low;
        s2_cqxq_high <= s1_cq * s1_xq_high;
        s2_cqxq_low  <= s1_cq * s1_xq_low;
        s2_cixq_high <= s1_ci * s1_xq_high;
        s2_cixq_low  <= s1_ci * s1_xq_low;
        s2_cqxi_high <= s1_cq * s1_xi_high;
        s2_cqxi_low  <= s1_cq * s1_xi_low;
    end

    // ------------------------------------------------------------------------
    // Stage 3: |x|^2 and c x summed
    // ------------------------------------------------------------------------
    logic signed [33:0] magnitude_sum;
    logic signed [33:0] cx_real_sum;
    logic signed [33:0] cx_imag_sum;

    assign magnitude_sum = ((34'(s2_xixi_high) + 34'(s2_xqxq_high)) <<< 8) + 34'(s2_xixi_low) + 34'(s2_xqxq_low);
    assign cx_real_sum   = ((34'(s2_cixi_high) - 34'(s2_cqxq_high)) <<< 8) + 34'(s2_cixi_low) - 34'(s2_cqxq_low);
    assign cx_imag_sum   = ((34'(s2_cixq_high) + 34'(s2_cqxi_high)) <<< 8) + 34'(s2_cixq_low) + 34'(s2_cqxi_low);

    logic [2:0]         s3_antenna;
    logic signed [15:0] s3_xi;
    logic signed [15:0] s3_xq;
    logic signed [15:0] s3_yi;
    logic signed [15:0] s3_yq;
    logic signed [15:0] s3_ci;
    logic signed [15:0] s3_cq;
    logic [15:0]        s3_p;
    logic [31:0]        s3_magnitude;
    logic signed [19:0] s3_cxi;
    logic signed [19:0] s3_cxq;

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            stage_valid[3] <= 1'b0;
        end else begin
            stage_valid[3] <= stage_valid[2];
        end
        s3_antenna   <= s2_antenna;
        s3_xi        <= s2_xi;
        s3_xq        <= s2_xq;
        s3_yi        <= s2_yi;
        s3_yq        <= s2_yq;
        s3_ci        <= s2_ci;
        s3_cq        <= s2_cq;
        s3_p         <= s2_p;
        s3_magnitude <= magnitude_sum[31:0];
        s3_cxi       <= cx_real_sum[33:14];
        s3_cxq       <= cx_imag_sum[33:14];
    end

    // ------------------------------------------------------------------------
    // Stage 4: error e = y - c x, partial products of P |x|^2
    // ------------------------------------------------------------------------
    logic [2:0]         s4_antenna;
    logic signed [15:0] s4_xi;
    logic signed [15:0] s4_xq;
    logic signed [15:0] s4_ci;
    logic signed [15:0] s4_cq;
    logic [15:0]        s4_p;
    logic signed [19:0] s4_ei;
    logic signed [19:0] s4_eq;
    logic [23:0]        s4_pm_high_high;
    logic [23:0]        s4_pm_high_low;
    logic [23:0]        s4_pm_low_high;
    logic [23:0]        s4_pm_low_low;

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            stage_valid[4] <= 1'b0;
        end else begin
            stage_valid[4] <= stage_valid[3];
        end
        s4_antenna      <= s3_antenna;
        s4_xi           <= s3_xi;
        s4_xq           <= s3_xq;
        s4_ci           <= s3_ci;
        s4_cq           <= s3_cq;
        s4_p            <= s3_p;
        s4_ei           <= 20'(s3_yi) - s3_cxi;
        s4_eq           <= 20'(s3_yq) - s3_cxq;
        s4_pm_high_high <= s3_magnitude[31:16] * s3_p[15:8];
        s4_pm_high_low  <= s3_magnitude[31:16] * s3_p[7:0];
        s4_pm_low_high  <= s3_magnitude[15:0] * s3_p[15:8];
        s4_pm_low_low   <= s3_magnitude[15:0] * s3_p[7:0];
    end

    // ------------------------------------------------------------------------
    // Stage 5: divisor d, partial products of conj(x) e
    // ------------------------------------------------------------------------
    // lambda << 27 is added before the shift by 26, which equals adding
    // lambda << 1 after it because the low 26 bits of that term are zero.
    logic [47:0]        divisor_total;
    logic signed [7:0]  s4_xi_high;
    logic signed [8:0]  s4_xi_low;
    logic signed [7:0]  s4_xq_high;
    logic signed [8:0]  s4_xq_low;

    assign divisor_total = (48'(s4_pm_high_high) << 24) + (48'(s4_pm_high_low) << 16) + (48'(s4_pm_low_high) << 8)
                         + 48'(s4_pm_low_low) + (48'(lambda) << 27);
    assign s4_xi_high    = s4_xi[15:8];
    assign s4_xi_low     = {1'b0, s4_xi[7:0]};
    assign s4_xq_high    = s4_xq[15:8];
    assign s4_xq_low     = {1'b0, s4_xq[7:0]};

    logic [2:0]         s5_antenna;
    logic signed [15:0] s5_ci;
    logic signed [15:0] s5_cq;
    logic [15:0]        s5_p;
    logic [21:0]        s5_divisor;
    logic signed [27:0] s5_eixi_high;
    logic signed [27:0] s5_eixi_low;
    logic signed [27:0] s5_eqxq_high;
    logic signed [27:0] s5_eqxq_low;
    logic signed [27:0] s5_eqxi_high;
    logic signed [27:0] s5_eqxi_low;
    logic signed [27:0] s5_eixq_high;
    logic signed [27:0] s5_eixq_low;

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            stage_valid[5] <= 1'b0;
        end else begin
            stage_valid[5] <= stage_valid[4];
        end
        s5_antenna   <= s4_antenna;
        s5_ci        <= s4_ci;
        s5_cq        <= s4_cq;
        s5_p         <= s4_p;
        s5_divisor   <= divisor_total[47:26];
        s5_eixi_high <= s4_ei * s4_xi_high;
        s5_eixi_low  <= s4_ei * s4_xi_low;
        s5_eqxq_high <= s4_eq * s4_xq_high;
        s5_eqxq_low  <= s4_eq * s4_xq_low;
        s5_eqxi_high <= s4_eq * s4_xi_high;
        s5_eqxi_low  <= s4_eq * s4_xi_low;
        s5_eixq_high <= s4_ei * s4_xq_high;
        s5_eixq_low  <= s4_ei * s4_xq_low;
    end

    // ------------------------------------------------------------------------
    // Stage 6: h = conj(x) e, saturation test and quotient bits 15 and 14
    // ------------------------------------------------------------------------
    // The quotient (P << 16) / d reaches 0x10000 exactly when P >= d, so that
    // compare stands for its top bit and the remaining 16 bits are restoring
    // steps from a remainder of P.
    logic signed [36:0] h_real_sum;
    logic signed [36:0] h_imag_sum;
    logic [23:0]        step_15;

    assign h_real_sum = ((37'(s5_eixi_high) + 37'(s5_eqxq_high)) <<< 8) + 37'(s5_eixi_low) + 37'(s5_eqxq_low);
    assign h_imag_sum = ((37'(s5_eqxi_high) - 37'(s5_eixq_high)) <<< 8) + 37'(s5_eqxi_low) - 37'(s5_eixq_low);
    assign step_15    = divide_step(22'(s5_p), s5_divisor);

    logic [2:0]         s6_antenna;
    logic signed [15:0] s6_ci;
    logic signed [15:0] s6_cq;
    logic signed [21:0] s6_hi;
    logic signed [21:0] s6_hq;
    logic [21:0]        s6_divisor;
    logic [21:0]        s6_remainder;
    logic [1:0]         s6_quotient;
    logic               s6_saturate;

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            stage_valid[6] <= 1'b0;
        end else begin
            stage_valid[6] <= stage_valid[5];
        end
        s6_antenna   <= s5_antenna;
        s6_ci        <= s5_ci;
        s6_cq        <= s5_cq;
        s6_hi        <= h_real_sum[36:15];
        s6_hq        <= h_imag_sum[36:15];
        s6_divisor   <= s5_divisor;
        s6_remainder <= step_15[23:2];
        s6_quotient  <= step_15[1:0] | {2{22'(s5_p) >= s5_divisor}};
        s6_saturate  <= 22'(s5_p) >= s5_divisor;
    end

    // ------------------------------------------------------------------------
    // Stages 7 to 13: quotient bits 13 to 0, two a stage
    // ------------------------------------------------------------------------

    logic [2:0]         divide_antenna   [6:13];
    logic signed [15:0] divide_ci        [6:13];
    logic signed [15:0] divide_cq        [6:13];
    logic signed [21:0] divide_hi        [6:13];
    logic signed [21:0] divide_hq        [6:13];
    logic [21:0]        divide_divisor   [6:13];
    logic [21:0]        divide_remainder [6:13];
    logic [15:0]        divide_quotient  [6:13];
    logic               divide_saturate  [6:13];

    // Row 6 is written procedurally because Icarus rejects a continuous
    // assignment to an array whose other rows are written by always_ff.
    always_comb begin
        divide_antenna[6]   = s6_antenna;
        divide_ci[6]        = s6_ci;
        divide_cq[6]        = s6_cq;
        divide_hi[6]        = s6_hi;
        divide_hq[6]        = s6_hq;
        divide_divisor[6]   = s6_divisor;
        divide_remainder[6] = s6_remainder;
        divide_quotient[6]  = {14'd0, s6_quotient};
        divide_saturate[6]  = s6_saturate;
    end

    for (genvar stage = 7; stage <= 13; stage++) begin : g_divide
        logic [23:0] step_pair;

        assign step_pair = divide_step(divide_remainder[stage-1], divide_divisor[stage-1]);

        always_ff @(posedge pipe_clk) begin
            if (rst) begin
                stage_valid[stage] <= 1'b0;
            end else begin
                stage_valid[stage] <= stage_valid[stage-1];
            end
            divide_antenna[stage]   <= divide_antenna[stage-1];
            divide_ci[stage]        <= divide_ci[stage-1];
            divide_cq[stage]        <= divide_cq[stage-1];
            divide_hi[stage]        <= divide_hi[stage-1];
            divide_hq[stage]        <= divide_hq[stage-1];
            divide_divisor[stage]   <= divide_divisor[stage-1];
            divide_remainder[stage] <= step_pair[23:2];
            divide_quotient[stage]  <= {divide_quotient[stage-1][13:0], step_pair[1:0] | {2{divide_saturate[stage-1]}}};
            divide_saturate[stage]  <= divide_saturate[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 14: new P and partial products of g h
    // ------------------------------------------------------------------------
    // Every quotient bit is forced to 1 once P >= d, so the quotient register
    // already holds g = min(0xFFFF, quotient). g is split in three parts
    // because a 22 x 16 product does not fit one cycle.
    logic [15:0]        gain;
    logic signed [6:0]  gain_high;
    logic signed [5:0]  gain_middle;
    logic signed [5:0]  gain_low;

    assign gain        = divide_quotient[13];
    assign gain_high   = {1'b0, gain[15:10]};
    assign gain_middle = {1'b0, gain[9:5]};
    assign gain_low    = {1'b0, gain[4:0]};

    logic [2:0]         s14_antenna;
    logic signed [15:0] s14_ci;
    logic signed [15:0] s14_cq;
    logic [15:0]        s14_p;
    logic signed [28:0] s14_ghi_high;
    logic signed [27:0] s14_ghi_middle;
    logic signed [27:0] s14_ghi_low;
    logic signed [28:0] s14_ghq_high;
    logic signed [27:0] s14_ghq_middle;
    logic signed [27:0] s14_ghq_low;

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            stage_valid[14] <= 1'b0;
        end else begin
            stage_valid[14] <= stage_valid[13];
        end
        s14_antenna  <= divide_antenna[13];
        s14_ci       <= divide_ci[13];
        s14_cq       <= divide_cq[13];
        s14_p        <= (gain < 16'h0010) ? 16'h0010 : gain;
        s14_ghi_high   <= divide_hi[13] * gain_high;
        s14_ghi_middle <= divide_hi[13] * gain_middle;
        s14_ghi_low    <= divide_hi[13] * gain_low;
        s14_ghq_high   <= divide_hq[13] * gain_high;
        s14_ghq_middle <= divide_hq[13] * gain_middle;
        s14_ghq_low    <= divide_hq[13] * gain_low;
    end

    // ------------------------------------------------------------------------
    // Stage 15: coefficient update and state write
    // ------------------------------------------------------------------------
    // c << 13 joins the sum before the shift, which equals adding c after it
    // and keeps the update to one carry-propagate add.
    logic signed [39:0] update_real;
    logic signed [39:0] update_imag;
    logic signed [26:0] rounded_real;
    logic signed [26:0] rounded_imag;
    logic [15:0]        write_ci;
    logic [15:0]        write_cq;
    logic [7:0]         write_enable;

    assign update_real  = (40'(s14_ghi_high) <<< 10) + (40'(s14_ghi_middle) <<< 5) + 40'(s14_ghi_low)
                        + (40'(s14_ci) <<< 13) + 40'sd4096;
    assign update_imag  = (40'(s14_ghq_high) <<< 10) + (40'(s14_ghq_middle) <<< 5) + 40'(s14_ghq_low)
                        + (40'(s14_cq) <<< 13) + 40'sd4096;
    assign rounded_real = update_real[39:13];
    assign rounded_imag = update_imag[39:13];

    always_comb begin
        if (rounded_real > 27'sd32767) begin
            write_ci = 16'h7FFF;
        end else if (rounded_real < -27'sd32768) begin
            write_ci = 16'h8000;
        end else begin
            write_ci = rounded_real[15:0];
        end
        if (rounded_imag > 27'sd32767) begin
            write_cq = 16'h7FFF;
        end else if (rounded_imag < -27'sd32768) begin
            write_cq = 16'h8000;
        end else begin
            write_cq = rounded_imag[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Antenna state
    // ------------------------------------------------------------------------
    // Each antenna's registers sit behind their own clock gate, opened only by
    // the write of that antenna or by reset.
    for (genvar antenna = 0; antenna < 8; antenna++) begin : g_state
        logic        state_clk;
        logic [31:0] coef_register;
        logic [15:0] p_register;

        assign write_enable[antenna] = stage_valid[14] & (s14_antenna == antenna);

        prc_clock_gate u_state_gate (
            .clk       (clk),
            .enable    (rst | write_enable[antenna]),
            .scan_en   (scan_en),
            .gated_clk (state_clk)
        );

        always_ff @(posedge state_clk) begin
            if (rst) begin
                coef_register <= 32'h0000_4000;
                p_register    <= 16'h1000;
            end else begin
                coef_register <= {write_cq, write_ci};
                p_register    <= s14_p;
            end
        end

        assign coef[32*antenna +: 32] = coef_register;
        assign p_state[antenna]       = p_register;
    end

    // ------------------------------------------------------------------------
    // Write-back check
    // ------------------------------------------------------------------------
    // An update read at cycle t must write its state by cycle t + 15, because
    // the same antenna is read again at t + 16. An update dropped for want of
    // its y word ends its read without a write.
    logic [7:0]      read_open;
    logic [7:0][3:0] read_age;
    logic            check_armed;

    // The checks wait for the first reset, because the trackers start unknown.
    always_ff @(posedge clk) begin
        if (rst)
            check_armed <= 1'b1;
    end

    for (genvar antenna = 0; antenna < 8; antenna++) begin : g_check
        logic read_strobe;
        logic drop_strobe;

        assign read_strobe = launch & (launch_antenna == antenna);
        assign drop_strobe = stage_valid[1] & ~y_match & (s1_antenna == antenna);

        always_ff @(posedge clk) begin
            if (rst) begin
                read_open[antenna] <= 1'b0;
                read_age[antenna]  <= 4'd0;
            end else if (read_strobe) begin
                read_open[antenna] <= 1'b1;
                read_age[antenna]  <= 4'd0;
            end else if (write_enable[antenna] | drop_strobe) begin
                read_open[antenna] <= 1'b0;
            end else if (read_open[antenna]) begin
                read_age[antenna]  <= read_age[antenna] + 4'd1;
            end
        end

        assert property (@(posedge clk) disable iff (rst || !check_armed) !read_open[antenna] || read_age[antenna] < 4'd15)
            else $error("prc_rls: antenna %0d state not written back within 16 cycles of its read", antenna);

        assert property (@(posedge clk) disable iff (rst || !check_armed) !(read_strobe && read_open[antenna]))
            else $error("prc_rls: antenna %0d read again before its write-back", antenna);
    end

endmodule
