// ----------------------------------------------------------------------------
// precoder.sv
// Downlink precoder slice, top level
// ----------------------------------------------------------------------------
module precoder #(
    parameter int LANE_MULTIPLIERS = 3
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         cal_clk,
    input  logic         cal_rst_n,

    input  logic [31:0]  layer_tdata,
    input  logic         layer_tuser,
    input  logic         layer_tlast,
    input  logic         layer_tvalid,
    output logic         layer_tready,

    input  logic [63:0]  weight_tdata,
    input  logic         weight_tlast,
    input  logic         weight_tvalid,
    output logic         weight_tready,

    input  logic [63:0]  capture_tdata,
    input  logic         capture_tlast,
    input  logic         capture_tvalid,
    output logic         capture_tready,

    output logic [255:0] antenna_tdata,
    output logic         antenna_tuser,
    output logic         antenna_tlast,
    output logic         antenna_tvalid,
    input  logic         antenna_tready,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int LANES      = 8;

    // A subcarrier holds its output slot for 16 cycles at full rate, so two are in flight,
    // and a status request takes two more slots.
    localparam int FIFO_DEPTH = 4;

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_rst_own;
    logic cal_rst_own;
    logic cal_rst_forward;
    logic core_rst_forward;
    logic core_rst;
    logic cal_rst;

    prc_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_n_async (core_rst_n),
        .rst         (core_rst_own)
    );

    prc_reset_sync u_cal_reset_sync (
        .clk         (cal_clk),
        .rst_n_async (cal_rst_n),
        .rst         (cal_rst_own)
    );

    prc_sync #(.WIDTH(1)) u_cal_reset_forward (
        .clk (core_clk),
        .d   (cal_rst_own),
        .q   (cal_rst_forward)
    );

    prc_sync #(.WIDTH(1)) u_core_reset_forward (
        .clk (cal_clk),
        .d   (core_rst_own),
        .q   (core_rst_forward)
    );

    always_ff @(posedge core_clk) begin
        core_rst <= core_rst_own | cal_rst_forward;
    end

    always_ff @(posedge cal_clk) begin
        cal_rst <= cal_rst_own | core_rst_forward;
    end

    // ------------------------------------------------------------------------
    // Input stage and sequencer
    // ------------------------------------------------------------------------
    logic        data_ready;
    logic        status_ready;
    logic        beat_valid;
    logic [31:0] beat_data;
    logic        beat_last;
    logic [15:0] lambda;
    logic        select_event;
    logic        select_buffer;
    logic        bist_event;
    logic        status_event;
    logic        bist_active;

    prc_input u_input (
        .clk           (core_clk),
        .rst           (core_rst),
        .layer_tdata   (layer_tdata),
        .layer_tuser   (layer_tuser),
        .layer_tlast   (layer_tlast),
        .layer_tvalid  (layer_tvalid),
        .layer_tready  (layer_tready),
        .hold          (bist_active),
        .data_ready    (data_ready),
        .status_ready  (status_ready),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_last     (beat_last),
        .lambda        (lambda),
        .select_event  (select_event),
        .select_buffer (select_buffer),
        .bist_event    (bist_event),
        .status_event  (status_event)
    );

    logic         set_start;
    logic         set_in_flight;
    logic         set_buffer;
    logic         set_done;
    logic         set_error;
    logic         credit_return;
    logic         status_take;
    logic         status_formed;
    logic         rd_valid;
    logic [2:0]   rd_bank;
    logic [7:0]   rd_row;
    logic         lane_valid;
    logic         lane_first;
    logic         lane_last;
    logic [31:0]  lane_symbol;
    logic         tag_push;
    logic         tag_status;
    logic         tag_last;
    logic         live_buffer;
    logic         select_pending;
    logic [1:0]   buffer_valid;
    logic         framing_event;
    logic         invalid_event;
    logic         postpone_event;

    prc_sequencer #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_sequencer (
        .clk            (core_clk),
        .rst            (core_rst),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .data_ready     (data_ready),
        .status_ready   (status_ready),
        .select_event   (select_event),
        .select_buffer  (select_buffer),
        .status_event   (status_event),
        .bist_active    (bist_active),
        .set_start      (set_start),
        .set_in_flight  (set_in_flight),
        .set_buffer     (set_buffer),
        .set_done       (set_done),
        .set_error      (set_error),
        .credit_return  (credit_return),
        .status_formed  (status_formed),
        .status_take    (status_take),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_row         (rd_row),
        .lane_valid     (lane_valid),
        .lane_first     (lane_first),
        .lane_last      (lane_last),
        .lane_symbol    (lane_symbol),
        .tag_push       (tag_push),
        .tag_status     (tag_status),
        .tag_last       (tag_last),
        .live_buffer    (live_buffer),
        .select_pending (select_pending),
        .buffer_valid   (buffer_valid),
        .framing_event  (framing_event),
        .invalid_event  (invalid_event),
        .postpone_event (postpone_event)
    );

    // ------------------------------------------------------------------------
    // Weight write path and memory
    // ------------------------------------------------------------------------
    logic [255:0] coef;
    logic         wr_valid;
    logic         wr_ready;
    logic         wr_buffer;
    logic [9:0]   wr_index;
    logic [191:0] wr_word;

    prc_weight_write u_weight_write (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .weight_tdata   (weight_tdata),
        .weight_tlast   (weight_tlast),
        .weight_tvalid  (weight_tvalid),
        .weight_tready  (weight_tready),
        .coef           (coef),
        .live_buffer    (live_buffer),
        .select_pending (select_pending),
        .hold           (bist_active),
        .abort          (bist_event),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_buffer      (wr_buffer),
        .wr_index       (wr_index),
        .wr_word        (wr_word),
        .set_start      (set_start),
        .set_in_flight  (set_in_flight),
        .set_buffer     (set_buffer),
        .set_done       (set_done),
        .set_error      (set_error)
    );

    logic         bist_weight_read;
    logic         bist_weight_write;
    logic [7:0]   bist_weight_addr;
    logic         bist_weight_data;
    logic         bist_weight_check;
    logic [9:0]   bist_weight_ones;
    logic [9:0]   bist_weight_zeros;
    logic [191:0] lane_weight;

    prc_weight_mem u_weight_mem (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .rd_valid    (rd_valid),
        .rd_bank     (rd_bank),
        .rd_row      (rd_row),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_buffer   (wr_buffer),
        .wr_index    (wr_index),
        .wr_word     (wr_word),
        .bist_active (bist_active),
        .bist_read   (bist_weight_read),
        .bist_write  (bist_weight_write),
        .bist_addr   (bist_weight_addr),
        .bist_data   (bist_weight_data),
        .bist_check  (bist_weight_check),
        .bist_ones   (bist_weight_ones),
        .bist_zeros  (bist_weight_zeros),
        .lane_weight (lane_weight)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    logic [LANES-1:0] lane_out_valid;
    logic [255:0]     lane_out_data;

    for (genvar a = 0; a < LANES; a++) begin : g_lane
        prc_lane #(
            .LANE_MULTIPLIERS (LANE_MULTIPLIERS)
        ) u_lane (
            .clk       (core_clk),
            .rst       (core_rst),
            .scan_en   (scan_en),
            .in_valid  (lane_valid),
            .in_first  (lane_first),
            .in_last   (lane_last),
            .weight    (lane_weight[24*a +: 24]),
            .symbol    (lane_symbol),
            .out_valid (lane_out_valid[a]),
            .out_data  (lane_out_data[32*a +: 32])
        );
    end

    // Every lane has the same latency, so lane 0 stands for all
    always_ff @(posedge core_clk) begin
        if (!core_rst) begin
            assert (lane_out_valid == {LANES{lane_out_valid[0]}});
        end
    end

    // ------------------------------------------------------------------------
    // Capture buffer and RLS engine
    // ------------------------------------------------------------------------
    logic        agent_write;
    logic [6:0]  agent_addr;
    logic        agent_data;
    logic        agent_busy;
    logic        bist_capture_read;
    logic [6:0]  bist_capture_addr;
    logic        bist_capture_check;
    logic        bist_capture_ones;
    logic        bist_capture_zeros;
    logic        rls_valid;
    logic [5:0]  rls_index;
    logic [31:0] rls_data;
    logic [1:0]  capture_valid;
    logic        capture_error_event;
    logic        replay_idle;

    prc_capture u_capture (
        .cal_clk        (cal_clk),
        .cal_rst        (cal_rst),
        .core_clk       (core_clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .capture_tdata  (capture_tdata),
        .capture_tlast  (capture_tlast),
        .capture_tvalid (capture_tvalid),
        .capture_tready (capture_tready),
        .agent_write    (agent_write),
        .agent_addr     (agent_addr),
        .agent_data     (agent_data),
        .agent_busy     (agent_busy),
        .bist_active    (bist_active),
        .bist_read      (bist_capture_read),
        .bist_addr      (bist_capture_addr),
        .bist_check     (bist_capture_check),
        .bist_ones      (bist_capture_ones),
        .bist_zeros     (bist_capture_zeros),
        .rls_valid      (rls_valid),
        .rls_index      (rls_index),
        .rls_data       (rls_data),
        .half_valid     (capture_valid),
        .error_event    (capture_error_event),
        .replay_idle    (replay_idle)
    );

    prc_rls u_rls (
        .clk      (core_clk),
        .rst      (core_rst),
        .scan_en  (scan_en),
        .lambda   (lambda),
        .in_valid (rls_valid),
        .in_index (rls_index),
        .in_data  (rls_data),
        .coef     (coef)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------
    logic        bist_done;
    logic        bist_untested;
    logic [10:0] bist_fail;

    prc_bist u_bist (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .cal_clk       (cal_clk),
        .cal_rst       (cal_rst),
        .start         (bist_event),
        .active        (bist_active),
        .done          (bist_done),
        .untested      (bist_untested),
        .fail          (bist_fail),
        .weight_read   (bist_weight_read),
        .weight_write  (bist_weight_write),
        .weight_addr   (bist_weight_addr),
        .weight_data   (bist_weight_data),
        .weight_check  (bist_weight_check),
        .weight_ones   (bist_weight_ones),
        .weight_zeros  (bist_weight_zeros),
        .capture_read  (bist_capture_read),
        .capture_addr  (bist_capture_addr),
        .capture_check (bist_capture_check),
        .capture_ones  (bist_capture_ones),
        .capture_zeros (bist_capture_zeros),
        .replay_idle   (replay_idle),
        .agent_write   (agent_write),
        .agent_addr    (agent_addr),
        .agent_data    (agent_data),
        .agent_busy    (agent_busy)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------
    prc_output #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_output (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .scan_en             (scan_en),
        .lane_out_valid      (lane_out_valid[0]),
        .lane_out_data       (lane_out_data),
        .tag_push            (tag_push),
        .tag_status          (tag_status),
        .tag_last            (tag_last),
        .live_buffer         (live_buffer),
        .select_pending      (select_pending),
        .buffer_valid        (buffer_valid),
        .capture_valid       (capture_valid),
        .bist_done           (bist_done),
        .capture_untested    (bist_untested),
        .bist_fail           (bist_fail),
        .lambda              (lambda),
        .coef                (coef),
        .framing_event       (framing_event),
        .weight_error_event  (set_error),
        .capture_error_event (capture_error_event),
        .invalid_event       (invalid_event),
        .postpone_event      (postpone_event),
        .antenna_tdata       (antenna_tdata),
        .antenna_tuser       (antenna_tuser),
        .antenna_tlast       (antenna_tlast),
        .antenna_tvalid      (antenna_tvalid),
        .antenna_tready      (antenna_tready),
        .status_take         (status_take),
        .status_formed       (status_formed),
        .credit_return       (credit_return)
    );

endmodule
