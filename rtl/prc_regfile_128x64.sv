// ----------------------------------------------------------------------------
// prc_regfile_128x64.sv
// Wrapper for the two-clock 128x64 register file
// ----------------------------------------------------------------------------
module prc_regfile_128x64 (
    input  logic        wclk,
    input  logic        we,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic        rclk,
    input  logic        re,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
