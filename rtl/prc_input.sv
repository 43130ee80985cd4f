// ----------------------------------------------------------------------------
// prc_input.sv
// Layer stream skid buffer and configuration decode
// ----------------------------------------------------------------------------
module prc_input (
    input  logic        clk,
    input  logic        rst,

    input  logic [31:0] layer_tdata,
    input  logic        layer_tuser,
    input  logic        layer_tlast,
    input  logic        layer_tvalid,
    output logic        layer_tready,

    input  logic        hold,
    input  logic        data_ready,
    input  logic        status_ready,

    output logic        beat_valid,
    output logic [31:0] beat_data,
    output logic        beat_last,

    output logic [15:0] lambda,
    output logic        select_event,
    output logic        select_buffer,
    output logic        bist_event,
    output logic        status_event
);

    localparam logic [3:0]  OP_LAMBDA  = 4'h1;
    localparam logic [3:0]  OP_SELECT  = 4'h2;
    localparam logic [3:0]  OP_BIST    = 4'h3;
    localparam logic [3:0]  OP_STATUS  = 4'h4;
    localparam logic [15:0] LAMBDA_MIN = 16'h6000;
    localparam logic [15:0] LAMBDA_MAX = 16'h8000;
    localparam logic [15:0] LAMBDA_RST = 16'h7EB8;

    // Skid buffer
    logic        head_valid;
    logic [31:0] head_data;
    logic        head_user;
    logic        head_last;
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_user;
    logic        skid_last;
    logic        accept;
    logic        pop;
    logic        head_free;
    logic        skid_valid_next;

    assign accept    = layer_tvalid & layer_tready;
    assign head_free = ~head_valid | pop;

    always_comb begin
        skid_valid_next = skid_valid;
        if (head_free)
            skid_valid_next = skid_valid & accept;
        else if (accept)
            skid_valid_next = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            layer_tready <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= skid_valid | accept;
            end
            skid_valid   <= skid_valid_next;
            layer_tready <= ~skid_valid_next & ~hold & ~bist_event;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            if (skid_valid) begin
                head_data <= skid_data;
                head_user <= skid_user;
                head_last <= skid_last;
            end else begin
                head_data <= layer_tdata;
                head_user <= layer_tuser;
                head_last <= layer_tlast;
            end
        end
        if (accept & (skid_valid | ~head_free)) begin
            skid_data <= layer_tdata;
            skid_user <= layer_tuser;
            skid_last <= layer_tlast;
        end
    end

    // Pop decision
    logic [3:0] opcode;
    logic       is_status;

    assign opcode    = head_data[31:28];
    assign is_status = head_user & (opcode == OP_STATUS);

    always_comb begin
        pop = 1'b0;
        if (head_valid & ~hold) begin
            if (~head_user)
                pop = data_ready;
            else if (is_status)
                pop = status_ready;
            else
                pop = 1'b1;
        end
    end

    assign beat_valid = pop & ~head_user;
    assign beat_data  = head_data;
    assign beat_last  = head_last;

    // Configuration decode
    logic config_pop;

    assign config_pop    = pop & head_user;
    assign select_event  = config_pop & (opcode == OP_SELECT);
    assign select_buffer = head_data[0];
    assign bist_event    = config_pop & (opcode == OP_BIST);
    assign status_event  = config_pop & (opcode == OP_STATUS);

    // Forgetting factor
    always_ff @(posedge clk) begin
        if (rst) begin
            lambda <= LAMBDA_RST;
        end else if (config_pop & (opcode == OP_LAMBDA)) begin
            if (head_data[15:0] < LAMBDA_MIN)
                lambda <= LAMBDA_MIN;
            else if (head_data[15:0] > LAMBDA_MAX)
                lambda <= LAMBDA_MAX;
            else
                lambda <= head_data[15:0];
        end
    end

endmodule
