// ==============================================================================
// inr_slice_tb.sv: self-checking slice testbench
// ==============================================================================

`timescale 1ns/1ps

module inr_slice_tb;

  import inr_model_pkg::*;
  import inr_slice_tb_board::*;

`ifdef INR_WINDOW
  localparam int WINDOW = `INR_WINDOW;
`else
  localparam int WINDOW = 48;
`endif

  // -------- Clock and reset --------
  real          period_ns;
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         partner_rst = 1'b1;
  logic [2:0]   slice_index = 3'd0;

  initial begin
    period_ns = 0.64;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // -------- Device under test --------
  logic         sd_valid;
  logic         sd_ready;
  logic [123:0] sd_data;
  logic         lnk_req_valid;
  logic [95:0]  lnk_req_data;
  logic         lnk_req_credit;
  logic         lnk_rsp_valid;
  logic [511:0] lnk_rsp_data;
  logic [8:0]   lnk_rsp_tag;
  logic [1:0]   lnk_rsp_flit;
  logic         lnk_rsp_error;
  logic [7:0]   lnk_rsp_parity;
  logic         lnk_rsp_credit;
  logic         lnk_active;
  logic         wb_valid;
  logic         wb_ready;
  logic [47:0]  wb_addr;
  logic [2:0]   wb_size;
  logic [3:0]   wb_tag;
  logic         wb_error;
  logic [511:0] wb_data;
  logic [63:0]  wb_strb;
  logic         evt_drop;
  logic         evt_timeout;
  logic         evt_error;
  logic [3:0]   scan_out;

`ifdef INR_WINDOW
  inr_slice #(.WINDOW(WINDOW)) dut (
