// ==============================================================================
// inr_top_tb.sv: self-checking top testbench
// ==============================================================================

`timescale 1ns/1ps

module inr_top_tb;

  import inr_model_pkg::*;
  import inr_slice_tb_board::*;

  localparam int WINDOW = 48;

  // -------- Clocks --------
  // The first clock is the reference; a core period given in its place is
  // taken as a tenth of the reference.
  real  ref_ns;
  logic ref_clk    = 1'b0;
  logic ring_clk   = 1'b0;
  logic scan_clk   = 1'b0;
  bit   ref_run    = 1;

  initial begin
    ref_ns = 6.4;
    void'($value$plusargs("period_ns=%f", ref_ns));
    if (ref_ns < 2.0)
      ref_ns = 10.0 * ref_ns;
    forever begin
      #(ref_ns / 2.0);
      if (ref_run)
        ref_clk = ~ref_clk;
      else
        ref_clk = 1'b0;
    end
  end

  initial forever #4.0 ring_clk = ~ring_clk;
  initial forever #2.5 scan_clk = ~scan_clk;

  // -------- Resets --------
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic partner_rst;

  assign partner_rst = !core_rst_n;

  // -------- Device under test --------
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         desc_done_valid;
  logic         desc_done_ready;
  logic [3:0]   desc_done_tag;
  logic         desc_done_error;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [35:0]  scan_out;
  logic         fwd_clk_desc;

`define INR_LINK_WIRES(p) \
  logic         lnk``p``_req_valid; \
  logic [95:0]  lnk``p``_req_data; \
  logic         lnk``p``_req_credit; \
  logic         lnk``p``_rsp_valid; \
  logic [511:0] lnk``p``_rsp_data; \
  logic [8:0]   lnk``p``_rsp_tag; \
  logic [1:0]   lnk``p``_rsp_flit; \
  logic         lnk``p``_rsp_error; \
  logic [7:0]   lnk``p``_rsp_parity; \
  logic         lnk``p``_rsp_credit; \
  logic         lnk``p``_active; \
  logic         fwd_clk_lnk``p``; \
  logic         switch``p``_idle; \
  int           switch``p``_requests; \
  int           switch``p``_flits;

`define INR_AXI_WIRES(m) \
  logic         axi``m``_awvalid; \
  logic         axi``m``_awready; \
  logic [3:0]   axi``m``_awid; \
  logic [47:0]  axi``m``_awaddr; \
  logic [7:0]   axi``m``_awlen; \
  logic [2:0]   axi``m``_awsize; \
  logic [1:0]   axi``m``_awburst; \
  logic         axi``m``_wvalid; \
  logic         axi``m``_wready; \
  logic [511:0] axi``m``_wdata; \
  logic [63:0]  axi``m``_wstrb; \
  logic         axi``m``_wlast; \
  logic         axi``m``_bvalid; \
  logic         axi``m``_bready; \
  logic [3:0]   axi``m``_bid; \
  logic [1:0]   axi``m``_bresp; \
  logic         fwd_clk_axi``m``; \
  bit           axi``m``_idle;

  `INR_LINK_WIRES(0)
  `INR_LINK_WIRES(1)
  `INR_LINK_WIRES(2)
  `INR_LINK_WIRES(3)
  `INR_LINK_WIRES(4)
  `INR_LINK_WIRES(5)
  `INR_LINK_WIRES(6)
  `INR_LINK_WIRES(7)
  `INR_AXI_WIRES(0)
  `INR_AXI_WIRES(1)
  `INR_AXI_WIRES(2)
  `INR_AXI_WIRES(3)

`define INR_LINK_PORTS(p) \
    .lnk``p``_req_valid  (lnk``p``_req_valid), \
    .lnk``p``_req_data   (lnk``p``_req_data), \
    .lnk``p``_req_credit (lnk``p``_req_credit), \
    .lnk``p``_rsp_valid  (lnk``p``_rsp_valid), \
    .lnk``p``_rsp_data   (lnk``p``_rsp_data), \
    .lnk``p``_rsp_tag    (lnk``p``_rsp_tag), \
    .lnk``p``_rsp_flit   (lnk``p``_rsp_flit), \
    .lnk``p``_rsp_error  (lnk``p``_rsp_error), \
    .lnk``p``_rsp_parity (lnk``p``_rsp_parity), \
    .lnk``p``_rsp_credit (lnk``p``_rsp_credit), \
    .lnk``p``_active     (lnk``p``_active), \
    .fwd_clk_lnk``p``    (fwd_clk_lnk``p``),

