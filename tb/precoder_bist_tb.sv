// ----------------------------------------------------------------------------
// precoder_bist_tb.sv
// Self-checking bench of the precoder's memory BIST, seen at the ports
// ----------------------------------------------------------------------------
//
// With fault-free macros a March C- BIST ends with every fail bit clear, so
// its results alone cannot show a BIST that leaves elements out. Its
// duration can: the specification, section 7.3, gives about 11,500 core
// cycles from BIST_START with cal_clk running (ten operations on each of 256
// weight rows, five writes of about 13 cycles and five reads on each of 128
// capture addresses) and about 2,650 with cal_clk stopped from the start
// (the weight macros and one timed-out capture write). Each BIST here is
// timed from the cycle that BIST_START is taken at the layer port to the
// first status beat of the STATUS request right behind it, which waits on
// the layer stream until the BIST ends (interface specification, section 8).
// The windows, 11,000 to 12,000 and 2,400 to 2,900 cycles, are wide against
// the few cycles that the input register, the output path and the clocks'
// phase add, and narrow against any element left out (one weight element
// alone is 512 cycles, one capture element over 1,600).
//
// The bench also checks the BIST's hold-off: weight_tready and
// capture_tready stay low from shortly after BIST_START until the BIST ends.
//
// One run, +test=durations: a BIST after reset, a BIST with cal_clk stopped,
// and a BIST once cal_clk runs again.

`timescale 1ns/1fs

module precoder_bist_tb;

  localparam logic [3:0] OP_BIST   = 4'h3;
  localparam logic [3:0] OP_STATUS = 4'h4;

  // ---------------------------------------------------------------- ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cal_clk = 1'b0;
  logic         cal_rst_n = 1'b0;
  logic [31:0]  layer_tdata = '0;
  logic         layer_tuser = 1'b0;
  logic         layer_tlast = 1'b0;
  logic         layer_tvalid = 1'b0;
  logic         layer_tready;
  logic [63:0]  weight_tdata = '0;
  logic         weight_tlast = 1'b0;
  logic         weight_tvalid = 1'b0;
  logic         weight_tready;
  logic [63:0]  capture_tdata = '0;
  logic         capture_tlast = 1'b0;
  logic         capture_tvalid = 1'b0;
  logic         capture_tready;
  logic [255:0] antenna_tdata;
  logic         antenna_tuser;
  logic         antenna_tlast;
  logic         antenna_tvalid;
  logic         antenna_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
  real   core_period = 1.17647;
  real   cal_period  = 2.0345;
  bit    cal_running = 1'b1;
  string test = "durations";

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.17647;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(cal_period / 2.0);
      if (cal_running)
        cal_clk = ~cal_clk;
    end
  end

  // ---------------------------------------------------------------- monitor
  int          errors = 0;
  longint      cycle = 0;
  longint      cycle_limit = 60000;
  longint      bist_accept_cycle = -1;
  longint      status_cycle = -1;
  int          status_beats = 0;
  bit          expect_flags = 1'b0;
  logic [63:0] flags = '0;
  bit          hold_off = 1'b0;
  int          hold_low = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (layer_tvalid && layer_tready && layer_tuser && layer_tdata[31:28] == OP_BIST)
      bist_accept_cycle = cycle;
    if (antenna_tvalid && antenna_tready && antenna_tuser) begin
      status_beats++;
      if (expect_flags) begin
        flags = antenna_tdata[63:0];
        status_cycle = cycle;
        expect_flags = 1'b0;
      end
    end
    // The hold-off is judged from 40 cycles after BIST_START to 40 cycles
    // before the window's low end, inside the BIST; capture_tready is driven
    // on cal_clk, so it is judged only while cal_clk runs.
    if (hold_off && bist_accept_cycle >= 0 && cycle >= bist_accept_cycle + 40
        && cycle <= bist_accept_cycle + hold_low - 40 && (weight_tready || (cal_running && capture_tready)))
      fail($sformatf("weight_tready %0b, capture_tready %0b during the BIST, %0d cycles after BIST_START",
                     weight_tready, capture_tready, cycle - bist_accept_cycle));
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------- stimulus
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic config_beat(input logic [3:0] opcode);
    @(negedge core_clk);
    layer_tdata  = {opcode, 28'h0};
    layer_tuser  = 1'b1;
    layer_tlast  = 1'b0;
    layer_tvalid = 1'b1;
    do
      @(posedge core_clk);
    while (!layer_tready);
    @(negedge core_clk);
    layer_tvalid = 1'b0;
    layer_tuser  = 1'b0;
    layer_tdata  = '0;
  endtask

  // BIST_START, then STATUS right behind it; the first status beat gives the
  // flags and ends the timing.
  task automatic timed_bist(input int low, input int high, input bit untested, input string what);
    longint took;
    bist_accept_cycle = -1;
    status_cycle = -1;
    expect_flags = 1'b1;
    hold_low = low;
    hold_off = 1'b1;
    config_beat(OP_BIST);
    config_beat(OP_STATUS);
    while (status_cycle < 0)
      @(posedge core_clk);
    hold_off = 1'b0;
    took = status_cycle - bist_accept_cycle;
    if (bist_accept_cycle < 0)
      fail({what, ": BIST_START not seen at the port"});
    else if (took < low || took > high)
      fail($sformatf("%s: BIST_START to its status beat took %0d core cycles, expected %0d to %0d",
                     what, took, low, high));
    else
      $display("%s: BIST_START to its status beat took %0d core cycles", what, took);
    if (flags[6] !== 1'b1)
      fail({what, ": status bit 6 (BIST done) clear"});
    if (flags[7] !== untested)
      fail($sformatf("%s: status bit 7 (capture buffer untested) is %0b, expected %0b", what, flags[7], untested));
    if (flags[18:8] !== 11'h0)
      fail($sformatf("%s: BIST fail bits %h with fault-free macros", what, flags[18:8]));
    cycles(20);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    if (test != "durations") begin
      fail({"unknown test ", test});
      $display("BENCH FAIL");
      $finish;
    end
    // reset with both clocks running
    core_rst_n = 1'b0;
    cal_rst_n = 1'b0;
    #(100);
    core_rst_n = 1'b1;
    cal_rst_n = 1'b1;
    cycles(40);

    timed_bist(11000, 12000, 1'b0, "BIST after reset");

    cal_running = 1'b0;
    cycles(20);
    timed_bist(2400, 2900, 1'b1, "BIST with cal_clk stopped");

    cal_running = 1'b1;
    cycles(20);
    timed_bist(11000, 12000, 1'b0, "BIST with cal_clk running again");

    cycles(20);
    $display("test %s: %0d status beats, %0d cycles", test, status_beats, cycle);
    if (errors == 0 && status_beats == 6)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
