// ==============================================================================
// inr_top_merge.sv: write-back merge of two slices onto one AXI master
// ==============================================================================

module inr_top_merge #(
  parameter int DEPTH_EVEN = 2,
  parameter int DEPTH_ODD  = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  // -------- Slices 2m and 2m+1, from their stages --------
  input  logic [1:0]        in_valid,
  input  logic [1:0][631:0] in_data,
  output logic [1:0]        in_credit,

  // -------- AXI write master --------
  output logic              awvalid,
  input  logic              awready,
  output logic [3:0]        awid,
  output logic [47:0]       awaddr,
  output logic [7:0]        awlen,
  output logic [2:0]        awsize,
  output logic [1:0]        awburst,
  output logic              wvalid,
  input  logic              wready,
  output logic [511:0]      wdata,
  output logic [63:0]       wstrb,
  output logic              wlast,
  input  logic              bvalid,
  output logic              bready,
  input  logic [3:0]        bid,
  input  logic [1:0]        bresp,

  // -------- Reports to the completion counter --------
  output logic              aw_accept,
  output logic [3:0]        aw_tag,
  output logic              aw_error,
  output logic              b_valid,
  output logic [3:0]        b_tag,
  output logic              b_error
);

  typedef struct packed {
    logic [47:0]  addr;
    logic [2:0]   size;
    logic [3:0]   tag;
    logic         error;
    logic [511:0] data;
    logic [63:0]  strb;
  } transfer_t;

  // -------- Input buffers --------
  transfer_t [1:0] head;
  logic [1:0]      head_valid;
  logic [1:0]      pop;

  inr_top_wb_fifo #(.DEPTH(DEPTH_EVEN), .WIDTH(632)) u_fifo_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid[0]),
    .in_data    (in_data[0]),
    .head_valid (head_valid[0]),
    .head_data  (head[0]),
    .pop        (pop[0])
  );

  inr_top_wb_fifo #(.DEPTH(DEPTH_ODD), .WIDTH(632)) u_fifo_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid[1]),
    .in_data    (in_data[1]),
    .head_valid (head_valid[1]),
    .head_data  (head[1]),
    .pop        (pop[1])
  );

  assign in_credit = pop;

  // -------- Round robin --------
  // One transfer per grant, alternating while both buffers hold data.
  logic last_odd_q;
  logic room;
  logic load;
  logic pick_odd;

  assign pick_odd = (&head_valid) ? !last_odd_q : head_valid[1];
  assign load     = room & (|head_valid);
  assign pop      = {load & pick_odd, load & !pick_odd};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_odd_q <= 1'b0;
    end else if (load) begin
      last_odd_q <= pick_odd;
    end
  end

  // -------- Output slots --------
  // Two registers take turns on the pins. The front slot is presented until
  // both its AW and its W are accepted, and the other slot is loaded
  // meanwhile. awready and wready reach only the few registers below, never
  // the enables of the data, so the slots are loaded on registered room
  // alone: with one slot free at the start of a cycle a transfer is loaded
  // in every cycle, so the master stays busy.
  transfer_t [1:0] slot_q;
  logic [1:0]      full_q;
  logic            front_q;
  logic            aw_done_q;
  logic            w_done_q;

  logic            back;
  logic            target;
  logic            aw_take;
  logic            w_take;
  logic            complete;

  assign back     = !front_q;
  assign room     = !(&full_q);
  assign target   = full_q[front_q] ? back : front_q;
  assign aw_take  = awvalid & awready;
  assign w_take   = wvalid & wready;
  assign complete = full_q[front_q] & (aw_done_q | awready) & (w_done_q | wready);

  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load && target == 1'(i)) begin
        slot_q[i] <= head[pick_odd];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q    <= 2'b00;
      front_q   <= 1'b0;
      aw_done_q <= 1'b0;
      w_done_q  <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (load && target == 1'(i)) begin
          full_q[i] <= 1'b1;
        end else if (complete && front_q == 1'(i)) begin
          full_q[i] <= 1'b0;
        end
      end
      front_q   <= front_q ^ complete;
      aw_done_q <= !complete & (aw_done_q | aw_take);
      w_done_q  <= !complete & (w_done_q | w_take);
    end
  end

  // -------- Slot select --------
  // front_q alone would steer all 632 output bits: its select then took five
  // or six buffer stages (about 165 ps at the slow corner) before the output
  // muxes, which set the AXI write outputs' slack. SEL_COPIES registers follow
  // front_q exactly, each steering SEL_BITS bits.
  localparam int XFER_BITS  = $bits(transfer_t);
  localparam int SEL_BITS   = 32;
  localparam int SEL_COPIES = (XFER_BITS + SEL_BITS - 1) / SEL_BITS;

  logic [SEL_COPIES-1:0] front_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_sel_q <= '0;
    end else begin
      front_sel_q <= front_sel_q ^ {SEL_COPIES{complete}};
    end
  end

  // -------- AXI outputs --------
  transfer_t              front;
  logic [XFER_BITS-1:0]   front_bits;
  logic [1:0][XFER_BITS-1:0] slot_bits;

  assign slot_bits = slot_q;
  for (genvar b = 0; b < XFER_BITS; b++) begin : g_front
    assign front_bits[b] = front_sel_q[b / SEL_BITS] ? slot_bits[1][b] : slot_bits[0][b];
  end
  assign front   = transfer_t'(front_bits);
  assign awvalid = full_q[front_q] & !aw_done_q;
  assign awid    = front.tag;
  assign awaddr  = front.addr;
  assign awlen   = 8'd0;
  assign awsize  = front.size;
  assign awburst = 2'b01;
  assign wvalid  = full_q[front_q] & !w_done_q;
  assign wdata   = front.data;
  assign wstrb   = front.strb;
  assign wlast   = 1'b1;

  // -------- Write responses and reports --------
  logic       bready_q;
  logic       aw_accept_q;
  logic [3:0] aw_tag_q;
  logic       aw_error_q;
  logic       b_valid_q;
  logic [3:0] b_tag_q;
  logic       b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q    <= 1'b0;
      aw_accept_q <= 1'b0;
      aw_tag_q    <= 4'd0;
      aw_error_q  <= 1'b0;
      b_valid_q   <= 1'b0;
      b_tag_q     <= 4'd0;
      b_error_q   <= 1'b0;
    end else begin
      bready_q    <= 1'b1;
      aw_accept_q <= aw_take;
      aw_tag_q    <= front.tag;
      aw_error_q  <= front.error;
      b_valid_q   <= bvalid & bready_q;
      b_tag_q     <= bid;
      b_error_q   <= bresp != 2'b00;
    end
  end

  assign bready    = bready_q;
  assign aw_accept = aw_accept_q;
  assign aw_tag    = aw_tag_q;
  assign aw_error  = aw_error_q;
  assign b_valid   = b_valid_q;
  assign b_tag     = b_tag_q;
  assign b_error   = b_error_q;

endmodule
