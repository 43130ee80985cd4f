// ----------------------------------------------------------------------------
// prc_lane.sv
// Complex multiply-accumulate lane
// ----------------------------------------------------------------------------
module prc_lane #(
    parameter int LANE_MULTIPLIERS = 3
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [23:0] weight,
    input  logic [31:0] symbol,
    output logic        out_valid,
    output logic [31:0] out_data
);

    // Cycles from in_last to out_valid
    localparam int LATENCY = 4;

    // ------------------------------------------------------------------------
    // Pipeline clock gate
    // ------------------------------------------------------------------------
    logic operand_valid;
    logic product_valid;
    logic sum_done;
    logic lane_clk;

    prc_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (rst | in_valid | operand_valid | product_valid | sum_done | out_valid),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------
    logic operand_first;
    logic operand_last;
    logic product_first;
    logic product_last;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_done      <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            operand_valid <= in_valid;
            product_valid <= operand_valid;
            sum_done      <= product_valid & product_last;
            out_valid     <= sum_done;
        end
        operand_first <= in_first;
        operand_last  <= in_last;
        product_first <= operand_first;
        product_last  <= operand_last;
    end

    // ------------------------------------------------------------------------
    // Operands, pre-additions and split products
    // ------------------------------------------------------------------------
    // Weight w = a + jb (Q1.11), symbol x = c + jd (Q1.15). Each product is
    // held as two partial products split at bit 6 of its narrower operand,
    // summed only in the accumulator add.
    logic signed [11:0] weight_real;
    logic signed [11:0] weight_imag;
    logic signed [15:0] symbol_real;
    logic signed [15:0] symbol_imag;
    logic signed [31:0] product_real;
    logic signed [31:0] product_imag;

    assign weight_real = weight[11:0];
    assign weight_imag = weight[23:12];
    assign symbol_real = symbol[15:0];
    assign symbol_imag = symbol[31:16];

    if (LANE_MULTIPLIERS == 3) begin : g_three
        // Three products: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d),
        // real part k1 - k3, imaginary part k1 + k2.
        logic signed [12:0] sum_ab;
        logic signed [16:0] difference_dc;
        logic signed [16:0] sum_cd;
        logic signed [15:0] operand_c;
        logic signed [11:0] operand_a;
        logic signed [11:0] operand_b;

        always_ff @(posedge lane_clk) begin
            sum_ab        <= 13'(weight_real) + 13'(weight_imag);
            difference_dc <= 17'(symbol_imag) - 17'(symbol_real);
            sum_cd        <= 17'(symbol_real) + 17'(symbol_imag);
            operand_c     <= symbol_real;
            operand_a     <= weight_real;
            operand_b     <= weight_imag;
        end

        logic signed [6:0]  sum_ab_high;
        logic signed [6:0]  sum_ab_low;
        logic signed [5:0]  operand_a_high;
        logic signed [6:0]  operand_a_low;
        logic signed [5:0]  operand_b_high;
        logic signed [6:0]  operand_b_low;

        assign sum_ab_high    = sum_ab[12:6];
        assign sum_ab_low     = {1'b0, sum_ab[5:0]};
        assign operand_a_high = operand_a[11:6];
        assign operand_a_low  = {1'b0, operand_a[5:0]};
        assign operand_b_high = operand_b[11:6];
        assign operand_b_low  = {1'b0, operand_b[5:0]};

        logic signed [23:0] k1_high;
        logic signed [23:0] k1_low;
        logic signed [23:0] k2_high;
        logic signed [23:0] k2_low;
        logic signed [23:0] k3_high;
        logic signed [23:0] k3_low;

        always_ff @(posedge lane_clk) begin
            k1_high <= operand_c * sum_ab_high;
            k1_low  <= operand_c * sum_ab_low;
            k2_high <= difference_dc * operand_a_high;
            k2_low  <= difference_dc * operand_a_low;
            k3_high <= sum_cd * operand_b_high;
            k3_low  <= sum_cd * operand_b_low;
        end

        assign product_real = ((32'(k1_high) - 32'(k3_high)) <<< 6) + 32'(k1_low) - 32'(k3_low);
        assign product_imag = ((32'(k1_high) + 32'(k2_high)) <<< 6) + 32'(k1_low) + 32'(k2_low);
    end else begin : g_four
        // Four products: real part ac - bd, imaginary part ad + bc.
        logic signed [11:0] operand_a;
        logic signed [11:0] operand_b;
        logic signed [15:0] operand_c;
        logic signed [15:0] operand_d;

        always_ff @(posedge lane_clk) begin
            operand_a <= weight_real;
            operand_b <= weight_imag;
            operand_c <= symbol_real;
            operand_d <= symbol_imag;
        end

        logic signed [5:0]  operand_a_high;
        logic signed [6:0]  operand_a_low;
        logic signed [5:0]  operand_b_high;
        logic signed [6:0]  operand_b_low;

        assign operand_a_high = operand_a[11:6];
        assign operand_a_low  = {1'b0, operand_a[5:0]};
        assign operand_b_high = operand_b[11:6];
        assign operand_b_low  = {1'b0, operand_b[5:0]};

        logic signed [21:0] ac_high;
        logic signed [21:0] ac_low;
        logic signed [21:0] bd_high;
        logic signed [21:0] bd_low;
        logic signed [21:0] ad_high;
        logic signed [21:0] ad_low;
        logic signed [21:0] bc_high;
        logic signed [21:0] bc_low;

        always_ff @(posedge lane_clk) begin
            ac_high <= operand_c * operand_a_high;
            ac_low  <= operand_c * operand_a_low;
            bd_high <= operand_d * operand_b_high;
            bd_low  <= operand_d * operand_b_low;
            ad_high <= operand_d * operand_a_high;
            ad_low  <= operand_d * operand_a_low;
            bc_high <= operand_c * operand_b_high;
            bc_low  <= operand_c * operand_b_low;
        end

        assign product_real = ((32'(ac_high) - 32'(bd_high)) <<< 6) + 32'(ac_low) - 32'(bd_low);
        assign product_imag = ((32'(ad_high) + 32'(bc_high)) <<< 6) + 32'(ad_low) + 32'(bc_low);
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------
    logic signed [31:0] accumulator_real;
    logic signed [31:0] accumulator_imag;

    always_ff @(posedge lane_clk) begin
        if (product_valid) begin
            accumulator_real <= (product_first ? 32'sd0 : accumulator_real) + product_real;
            accumulator_imag <= (product_first ? 32'sd0 : accumulator_imag) + product_imag;
        end
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------
    // Adding 2^10 before the shift by 11 equals adding bit 10 after it.
    logic signed [21:0] scaled_real;
    logic signed [21:0] scaled_imag;
    logic [15:0]        saturated_real;
    logic [15:0]        saturated_imag;

    assign scaled_real = 22'($signed(accumulator_real[31:11])) + 22'(accumulator_real[10]);
    assign scaled_imag = 22'($signed(accumulator_imag[31:11])) + 22'(accumulator_imag[10]);

    always_comb begin
        if (scaled_real > 22'sd32767) begin
            saturated_real = 16'h7FFF;
        end else if (scaled_real < -22'sd32768) begin
            saturated_real = 16'h8000;
        end else begin
            saturated_real = scaled_real[15:0];
        end
        if (scaled_imag > 22'sd32767) begin
            saturated_imag = 16'h7FFF;
        end else if (scaled_imag < -22'sd32768) begin
            saturated_imag = 16'h8000;
        end else begin
            saturated_imag = scaled_imag[15:0];
        end
    end

    always_ff @(posedge lane_clk) begin
        if (sum_done) begin
            out_data <= {saturated_imag, saturated_real};
        end
    end

    // ------------------------------------------------------------------------
    // Latency check
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst) out_valid == $past(in_valid & in_last, LATENCY))
        else $error("prc_lane: out_valid not %0d cycles after in_last", LATENCY);

endmodule
