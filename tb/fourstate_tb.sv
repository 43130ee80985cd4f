// ----------------------------------------------------------------------------
// fourstate_tb.sv
// Four-state check of the precoder outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  // ---------------------------------------------------------------- constants
  localparam real CORE_PERIOD  = 1.17647;
  localparam real CAL_PERIOD   = 2.0345;
  localparam real RESET_NS     = 40.0;
  localparam int  CHECK_CYCLES = 400;
  localparam int  SHOW_LIMIT   = 10;

  // ---------------------------------------------------------------- ports
  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic         cal_clk        = 1'b0;
  logic         cal_rst_n      = 1'b0;
  logic [31:0]  layer_tdata    = '0;
  logic         layer_tuser    = 1'b0;
  logic         layer_tlast    = 1'b0;
  logic         layer_tvalid   = 1'b0;
  logic         layer_tready;
  logic [63:0]  weight_tdata   = '0;
  logic         weight_tlast   = 1'b0;
  logic         weight_tvalid  = 1'b0;
  logic         weight_tready;
  logic [63:0]  capture_tdata  = '0;
  logic         capture_tlast  = 1'b0;
  logic         capture_tvalid = 1'b0;
  logic         capture_tready;
  logic [255:0] antenna_tdata;
  logic         antenna_tuser;
  logic         antenna_tlast;
  logic         antenna_tvalid;
  logic         antenna_tready = 1'b1;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  precoder dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cal_clk        (cal_clk),
    .cal_rst_n      (cal_rst_n),
    .layer_tdata    (layer_tdata),
    .layer_tuser    (layer_tuser),
    .layer_tlast    (layer_tlast),
    .layer_tvalid   (layer_tvalid),
    .layer_tready   (layer_tready),
    .weight_tdata   (weight_tdata),
    .weight_tlast   (weight_tlast),
    .weight_tvalid  (weight_tvalid),
    .weight_tready  (weight_tready),
    .capture_tdata  (capture_tdata),
    .capture_tlast  (capture_tlast),
    .capture_tvalid (capture_tvalid),
    .capture_tready (capture_tready),
    .antenna_tdata  (antenna_tdata),
    .antenna_tuser  (antenna_tuser),
    .antenna_tlast  (antenna_tlast),
    .antenna_tvalid (antenna_tvalid),
    .antenna_tready (antenna_tready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------- clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CAL_PERIOD / 2.0) cal_clk = ~cal_clk;

  // ---------------------------------------------------------------- checks
  bit checking = 1'b0;
  int faults   = 0;
  int samples  = 0;

  task automatic report(input string port, input string value);
    faults++;
    if (faults <= SHOW_LIMIT)
      $display("FOURSTATE X at %0.3f ns: %s = %s", $realtime, port, value);
  endtask

  // Outputs are sampled at the falling edge of their own clock, away from
  // the zero-delay updates of the rising edge.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(layer_tready))
        report("layer_tready", $sformatf("%b", layer_tready));
      if ($isunknown(weight_tready))
        report("weight_tready", $sformatf("%b", weight_tready));
      if ($isunknown(antenna_tvalid))
        report("antenna_tvalid", $sformatf("%b", antenna_tvalid));
      if ($isunknown(antenna_tuser))
        report("antenna_tuser", $sformatf("%b", antenna_tuser));
      if ($isunknown(antenna_tlast))
        report("antenna_tlast", $sformatf("%b", antenna_tlast));
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out));
      if (antenna_tvalid === 1'b1 && $isunknown(antenna_tdata))
        report("antenna_tdata", $sformatf("%b", antenna_tdata));
    end
  end

  always @(negedge cal_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(capture_tready))
        report("capture_tready", $sformatf("%b", capture_tready));
    end
  end

  // ---------------------------------------------------------------- sequence
  initial begin
    $display("FOURSTATE reset %0.1f ns, then %0d core cycles idle", RESET_NS, CHECK_CYCLES);
    $display("FOURSTATE control: layer_tready weight_tready capture_tready antenna_tvalid antenna_tuser antenna_tlast scan_out");
    $display("FOURSTATE data while antenna_tvalid is 1: antenna_tdata");

    // The run is only a four-state test if the outputs start unknown
    @(negedge core_clk);
    $display("FOURSTATE before reset: antenna_tvalid=%b antenna_tuser=%b layer_tready=%b capture_tready=%b",
             antenna_tvalid, antenna_tuser, layer_tready, capture_tready);
    if (!$isunknown({antenna_tvalid, antenna_tuser, layer_tready, capture_tready})) begin
      $display("FOURSTATE FAIL the outputs are known before reset, so registers did not start at X");
      $finish;
    end

    #(RESET_NS - $realtime);
    core_rst_n = 1'b1;
    cal_rst_n  = 1'b1;
    checking   = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("FOURSTATE %0d samples, %0d unknown", samples, faults);
    $display("FOURSTATE after the window: layer_tready=%b weight_tready=%b capture_tready=%b antenna_tvalid=%b antenna_tuser=%b antenna_tlast=%b scan_out=%h",
             layer_tready, weight_tready, capture_tready, antenna_tvalid, antenna_tuser, antenna_tlast, scan_out);
    if (faults == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #(RESET_NS + 2.0 * CHECK_CYCLES * CORE_PERIOD);
    $display("FOURSTATE FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
