// ----------------------------------------------------------------------------
// prc_sequencer.sv
// Layer framing, buffer select and weight read address
// ----------------------------------------------------------------------------
module prc_sequencer #(
    parameter int FIFO_DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        beat_valid,
    input  logic [31:0] beat_data,
    input  logic        beat_last,
    output logic        data_ready,
    output logic        status_ready,

    input  logic        select_event,
    input  logic        select_buffer,
    input  logic        status_event,
    input  logic        bist_active,

    input  logic        set_start,
    input  logic        set_in_flight,
    input  logic        set_buffer,
    input  logic        set_done,
    input  logic        set_error,

    input  logic        credit_return,
    input  logic        status_formed,
    output logic        status_take,

    output logic        rd_valid,
    output logic [2:0]  rd_bank,
    output logic [7:0]  rd_row,

    output logic        lane_valid,
    output logic        lane_first,
    output logic        lane_last,
    output logic [31:0] lane_symbol,

    output logic        tag_push,
    output logic        tag_status,
    output logic        tag_last,

    output logic        live_buffer,
    output logic        select_pending,
    output logic [1:0]  buffer_valid,
    output logic        framing_event,
    output logic        invalid_event,
    output logic        postpone_event
);

    localparam int LAST_SUBCARRIER = 47;
    localparam int LAST_GROUP      = 68;
    localparam int CREDIT_WIDTH    = $clog2(FIFO_DEPTH + 1);
    // STATUS requests accepted and not yet issued
    localparam int STATUS_WAIT_MAX = 15;

    // Framing state
    logic [2:0] layer;
    logic [5:0] subcarrier;
    logic [6:0] group;
    logic       symbol_start;
    logic       symbol_buffer;
    logic       symbol_blank;
    logic       pending_buffer;

    // Read address state, bank and row within the buffer
    logic [2:0] read_bank;
    logic [6:0] read_row;
    logic [2:0] base_bank;
    logic [6:0] base_row;
    logic [2:0] next_bank;
    logic [6:0] next_row;

    // Output credits
    logic [CREDIT_WIDTH-1:0] reserved;
    logic                    status_request;
    logic [3:0]              status_waiting;
    logic                    status_gap;
    logic                    status_issue;
    logic                    status_outstanding;

    // Stage 0 decisions
    logic close;
    logic swap_blocked;
    logic swap;
    logic beat_buffer;
    logic beat_blank;

    assign close        = beat_last | (layer == 3'd7);
    assign swap_blocked = set_in_flight & (set_buffer == pending_buffer);
    assign swap         = symbol_start & select_pending & ~swap_blocked;
    assign beat_buffer  = symbol_start ? (swap ? pending_buffer : live_buffer) : symbol_buffer;
    assign beat_blank   = symbol_start ? ~buffer_valid[beat_buffer] : symbol_blank;

    // The credit return comes from the antenna port's ready (an output beat
    // taken): the places claimed this cycle are summed from registers alone,
    // and the return selects the count at the last level (run route-8 read
    // the port's path into this count among its five worst at FF).
    logic [CREDIT_WIDTH-1:0] reserved_claimed;

    assign reserved_claimed = reserved
                            + CREDIT_WIDTH'(beat_valid & (layer == 3'd0))
                            + (status_issue ? CREDIT_WIDTH'(2) : CREDIT_WIDTH'(0));

    // A STATUS beat leaves the input register at once and its request waits
    // in status_waiting for the next subcarrier boundary, so data beats behind
    // it go on. The requests waiting at a boundary issue in order, each once
    // the pair before it has been formed; layer 0 waits until the last has
    // issued.
    assign status_issue = status_request & (layer == 3'd0) & ~status_outstanding
                        & (reserved <= CREDIT_WIDTH'(FIFO_DEPTH - 2));
    assign status_ready = status_waiting != 4'(STATUS_WAIT_MAX);
    assign status_take  = status_issue;
    assign data_ready   = ((layer != 3'd0) | (reserved < CREDIT_WIDTH'(FIFO_DEPTH)))
                        & ~(status_request & (layer == 3'd0))
                        & ~status_gap;

    assign rd_valid = beat_valid & ~beat_blank;
    assign rd_bank  = read_bank;
    assign rd_row   = {beat_buffer, read_row};

    // Counters and read base
    always_ff @(posedge clk) begin
        if (rst) begin
            layer         <= 3'd0;
            subcarrier    <= 6'd0;
            group         <= 7'd0;
            symbol_start  <= 1'b1;
            symbol_buffer <= 1'b0;
            symbol_blank  <= 1'b1;
            read_bank     <= 3'd0;
            read_row      <= 7'd0;
            base_bank     <= 3'd0;
            base_row      <= 7'd0;
            next_bank     <= 3'd3;
            next_row      <= 7'd1;
        end else if (beat_valid) begin
            symbol_start <= beat_last;
            if (symbol_start) begin
                symbol_buffer <= beat_buffer;
                symbol_blank  <= beat_blank;
            end

            if (close)
                layer <= 3'd0;
            else
                layer <= layer + 3'd1;

            if (beat_last) begin
                subcarrier <= 6'd0;
                group      <= 7'd0;
                read_bank  <= 3'd0;
                read_row   <= 7'd0;
                base_bank  <= 3'd0;
                base_row   <= 7'd0;
                next_bank  <= 3'd3;
                next_row   <= 7'd1;
            end else if (layer == 3'd7) begin
                if (subcarrier == 6'(LAST_SUBCARRIER) && group != 7'(LAST_GROUP)) begin
                    subcarrier <= 6'd0;
                    group      <= group + 7'd1;
                    read_bank  <= next_bank;
                    read_row   <= next_row;
                    base_bank  <= next_bank;
                    base_row   <= next_row;
                    if (next_bank >= 3'd2) begin
                        next_bank <= next_bank - 3'd2;
                        next_row  <= next_row + 7'd2;
                    end else begin
                        next_bank <= next_bank + 3'd3;
                        next_row  <= next_row + 7'd1;
                    end
                end else begin
                    if (subcarrier == 6'(LAST_SUBCARRIER))
                        subcarrier <= 6'd0;
                    else
                        subcarrier <= subcarrier + 6'd1;
                    read_bank <= base_bank;
                    read_row  <= base_row;
                end
            end else if (read_bank == 3'd4) begin
                read_bank <= 3'd0;
                read_row  <= read_row + 7'd1;
            end else begin
                read_bank <= read_bank + 3'd1;
            end
        end
    end

    // Framing errors
    always_ff @(posedge clk) begin
        if (rst)
            framing_event <= 1'b0;
        else
            framing_event <= beat_valid
                           & ((beat_last & (layer != 3'd7))
                           | (~beat_last & (layer == 3'd7)
                              & (subcarrier == 6'(LAST_SUBCARRIER)) & (group == 7'(LAST_GROUP))));
    end

    // Live and pending buffer
    always_ff @(posedge clk) begin
        if (rst) begin
            live_buffer    <= 1'b0;
            select_pending <= 1'b0;
            pending_buffer <= 1'b0;
            invalid_event  <= 1'b0;
            postpone_event <= 1'b0;
        end else begin
            invalid_event  <= beat_valid & symbol_start & beat_blank;
            postpone_event <= beat_valid & symbol_start & select_pending & swap_blocked;
            if (beat_valid & swap) begin
                live_buffer    <= pending_buffer;
                select_pending <= 1'b0;
            end
            // A select and a data beat never share a cycle
            if (select_event) begin
                select_pending <= select_buffer != live_buffer;
                pending_buffer <= select_buffer;
            end
        end
    end

    // Buffer valid flags
    always_ff @(posedge clk) begin
        if (rst | bist_active) begin
            buffer_valid <= 2'b00;
        end else if (set_start | set_error) begin
            buffer_valid[set_buffer] <= 1'b0;
        end else if (set_done) begin
            buffer_valid[set_buffer] <= 1'b1;
        end
    end

    // Status request and output credits
    always_ff @(posedge clk) begin
        if (rst) begin
            status_request <= 1'b0;
            status_waiting <= '0;
            status_gap     <= 1'b0;
            status_outstanding <= 1'b0;
            reserved       <= '0;
        end else begin
            if (status_event & ~status_issue) begin
                status_waiting <= status_waiting + 4'd1;
                status_request <= 1'b1;
            end else if (status_issue & ~status_event) begin
                status_waiting <= status_waiting - 4'd1;
                status_request <= status_waiting != 4'd1;
            end
            status_gap <= status_issue;
            if (status_issue)
                status_outstanding <= 1'b1;
            else if (status_formed)
                status_outstanding <= 1'b0;
            reserved   <= credit_return ? reserved_claimed - CREDIT_WIDTH'(1) : reserved_claimed;
        end
    end

    assert property (@(posedge clk) disable iff (rst) status_request == (status_waiting != 4'd0))
        else $error("prc_sequencer: status_request disagrees with the count of waiting requests");

    // Beat pipeline beside the macro read, stage 1 to 3
    logic        stage1_valid;
    logic        stage1_first;
    logic        stage1_last;
    logic        stage1_symbol_last;
    logic        stage1_status;
    logic [31:0] stage1_data;
    logic        stage2_valid;
    logic        stage2_first;
    logic        stage2_last;
    logic        stage2_symbol_last;
    logic        stage2_status;
    logic [31:0] stage2_data;
    logic        stage3_symbol_last;
    logic        stage3_status;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid  <= 1'b0;
            stage1_status <= 1'b0;
            stage2_valid  <= 1'b0;
            stage2_status <= 1'b0;
            lane_valid    <= 1'b0;
            stage3_status <= 1'b0;
        end else begin
            stage1_valid  <= beat_valid;
            stage1_status <= status_issue;
            stage2_valid  <= stage1_valid;
            stage2_status <= stage1_status;
            lane_valid    <= stage2_valid;
            stage3_status <= stage2_status;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            stage1_first       <= layer == 3'd0;
            stage1_last        <= close;
            stage1_symbol_last <= beat_last;
            stage1_data        <= beat_data;
        end
        if (stage1_valid) begin
            stage2_first       <= stage1_first;
            stage2_last        <= stage1_last;
            stage2_symbol_last <= stage1_symbol_last;
            stage2_data        <= stage1_data;
        end
        if (stage2_valid) begin
            lane_first         <= stage2_first;
            lane_last          <= stage2_last;
            stage3_symbol_last <= stage2_symbol_last;
            lane_symbol        <= stage2_data;
        end
    end

    assign tag_push   = (lane_valid & lane_last) | stage3_status;
    assign tag_status = stage3_status;
    assign tag_last   = stage3_symbol_last;

endmodule
