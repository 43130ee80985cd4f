// ----------------------------------------------------------------------------
// prc_reset_sync.sv
// Reset synchronizer, active-high output
// ----------------------------------------------------------------------------
module prc_reset_sync (
    input  logic clk,
    input  logic rst_n_async,
    output logic rst
);

    logic meta;

    // Both edges are synchronous because the scan flops have no reset pin.
    always_ff @(posedge clk) begin
        meta <= ~rst_n_async;
        rst  <= meta;
    end

endmodule
