// ==============================================================================
// inr_slice_walker.sv: chunk walker and request issue
// ==============================================================================

module inr_slice_walker
  import inr_slice_pkg::*;
#(
  parameter int WINDOW = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_index,

  // Descriptor queue head; the low address bits are ignored
  input  logic         head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [123:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_pop,

  // Request credits, and chunks no longer outstanding at the switch
  input  logic         credit_in,
  input  logic         chunk_done,

  // Scoreboard allocation
  input  logic         free_valid,
  input  logic [7:0]   free_index,
  input  logic         free_gen,
  output logic         alloc,
  output logic [7:0]   alloc_index,
  output logic         alloc_gen,
  output logic [1:0]   alloc_class,

  // Grant accounting
  output logic         issue_pending,
  output logic         issue_req,
  output logic [1:0]   issue_class,
  input  logic         issue_ok,

  // Format barrier
  input  logic         staging_busy,
  output logic         mx_mode,

  // Descriptor table write
  output logic         table_we,
  output logic [3:0]   table_tag,
  output logic [41:0]  table_dst_base,
  output logic [41:0]  table_scale_base,

  // Chunk-state write
  output logic         state_we,
  output logic [7:0]   state_addr,
  output chunk_info_t  state_wdata,

  // Request port
  output logic         req_valid,
  output logic [95:0]  req_data
);

  // -------- Head decode --------
  logic [39:0] head_src;
  logic [41:0] head_dst;
  logic [19:0] head_length;
  logic        head_src_fmt;
  logic [2:0]  head_dst_fmt;
  logic [3:0]  head_tag;
  logic        head_skip;

  assign head_src     = head_data[47:8];
  assign head_dst     = head_data[95:54];
  assign head_length  = head_data[115:96];
  assign head_src_fmt = head_data[116];
  assign head_dst_fmt = head_data[119:117];
  assign head_tag     = head_data[123:120];

  // Reserved formats and descriptors with no chunk for this slice are dropped
  assign head_skip = (head_dst_fmt[2:1] == 2'b11) | (head_length <= {17'd0, slice_index});

  // -------- Walker state --------
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_RUN
  } walk_state_t;

  walk_state_t state;
  logic [19:0] index;
  logic [39:0] address;
  logic [19:0] length;
  logic [41:0] dst_base;
  logic        src_fmt;
  logic [2:0]  dst_fmt;
  logic [3:0]  tag;
  logic [1:0]  chunk_class;
  logic        chunk_mx;
  logic        more;
  logic [1:0]  gap;
  logic [7:0]  credits;
  logic [7:0]  outstanding;
  logic        mode;
  logic        ready_to_issue;
  logic        issue;
  logic [2:0]  layout;
  logic [20:0] index_next;

  assign layout     = layout_of(head_src_fmt, head_dst_fmt);
  assign index_next = {1'b0, index} + 21'd8;

  assign head_pop = (state == WALK_IDLE) & head_valid;

  // The count runs from the output register to the lookup, six cycles more
  // than the switch sees at the top's pins, so two more chunks are allowed
  // to keep full rate up to a round trip of 4 x WINDOW - 1 at the pins. A
  // chunk leaving the window in this cycle opens it at once.
  localparam int LIMIT = WINDOW + 2;

  logic window_open;
  assign window_open = (outstanding < 8'(LIMIT)) | (chunk_done & (outstanding == 8'(LIMIT)));

  // Barrier: a change of staging mode waits until nothing is in flight
  assign ready_to_issue = (state == WALK_RUN) & (gap == 2'd0) & (credits != 8'd0) &
                          window_open & free_valid &
                          ((mode == chunk_mx) | !staging_busy);

  assign issue_pending = (state == WALK_RUN);
  assign issue_req     = ready_to_issue;
  assign issue_class   = chunk_class;
  assign issue         = ready_to_issue & issue_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      gap   <= 2'd0;
      mode  <= 1'b0;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (head_valid & !head_skip)
            state <= WALK_LOAD;
        end
        WALK_LOAD: begin
          state <= WALK_RUN;
        end
        default: begin
          if (issue & !more)
            state <= WALK_IDLE;
        end
      endcase

      if (issue)
        gap <= 2'd3;
      else if (gap != 2'd0)
        gap <= gap - 2'd1;

      if (issue)
        mode <= chunk_mx;
    end
  end

  // -------- Current descriptor --------
  // The slice's first chunk address is formed in the load cycle, away from
  // the queue's read mux.
  always_ff @(posedge clk) begin
    if (head_pop) begin
      index       <= {17'd0, slice_index};
      address     <= head_src;
      length      <= head_length;
      dst_base    <= head_dst;
      src_fmt     <= head_src_fmt;
      dst_fmt     <= head_dst_fmt;
      tag         <= head_tag;
      chunk_class <= class_of(layout);
      chunk_mx    <= (layout == LAYOUT_MXF);
    end else if (state == WALK_LOAD) begin
      address <= address + {37'd0, slice_index};
    end else if (issue) begin
      index   <= index_next[19:0];
      address <= address + 40'd8;
    end
  end

  // Refreshed every cycle; issues are at least four cycles apart
  always_ff @(posedge clk) begin
    more <= (index_next < {1'b0, length});
  end

  // -------- Credits and window --------
  // A chunk counts from the cycle its request leaves the output register
  // until its last flit is looked up, or its timeout token is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= 8'd0;
      outstanding <= 8'd0;
    end else begin
      credits     <= credits + {7'd0, credit_in} - {7'd0, issue};
      outstanding <= outstanding + {7'd0, req_valid} - {7'd0, chunk_done};
    end
  end

  // -------- Descriptor table write --------
  assign table_we         = (state == WALK_LOAD);
  assign table_tag        = tag;
  assign table_dst_base   = dst_base;
  assign table_scale_base = dst_base + (src_fmt ? {21'd0, length, 1'b0} : {22'd0, length});

  // -------- Allocation and chunk state --------
  assign alloc       = issue;
  assign alloc_index = free_index;
  assign alloc_gen   = !free_gen;
  assign alloc_class = chunk_class;

  assign state_we            = issue;
  assign state_addr          = free_index;
  assign state_wdata.dst_fmt = dst_fmt;
  assign state_wdata.src_fmt = src_fmt;
  assign state_wdata.tag     = tag;
  assign state_wdata.index   = index;

  assign mx_mode = mode;

  // -------- Request registers --------
  // The request word is copied into staged, and staged into the output
  // register, in every cycle, so the output flops have a single flop source
  // and sit by the pins. The valid bit follows two cycles after the issue,
  // with the word of the issuing cycle.
  logic [49:0] request_word;
  logic [49:0] staged;
  logic        issued_q;

  assign request_word = {src_fmt, !free_gen, free_index, address};

  always_ff @(posedge clk) begin
    staged   <= request_word;
    req_data <= {46'd0, staged};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q  <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      issued_q  <= issue;
      req_valid <= issued_q;
    end
  end

endmodule
