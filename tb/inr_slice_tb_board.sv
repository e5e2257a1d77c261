// ==============================================================================
// inr_slice_tb_board.sv: chunk records and expected writes
// ==============================================================================

package inr_slice_tb_board;

  import inr_model_pkg::*;

  // -------- Switch behaviour --------
  localparam int PICK_OLDEST  = 0;
  localparam int PICK_NEWEST  = 1;
  localparam int PICK_RANDOM  = 2;

  localparam int FLITS_IN_ORDER = 0;
  localparam int FLITS_RANDOM   = 1;
  localparam int FLITS_ROUNDS   = 2;

  int unsigned seed              = 1;
  int          window            = 48;
  int          round_trip_min    = 40;
  int          round_trip_max    = 200;
  int          grant_delay_min   = 0;
  int          grant_delay_max   = 64;
  int          credit_depth      = 16;
  int          credit_delay      = 0;
  int          credit_return_min = 1;
  int          credit_return     = 8;
  int          pick_policy       = PICK_RANDOM;
  int          flit_policy       = FLITS_RANDOM;
  int          interleave        = 4;
  int          batch_max         = 16;
  int          junk_permille     = 0;
  int          port_stagger      = 0;
  int          flit_spacing      = 1;
  int          trace_port        = -1;

  // -------- Held chunk --------
  // The switch keeps held_chunk back while it serves the others, and sends
  // it once the bench has seen it time out (held_timed_out) and its entry
  // has been allocated twice more, or when held_margin counted cycles are
  // left of the partner's bound, whichever comes first.
  longint      held_chunk      = -1;
  int          held_margin     = 64;
  bit          held_timed_out  = 0;
  int          held_counted    = 0;
  int          held_reuses     = 0;
  longint      held_first_flit = -1;
  longint      held_last_flit  = -1;

  // -------- Entry order --------
  // While entry_order_left is above zero, each request must carry entry
  // entry_order_next, and the next one the entry after it.
  int          entry_order_next = 0;
  int          entry_order_left = 0;

  // -------- Round trips seen, request to last flit --------
  int          round_trip_low  = -1;
  int          round_trip_high = -1;

  // -------- Latency by format, src * 8 + dst --------
  int          latency_by_format [16] = '{default: -1};

  // -------- Shared cycle count --------
  longint      cycle           = 0;

  // -------- Descriptors --------
  typedef struct packed {
    desc_t       d;
    int          pattern;
    int unsigned seed;
    int          writes_total;
    int          writes_seen;
    int          responses_seen;
    bit          accepted;
    bit          abandoned;
    bit          completed;
    bit          error_expected;
    bit          error_either;
    bit          response_error;
    longint      accept_cycle;
  } desc_record_t;

  desc_record_t descs [$];

  // -------- Chunks, by source chunk address --------
  typedef struct packed {
    int          desc;
    int          index;
    bit          requested;
    logic [8:0]  tag;
    longint      request_cycle;
    logic [3:0]  sent;
    logic [3:0]  lost;
    logic [3:0]  error_flits;
    logic [3:0]  parity_flits;
    int          late;
    bit          duplicate;
    bit          aborted;
    bit          in_scope;
    bit          withheld;
    bit          settled;
    int          first_delay;
    longint      first_write;
    longint      flit_cycle_0;
    longint      flit_cycle_1;
    longint      flit_cycle_2;
    longint      flit_cycle_3;
  } chunk_t;

  chunk_t chunks [longint];

  // -------- Expected writes, by {tag, address} --------
  typedef struct packed {
    write_t      w;
    int          desc;
    int          index;
    longint      chunk;
  } expect_t;

  expect_t expected [longint];
  int      expected_count = 0;
  int      written  [longint];

  // -------- Writes of a chunk whose one flit races its timeout --------
  // The flit can be looked up before or after the token, so each write can
  // also match expected_alt, the chunk written without it. race_outcome
  // holds 1 once a write showed the flit used, 2 once one showed it missed.
  expect_t expected_alt [longint];
  int      race_outcome [longint];

  // -------- Counters --------
  int drops_sent     = 0;
  int timeouts_made  = 0;
  int errors         = 0;
  int writes_checked = 0;
  int flits_sent     = 0;
  int bad_responses  = 0;

  function automatic longint write_key(logic [3:0] tag, logic [47:0] addr);
    return longint'({12'd0, tag, addr});
  endfunction

  // Messages go out as text so that a run reports every fault; the bench
  // raises one $error at its end.
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note_round_trip(longint cycles);
    if (round_trip_low < 0 || cycles < round_trip_low)
      round_trip_low = int'(cycles);
    if (cycles > round_trip_high)
      round_trip_high = int'(cycles);
  endfunction

  function automatic int urand(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // -------- Descriptor registration --------
  // Returns the descriptor's number; chunks outside scope (another slice)
  // expect nothing from the bench.
  function automatic int add_desc(desc_t d, int pattern, int scope);
    desc_record_t r;
    chunk_t       c;
    longint       key;
    r                = '0;
    r.d              = d;
    r.pattern        = pattern;
    r.seed           = $urandom;
    descs.push_back(r);
    if (fmt_reserved(int'(d.dst_fmt)))
      return descs.size() - 1;
    for (int i = 0; i < int'(d.length); i++) begin
      key        = longint'(chunk_source(d, i));
      if (chunks.exists(key))
        fail($sformatf("bench: chunk address %h used twice", key));
      c          = '0;
      c.desc     = descs.size() - 1;
      c.index    = i;
      c.in_scope = (scope < 0) || ((i % 8) == scope);
      chunks[key] = c;
    end
    return descs.size() - 1;
  endfunction

  function automatic logic [2047:0] chunk_flits(int id, int index);
    logic [2047:0] f;
    logic [39:0]   addr;
    addr = chunk_source(descs[id].d, index);
    for (int k = 0; k < 4; k++)
      f[512*k +: 512] = flit_data(descs[id].seed, addr, k, int'(descs[id].d.src_fmt), descs[id].pattern);
    return f;
  endfunction

  // Expected writes once the chunks' faults are set
  function automatic void seal_desc(int id);
    write_t  list [$];
    chunk_t  c;
    longint  key;
    longint  wkey;
    expect_t e;
    desc_t   d;
    d = descs[id].d;
    if (fmt_reserved(int'(d.dst_fmt))) begin
      descs[id].error_expected = 1;
      return;
    end
    for (int i = 0; i < int'(d.length); i++) begin
      key = longint'(chunk_source(d, i));
      c   = chunks[key];
      if ((c.lost | c.error_flits | c.parity_flits) != 0)
        descs[id].error_expected = 1;
      if (!c.in_scope)
        continue;
      if (c.first_delay > 0) begin
        chunk_writes(d, i, chunk_flits(id, i), 4'd0, 4'd0, 1'b1, list);
        foreach (list[n]) begin
          e       = '0;
          e.w     = list[n];
          e.desc  = id;
          e.index = i;
          e.chunk = key;
          expected_alt[write_key(list[n].tag, list[n].addr)] = e;
        end
      end
      chunk_writes(d, i, chunk_flits(id, i), ~c.lost, c.error_flits | c.parity_flits, c.lost != 0, list);
      if (list.size() != writes_per_chunk(int'(d.src_fmt), int'(d.dst_fmt)))
        fail($sformatf("model: %0d writes for a %s chunk", list.size(), fmt_name(int'(d.src_fmt), int'(d.dst_fmt))));
      foreach (list[n]) begin
        wkey = write_key(list[n].tag, list[n].addr);
        if (expected.exists(wkey))
          fail($sformatf("bench: write address %h expected twice", list[n].addr));
        e          = '0;
        e.w        = list[n];
        e.desc     = id;
        e.index    = i;
        e.chunk    = key;
        expected[wkey] = e;
        expected_count++;
        descs[id].writes_total++;
      end
    end
  endfunction

  // -------- Write check --------
  // Returns the matched record; flags every difference from the model.
  function automatic bit check_write(logic [47:0] addr, logic [2:0] size, logic [3:0] tag,
                                     logic [511:0] data, logic [63:0] strb, logic error,
                                     bit check_error, string where, output expect_t e);
    longint       wkey;
    logic [511:0] mask;
    int           outcome;
    wkey = write_key(tag, addr);
    if (!expected.exists(wkey)) begin
      fail($sformatf("%s: unexpected write tag %0d address %h size %0d%s", where, tag, addr, size,
                     written.exists(wkey) ? ", written before" : ""));
      foreach (expected[k])
        if (expected[k].w.addr == addr)
          $display("  address expected with tag %0d (%s chunk %0d beat %0d)", expected[k].w.tag,
                   fmt_name(int'(descs[expected[k].desc].d.src_fmt), int'(descs[expected[k].desc].d.dst_fmt)),
                   expected[k].index, expected[k].w.beat);
      return 0;
    end
    e = expected[wkey];
    if (expected_alt.exists(wkey)) begin
      if (expected_alt[wkey].w.strb != e.w.strb) begin
        outcome = (strb == expected_alt[wkey].w.strb) ? 2 : 1;
        if (outcome == 2)
          e = expected_alt[wkey];
        if (race_outcome.exists(e.chunk) && race_outcome[e.chunk] != outcome)
          fail($sformatf("%s: write %h of chunk %0d %s its late flit, an earlier write did not", where, addr,
                         e.index, (outcome == 1) ? "uses" : "lacks"));
        race_outcome[e.chunk] = outcome;
      end
      expected_alt.delete(wkey);
    end
    written[wkey] = e.desc;
    expected.delete(wkey);
    expected_count--;
    writes_checked++;
    descs[e.desc].writes_seen++;
    for (int k = 0; k < 64; k++)
      mask[8*k +: 8] = {8{e.w.strb[k]}};
    if (size != e.w.size)
      fail($sformatf("%s: write %h size %0d, expected %0d", where, addr, size, e.w.size));
    if (strb != e.w.strb)
      fail($sformatf("%s: write %h (%s chunk %0d beat %0d) strobes %h, expected %h", where, addr,
                     fmt_name(int'(descs[e.desc].d.src_fmt), int'(descs[e.desc].d.dst_fmt)),
                     e.index, e.w.beat, strb, e.w.strb));
    if ((data & mask) != (e.w.data & mask)) begin
      fail($sformatf("%s: write %h (%s chunk %0d beat %0d%s) data differs", where, addr,
                     fmt_name(int'(descs[e.desc].d.src_fmt), int'(descs[e.desc].d.dst_fmt)),
                     e.index, e.w.beat, e.w.scale ? " scale" : ""));
      for (int k = 0; k < 16; k++)
        if ((data[32*k +: 32] & mask[32*k +: 32]) != (e.w.data[32*k +: 32] & mask[32*k +: 32]))
          $display("  word %2d: got %h expected %h", k, data[32*k +: 32], e.w.data[32*k +: 32]);
    end
    if (!check_error)
      return 1;
    if (e.w.err_mode == 2'd0 && error)
      fail($sformatf("%s: write %h carries an error, chunk %0d has none", where, addr, e.index));
    if (e.w.err_mode == 2'd1 && !error)
      fail($sformatf("%s: write %h lacks the error of chunk %0d", where, addr, e.index));
    return 1;
  endfunction

  // -------- Reset of the core --------
  // Abandons every accepted descriptor; writes for them are unexpected from now on.
  function automatic void abandon_accepted();
    longint stale [$];
    foreach (descs[id])
      if (descs[id].accepted && !descs[id].completed)
        descs[id].abandoned = 1;
    foreach (expected[k])
      if (descs[expected[k].desc].abandoned)
        stale.push_back(k);
    foreach (stale[n]) begin
      expected.delete(stale[n]);
      expected_alt.delete(stale[n]);
      expected_count--;
    end
    foreach (chunks[k])
      if (descs[chunks[k].desc].abandoned)
        chunks[k].aborted = 1;
  endfunction

  function automatic longint flit_cycle(longint key, int k);
    case (k)
      0:       return chunks[key].flit_cycle_0;
      1:       return chunks[key].flit_cycle_1;
      2:       return chunks[key].flit_cycle_2;
      default: return chunks[key].flit_cycle_3;
    endcase
  endfunction

  function automatic void set_flit_cycle(longint key, int k, longint value);
    case (k)
      0:       chunks[key].flit_cycle_0 = value;
      1:       chunks[key].flit_cycle_1 = value;
      2:       chunks[key].flit_cycle_2 = value;
      default: chunks[key].flit_cycle_3 = value;
    endcase
  endfunction

endpackage
