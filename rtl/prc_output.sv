// ----------------------------------------------------------------------------
// prc_output.sv
// Antenna beat assembly, status beats and output FIFO
// ----------------------------------------------------------------------------
module prc_output #(
    parameter int FIFO_DEPTH = 4,
    parameter int TAG_DEPTH  = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         lane_out_valid,
    input  logic [255:0] lane_out_data,

    input  logic         tag_push,
    input  logic         tag_status,
    input  logic         tag_last,
    input  logic         status_take,
    output logic         status_formed,

    input  logic         live_buffer,
    input  logic         select_pending,
    input  logic [1:0]   buffer_valid,
    input  logic [1:0]   capture_valid,
    input  logic         bist_done,
    input  logic         capture_untested,
    input  logic [10:0]  bist_fail,
    input  logic [15:0]  lambda,
    input  logic [255:0] coef,

    input  logic         framing_event,
    input  logic         weight_error_event,
    input  logic         capture_error_event,
    input  logic         invalid_event,
    input  logic         postpone_event,

    output logic [255:0] antenna_tdata,
    output logic         antenna_tuser,
    output logic         antenna_tlast,
    output logic         antenna_tvalid,
    input  logic         antenna_tready,

    output logic         credit_return
);

    localparam int TAG_WIDTH   = $clog2(TAG_DEPTH);
    localparam int ENTRIES     = FIFO_DEPTH - 1;
    localparam int ENTRY_WIDTH = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;

    // Tag queue, one tag per subcarrier or status request in stream order
    logic [1:0]           tag_memory [TAG_DEPTH];
    logic [TAG_WIDTH-1:0] tag_write;
    logic [TAG_WIDTH-1:0] tag_read;
    logic [TAG_WIDTH:0]   tag_count;
    logic                 head_status;
    logic                 head_last;
    logic                 status_phase;
    logic                 status_first;
    logic                 status_second;
    logic                 tag_pop;

    assign head_status   = tag_memory[tag_read][1];
    assign head_last     = tag_memory[tag_read][0];
    assign status_first  = (tag_count != '0) & head_status & ~status_phase;
    assign status_second = status_phase;
    assign tag_pop       = lane_out_valid | status_second;

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_write    <= '0;
            tag_read     <= '0;
            tag_count    <= '0;
            status_phase <= 1'b0;
        end else begin
            if (tag_push)
                tag_write <= tag_write + 1'b1;
            if (tag_pop)
                tag_read <= tag_read + 1'b1;
            tag_count    <= tag_count + (TAG_WIDTH+1)'(tag_push) - (TAG_WIDTH+1)'(tag_pop);
            status_phase <= status_first;
        end
    end

    always_ff @(posedge clk) begin
        if (tag_push)
            tag_memory[tag_write] <= {tag_status, tag_last};
    end

    // The two status beats are issued with two idle input cycles behind them, so a lane result never meets them
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(lane_out_valid && (status_first || status_second)));
            assert (!(lane_out_valid && (tag_count == '0 || head_status)));
        end
    end

    // Sticky status flags, cleared as the request is taken
    logic [63:0] flags;
    logic [4:0]  sticky;
    logic [4:0] sticky_event;

    assign sticky_event = {postpone_event, invalid_event, capture_error_event, weight_error_event, framing_event};

    always_ff @(posedge clk) begin
        if (rst)
            sticky <= '0;
        else
            sticky <= (sticky & ~{5{status_take}}) | sticky_event;
    end

    // Flags are held from the cycle the request is taken, so later beats never show in them
    logic [63:0] flags_held;

    always_ff @(posedge clk) begin
        if (status_take)
            flags_held <= flags;
    end

    assign status_formed = status_first;

    // Beat into the FIFO
    logic         write_valid;
    logic [257:0] write_beat;

    assign flags = {24'd0, lambda, sticky, bist_fail, capture_untested, bist_done,
                    capture_valid, buffer_valid, select_pending, live_buffer};

    assign write_valid = lane_out_valid | status_first | status_second;

    always_comb begin
        if (status_first)
            write_beat = {1'b1, 1'b0, 192'd0, flags_held};
        else if (status_second)
            write_beat = {1'b1, 1'b1, coef};
        else
            write_beat = {1'b0, head_last, lane_out_data};
    end

    // Output FIFO, the antenna register is its last entry
    logic [257:0]           entry [ENTRIES];
    logic [ENTRY_WIDTH-1:0] entry_write;
    logic [ENTRY_WIDTH-1:0] entry_read;
    logic [ENTRIES-1:0]     entry_fill;
    logic                   entry_held;
    logic [ENTRIES-1:0]     fill_loaded;
    logic [ENTRIES-1:0]     fill_waiting;
    logic                   take;
    logic                   load;
    logic                   from_entry;
    logic                   into_entry;
    logic                   output_clk;

    // The FIFO's occupancy is a thermometer code: bit i is set while more
    // than i entries are held. Its next value for each outcome of the
    // antenna port's ready is formed from registers alone, and the ready
    // input selects between the two at the last level: run route-8 read
    // the port's path through a three-bit up/down count at +15.8 ps of its
    // 590 ps input budget at SS.
    assign entry_held = entry_fill[0];
    assign take       = antenna_tvalid & antenna_tready;
    assign load       = ~antenna_tvalid | take;
    assign from_entry = load & entry_held;
    assign into_entry = write_valid & ~(load & ~entry_held);

    // Loaded: the output register takes the oldest entry, and the new beat
    // goes in behind the others. Waiting: the new beat goes in. (Two
    // entries at least: FIFO_DEPTH is 4.)
    assign fill_loaded  = (entry_held & ~write_valid) ? {1'b0, entry_fill[ENTRIES-1:1]} : entry_fill;
    assign fill_waiting = write_valid ? {entry_fill[ENTRIES-2:0], 1'b1} : entry_fill;

    always_ff @(posedge clk) begin
        if (rst) begin
            antenna_tvalid <= 1'b0;
            entry_write    <= '0;
            entry_read     <= '0;
            entry_fill     <= '0;
        end else begin
            if (load)
                antenna_tvalid <= entry_held | write_valid;
            if (into_entry)
                entry_write <= (entry_write == ENTRY_WIDTH'(ENTRIES - 1)) ? '0 : entry_write + 1'b1;
            if (from_entry)
                entry_read <= (entry_read == ENTRY_WIDTH'(ENTRIES - 1)) ? '0 : entry_read + 1'b1;
            entry_fill <= load ? fill_loaded : fill_waiting;
        end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic entry_clk;

        prc_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (into_entry & (entry_write == ENTRY_WIDTH'(e))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [257:0] entry_data;

        always_ff @(posedge entry_clk) begin
            entry_data <= write_beat;
        end

        assign entry[e] = entry_data;
    end

    prc_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load & (entry_held | write_valid)),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    logic [257:0] next_beat;

    assign next_beat = entry_held ? entry[entry_read] : write_beat;

    always_ff @(posedge output_clk) begin
        antenna_tdata <= next_beat[255:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            antenna_tuser <= 1'b0;
            antenna_tlast <= 1'b0;
        end else if (load & (entry_held | write_valid)) begin
            antenna_tuser <= next_beat[257];
            antenna_tlast <= next_beat[256];
        end
    end

    assign credit_return = take;

endmodule
