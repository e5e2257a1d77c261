// ==============================================================================
// inr_slice_tb_switch.sv: switch model on one link port
// ==============================================================================

`timescale 1ns/1ps

module inr_slice_tb_switch (
  input  logic         clk,
  input  logic         partner_rst,
  input  logic [2:0]   port,
  input  logic         lnk_req_valid,
  input  logic [95:0]  lnk_req_data,
  output logic         lnk_req_credit,
  output logic         lnk_rsp_valid,
  output logic [511:0] lnk_rsp_data,
  output logic [8:0]   lnk_rsp_tag,
  output logic [1:0]   lnk_rsp_flit,
  output logic         lnk_rsp_error,
  output logic [7:0]   lnk_rsp_parity,
  input  logic         lnk_rsp_credit,
  input  logic         lnk_active,
  output logic         idle,
  output int           requests,
  output int           flits
);

  import inr_model_pkg::*;
  import inr_slice_tb_board::*;

  // -------- State --------
  longint waiting      [$];
  longint ready_at     [$];
  longint grant_at     [$];
  longint active       [$];
  int     active_left  [$];
  logic [7:0] active_order [$];
  longint batch_key    [$];
  int     batch_flit   [$];
  longint extra_key    [$];
  int     extra_flit   [$];
  longint extra_at     [$];
  longint late_key     [$];
  longint late_at      [$];
  longint credit_due   [$];
  longint holder       [int];
  longint withheld_key [$];

  int     credits_given;
  int     grants_seen;
  int     outstanding;
  int     initial_left;
  longint credit_start;
  longint last_request;
  longint batch_wait;
  longint last_flit;
  bit     active_seen;

  // -------- Counted cycles --------
  bit         unstarted_keys [longint];
  longint     first_recent   [$];
  int         first_flits;
  int         unstarted_out;
  int         quiet_run;
  logic [8:0] held_tag;
  bit         held_seen;
  bit         held_released;
  bit         held_started;

  logic         out_valid;
  logic [511:0] out_data;
  logic [8:0]   out_tag;
  logic [1:0]   out_flit;
  logic         out_error;
  logic [7:0]   out_parity;
  logic         out_credit;

  function automatic void clear_state();
    waiting.delete();
    ready_at.delete();
    grant_at.delete();
    active.delete();
    active_left.delete();
    active_order.delete();
    batch_key.delete();
    batch_flit.delete();
    extra_key.delete();
    extra_flit.delete();
    extra_at.delete();
    late_key.delete();
    late_at.delete();
    credit_due.delete();
    holder.delete();
    withheld_key.delete();
    credits_given = 0;
    grants_seen   = 0;
    outstanding   = 0;
    initial_left  = 0;
    credit_start  = 0;
    last_request  = -100;
    batch_wait    = -1;
    last_flit     = -100;
    active_seen   = 0;
    requests      = 0;
    unstarted_keys.delete();
    first_recent.delete();
    first_flits   = 0;
    unstarted_out = 0;
    quiet_run     = 0;
    held_tag      = '0;
    held_seen     = 0;
    held_released = 0;
    held_started  = 0;
  endfunction

  initial begin
    clear_state();
    flits          = 0;
    lnk_req_credit = 0;
    lnk_rsp_valid  = 0;
    lnk_rsp_data   = '0;
    lnk_rsp_tag    = '0;
    lnk_rsp_flit   = '0;
    lnk_rsp_error  = 0;
    lnk_rsp_parity = '0;
    idle           = 1;
  end

  // -------- Request intake --------
  // An entry whose chunk lacks flits is freed no earlier than 4,354 cycles
  // of the partner's bound after its request, and so no earlier than 4,354
  // cycles in all.
  localparam int QUARANTINE_CYCLES = 4354;

  function automatic void take_request();
    longint     key;
    chunk_t     c;
    int         entry;
    longint     previous;
    string      name;
    name = $sformatf("link %0d", port);
    key  = longint'(lnk_req_data[39:0]);
    entry = int'(lnk_req_data[47:40]);

    if (credits_given - requests <= 0)
      fail($sformatf("%s: request without a credit", name));
    if (cycle - last_request < 4)
      fail($sformatf("%s: requests %0d cycles apart", name, cycle - last_request));
    last_request = cycle;
    requests++;
    if (lnk_req_data[95:50] != '0)
      fail($sformatf("%s: request bits 95:50 not zero", name));
    if (entry >= window + 4)
      fail($sformatf("%s: request tag entry %0d beyond the scoreboard", name, entry));
    if (entry_order_left > 0) begin
      if (entry != entry_order_next)
        fail($sformatf("%s: request took entry %0d, the first free entry is %0d", name, entry, entry_order_next));
      entry_order_next = entry + 1;
      entry_order_left--;
    end
    if (!chunks.exists(key)) begin
      fail($sformatf("%s: request for unknown chunk address %h", name, key));
      return;
    end
    c = chunks[key];
    if (c.aborted)
      fail($sformatf("%s: request for chunk %h of an abandoned descriptor", name, key));
    if (c.requested)
      fail($sformatf("%s: chunk %h requested twice", name, key));
    if ((c.index % 8) != int'(port) || !c.in_scope)
      fail($sformatf("%s: chunk %0d of descriptor %0d requested on the wrong port", name, c.index, c.desc));
    if (lnk_req_data[49] != descs[c.desc].d.src_fmt)
      fail($sformatf("%s: request source format %0d, descriptor has %0d", name, lnk_req_data[49],
                     descs[c.desc].d.src_fmt));

    // Entry reuse
    if (holder.exists(entry)) begin
      previous = holder[entry];
      if (chunks[previous].sent != 4'hF && !chunks[previous].aborted) begin
        if (chunks[previous].lost == 4'd0 && chunks[previous].late >= 0)
          fail($sformatf("%s: entry %0d reused while its chunk is outstanding", name, entry));
        else if (cycle < chunks[previous].request_cycle + QUARANTINE_CYCLES)
          fail($sformatf("%s: timed-out entry %0d of chunk %0d (flits %b) taken by chunk %0d %0d cycles after its request",
                         name, entry, chunks[previous].index, chunks[previous].sent, c.index,
                         cycle - chunks[previous].request_cycle));
      end
    end
    holder[entry] = key;
    if (held_seen && !held_released && entry == int'(held_tag[7:0])) begin
      held_reuses++;
      $display("%0d: link %0d entry %0d of the held chunk taken again by chunk %0d, tag %h, %0d counted cycles",
               cycle, port, entry, chunks[key].index, lnk_req_data[48:40], held_counted);
    end

    if (trace_port == int'(port))
      $display("%0d: link %0d request %h tag %h chunk %0d of descriptor %0d", cycle, port, key,
               lnk_req_data[48:40], c.index, c.desc);
    c.requested     = 1;
    c.tag           = lnk_req_data[48:40];
    c.request_cycle = cycle;
    chunks[key]     = c;
    credit_due.push_back(cycle + urand(credit_return_min, credit_return));

    if (key == held_chunk) begin
      held_seen    = 1;
      held_tag     = c.tag;
      held_counted = 0;
      held_reuses  = 0;
      $display("%0d: link %0d holds chunk %0d of descriptor %0d, tag %h", cycle, port, c.index, c.desc, c.tag);
      return;
    end

    if (c.withheld) begin
      withheld_key.push_back(key);
      return;
    end

    if (c.lost == 4'hF) begin
      if (c.late > 0) begin
        late_key.push_back(key);
        late_at.push_back(cycle + c.late);
      end
      return;
    end
    unstarted_keys[key] = 1;
    unstarted_out++;
    if (c.lost == 4'd0) begin
      outstanding++;
      if (outstanding > window + 2)
        fail($sformatf("%s: %0d requests outstanding, window %0d allows %0d", name, outstanding, window, window + 2));
    end
    // The round trip runs from the request's cycle at the pins to the last flit
    // of its chunk there, when the chunk's four flits leave back to back.
    waiting.push_back(key);
    if (c.first_delay > 0)
      ready_at.push_back(cycle + c.first_delay);
    else
      ready_at.push_back(cycle - 4 + urand(round_trip_min, round_trip_max) + port_stagger * int'(port));
    if (c.lost != 4'd0 && c.late > 0)
      for (int k = 0; k < 4; k++)
        if (c.lost[k]) begin
          extra_key.push_back(key);
          extra_flit.push_back(k);
          extra_at.push_back(cycle + c.late);
        end
  endfunction

  // -------- Chunk start --------
  // A chunk near the partner's deadline goes first, whatever the policy, so
  // that no slice times out an entry that the switch merely kept waiting.
  function automatic int pick_ready();
    int choice [$];
    foreach (waiting[n])
      if (waiting[n] == held_chunk || (chunks[waiting[n]].withheld && ready_at[n] <= cycle))
        return n;
    foreach (waiting[n])
      if (ready_at[n] <= cycle)
        choice.push_back(n);
    if (choice.size() == 0)
      return -1;
    if (cycle - chunks[waiting[choice[0]]].request_cycle > 1200)
      return choice[0];
    case (pick_policy)
      PICK_OLDEST: return choice[0];
      PICK_NEWEST: return choice[choice.size() - 1];
      default:     return choice[urand(0, choice.size() - 1)];
    endcase
  endfunction

  function automatic int usable_grants();
    int n;
    n = 0;
    foreach (grant_at[g])
      if (grant_at[g] <= cycle)
        n++;
    return n;
  endfunction

  function automatic void use_grant();
    foreach (grant_at[g])
      if (grant_at[g] <= cycle) begin
        grant_at.delete(g);
        return;
      end
  endfunction

  function automatic int ready_count();
    int n;
    n = 0;
    foreach (ready_at[r])
      if (ready_at[r] <= cycle)
        n++;
    return n;
  endfunction

  function automatic logic [7:0] flit_order(longint key);
    logic [7:0] order;
    int         a;
    int         b;
    int         t;
    int         seq [4];
    seq = '{0, 1, 2, 3};
    if (flit_policy == FLITS_RANDOM)
      for (int n = 3; n > 0; n--) begin
        a      = urand(0, n);
        t      = seq[n];
        seq[n] = seq[a];
        seq[a] = t;
      end
    for (int n = 0; n < 4; n++)
      order[2*n +: 2] = 2'(seq[n]);
    return order;
  endfunction

  function automatic void start_chunks();
    int     n;
    int     possible;
    longint key;
    int     rounds [4];
    longint members [$];
    chunk_t c;
    logic [7:0] order;
    int     left;

    if (flit_policy == FLITS_ROUNDS) begin
      if (batch_key.size() != 0)
        return;
      possible = usable_grants();
      if (ready_count() < possible)
        possible = ready_count();
      if (possible == 0) begin
        batch_wait = -1;
        return;
      end
      if (batch_wait < 0)
        batch_wait = cycle;
      if (possible < batch_max && cycle - batch_wait < 32)
        return;
      batch_wait = -1;
      if (possible > batch_max)
        possible = batch_max;
      for (int m = 0; m < possible; m++) begin
        n = pick_ready();
        members.push_back(waiting[n]);
        waiting.delete(n);
        ready_at.delete(n);
        use_grant();
      end
      rounds = '{0, 2, 1, 3};
      for (int r = 0; r < 4; r++)
        foreach (members[m])
          if (!chunks[members[m]].lost[rounds[r]]) begin
            batch_key.push_back(members[m]);
            batch_flit.push_back(rounds[r]);
          end
      return;
    end

    while (active.size() < interleave && usable_grants() > 0) begin
      n = pick_ready();
      if (n < 0)
        return;
      key = waiting[n];
      waiting.delete(n);
      ready_at.delete(n);
      use_grant();
      if (chunks[key].withheld) begin
        send_withheld(key);
        continue;
      end
      c     = chunks[key];
      order = flit_order(key);
      left  = 0;
      for (int k = 0; k < 4; k++)
        if (!c.lost[order[2*k +: 2]])
          left++;
      active.push_back(key);
      active_order.push_back(order);
      active_left.push_back(left);
    end
  endfunction

  // -------- Withheld chunks --------
  // A withheld chunk waits until the bench has seen it time out. Its grant
  // then carries flit 3 at once and the other three late in its bound.
  function automatic void release_withheld();
    foreach (withheld_key[n])
      if (chunks[withheld_key[n]].settled) begin
        waiting.push_back(withheld_key[n]);
        ready_at.push_back(cycle);
        withheld_key.delete(n);
        return;
      end
  endfunction

  function automatic void send_withheld(longint key);
    longint due;
    extra_key.push_back(key);
    extra_flit.push_back(3);
    extra_at.push_back(cycle);
    for (int k = 2; k >= 0; k--) begin
      due = chunks[key].request_cycle + chunks[key].late + 3 * (2 - k);
      extra_key.push_back(key);
      extra_flit.push_back(k);
      extra_at.push_back((due > cycle) ? due : cycle + 1);
    end
  endfunction

  // -------- Flit output --------
  // A late flit must find its entry quarantined, free or taken once more.
  // Its tag on another outstanding chunk means the entry was taken twice
  // within the partner's bound.
  function automatic void check_late_tag(longint key, int k);
    longint other;
    int     entry;
    entry = int'(chunks[key].tag[7:0]);
    if (!holder.exists(entry) || holder[entry] == key)
      return;
    other = holder[entry];
    if (chunks[other].tag == chunks[key].tag && chunks[other].sent != 4'hF && !chunks[other].aborted)
      fail($sformatf("link %0d: late flit %0d of chunk %0d, %0d cycles after its request, carries tag %h of chunk %0d requested at cycle %0d",
                     port, k, chunks[key].index, cycle - chunks[key].request_cycle, chunks[key].tag,
                     chunks[other].index, chunks[other].request_cycle));
  endfunction

  function automatic void send_flit(longint key, int k, bit counted);
    chunk_t       c;
    desc_record_t r;
    logic [511:0] data;
    logic [7:0]   p;
    c    = chunks[key];
    r    = descs[c.desc];
    if (!counted || c.late < 0 || c.first_delay > 0)
      check_late_tag(key, k);
    if (c.sent == 4'd0) begin
      first_flits++;
      first_recent.push_back(cycle);
      if (unstarted_keys.exists(key)) begin
        unstarted_keys.delete(key);
        unstarted_out--;
      end
      if (key == held_chunk) begin
        held_started    = 1;
        held_first_flit = cycle;
        if (held_counted >= 4096)
          fail($sformatf("link %0d: held chunk's first flit %0d counted cycles after its request", port,
                         held_counted));
      end
    end
    if (key == held_chunk)
      held_last_flit = cycle;
    data = flit_data(r.seed, chunk_source(r.d, c.index), k, int'(r.d.src_fmt), r.pattern);
    p    = parity(data);
    if (c.parity_flits[k])
      p[k] = ~p[k];
    out_valid  = 1'b1;
    out_data   = data;
    out_tag    = c.tag;
    out_flit   = 2'(k);
    out_error  = c.error_flits[k];
    out_parity = p;
    flits++;
    flits_sent++;
    c.sent[k]   = 1'b1;
    chunks[key] = c;
    if (!counted || c.late < 0) begin
      drops_sent++;
      if (!counted)
        return;
    end
    set_flit_cycle(key, k, cycle);
    last_flit = cycle;
    if (trace_port == int'(port))
      $display("%0d: link %0d flit %0d of chunk %0d of descriptor %0d", cycle, port, k, c.index, c.desc);
    if ((c.sent | c.lost) == 4'hF) begin
      if (c.lost == 4'd0 && c.late >= 0) begin
        outstanding--;
        note_round_trip(cycle + 1 - c.request_cycle);
      end
      if (c.duplicate) begin
        extra_key.push_back(key);
        extra_flit.push_back(urand(0, 3));
        extra_at.push_back(cycle + 8);
      end
    end
  endfunction

  function automatic void send_junk();
    logic [511:0] data;
    int           entry;
    int           n;
    longint       key;
    data = {16{$urandom}};
    out_valid  = 1'b1;
    out_data   = data;
    out_flit   = 2'(urand(0, 3));
    out_error  = 1'b0;
    out_parity = parity(data);
    if (waiting.size() != 0 && urand(0, 1) == 1) begin
      n   = urand(0, waiting.size() - 1);
      key = waiting[n];
      out_tag = {~chunks[key].tag[8], chunks[key].tag[7:0]};
    end else begin
      entry   = urand(window + 4, 255);
      out_tag = {1'(urand(0, 1)), 8'(entry)};
    end
    drops_sent++;
    flits++;
    flits_sent++;
  endfunction

  function automatic bit send_extra();
    foreach (extra_at[n])
      if (extra_at[n] <= cycle) begin
        if (chunks[extra_key[n]].aborted) begin
          extra_key.delete(n);
          extra_flit.delete(n);
          extra_at.delete(n);
          return 0;
        end
        send_flit(extra_key[n], extra_flit[n], 0);
        extra_key.delete(n);
        extra_flit.delete(n);
        extra_at.delete(n);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit send_normal();
    int     n;
    int     k;
    longint key;
    if (cycle - last_flit < flit_spacing)
      return 0;
    if (flit_policy == FLITS_ROUNDS) begin
      if (batch_key.size() == 0)
        return 0;
      key = batch_key.pop_front();
      k   = batch_flit.pop_front();
      send_flit(key, k, 1);
      return 1;
    end
    if (active.size() == 0)
      return 0;
    n = (flit_policy == FLITS_IN_ORDER && interleave <= 1) ? 0 : urand(0, active.size() - 1);
    key = active[n];
    do begin
      k = int'(active_order[n][1:0]);
      active_order[n] = active_order[n] >> 2;
    end while (chunks[key].lost[k]);
    send_flit(key, k, 1);
    active_left[n]--;
    if (active_left[n] == 0) begin
      active.delete(n);
      active_order.delete(n);
      active_left.delete(n);
    end
    return 1;
  endfunction

  // Unstarted lost chunks come back late and need a grant like any chunk
  function automatic void release_late();
    foreach (late_at[n])
      if (late_at[n] <= cycle) begin
        chunks[late_key[n]].lost = 4'd0;
        chunks[late_key[n]].late = -1;
        waiting.push_back(late_key[n]);
        ready_at.push_back(cycle);
        late_key.delete(n);
        late_at.delete(n);
        return;
      end
  endfunction

  // Late chunks that could not start within the partner's 4096 cycles are
  // never sent. The held chunk keeps its bound in counted cycles instead.
  function automatic void expire_late();
    foreach (waiting[n])
      if ((chunks[waiting[n]].late < 0 || chunks[waiting[n]].first_delay > 0) && waiting[n] != held_chunk &&
          cycle > chunks[waiting[n]].request_cycle + 4000) begin
        chunks[waiting[n]].lost = 4'hF;
        waiting.delete(n);
        ready_at.delete(n);
        return;
      end
  endfunction

  // -------- Held chunk --------
  // Counts the cycles toward the held chunk's bound from the ports alone. A
  // cycle is left out only beyond the 256th of a run without a grant in
  // which fewer than 16 grants are out, allowing for first flits still on
  // their way, and fewer than the requested chunks that will start. Only a
  // hold-back for rows stops grants that long.
  function automatic void count_held();
    int out;
    while (first_recent.size() != 0 && first_recent[0] < cycle - 16)
      void'(first_recent.pop_front());
    out = grants_seen - first_flits;
    if (lnk_rsp_credit || out + first_recent.size() >= 16 || out >= unstarted_out)
      quiet_run = 0;
    else
      quiet_run++;
    if (!held_seen || held_started)
      return;
    if (quiet_run <= 256)
      held_counted++;
    if (!held_released && (held_counted >= 4096 - held_margin || (held_timed_out && held_reuses >= 2))) begin
      chunks[held_chunk].lost = 4'd0;
      chunks[held_chunk].late = -1;
      waiting.push_back(held_chunk);
      ready_at.push_back(cycle);
      held_released = 1;
      $display("%0d: link %0d sends the held chunk, tag %h, after %0d counted cycles (%0d in all), its entry taken %0d times since",
               cycle, port, held_tag, held_counted, cycle - chunks[held_chunk].request_cycle, held_reuses);
    end
  endfunction

  // -------- Cycle --------
  always @(posedge clk) begin
    out_valid  = 1'b0;
    out_error  = 1'b0;
    out_credit = 1'b0;
    out_data   = lnk_rsp_data;
    out_tag    = lnk_rsp_tag;
    out_flit   = lnk_rsp_flit;
    out_parity = lnk_rsp_parity;
    if (partner_rst) begin
      clear_state();
    end else begin
      if (!lnk_active && (lnk_req_valid || lnk_rsp_credit))
        fail($sformatf("link %0d: valid or credit output while lnk_active is low", port));
      if (lnk_active && !active_seen) begin
        active_seen  = 1;
        credit_start = cycle + credit_delay;
        initial_left = credit_depth;
      end

      if (lnk_req_valid)
        take_request();
      if (lnk_rsp_credit) begin
        grants_seen++;
        if (grants_seen > requests)
          fail($sformatf("link %0d: %0d grants for %0d requests", port, grants_seen, requests));
        grant_at.push_back(cycle + urand(grant_delay_min, grant_delay_max));
        if (trace_port == int'(port))
          $display("%0d: link %0d grant %0d", cycle, port, grants_seen);
      end

      // Request credits
      if (active_seen && initial_left > 0 && cycle >= credit_start) begin
        out_credit = 1'b1;
        initial_left--;
        credits_given++;
      end else if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        out_credit = 1'b1;
        credits_given++;
      end

      count_held();

      // Responses
      release_withheld();
      release_late();
      expire_late();
      if (active_seen && lnk_active) begin
        start_chunks();
        if (!send_extra())
          if (!send_normal())
            if (junk_permille > 0 && urand(1, 1000) <= junk_permille)
              send_junk();
      end
    end
    idle = (waiting.size() == 0) && (active.size() == 0) && (batch_key.size() == 0) &&
           (extra_key.size() == 0) && (late_key.size() == 0) && (withheld_key.size() == 0) &&
           !(held_seen && !held_started);
    lnk_req_credit <= out_credit;
    lnk_rsp_valid  <= out_valid;
    lnk_rsp_data   <= out_data;
    lnk_rsp_tag    <= out_tag;
    lnk_rsp_flit   <= out_flit;
    lnk_rsp_error  <= out_error;
    lnk_rsp_parity <= out_parity;
  end

endmodule