`define INR_AXI_PORTS(m) \
    .axi``m``_awvalid    (axi``m``_awvalid), \
    .axi``m``_awready    (axi``m``_awready), \
    .axi``m``_awid       (axi``m``_awid), \
    .axi``m``_awaddr     (axi``m``_awaddr), \
    .axi``m``_awlen      (axi``m``_awlen), \
    .axi``m``_awsize     (axi``m``_awsize), \
    .axi``m``_awburst    (axi``m``_awburst), \
    .axi``m``_wvalid     (axi``m``_wvalid), \
    .axi``m``_wready     (axi``m``_wready), \
    .axi``m``_wdata      (axi``m``_wdata), \
    .axi``m``_wstrb      (axi``m``_wstrb), \
    .axi``m``_wlast      (axi``m``_wlast), \
    .axi``m``_bvalid     (axi``m``_bvalid), \
    .axi``m``_bready     (axi``m``_bready), \
    .axi``m``_bid        (axi``m``_bid), \
    .axi``m``_bresp      (axi``m``_bresp), \
    .fwd_clk_axi``m``    (fwd_clk_axi``m``),

  inr_top dut (
    `INR_LINK_PORTS(0)
    `INR_LINK_PORTS(1)
    `INR_LINK_PORTS(2)
    `INR_LINK_PORTS(3)
    `INR_LINK_PORTS(4)
    `INR_LINK_PORTS(5)
    `INR_LINK_PORTS(6)
    `INR_LINK_PORTS(7)
    `INR_AXI_PORTS(0)
    `INR_AXI_PORTS(1)
    `INR_AXI_PORTS(2)
    `INR_AXI_PORTS(3)
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_done_valid (desc_done_valid),
    .desc_done_ready (desc_done_ready),
    .desc_done_tag   (desc_done_tag),
    .desc_done_error (desc_done_error),
    .fwd_clk_desc    (fwd_clk_desc),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ref_clk         (ref_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out)
  );

  // -------- Core cycle count --------
  logic clk;
  assign clk = fwd_clk_desc;

  always @(posedge clk)
    cycle <= cycle + 1;

  // -------- Switch models --------
`define INR_SWITCH(p) \
  inr_slice_tb_switch switch``p ( \
    .clk            (fwd_clk_lnk``p``), \
    .partner_rst    (partner_rst), \
    .port           (3'd``p``), \
    .lnk_req_valid  (lnk``p``_req_valid), \
    .lnk_req_data   (lnk``p``_req_data), \
    .lnk_req_credit (lnk``p``_req_credit), \
    .lnk_rsp_valid  (lnk``p``_rsp_valid), \
    .lnk_rsp_data   (lnk``p``_rsp_data), \
    .lnk_rsp_tag    (lnk``p``_rsp_tag), \
    .lnk_rsp_flit   (lnk``p``_rsp_flit), \
    .lnk_rsp_error  (lnk``p``_rsp_error), \
    .lnk_rsp_parity (lnk``p``_rsp_parity), \
    .lnk_rsp_credit (lnk``p``_rsp_credit), \
    .lnk_active     (lnk``p``_active), \
    .idle           (switch``p``_idle), \
    .requests       (switch``p``_requests), \
    .flits          (switch``p``_flits) \
  );

  `INR_SWITCH(0)
  `INR_SWITCH(1)
  `INR_SWITCH(2)
  `INR_SWITCH(3)
  `INR_SWITCH(4)
  `INR_SWITCH(5)
  `INR_SWITCH(6)
  `INR_SWITCH(7)

  // -------- AXI slaves --------
  int ready_percent  = 100;
  int error_permille = 0;
  int b_delay_max    = 0;
  bit measure        = 0;

`define INR_SLAVE(m) \
  inr_top_tb_axi slave``m ( \
    .clk            (fwd_clk_axi``m``), \
    .partner_rst    (partner_rst), \
    .master         (2'd``m``), \
    .awvalid        (axi``m``_awvalid), \
    .awready        (axi``m``_awready), \
    .awid           (axi``m``_awid), \
    .awaddr         (axi``m``_awaddr), \
    .awlen          (axi``m``_awlen), \
    .awsize         (axi``m``_awsize), \
    .awburst        (axi``m``_awburst), \
    .wvalid         (axi``m``_wvalid), \
    .wready         (axi``m``_wready), \
    .wdata          (axi``m``_wdata), \
    .wstrb          (axi``m``_wstrb), \
    .wlast          (axi``m``_wlast), \
    .bvalid         (axi``m``_bvalid), \
    .bready         (axi``m``_bready), \
    .bid            (axi``m``_bid), \
    .bresp          (axi``m``_bresp), \
    .ready_percent  (ready_percent), \
    .error_permille (error_permille), \
    .b_delay_max    (b_delay_max), \
    .measure        (measure), \
    .idle           (axi``m``_idle) \
  );

  `INR_SLAVE(0)
  `INR_SLAVE(1)
  `INR_SLAVE(2)
  `INR_SLAVE(3)

  // -------- Register ring --------
  inr_top_tb_ring ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // -------- Summary signals --------
  logic all_idle;
  int   rsp_count;
  logic [7:0] active_pins;

  assign all_idle = switch0_idle && switch1_idle && switch2_idle && switch3_idle && switch4_idle &&
                    switch5_idle && switch6_idle && switch7_idle && axi0_idle && axi1_idle &&
                    axi2_idle && axi3_idle;
  assign rsp_count = int'(lnk0_rsp_valid) + int'(lnk1_rsp_valid) + int'(lnk2_rsp_valid) +
                     int'(lnk3_rsp_valid) + int'(lnk4_rsp_valid) + int'(lnk5_rsp_valid) +
                     int'(lnk6_rsp_valid) + int'(lnk7_rsp_valid);
  assign active_pins = {lnk7_active, lnk6_active, lnk5_active, lnk4_active,
                        lnk3_active, lnk2_active, lnk1_active, lnk0_active};

  // -------- Test settings --------
  string  test_name;
  int     done_percent  = 100;
  int     cycle_limit   = 40000;
  bit     reset_check   = 0;
  bit     allow_busy    = 0;
  longint last_progress = 0;
  int     completions   = 0;

  // -------- Command processor: descriptors --------
  int          send_queue [$];
  longint      src_next   = 40'h00_2000_0000;
  longint      dst_next   = 48'h0000_8000_0000;
  int          next_tag   = 0;
  logic [7:0]  src_low    = 8'd0;
  logic [5:0]  dst_low    = 6'd0;

  function automatic bit tag_busy(int tag);
    foreach (descs[id])
      if (descs[id].accepted && !descs[id].completed && !descs[id].abandoned && int'(descs[id].d.tag) == tag)
        return 1;
    return 0;
  endfunction

  // Debug only: +no_fp32_mx turns FP32 to MXFP8 into FP32 to E4M3, and
  // +src_fmt=S +dst_fmt=D give every descriptor one format pair.
  function automatic int make_desc(int src_fmt, int dst_fmt, int length, int pattern);
    desc_t  d;
    longint span;
    if ($test$plusargs("no_fp32_mx") && src_fmt == SRC_FP32 && is_mx(dst_fmt))
      dst_fmt = DST_E4M3;
    if (!fmt_reserved(dst_fmt)) begin
      void'($value$plusargs("src_fmt=%d", src_fmt));
      void'($value$plusargs("dst_fmt=%d", dst_fmt));
    end
    d          = '0;
    d.src_fmt  = 1'(src_fmt);
    d.dst_fmt  = 3'(dst_fmt);
    d.length   = 20'(length);
    d.tag      = 4'(next_tag);
    next_tag   = (next_tag + 1) % 16;
    d.src_base = {src_next[39:0], src_low};
    d.dst_base = {dst_next[47:6], dst_low};
    src_next   = src_next + length + urand(0, 3);
    span       = longint'(length) * 512 + longint'(length) * 4 + 64 * urand(1, 4);
    dst_next   = (dst_next + span + 63) & ~longint'(63);
    return add_desc(d, pattern, -1);
  endfunction

  function automatic void queue_desc(int id);
    seal_desc(id);
    send_queue.push_back(id);
  endfunction

  logic [127:0] packed_desc;

  always @(posedge clk) begin
    if (desc_valid && desc_ready && core_rst_n) begin
      descs[send_queue[0]].accepted     = 1;
      descs[send_queue[0]].accept_cycle = cycle;
      void'(send_queue.pop_front());
      last_progress = cycle;
    end
    if (reset_check && desc_ready)
      fail("desc_ready high during core reset");
    if (!(desc_valid && !desc_ready)) begin
      desc_valid <= 1'b0;
      if (send_queue.size() != 0 && (allow_busy || !tag_busy(int'(descs[send_queue[0]].d.tag)))) begin
        packed_desc = pack_desc(descs[send_queue[0]].d);
        packed_desc[127:124] = 4'(urand(0, 15));
        desc_valid <= 1'b1;
        desc_data  <= packed_desc;
      end
    end
  end

  initial begin
    desc_valid      = 1'b0;
    desc_data       = '0;
    desc_done_ready = 1'b0;
  end

  // -------- Command processor: completions --------
  function automatic void complete(logic [3:0] tag, logic error);
    int  id;
    bit  expected_error;
    id = -1;
    foreach (descs[n])
      if (id < 0 && descs[n].accepted && !descs[n].completed && !descs[n].abandoned && descs[n].d.tag == tag)
        id = n;
    if (id < 0) begin
      fail($sformatf("completion for tag %0d with no descriptor in flight", tag));
      return;
    end
    if (descs[id].responses_seen != descs[id].writes_total)
      fail($sformatf("descriptor %0d (tag %0d) completed after %0d of %0d write responses", id, tag,
                     descs[id].responses_seen, descs[id].writes_total));
    expected_error = descs[id].error_expected || descs[id].response_error;
    if (!descs[id].error_either && error != expected_error)
      fail($sformatf("descriptor %0d (tag %0d, %s) completed with error %0d, expected %0d", id, tag,
                     fmt_name(int'(descs[id].d.src_fmt), int'(descs[id].d.dst_fmt)), error, expected_error));
    descs[id].completed = 1;
    completions++;
    last_progress = cycle;
  endfunction

  always @(posedge clk) begin
    if (desc_done_valid && desc_done_ready && core_rst_n)
      complete(desc_done_tag, desc_done_error);
    desc_done_ready <= core_rst_n && (urand(1, 100) <= done_percent);
  end

  function automatic int in_flight();
    int n;
    n = 0;
    foreach (descs[id])
      if (descs[id].accepted && !descs[id].completed && !descs[id].abandoned)
        n++;
    return n;
  endfunction

  // -------- Reset checks --------
  logic any_output;
  assign any_output = lnk0_req_valid | lnk1_req_valid | lnk2_req_valid | lnk3_req_valid |
                      lnk4_req_valid | lnk5_req_valid | lnk6_req_valid | lnk7_req_valid |
                      lnk0_rsp_credit | lnk1_rsp_credit | lnk2_rsp_credit | lnk3_rsp_credit |
                      lnk4_rsp_credit | lnk5_rsp_credit | lnk6_rsp_credit | lnk7_rsp_credit |
                      (|active_pins) | desc_done_valid |
                      axi0_awvalid | axi1_awvalid | axi2_awvalid | axi3_awvalid |
                      axi0_wvalid | axi1_wvalid | axi2_wvalid | axi3_wvalid;

  always @(posedge clk)
    if (reset_check && any_output)
      fail("a valid or credit output is high during core reset");

  // -------- Request generations --------
  // Tags start from zero after a core reset, so the first request on an
  // entry carries generation 1, and every later one flips it.
  logic [7:0]       req_valid_pins;
  logic [7:0][95:0] req_data_pins;
  bit               last_gen [8][256];

  assign req_valid_pins = {lnk7_req_valid, lnk6_req_valid, lnk5_req_valid, lnk4_req_valid,
                           lnk3_req_valid, lnk2_req_valid, lnk1_req_valid, lnk0_req_valid};
  assign req_data_pins  = {lnk7_req_data, lnk6_req_data, lnk5_req_data, lnk4_req_data,
                           lnk3_req_data, lnk2_req_data, lnk1_req_data, lnk0_req_data};

  always @(posedge clk) begin
    int entry;
    if (partner_rst) begin
      foreach (last_gen[p, e])
        last_gen[p][e] = 0;
    end else begin
      for (int p = 0; p < 8; p++)
        if (req_valid_pins[p]) begin
          entry = int'(req_data_pins[p][47:40]);
          if (req_data_pins[p][48] == last_gen[p][entry])
            fail($sformatf("link %0d: request on entry %0d kept generation %0d", p, entry,
                           req_data_pins[p][48]));
          last_gen[p][entry] = req_data_pins[p][48];
        end
    end
  end

  function automatic int link_requests(int p);
    case (p)
      0:       return switch0_requests;
      1:       return switch1_requests;
      2:       return switch2_requests;
      3:       return switch3_requests;
      4:       return switch4_requests;
      5:       return switch5_requests;
      6:       return switch6_requests;
      default: return switch7_requests;
    endcase
  endfunction

  // -------- Core clock period --------
  // With period_watch set, the period must hold from the rise of
  // lnk_active until core_rst_n falls, because the PLL pins may change only
  // while the core is in reset.
  realtime last_edge     = 0;
  bit      clock_check   = 0;
  bit      period_watch  = 0;
  realtime core_period   = 0;
  realtime active_period = 0;
  bit      period_moved  = 0;
  realtime release_time  = 0;
  string   trial_name    = "";

  always @(posedge core_rst_n)
    release_time = $realtime;

  always @(posedge clk) begin
    realtime period;
    period      = $realtime - last_edge;
    core_period = period;
    if (clock_check && last_edge > 0 && (period > 0.505 * ref_ns / 5.0 || period < 0.495 * ref_ns / 5.0))
      fail($sformatf("core clock period %0.4f ns, reference %0.4f ns", period, ref_ns));
    if (period_watch && core_rst_n && active_pins == 8'hFF) begin
      if (active_period == 0) begin
        active_period = period;
      end else if (!period_moved && (period > 1.005 * active_period || period < 0.995 * active_period)) begin
        fail($sformatf("%s: fwd_clk_desc period changed from %0.3f to %0.3f ns %0.1f ns after the release",
                       trial_name, active_period, period, $realtime - release_time));
        period_moved = 1;
      end
    end else begin
      active_period = 0;
      period_moved  = 0;
    end
    last_edge = $realtime;
  end

  // -------- Watchdog --------
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d descriptors in flight, %0d writes expected", cycle,
                     in_flight(), expected_count));
      finish_bench();
    end
    if (in_flight() > 0 && cycle - last_progress > 8000) begin
      fail($sformatf("watchdog: no progress for 8000 cycles, %0d descriptors in flight, %0d writes expected",
                     in_flight(), expected_count));
      finish_bench();
    end
    if (errors >= 20)
      finish_bench();
  end

  always @(posedge clk)
    if (axi0_wvalid | axi1_wvalid | axi2_wvalid | axi3_wvalid)
      last_progress = cycle;

  // Without a core clock nothing above runs, so the reference side keeps its own watch.
  initial begin
    #(200000.0);
    fail("watchdog: 200 us of simulated time");
    finish_bench();
  end

  // -------- Flit rate --------
  localparam real RATE_GOAL   = 0.995;
  localparam int  RATE_CHUNKS = 500;

  longint rate_from  = -1;
  longint rate_to    = -1;
  int     rate_flits = 0;

  always @(posedge clk)
    if (cycle >= rate_from && cycle < rate_to)
      rate_flits += rsp_count;

  // -------- Sequencing helpers --------
  task automatic finish_bench();
    if (expected_count != 0)
      fail($sformatf("%0d expected writes never arrived", expected_count));
    $display("writes checked %0d, completions %0d, flits sent %0d, drops sent %0d",
             writes_checked, completions, flits_sent, drops_sent);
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
    while (send_queue.size() != 0 || in_flight() != 0 || !all_idle)
      @(posedge clk);
    wait_cycles(100);
    if (expected_count != 0)
      fail($sformatf("all descriptors completed with %0d writes still expected", expected_count));
  endtask

  task automatic wait_active();
    while (active_pins != 8'hFF)
      @(posedge clk);
  endtask

  // Core reset together with the link partners and the NoC port. The outputs
  // must be at their reset values by the fourth rising edge, so they are
  // checked from the fifth on.
  task automatic core_reset(int cycles);
    @(negedge clk);
    core_rst_n = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    abandon_accepted();
    reset_check = 1;
    wait_cycles(cycles);
    @(negedge clk);
    reset_check = 0;
    core_rst_n  = 1'b1;
  endtask

  task automatic expect_register(logic [7:0] register, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] got;
    ring.read(register, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("ring register %h reads %h, expected %h under mask %h (%s)", register, got, value, mask, what));
  endtask

  // -------- Tests --------
  int pairs [12][2] = '{'{0, 0}, '{0, 1}, '{0, 2}, '{0, 3}, '{0, 4}, '{0, 5},
                        '{1, 0}, '{1, 1}, '{1, 2}, '{1, 3}, '{1, 4}, '{1, 5}};

  task automatic test_formats();
    int id;
    ready_percent  = 85;
    b_delay_max    = 20;
    done_percent   = 70;
    round_trip_min = 10;
    round_trip_max = 300;
    flit_policy    = FLITS_RANDOM;
    pick_policy    = PICK_RANDOM;
    interleave     = 4;
    for (int n = 0; n < 16; n++) begin
      if (n == 5) begin
        id = make_desc(SRC_FP32, 6, 16, PATTERN_MIXED);
        queue_desc(id);
        id = make_desc(SRC_BF16, DST_E4M3, 0, PATTERN_MIXED);
        queue_desc(id);
      end
      if (n == 11) begin
        id = make_desc(SRC_BF16, 7, 5, PATTERN_MIXED);
        queue_desc(id);
      end
      id = make_desc(pairs[n % 12][0], pairs[n % 12][1], urand(20, 70),
                     (n >= 12) ? PATTERN_RAW : (is_mx(pairs[n % 12][1]) ? PATTERN_BLOCK : PATTERN_MIXED));
      queue_desc(id);
    end
    wait_quiet();
  endtask

  task automatic test_workload();
    int     id;
    int     order [5] = '{1, 2, 9, 8, 3};
    longint first;
    int     worst;
    int     worst_fmt;
    int     spaced;
    int     back_to_back;
    round_trip_min  = 4 * WINDOW - 1;
    round_trip_max  = 4 * WINDOW - 1;
    grant_delay_max = 32;
    credit_depth    = 8;
    credit_return   = 4;
    flit_policy     = FLITS_IN_ORDER;
    pick_policy     = PICK_OLDEST;
    interleave      = 1;
    for (int n = 0; n < 20; n++) begin
      id = make_desc(pairs[order[n % 5]][0], pairs[order[n % 5]][1], 256, PATTERN_MIXED);
      queue_desc(id);
    end
    while (switch0_requests == 0)
      @(posedge clk);
    first     = cycle;
    rate_from = first + 4 * WINDOW + 100;
    rate_to   = rate_from + 2000;
    wait_quiet();
    $display("round trip, request to last flit: %0d to %0d cycles", round_trip_low, round_trip_high);
    $display("FIGURE flits_per_cycle %0.4f", real'(rate_flits) / real'(8 * (rate_to - rate_from)));
    check_rate(4 * WINDOW - 1);

    // Shorter round trips, even ones included
    foreach (short_trips[n])
      measure_rate(short_trips[n]);

    // Latency of every format, with the slices' answers spread in time so
    // that no two slices meet at a master. Widening results leave the slice
    // at one beat per cycle, so their flits come every other cycle; they are
    // also measured back to back for the record.
    round_trip_min = 60;
    round_trip_max = 60;
    port_stagger   = 48;
    measure        = 1;
    for (int n = 0; n < 13; n++) begin
      flit_spacing = (n == 6) ? 2 : 1;
      if (n == 12) begin
        spaced               = latency_by_format[8];
        latency_by_format[8] = -1;
      end
      if (n == 12)
        id = make_desc(SRC_BF16, DST_FP32, 8, PATTERN_MIXED);
      else
        id = make_desc(pairs[n][0], pairs[n][1], 8, PATTERN_MIXED);
      queue_desc(id);
      wait_quiet();
    end
    back_to_back         = latency_by_format[8];
    latency_by_format[8] = spaced;
    measure      = 0;
    flit_spacing = 1;
    worst        = 0;
    foreach (pairs[n]) begin
      $display("link-to-AXI latency %s %0d cycles", fmt_name(pairs[n][0], pairs[n][1]),
               latency_by_format[pairs[n][0] * 8 + pairs[n][1]]);
      if (latency_by_format[pairs[n][0] * 8 + pairs[n][1]] > worst)
        worst = latency_by_format[pairs[n][0] * 8 + pairs[n][1]];
    end
    $display("link-to-AXI latency %s %0d cycles with flits back to back", "bf16->fp32", back_to_back);
    $display("FIGURE rsp_to_axi_cycles %0d", worst);
  endtask

  int short_trips [3] = '{40, 50, 74};

  function automatic void check_rate(int round_trip);
    real rate;
    rate = real'(rate_flits) / real'(8 * (rate_to - rate_from));
    if (rate < RATE_GOAL)
      fail($sformatf("%0.4f flits per cycle per port at a round trip of %0d cycles, goal %0.3f", rate, round_trip,
                     RATE_GOAL));
  endfunction

  // One descriptor of FP32 to E4M3, rated over the middle three fifths of
  // its stream at one chunk per four cycles on every port
  task automatic measure_rate(int round_trip);
    int     id;
    int     requests;
    longint first;
    round_trip_min  = round_trip;
    round_trip_max  = round_trip;
    round_trip_low  = -1;
    round_trip_high = -1;
    requests        = switch0_requests;
    id = make_desc(SRC_FP32, DST_E4M3, 8 * RATE_CHUNKS, PATTERN_MIXED);
    queue_desc(id);
    while (switch0_requests == requests)
      @(posedge clk);
    first      = cycle;
    rate_flits = 0;
    rate_from  = first + 4 * RATE_CHUNKS / 5 + round_trip;
    rate_to    = first + 16 * RATE_CHUNKS / 5;
    wait_quiet();
    $display("round trip %0d to %0d cycles: %0.4f flits per cycle per port", round_trip_low, round_trip_high,
             real'(rate_flits) / real'(8 * (rate_to - rate_from)));
    check_rate(round_trip);
  endtask

  task automatic test_mx();
    int id;
    round_trip_min  = 200;
    round_trip_max  = 200;
    grant_delay_max = 0;
    flit_policy     = FLITS_ROUNDS;
    batch_max       = 16;
    for (int n = 0; n < 4; n++) begin
      id = make_desc(SRC_FP32, (n % 2) ? DST_MXE5M2 : DST_MXE4M3, 256, PATTERN_BLOCK);
      queue_desc(id);
    end
    wait_quiet();
    flit_policy = FLITS_RANDOM;
    interleave  = 8;
    for (int n = 0; n < 4; n++) begin
      id = make_desc(SRC_BF16, (n % 2) ? DST_MXE4M3 : DST_MXE5M2, 128, (n < 3) ? PATTERN_BLOCK : PATTERN_RAW);
      queue_desc(id);
    end
    wait_quiet();

    // Flits in rounds reach every staging row, and most beats wait in
    // staging with their scale bytes. Raw data gives the blocks of a chunk
    // different scales, where block patterns nearly always share one.
    flit_policy = FLITS_ROUNDS;
    for (int n = 0; n < 2; n++) begin
      id = make_desc(SRC_BF16, n ? DST_MXE5M2 : DST_MXE4M3, 8 * 72, PATTERN_RAW);
      queue_desc(id);
    end
    wait_quiet();

    // Subnormal blocks under the smallest scale, near E5M2 rounding ties
    flit_policy = FLITS_RANDOM;
    id = make_desc(SRC_FP32, DST_MXE5M2, 8 * 40, PATTERN_TINY);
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
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 160, is_mx(pairs[n][1]) ? PATTERN_BLOCK : PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  task automatic test_addr48();
    int id;
    src_next       = 40'hFE_DCBA_9876;
    dst_next       = 48'hC3A5_FFFF_E000;
    src_low        = 8'h5A;
    dst_low        = 6'h15;
    round_trip_min = 20;
    round_trip_max = 200;
    ready_percent  = 80;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], urand(40, 90), is_mx(pairs[n][1]) ? PATTERN_BLOCK : PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  task automatic test_alternate();
    int id;
    round_trip_min = 30;
    round_trip_max = 500;
    pick_policy    = PICK_NEWEST;
    flit_policy    = FLITS_RANDOM;
    interleave     = 4;
    for (int n = 0; n < 12; n++) begin
      if (n % 2 == 0)
        id = make_desc(SRC_FP32, DST_E4M3, 160, PATTERN_MIXED);
      else
        id = make_desc(SRC_BF16, DST_FP32, 96, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  // Only the first chunks of a long descriptor are registered, and no write
  // is expected: a core reset must abandon it before its answers come.
  function automatic int make_long_desc(int length, int registered);
    desc_record_t r;
    chunk_t       c;
    desc_t        d;
    d          = '0;
    d.src_fmt  = 1'(SRC_FP32);
    d.dst_fmt  = 3'(DST_BF16);
    d.length   = 20'(length);
    d.tag      = 4'(next_tag);
    next_tag   = (next_tag + 1) % 16;
    d.src_base = {src_next[39:0], 8'd0};
    d.dst_base = {dst_next[47:6], 6'd0};
    src_next   = src_next + length;
    dst_next   = (dst_next + longint'(length) * 128 + 63) & ~longint'(63);
    r          = '0;
    r.d        = d;
    r.pattern  = PATTERN_MIXED;
    r.seed     = $urandom;
    descs.push_back(r);
    for (int i = 0; i < registered; i++) begin
      c          = '0;
      c.desc     = descs.size() - 1;
      c.index    = i;
      c.in_scope = 1;
      chunks[longint'(chunk_source(d, i))] = c;
    end
    return descs.size() - 1;
  endfunction

  task automatic test_core_reset();
    int     id;
    longint stop;
    int     requests_before [8];
    round_trip_min = 20;
    round_trip_max = 300;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 96, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_cycles(800);
    expect_register(8'h02, 32'h0000_0007, 32'h0000_0005, "running");

    // Core reset alone, with descriptors offered through it
    while (send_queue.size() != 0)
      @(posedge clk);
    for (int n = 0; n < 6; n++) begin
      id = make_desc(pairs[11 - n][0], pairs[11 - n][1], 64, PATTERN_MIXED);
      queue_desc(id);
    end
    core_reset(40);
    completions = 0;
    wait_quiet();
    expect_register(8'h14, 32'hFFFF_FFFF, 32'(completions), "descriptors completed since reset");
    expect_register(8'h02, 32'h0000_0007, 32'h0000_0005, "after core reset");

    // Lock lost in mid-traffic: status and error flag only
    for (int n = 0; n < 8; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 96, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_cycles(600);
    foreach (descs[n])
      if (!descs[n].completed && !descs[n].abandoned)
        descs[n].error_either = 1;
    stop = cycle;
    ref_run = 0;
    wait_cycles(100);
    foreach (descs[n])
      if (descs[n].accepted && !descs[n].completed && !descs[n].abandoned && descs[n].accept_cycle < stop) begin
        descs[n].error_expected = 1;
        descs[n].error_either   = 0;
      end
    ref_run = 1;
    wait_cycles(500);
    foreach (descs[n])
      if (!descs[n].accepted)
        descs[n].error_either = 0;
    wait_quiet();
    expect_register(8'h02, 32'h0000_0007, 32'h0000_0007, "lock lost");
    ring.write(8'h03, 32'hFFFF_FFFF);
    repeat (10) @(posedge ring_clk);
    expect_register(8'h02, 32'h0000_0007, 32'h0000_0005, "lock lost cleared");

    // Traffic after the loss is clean
    for (int n = 0; n < 4; n++) begin
      id = make_desc(pairs[n * 3][0], pairs[n * 3][1], 40, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();

    // Descriptors of 2^17 chunks, which every slice must start, cut short
    // while the switches hold their answers. The resets fall on each cycle
    // around the issue of the 42nd chunk, deep in the window.
    round_trip_min = 3000;
    round_trip_max = 3000;
    for (int offset = 0; offset <= 8; offset++) begin
      foreach (requests_before[p])
        requests_before[p] = link_requests(p);
      id = make_long_desc(1 << 17, 8 * 64);
      send_queue.push_back(id);
      if (offset < 8) begin
        while (link_requests(2) - requests_before[2] < 41)
          @(posedge clk);
        wait_cycles(offset);
      end else begin
        wait_cycles(400);
      end
      foreach (requests_before[p])
        if (link_requests(p) == requests_before[p])
          fail($sformatf("link %0d: no request for a descriptor of %0d chunks", p, 1 << 17));
      core_reset(20);
      wait_active();
    end

    // PLL configuration written near a release
    pll_near_release();

    round_trip_min = 20;
    round_trip_max = 300;
    for (int n = 0; n < 4; n++) begin
      id = make_desc(pairs[n * 3 + 2][0], pairs[n * 3 + 2][1], 40, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  bit links_dropped = 0;

  always @(active_pins)
    if (active_pins == 8'h00)
      links_dropped = 1;

  // Polled on ring edges, so the 2 us bound is met to within one ring cycle
  task automatic wait_links_up(realtime release_at, string what);
    while (!(links_dropped && active_pins == 8'hFF) && $realtime < release_at + 2000.0)
      @(posedge ring_clk);
    if (!(links_dropped && active_pins == 8'hFF))
      fail($sformatf("%s: lnk_active not high 2 us after the release", what));
  endtask

  // A ring write of PLL_CFG with bypass set, taken at ring edge write_edge
  // counted from the release (-1 is the last edge before it, +1 the first
  // after it). The release falls phase ns after ring edge 8 of the trial,
  // and shift moves the trial against the reference clock.
  task automatic pll_write_near_release(int hold, int write_edge, real phase, int shift);
    realtime     start;
    realtime     release_at;
    logic [31:0] status;
    bit          bypass_shown;
    trial_name = $sformatf("PLL_CFG 0x10A0 at ring edge %s%0d, release %0.1f ns past an edge after %0d ring cycles",
                           (write_edge > 0) ? "+" : "-", (write_edge > 0) ? write_edge : -write_edge, phase, hold);
    repeat (shift) @(posedge ring_clk);
    @(posedge ring_clk);
    start      = $realtime;
    release_at = start + 64.0 + phase;
    fork
      begin
        #(release_at - 8.0 * hold - start);
        links_dropped = 0;
        core_rst_n    = 1'b0;
        #(8.0 * hold);
        core_rst_n    = 1'b1;
      end
      begin
        repeat ((write_edge < 0) ? 8 + write_edge : 7 + write_edge) @(posedge ring_clk);
        ring.write(8'h01, 32'h0000_10A0);
      end
    join
    wait_links_up(release_at, trial_name);

    // STATUS against the clock
    repeat (8) @(posedge ring_clk);
    ring.read(8'h02, status);
    bypass_shown = core_period > 0.5 * ref_ns;
    if (status[16:4] != {bypass_shown, 12'h0A0})
      fail($sformatf("%s: STATUS reads %h with the core clock at %0.3f ns", trial_name, status, core_period));

    // Back to the PLL
    ring.write(8'h01, 32'h0000_00A0);
    @(negedge ring_clk);
    links_dropped = 0;
    core_rst_n    = 1'b0;
    repeat (4) @(negedge ring_clk);
    core_rst_n = 1'b1;
    release_at = $realtime;
    wait_links_up(release_at, "core reset after PLL_CFG 0x0A0");
  endtask

  task automatic pll_near_release();
    int hold_cycles [2] = '{2, 6};
    int write_edges [4] = '{-3, -2, -1, 1};
    int trial;
    clock_check  = 0;
    period_watch = 1;
    trial        = 0;
    foreach (hold_cycles[h])
      foreach (write_edges[w])
        for (int p = 0; p < 3; p++) begin
          pll_write_near_release(hold_cycles[h], write_edges[w], 0.9 + 2.3 * p, trial % 4);
          trial++;
        end
    period_watch = 0;
    wait_cycles(20);
    clock_check = 1;
    wait_cycles(200);
    expect_register(8'h02, 32'h0001_FFF4, 32'h0000_0A04, "PLL restored");
  endtask

  task automatic test_ring_reset();
    int          id;
    logic [31:0] value;
    bit          answered;
    round_trip_min = 20;
    round_trip_max = 300;
    expect_register(8'h00, 32'hFFFF_FFFF, 32'h4B49_0001, "identity");
    expect_register(8'h01, 32'h0000_1FFF, 32'h0000_00A0, "configuration at reset");
    ring.pass_through({1'b0, 1'b1, 6'h15, 8'h01, 32'hDEAD_BEEF});
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 96, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_cycles(300);

    // Configuration written while the core runs is held back
    ring.write(8'h01, 32'h0000_00A5);
    expect_register(8'h01, 32'h0000_1FFF, 32'h0000_00A5, "configuration written");
    expect_register(8'h02, 32'h0001_FFF4, 32'h0000_0A04, "configuration not applied while running");

    // Ring reset alone in mid-traffic, and a read in the first ring cycle after it
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.access(0, 8'h00, 32'd0, value, answered, 1);
    if (answered && value != 32'h4B49_0001)
      fail($sformatf("ring: first read after ring reset gave %h", value));
    $display("first ring access after ring reset %s", answered ? "answered" : "not answered");
    expect_register(8'h01, 32'h0000_1FFF, 32'h0000_00A0, "configuration after ring reset");
    expect_register(8'h02, 32'h0001_FFF7, 32'h0000_0A05, "applied copy kept through ring reset");
    wait_quiet();

    // The written value is applied by the next core reset
    ring.write(8'h01, 32'h0000_00A5);
    core_reset(20);
    wait_active();
    wait_cycles(200);
    expect_register(8'h02, 32'h0001_FFF4, 32'h0000_0A54, "configuration applied by core reset");
    ring.write(8'h01, 32'h0000_00A0);
    core_reset(20);
    wait_active();
    wait_cycles(200);
    expect_register(8'h02, 32'h0001_FFF4, 32'h0000_0A04, "configuration restored");
    for (int n = 0; n < 4; n++) begin
      id = make_desc(pairs[n * 3 + 1][0], pairs[n * 3 + 1][1], 40, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
  endtask

  int faults_lost   = 0;
  int faults_error  = 0;

  // Faults on chunk index of a descriptor
  function automatic void fault(int id, int index, logic [3:0] lost, logic [3:0] error_flits,
                                logic [3:0] parity_flits, int late, bit duplicate);
    longint key;
    key = longint'(chunk_source(descs[id].d, index));
    chunks[key].lost         = lost;
    chunks[key].error_flits  = error_flits;
    chunks[key].parity_flits = parity_flits;
    chunks[key].late         = late;
    chunks[key].duplicate    = duplicate;
    if (lost != 0)
      faults_lost++;
    if ((error_flits | parity_flits) != 0)
      faults_error++;
  endfunction

  task automatic test_errors();
    int id;
    int axi_errors;
    round_trip_min = 20;
    round_trip_max = 200;
    junk_permille  = 10;
    for (int n = 0; n < 12; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 48, is_mx(pairs[n][1]) ? PATTERN_BLOCK : PATTERN_MIXED);
      fault(id, 1 + n % 8, 4'd0, 4'b0010, 4'd0, 0, 0);
      fault(id, 10 + n % 8, 4'd0, 4'd0, 4'b0100, 0, 0);
      fault(id, 20 + n % 8, 4'd0, 4'd0, 4'd0, 0, 1);
      if (n % 3 == 0)
        fault(id, 30 + n % 8, 4'b1000, 4'd0, 4'd0, 0, 0);
      if (n % 3 == 1)
        fault(id, 30 + n % 8, 4'b0110, 4'd0, 4'd0, 0, 0);
      if (n % 3 == 2)
        fault(id, 30 + n % 8, 4'b0001, 4'd0, 4'd0, 0, 0);
      if (n == 2 || n == 10)
        fault(id, 40 + n % 8, 4'b1111, 4'd0, 4'd0, 0, 0);
      queue_desc(id);
    end
    for (int n = 0; n < 3; n++) begin
      id = make_desc(pairs[n * 4][0], pairs[n * 4][1], 24, PATTERN_MIXED);
      queue_desc(id);
    end
    id = make_desc(SRC_FP32, DST_BF16, 0, PATTERN_MIXED);
    queue_desc(id);
    wait_quiet();

    // Write error responses
    junk_permille  = 0;
    error_permille = 20;
    for (int n = 0; n < 6; n++) begin
      id = make_desc(pairs[n * 2][0], pairs[n * 2][1], 40, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();
    error_permille = 0;
    axi_errors = 0;
    foreach (descs[n])
      if (descs[n].response_error)
        axi_errors++;
    expect_register(8'h10, 32'hFFFF_FFFF, 32'(drops_sent), "dropped flits");
    expect_register(8'h11, 32'hFFFF_FFFF, 32'(faults_lost), "timeouts");
    expect_register(8'h12, 32'hFFFF_FFFF, 32'(faults_error + faults_lost), "chunks in error");
    expect_register(8'h13, 32'hFFFF_FFFF, 32'(bad_responses), "write error responses");
    expect_register(8'h14, 32'hFFFF_FFFF, 32'(completions), "descriptors completed");
    if (axi_errors == 0)
      fail("bench: no write error response was drawn");
  endtask

  function automatic bit all_requested(int id);
    for (int i = 0; i < int'(descs[id].d.length); i++)
      if (!chunks[longint'(chunk_source(descs[id].d, i))].requested)
        return 0;
    return 1;
  endfunction

  task automatic test_quarantine();
    int id;

    // Lost chunks on high entries: a long round trip keeps about forty
    // entries of every slice busy while the descriptor issues.
    round_trip_min  = 200;
    round_trip_max  = 260;
    grant_delay_max = 4;
    id = make_desc(SRC_FP32, DST_BF16, 8 * 44, PATTERN_MIXED);
    for (int s = 0; s < 8; s++) begin
      fault(id, 8 * 25 + s, 4'b1111, 4'd0, 4'd0, 3850, 0);
      fault(id, 8 * 41 + s, 4'b1111, 4'd0, 4'd0, 3850, 0);
    end
    queue_desc(id);
    while (!all_requested(id))
      @(posedge clk);

    round_trip_min = 8;
    round_trip_max = 40;
    id = make_desc(SRC_FP32, DST_BF16, 64, PATTERN_MIXED);
    fault(id, 3, 4'b1111, 4'd0, 4'd0, 3900, 0);
    fault(id, 12, 4'b1110, 4'd0, 4'd0, 3950, 0);
    queue_desc(id);
    id = make_desc(SRC_BF16, DST_MXE4M3, 64, PATTERN_BLOCK);
    fault(id, 5, 4'b0100, 4'd0, 4'd0, 3800, 0);
    queue_desc(id);
    for (int n = 0; n < 50; n++) begin
      id = make_desc(SRC_FP32, (n % 2) ? DST_E4M3 : DST_BF16, 128, PATTERN_MIXED);
      queue_desc(id);
    end
    wait_quiet();

    // Started chunks whose late flit comes while grants are held back for
    // rows. BF16 to FP32 under a slow NoC port keeps the rows full, so only
    // the started chunks age, and they must time out before the late flit.
    ready_percent = 30;
    id = make_desc(SRC_BF16, DST_FP32, 8 * 64, PATTERN_MIXED);
    for (int s = 0; s < 8; s++)
      fault(id, 8 * 3 + s, 4'b1000, 4'd0, 4'd0, 3850, 0);
    queue_desc(id);
    wait_quiet();
    ready_percent = 100;

    // Chunks lost for good behind sixteen unused grants. Their grants hold
    // every row while all rows stay in the free-row FIFO, and they must still
    // age and time out.
    id = make_desc(SRC_BF16, DST_FP32, 8 * 20, PATTERN_MIXED);
    for (int i = 0; i < 8 * 20; i++)
      fault(id, i, 4'b1111, 4'd0, 4'd0, 0, 0);
    queue_desc(id);
    wait_quiet();

    expect_register(8'h10, 32'hFFFF_FFFF, 32'(drops_sent), "late flits dropped");
    expect_register(8'h11, 32'hFFFF_FFFF, 32'(faults_lost), "timeouts");
    expect_register(8'h12, 32'hFFFF_FFFF, 32'(faults_error + faults_lost), "chunks in error");
  endtask

  task automatic test_tags();
    int id;
    int long_id;
    credit_delay   = 200;
    credit_depth   = 2;
    credit_return  = 30;
    round_trip_min = 10;
    round_trip_max = 100;
    ready_percent  = 30;
    b_delay_max    = 60;
    done_percent   = 20;
    allow_busy     = 1;
    for (int n = 0; n < 10; n++) begin
      id = make_desc(pairs[n][0], pairs[n][1], 32, PATTERN_MIXED);
      queue_desc(id);
      if (n % 3 == 0) begin
        next_tag = (next_tag + 15) % 16;
        id = make_desc(pairs[11 - n][0], pairs[11 - n][1], 24, PATTERN_MIXED);
        queue_desc(id);
      end

      // Reserved format and zero length behind a busy tag
      if (n == 4 || n == 7) begin
        next_tag = (next_tag + 15) % 16;
        id = make_desc(SRC_BF16, (n == 4) ? 7 : 6, 12, PATTERN_MIXED);
        queue_desc(id);
        next_tag = (next_tag + 15) % 16;
        id = make_desc(SRC_FP32, DST_E5M2, 0, PATTERN_MIXED);
        queue_desc(id);
      end
    end
    wait_quiet();

    // Zero length behind a descriptor held at the slice ports. The long
    // descriptor keeps every walker busy, four short ones fill the slices'
    // queues and the fifth waits in the ports for their credits. The one
    // without work needs no credit, so it must complete while the long
    // descriptor is still issuing.
    allow_busy     = 0;
    done_percent   = 100;
    ready_percent  = 100;
    round_trip_min = 600;
    round_trip_max = 600;
    long_id = make_desc(SRC_FP32, DST_BF16, 8 * 100, PATTERN_MIXED);
    queue_desc(long_id);
    for (int n = 0; n < 5; n++) begin
      id = make_desc(SRC_FP32, DST_BF16, 8, PATTERN_MIXED);
      queue_desc(id);
    end
    id = make_desc(SRC_BF16, DST_E4M3, 0, PATTERN_MIXED);
    queue_desc(id);
    while (!descs[id].completed)
      @(posedge clk);
    if (all_requested(long_id))
      fail($sformatf("descriptor %0d without work completed only after every chunk of descriptor %0d was requested",
                     id, long_id));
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
    window = WINDOW;
    void'($value$plusargs("trace=%d", trace_port));
    $display("test %s seed %0d reference %0.3f ns", test_name, s, ref_ns);

    // Power-on: both resets, then the first lock releases the core
    #(10.0 * ref_ns);
    ring_rst_n = 1'b1;
    #(5.0 * ref_ns);
    core_rst_n = 1'b1;
    wait_active();
    clock_check = 1;
    wait_cycles(200);
    expect_register(8'h02, 32'h0000_0007, 32'h0000_0005, "after power-on");

    case (test_name)
      "formats":    begin cycle_limit = 40000; test_formats();    end
      "workload":   begin cycle_limit = 40000; test_workload();   end
      "mx":         begin cycle_limit = 30000; test_mx();         end
      "order":      begin cycle_limit = 30000; test_order();      end
      "addr48":     begin cycle_limit = 30000; test_addr48();     end
      "alternate":  begin cycle_limit = 40000; test_alternate();  end
      "core_reset": begin cycle_limit = 60000; test_core_reset(); end
      "ring_reset": begin cycle_limit = 30000; test_ring_reset(); end
      "errors":     begin cycle_limit = 30000; test_errors();     end
      "quarantine": begin cycle_limit = 30000; test_quarantine(); end
      "tags":       begin cycle_limit = 40000; test_tags();       end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
