// ----------------------------------------------------------------------------
// prc_weight_mem.sv
// Five-bank weight memory with read priority
// ----------------------------------------------------------------------------
module prc_weight_mem (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         rd_valid,
    input  logic [2:0]   rd_bank,
    input  logic [7:0]   rd_row,

    input  logic         wr_valid,
    output logic         wr_ready,
    input  logic         wr_buffer,
    input  logic [9:0]   wr_index,
    input  logic [191:0] wr_word,

    input  logic         bist_active,
    input  logic         bist_read,
    input  logic         bist_write,
    input  logic [7:0]   bist_addr,
    input  logic         bist_data,
    output logic         bist_check,
    output logic [9:0]   bist_ones,
    output logic [9:0]   bist_zeros,

    output logic [191:0] lane_weight
);

    localparam int BANKS    = 5;
    localparam int ANTENNAS = 8;

    // Write holding register, bank and row counted without division
    logic         hold_valid;
    logic [2:0]   hold_bank;
    logic [7:0]   hold_row;
    logic [2:0]   count_bank;
    logic [6:0]   count_row;
    logic [2:0]   accept_bank;
    logic [6:0]   accept_row;
    logic         accept;
    logic         write_issue;
    logic [127:0] wdata_high;
    logic [63:0]  wdata_low;
    logic [BANKS-1:0] read_hit;
    logic [BANKS-1:0] write_hit;

    assign wr_ready    = ~hold_valid & ~bist_active;
    assign accept      = wr_valid & wr_ready;
    assign accept_bank = (wr_index == 10'd0) ? 3'd0 : count_bank;
    assign accept_row  = (wr_index == 10'd0) ? 7'd0 : count_row;
    assign write_issue = |write_hit;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            read_hit[b]  = rd_valid & (rd_bank == 3'(b));
            write_hit[b] = hold_valid & (hold_bank == 3'(b)) & ~read_hit[b];
        end
    end

    always_ff @(posedge clk) begin
        if (rst | bist_active) begin
            hold_valid <= 1'b0;
            count_bank <= 3'd0;
            count_row  <= 7'd0;
        end else if (accept) begin
            hold_valid <= 1'b1;
            hold_bank  <= accept_bank;
            hold_row   <= {wr_buffer, accept_row};
            if (accept_bank == 3'd4) begin
                count_bank <= 3'd0;
                count_row  <= accept_row + 7'd1;
            end else begin
                count_bank <= accept_bank + 3'd1;
                count_row  <= accept_row;
            end
        end else if (write_issue) begin
            hold_valid <= 1'b0;
        end
    end

    // Write data at the macro pins, shared by the five banks
    logic wdata_clk;

    prc_clock_gate u_wdata_gate (
        .clk       (clk),
        .enable    (accept | bist_active),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        if (bist_active) begin
            wdata_high <= {128{bist_data}};
            wdata_low  <= {64{bist_data}};
        end else begin
            for (int a = 0; a < ANTENNAS; a++) begin
                wdata_high[16*a +: 8] <= wr_word[24*a + 4 +: 8];
                wdata_high[16*a + 8 +: 8] <= wr_word[24*a + 16 +: 8];
                wdata_low[8*a +: 4] <= wr_word[24*a +: 4];
                wdata_low[8*a + 4 +: 4] <= wr_word[24*a + 12 +: 4];
            end
        end
    end

    // Banks
    logic [BANKS-1:0] pin_ce;
    logic [BANKS-1:0] pin_we;
    logic [7:0]       pin_addr [BANKS];
    logic [BANKS-1:0] read_stage1;
    logic [BANKS-1:0] read_stage2;
    logic [BANKS-1:0] select_stage3;
    logic [127:0]     macro_high [BANKS];
    logic [63:0]      macro_low [BANKS];
    logic [127:0]     read_high [BANKS];
    logic [63:0]      read_low [BANKS];
    logic             bist_stage1;
    logic             bist_stage2;

    always_ff @(posedge clk) begin
        if (rst) begin
            pin_ce        <= '0;
            pin_we        <= '0;
            read_stage1   <= '0;
            read_stage2   <= '0;
            select_stage3 <= '0;
            bist_stage1   <= 1'b0;
            bist_stage2   <= 1'b0;
            bist_check    <= 1'b0;
        end else begin
            if (bist_active) begin
                pin_ce      <= {BANKS{bist_read | bist_write}};
                pin_we      <= {BANKS{bist_write}};
                read_stage1 <= {BANKS{bist_read}};
            end else begin
                pin_ce      <= read_hit | write_hit;
                pin_we      <= write_hit;
                read_stage1 <= read_hit;
            end
            read_stage2   <= read_stage1;
            select_stage3 <= read_stage2 & ~{BANKS{bist_stage2}};
            bist_stage1   <= bist_active & bist_read;
            bist_stage2   <= bist_stage1;
            bist_check    <= bist_stage2;
        end
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic read_clk;

        always_ff @(posedge clk) begin
            if (bist_active)
                pin_addr[b] <= bist_addr;
            else if (read_hit[b])
                pin_addr[b] <= rd_row;
            else if (write_hit[b])
                pin_addr[b] <= hold_row;
        end

        prc_sram_256x128 u_high (
            .clk   (clk),
            .ce    (pin_ce[b]),
            .we    (pin_we[b]),
            .addr  (pin_addr[b]),
            .wdata (wdata_high),
            .rdata (macro_high[b])
        );

        prc_sram_256x64 u_low (
            .clk   (clk),
            .ce    (pin_ce[b]),
            .we    (pin_we[b]),
            .addr  (pin_addr[b]),
            .wdata (wdata_low),
            .rdata (macro_low[b])
        );

        // Read register beside the macro
        prc_clock_gate u_read_gate (
            .clk       (clk),
            .enable    (read_stage2[b]),
            .scan_en   (scan_en),
            .gated_clk (read_clk)
        );

        logic [127:0] read_high_data;
        logic [63:0]  read_low_data;

        always_ff @(posedge read_clk) begin
            read_high_data <= macro_high[b];
            read_low_data  <= macro_low[b];
        end

        assign read_high[b] = read_high_data;
        assign read_low[b]  = read_low_data;

        assign bist_ones[b]          = &read_high[b];
        assign bist_zeros[b]         = ~|read_high[b];
        assign bist_ones[BANKS + b]  = &read_low[b];
        assign bist_zeros[BANKS + b] = ~|read_low[b];
    end

    // Bank select toward the lanes
    always_comb begin
        lane_weight = '0;
        for (int b = 0; b < BANKS; b++) begin
            for (int a = 0; a < ANTENNAS; a++) begin
                lane_weight[24*a +: 12] = lane_weight[24*a +: 12]
                    | ({read_high[b][16*a +: 8], read_low[b][8*a +: 4]} & {12{select_stage3[b]}});
                lane_weight[24*a + 12 +: 12] = lane_weight[24*a + 12 +: 12]
                    | ({read_high[b][16*a + 8 +: 8], read_low[b][8*a + 4 +: 4]} & {12{select_stage3[b]}});
            end
        end
    end

endmodule
