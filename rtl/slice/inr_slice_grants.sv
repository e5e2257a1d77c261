// ==============================================================================
// inr_slice_grants.sv: response grants, row accounting and free rows
// ==============================================================================

module inr_slice_grants
  import inr_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Intake events (c2 register), at most one per cycle
  input  logic        first_flit,
  input  logic        late_first,
  input  logic        unstarted_timeout,
  input  logic [1:0]  event_class,

  // Walker issue; pending says a chunk waits to issue
  input  logic        issue_pending,
  input  logic        hold_grants,
  input  logic        issue_req,
  input  logic [1:0]  issue_class,
  output logic        issue_ok,

  // Rows leaving staging
  input  logic        return0,
  input  logic [5:0]  return0_row,
  input  logic        return1,
  input  logic [5:0]  return1_row,

  // Rows of a starting chunk (head of the free-row FIFO)
  output logic [23:0] head_rows,

  output logic        grant,
  output logic        count_unstarted,
  output logic        rows_idle,
  output logic        unstarted_idle
);

  // -------- Accounting state --------
  logic [7:0]  unstarted [3];
  logic [8:0]  unstarted_total;
  logic [2:0]  widest;
  logic [7:0]  grants;
  logic [9:0]  grants3;
  logic [6:0]  free_rows;
  logic [11:0] credit_rows;
  logic [2:0]  some;
  logic [2:0]  many;

  // Sixteen unused grants cover the partner's 64-cycle grant delay at one
  // chunk per four cycles; more would only hold rows that a wider chunk needs.
  localparam logic [7:0] GRANT_LIMIT = 8'd16;

  function automatic logic [11:0] times_grants(logic [2:0] factor, logic [7:0] g, logic [9:0] g3);
    logic [11:0] product;
    case (factor)
      3'd1:    product = {4'd0, g};
      3'd2:    product = {3'd0, g, 1'b0};
      3'd3:    product = {2'd0, g3};
      3'd4:    product = {2'd0, g, 2'b00};
      default: product = 12'd0;
    endcase
    return product;
  endfunction

  // -------- Intake event --------
  logic        pipe_event;
  logic        class_dec;
  logic [2:0]  class_rows;
  logic [2:0]  widest_after;
  logic [11:0] release_rows;
  logic        left [3];

  assign pipe_event = first_flit | late_first | unstarted_timeout;
  assign class_dec  = first_flit | unstarted_timeout;
  assign class_rows = 3'b001 << event_class;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (class_dec & (event_class == 2'(c)))
        left[c] = many[c];
      else
        left[c] = some[c];
    end
    widest_after = left[2] ? 3'd4 : (left[1] ? 3'd2 : (left[0] ? 3'd1 : 3'd0));
  end

  // Rows given back by an intake event. A first flit frees its grant's
  // widest rows minus its own class, and a fall of the widest class shrinks
  // every grant still unused: (W' - R) + (W - W') * G with G before the flit.
  always_comb begin
    release_rows = 12'd0;
    if (first_flit)
      release_rows = {9'd0, widest_after} - {9'd0, class_rows} + times_grants(widest - widest_after, grants, grants3);
    else if (late_first & (grants != 8'd0))
      release_rows = {9'd0, widest};
    else if (unstarted_timeout)
      release_rows = times_grants(widest - widest_after, grants, grants3);
  end

  // -------- Issue widening --------
  logic [2:0]  issue_rows;
  logic        widen;
  logic [11:0] widen_rows;
  logic        widen_short;

  assign issue_rows  = 3'b001 << issue_class;
  assign widen       = (issue_rows > widest);
  assign widen_rows  = widen ? times_grants(issue_rows - widest, grants, grants3) : 12'd0;
  assign widen_short = (widen_rows > {5'd0, free_rows});

  // An issue can share its cycle with an intake event when it widens
  // nothing, neither before the event nor after it, so that one update of
  // the counts covers both. Requests are four cycles apart at full rate,
  // and a slip for an event would cost a request slot for good.
  logic issue_with_event;
  assign issue_with_event = class_dec ? (issue_rows <= widest_after) : !widen;
  assign issue_ok         = !widen_short & (!pipe_event | issue_with_event);

  logic issue;
  assign issue = issue_req & issue_ok;

  // -------- Grant --------
  // Grants stop while a wider chunk waits for rows, so that first flits
  // return the rows of the unused grants instead of new grants taking them.
  // They also stop while a timeout needs a cycle with no flit.
  logic send;
  assign send = !pipe_event & !issue & !hold_grants & !(issue_pending & widen_short) & (grants < GRANT_LIMIT) &
                ({1'b0, grants} < unstarted_total) & (widest != 3'd0) & ({4'd0, widest} <= free_rows);

  // -------- State update --------
  // Never above 64 rows; the upper bits only carry the sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] free_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  returned;

  // Rows given back are credited a cycle late, which only delays their use.
  assign returned  = {1'b0, return0} + {1'b0, return1};
  assign free_next = {5'd0, free_rows} + credit_rows -
                     (issue ? widen_rows : (send ? {9'd0, widest} : 12'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++)
        unstarted[c] <= 8'd0;
      unstarted_total <= 9'd0;
      widest          <= 3'd0;
      grants          <= 8'd0;
      grants3         <= 10'd0;
      free_rows       <= 7'd64;
      credit_rows     <= 12'd0;
      some            <= 3'b000;
      many            <= 3'b000;
      grant           <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        logic [7:0] count;
        count = unstarted[c];
        if (class_dec & (event_class == 2'(c)))
          count = count - 8'd1;
        if (issue & (issue_class == 2'(c)))
          count = count + 8'd1;
        unstarted[c] <= count;
        some[c]      <= (count != 8'd0);
        many[c]      <= (count > 8'd1);
      end

      unstarted_total <= unstarted_total - {8'd0, class_dec} + {8'd0, issue};

      if (class_dec)
        widest <= widest_after;
      else if (issue & widen)
        widest <= issue_rows;

      if ((first_flit | late_first) & (grants != 8'd0)) begin
        grants  <= grants - 8'd1;
        grants3 <= grants3 - 10'd3;
      end else if (send) begin
        grants  <= grants + 8'd1;
        grants3 <= grants3 + 10'd3;
      end

      free_rows   <= free_next[6:0];
      credit_rows <= release_rows + {10'd0, returned};
      grant       <= send;
    end
  end

  // -------- Free-row FIFO --------
  logic [5:0] fifo [64];
  logic [5:0] read_ptr;
  logic [5:0] write_ptr;
  logic [6:0] fifo_count;
  logic [2:0] pop_count;
  logic [5:0] push1_ptr;

  assign pop_count = first_flit ? class_rows : 3'd0;
  assign push1_ptr = write_ptr + {5'd0, return0};

  always_comb begin
    for (int k = 0; k < 4; k++)
      head_rows[6*k +: 6] = fifo[read_ptr + 6'(k)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 64; r++)
        fifo[r] <= 6'(r);
      read_ptr   <= 6'd0;
      write_ptr  <= 6'd0;
      fifo_count <= 7'd64;
    end else begin
      if (return0)
        fifo[write_ptr] <= return0_row;
      if (return1)
        fifo[push1_ptr] <= return1_row;
      read_ptr   <= read_ptr + {3'd0, pop_count};
      write_ptr  <= write_ptr + {4'd0, returned};
      fifo_count <= fifo_count - {4'd0, pop_count} + {5'd0, returned};
    end
  end

  // A cycle counts toward the bound of a chunk without a first flit unless
  // a grant is held back for rows in it or in the cycle before: fewer
  // grants than the limit and than the unstarted chunks are out, and the
  // rows for the next grant, or for widening them all, are short.
  logic held_now;
  logic held_before;

  assign held_now = (grants < GRANT_LIMIT) & ({1'b0, grants} < unstarted_total) &
                    (({4'd0, widest} > free_rows) | (issue_pending & widen_short));

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_before <= 1'b0;
    else
      held_before <= held_now;
  end

  assign count_unstarted = !held_now & !held_before;

  assign rows_idle      = (fifo_count == 7'd64);
  assign unstarted_idle = (unstarted_total == 9'd0);

endmodule
