// ==============================================================================
// inr_slice_scoreboard.sv: outstanding chunk scoreboard
// ==============================================================================

module inr_slice_scoreboard
  import inr_slice_pkg::*;
#(
  parameter int WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  // Allocate
  input  logic        alloc,
  input  logic [7:0]  alloc_index,
  input  logic        alloc_gen,
  input  logic [1:0]  alloc_class,
  output logic        free_valid,
  output logic [7:0]  free_index,
  output logic        free_gen,

  // Request sent on the link: the entry's age starts again
  input  logic        sent,
  input  logic [7:0]  sent_index,

  // Lookup and update (c1): a response flit, or a timeout token
  input  logic        look_valid,
  input  logic        look_token,
  input  logic [7:0]  look_index,
  input  logic        look_gen,
  input  logic [1:0]  look_flit,
  input  logic        look_error,
  output logic        look_accept,
  output logic        look_first,
  output logic        look_last,
  output logic        look_late_first,
  output logic        look_late_done,
  output logic        look_token_ok,
  output logic [3:0]  look_mask,
  output logic        look_started,
  output logic [1:0]  look_class,
  output logic [23:0] look_rows,
  output logic        look_chunk_error,

  // Row write and retire (c2)
  input  logic        c2_rows_we,
  input  logic        c2_retire,
  input  logic [7:0]  c2_index,
  input  logic [23:0] c2_rows,

  // Timeout candidates; a chunk without a first flit ages in counted cycles
  input  logic        count_unstarted,
  output logic        due_soon,
  output logic        aged_valid,
  output logic [7:0]  aged_index,
  output logic        aged_gen
);

  localparam int ENTRIES = WINDOW + 4;

  // Age steps of 256 cycles. A waiting entry times out at age 10, and a
  // quarantined one is freed at age 9 after its token (specification,
  // section 7).
  localparam logic [3:0] TIMEOUT_AGE = 4'd10;
  localparam logic [3:0] FREE_AGE    = 4'd9;

  // -------- Entries --------
  logic [1:0]  state   [ENTRIES];
  logic        gen     [ENTRIES];
  logic [3:0]  mask    [ENTRIES];
  logic        started [ENTRIES];
  logic [1:0]  cls     [ENTRIES];
  logic [23:0] rows    [ENTRIES];
  logic [3:0]  age     [ENTRIES];
  logic        err     [ENTRIES];

  // -------- Age ticks --------
  // tick follows every 256 cycles; counted_tick every 256 cycles in which
  // grants were not held back for rows. An entry whose chunk has no first
  // flit ages at counted ticks, a started one at ticks.
  logic [7:0] tick_count;
  logic       tick;
  logic [7:0] counted_count;
  logic       counted_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count    <= 8'd0;
      tick          <= 1'b0;
      counted_count <= 8'd0;
      counted_tick  <= 1'b0;
    end else begin
      tick_count    <= tick_count + 8'd1;
      tick          <= (tick_count == 8'd255);
      counted_count <= counted_count + {7'd0, count_unstarted};
      counted_tick  <= count_unstarted & (counted_count == 8'd255);
    end
  end

  // -------- Lookup read --------
  // Every read is an AND-OR over the entries, so an index beyond the last
  // entry reads zero (free, generation 0, empty mask).
  logic [ENTRIES-1:0] look_hit;
  logic [1:0]  read_state;
  logic        read_gen;
  logic [3:0]  read_mask;
  logic        read_started;
  logic [1:0]  read_class;
  logic [23:0] read_rows;
  logic        read_err;
  logic [3:0]  flit_bit;
  logic        match;
  logic        forward_rows;

  always_comb begin
    read_state   = ENTRY_FREE;
    read_gen     = 1'b0;
    read_mask    = 4'd0;
    read_started = 1'b0;
    read_class   = CLASS_1;
    read_rows    = 24'd0;
    read_err     = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      look_hit[e]  = (look_index == 8'(e));
      read_state   = read_state   | (look_hit[e] ? state[e]   : 2'd0);
      read_gen     = read_gen     | (look_hit[e] & gen[e]);
      read_mask    = read_mask    | (look_hit[e] ? mask[e]    : 4'd0);
      read_started = read_started | (look_hit[e] & started[e]);
      read_class   = read_class   | (look_hit[e] ? cls[e]     : 2'd0);
      read_rows    = read_rows    | (look_hit[e] ? rows[e]    : 24'd0);
      read_err     = read_err     | (look_hit[e] & err[e]);
    end
  end

  assign flit_bit = 4'b0001 << look_flit;

  assign look_started     = read_started;
  assign look_class       = read_class;
  assign look_chunk_error = read_err;
  assign look_mask        = read_mask;

  // Rows of a first flit are written one stage later, so a flit of the same
  // chunk right behind it takes them from that write.
  assign forward_rows = c2_rows_we & (c2_index == look_index);
  assign look_rows    = forward_rows ? c2_rows : read_rows;

  assign match = look_valid & !look_token & (read_gen == look_gen) & ((read_mask & flit_bit) == 4'd0);

  assign look_accept     = match & (read_state == ENTRY_WAIT);
  assign look_first      = look_accept & !look_started;
  assign look_last       = look_accept & ((read_mask | flit_bit) == 4'hF);
  assign look_late_first = match & (read_state == ENTRY_QUAR) & !look_started;
  assign look_late_done  = match & (read_state == ENTRY_QUAR) & ((read_mask | flit_bit) == 4'hF);
  assign look_token_ok   = look_valid & look_token & (read_state == ENTRY_WAIT) &
                           (read_gen == look_gen) & (read_mask != 4'hF);

  // -------- Entry update --------
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic hit;
      logic entry_match;
      logic token_hit;
      logic step;
      hit         = look_valid & look_hit[e];
      entry_match = hit & !look_token & (gen[e] == look_gen) & ((mask[e] & flit_bit) == 4'd0);
      token_hit   = hit & look_token & (state[e] == ENTRY_WAIT) & (gen[e] == look_gen) & (mask[e] != 4'hF);
      step        = (started[e] ? tick : counted_tick) & (state[e] != ENTRY_FREE) & (age[e] != TIMEOUT_AGE);

      if (!rst_n) begin
        state[e] <= ENTRY_FREE;
        gen[e]   <= 1'b0;
      end else if (alloc & (alloc_index == 8'(e))) begin
        state[e] <= ENTRY_WAIT;
        gen[e]   <= alloc_gen;
      end else if (c2_retire & (c2_index == 8'(e))) begin
        state[e] <= ENTRY_FREE;
      end else if (token_hit) begin
        state[e] <= ENTRY_QUAR;
      end else if (step & (state[e] == ENTRY_QUAR) & (age[e] == FREE_AGE - 4'd1)) begin
        state[e] <= ENTRY_FREE;
      end

      if (!rst_n) begin
        age[e] <= 4'd0;
      end else if ((alloc & (alloc_index == 8'(e))) | (sent & (sent_index == 8'(e)))) begin
        age[e] <= 4'd0;
      end else if (token_hit) begin
        age[e] <= 4'd0;
      end else if (step) begin
        age[e] <= age[e] + 4'd1;
      end

      if (alloc & (alloc_index == 8'(e))) begin
        mask[e]    <= 4'd0;
        started[e] <= 1'b0;
        err[e]     <= 1'b0;
        cls[e]     <= alloc_class;
      end else if (entry_match & (state[e] != ENTRY_FREE)) begin
        mask[e]    <= mask[e] | flit_bit;
        started[e] <= 1'b1;
        err[e]     <= err[e] | look_error;
      end

      if (c2_rows_we & (c2_index == 8'(e)))
        rows[e] <= c2_rows;
    end
  end

  // -------- Find first free and first aged --------
  logic [255:0] free_vector;
  logic [255:0] aged_vector;
  logic [8:0]   free_pick;
  logic [8:0]   aged_pick;

  logic [ENTRIES-1:0] due_started;
  logic [ENTRIES-1:0] due_unstarted;

  always_comb begin
    free_vector = '0;
    aged_vector = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_vector[e] = (state[e] == ENTRY_FREE);
      aged_vector[e] = (state[e] == ENTRY_WAIT) & (age[e] == TIMEOUT_AGE);
      due_started[e]   = (state[e] == ENTRY_WAIT) & (age[e] == TIMEOUT_AGE - 4'd1) & started[e];
      due_unstarted[e] = (state[e] == ENTRY_WAIT) & (age[e] == TIMEOUT_AGE - 4'd1) & !started[e];
    end
  end

  // An entry that times out at its next tick stops new grants for the last
  // 128 cycles (counted ones for an unstarted chunk) before it, so that the
  // flit stream has a gap for its token by the time it is due.
  always_ff @(posedge clk) begin
    if (!rst_n)
      due_soon <= 1'b0;
    else
      due_soon <= (tick_count[7] & (|due_started)) |
                  (counted_count[7] & (|due_unstarted));
  end

  // Two-level priority encode: group of sixteen first, then the entry in it
  function automatic logic [8:0] first256(logic [255:0] bits);
    logic [15:0] group_any;
    logic [4:0]  group_pick;
    logic [15:0] members;
    logic [4:0]  member_pick;
    for (int g = 0; g < 16; g++)
      group_any[g] = |bits[16*g +: 16];
    group_pick  = first16(group_any);
    members     = bits[16*group_pick[3:0] +: 16];
    member_pick = first16(members);
    return {group_pick[4] & member_pick[4], group_pick[3:0], member_pick[3:0]};
  endfunction

  assign free_pick = first256(free_vector);
  assign aged_pick = first256(aged_vector);

  // Generation bit of an entry; zero beyond the last entry
  function automatic logic gen_of(logic [7:0] index, logic [ENTRIES-1:0] bits);
    logic value;
    value = 1'b0;
    for (int e = 0; e < ENTRIES; e++)
      value = value | ((index == 8'(e)) & bits[e]);
    return value;
  endfunction

  logic [ENTRIES-1:0] gen_bits;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      gen_bits[e] = gen[e];
  end

  // Two registered steps: the search, then the generation read. Allocations
  // are at least four cycles apart, and an allocation clears both steps.
  logic       free_found;
  logic [7:0] free_first;
  logic       aged_found;
  logic [7:0] aged_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b0;
      free_first <= 8'd0;
      free_valid <= 1'b0;
      free_index <= 8'd0;
      aged_found <= 1'b0;
      aged_first <= 8'd0;
      aged_valid <= 1'b0;
      aged_index <= 8'd0;
    end else begin
      free_found <= free_pick[8] & !alloc;
      free_first <= free_pick[7:0];
      free_valid <= free_found & !alloc;
      free_index <= free_first;
      aged_found <= aged_pick[8];
      aged_first <= aged_pick[7:0];
      aged_valid <= aged_found;
      aged_index <= aged_first;
    end
  end

  always_ff @(posedge clk) begin
    free_gen <= gen_of(free_first, gen_bits);
    aged_gen <= gen_of(aged_first, gen_bits);
  end

endmodule