`else
  inr_slice dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_index    (slice_index),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .sd_valid       (sd_valid),
    .sd_ready       (sd_ready),
    .sd_data        (sd_data),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_data   (lnk_req_data),
    .lnk_req_credit (lnk_req_credit),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_data   (lnk_rsp_data),
    .lnk_rsp_tag    (lnk_rsp_tag),
    .lnk_rsp_flit   (lnk_rsp_flit),
    .lnk_rsp_error  (lnk_rsp_error),
    .lnk_rsp_parity (lnk_rsp_parity),
    .lnk_rsp_credit (lnk_rsp_credit),
    .lnk_active     (lnk_active),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_size        (wb_size),
    .wb_tag         (wb_tag),
    .wb_error       (wb_error),
    .wb_data        (wb_data),
    .wb_strb        (wb_strb),
    .evt_drop       (evt_drop),
    .evt_timeout    (evt_timeout),
    .evt_error      (evt_error)
  );

  // -------- Switch model --------
  logic switch_idle;
  int   switch_requests;
  int   switch_flits;

  inr_slice_tb_switch switch_model (
    .clk            (clk),
    .partner_rst    (partner_rst),
    .port           (slice_index),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_data   (lnk_req_data),
    .lnk_req_credit (lnk_req_credit),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_data   (lnk_rsp_data),
    .lnk_rsp_tag    (lnk_rsp_tag),
    .lnk_rsp_flit   (lnk_rsp_flit),
    .lnk_rsp_error  (lnk_rsp_error),
    .lnk_rsp_parity (lnk_rsp_parity),
    .lnk_rsp_credit (lnk_rsp_credit),
    .lnk_active     (lnk_active),
    .idle           (switch_idle),
    .requests       (switch_requests),
    .flits          (switch_flits)
  );

  // -------- Test settings --------
  string  test_name;
  int     ready_percent  = 100;
  int     cycle_limit    = 40000;
  bit     reset_check    = 0;
  longint last_progress  = 0;
  int     drop_events    = 0;
  int     timeout_events = 0;
  int     error_events   = 0;
  int     timeouts_expected     = 0;
  int     error_chunks_expected = 0;
  bit     check_drops    = 0;
  int     sd_stalls      = 0;
  int     timeout_stall  = 0;
  longint stall_until    = 0;
  longint last_timeout   = -1;

  // -------- Descriptor source --------
  int          send_queue [$];
  longint      src_next   = 40'h00_1000_0000;
  longint      dst_next   = 48'h0000_4000_0000;
  int          next_tag   = 0;
  logic [7:0]  src_low    = 8'd0;
  logic [5:0]  dst_low    = 6'd0;

  logic [127:0] packed_desc;

  function automatic bit tag_busy(int tag);
    foreach (descs[id])
      if (descs[id].accepted && !descs[id].completed && !descs[id].abandoned && int'(descs[id].d.tag) == tag)
        return 1;
    return 0;
  endfunction

  // Builds, registers and queues one descriptor; returns its number.
  function automatic int make_desc(int src_fmt, int dst_fmt, int length, int pattern);
    desc_t d;
    int    id;
    longint span;
    d          = '0;
    d.src_fmt  = 1'(src_fmt);
    d.dst_fmt  = 3'(dst_fmt);
    d.length   = 20'(length);
    d.tag      = 4'(next_tag);
    next_tag   = (next_tag + 1) % 16;
    d.src_base = {src_next[39:0], src_low};
    d.dst_base = {dst_next[47:6], dst_low};
    src_next   = src_next + length + urand(0, 3);
    span       = longint'(length) * result_bytes(src_fmt, dst_fmt) + longint'(length) * 4 + 64 * urand(1, 4);
    dst_next   = (dst_next + span + 63) & ~longint'(63);
    id         = add_desc(d, pattern, int'(slice_index));
    return id;
  endfunction

  function automatic void queue_desc(int id);
    seal_desc(id);
    send_queue.push_back(id);
  endfunction

  always @(posedge clk) begin
    if (sd_valid && sd_ready && rst_n) begin
      descs[send_queue[0]].accepted     = 1;
      descs[send_queue[0]].accept_cycle = cycle;
      if (descs[send_queue[0]].writes_total == 0)
        descs[send_queue[0]].completed = 1;
      void'(send_queue.pop_front());
      last_progress = cycle;
    end
    if (sd_valid && !sd_ready && rst_n)
      sd_stalls++;
    if (reset_check && sd_ready)
      fail("sd_ready high during reset");
    if (!(sd_valid && !sd_ready) || !rst_n) begin
      sd_valid <= 1'b0;
      if (send_queue.size() != 0 && !tag_busy(int'(descs[send_queue[0]].d.tag))) begin
        packed_desc = pack_desc(descs[send_queue[0]].d);
        sd_valid <= 1'b1;
        sd_data  <= packed_desc[123:0];
      end
    end
  end

  initial begin
    sd_valid = 1'b0;
    sd_data  = '0;
  end

  // -------- Write-back sink and scoreboard --------
  logic         held;
  logic [631:0] held_value;
  longint       scale_due;
  bit           scale_pending;
  expect_t      e;

  initial begin
    wb_ready      = 1'b0;
    held          = 1'b0;
    scale_pending = 0;
  end

  always @(posedge clk) begin
    if (held && (!wb_valid || {wb_addr, wb_size, wb_tag, wb_error, wb_data, wb_strb} != held_value))
      fail($sformatf("write-back changed before it was accepted: valid %0d address %h to %h, tag %0d to %0d",
                     wb_valid, held_value[631:584], wb_addr, held_value[580:577], wb_tag));
    if (wb_valid && wb_ready) begin
      if (scale_pending && write_key(wb_tag, wb_addr) != scale_due)
        fail($sformatf("scale write %h does not follow its element beat", scale_due[47:0]));
      scale_pending = 0;
      if (check_write(wb_addr, wb_size, wb_tag, wb_data, wb_strb, wb_error, 1'b1, "write-back", e)) begin
        if (e.chunk == held_chunk && !held_timed_out) begin
          held_timed_out = 1;
          $display("%0d: first write of the held chunk %0d, strobes %h", cycle, e.index, wb_strb);
        end
        if (chunks[e.chunk].first_write == 0) begin
          chunks[e.chunk].first_write = cycle;
          chunks[e.chunk].settled     = chunks[e.chunk].withheld;
          if (window_watch.exists(e.chunk))
            check_timeout_window(e.chunk);
        end
        if (descs[e.desc].writes_seen == descs[e.desc].writes_total)
          descs[e.desc].completed = 1;
        if (is_mx(int'(descs[e.desc].d.dst_fmt)) && !e.w.scale) begin
          scale_pending = 1;
          scale_due     = write_key(wb_tag, scale_base(descs[e.desc].d) +
                                    48'(e.index * blocks(int'(descs[e.desc].d.src_fmt)) + 2 * int'(e.w.beat)));
        end
      end
      last_progress = cycle;
    end
    if (wb_valid && !partner_rst && !(wb_size == 3'd6 || wb_size == 3'd1))
      fail($sformatf("write-back size %0d", wb_size));
    held       = wb_valid && !wb_ready;
    held_value = {wb_addr, wb_size, wb_tag, wb_error, wb_data, wb_strb};
    if (partner_rst) begin
      wb_ready <= 1'b0;
      held = 1'b0;
      scale_pending = 0;
    end else begin
      wb_ready <= (urand(1, 100) <= ready_percent) && cycle >= stall_until;
    end
  end

  // -------- Grant hold-back --------
  // Longest run without a grant while the switch waits for one
  int quiet_longest = 0;

  always @(posedge clk)
    if (switch_model.quiet_run > quiet_longest)
      quiet_longest = switch_model.quiet_run;

  // A stall from holdback_from can make the slice hold grants back. It has
  // stopped once the grants out cover every requested chunk without a first
  // flit, or reach the limit of 16.
  longint holdback_from  = -1;
  longint holdback_clear = -1;

  always @(posedge clk)
    if (holdback_from >= 0 && holdback_clear < 0 && cycle >= stall_until &&
        switch_model.grants_seen - switch_model.first_flits >=
          ((switch_model.unstarted_out < 16) ? switch_model.unstarted_out : 16)) begin
      holdback_clear = cycle;
      $display("%0d: grants no longer held back, stall from cycle %0d", cycle, holdback_from);
    end

  // -------- Timeout window --------
  // A watched chunk lacks flits, so its first write follows its timeout. It
  // times out 2,050 to 2,815 cycles after its request, later only by the
  // cycles that grants were held back before its first flit. The settling
  // allowance covers the flits the switch still owes at the tick, the other
  // chunks due at that tick and the 16-cycle write path.
  localparam int TIMEOUT_EARLY  = 2050;
  localparam int TIMEOUT_LATE   = 2815;
  localparam int TIMEOUT_SETTLE = 64;

  bit     window_watch [longint];
  int     window_checked = 0;
  int     window_missed  = 0;
  longint window_low     = -1;
  longint window_high    = -1;
  longint window_worst   = 0;

  function automatic void check_timeout_window(longint key);
    longint request;
    longint delay;
    longint held;
    longint limit;
    request = chunks[key].request_cycle;
    delay   = chunks[key].first_write - request;
    held    = 0;
    if (holdback_from >= 0 && (holdback_clear < 0 || request < holdback_clear))
      held = ((holdback_clear < 0) ? chunks[key].first_write : holdback_clear) -
             ((request > holdback_from) ? request : holdback_from);
    limit = TIMEOUT_LATE + held + TIMEOUT_SETTLE;
    window_checked++;

    // The first few misses are listed, the rest only counted
    if (delay < TIMEOUT_EARLY || delay > limit) begin
      window_missed++;
      if (delay - limit > window_worst)
        window_worst = delay - limit;
      if (window_missed <= 4 && delay < TIMEOUT_EARLY)
        fail($sformatf("chunk %0d requested at cycle %0d written %0d cycles later, before its timeout at %0d or later",
                       chunks[key].index, request, delay, TIMEOUT_EARLY));
      else if (window_missed <= 4)
        fail($sformatf("chunk %0d requested at cycle %0d timed out %0d cycles later, limit %0d with %0d held back",
                       chunks[key].index, request, delay, limit, held));
    end
    if (held == 0 && (window_low < 0 || delay < window_low))
      window_low = delay;
    if (held == 0 && delay > window_high)
      window_high = delay;
  endfunction

  // Every watched chunk that was requested must have been written
  function automatic void close_timeout_window();
    int missing;
    missing = 0;
    foreach (window_watch[key])
      if (chunks[key].requested && !chunks[key].aborted && chunks[key].first_write == 0)
        missing++;
    if (missing != 0)
      fail($sformatf("%0d watched chunks never timed out", missing));
    if (window_missed != 0)
      fail($sformatf("%0d of %0d watched chunks outside their timeout window, up to %0d cycles beyond it",
                     window_missed, window_checked, window_worst));
    $display("%0d watched chunks timed out, %0d to %0d cycles after their requests with no hold-back",
             window_checked, window_low, window_high);
    window_watch.delete();
    window_checked = 0;
    window_missed  = 0;
    window_low     = -1;
    window_high    = -1;
    window_worst   = 0;
  endfunction

  // -------- Events and reset checks --------
  int held_drops = 0;

  always @(posedge clk) begin
    if (evt_drop && rst_n)
      drop_events++;
    if (evt_drop && rst_n && held_first_flit >= 0 && cycle <= held_last_flit + 16)
      held_drops++;
    if (evt_timeout && rst_n) begin
      timeout_events++;
      last_timeout = cycle;
      if (timeout_stall > 0)
        stall_until = cycle + timeout_stall;
    end
    if (evt_error && rst_n)
      error_events++;
    if (reset_check && (wb_valid || lnk_req_valid || lnk_rsp_credit || lnk_active || evt_drop ||
                        evt_timeout || evt_error))
      fail("an output is active during reset");
  end

  // -------- Watchdog --------
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d writes still expected", cycle, expected_count));
      finish_bench();
    end
    if (expected_count > 0 && cycle - last_progress > 8000) begin
      fail($sformatf("watchdog: no progress for 8000 cycles, %0d writes still expected", expected_count));
      finish_bench();
    end
    if (errors >= 20)
      finish_bench();
  end

  // -------- Flit rate --------
  localparam real RATE_GOAL   = 0.995;
  localparam int  RATE_CHUNKS = 1000;

  longint rate_from    = -1;
  longint rate_to      = -1;
  int     rate_flits   = 0;

  always @(posedge clk)
    if (lnk_rsp_valid && cycle >= rate_from && cycle < rate_to)
      rate_flits++;

  // -------- Sequencing helpers --------
  task automatic finish_bench();
    if (expected_count != 0)
      fail($sformatf("%0d expected writes never arrived", expected_count));
    $display("writes checked %0d, flits sent %0d, drops sent %0d, drop events %0d, timeout events %0d, error events %0d",
             writes_checked, flits_sent, drops_sent, drop_events, timeout_events, error_events);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet();
    last_progress = cycle;
    while (send_queue.size() != 0 || expected_count != 0 || !switch_idle)
      @(posedge clk);
    wait_cycles(100);
  endtask

  // Reset pins change on the falling edge to stay clear of the sampling edge.
  task automatic start_reset(int cycles);
    @(negedge clk);
    rst_n       = 1'b0;
    partner_rst = 1'b1;
    wait_cycles(2);
    abandon_accepted();
    reset_check = 1;
    wait_cycles(cycles);
    @(negedge clk);
    reset_check = 0;
    rst_n       = 1'b1;
    partner_rst = 1'b0;
  endtask

  function automatic void settle_checks();
    int race_drops;
    race_drops = 0;
    foreach (race_outcome[key])
      if (race_outcome[key] == 2 && chunks[key].sent != 4'd0)
        race_drops++;
    if (check_drops && drop_events != drops_sent + race_drops)
      fail($sformatf("%0d drop events, %0d flits should have been dropped", drop_events, drops_sent + race_drops));
    if (check_drops && timeout_events != timeouts_expected)
      fail($sformatf("%0d timeout events, %0d expected", timeout_events, timeouts_expected));
    if (check_drops && error_events != error_chunks_expected + timeouts_expected)
      fail($sformatf("%0d chunk error events, %0d expected", error_events,
                     error_chunks_expected + timeouts_expected));
  endfunction

  // Waits until the last quarantined entry has taken its nine age steps.
  // One of them can span 511 cycles when a first flit comes in quarantine.
  localparam int QUARANTINE_WAIT = 10 * 256 + 64;

  task automatic wait_entries_free();
    wait_quiet();
    while (last_timeout >= 0 && cycle < last_timeout + QUARANTINE_WAIT)
      @(posedge clk);
  endtask

  // With every entry free, a full window of requests takes the entries in
  // ascending order. The first chunks lose flit 1, and the others carry an
  // error on flit 0, which arrives first and so is never the chunk's last.
  task automatic check_entry_order(int lost_chunks);
    int id;
    round_trip_min   = 8 * WINDOW + 100;
    round_trip_max   = 8 * WINDOW + 200;
    flit_policy      = FLITS_IN_ORDER;
    entry_order_next = 0;
    entry_order_left = WINDOW;
    id = make_desc(SRC_FP32, DST_E4M3, 8 * WINDOW, PATTERN_MIXED);
    for (int n = 0; n < WINDOW; n++)
      if (n < lost_chunks)
        fault(id, n, 4'b0010, 4'd0, 4'd0, 0, 0);
      else
        fault(id, n, 4'd0, 4'b0001, 4'd0, 0, 0);
    queue_desc(id);
    wait_quiet();
    if (entry_order_left != 0)
      fail($sformatf("%0d requests of the entry order check never came", entry_order_left));
  endtask

  // Chunk of descriptor id that this slice handles (n-th of its own)
  function automatic longint own_chunk(int id, int n);
    return longint'(chunk_source(descs[id].d, int'(slice_index) + 8 * n));
  endfunction

  // -------- Tests --------
  int pairs [12][2] = '{'{0, 0}, '{0, 1}, '{0, 2}, '{0, 3}, '{0, 4}, '{0, 5},
                        '{1, 0}, '{1, 1}, '{1, 2}, '{1, 3}, '{1, 4}, '{1, 5}};

  task automatic test_formats();
    int id;
    ready_percent   = 80;
    round_trip_min  = 10;
    round_trip_max  = 300;
    flit_policy     = FLITS_RANDOM;
    pick_policy     = PICK_RANDOM;
    interleave      = 6;
    for (int n = 0; n < 24; n++) begin
      id = make_desc(pairs[n % 12][0], pairs[n % 12][1], urand(150, 300),
                     (n >= 12) ? PATTERN_RAW : (is_mx(pairs[n % 12][1]) ? PATTERN_BLOCK : PATTERN_MIXED));
      queue_desc(id);
    end
    wait_quiet();
  endtask

  task automatic test_workload();
    int     id;
    int     order [6] = '{1, 2, 9, 8, 3, 7};
    longint first;
    round_trip_min  = 4 * WINDOW - 1;
    round_trip_max  = 4 * WINDOW - 1;
    grant_delay_max = 32;
    credit_depth    = 8;
    credit_return   = 4;
    flit_policy     = FLITS_IN_ORDER;
    pick_policy     = PICK_OLDEST;
    interleave      = 1;
    ready_percent   = 100;
    for (int n = 0; n < 20; n++) begin
      id = make_desc(pairs[order[n % 6]][0], pairs[order[n % 6]][1], 256, PATTERN_MIXED);
      queue_desc(id);
    end
    while (switch_requests == 0)
      @(posedge clk);
    first     = cycle;
    rate_from = first + 4 * WINDOW + 100;
    rate_to   = rate_from + 2000;
    wait_quiet();
    $display("round trip, request to last flit: %0d to %0d cycles", round_trip_low, round_trip_high);
    $display("FIGURE flits_per_cycle %0.4f", real'(rate_flits) / real'(rate_to - rate_from));
    check_rate(4 * WINDOW - 1);

    // Shorter round trips, even ones included
    foreach (short_trips[n])
      measure_rate(short_trips[n]);
  endtask

  int short_trips [3] = '{40, 50, 74};

  function automatic void check_rate(int round_trip);
    real rate;
    rate = real'(rate_flits) / real'(rate_to - rate_from);
    if (rate < RATE_GOAL)
      fail($sformatf("%0.4f flits per cycle at a round trip of %0d cycles, goal %0.3f", rate, round_trip, RATE_GOAL));
  endfunction

  // One descriptor of FP32 to E4M3, rated over the middle three fifths of
  // its stream at one chunk per four cycles
  task automatic measure_rate(int round_trip);
    int     id;
    int     requests;
    longint first;
    round_trip_min  = round_trip;
    round_trip_max  = round_trip;
    round_trip_low  = -1;
    round_trip_high = -1;
    requests        = switch_requests;
    id = make_desc(SRC_FP32, DST_E4M3, 8 * RATE_CHUNKS, PATTERN_MIXED);
    queue_desc(id);
    while (switch_requests == requests)
      @(posedge clk);
    first      = cycle;
    rate_flits = 0;
    rate_from  = first + 4 * RATE_CHUNKS / 5 + round_trip;
    rate_to    = first + 16 * RATE_CHUNKS / 5;
    wait_quiet();
    $display("round trip %0d to %0d cycles: %0.4f flits per cycle", round_trip_low, round_trip_high,
             real'(rate_flits) / real'(rate_to - rate_from));
    check_rate(round_trip);
  endtask

  task automatic test_mx();
    int id;
    round_trip_min  = 200;
    round_trip_max  = 200;
    grant_delay_max = 0;
    flit_policy     = FLITS_ROUNDS;
    batch_max       = 16;
    ready_percent   = 100;
    for (int n = 0; n < 6; n++) begin
      id = make_desc(SRC_FP32, (n % 2) ? DST_MXE5M2 : DST_MXE4M3, 128, PATTERN_BLOCK);
      queue_desc(id);
    end
    id = make_desc(SRC_FP32, DST_MXE5M2, 128, PATTERN_TINY);
    queue_desc(id);
    wait_quiet();
    flit_policy = FLITS_RANDOM;
    interleave  = 8;
    for (int n = 0; n < 6; n++) begin
      id = make_desc(SRC_BF16, (n % 2) ? DST_MXE4M3 : DST_MXE5M2, 128, (n < 4) ? PATTERN_BLOCK : PATTERN_RAW);
      queue_desc(id);
    end
    id = make_desc(SRC_FP32, DST_MXE4M3, 64, PATTERN_RAW);
    queue_desc(id);
    wait_quiet();
  endtask

  task automatic test_order();
    int id;
    round_trip_min  = 150;
    round_trip_max  = 150;
    grant_delay_max = 0;
    flit_policy     = FLITS_ROUNDS;
    batch_max       = 16;
    ready_percent   = 100;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 256, is_mx(pairs[n][1]) ? PATTERN_BLOCK : PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  task automatic test_addr48();
    int id;
    src_next = 40'hFE_DCBA_9876;
    dst_next = 48'hC3A5_FFFF_F000;
    src_low  = 8'hA5;
    dst_low  = 6'h2B;
    round_trip_min = 20;
    round_trip_max = 200;
    ready_percent  = 70;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], urand(100, 200), is_mx(pairs[n][1]) ? PATTERN_BLOCK : PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  task automatic test_alternate();
    int id;
    round_trip_min  = 30;
    round_trip_max  = 500;
    if (!$test$plusargs("pick="))
      pick_policy   = PICK_NEWEST;
    flit_policy     = FLITS_RANDOM;
    interleave      = 4;
    ready_percent   = 100;
    for (int n = 0; n < 16; n++) begin
      if (n % 2 == 0)
        id = make_desc(SRC_FP32, DST_E4M3, 96, PATTERN_MIXED);
      else
        id = make_desc(SRC_BF16, DST_FP32, 64, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  task automatic test_reset();
    int id;
    round_trip_min = 150;
    round_trip_max = 300;
    ready_percent  = 90;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 80, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_cycles(700);
    start_reset(24);
    round_trip_min = 20;
    for (int n = 0; n < 6; n++) begin
      id = make_desc(pairs[11 - n][0], pairs[11 - n][1], 48, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_cycles(500);
    start_reset(5);
    wait_quiet();
    for (int n = 0; n < 4; n++) begin
      id = make_desc(pairs[n * 3][0], pairs[n * 3][1], 40, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();

    // An entry left busy by a reset would time out and write within 2,815 cycles
    wait_cycles(3500);
  endtask

  // Faults on the n-th own chunk of a descriptor
  function automatic void fault(int id, int n, logic [3:0] lost, logic [3:0] error_flits,
                                logic [3:0] parity_flits, int late, bit duplicate);
    longint key;
    key = own_chunk(id, n);
    chunks[key].lost         = lost;
    chunks[key].error_flits  = error_flits;
    chunks[key].parity_flits = parity_flits;
    chunks[key].late         = late;
    chunks[key].duplicate    = duplicate;
    // A chunk that times out is counted once, as a timeout
    if (lost != 0)
      timeouts_expected++;
    else if ((error_flits | parity_flits) != 0)
      error_chunks_expected++;
  endfunction

  task automatic test_errors();
    int id;
    check_drops     = 1;
    round_trip_min  = 20;
    round_trip_max  = 400;
    junk_permille   = 20;
    ready_percent   = 60;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 128, is_mx(pairs[n][1]) ? PATTERN_BLOCK : PATTERN_MIXED);

      // Error and parity flits
      fault(id, 1, 4'd0, 4'b0010, 4'd0, 0, 0);
      fault(id, 3, 4'd0, 4'd0, 4'b0100, 0, 0);
      fault(id, 9, 4'd0, 4'b1000, 4'd0, 0, 0);
      fault(id, 11, 4'd0, 4'd0, 4'b0001, 0, 0);
      fault(id, 13, 4'd0, 4'b0001, 4'b0010, 0, 0);

      // Duplicates
      fault(id, 5, 4'd0, 4'd0, 4'd0, 0, 1);
      fault(id, 12, 4'd0, 4'd0, 4'd0, 0, 1);

      // Lost flits and lost chunks
      case (n % 3)
        0:       fault(id, 6, 4'b1000, 4'd0, 4'd0, 0, 0);
        1:       fault(id, 6, 4'b0110, 4'd0, 4'd0, 0, 0);
        default: fault(id, 6, 4'b0100, 4'd0, 4'd0, 0, 0);
      endcase
      fault(id, 14, (n % 2) ? 4'b0100 : 4'b0001, 4'd0, 4'd0, 0, 0);
      if (n % 3 == 2 || n == 10)
        fault(id, 7, 4'b1111, 4'd0, 4'd0, 0, 0);
      queue_desc(id);
    end

    // Clean traffic under back-pressure while the chunks time out, so that
    // their writes also take the drain path
    while (send_queue.size() != 0)
      @(posedge clk);
    wait_cycles(1000);
    ready_percent = 25;
    for (int n = 0; n < 8; n++) begin
      id = make_desc(pairs[(n * 5) % 12][0], pairs[(n * 5) % 12][1], 128, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
    steady_loss();
  endtask

  // Chunks lost in a stream that never pauses. FP32 to BF16 takes one
  // staging row per chunk and drains faster than the link, so no grant is
  // held back for rows and every lost chunk must time out within the bound.
  task automatic steady_loss();
    int id;

    // Fixed partner timing, one chunk at a time. A round trip of 55 puts
    // the first flit at the pins 52 cycles after the request.
    start_reset(8);
    junk_permille     = 0;
    ready_percent     = 100;
    credit_depth      = 255;
    credit_return_min = 2;
    credit_return     = 2;
    round_trip_min    = 55;
    round_trip_max    = 55;
    grant_delay_min   = 3;
    grant_delay_max   = 3;
    flit_policy       = FLITS_IN_ORDER;
    pick_policy       = PICK_OLDEST;
    interleave        = 1;
    id = make_desc(SRC_FP32, DST_BF16, 16000, PATTERN_MIXED);
    fault(id, 37, 4'b1111, 4'd0, 4'd0, 0, 0);
    window_watch[own_chunk(id, 37)] = 1;
    queue_desc(id);
    wait_quiet();

    // Random latencies and interleaved chunks
    credit_return_min = 1;
    credit_return     = 4;
    round_trip_min    = 20;
    round_trip_max    = 200;
    grant_delay_min   = 0;
    grant_delay_max   = 8;
    flit_policy       = FLITS_RANDOM;
    pick_policy       = PICK_RANDOM;
    interleave        = 4;
    id = make_desc(SRC_FP32, DST_BF16, 24000, PATTERN_MIXED);
    for (int n = 20; n < 2100; n += 400) begin
      fault(id, n, 4'b1111, 4'd0, 4'd0, 0, 0);
      window_watch[own_chunk(id, n)] = 1;
    end
    queue_desc(id);
    wait_quiet();
    close_timeout_window();
  endtask

  // Chunks lost for good keep their entries quarantined until the ticks
  // free them, while the window is full and the walker needs every entry.
  task automatic test_quarantine();
    int id;
    check_drops     = 1;
    round_trip_min  = 8;
    round_trip_max  = 40;
    grant_delay_max = 4;
    ready_percent   = 100;
    id = make_desc(SRC_FP32, DST_BF16, 64, PATTERN_MIXED);
    fault(id, 0, 4'b1111, 4'd0, 4'd0, 3900, 0);
    fault(id, 2, 4'b1110, 4'd0, 4'd0, 3950, 0);
    queue_desc(id);
    id = make_desc(SRC_BF16, DST_MXE4M3, 64, PATTERN_BLOCK);
    fault(id, 1, 4'b0100, 4'd0, 4'd0, 3800, 0);
    queue_desc(id);
    for (int n = 0; n < 90; n++) begin
      id = make_desc(SRC_FP32, (n % 2) ? DST_E4M3 : DST_BF16, 96, PATTERN_MIXED);
      if (n >= 4 && n < 16)
        fault(id, n % 12, (n % 2) ? 4'b1111 : 4'b0010, 4'd0, 4'd0, 0, 0);
      queue_desc(id);
    end
    while (send_queue.size() != 0)
      @(posedge clk);
    round_trip_min  = 150;
    round_trip_max  = 250;
    for (int n = 0; n < 70; n++) begin
      id = make_desc(SRC_BF16, (n % 2) ? DST_E5M2 : DST_BF16, 96, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
    quarantine_storm();

    // Every entry now holds a full mask. The lost chunks of the first check
    // time out among them, and the second check needs their entries back.
    wait_entries_free();
    check_entry_order(24);
    wait_entries_free();
    check_entry_order(0);
    held_through_stalls();
  endtask

  // Two descriptors whose every chunk misses flits, issued right after a
  // core reset. The switch starts chunks in request order, so entry n and
  // row n both go to the first descriptor's n-th chunk. The NoC port stalls
  // after each timeout, and all but the first few settled beats then take
  // the drain.
  task automatic quarantine_storm();
    int id;
    start_reset(8);
    round_trip_min   = 60;
    round_trip_max   = 60;
    grant_delay_max  = 0;
    pick_policy      = PICK_OLDEST;
    flit_policy      = FLITS_IN_ORDER;
    interleave       = 1;
    timeout_stall    = 400;
    entry_order_next = 0;
    entry_order_left = 24;
    id = make_desc(SRC_FP32, DST_BF16, 8 * 24, PATTERN_MIXED);
    for (int n = 0; n < 24; n++)
      fault(id, n, 4'b0010, 4'd0, 4'd0, 0, 0);
    queue_desc(id);

    // Entries 0 to 23 stay quarantined while these take 24 to 47, and the
    // chunks behind them wait for the earliest entry to come free.
    id = make_desc(SRC_FP32, DST_MXE5M2, 8 * 24, PATTERN_BLOCK);
    for (int n = 0; n < 24; n++)
      fault(id, n, 4'b0110, 4'd0, 4'd0, 0, 0);
    queue_desc(id);
    id = make_desc(SRC_FP32, DST_MXE5M2, 8 * 40, PATTERN_TINY);
    for (int n = 1; n < 40; n += 4)
      fault(id, n, 4'd0, 4'b0010, 4'd0, 0, 0);
    queue_desc(id);
    wait_quiet();
    timeout_stall = 0;
    pick_policy   = PICK_RANDOM;
    flit_policy   = FLITS_RANDOM;
    interleave    = 4;
  endtask

  // One chunk held by the switch while long write-back stalls make the slice
  // hold grants back for rows. Its flits come once its entry has been taken
  // twice more, and must be dropped as late, or, if the entry stays
  // quarantined, just inside the partner's bound of counted cycles.
  task automatic held_through_stalls();
    int     id;
    longint key;
    start_reset(8);
    junk_permille     = 0;
    ready_percent     = 100;
    credit_depth      = 255;
    credit_return_min = 2;
    credit_return     = 4;
    round_trip_min    = 8;
    round_trip_max    = 20;
    grant_delay_min   = 0;
    grant_delay_max   = 4;
    flit_policy       = FLITS_IN_ORDER;
    pick_policy       = PICK_OLDEST;
    interleave        = 1;
    timeout_stall     = 2300;
    held_timed_out    = 0;
    held_first_flit   = -1;
    held_last_flit    = -1;
    held_drops        = 0;

    // FP32 to BF16 drains faster than the link, so rows run short only while
    // the write-back stalls. The stall starts at the timeout and outlasts two
    // ticks, so grants are held back through the held entry's quarantine.
    id  = make_desc(SRC_FP32, DST_BF16, 8 * 1400, PATTERN_MIXED);
    fault(id, 40, 4'hF, 4'd0, 4'd0, 0, 0);
    key = own_chunk(id, 40);
    held_chunk = key;
    queue_desc(id);
    wait_quiet();

    if (!held_timed_out)
      fail("the held chunk never timed out");
    if (held_first_flit < 0)
      fail("the held chunk was never sent");
    else if (held_drops != 4)
      fail($sformatf("%0d of the held chunk's four flits dropped, sent at cycles %0d to %0d", held_drops,
                     held_first_flit, held_last_flit));
    held_chunk    = -1;
    timeout_stall = 0;
  endtask

  // -------- Late flits in quarantine --------
  // The switch withholds every 25th chunk of a stream until the slice has
  // timed it out. Its grant then carries flit 3 at once and the other three
  // late in the partner's bound, all to be dropped. The stall before the
  // stream makes the slice hold grants back for rows, so the counted ticks
  // run apart from the ticks from then on.
  localparam int WITHHELD_SPACING = 25;
  localparam int WITHHELD_LATE    = 3967;
  int withheld_stall = 1429;

  task automatic test_quarantine_late();
    int     id;
    int     withheld;
    int     settled;
    int     complete;
    check_drops     = 1;
    ready_percent   = 100;
    round_trip_min  = 10;
    round_trip_max  = 20;
    grant_delay_min = 0;
    grant_delay_max = 4;
    flit_policy     = FLITS_RANDOM;
    pick_policy     = PICK_RANDOM;
    interleave      = 2;

    // Rows held by a stalled write-back
    stall_until   = cycle + withheld_stall;
    quiet_longest = 0;
    id = make_desc(SRC_FP32, DST_E5M2, 8 * 600, PATTERN_MIXED);
    queue_desc(id);
    wait_quiet();
    $display("grants held back for up to %0d cycles in a row", quiet_longest);
    if (quiet_longest < 256)
      fail($sformatf("grants held back for %0d cycles in a row at most, too few to set the ticks apart",
                     quiet_longest));

    // Stream with withheld chunks
    withheld = 0;
    for (int d = 0; d < 6; d++) begin
      id = make_desc(SRC_FP32, DST_E5M2, 8 * 200, PATTERN_MIXED);
      for (int n = 0; n < 200; n++)
        if ((200 * d + n) % WITHHELD_SPACING == WITHHELD_SPACING - 1) begin
          fault(id, n, 4'hF, 4'd0, 4'd0, WITHHELD_LATE, 0);
          chunks[own_chunk(id, n)].withheld = 1;
          withheld++;
        end
      queue_desc(id);
    end
    wait_quiet();

    settled  = 0;
    complete = 0;
    foreach (chunks[key])
      if (chunks[key].withheld) begin
        if (chunks[key].settled)
          settled++;
        if (chunks[key].sent == 4'hF)
          complete++;
      end
    $display("%0d withheld chunks, %0d timed out, %0d sent in full", withheld, settled, complete);
    if (settled != withheld || complete != withheld)
      fail($sformatf("%0d withheld chunks, %0d timed out and %0d sent in full", withheld, settled, complete));
  endtask

  // -------- Timeout window --------
  // Every 23rd chunk gets one flit 2,100 to 3,000 cycles after its request
  // and never the other three. The credits keep the traffic light, so few
  // chunks are due at one tick.
  localparam int RACE_SPACING = 23;

  task automatic test_timeout_window();
    lost_flit_stream(0);
    start_reset(8);
    lost_flit_stream(urand(700, 1700));
  endtask

  task automatic lost_flit_stream(int stall);
    int         id;
    int         length;
    int         count;
    int         flit;
    longint     key;
    int         formats [3] = '{DST_BF16, DST_E4M3, DST_E5M2};
    check_drops       = 1;
    ready_percent     = 100;
    credit_depth      = 2;
    credit_return_min = 10;
    credit_return     = 30;
    round_trip_min    = 20;
    round_trip_max    = 60;
    grant_delay_min   = 0;
    grant_delay_max   = 8;
    flit_policy       = FLITS_RANDOM;
    pick_policy       = PICK_RANDOM;
    interleave        = 2;
    holdback_from     = -1;
    holdback_clear    = -1;
    if (stall > 0) begin
      holdback_from = cycle;
      stall_until   = cycle + stall;
    end

    count = 0;
    for (int d = 0; d < 12; d++) begin
      length = urand(50, 70);
      id = make_desc(SRC_FP32, formats[d % 3], 8 * length, PATTERN_MIXED);
      for (int n = 0; n < length; n++) begin
        if (count % RACE_SPACING == RACE_SPACING - 1) begin
          flit = urand(0, 3);
          key  = own_chunk(id, n);
          fault(id, n, 4'hF & ~(4'b0001 << flit), 4'd0, 4'd0, 0, 0);
          chunks[key].first_delay = urand(2100, 3000);
          window_watch[key] = 1;
        end
        count++;
      end
      queue_desc(id);
    end
    wait_quiet();
    close_timeout_window();
  endtask

  task automatic test_credits();
    int id;
    credit_delay   = 300;
    credit_depth   = 2;
    credit_return  = 40;
    round_trip_min = 10;
    round_trip_max = 60;
    ready_percent  = 100;
    for (int n = 0; n < 30; n++) begin
      id = make_desc(pairs[n % 12][0], pairs[n % 12][1], (n % 3 == 0) ? urand(1, 7) : urand(8, 24), PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
    if (sd_stalls == 0)
      fail("the descriptor queue never filled");
  endtask

  task automatic test_backpressure();
    int id;
    ready_percent  = 40;
    round_trip_min = 10;
    round_trip_max = 100;
    interleave     = 8;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 64, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  // -------- Main sequence --------
  initial begin
    int unsigned s;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "formats";
    s = 1;
    void'($value$plusargs("seed=%d", s));
    seed = s;
    void'($urandom(s));
    window      = WINDOW;

    // Debug only: +pick=N sets the switch's pick policy, +trace=P lists link
    // P, +stall=N sets the write-back stall ahead of the withheld chunks
    void'($value$plusargs("pick=%d", pick_policy));
    void'($value$plusargs("trace=%d", trace_port));
    void'($value$plusargs("stall=%d", withheld_stall));
    slice_index = 3'(s + test_name.len());
    $display("test %s seed %0d slice %0d window %0d", test_name, s, slice_index, WINDOW);

    wait_cycles(5);
    @(negedge clk);
    rst_n       = 1'b1;
    partner_rst = 1'b0;

    case (test_name)
      "formats":         begin cycle_limit = 40000;  test_formats();         end
      "workload":        begin cycle_limit = 40000;  test_workload();        end
      "mx":              begin cycle_limit = 30000;  test_mx();              end
      "order":           begin cycle_limit = 30000;  test_order();           end
      "addr48":          begin cycle_limit = 30000;  test_addr48();          end
      "alternate":       begin cycle_limit = 40000;  test_alternate();       end
      "reset":           begin cycle_limit = 30000;  test_reset();           end
      "errors":          begin cycle_limit = 60000;  test_errors();          end
      "quarantine":      begin cycle_limit = 50000;  test_quarantine();      end
      "quarantine_late": begin cycle_limit = 40000;  test_quarantine_late(); end
      "timeout_window":  begin cycle_limit = 50000;  test_timeout_window();  end
      "credits":         begin cycle_limit = 40000;  test_credits();         end
      "backpressure":    begin cycle_limit = 40000;  test_backpressure();    end
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    settle_checks();
    finish_bench();
  end

endmodule
