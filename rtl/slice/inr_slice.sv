// ==============================================================================
// inr_slice.sv: hardened reduction slice
// ==============================================================================

module inr_slice
  import inr_slice_pkg::*;
#(
  parameter int WINDOW = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_index,
  // Test ports take their logic in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         sd_valid,
  output logic         sd_ready,
  input  logic [123:0] sd_data,

  output logic         lnk_req_valid,
  output logic [95:0]  lnk_req_data,
  input  logic         lnk_req_credit,
  input  logic         lnk_rsp_valid,
  input  logic [511:0] lnk_rsp_data,
  input  logic [8:0]   lnk_rsp_tag,
  input  logic [1:0]   lnk_rsp_flit,
  input  logic         lnk_rsp_error,
  input  logic [7:0]   lnk_rsp_parity,
  output logic         lnk_rsp_credit,
  output logic         lnk_active,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [47:0]  wb_addr,
  output logic [2:0]   wb_size,
  output logic [3:0]   wb_tag,
  output logic         wb_error,
  output logic [511:0] wb_data,
  output logic [63:0]  wb_strb,

  output logic         evt_drop,
  output logic         evt_timeout,
  output logic         evt_error
);

  // Scan chains are stitched in layout
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic         in_valid;
  logic [511:0] in_data;
  logic [8:0]   in_tag;
  logic [1:0]   in_flit;
  logic         in_error;
  logic [7:0]   in_parity;
  logic [8:0]   inject_tag_next;
  logic         credit_in;
  logic [2:0]   index_strap;
  logic         active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      credit_in <= 1'b0;
      active    <= 1'b0;
    end else begin
      in_valid  <= lnk_rsp_valid;
      credit_in <= lnk_req_credit;
      active    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    in_data     <= lnk_rsp_data;
    in_tag      <= lnk_rsp_valid ? lnk_rsp_tag : inject_tag_next;
    in_flit     <= lnk_rsp_flit;
    in_error    <= lnk_rsp_error;
    in_parity   <= lnk_rsp_parity;
    index_strap <= slice_index;
  end

  assign lnk_active = active;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  logic          head_valid;
  logic [123:0]  head_data;
  logic          head_pop;

  logic          free_valid;
  logic [7:0]    free_index;
  logic          free_gen;
  logic          alloc;
  logic [7:0]    alloc_index;
  logic          alloc_gen;
  logic [1:0]    alloc_class;
  logic          issue_req;
  logic [1:0]    issue_class;
  logic          issue_ok;
  logic          staging_busy;
  logic          mx_mode;
  logic          chunk_done;
  logic          issue_pending;

  logic          desc_we;
  logic [3:0]    desc_tag;
  logic [41:0]   desc_dst_base;
  logic [41:0]   desc_scale_base;
  logic [3:0]    intake_table_tag;
  logic [41:0]   intake_dst_base;
  logic [41:0]   intake_scale_base;
  logic [3:0]    drain_table_tag;
  logic [41:0]   drain_dst_base;
  logic [41:0]   drain_scale_base;

  logic          state_we;
  logic [7:0]    state_waddr;
  chunk_info_t   state_wdata;
  logic          state_re;
  logic [7:0]    state_raddr;
  chunk_info_t   state_rdata;

  logic          look_valid;
  logic          look_token;
  logic [7:0]    look_index;
  logic          look_gen;
  logic [1:0]    look_flit;
  logic          look_error;
  logic          look_accept;
  logic          look_first;
  logic          look_last;
  logic          look_late_first;
  logic          look_late_done;
  logic          look_token_ok;
  logic [3:0]    look_mask;
  logic          look_started;
  logic [1:0]    look_class;
  logic [23:0]   look_rows;
  logic          look_chunk_error;
  logic          c2_rows_we;
  logic          c2_retire;
  logic [7:0]    c2_index;
  logic [23:0]   c2_rows;
  logic          aged_valid;
  logic [7:0]    aged_index;
  logic          aged_gen;

  logic          first_flit;
  logic          late_first;
  logic          unstarted_timeout;
  logic [1:0]    event_class;
  logic [23:0]   head_rows;
  logic          return0;
  logic [5:0]    return0_row;
  logic          return1;
  logic [5:0]    return1_row;
  logic          count_unstarted;
  logic          due_soon;
  logic          hold_grants;
  logic          rows_idle;
  logic          unstarted_idle;

  logic          inject_valid;
  logic          inject_token;
  logic [7:0]    inject_index;
  logic          inject_gen;
  logic [1:0]    inject_flit;
  logic [3:0]    inject_mask;
  logic [23:0]   inject_rows;
  chunk_info_t   inject_info;
  logic          inject_take;
  logic          token_done;
  logic          token_ok;
  logic          token_started;
  logic [3:0]    token_mask;
  logic [23:0]   token_rows;
  chunk_info_t   token_info;
  logic          ghost_valid;
  chunk_info_t   ghost_info;
  logic          ghost_done;
  logic          timeout_busy;

  logic          start;
  logic [23:0]   start_rows;
  logic [2:0]    start_count;
  chunk_info_t   start_info;
  logic [2:0]    start_layout;
  logic          update;
  logic [5:0]    update_row;
  logic [3:0]    update_missing;
  logic          update_error;
  logic          update_scale_we;
  logic [1:0]    update_scale_block;
  logic [7:0]    update_scale;
  logic [1:0]    update_ready;
  logic [3:0]    update_read_missing;
  logic          update_read_error;
  logic [31:0]   update_read_scale;
  logic [127:0]  ready;
  logic          pick;
  logic [5:0]    pick_row;
  logic          pick_beat;
  logic [5:0]    record_row;
  chunk_info_t   record_info;
  logic [1:0]    record_part;
  logic [5:0]    record_row2;
  logic [3:0]    record_missing;
  logic          record_error;
  logic [31:0]   record_scale;
  logic          done;
  logic [5:0]    done_row;
  logic [1:0]    done_beats;
  logic          done_last;

  logic          park_ce;
  logic          park_we;
  logic [5:0]    park_addr;
  logic [511:0]  park_wd;
  logic [3:0]    intake_ce;
  logic [3:0]    intake_we;
  logic [23:0]   intake_addr;
  logic [1023:0] intake_wd;
  logic [3:0]    intake_busy;
  logic [3:0]    drain_ce;
  logic [5:0]    drain_addr;
  logic [1023:0] staging_rd;
  logic [1:0]    room;
  logic          bypass;
  item_t         bypass_item;
  logic [511:0]  bypass_second;
  logic          intake_busy_any;

  // ---------------------------------------------------------------------------
  // Descriptor queue and walker
  // ---------------------------------------------------------------------------
  inr_slice_desc_queue u_desc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .sd_valid   (sd_valid),
    .sd_ready   (sd_ready),
    .sd_data    (sd_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  assign staging_busy = !rows_idle | !unstarted_idle | timeout_busy | intake_busy_any;

  inr_slice_walker #(
    .WINDOW (WINDOW)
  ) u_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_index      (index_strap),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_pop         (head_pop),
    .credit_in        (credit_in),
    .chunk_done       (chunk_done),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .free_gen         (free_gen),
    .alloc            (alloc),
    .alloc_index      (alloc_index),
    .alloc_gen        (alloc_gen),
    .alloc_class      (alloc_class),
    .issue_pending    (issue_pending),
    .issue_req        (issue_req),
    .issue_class      (issue_class),
    .issue_ok         (issue_ok),
    .staging_busy     (staging_busy),
    .mx_mode          (mx_mode),
    .table_we         (desc_we),
    .table_tag        (desc_tag),
    .table_dst_base   (desc_dst_base),
    .table_scale_base (desc_scale_base),
    .state_we         (state_we),
    .state_addr       (state_waddr),
    .state_wdata      (state_wdata),
    .req_valid        (lnk_req_valid),
    .req_data         (lnk_req_data)
  );

  inr_slice_desc_table u_desc_table (
    .clk               (clk),
    .write_en          (desc_we),
    .write_tag         (desc_tag),
    .write_dst_base    (desc_dst_base),
    .write_scale_base  (desc_scale_base),
    .intake_tag        (intake_table_tag),
    .intake_dst_base   (intake_dst_base),
    .intake_scale_base (intake_scale_base),
    .drain_tag         (drain_table_tag),
    .drain_dst_base    (drain_dst_base),
    .drain_scale_base  (drain_scale_base)
  );

  // ---------------------------------------------------------------------------
  // Chunk state: entry bit 7 selects the macro
  // ---------------------------------------------------------------------------
  logic [63:0] state_word [2];
  logic        state_bank;

  for (genvar b = 0; b < 2; b++) begin : g_state
    inr_ram_chunk_state u_ram (
      .clk       (clk),
      .ren_in    (state_re & (state_raddr[7] == 1'(b))),
      .raddr_in  (state_raddr[6:0]),
      .rdata_out (state_word[b]),
      .wen_in    (state_we & (state_waddr[7] == 1'(b))),
      .waddr_in  (state_waddr[6:0]),
      .wdata_in  ({36'd0, state_wdata})
    );
  end

  always_ff @(posedge clk) begin
    if (state_re)
      state_bank <= state_raddr[7];
  end

  assign state_rdata = chunk_info_t'(state_word[state_bank][CHUNK_INFO_BITS-1:0]);

  // ---------------------------------------------------------------------------
  // Scoreboard, grants, timeout
  // ---------------------------------------------------------------------------
  inr_slice_scoreboard #(
    .WINDOW (WINDOW)
  ) u_scoreboard (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc            (alloc),
    .alloc_index      (alloc_index),
    .alloc_gen        (alloc_gen),
    .alloc_class      (alloc_class),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .free_gen         (free_gen),
    .sent             (lnk_req_valid),
    .sent_index       (lnk_req_data[47:40]),
    .look_valid       (look_valid),
    .look_token       (look_token),
    .look_index       (look_index),
    .look_gen         (look_gen),
    .look_flit        (look_flit),
    .look_error       (look_error),
    .look_accept      (look_accept),
    .look_first       (look_first),
    .look_last        (look_last),
    .look_late_first  (look_late_first),
    .look_late_done   (look_late_done),
    .look_token_ok    (look_token_ok),
    .look_mask        (look_mask),
    .look_started     (look_started),
    .look_class       (look_class),
    .look_rows        (look_rows),
    .look_chunk_error (look_chunk_error),
    .c2_rows_we       (c2_rows_we),
    .c2_retire        (c2_retire),
    .c2_index         (c2_index),
    .c2_rows          (c2_rows),
    .count_unstarted  (count_unstarted),
    .due_soon         (due_soon),
    .aged_valid       (aged_valid),
    .aged_index       (aged_index),
    .aged_gen         (aged_gen)
  );

  // A timeout's token and missing flits need cycles with no flit in the
  // input register, which the switch leaves only when it runs out of grants.
  assign hold_grants = due_soon | inject_valid;

  inr_slice_grants u_grants (
    .clk               (clk),
    .rst_n             (rst_n),
    .first_flit        (first_flit),
    .late_first        (late_first),
    .unstarted_timeout (unstarted_timeout),
    .event_class       (event_class),
    .issue_pending     (issue_pending),
    .hold_grants       (hold_grants),
    .issue_req         (issue_req),
    .issue_class       (issue_class),
    .issue_ok          (issue_ok),
    .return0           (return0),
    .return0_row       (return0_row),
    .return1           (return1),
    .return1_row       (return1_row),
    .head_rows         (head_rows),
    .grant             (lnk_rsp_credit),
    .count_unstarted   (count_unstarted),
    .rows_idle         (rows_idle),
    .unstarted_idle    (unstarted_idle)
  );

  inr_slice_timeout u_timeout (
    .clk           (clk),
    .rst_n         (rst_n),
    .aged_valid    (aged_valid),
    .aged_index    (aged_index),
    .aged_gen      (aged_gen),
    .inject_valid  (inject_valid),
    .inject_token  (inject_token),
    .inject_index  (inject_index),
    .inject_gen    (inject_gen),
    .inject_next   (inject_tag_next),
    .inject_flit   (inject_flit),
    .inject_mask   (inject_mask),
    .inject_rows   (inject_rows),
    .inject_info   (inject_info),
    .inject_take   (inject_take),
    .token_done    (token_done),
    .token_ok      (token_ok),
    .token_started (token_started),
    .token_mask    (token_mask),
    .token_rows    (token_rows),
    .token_info    (token_info),
    .ghost_valid   (ghost_valid),
    .ghost_info    (ghost_info),
    .ghost_done    (ghost_done),
    .busy          (timeout_busy)
  );

  // ---------------------------------------------------------------------------
  // Intake pipeline
  // ---------------------------------------------------------------------------
  inr_slice_intake u_intake (
    .clk                (clk),
    .rst_n              (rst_n),
    .mx_mode            (mx_mode),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_tag             (in_tag),
    .in_flit            (in_flit),
    .in_error           (in_error),
    .in_parity          (in_parity),
    .inject_valid       (inject_valid),
    .inject_token       (inject_token),
    .inject_flit        (inject_flit),
    .inject_mask        (inject_mask),
    .inject_rows        (inject_rows),
    .inject_info        (inject_info),
    .inject_take        (inject_take),
    .token_done         (token_done),
    .token_ok           (token_ok),
    .token_started      (token_started),
    .token_mask         (token_mask),
    .token_rows         (token_rows),
    .token_info         (token_info),
    .look_valid         (look_valid),
    .look_token         (look_token),
    .look_index         (look_index),
    .look_gen           (look_gen),
    .look_flit          (look_flit),
    .look_error         (look_error),
    .look_accept        (look_accept),
    .look_first         (look_first),
    .look_last          (look_last),
    .look_late_first    (look_late_first),
    .look_late_done     (look_late_done),
    .look_token_ok      (look_token_ok),
    .look_mask          (look_mask),
    .look_started       (look_started),
    .look_class         (look_class),
    .look_rows          (look_rows),
    .look_chunk_error   (look_chunk_error),
    .c2_rows_we         (c2_rows_we),
    .c2_retire          (c2_retire),
    .c2_index           (c2_index),
    .c2_rows            (c2_rows),
    .state_re           (state_re),
    .state_raddr        (state_raddr),
    .state_rdata        (state_rdata),
    .first_flit         (first_flit),
    .late_first         (late_first),
    .unstarted_timeout  (unstarted_timeout),
    .event_class        (event_class),
    .head_rows          (head_rows),
    .start              (start),
    .start_rows         (start_rows),
    .start_count        (start_count),
    .start_info         (start_info),
    .start_layout       (start_layout),
    .update             (update),
    .update_row         (update_row),
    .update_missing     (update_missing),
    .update_error       (update_error),
    .update_scale_we    (update_scale_we),
    .update_scale_block (update_scale_block),
    .update_scale       (update_scale),
    .update_ready       (update_ready),
    .record_missing     (update_read_missing),
    .record_error       (update_read_error),
    .record_scale       (update_read_scale),
    .table_tag          (intake_table_tag),
    .table_dst_base     (intake_dst_base),
    .table_scale_base   (intake_scale_base),
    .park_ce            (park_ce),
    .park_we            (park_we),
    .park_addr          (park_addr),
    .park_wd            (park_wd),
    .intake_ce          (intake_ce),
    .intake_we          (intake_we),
    .intake_addr        (intake_addr),
    .intake_wd          (intake_wd),
    .intake_busy        (intake_busy),
    .staging_rd         (staging_rd[511:0]),
    .room               (room),
    .bypass             (bypass),
    .bypass_item        (bypass_item),
    .bypass_second      (bypass_second),
    .chunk_done         (chunk_done),
    .evt_drop           (evt_drop),
    .evt_timeout        (evt_timeout),
    .evt_error          (evt_error),
    .busy               (intake_busy_any)
  );

  inr_slice_row_records u_row_records (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start),
    .start_rows          (start_rows),
    .start_count         (start_count),
    .start_info          (start_info),
    .start_layout        (start_layout),
    .update              (update),
    .update_row          (update_row),
    .update_missing      (update_missing),
    .update_error        (update_error),
    .update_scale_we     (update_scale_we),
    .update_scale_block  (update_scale_block),
    .update_scale        (update_scale),
    .update_ready        (update_ready),
    .update_read_missing (update_read_missing),
    .update_read_error   (update_read_error),
    .update_read_scale   (update_read_scale),
    .ready               (ready),
    .pick                (pick),
    .pick_row            (pick_row),
    .pick_beat           (pick_beat),
    .drain_row           (record_row),
    .drain_info          (record_info),
    .drain_part          (record_part),
    .drain_row2          (record_row2),
    .drain_missing       (record_missing),
    .drain_error         (record_error),
    .drain_scale         (record_scale),
    .done                (done),
    .done_row            (done_row),
    .done_beats          (done_beats),
    .done_last           (done_last)
  );

  inr_slice_staging u_staging (
    .clk         (clk),
    .park_ce     (park_ce),
    .park_we     (park_we),
    .park_addr   (park_addr),
    .park_wd     (park_wd),
    .intake_ce   (intake_ce),
    .intake_we   (intake_we),
    .intake_addr (intake_addr),
    .intake_wd   (intake_wd),
    .drain_ce    (drain_ce),
    .drain_addr  (drain_addr),
    .rd          (staging_rd)
  );

  // ---------------------------------------------------------------------------
  // Drain and write-back
  // ---------------------------------------------------------------------------
  inr_slice_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready            (ready),
    .pick             (pick),
    .pick_row         (pick_row),
    .pick_beat        (pick_beat),
    .record_row       (record_row),
    .record_info      (record_info),
    .record_part      (record_part),
    .record_row2      (record_row2),
    .record_missing   (record_missing),
    .record_error     (record_error),
    .record_scale     (record_scale),
    .done             (done),
    .done_row         (done_row),
    .done_beats       (done_beats),
    .done_last        (done_last),
    .ghost_valid      (ghost_valid),
    .ghost_info       (ghost_info),
    .ghost_done       (ghost_done),
    .table_tag        (drain_table_tag),
    .table_dst_base   (drain_dst_base),
    .table_scale_base (drain_scale_base),
    .intake_busy      (intake_busy),
    .park_busy        (park_ce),
    .bypass           (bypass),
    .bypass_item      (bypass_item),
    .bypass_second    (bypass_second),
    .room             (room),
    .drain_ce         (drain_ce),
    .drain_addr       (drain_addr),
    .staging_rd       (staging_rd),
    .return0          (return0),
    .return0_row      (return0_row),
    .return1          (return1),
    .return1_row      (return1_row),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_addr          (wb_addr),
    .wb_size          (wb_size),
    .wb_tag           (wb_tag),
    .wb_error         (wb_error),
    .wb_data          (wb_data),
    .wb_strb          (wb_strb)
  );

endmodule
