// ----------------------------------------------------------------------------
// prc_bist.sv
// March C- BIST for the eleven macros
// ----------------------------------------------------------------------------
module prc_bist (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        cal_clk,
    input  logic        cal_rst,

    input  logic        start,
    output logic        active,
    output logic        done,
    output logic        untested,
    output logic [10:0] fail,

    output logic        weight_read,
    output logic        weight_write,
    output logic [7:0]  weight_addr,
    output logic        weight_data,
    input  logic        weight_check,
    input  logic [9:0]  weight_ones,
    input  logic [9:0]  weight_zeros,

    output logic        capture_read,
    output logic [6:0]  capture_addr,
    input  logic        capture_check,
    input  logic        capture_ones,
    input  logic        capture_zeros,
    input  logic        replay_idle,

    output logic        agent_write,
    output logic [6:0]  agent_addr,
    output logic        agent_data,
    output logic        agent_busy
);

    localparam int DRAIN_CYCLES = 8;
    localparam int FLUSH_CYCLES = 6;
    localparam int TIMEOUT      = 64;

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        MARCH,
        SETUP,
        REQUEST,
        ACKNOWLEDGE,
        FLUSH
    } state_t;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------
    logic       bist_clk;
    logic       request;
    logic       acknowledge_sync;
    state_t     state;
    logic       target;
    logic [2:0] element;
    logic [7:0] addr;
    logic       phase;
    logic [6:0] timer;
    logic [6:0] write_addr;
    logic       write_data;
    logic       agent_acknowledge;

    prc_clock_gate u_bist_gate (
        .clk       (clk),
        .enable    (rst | start | active),
        .scan_en   (scan_en),
        .gated_clk (bist_clk)
    );

    // March C- element table
    logic       has_read;
    logic       has_write;
    logic       read_value;
    logic       write_value;
    logic       down;
    logic       next_down;
    logic [7:0] last_addr;
    logic       op_read;
    logic       op_write;
    logic       addr_last;
    logic       element_last;

    always_comb begin
        has_read    = element != 3'd0;
        has_write   = element != 3'd5;
        read_value  = (element == 3'd2) | (element == 3'd4);
        write_value = (element == 3'd1) | (element == 3'd3);
        down        = (element == 3'd3) | (element == 3'd4);
        next_down   = (element == 3'd2) | (element == 3'd3);
    end

    assign last_addr    = target ? 8'd127 : 8'd255;
    assign op_read      = has_read & ~phase;
    assign op_write     = has_write & (phase | ~has_read);
    assign addr_last    = down ? (addr == 8'd0) : (addr == last_addr);
    assign element_last = element == 3'd5;

    // Operations issued this cycle
    logic issue_read;
    logic march_step;

    assign issue_read   = (state == MARCH) & op_read;
    assign weight_read  = issue_read & ~target;
    assign weight_write = (state == MARCH) & op_write & ~target;
    assign weight_addr  = addr;
    assign weight_data  = write_value;
    assign capture_read = issue_read & target;
    assign capture_addr = addr[6:0];

    logic acknowledged;

    assign acknowledged = acknowledge_sync == request;

    always_comb begin
        march_step = 1'b0;
        if (state == MARCH)
            march_step = op_read | ~target;
        else if (state == ACKNOWLEDGE)
            march_step = acknowledged;
    end

    // Sequencer
    always_ff @(posedge bist_clk) begin
        if (rst) begin
            state    <= IDLE;
            active   <= 1'b0;
            done     <= 1'b0;
            untested <= 1'b0;
            request  <= 1'b0;
            timer    <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state    <= DRAIN;
                        active   <= 1'b1;
                        untested <= 1'b0;
                        timer    <= '0;
                        target   <= 1'b0;
                        element  <= 3'd0;
                        addr     <= 8'd0;
                        phase    <= 1'b0;
                    end
                end
                DRAIN: begin
                    timer <= timer + 7'd1;
                    if (timer >= 7'(DRAIN_CYCLES) && replay_idle)
                        state <= MARCH;
                end
                MARCH: begin
                    if (target & op_write) begin
                        state <= SETUP;
                        timer <= '0;
                    end
                end
                SETUP: begin
                    timer <= timer + 7'd1;
                    if (acknowledged) begin
                        state      <= REQUEST;
                        write_addr <= addr[6:0];
                        write_data <= write_value;
                    end else if (timer == 7'(TIMEOUT - 1)) begin
                        state    <= FLUSH;
                        untested <= 1'b1;
                        timer    <= '0;
                    end
                end
                REQUEST: begin
                    state   <= ACKNOWLEDGE;
                    request <= ~request;
                    timer   <= '0;
                end
                ACKNOWLEDGE: begin
                    timer <= timer + 7'd1;
                    if (acknowledged) begin
                        state <= MARCH;
                    end else if (timer == 7'(TIMEOUT - 1)) begin
                        state    <= FLUSH;
                        untested <= 1'b1;
                        timer    <= '0;
                    end
                end
                FLUSH: begin
                    timer <= timer + 7'd1;
                    if (timer == 7'(FLUSH_CYCLES)) begin
                        state  <= IDLE;
                        active <= 1'b0;
                        done   <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // Address and element advance
            if (march_step) begin
                if (op_read & has_write) begin
                    phase <= 1'b1;
                end else begin
                    phase <= 1'b0;
                    if (!addr_last) begin
                        addr <= down ? addr - 8'd1 : addr + 8'd1;
                    end else if (!element_last) begin
                        element <= element + 3'd1;
                        addr    <= next_down ? last_addr : 8'd0;
                    end else if (!target) begin
                        target  <= 1'b1;
                        element <= 3'd0;
                        addr    <= 8'd0;
                    end else begin
                        state <= FLUSH;
                        timer <= '0;
                    end
                end
            end
        end
    end

    // Read check, expected value carried beside the read pipeline
    logic [2:0] expect_pipe;

    always_ff @(posedge bist_clk) begin
        expect_pipe <= {expect_pipe[1:0], read_value};
    end

    always_ff @(posedge bist_clk) begin
        if (rst) begin
            fail <= '0;
        end else if (start & (state == IDLE)) begin
            fail <= '0;
        end else begin
            if (weight_check)
                fail[9:0] <= fail[9:0] | (expect_pipe[2] ? ~weight_ones : ~weight_zeros);
            if (capture_check)
                fail[10] <= fail[10] | (expect_pipe[2] ? ~capture_ones : ~capture_zeros);
            if (untested)
                fail[10] <= 1'b0;
        end
    end

    prc_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk),
        .d   (agent_acknowledge),
        .q   (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Capture buffer write agent, cal_clk
    // ------------------------------------------------------------------------
    logic       request_sync;
    logic [6:0] addr_sync;
    logic       data_sync;
    logic       seen_request;
    logic       agent_written;

    prc_sync #(.WIDTH(9)) u_request_sync (
        .clk (cal_clk),
        .d   ({request, write_data, write_addr}),
        .q   ({request_sync, data_sync, addr_sync})
    );

    // The address and data settle one core cycle before the request toggles
    always_ff @(posedge cal_clk) begin
        if (cal_rst) begin
            seen_request      <= request_sync;
            agent_acknowledge <= request_sync;
            agent_write       <= 1'b0;
            agent_written     <= 1'b0;
        end else begin
            seen_request  <= request_sync;
            agent_write   <= request_sync != seen_request;
            agent_written <= agent_write;
            if (agent_written)
                agent_acknowledge <= ~agent_acknowledge;
        end
    end

    always_ff @(posedge cal_clk) begin
        if (request_sync != seen_request) begin
            agent_addr <= addr_sync;
            agent_data <= data_sync;
        end
    end

    assign agent_busy = request_sync != agent_acknowledge;

endmodule
