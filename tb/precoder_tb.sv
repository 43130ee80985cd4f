// ----------------------------------------------------------------------------
// precoder_tb.sv
// Self-checking top-level testbench of the precoder
// ----------------------------------------------------------------------------

// Femtosecond precision keeps the half periods of both clocks exact, so
// core_clk runs at 1.17647 ns and cal_clk at 2.0345 ns.
`timescale 1ns/1fs

module precoder_tb;

  // ---------------------------------------------------------------- constants
  localparam int SET_WORDS     = 552;
  localparam int SET_BEATS     = 2208;
  localparam int GROUP_SIZE    = 48;
  localparam int GROUPS        = 69;
  localparam int FULL_SYMBOL   = 3276;
  localparam int CAPTURE_WORDS = 64;
  localparam int RLS_STEPS     = 68;
  localparam int VIRUS_SETS    = 240;
  localparam int SET_TAIL      = 16;

  localparam logic [15:0] LAMBDA_RESET = 16'h7EB8;
  localparam logic [31:0] COEF_ONE     = 32'h0000_4000;

  localparam logic [3:0] OP_LAMBDA = 4'h1;
  localparam logic [3:0] OP_SELECT = 4'h2;
  localparam logic [3:0] OP_BIST   = 4'h3;
  localparam logic [3:0] OP_STATUS = 4'h4;

  localparam int KIND_DATA   = 0;
  localparam int KIND_FLAGS  = 1;
  localparam int KIND_COEF   = 2;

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
  logic         antenna_tready = 1'b0;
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
  real   default_period = 1.17647;
  bit    cal_running = 1'b1;
  string test = "sustained";

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.17647;
    default_period = core_period;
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

  // ---------------------------------------------------------------- vectors
  logic [87:0]  arith_cal    [0:399];
  logic [495:0] arith_lane   [0:199];
  logic [63:0]  sus_weights  [0:SET_BEATS-1];
  logic [31:0]  sus_layers   [0:8*FULL_SYMBOL-1];
  logic [255:0] sus_expect   [0:FULL_SYMBOL-1];
  logic [15:0]  rls_lambda   [0:RLS_STEPS-1];
  logic [31:0]  rls_captures [0:RLS_STEPS*CAPTURE_WORDS-1];
  logic [255:0] rls_expect   [0:RLS_STEPS-1];
  logic [31:0]  vir_captures [0:VIRUS_SETS*CAPTURE_WORDS-1];
  logic [255:0] vir_expect   [0:VIRUS_SETS-1];

  // ---------------------------------------------------------------- reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------- arithmetic
  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [11:0] sat12(input longint value);
    if (value > 2047)
      return 12'h7FF;
    if (value < -2048)
      return 12'h800;
    return value[11:0];
  endfunction

  function automatic logic [23:0] calibrate(input logic [31:0] weight, input logic [31:0] coef);
    longint wr;
    longint wi;
    longint cr;
    longint ci;
    longint re;
    longint im;
    wr = longint'($signed(weight[15:0]));
    wi = longint'($signed(weight[31:16]));
    cr = longint'($signed(coef[15:0]));
    ci = longint'($signed(coef[31:16]));
    re = wr * cr - wi * ci;
    im = wr * ci + wi * cr;
    return {sat12((im + 131072) >>> 18), sat12((re + 131072) >>> 18)};
  endfunction

  function automatic logic [31:0] lane_sum(input int count, input logic [191:0] weights,
                                           input logic [255:0] symbols);
    longint acc_i;
    longint acc_q;
    longint wr;
    longint wi;
    longint xr;
    longint xi;
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < count; k++) begin
      wr = longint'($signed(weights[24*k +: 12]));
      wi = longint'($signed(weights[24*k+12 +: 12]));
      xr = longint'($signed(symbols[32*k +: 16]));
      xi = longint'($signed(symbols[32*k+16 +: 16]));
      acc_i += wr * xr - wi * xi;
      acc_q += wr * xi + wi * xr;
    end
    return {sat16((acc_q + 1024) >>> 11), sat16((acc_i + 1024) >>> 11)};
  endfunction

  task automatic check_arithmetic();
    logic [23:0]  cal;
    logic [191:0] weights;
    logic [31:0]  out;
    for (int n = 0; n < 400; n++) begin
      cal = calibrate(arith_cal[n][31:0], arith_cal[n][63:32]);
      if (cal !== arith_cal[n][87:64])
        fail($sformatf("bench calibration differs from the model, vector %0d", n));
    end
    for (int n = 0; n < 200; n++) begin
      out = lane_sum(int'(arith_lane[n][7:0]), arith_lane[n][199:8], arith_lane[n][455:200]);
      if (out !== arith_lane[n][487:456])
        fail($sformatf("bench lane sum differs from the model, vector %0d", n));
    end
  endtask

  // ---------------------------------------------------------------- scoreboard state
  longint       cycle = 0;
  bit           started = 1'b0;
  bit           live = 1'b0;
  bit           select_reg = 1'b0;
  bit           buffer_valid [2];
  bit           buffer_known [2];
  logic [191:0] memory [2][SET_WORDS];
  logic [191:0] staging [SET_WORDS];
  logic [31:0]  coef [8];
  bit           coef_known = 1'b1;
  logic [15:0]  lambda = LAMBDA_RESET;
  int           framing_events = 0;
  int           invalid_events = 0;
  int           postponed_events = 0;
  bit           bist_done = 1'b0;
  bit           bist_untested = 1'b0;

  int           layer_index = 0;
  int           subcarrier = 0;
  bit           in_symbol = 1'b0;
  bit           symbol_invalid = 1'b0;
  bit           symbol_known = 1'b1;
  logic [255:0] symbols = '0;
  logic [191:0] layer_words [8];
  logic [191:0] layer_words_old [8];
  longint       symbol_start_cycle = -1000;
  longint       select_cycle = -1000;

  int           weight_count = 0;
  bit           weight_active = 1'b0;
  bit           weight_target = 1'b0;
  logic [31:0]  weight_coef [8];
  bit           weight_coef_known = 1'b1;
  longint       weight_event_cycle = -1000;
  longint       weight_last_cycle = -1000;
  longint       weight_drop_until = -1;

  int           capture_count = 0;
  realtime      capture_drop_until = -1.0;
  longint       capture_event_cycle = -1000;

  longint       error_events [2][$];
  bit           error_ambiguous [2];

  // Status requests and the points at which they may issue
  logic [63:0]  point_flags [$];
  int           point_framing [$];
  int           point_invalid [$];
  int           point_postponed [$];
  longint       point_cycle [$];
  int           request_first [$];
  int           request_last [$];
  int           requests_at_close [$];
  int           requests_open [$];
  int           issue_points [$];

  // Symbol that started just after a set's tlast
  bit           fork_open = 1'b0;
  int           fork_choice = -1;
  bit           fork_old_live = 1'b0;
  bit           fork_old_invalid = 1'b0;
  bit           fork_old_known = 1'b1;
  longint       fork_cycle = -1000;
  int           fork_tail = 0;
  longint       set_start_cycle = -1000;

  logic [255:0] expect_data [$];
  logic [255:0] expect_mask [$];
  logic [1:0]   expect_tag [$];
  int           expect_kind [$];
  longint       expect_accept [$];
  int           expect_index [$];
  bit           expect_has_alt [$];
  logic [255:0] expect_alt_data [$];
  logic [255:0] expect_alt_mask [$];

  bit           in_episode = 1'b0;
  realtime      episode_time = 0.0;
  bit           layers_since_reset = 1'b0;
  bit           output_since_reset = 1'b0;

  int           data_beats = 0;
  int           large_samples = 0;
  int           capture_stalls = 0;
  int           status_beats = 0;
  bit           measure = 1'b0;
  int           measured_beats = 0;
  realtime      first_beat_time = 0.0;
  realtime      last_beat_time = 0.0;
  int           sustained_index = -1;
  bit           last_flags_valid = 1'b0;
  logic [63:0]  last_flags = '0;
  logic [255:0] last_coef = '0;

  function automatic bit pending();
    return select_reg != live;
  endfunction

  task automatic scoreboard_reset();
    live = 1'b0;
    select_reg = 1'b0;
    buffer_valid[0] = 1'b0;
    buffer_valid[1] = 1'b0;
    buffer_known[0] = 1'b1;
    buffer_known[1] = 1'b1;
    for (int a = 0; a < 8; a++)
      coef[a] = COEF_ONE;
    coef_known = 1'b1;
    lambda = LAMBDA_RESET;
    framing_events = 0;
    invalid_events = 0;
    postponed_events = 0;
    bist_done = 1'b0;
    bist_untested = 1'b0;
    layer_index = 0;
    subcarrier = 0;
    in_symbol = 1'b0;
    weight_count = 0;
    weight_active = 1'b0;
    weight_drop_until = -1;
    weight_event_cycle = cycle;
    capture_count = 0;
    capture_drop_until = -1.0;
    capture_event_cycle = cycle;
    for (int k = 0; k < 2; k++) begin
      error_events[k].delete();
      error_ambiguous[k] = 1'b0;
    end
    expect_data.delete();
    expect_mask.delete();
    expect_tag.delete();
    expect_kind.delete();
    expect_accept.delete();
    expect_index.delete();
    expect_has_alt.delete();
    expect_alt_data.delete();
    expect_alt_mask.delete();
    fork_open = 1'b0;
    fork_choice = -1;
    requests_reset();
  endtask

  task automatic push_expect(input logic [255:0] data, input logic [255:0] mask, input logic user,
                             input logic last, input int kind, input int index, input bit has_alt = 1'b0,
                             input logic [255:0] alt_data = '0, input logic [255:0] alt_mask = '0);
    expect_data.push_back(data);
    expect_mask.push_back(mask);
    expect_tag.push_back({user, last});
    expect_kind.push_back(kind);
    expect_accept.push_back(cycle);
    expect_index.push_back(index);
    expect_has_alt.push_back(has_alt);
    expect_alt_data.push_back(alt_data);
    expect_alt_mask.push_back(alt_mask);
  endtask

  // ---------------------------------------------------------------- status requests
  // A request issues at the next subcarrier boundary, and configuration beats
  // behind it may pop first and show in its flags. Status beat 0 must match
  // the model at one of the points up to the next data beat, no earlier than
  // the point that the request before it took.
  function automatic int add_point();
    logic [63:0] flags;
    flags = '0;
    flags[0] = live;
    flags[1] = pending();
    flags[2] = buffer_valid[0];
    flags[3] = buffer_valid[1];
    flags[6] = bist_done;
    flags[7] = bist_untested;
    flags[39:24] = lambda;
    point_flags.push_back(flags);
    point_framing.push_back(framing_events);
    point_invalid.push_back(invalid_events);
    point_postponed.push_back(postponed_events);
    point_cycle.push_back(cycle);
    return point_flags.size() - 1;
  endfunction

  task automatic requests_reset();
    point_flags.delete();
    point_framing.delete();
    point_invalid.delete();
    point_postponed.delete();
    point_cycle.delete();
    request_first.delete();
    request_last.delete();
    requests_at_close.delete();
    requests_open.delete();
    issue_points.delete();
    issue_points.push_back(add_point());
  endtask

  task automatic push_request(input int request);
    logic [255:0] coefs;
    push_expect('0, '1, 1'b1, 1'b0, KIND_FLAGS, request);
    for (int a = 0; a < 8; a++)
      coefs[32*a +: 32] = coef[a];
    push_expect(coefs, coef_known ? '1 : '0, 1'b1, 1'b1, KIND_COEF, -1);
  endtask

  task automatic status_request();
    int request;
    request = request_first.size();
    request_first.push_back(-1);
    request_last.push_back(-1);
    if (layer_index != 0) begin
      requests_at_close.push_back(request);
    end else begin
      request_first[request] = add_point();
      push_request(request);
      requests_open.push_back(request);
    end
  endtask

  // closing beat taken, with and without its own framing event
  task automatic issue_at_close(input int framing_before);
    int first;
    if (requests_at_close.size() == 0)
      return;
    first = add_point();
    point_framing[first] = framing_before;
    if (framing_events != framing_before)
      void'(add_point());
    foreach (requests_at_close[n]) begin
      request_first[requests_at_close[n]] = first;
      push_request(requests_at_close[n]);
      requests_open.push_back(requests_at_close[n]);
    end
    requests_at_close.delete();
  endtask

  task automatic close_requests();
    foreach (requests_open[n])
      request_last[requests_open[n]] = point_flags.size() - 1;
    requests_open.delete();
  endtask

  // matching points carry over to the next request
  function automatic logic [255:0] status_expect(input int request, input logic [255:0] mask,
                                                 input logic [1:0] errors);
    int           first;
    int           last;
    int           matched [$];
    int           from;
    logic [255:0] word;
    logic [255:0] earliest;
    logic [255:0] hit;
    bit           computed;
    first = request_first[request];
    last = request_last[request] >= 0 ? request_last[request] : point_flags.size() - 1;
    computed = 1'b0;
    for (int j = first; j <= last; j++) begin
      foreach (issue_points[n]) begin
        from = issue_points[n];
        if (from > j)
          continue;
        word = '0;
        word[63:0] = point_flags[j];
        word[19] = point_framing[j] > point_framing[from];
        word[21:20] = errors;
        word[22] = point_invalid[j] > point_invalid[from];
        word[23] = point_postponed[j] > point_postponed[from];
        if (!computed)
          earliest = word;
        computed = 1'b1;
        if (((antenna_tdata ^ word) & mask) === '0) begin
          if (matched.size() == 0)
            hit = word;
          matched.push_back(j);
          break;
        end
      end
    end
    if (matched.size() > 0) begin
      issue_points = matched;
      return hit;
    end
    issue_points.delete();
    for (int j = first; j <= last; j++)
      issue_points.push_back(j);
    return computed ? earliest : point_flags[first];
  endfunction

  // ---------------------------------------------------------------- layer beats
  task automatic start_symbol();
    if (trace)
      $display("%0d symbol start: live %0b select %0b set active %0b target %0b", cycle, live, select_reg,
               weight_active, weight_target);
    if (fork_open)
      fail("testbench: a symbol started before the outcome of the symbol after a set's tlast was seen");
    fork_open = 1'b0;
    if (pending()) begin
      if (weight_active && weight_target == select_reg) begin
        postponed_events++;
      end else begin
        // The last word of a set that just ended may still be on its way into
        // the macros, so either buffer is a correct read here.
        if (!weight_active && weight_target == select_reg && cycle - weight_last_cycle <= SET_TAIL) begin
          fork_open = 1'b1;
          fork_choice = -1;
          fork_old_live = live;
          fork_old_invalid = !buffer_valid[live];
          fork_old_known = buffer_known[live];
          fork_cycle = cycle;
          fork_tail = int'(cycle - weight_last_cycle);
        end
        live = select_reg;
      end
    end
    symbol_invalid = !buffer_valid[live];
    symbol_known = buffer_known[live];
    if (symbol_invalid)
      invalid_events++;
    in_symbol = 1'b1;
    symbol_start_cycle = cycle;
  endtask

  // the old buffer after all: the swap was postponed
  task automatic fork_take_old();
    if (point_cycle[point_cycle.size() - 1] >= fork_cycle || set_start_cycle >= fork_cycle
        || symbol_start_cycle != fork_cycle) begin
      fail("testbench: events that depend on the buffer read came before its outcome");
      return;
    end
    live = fork_old_live;
    postponed_events++;
    invalid_events += int'(fork_old_invalid) - int'(symbol_invalid);
    symbol_invalid = fork_old_invalid;
    symbol_known = fork_old_known;
    for (int k = 0; k < 8; k++)
      layer_words[k] = layer_words_old[k];
  endtask

  function automatic logic [255:0] subcarrier_sum(input bit old);
    logic [191:0] weights;
    logic [255:0] data;
    data = '0;
    weights = '0;
    for (int a = 0; a < 8; a++) begin
      for (int k = 0; k <= layer_index; k++)
        weights[24*k +: 24] = old ? layer_words_old[k][24*a +: 24] : layer_words[k][24*a +: 24];
      data[32*a +: 32] = lane_sum(layer_index + 1, weights, symbols);
    end
    return data;
  endfunction

  task automatic close_subcarrier(input bit last, input int framing_before);
    logic [255:0] data;
    logic [255:0] mask;
    logic [255:0] old_data;
    logic [255:0] old_mask;
    int           index;
    data = '0;
    mask = '1;
    if (!symbol_invalid) begin
      data = subcarrier_sum(1'b0);
      if (!symbol_known)
        mask = '0;
    end
    index = sustained_index >= 0 ? sustained_index : -1;
    if (fork_open) begin
      old_data = '0;
      old_mask = '1;
      if (!fork_old_invalid) begin
        old_data = subcarrier_sum(1'b1);
        if (!fork_old_known)
          old_mask = '0;
      end
      push_expect(data, mask, 1'b0, last, KIND_DATA, index, 1'b1, old_data, old_mask);
    end else begin
      push_expect(data, mask, 1'b0, last, KIND_DATA, index);
    end
    issue_at_close(framing_before);
    if (sustained_index >= 0)
      sustained_index++;
    layer_index = 0;
    if (last) begin
      subcarrier = 0;
      in_symbol = 1'b0;
    end else begin
      subcarrier++;
    end
  endtask

  task automatic start_bist();
    bist_done = 1'b1;
    bist_untested = !cal_running;
    buffer_valid[0] = 1'b0;
    buffer_valid[1] = 1'b0;
    // March C- leaves zeros in every word
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < SET_WORDS; w++)
        memory[b][w] = '0;
    weight_count = 0;
    weight_active = 1'b0;
    weight_drop_until = cycle + 32;
    weight_event_cycle = cycle;
    capture_count = 0;
    capture_drop_until = $realtime + 80.0;
  endtask

  task automatic layer_beat(input logic [31:0] data, input logic user, input logic last);
    int group;
    int framing_before;
    if (user) begin
      case (data[31:28])
        OP_LAMBDA: begin
          if (trace)
            $display("%0d lambda %h", cycle, data[15:0]);
          lambda = data[15:0];
          if (lambda < 16'h6000)
            lambda = 16'h6000;
          if (lambda > 16'h8000)
            lambda = 16'h8000;
        end
        OP_SELECT: begin
          if (trace)
            $display("%0d select %0b", cycle, data[0]);
          select_reg = data[0];
          select_cycle = cycle;
        end
        OP_BIST: start_bist();
        OP_STATUS: begin
          if (trace)
            $display("%0d status request", cycle);
          status_request();
        end
        default: ;
      endcase
      if (requests_open.size() > 0 && data[31:28] inside {OP_LAMBDA, OP_SELECT, OP_BIST})
        void'(add_point());
      return;
    end
    if (layer_index == 0)
      close_requests();
    if (!in_symbol)
      start_symbol();
    group = subcarrier / GROUP_SIZE;
    if (group > GROUPS - 1)
      group = GROUPS - 1;
    layer_words[layer_index] = memory[live][8*group + layer_index];
    layer_words_old[layer_index] = memory[fork_old_live][8*group + layer_index];
    symbols[32*layer_index +: 32] = data;
    framing_before = framing_events;
    if (subcarrier >= GROUPS * GROUP_SIZE)
      framing_events++;
    if (last && layer_index != 7)
      framing_events++;
    if (last || layer_index == 7)
      close_subcarrier(last, framing_before);
    else
      layer_index++;
  endtask

  // ---------------------------------------------------------------- weight beats
  task automatic weight_beat(input logic [63:0] data, input logic last);
    int word;
    int j;
    if (cycle < weight_drop_until)
      return;
    if (weight_count == 0) begin
      set_start_cycle = cycle;
      weight_target = !live;
      for (int a = 0; a < 8; a++)
        weight_coef[a] = coef[a];
      weight_coef_known = coef_known;
      buffer_valid[weight_target] = 1'b0;
      weight_active = 1'b1;
      weight_event_cycle = cycle;
    end
    if (weight_count < SET_BEATS) begin
      word = weight_count / 4;
      j = weight_count % 4;
      staging[word][48*j +: 24] = calibrate(data[31:0], weight_coef[2*j]);
      staging[word][48*j+24 +: 24] = calibrate(data[63:32], weight_coef[2*j+1]);
    end
    if (trace && (last || weight_count == 0))
      $display("%0d weight beat %0d last %0b target %0b", cycle, weight_count, last, weight_target);
    if (last) begin
      if (weight_count == SET_BEATS - 1) begin
        for (int w = 0; w < SET_WORDS; w++)
          memory[weight_target][w] = staging[w];
        buffer_known[weight_target] = weight_coef_known;
        buffer_valid[weight_target] = 1'b1;
      end else begin
        error_events[0].push_back(cycle);
      end
      weight_active = 1'b0;
      weight_count = 0;
      weight_last_cycle = cycle;
      weight_event_cycle = cycle;
    end else begin
      weight_count++;
    end
  endtask

  // ---------------------------------------------------------------- capture words
  task automatic capture_word(input logic last);
    capture_event_cycle = cycle;
    if ($realtime < capture_drop_until)
      return;
    if (last) begin
      if (capture_count != CAPTURE_WORDS - 1)
        error_events[1].push_back(cycle);
      capture_count = 0;
    end else begin
      capture_count++;
    end
  endtask

  // ---------------------------------------------------------------- output check
  function automatic void resolve_error(input int kind, input longint accept, output bit value,
                                        output bit known);
    bit certain;
    bit recent;
    certain = 1'b0;
    recent = error_ambiguous[kind];
    foreach (error_events[kind][n]) begin
      if (error_events[kind][n] < accept - 64)
        certain = 1'b1;
      else
        recent = 1'b1;
    end
    value = certain;
    known = certain || !recent;
  endfunction

  function automatic void consume_error(input int kind, input longint accept);
    error_ambiguous[kind] = 1'b0;
    while (error_events[kind].size() > 0 && error_events[kind][0] < accept - 64)
      void'(error_events[kind].pop_front());
    if (error_events[kind].size() > 0) begin
      error_ambiguous[kind] = 1'b1;
      error_events[kind].delete();
    end
  endfunction

  task automatic check_output();
    logic [255:0] data;
    logic [255:0] mask;
    logic [1:0]   tag;
    int           kind;
    longint       accept;
    int           index;
    bit           value;
    bit           known;
    logic [1:0]   errors;
    bit           has_alt;
    logic [255:0] alt_data;
    logic [255:0] alt_mask;
    bit           new_read;
    bit           old_read;
    if (expect_data.size() == 0) begin
      fail($sformatf("unexpected antenna beat tuser %0b tlast %0b", antenna_tuser, antenna_tlast));
      return;
    end
    data = expect_data.pop_front();
    mask = expect_mask.pop_front();
    tag = expect_tag.pop_front();
    kind = expect_kind.pop_front();
    accept = expect_accept.pop_front();
    index = expect_index.pop_front();
    has_alt = expect_has_alt.pop_front();
    alt_data = expect_alt_data.pop_front();
    alt_mask = expect_alt_mask.pop_front();
    if (kind == KIND_FLAGS) begin
      if (weight_event_cycle >= accept - 64) begin
        mask[2] = 1'b0;
        mask[3] = 1'b0;
      end
      if (capture_event_cycle >= accept - 400) begin
        mask[4] = 1'b0;
        mask[5] = 1'b0;
      end
      for (int k = 0; k < 2; k++) begin
        resolve_error(k, accept, value, known);
        errors[k] = value;
        mask[20 + k] = known;
        consume_error(k, accept);
      end
      data = status_expect(index, mask, errors);
      last_flags = antenna_tdata[63:0];
      last_flags_valid = 1'b1;
      status_beats++;
    end
    if (kind == KIND_COEF) begin
      last_coef = antenna_tdata;
      status_beats++;
    end
    if (kind == KIND_DATA && has_alt) begin
      new_read = ((antenna_tdata ^ data) & mask) === '0;
      old_read = ((antenna_tdata ^ alt_data) & alt_mask) === '0;
      if (fork_choice < 0) begin
        fork_open = 1'b0;
        if (new_read) begin
          fork_choice = 0;
        end else if (old_read) begin
          fork_choice = 1;
          fork_take_old();
        end else begin
          fork_choice = 2;
          fail($sformatf("symbol %0d cycles after a set's tlast read neither buffer: got %h, old %h, new %h",
                         fork_tail, antenna_tdata, alt_data, data));
          mask = '0;
        end
      end
      if (fork_choice == 1) begin
        data = alt_data;
        mask = alt_mask;
      end
    end
    if (kind == KIND_DATA) begin
      data_beats++;
      for (int k = 0; k < 16; k++)
        if (antenna_tdata[16*k+15 -: 3] != 3'b000 && antenna_tdata[16*k+15 -: 3] != 3'b111)
          large_samples++;
      if (measure) begin
        if (measured_beats == 0)
          first_beat_time = $realtime;
        last_beat_time = $realtime;
        measured_beats++;
      end
      if (index >= 0 && antenna_tdata !== sus_expect[index])
        fail($sformatf("sustained beat %0d differs from the model file", index));
    end
    if ({antenna_tuser, antenna_tlast} !== tag)
      fail($sformatf("antenna tuser/tlast %0b%0b, expected %0b%0b (kind %0d)",
                     antenna_tuser, antenna_tlast, tag[1], tag[0], kind));
    if (((antenna_tdata ^ data) & mask) !== '0)
      fail($sformatf("antenna data kind %0d: got %h expected %h mask %h", kind, antenna_tdata, data, mask));
  endtask

  // ---------------------------------------------------------------- drivers
  logic [33:0] layer_queue [$];
  logic [64:0] weight_queue [$];
  logic [32:0] capture_queue [$];
  bit          trace = 1'b0;
  bit          auto_symbols = 1'b0;
  int          layer_gap = 0;
  int          weight_gap = 0;
  int          capture_gap = 0;
  int          ready_pct = 100;
  bit          allow_first_pending = 1'b0;
  bit          layer_hold = 1'b0;
  bit          weight_hold = 1'b0;
  bit          capture_hold = 1'b0;
  longint      progress_cycle = 0;
  longint      layer_accept_cycle = 0;
  longint      cycle_limit = 4000000;

  // Layer beats timed against a weight tlast: a SELECT and the first data
  // beat behind it are each taken a set number of cycles after the tlast.
  bit          timed = 1'b0;
  int          timed_select_at = 2;
  int          timed_data_at = 4;
  longint      timed_tlast = -1;
  longint      seen_tlast = -1;
  longint      seen_select = -1;
  longint      seen_data = -1;

  function automatic bit chance(input int gap);
    return ($urandom % 100) >= gap;
  endfunction

  function automatic bit is_select(input logic [33:0] beat);
    return beat[33] && beat[31:28] == OP_SELECT;
  endfunction

  function automatic bit starts_symbol(input logic [33:0] beat);
    return !beat[33] && !in_symbol;
  endfunction

  function automatic bit layer_allowed(input logic [33:0] beat);
    if (is_select(beat) && weight_tvalid && weight_count == 0)
      return 1'b0;
    if (starts_symbol(beat) && pending()) begin
      if (cycle - weight_last_cycle < 64)
        return 1'b0;
      if (weight_tvalid && weight_tlast)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit weight_allowed(input logic [64:0] beat);
    if (weight_count == 0 || cycle < weight_drop_until + 8) begin
      if (cycle - select_cycle < 16)
        return 1'b0;
      if (layer_tvalid && is_select({layer_tuser, layer_tlast, layer_tdata}))
        return 1'b0;
      if (pending() && !allow_first_pending)
        return 1'b0;
    end
    if (beat[64] && !timed) begin
      if (layer_tvalid && starts_symbol({layer_tuser, layer_tlast, layer_tdata}) && pending())
        return 1'b0;
      if (cycle - symbol_start_cycle < 16)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // core clock domain: monitors, checks and drivers
  always @(posedge core_clk) begin
    logic [33:0] layer_next;
    logic [64:0] weight_next;
    bit          layer_accept;
    bit          weight_accept;
    bit          output_accept;
    cycle = cycle + 1;
    layer_accept = layer_tvalid && layer_tready;
    weight_accept = weight_tvalid && weight_tready;
    output_accept = antenna_tvalid && antenna_tready;

    // reset episodes
    if (!core_rst_n || !cal_rst_n) begin
      if (!in_episode) begin
        in_episode = 1'b1;
        episode_time = $realtime;
      end
    end else if (in_episode) begin
      in_episode = 1'b0;
      started = 1'b1;
      layers_since_reset = 1'b0;
      output_since_reset = 1'b0;
      scoreboard_reset();
    end
    if (in_episode && started && $realtime - episode_time > 20.0) begin
      if (layer_accept || weight_accept)
        fail("core port accepted a transfer in reset");
      if (antenna_tvalid !== 1'b0)
        fail("antenna_tvalid high in reset");
      if (antenna_tuser !== 1'b0 || antenna_tlast !== 1'b0)
        fail($sformatf("antenna tuser/tlast %b%b in reset", antenna_tuser, antenna_tlast));
    end

    // outputs idle and known from reset until the first beat
    if (started && !in_episode) begin
      if (!layers_since_reset && antenna_tvalid !== 1'b0)
        fail("antenna beat before any layer beat since reset");
      if (antenna_tvalid === 1'b1)
        output_since_reset = 1'b1;
      else if (!output_since_reset && (antenna_tuser !== 1'b0 || antenna_tlast !== 1'b0))
        fail($sformatf("antenna tuser/tlast %b%b before the first beat since reset", antenna_tuser, antenna_tlast));
      if (layer_accept)
        layers_since_reset = 1'b1;
    end

    // first weight beat held off while a select is pending
    if (started && !in_episode && weight_accept && weight_count == 0 && pending()
        && cycle - select_cycle > 16 && cycle >= weight_drop_until)
      fail("first weight beat accepted while a select is pending");

    // scoreboard updates, weight before layer
    if (timed && weight_accept && weight_tlast)
      seen_tlast = cycle;
    if (timed && layer_accept) begin
      if (layer_tuser) begin
        seen_select = cycle;
      end else begin
        seen_data = cycle;
        timed = 1'b0;
      end
    end
    if (weight_accept) begin
      weight_beat(weight_tdata, weight_tlast);
      void'(weight_queue.pop_front());
      progress_cycle = cycle;
    end
    if (layer_accept) begin
      layer_beat(layer_tdata, layer_tuser, layer_tlast);
      void'(layer_queue.pop_front());
      progress_cycle = cycle;
      layer_accept_cycle = cycle;
    end
    if (output_accept && started) begin
      check_output();
      progress_cycle = cycle;
    end

    // Beat 2206 goes on the port now and the tlast next, each taken at the
    // following edge, because neither opens a word.
    if (timed && timed_tlast < 0 && (!weight_tvalid || weight_tready) && weight_queue.size() == 2
        && !weight_hold)
      timed_tlast = cycle + 2;

    // layer driver
    if (timed) begin
      if (!layer_tvalid || layer_tready) begin
        if (layer_queue.size() > 0 && timed_tlast >= 0
            && cycle + 1 == timed_tlast + (layer_queue[0][33] ? timed_select_at : timed_data_at)) begin
          layer_next = layer_queue[0];
          layer_tvalid <= 1'b1;
          layer_tuser <= layer_next[33];
          layer_tlast <= layer_next[32];
          layer_tdata <= layer_next[31:0];
        end else begin
          layer_tvalid <= 1'b0;
        end
      end
    end else if (!layer_tvalid || layer_tready) begin
      if (layer_queue.size() > 0 && !layer_hold && chance(layer_gap) && layer_allowed(layer_queue[0])) begin
        layer_next = layer_queue[0];
        layer_tvalid <= 1'b1;
        layer_tuser <= layer_next[33];
        layer_tlast <= layer_next[32];
        layer_tdata <= layer_next[31:0];
      end else begin
        layer_tvalid <= 1'b0;
      end
    end

    // weight driver
    if (!weight_tvalid || weight_tready) begin
      if (weight_queue.size() > 0 && !weight_hold && chance(weight_gap) && weight_allowed(weight_queue[0])) begin
        weight_next = weight_queue[0];
        weight_tvalid <= 1'b1;
        weight_tlast <= weight_next[64];
        weight_tdata <= weight_next[63:0];
      end else begin
        weight_tvalid <= 1'b0;
      end
    end

    antenna_tready <= chance(100 - ready_pct);

    // watchdog
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit");
      $display("BENCH FAIL");
      $finish;
    end
    if ((layer_queue.size() > 0 || weight_queue.size() > 0 || capture_queue.size() > 0
         || expect_data.size() > 0) && cycle - progress_cycle > 60000 && !in_episode) begin
      fail("watchdog: no transfer for 60000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // calibration clock domain: capture driver and monitor
  always @(posedge cal_clk) begin
    logic [32:0] capture_next;
    bit          capture_accept;
    capture_accept = capture_tvalid && capture_tready;
    if (capture_tvalid && !capture_tready && !in_episode)
      capture_stalls++;
    if (in_episode && started && $realtime - episode_time > 20.0 && capture_accept)
      fail("capture port accepted a transfer in reset");
    if (capture_accept) begin
      capture_word(capture_tlast);
      void'(capture_queue.pop_front());
      progress_cycle = cycle;
    end
    if (!capture_tvalid || capture_tready) begin
      if (capture_queue.size() > 0 && !capture_hold && chance(capture_gap)) begin
        capture_next = capture_queue[0];
        capture_tvalid <= 1'b1;
        capture_tlast <= capture_next[32];
        capture_tdata <= {32'h0, capture_next[31:0]};
      end else begin
        capture_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- stimulus helpers
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain(input int extra = 200);
    do begin
      @(posedge core_clk);
      if (auto_symbols && pending() && weight_count == 0 && weight_queue.size() > 0
          && layer_queue.size() == 0 && !layer_tvalid)
        symbol(1, 0, 32768);
    end while (layer_queue.size() > 0 || weight_queue.size() > 0 || capture_queue.size() > 0
           || expect_data.size() > 0 || layer_tvalid || weight_tvalid || capture_tvalid);
    cycles(extra);
    if (expect_data.size() > 0)
      fail("output beats missing after drain");
  endtask

  task automatic reset_pulse(input bit core, input bit cal, input real width);
    if (core)
      core_rst_n = 1'b0;
    if (cal)
      cal_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    cal_rst_n = 1'b1;
  endtask

  task automatic config_beat(input logic [3:0] opcode, input logic [27:0] value);
    layer_queue.push_back({1'b1, 1'b0, opcode, value});
  endtask

  function automatic logic [31:0] random_symbol(input int scale);
    logic [15:0] i;
    logic [15:0] q;
    if (scale >= 32768) begin
      i = 16'($urandom);
      q = 16'($urandom);
    end else begin
      i = 16'(int'($urandom % (2 * scale + 1)) - scale);
      q = 16'(int'($urandom % (2 * scale + 1)) - scale);
    end
    return {q, i};
  endfunction

  // subcarriers full subcarriers, then a last one of last_layers layers (0: none)
  task automatic symbol(input int count, input int last_layers, input int scale, input int config_pct = 0);
    int total;
    int n;
    total = 8 * count + last_layers;
    n = 0;
    for (int s = 0; s < count + (last_layers > 0 ? 1 : 0); s++) begin
      for (int l = 0; l < 8; l++) begin
        if (n == total)
          break;
        if (config_pct > 0 && ($urandom % 100) < config_pct) begin
          case ($urandom % 4)
            0: config_beat(OP_LAMBDA, 28'($urandom));
            1: config_beat(4'h0 + 4'(($urandom % 2) * 4'h9), 28'($urandom));
            2: if (l == 0) config_beat(OP_STATUS, 28'h0);
            default: config_beat(4'hF, 28'($urandom));
          endcase
        end
        n++;
        layer_queue.push_back({1'b0, 1'(n == total), random_symbol(scale)});
      end
    end
  endtask

  task automatic weight_set(input int beats, input bit with_last, input int scale);
    for (int b = 0; b < beats; b++)
      weight_queue.push_back({1'(with_last && b == beats - 1), random_symbol(scale), random_symbol(scale)});
  endtask

  task automatic capture_identity(input int words);
    logic [31:0] x;
    for (int w = 0; w < words; w++) begin
      if (w % 2 == 0)
        x = random_symbol(32768);
      capture_queue.push_back({1'(w == words - 1), x});
    end
  endtask

  task automatic capture_other(input int words);
    logic [31:0] x;
    for (int w = 0; w < words; w++) begin
      x = random_symbol(32768);
      if (w % 2 == 1)
        x = {x[31:16], 16'h1000};
      capture_queue.push_back({1'(w == words - 1), x});
    end
  endtask

  task automatic capture_rls_set(input int index);
    for (int w = 0; w < CAPTURE_WORDS; w++)
      capture_queue.push_back({1'(w == CAPTURE_WORDS - 1), rls_captures[CAPTURE_WORDS*index + w]});
  endtask

  task automatic capture_virus_set(input int index);
    for (int w = 0; w < CAPTURE_WORDS; w++)
      capture_queue.push_back({1'(w == CAPTURE_WORDS - 1), vir_captures[CAPTURE_WORDS*index + w]});
  endtask

  task automatic set_coef(input logic [255:0] value);
    for (int a = 0; a < 8; a++)
      coef[a] = value[32*a +: 32];
    coef_known = 1'b1;
  endtask

  task automatic status();
    config_beat(OP_STATUS, 28'h0);
    do
      @(posedge core_clk);
    while (layer_queue.size() > 0 || layer_tvalid || expect_data.size() > 0);
    cycles(20);
  endtask

  task automatic expect_flag(input int bit_index, input bit value, input string what);
    if (!last_flags_valid)
      fail({"no status read for ", what});
    else if (last_flags[bit_index] !== value)
      fail($sformatf("status bit %0d (%s) is %0b, expected %0b", bit_index, what, last_flags[bit_index], value));
  endtask

  task automatic start(input int width_ns = 100);
    cal_running = 1'b1;
    core_rst_n = 1'b0;
    cal_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
    cal_rst_n = 1'b1;
    cycles(20);
  endtask

  // preload buffer !live with a random set and make it live
  task automatic load_and_select(input int scale);
    weight_set(SET_BEATS, 1'b1, scale);
    drain(100);
    config_beat(OP_SELECT, {27'h0, !live});
  endtask

  // ---------------------------------------------------------------- sustained
  task automatic run_sustained();
    start();
    for (int b = 0; b < SET_BEATS; b++)
      weight_queue.push_back({1'(b == SET_BEATS - 1), sus_weights[b]});
    drain(100);
    config_beat(OP_SELECT, 28'h1);
    drain(20);
    sustained_index = 0;
    measure = 1'b1;
    for (int n = 0; n < 8 * FULL_SYMBOL; n++)
      layer_queue.push_back({1'b0, 1'(n == 8 * FULL_SYMBOL - 1), sus_layers[n]});
    drain(20);
    measure = 1'b0;
    sustained_index = -1;
    status();
    expect_flag(0, 1'b1, "live buffer 1");
    expect_flag(3, 1'b1, "buffer 1 valid");
    expect_flag(22, 1'b0, "invalid-buffer read");
    if (measured_beats != FULL_SYMBOL)
      fail($sformatf("measured %0d beats", measured_beats));
    else
      $display("FIGURE subcarriers_per_us %0.3f",
               real'(measured_beats) / ((last_beat_time - first_beat_time) / 1000.0));
  endtask

  // ---------------------------------------------------------------- virus
  // calibrated weights must stay near full scale, so the lanes keep toggling
  task automatic check_weight_scale(input bit buffer);
    longint total;
    total = 0;
    for (int w = 0; w < SET_WORDS; w++)
      for (int k = 0; k < 16; k++)
        total += longint'($signed(memory[buffer][w][12*k +: 12])) * longint'($signed(memory[buffer][w][12*k +: 12]));
    if (total / (SET_WORDS * 16) < 600 * 600)
      fail($sformatf("calibrated weights too small: mean square %0d", total / (SET_WORDS * 16)));
  endtask

  task automatic run_virus();
    realtime window_start;
    start();
    load_and_select(32768);
    drain(20);

    // reads, writes and replay together
    window_start = $realtime;
    $display("FIGURE virus_start_ns %0.1f", window_start);
    coef_known = 1'b0;
    symbol(FULL_SYMBOL, 0, 32768);
    for (int s = 0; s < 12; s++)
      weight_set(SET_BEATS, 1'b1, 32768);
    for (int s = 0; s < VIRUS_SETS; s++)
      capture_virus_set(s);
    drain(400);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    if (large_samples < 4 * data_beats)
      fail($sformatf("antenna samples not full scale: %0d of %0d large", large_samples, 16 * data_beats));

    // coefficients against the model, then both buffers read in full
    set_coef(vir_expect[VIRUS_SETS-1]);
    status();
    weight_set(SET_BEATS, 1'b1, 32768);
    drain(100);
    check_weight_scale(!live);
    config_beat(OP_SELECT, {27'h0, !live});
    symbol(FULL_SYMBOL + 44, 3, 32768);
    drain(20);
    status();
    expect_flag(19, 1'b1, "framing error from group saturation");
    expect_flag(0, 1'b0, "live buffer 0");
  endtask

  // ---------------------------------------------------------------- random
  task automatic run_random();
    int choice;
    start();
    layer_gap = 30;
    weight_gap = 30;
    capture_gap = 30;
    ready_pct = 70;
    auto_symbols = 1'b1;
    for (int step = 0; step < 60; step++) begin
      choice = $urandom % 12;
      case (choice)
        0, 1: weight_set(SET_BEATS, 1'b1, 32768);
        2: weight_set(1 + $urandom % (SET_BEATS - 1), 1'b1, 32768);
        3: weight_set(SET_BEATS + 1 + $urandom % 20, 1'b1, 32768);
        4, 5: symbol($urandom % 120, $urandom % 8, 32768, 10);
        6: symbol(1 + $urandom % 60, 0, 32768, 0);
        7: capture_identity(CAPTURE_WORDS);
        8: capture_other(1 + $urandom % (CAPTURE_WORDS - 1));
        9: capture_other(CAPTURE_WORDS + 1 + $urandom % 8);
        10: config_beat(OP_SELECT, 28'($urandom % 2));
        default: config_beat(OP_STATUS, 28'h0);
      endcase
      if (step % 10 == 9) begin
        // select needs a symbol boundary before another select
        symbol(4, 0, 32768, 0);
        drain(300);
        status();
      end
      if (step % 3 == 2)
        cycles($urandom % 600);
    end
    drain(300);
    status();
    layer_gap = 0;
    weight_gap = 0;
    capture_gap = 0;
    ready_pct = 100;
  endtask

  // ---------------------------------------------------------------- swap
  task automatic run_swap();
    start();

    // no weights yet: zeros and an invalid-buffer read
    symbol(10, 0, 32768);
    drain(20);
    status();
    expect_flag(22, 1'b1, "invalid-buffer read");

    // set A into buffer 1, then the select before set B
    weight_set(SET_BEATS, 1'b1, 32768);
    drain(100);
    config_beat(OP_STATUS, 28'h0);
    config_beat(OP_SELECT, 28'h1);
    drain(40);
    expect_flag(1, 1'b0, "no select pending before the SELECT beat");
    allow_first_pending = 1'b1;
    weight_set(SET_BEATS, 1'b1, 32768);
    cycles(300);
    if (weight_count != 0 || weight_queue.size() != SET_BEATS)
      fail("weight set started while a select was pending");
    status();
    expect_flag(1, 1'b1, "select pending");
    expect_flag(3, 1'b1, "buffer 1 valid");
    symbol(60, 0, 32768);
    drain(100);
    allow_first_pending = 1'b0;
    status();
    expect_flag(0, 1'b1, "live buffer 1");
    expect_flag(2, 1'b1, "buffer 0 valid after set B");

    // set C in flight, then the select: postponed swap
    weight_set(SET_BEATS, 1'b1, 32768);
    cycles(500);
    config_beat(OP_SELECT, 28'h0);
    symbol(20, 0, 32768);
    cycles(200);
    if (!weight_active)
      fail("set C no longer in flight");
    drain(20);
    status();
    expect_flag(23, 1'b1, "swap postponed");
    expect_flag(0, 1'b1, "live buffer still 1");
    expect_flag(1, 1'b1, "select still pending");
    symbol(20, 0, 32768);
    drain(20);
    status();
    expect_flag(0, 1'b0, "live buffer 0 after set C");
    expect_flag(23, 1'b0, "no second postponed swap");

    // select right after a weight tlast, then after a layer tlast back to back
    weight_set(SET_BEATS, 1'b1, 32768);
    do
      @(posedge core_clk);
    while (weight_queue.size() > 0);
    config_beat(OP_SELECT, 28'h1);
    symbol(50, 0, 32768);
    config_beat(OP_SELECT, 28'h0);
    symbol(50, 5, 32768);
    symbol(49, 0, 32768);
    drain(20);
    status();
    expect_flag(0, 1'b0, "live buffer 0 at the end");
    expect_flag(19, 1'b1, "framing error from the partial subcarrier");
    expect_flag(23, 1'b0, "no postponed swap");
  endtask

  // ---------------------------------------------------------------- framing
  task automatic run_framing();
    start();
    load_and_select(32768);

    // tlast at every layer count, one-layer symbols under back-pressure
    for (int layers = 1; layers <= 8; layers++)
      symbol(2 + layers, layers % 8, 32768);
    status();
    expect_flag(19, 1'b1, "framing error after partial subcarriers");
    symbol(30, 0, 32768);
    status();
    expect_flag(19, 1'b0, "framing error cleared by the read");
    ready_pct = 15;
    for (int n = 0; n < 40; n++)
      symbol(0, 1, 32768);
    symbol(40, 0, 32768);
    drain(20);
    ready_pct = 100;

    // one-layer symbols read bank 0 back to back while a set is written
    weight_set(SET_BEATS, 1'b1, 32768);
    for (int n = 0; n < 2400; n++)
      symbol(0, 1 + (n / 800), 32768);
    drain(100);
    status();
    expect_flag(2, 1'b1, "set written against bank 0 reads");

    // weight sets one beat short, one beat long, single beat, good
    weight_set(SET_BEATS - 1, 1'b1, 32768);
    drain(100);
    status();
    expect_flag(20, 1'b1, "short weight set");
    expect_flag(2, 1'b0, "short set leaves its buffer invalid");
    weight_set(SET_BEATS + 1, 1'b1, 32768);
    drain(100);
    status();
    expect_flag(20, 1'b1, "long weight set");
    symbol(60, 0, 32768);
    weight_set(1, 1'b1, 32768);
    weight_set(SET_BEATS, 1'b1, 32768);
    drain(100);
    status();
    expect_flag(20, 1'b1, "single-beat weight set");
    expect_flag(2, 1'b1, "good set after bad ones");
    status();
    expect_flag(20, 1'b0, "weight error cleared by the read");

    // capture sets one word short, one word long, single word, good
    capture_other(CAPTURE_WORDS - 1);
    drain(300);
    status();
    expect_flag(21, 1'b1, "short capture set");
    capture_other(CAPTURE_WORDS + 1);
    capture_other(1);
    capture_identity(CAPTURE_WORDS);
    drain(300);
    status();
    expect_flag(21, 1'b1, "long capture set");
    status();
    expect_flag(21, 1'b0, "capture error cleared by the read");

    // lambda clamps, ignored opcodes, back-to-back status requests
    config_beat(OP_LAMBDA, 28'h0000000);
    status();
    config_beat(OP_LAMBDA, 28'hFFF8001);
    status();
    config_beat(OP_LAMBDA, 28'h0007000);
    status();
    for (int opcode = 5; opcode < 16; opcode++)
      config_beat(4'(opcode), 28'hFFFFFFF);
    config_beat(4'h0, 28'h0000001);
    config_beat(OP_STATUS, 28'h0);
    config_beat(OP_STATUS, 28'h0);
    config_beat(OP_STATUS, 28'h0);
    status();
    if (last_flags[39:24] !== 16'h7000)
      fail("lambda after ignored opcodes");
    symbol(20, 0, 32768);
    drain(20);
  endtask

  // ---------------------------------------------------------------- rls
  task automatic run_rls();
    int step;
    start();
    step = 0;
    while (step < RLS_STEPS) begin
      config_beat(OP_LAMBDA, {12'h0, rls_lambda[step]});
      drain(20);
      coef_known = 1'b0;
      if (rls_lambda[step] == 16'hFFFF) begin
        // back-to-back sets on a slowed core clock, so both halves fill and capture_tready falls
        core_period = 6.0;
        while (step < RLS_STEPS && rls_lambda[step] == 16'hFFFF) begin
          capture_rls_set(step);
          step++;
        end
        do
          @(posedge cal_clk);
        while (capture_queue.size() > 0 || capture_tvalid);
        core_period = default_period;
      end else begin
        capture_rls_set(step);
        step++;
      end
      drain(400);
      set_coef(rls_expect[step-1]);
      status();
    end

    if (capture_stalls < 64)
      fail($sformatf("capture_tready never held off a full buffer (%0d stalls)", capture_stalls));

    // calibration with the converged coefficients
    load_and_select(32768);
    symbol(300, 6, 32768);
    drain(20);
  endtask

  // ---------------------------------------------------------------- bist
  task automatic run_bist();
    start();
    load_and_select(32768);
    symbol(30, 0, 32768);
    drain(20);

    // idle BIST
    config_beat(OP_BIST, 28'h0);
    status();
    expect_flag(6, 1'b1, "bist done");
    expect_flag(7, 1'b0, "capture buffer tested");
    if (last_flags[18:8] !== '0)
      fail($sformatf("bist fail bits %h", last_flags[18:8]));
    symbol(10, 0, 32768);
    drain(20);
    status();
    expect_flag(22, 1'b1, "invalid-buffer read after BIST");

    // BIST in mid-traffic, partners continue their sets
    load_and_select(32768);
    symbol(20, 0, 32768);
    drain(20);
    weight_set(SET_BEATS, 1'b1, 32768);
    capture_identity(CAPTURE_WORDS);
    capture_identity(CAPTURE_WORDS);
    symbol(100, 0, 32768);
    do
      @(posedge core_clk);
    while (weight_queue.size() > 1000 || layer_queue.size() > 0);
    config_beat(OP_BIST, 28'h0);
    symbol(10, 0, 32768);
    drain(300);
    status();
    expect_flag(6, 1'b1, "bist done");
    expect_flag(20, 1'b1, "weight set error after BIST");
    expect_flag(2, 1'b0, "buffer 0 invalid after BIST");
    expect_flag(3, 1'b0, "buffer 1 invalid after BIST");

    // BIST with cal_clk stopped
    cal_running = 1'b0;
    cycles(20);
    config_beat(OP_BIST, 28'h0);
    status();
    expect_flag(7, 1'b1, "capture buffer untested");
    expect_flag(18, 1'b0, "capture buffer not failed");
    cal_running = 1'b1;
    cycles(20);
    capture_identity(CAPTURE_WORDS);
    load_and_select(32768);
    symbol(20, 0, 32768);
    drain(300);
    status();
    expect_flag(21, 1'b0, "no capture error");

    // a good BIST clears the untested flag
    config_beat(OP_BIST, 28'h0);
    status();
    expect_flag(7, 1'b0, "capture buffer tested again");

    // cal_clk stops while the BIST writes the capture buffer
    for (int delay = 40; delay <= 640; delay += 300) begin
      config_beat(OP_BIST, 28'h0);
      do
        @(posedge core_clk);
      while (layer_queue.size() > 0 || layer_tvalid);
      cycles(delay);
      cal_running = 1'b0;
      bist_untested = 1'b1;
      status();
      expect_flag(6, 1'b1, "bist done after cal_clk stopped");
      expect_flag(7, 1'b1, "capture buffer untested after cal_clk stopped");
      expect_flag(18, 1'b0, "capture buffer not failed after cal_clk stopped");
      cal_running = 1'b1;
      cycles(100);
    end
    config_beat(OP_BIST, 28'h0);
    status();
    expect_flag(7, 1'b0, "capture buffer tested after cal_clk restarted");
    capture_identity(CAPTURE_WORDS);
    load_and_select(32768);
    symbol(20, 0, 32768);
    drain(300);
    status();
    expect_flag(21, 1'b0, "captures after cal_clk restarted");
  endtask

  // ---------------------------------------------------------------- reset
  // one long capture set: never replayed, so the coefficients keep their reset state
  task automatic traffic(input int scale);
    weight_set(SET_BEATS, 1'b1, scale);
    capture_identity(800);
    symbol(200, 0, scale);
  endtask

  task automatic run_reset();
    int stall;
    // from the power-up state, both resets at the minimum length
    cal_running = 1'b1;
    fork
      reset_pulse(1'b1, 1'b1, 40.0);
    join_none
    #(25.0);
    config_beat(OP_STATUS, 28'h0);
    #(15.0);
    drain(20);
    expect_flag(2, 1'b0, "buffer 0 invalid after reset");
    if (last_flags[39:24] !== LAMBDA_RESET)
      fail("lambda reset value");
    if (last_coef[31:0] !== COEF_ONE)
      fail("coefficient reset value");

    // each reset alone and both together in mid-traffic
    ready_pct = 80;
    for (int kind = 1; kind <= 3; kind++) begin
      load_and_select(32768);
      drain(20);
      traffic(32768);
      do
        @(posedge core_clk);
      while (weight_queue.size() > 1300);
      cycles($urandom % 40);
      #(0.13 * kind);
      reset_pulse(kind[0], kind[1], 40.0);
      drain(300);
      status();
      expect_flag(20, 1'b1, "weight set error after the partner continued");
      expect_flag(2, 1'b0, "buffer 0 invalid");
      expect_flag(3, 1'b0, "buffer 1 invalid");
      coef_known = 1'b0;
      capture_rls_set(0);
      drain(400);
      set_coef(rls_expect[0]);
      status();
    end
    ready_pct = 100;

    // reset start swept over the capture handover and replay
    for (int offset = 0; offset < 48; offset++) begin
      // The identity set moves c away from the last step's value, and the
      // pair below can leave before the reset reaches the core domain.
      coef_known = 1'b0;
      capture_identity(CAPTURE_WORDS);
      do
        @(posedge cal_clk);
      while (capture_queue.size() > 0 || capture_tvalid);
      repeat (offset) @(posedge cal_clk);
      // a STATUS request in flight when the reset arrives must be lost
      config_beat(OP_STATUS, 28'h0);
      repeat (offset % 4) @(posedge core_clk);
      #(0.07 * (offset % 5));
      fork
        reset_pulse(offset % 3 != 1, offset % 3 != 0, 40.0);
      join_none
      #(25.0);
      coef_known = 1'b0;
      config_beat(OP_STATUS, 28'h0);
      capture_rls_set(0);
      weight_queue.push_back({1'b1, 64'h1});
      #(20.0);
      drain(400);
      set_coef(rls_expect[0]);
      status();
      expect_flag(21, 1'b0, "no capture error");
    end

    // reset start swept over the BIST write handshake
    for (int offset = 0; offset < 6; offset++) begin
      config_beat(OP_BIST, 28'h0);
      do
        @(posedge core_clk);
      while (layer_queue.size() > 0 || layer_tvalid);
      repeat (offset * 7 + 3) @(posedge cal_clk);
      reset_pulse(offset % 2 == 0, offset % 2 == 1 || offset % 3 == 0, 40.0);
      config_beat(OP_BIST, 28'h0);
      status();
      expect_flag(6, 1'b1, "bist done after reset");
      expect_flag(7, 1'b0, "capture buffer tested after reset");
    end

    // reset with the output FIFO full must return every credit
    ready_pct = 0;
    symbol(200, 0, 32768);
    config_beat(OP_STATUS, 28'h0);
    stall = 0;
    while (stall < 50) begin
      @(posedge core_clk);
      stall = (layer_tvalid && !layer_tready) ? stall + 1 : 0;
    end
    reset_pulse(1'b1, 1'b0, 40.0);
    ready_pct = 100;
    drain(300);
    status();
    expect_flag(2, 1'b0, "buffer 0 invalid after a reset with the FIFO full");
    ready_pct = 15;
    symbol(200, 0, 32768);
    config_beat(OP_STATUS, 28'h0);
    symbol(200, 0, 32768);
    drain(300);
    ready_pct = 100;
  endtask

  // ---------------------------------------------------------------- select after set
  // Buffer 1 live, a good set into buffer 0 at one beat a cycle, a SELECT of
  // buffer 0 just after its tlast and a one-subcarrier symbol at each offset
  task automatic run_select_after_set();
    int wait_cycles;
    start();
    load_and_select(32768);
    symbol(1, 0, 32768);
    drain(20);
    for (int offset = 0; offset <= 20; offset++) begin
      if (live != 1'b1 || pending()) begin
        config_beat(OP_SELECT, 28'h1);
        symbol(1, 0, 32768);
        drain(20);
      end
      status();
      expect_flag(0, 1'b1, "buffer 1 live before the set");
      expect_flag(1, 1'b0, "no select pending before the set");
      expect_flag(3, 1'b1, "buffer 1 valid before the set");

      // SELECT two cycles after the tlast, or one before the symbol
      timed_select_at = offset >= 3 ? 2 : offset - 1;
      timed_data_at = offset;
      timed_tlast = -1;
      seen_tlast = -1;
      seen_select = -1;
      seen_data = -1;
      fork_choice = -1;
      timed = 1'b1;
      config_beat(OP_SELECT, 28'h0);
      symbol(1, 0, 32768);
      weight_set(SET_BEATS, 1'b1, 32768);
      wait_cycles = 0;
      while (timed && wait_cycles < 4 * SET_BEATS) begin
        @(posedge core_clk);
        wait_cycles++;
      end
      if (timed) begin
        fail($sformatf("select after set, offset %0d: timed layer beats never sent", offset));
        timed = 1'b0;
      end
      drain(100);
      if (seen_tlast != timed_tlast || seen_select != seen_tlast + timed_select_at
          || seen_data != seen_tlast + timed_data_at)
        fail($sformatf("select after set, offset %0d: SELECT and data taken %0d and %0d cycles after the tlast",
                       offset, seen_select - seen_tlast, seen_data - seen_tlast));
      status();
      expect_flag(2, 1'b1, "buffer 0 valid after the set");
      expect_flag(3, 1'b1, "buffer 1 valid after the set");
      expect_flag(22, 1'b0, "no invalid-buffer read after the set");
      case (fork_choice)
        0: $display("select after set: offset %0d read the new set", offset);
        1: $display("select after set: offset %0d read the old buffer, swap postponed", offset);
        2: $display("select after set: offset %0d read neither buffer", offset);
        default: $display("select after set: offset %0d read the new set, its last word written", offset);
      endcase
    end
  endtask

  // ---------------------------------------------------------------- status pair
  // A stall fails the run and resets the DUT, so that later cases still run
  task automatic settle(input int limit, input string what, output bit ok);
    ok = 1'b1;
    layer_accept_cycle = cycle;
    while (layer_queue.size() > 0 || layer_tvalid) begin
      @(posedge core_clk);
      if (cycle - layer_accept_cycle > limit) begin
        ok = 1'b0;
        break;
      end
    end
    if (ok)
      return;
    fail($sformatf("%s: layer stream stalled, %0d beats not taken in %0d cycles (layer_tready %b)",
                   what, layer_queue.size(), limit, layer_tready));
    @(negedge core_clk);
    layer_queue.delete();
    layer_tvalid = 1'b0;
    core_rst_n = 1'b0;
    cal_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    cal_rst_n = 1'b1;
    cycles(20);
  endtask

  // Two STATUS beats inside a subcarrier, with a beat between them or none
  task automatic run_status_pair();
    string between [5];
    string what;
    bit    ok;
    between = '{"nothing", "a SELECT", "a LAMBDA", "a third STATUS", "a BIST_START"};
    start();
    for (int variant = 0; variant < 5; variant++) begin
      what = {"two STATUS beats inside a subcarrier with ", between[variant], " between them"};
      load_and_select(32768);
      symbol(2, 0, 32768);
      drain(20);

      for (int l = 0; l < 3; l++)
        layer_queue.push_back({1'b0, 1'b0, random_symbol(32768)});
      config_beat(OP_STATUS, 28'h0);
      case (variant)
        1: config_beat(OP_SELECT, {27'h0, !live});
        2: config_beat(OP_LAMBDA, 28'h0007123);
        3: config_beat(OP_STATUS, 28'h0);
        4: config_beat(OP_BIST, 28'h0);
        default: ;
      endcase
      config_beat(OP_STATUS, 28'h0);
      for (int l = 3; l < 8; l++)
        layer_queue.push_back({1'b0, 1'b0, random_symbol(32768)});
      symbol(3, 0, 32768);

      // the BIST holds the stream for about 11,000 cycles
      settle(variant == 4 ? 20000 : 2000, what, ok);
      if (!ok)
        continue;
      drain(20);
      $display("%s: %0d status beats so far", what, status_beats);
      if (variant == 1) begin
        config_beat(OP_SELECT, {27'h0, live});
        status();
        expect_flag(1, 1'b0, "select cancelled");
      end
    end
    status();
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    for (int a = 0; a < 8; a++) begin
      coef[a] = COEF_ONE;
      weight_coef[a] = COEF_ONE;
    end
    buffer_valid[0] = 1'b0;
    buffer_valid[1] = 1'b0;
    buffer_known[0] = 1'b1;
    buffer_known[1] = 1'b1;
    error_ambiguous[0] = 1'b0;
    error_ambiguous[1] = 1'b0;
    requests_reset();
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    $readmemh("tests/cases/arith_calibrate.hex", arith_cal);
    $readmemh("tests/cases/arith_lane.hex", arith_lane);
    $readmemh("tests/cases/sustained_weights.hex", sus_weights);
    $readmemh("tests/cases/sustained_layers.hex", sus_layers);
    $readmemh("tests/cases/sustained_expect.hex", sus_expect);
    $readmemh("tests/cases/rls_lambda.hex", rls_lambda);
    $readmemh("tests/cases/rls_captures.hex", rls_captures);
    $readmemh("tests/cases/rls_expect.hex", rls_expect);
    $readmemh("tests/cases/virus_captures.hex", vir_captures);
    $readmemh("tests/cases/virus_expect.hex", vir_expect);
    check_arithmetic();
    case (test)
      "sustained":        run_sustained();
      "virus":            run_virus();
      "random":           run_random();
      "swap":             run_swap();
      "rls":              run_rls();
      "framing":          run_framing();
      "bist":             run_bist();
      "reset":            run_reset();
      "select_after_set": run_select_after_set();
      "status_pair":      run_status_pair();
      default:            fail({"unknown test ", test});
    endcase
    drain(50);
    $display("test %s: %0d data beats, %0d status beats, %0d cycles", test, data_beats, status_beats, cycle);
    if (errors == 0 && data_beats > 0 && status_beats > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
