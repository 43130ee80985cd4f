// ----------------------------------------------------------------------------
// figures_tb.sv
// Latency and duration figures of the interface
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module figures_tb;

  localparam int SET_BEATS = 2208;
  localparam logic [3:0] OP_LAMBDA = 4'h1;
  localparam logic [3:0] OP_SELECT = 4'h2;
  localparam logic [3:0] OP_BIST   = 4'h3;
  localparam logic [3:0] OP_STATUS = 4'h4;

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
  logic [15:0]  scan_out;

  precoder dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cal_clk(cal_clk), .cal_rst_n(cal_rst_n),
    .layer_tdata(layer_tdata), .layer_tuser(layer_tuser), .layer_tlast(layer_tlast),
    .layer_tvalid(layer_tvalid), .layer_tready(layer_tready),
    .weight_tdata(weight_tdata), .weight_tlast(weight_tlast), .weight_tvalid(weight_tvalid),
    .weight_tready(weight_tready),
    .capture_tdata(capture_tdata), .capture_tlast(capture_tlast), .capture_tvalid(capture_tvalid),
    .capture_tready(capture_tready),
    .antenna_tdata(antenna_tdata), .antenna_tuser(antenna_tuser), .antenna_tlast(antenna_tlast),
    .antenna_tvalid(antenna_tvalid), .antenna_tready(antenna_tready),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  real core_period = 1.17647;
  real cal_period  = 2.0345;
  real cal_offset  = 0.3;
  bit  cal_running = 1'b1;
  string test = "status";

  initial forever begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("cal_offset=%f", cal_offset));
    #(cal_offset);
    forever begin
      #(cal_period / 2.0);
      if (cal_running)
        cal_clk = ~cal_clk;
    end
  end

  // ---------------------------------------------------------------- drivers
  logic [33:0] layer_queue [$];
  logic [64:0] weight_queue [$];
  logic [32:0] capture_queue [$];
  longint cycle = 0;
  int     ready_pct = 100;
  bit     weight_hold = 0;

  // measurement state
  longint layer_refused [$];
  longint status_issue_cycles [$];
  longint weight_tlast_cycle [$];
  longint weight_first_cycle [$];
  longint valid_set_cycle [$];
  longint word551_write_cycle [$];
  int     bank0_run = 0, bank0_run_max = 0;
  int     hold_run = 0, hold_run_max = 0;
  int     wready_low_in_set = 0, wready_low_run = 0, wready_low_run_max = 0;
  int     weight_beat_index = 0;
  logic [1:0] valid_prev = 0;
  logic [63:0] status_flags [$];
  longint status_beat_cycle [$];
  int     data_beats_out = 0;
  int     framing_pulses [$];
  int     closed_subcarriers = 0;
  longint bist_event_cycle [$];
  longint bist_end_cycle [$];
  logic   bist_active_prev = 0;
  longint capture_tlast_core_cycle [$];
  longint half_valid_set_cycle [$];
  longint replay_start_cycle [$];
  logic [1:0] half_valid_prev = 0;
  logic   replay_prev = 0;
  int     rls_words = 0;
  logic [31:0] rls_log_data [$];
  int     rls_log_index [$];
  int     capture_accepts = 0;
  int     capture_tlasts = 0;
  int     capture_error_events = 0;
  longint layer_accept_cycles [$];
  bit     log_layer = 0;
  longint weight_tready_fall_cycle = -1;
  realtime bist_active_rise_time = 0;
  int     cal_edges_after_bist = -1;
  bit     count_cal_edges = 0;
  int     capture_tready_fall_edge = -1;

  always @(posedge core_clk) begin
    bit la, wa, oa;
    cycle++;
    la = layer_tvalid && layer_tready;
    wa = weight_tvalid && weight_tready;
    oa = antenna_tvalid && antenna_tready;

    if (layer_tvalid && !layer_tready)
      layer_refused.push_back(cycle);
    if (la && log_layer)
      layer_accept_cycles.push_back(cycle);
    if (dut.u_sequencer.status_issue)
      status_issue_cycles.push_back(cycle);

    // weight sets
    if (wa) begin
      if (weight_beat_index == 0)
        weight_first_cycle.push_back(cycle);
      if (weight_tlast) begin
        weight_tlast_cycle.push_back(cycle);
        weight_beat_index = 0;
      end else begin
        weight_beat_index++;
      end
    end
    if (weight_tvalid && !weight_tready && weight_beat_index != 0) begin
      wready_low_in_set++;
      wready_low_run++;
      if (wready_low_run > wready_low_run_max)
        wready_low_run_max = wready_low_run;
    end else begin
      wready_low_run = 0;
    end
    for (int k = 0; k < 2; k++)
      if (dut.u_sequencer.buffer_valid[k] && !valid_prev[k])
        valid_set_cycle.push_back(cycle - 1);
    valid_prev = dut.u_sequencer.buffer_valid;
    if (dut.u_weight_mem.pin_ce[1] && dut.u_weight_mem.pin_we[1]
        && dut.u_weight_mem.pin_addr[1][6:0] == 7'd110 && !dut.u_sequencer.bist_active)
      word551_write_cycle.push_back(cycle);

    // bank 0 reads in a row, write waits
    if (dut.u_weight_mem.read_hit[0]) begin
      bank0_run++;
      if (bank0_run > bank0_run_max)
        bank0_run_max = bank0_run;
    end else begin
      bank0_run = 0;
    end
    if (dut.u_weight_mem.hold_valid && !dut.u_weight_mem.write_issue) begin
      hold_run++;
      if (hold_run > hold_run_max)
        hold_run_max = hold_run;
    end else begin
      hold_run = 0;
    end

    // framing
    if (dut.u_sequencer.framing_event)
      framing_pulses.push_back(closed_subcarriers);
    if (dut.u_sequencer.beat_valid && dut.u_sequencer.close)
      closed_subcarriers++;

    // bist
    if (dut.u_input.bist_event)
      bist_event_cycle.push_back(cycle);
    if (!dut.bist_active && bist_active_prev)
      bist_end_cycle.push_back(cycle - 1);
    if (dut.bist_active && !bist_active_prev)
      bist_active_rise_time = $realtime;
    bist_active_prev = dut.bist_active;
    if (dut.u_input.bist_event && weight_tready)
      $display("%0d weight_tready high in the cycle BIST_START leaves", cycle);

    // capture replay
    for (int h = 0; h < 2; h++)
      if (dut.u_capture.half_valid[h] && !half_valid_prev[h])
        half_valid_set_cycle.push_back(cycle - 1);
    half_valid_prev = dut.u_capture.half_valid;
    if (dut.u_capture.start)
      replay_start_cycle.push_back(cycle);
    if (dut.u_capture.rls_valid) begin
      rls_words++;
      rls_log_data.push_back(dut.u_capture.rls_data);
      rls_log_index.push_back(dut.u_capture.rls_index);
    end
    if (dut.u_capture.error_event)
      capture_error_events++;

    // antenna
    if (oa) begin
      if (antenna_tuser && !antenna_tlast) begin
        status_flags.push_back(antenna_tdata[63:0]);
        status_beat_cycle.push_back(cycle);
      end
      if (!antenna_tuser)
        data_beats_out++;
    end

    // drivers
    if (!layer_tvalid || layer_tready) begin
      if (layer_queue.size() > 0) begin
        layer_tvalid <= 1'b1;
        layer_tuser  <= layer_queue[0][33];
        layer_tlast  <= layer_queue[0][32];
        layer_tdata  <= layer_queue[0][31:0];
        void'(layer_queue.pop_front());
      end else begin
        layer_tvalid <= 1'b0;
      end
    end
    if (!weight_tvalid || weight_tready) begin
      if (weight_queue.size() > 0 && !weight_hold) begin
        weight_tvalid <= 1'b1;
        weight_tlast  <= weight_queue[0][64];
        weight_tdata  <= weight_queue[0][63:0];
        void'(weight_queue.pop_front());
      end else begin
        weight_tvalid <= 1'b0;
      end
    end
    antenna_tready <= (($urandom % 100) < ready_pct);
  end

  longint cal_cycle = 0;
  longint capture_tlast_time_cycle [$];
  bit     stop_after_tlast = 0;
  int     stop_after_edges = 0;
  int     edges_since_tlast = -1;

  always @(posedge cal_clk) begin
    bit ca;
    cal_cycle++;
    ca = capture_tvalid && capture_tready;
    if (count_cal_edges) begin
      cal_edges_after_bist++;
      if (!capture_tready && capture_tready_fall_edge < 0)
        capture_tready_fall_edge = cal_edges_after_bist;
    end
    if (ca) begin
      capture_accepts++;
      if (capture_tlast) begin
        capture_tlasts++;
        capture_tlast_core_cycle.push_back(cycle);
        edges_since_tlast = 0;
      end
    end else if (edges_since_tlast >= 0) begin
      edges_since_tlast++;
    end
    if (stop_after_tlast && edges_since_tlast == stop_after_edges) begin
      cal_running = 1'b0;
      stop_after_tlast = 0;
    end
    if (!capture_tvalid || capture_tready) begin
      if (capture_queue.size() > 0) begin
        capture_tvalid <= 1'b1;
        capture_tlast  <= capture_queue[0][32];
        capture_tdata  <= {32'h0, capture_queue[0][31:0]};
        void'(capture_queue.pop_front());
      end else begin
        capture_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    cal_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    cal_rst_n = 1'b1;
    cycles(20);
  endtask

  task automatic config_beat(input logic [3:0] op, input logic [27:0] value);
    layer_queue.push_back({1'b1, 1'b0, op, value});
  endtask

  // count whole subcarriers and a last partial one of last_layers (0: none); tlast on the final beat
  task automatic symbol(input int count, input int last_layers);
    int total;
    total = 8 * count + last_layers;
    for (int n = 0; n < total; n++)
      layer_queue.push_back({1'b0, 1'(n == total - 1), 32'($urandom)});
  endtask

  logic [63:0] set_data [SET_BEATS];

  task automatic weight_set(input int beats);
    for (int b = 0; b < beats; b++) begin
      logic [63:0] d;
      d = {$urandom, $urandom};
      if (b < SET_BEATS)
        set_data[b] = d;
      weight_queue.push_back({1'(b == beats - 1), d});
    end
  endtask

  task automatic capture_set(input int words, input bit with_last, input logic [31:0] base);
    for (int w = 0; w < words; w++)
      capture_queue.push_back({1'(with_last && w == words - 1), base + 32'(w)});
  endtask

  task automatic wait_idle(input int extra = 50);
    do
      @(posedge core_clk);
    while (layer_queue.size() > 0 || weight_queue.size() > 0 || layer_tvalid || weight_tvalid);
    cycles(extra);
  endtask

  task automatic status_read();
    config_beat(OP_STATUS, 28'h0);
    wait_idle(60);
  endtask

  function automatic logic [11:0] sat12(input longint v);
    if (v > 2047) return 12'h7FF;
    if (v < -2048) return 12'h800;
    return v[11:0];
  endfunction

  function automatic logic [23:0] cal_one(input logic [31:0] w);
    longint wr, wi;
    wr = longint'($signed(w[15:0]));
    wi = longint'($signed(w[31:16]));
    return {sat12((wi * 16384 + 131072) >>> 18), sat12((wr * 16384 + 131072) >>> 18)};
  endfunction

  // every word of the set in buffer k against the beats sent (c = 1)
  task automatic check_buffer(input bit k);
    int bad;
    bad = 0;
    for (int w = 0; w < 552; w++) begin
      logic [191:0] expect_word;
      logic [127:0] high;
      logic [63:0]  low;
      int bank, row;
      for (int j = 0; j < 4; j++) begin
        expect_word[48*j +: 24]      = cal_one(set_data[4*w + j][31:0]);
        expect_word[48*j + 24 +: 24] = cal_one(set_data[4*w + j][63:32]);
      end
      bank = w % 5;
      row = 128 * k + w / 5;
      case (bank)
        0: begin high = dut.u_weight_mem.g_bank[0].u_high.u_macro.mem[row]; low = dut.u_weight_mem.g_bank[0].u_low.u_macro.mem[row]; end
        1: begin high = dut.u_weight_mem.g_bank[1].u_high.u_macro.mem[row]; low = dut.u_weight_mem.g_bank[1].u_low.u_macro.mem[row]; end
        2: begin high = dut.u_weight_mem.g_bank[2].u_high.u_macro.mem[row]; low = dut.u_weight_mem.g_bank[2].u_low.u_macro.mem[row]; end
        3: begin high = dut.u_weight_mem.g_bank[3].u_high.u_macro.mem[row]; low = dut.u_weight_mem.g_bank[3].u_low.u_macro.mem[row]; end
        default: begin high = dut.u_weight_mem.g_bank[4].u_high.u_macro.mem[row]; low = dut.u_weight_mem.g_bank[4].u_low.u_macro.mem[row]; end
      endcase
      for (int a = 0; a < 8; a++) begin
        if (high[16*a +: 8] !== expect_word[24*a + 4 +: 8] || high[16*a + 8 +: 8] !== expect_word[24*a + 16 +: 8]
            || low[8*a +: 4] !== expect_word[24*a +: 4] || low[8*a + 4 +: 4] !== expect_word[24*a + 12 +: 4])
          bad++;
      end
    end
    $display("check_buffer %0d: %0d antenna fields differ of 4416", k, bad);
  endtask

  // preload buffer 1, make it live
  task automatic preload();
    weight_set(SET_BEATS);
    wait_idle(40);
    config_beat(OP_SELECT, 28'h1);
    symbol(1, 0);
    wait_idle(40);
    $display("preload: live %0b valid %b", dut.u_sequencer.live_buffer, dut.u_sequencer.buffer_valid);
  endtask

  task automatic report_sets(input string what);
    int maxv, maxw, maxg;
    maxv = 0; maxw = 0; maxg = 0;
    foreach (weight_tlast_cycle[i]) begin
      longint v, w;
      v = -1; w = -1;
      foreach (valid_set_cycle[j]) if (v < 0 && valid_set_cycle[j] > weight_tlast_cycle[i]) v = valid_set_cycle[j];
      foreach (word551_write_cycle[j]) if (w < 0 && word551_write_cycle[j] > weight_tlast_cycle[i]) w = word551_write_cycle[j];
      if (v - weight_tlast_cycle[i] > maxv) maxv = v - weight_tlast_cycle[i];
      if (w - weight_tlast_cycle[i] > maxw) maxw = w - weight_tlast_cycle[i];
      if (i + 1 < weight_first_cycle.size() && weight_first_cycle[i+1] - weight_tlast_cycle[i] - 1 > maxg)
        maxg = weight_first_cycle[i+1] - weight_tlast_cycle[i] - 1;
    end
    $display("%s SUMMARY: %0d sets, valid within %0d, word 551 written within %0d, first beat refused at most %0d cycles after tlast",
             what, weight_tlast_cycle.size(), maxv, maxw, maxg);
    if (weight_tlast_cycle.size() > 8) return;
    $display("%s: sets %0d tlast cycles, %0d valid sets, %0d word-551 writes", what,
             weight_tlast_cycle.size(), valid_set_cycle.size(), word551_write_cycle.size());
    foreach (weight_tlast_cycle[i]) begin
      longint v, w;
      v = -1; w = -1;
      foreach (valid_set_cycle[j]) if (v < 0 && valid_set_cycle[j] > weight_tlast_cycle[i]) v = valid_set_cycle[j];
      foreach (word551_write_cycle[j]) if (w < 0 && word551_write_cycle[j] > weight_tlast_cycle[i]) w = word551_write_cycle[j];
      $display("  set %0d: tlast accepted at edge %0d, valid set at edge %0d (+%0d), word 551 written at edge %0d (+%0d)",
               i, weight_tlast_cycle[i], v, v - weight_tlast_cycle[i], w, w - weight_tlast_cycle[i]);
    end
    foreach (weight_first_cycle[i])
      if (i > 0)
        $display("  first beat %0d accepted at edge %0d, %0d edges after the previous tlast (%0d refused)",
                 i, weight_first_cycle[i], weight_first_cycle[i] - weight_tlast_cycle[i-1],
                 weight_first_cycle[i] - weight_tlast_cycle[i-1] - 1);
  endtask

  // ---------------------------------------------------------------- scenarios
  task automatic run_status();
    int issue;
    reset_both();
    preload();
    layer_refused.delete();
    status_issue_cycles.delete();
    // 200 subcarriers at full rate, STATUS at a boundary and inside subcarriers
    for (int s = 0; s < 200; s++) begin
      for (int l = 0; l < 8; l++) begin
        if (s == 50 && l == 0) config_beat(OP_STATUS, 0);
        if (s == 100 && l == 3) config_beat(OP_STATUS, 0);
        if (s == 130 && l == 7) config_beat(OP_STATUS, 0);
        if (s == 160 && l == 0) begin config_beat(OP_STATUS, 0); config_beat(OP_STATUS, 0); end
        layer_queue.push_back({1'b0, 1'(s == 199 && l == 7), 32'($urandom)});
      end
    end
    log_layer = 1;
    wait_idle(60);
    log_layer = 0;
    $display("status: issues at %p", status_issue_cycles);
    $display("status: layer beats refused at %p", layer_refused);
    $display("status: first accept %0d last accept %0d, beats %0d (1600 data + 5 status)",
             layer_accept_cycles[0], layer_accept_cycles[$], layer_accept_cycles.size());
    $display("status: flags %p", status_flags);
  endtask

  task automatic run_status_low_ready();
    // places taken: antenna_tready low for a while, then STATUS
    reset_both();
    preload();
    ready_pct = 0;
    symbol(20, 0);
    cycles(40);
    layer_refused.delete();
    status_issue_cycles.delete();
    config_beat(OP_STATUS, 0);
    symbol(20, 0);
    cycles(30);
    ready_pct = 100;
    wait_idle(60);
    $display("status_low_ready: issues at %p", status_issue_cycles);
  endtask

  task automatic run_shortsym(input int layers);
    reset_both();
    preload();
    // set into buffer 0 while symbols of `layers` layers stream at full rate
    weight_first_cycle.delete();
    weight_tlast_cycle.delete();
    valid_set_cycle.delete();
    word551_write_cycle.delete();
    bank0_run_max = 0; hold_run_max = 0; wready_low_in_set = 0; wready_low_run_max = 0;
    for (int n = 0; n < 3000; n++)
      symbol(layers / 8, layers % 8);
    if (ready_pct < 100)
      for (int n = 0; n < 5000; n++)
        symbol(layers / 8, layers % 8);
    cycles(30);
    weight_set(SET_BEATS);
    wait_idle(60);
    $display("shortsym %0d layers: bank 0 reads in a row max %0d, write wait max %0d cycles, weight_tready low %0d cycles in the set (longest %0d)",
             layers, bank0_run_max, hold_run_max, wready_low_in_set, wready_low_run_max);
    report_sets("shortsym");
    $display("shortsym: valid %b live %0b", dut.u_sequencer.buffer_valid, dut.u_sequencer.live_buffer);
    check_buffer(0);
  endtask

  task automatic run_whole(input bit with_layers);
    int nsets;
    nsets = 6;
    void'($value$plusargs("sets=%d", nsets));
    reset_both();
    preload();
    weight_first_cycle.delete();
    weight_tlast_cycle.delete();
    valid_set_cycle.delete();
    word551_write_cycle.delete();
    bank0_run_max = 0; hold_run_max = 0; wready_low_in_set = 0; wready_low_run_max = 0;
    if (with_layers)
      for (int n = 0; n < 70 * nsets; n++)
        symbol(1 + $urandom % 70, 0);
    cycles(30);
    for (int k = 0; k < nsets; k++)
      weight_set(SET_BEATS);
    wait_idle(60);
    $display("whole (layers %0b): bank 0 reads in a row max %0d, write wait max %0d cycles, weight_tready low %0d cycles inside sets (longest %0d)",
             with_layers, bank0_run_max, hold_run_max, wready_low_in_set, wready_low_run_max);
    report_sets("whole");
    check_buffer(0);
  endtask

  task automatic run_capture();
    reset_both();
    for (int k = 0; k < 6; k++) begin
      capture_set(64, 1, 32'(k) << 16);
      do @(posedge core_clk); while (capture_queue.size() > 0 || capture_tvalid);
      cycles(150);
    end
    foreach (capture_tlast_core_cycle[i])
      $display("capture set %0d: tlast seen by core edge count %0d, half valid set at edge %0d (+%0d), replay start at %0d (+%0d)",
               i, capture_tlast_core_cycle[i], half_valid_set_cycle[i], half_valid_set_cycle[i] - capture_tlast_core_cycle[i],
               replay_start_cycle[i], replay_start_cycle[i] - capture_tlast_core_cycle[i]);
    $display("capture: rls words %0d", rls_words);
  endtask

  task automatic run_bist(input bit stopped);
    reset_both();
    if (stopped) begin
      cal_running = 0;
      cycles(20);
    end
    config_beat(OP_BIST, 0);
    status_read();
    do @(posedge core_clk); while (dut.bist_active);
    cycles(10);
    $display("bist (cal stopped %0b): start %p end %p, duration %0d core cycles, flags %h",
             stopped, bist_event_cycle, bist_end_cycle, bist_end_cycle[0] - bist_event_cycle[0], status_flags[$]);
    cal_running = 1;
  endtask

  task automatic print_status(input string what);
    logic [63:0] f;
    f = status_flags[$];
    $display("%s: live %0b pending %0b valid %b halves %b done %0b untested %0b fail %h framing %0b werr %0b cerr %0b inv %0b post %0b lambda %h",
             what, f[0], f[1], f[3:2], f[5:4], f[6], f[7], f[18:8], f[19], f[20], f[21], f[22], f[23], f[39:24]);
  endtask

  task automatic run_bist_a();
    reset_both();
    capture_set(20, 0, 32'h100);
    do @(posedge cal_clk); while (capture_queue.size() > 0 || capture_tvalid);
    repeat (5) @(posedge cal_clk);
    cal_running = 0;
    cycles(20);
    config_beat(OP_BIST, 0);
    status_read();
    do @(posedge core_clk); while (dut.bist_active);
    status_read();
    print_status("bist_a after BIST");
    $display("bist_a: cal side word_count %0d write_half %0b half_busy %b", dut.u_capture.word_count,
             dut.u_capture.write_half, dut.u_capture.half_busy);
    cal_running = 1;
    cycles(50);
    rls_log_data.delete();
    rls_log_index.delete();
    capture_error_events = 0;
    capture_set(64, 1, 32'h200);
    do @(posedge core_clk); while (capture_queue.size() > 0 || capture_tvalid);
    cycles(300);
    status_read();
    print_status("bist_a after the fresh set");
    $display("bist_a: replayed words %0d, capture error events %0d", rls_log_data.size(), capture_error_events);
    foreach (rls_log_data[i])
      if (i < 3 || (i > 17 && i < 23) || i > 60)
        $display("  replay %0d index %0d data %h", i, rls_log_index[i], rls_log_data[i]);
    // second fresh set after the error
    rls_log_data.delete();
    capture_set(64, 1, 32'h300);
    do @(posedge core_clk); while (capture_queue.size() > 0 || capture_tvalid);
    cycles(300);
    status_read();
    print_status("bist_a after a second set");
    $display("bist_a: replayed words %0d, first %h", rls_log_data.size(), rls_log_data.size() > 0 ? rls_log_data[0] : 0);
  endtask

  task automatic run_bist_b(input int delay);
    int accepted_before;
    reset_both();
    capture_set(64, 1, 32'h100);
    do @(posedge core_clk); while (capture_queue.size() > 0 || capture_tvalid);
    cycles(delay);
    cal_running = 0;
    config_beat(OP_BIST, 0);
    status_read();
    do @(posedge core_clk); while (dut.bist_active);
    cycles(10);
    cal_running = 1;
    accepted_before = capture_tlasts;
    for (int k = 0; k < 4; k++)
      capture_set(64, 1, 32'h1000 * (k + 2));
    cycles(3000);
    $display("bist_b delay %0d: sets accepted after restart %0d of 4, capture_tready %0b, queue %0d, cal half_busy %b write_half %0b, core half_valid %b",
             delay, capture_tlasts - accepted_before, capture_tready, capture_queue.size(), dut.u_capture.half_busy,
             dut.u_capture.write_half, dut.u_capture.half_valid);
    capture_queue.delete();
    // recovery by a reset with both clocks running
    reset_both();
    accepted_before = capture_tlasts;
    for (int k = 0; k < 3; k++)
      capture_set(64, 1, 32'h1000 * (k + 2));
    cycles(1500);
    $display("bist_b delay %0d: after a reset %0d of 3 sets accepted", delay, capture_tlasts - accepted_before);
  endtask

  task automatic run_calstop(input int edges);
    reset_both();
    capture_set(64, 1, 32'hA000);   // half 0, word 63 = A03F
    capture_set(64, 1, 32'hB000);   // half 1
    do @(posedge core_clk); while (capture_queue.size() > 0 || capture_tvalid);
    cycles(400);
    rls_log_data.delete();
    rls_log_index.delete();
    stop_after_edges = edges;
    stop_after_tlast = 1;
    edges_since_tlast = -1;
    capture_set(64, 1, 32'hC000);   // half 0 again, word 63 = C03F
    cycles(800);
    $display("calstop %0d edges after tlast: replayed %0d words, word 62 %h word 63 %h (cal running %0b)",
             edges, rls_log_data.size(), rls_log_data[62], rls_log_data[63], cal_running);
    cal_running = 1;
  endtask

  task automatic run_calcut();
    reset_both();
    rls_log_data.delete();
    capture_error_events = 0;
    capture_set(64, 1, 32'hD000);
    do @(posedge cal_clk); while (capture_accepts < 30);
    cal_running = 0;
    cycles(500);
    cal_running = 1;
    do @(posedge core_clk); while (capture_queue.size() > 0 || capture_tvalid);
    cycles(300);
    $display("calcut: replayed %0d words, word 0 %h word 29 %h word 30 %h word 63 %h, capture errors %0d",
             rls_log_data.size(), rls_log_data[0], rls_log_data[29], rls_log_data[30], rls_log_data[63], capture_error_events);
  endtask

  task automatic run_longsym();
    reset_both();
    preload();
    framing_pulses.delete();
    closed_subcarriers = 0;
    symbol(3400, 0);
    wait_idle(60);
    $display("longsym: framing pulses after closed subcarrier counts %p", framing_pulses);
  endtask

  task automatic run_behind();
    reset_both();
    preload();
    // sets in progress on both streams, then BIST_START with a LAMBDA right behind it
    weight_set(SET_BEATS);
    capture_set(64, 1, 32'h500);
    cycles(40);
    layer_accept_cycles.delete();
    log_layer = 1;
    config_beat(OP_BIST, 0);
    config_beat(OP_LAMBDA, 28'h0007000);
    config_beat(OP_STATUS, 0);
    count_cal_edges = 0;
    do @(posedge core_clk); while (!dut.u_input.bist_event);
    $display("behind: BIST_START leaves the input register at edge %0d, layer_tready %0b, weight_tready %0b, accepted beats %p",
             cycle, layer_tready, weight_tready, layer_accept_cycles);
    cal_edges_after_bist = 0;
    capture_tready_fall_edge = -1;
    count_cal_edges = 1;
    cycles(2);
    $display("behind: layer accepts %p, input head valid %0b skid %0b, layer_tready %0b", layer_accept_cycles,
             dut.u_input.head_valid, dut.u_input.skid_valid, layer_tready);
    do @(posedge core_clk); while (dut.bist_active);
    count_cal_edges = 0;
    $display("behind: capture_tready low from cal edge %0d after BIST_START left the input register", capture_tready_fall_edge);
    wait_idle(100);
    log_layer = 0;
    print_status("behind");
    weight_queue.delete();
    capture_queue.delete();
  endtask

  task automatic run_keep();
    // BIST with a select pending: live buffer and pending kept
    reset_both();
    preload();
    config_beat(OP_SELECT, 28'h0);
    status_read();
    print_status("keep accepted_before");
    config_beat(OP_BIST, 0);
    status_read();
    do @(posedge core_clk); while (dut.bist_active);
    status_read();
    print_status("keep after");
  endtask

  task automatic run_select_late();
    // SELECT held in the input register behind a waiting layer 0; a set starts meanwhile
    reset_both();
    preload();
    ready_pct = 0;
    symbol(8, 0);
    cycles(60);
    config_beat(OP_SELECT, 28'h0);
    symbol(2, 0);
    cycles(10);
    $display("select_late: head user %0b data %h skid %0b, select_pending %0b", dut.u_input.head_user,
             dut.u_input.head_data, dut.u_input.skid_valid, dut.u_sequencer.select_pending);
    weight_set(SET_BEATS);
    cycles(20);
    $display("select_late: first beat accepted %0d, target %0b, in flight %0b", weight_first_cycle.size(),
             dut.u_weight_write.set_buffer, dut.u_weight_write.set_in_flight);
    ready_pct = 100;
    cycles(200);
    status_read();
    print_status("select_late mid-set");
    wait_idle(100);
    symbol(2, 0);
    wait_idle(40);
    status_read();
    print_status("select_late after");
  endtask

  task automatic run_stat7();
    reset_both();
    preload();
    // LAMBDA behind a STATUS inside a subcarrier
    symbol(3, 0);
    for (int l = 0; l < 8; l++) begin
      if (l == 3) begin config_beat(OP_STATUS, 0); config_beat(OP_LAMBDA, 28'h0007000); end
      layer_queue.push_back({1'b0, 1'b0, 32'($urandom)});
    end
    symbol(3, 0);
    wait_idle(60);
    print_status("stat7 lambda after");
    status_read();
    // framing error of the closing beat, free places
    symbol(3, 0);
    layer_queue.push_back({1'b0, 1'b0, 32'h1});
    layer_queue.push_back({1'b0, 1'b0, 32'h1});
    config_beat(OP_STATUS, 0);
    layer_queue.push_back({1'b0, 1'b1, 32'h1});
    symbol(3, 0);
    wait_idle(60);
    print_status("stat7 framing, first");
    status_read();
    print_status("stat7 framing, second");
    // same with the places taken
    ready_pct = 0;
    symbol(3, 0);
    cycles(40);
    layer_queue.push_back({1'b0, 1'b0, 32'h1});
    layer_queue.push_back({1'b0, 1'b0, 32'h1});
    config_beat(OP_STATUS, 0);
    layer_queue.push_back({1'b0, 1'b1, 32'h1});
    symbol(3, 0);
    cycles(40);
    ready_pct = 100;
    wait_idle(60);
    print_status("stat7 framing held, first");
    status_read();
    print_status("stat7 framing held, second");
  endtask

  task automatic run_gap();
    // back-to-back sets, layer stream idle
    reset_both();
    weight_first_cycle.delete();
    weight_tlast_cycle.delete();
    valid_set_cycle.delete();
    word551_write_cycle.delete();
    for (int k = 0; k < 4; k++)
      weight_set(SET_BEATS);
    wait_idle(60);
    report_sets("gap");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("ready=%d", ready_pct));
    case (test)
      "status":     run_status();
      "status_low": run_status_low_ready();
      "short1":     run_shortsym(1);
      "short2":     run_shortsym(2);
      "short3":     run_shortsym(3);
      "short9":     run_shortsym(9);
      "whole":      run_whole(1);
      "idle":       run_whole(0);
      "capture":    run_capture();
      "bist":       run_bist(0);
      "bist_stop":  run_bist(1);
      "bist_a":     run_bist_a();
      "bist_b": begin
        for (int d = 4; d <= 40; d += 4)
          run_bist_b(d);
        run_bist_b(60);
        run_bist_b(100);
      end
      "calstop": begin
        run_calstop(0);
        run_calstop(1);
        run_calstop(2);
      end
      "longsym":    run_longsym();
      "calcut":     run_calcut();
      "behind":     run_behind();
      "keep":       run_keep();
      "select":     run_select_late();
      "stat7":      run_stat7();
      "gap":        run_gap();
      default: $display("unknown test");
    endcase
    $finish;
  end

endmodule
