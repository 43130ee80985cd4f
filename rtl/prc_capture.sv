// ----------------------------------------------------------------------------
// prc_capture.sv
// Two-half capture buffer and replay reader
// ----------------------------------------------------------------------------
module prc_capture (
    input  logic        cal_clk,
    input  logic        cal_rst,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        scan_en,

    input  logic [63:0] capture_tdata,
    input  logic        capture_tlast,
    input  logic        capture_tvalid,
    output logic        capture_tready,

    input  logic        agent_write,
    input  logic [6:0]  agent_addr,
    input  logic        agent_data,
    input  logic        agent_busy,

    input  logic        bist_active,
    input  logic        bist_read,
    input  logic [6:0]  bist_addr,
    output logic        bist_check,
    output logic        bist_ones,
    output logic        bist_zeros,

    output logic        rls_valid,
    output logic [5:0]  rls_index,
    output logic [31:0] rls_data,

    output logic [1:0]  half_valid,
    output logic        error_event,
    output logic        replay_idle
);

    // ------------------------------------------------------------------------
    // Write side, cal_clk
    // ------------------------------------------------------------------------
    logic       hold_cal;
    logic [1:0] free_sync;
    logic [1:0] free_toggle;

    prc_sync #(.WIDTH(1)) u_hold_sync (
        .clk (cal_clk),
        .d   (bist_active),
        .q   (hold_cal)
    );

    prc_sync #(.WIDTH(2)) u_free_sync (
        .clk (cal_clk),
        .d   (free_toggle),
        .q   (free_sync)
    );

    logic       write_half;
    logic [1:0] half_busy;
    logic [1:0] seen_free;
    logic [6:0] word_count;
    logic [1:0] full_toggle;
    logic       error_toggle;
    logic       accept;
    logic       write_word;
    logic       set_good;
    logic       set_end;
    logic       write_half_next;
    logic [1:0] half_busy_next;

    assign accept     = capture_tvalid & capture_tready;
    assign write_word = accept & ~word_count[6];
    assign set_end    = accept & capture_tlast;
    assign set_good   = set_end & (word_count == 7'd63);

    always_comb begin
        half_busy_next  = half_busy;
        write_half_next = write_half;
        for (int h = 0; h < 2; h++) begin
            if (free_sync[h] != seen_free[h])
                half_busy_next[h] = 1'b0;
        end
        if (set_good) begin
            half_busy_next[write_half] = 1'b1;
            write_half_next            = ~write_half;
        end
    end

    // A reset or a BIST empties the buffer, and free toggles in flight are absorbed
    always_ff @(posedge cal_clk) begin
        if (cal_rst | hold_cal) begin
            write_half     <= 1'b0;
            half_busy      <= 2'b00;
            seen_free      <= free_sync;
            word_count     <= 7'd0;
            capture_tready <= 1'b0;
        end else begin
            write_half <= write_half_next;
            half_busy  <= half_busy_next;
            seen_free  <= free_sync;
            if (set_end)
                word_count <= 7'd0;
            else if (write_word)
                word_count <= word_count + 7'd1;
            capture_tready <= ~half_busy_next[write_half_next] & ~agent_busy;
        end
    end

    always_ff @(posedge cal_clk) begin
        if (cal_rst) begin
            full_toggle  <= 2'b00;
            error_toggle <= 1'b0;
        end else begin
            if (set_good)
                full_toggle[write_half] <= ~full_toggle[write_half];
            if (set_end & ~set_good)
                error_toggle <= ~error_toggle;
        end
    end

    // Write port, the BIST agent has priority
    logic        pin_we;
    logic [6:0]  pin_waddr;
    logic [63:0] pin_wdata;
    logic        wdata_clk;

    always_ff @(posedge cal_clk) begin
        if (cal_rst) begin
            pin_we <= 1'b0;
        end else begin
            pin_we <= agent_write | write_word;
        end
    end

    always_ff @(posedge cal_clk) begin
        if (agent_write)
            pin_waddr <= agent_addr;
        else if (write_word)
            pin_waddr <= {write_half, word_count[5:0]};
    end

    prc_clock_gate u_wdata_gate (
        .clk       (cal_clk),
        .enable    (agent_write | write_word),
        .scan_en   (scan_en),
        .gated_clk (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        if (agent_write)
            pin_wdata <= {64{agent_data}};
        else
            pin_wdata <= capture_tdata;
    end

    // ------------------------------------------------------------------------
    // Replay side, core_clk
    // ------------------------------------------------------------------------
    logic [1:0] full_sync;
    logic       error_sync;

    prc_sync #(.WIDTH(3)) u_full_sync (
        .clk (core_clk),
        .d   ({error_toggle, full_toggle}),
        .q   ({error_sync, full_sync})
    );

    logic [1:0] seen_full;
    logic       seen_error;
    logic       next_half;
    logic       replay_active;
    logic       replay_half;
    logic [5:0] replay_index;
    logic       replay_issue;
    logic       replay_done;
    logic       start;
    logic       start_half;

    assign replay_idle  = ~replay_active;
    assign replay_issue = replay_active & ~(bist_active & ~replay_index[0]);
    assign replay_done  = replay_issue & (replay_index == 6'd63);
    assign start        = ~replay_active & ~bist_active & (|half_valid);
    assign start_half   = half_valid[next_half] ? next_half : ~next_half;

    always_ff @(posedge core_clk) begin
        if (core_rst | bist_active) begin
            half_valid <= 2'b00;
            seen_full  <= full_sync;
            next_half  <= 1'b0;
        end else begin
            seen_full <= full_sync;
            for (int h = 0; h < 2; h++) begin
                if (full_sync[h] != seen_full[h])
                    half_valid[h] <= 1'b1;
                else if (replay_done & (replay_half == 1'(h)))
                    half_valid[h] <= 1'b0;
            end
            if (replay_done)
                next_half <= ~replay_half;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            seen_error  <= error_sync;
            error_event <= 1'b0;
        end else begin
            seen_error  <= error_sync;
            error_event <= error_sync != seen_error;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            replay_active <= 1'b0;
            replay_index  <= 6'd0;
            free_toggle   <= 2'b00;
        end else if (start) begin
            replay_active <= 1'b1;
            replay_half   <= start_half;
            replay_index  <= 6'd0;
        end else if (replay_issue) begin
            replay_index <= replay_index + 6'd1;
            if (replay_done) begin
                replay_active             <= 1'b0;
                free_toggle[replay_half]  <= ~free_toggle[replay_half];
            end
        end else if (bist_active) begin
            replay_active <= 1'b0;
        end
    end

    // Read port and data register
    logic        pin_re;
    logic [6:0]  pin_raddr;
    logic [63:0] macro_rdata;
    logic        read_stage2;
    logic        replay_stage1;
    logic        replay_stage2;
    logic        bist_stage1;
    logic        bist_stage2;
    logic [5:0]  index_stage1;
    logic [5:0]  index_stage2;
    logic [63:0] read_data;
    logic        read_clk;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            pin_re        <= 1'b0;
            read_stage2   <= 1'b0;
            replay_stage1 <= 1'b0;
            replay_stage2 <= 1'b0;
            rls_valid     <= 1'b0;
            bist_stage1   <= 1'b0;
            bist_stage2   <= 1'b0;
            bist_check    <= 1'b0;
        end else begin
            pin_re        <= replay_issue | (bist_active & bist_read);
            read_stage2   <= pin_re;
            replay_stage1 <= replay_issue;
            replay_stage2 <= replay_stage1;
            rls_valid     <= replay_stage2;
            bist_stage1   <= bist_active & bist_read;
            bist_stage2   <= bist_stage1;
            bist_check    <= bist_stage2;
        end
    end

    always_ff @(posedge core_clk) begin
        if (replay_issue)
            pin_raddr <= {replay_half, replay_index};
        else if (bist_active)
            pin_raddr <= bist_addr;
        index_stage1 <= replay_index;
        index_stage2 <= index_stage1;
        rls_index    <= index_stage2;
    end

    prc_regfile_128x64 u_buffer (
        .wclk  (cal_clk),
        .we    (pin_we),
        .waddr (pin_waddr),
        .wdata (pin_wdata),
        .rclk  (core_clk),
        .re    (pin_re),
        .raddr (pin_raddr),
        .rdata (macro_rdata)
    );

    prc_clock_gate u_read_gate (
        .clk       (core_clk),
        .enable    (read_stage2),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_rdata;
    end

    assign rls_data   = read_data[31:0];
    assign bist_ones  = &read_data;
    assign bist_zeros = ~|read_data;

endmodule
