// ==============================================================================
// inr_top_reset.sv: reset synchronizers and lock tracking
// ==============================================================================

module inr_top_reset (
  input  logic core_clk,
  input  logic ring_clock,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic pll_lock,
  input  logic lock_lost_clear,
  output logic core_reset_n,
  output logic ring_reset_n,
  output logic handshake_reset_n,
  output logic core_reset_ring_n,
  output logic lock_lost,
  output logic lock_bad
);

  // -------- Synchronizers --------
  logic core_pin_reset_n;
  logic lock_core;

  inr_reset_sync u_core_rst_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_pin_reset_n)
  );

  inr_reset_sync u_ring_rst_sync (
    .clk    (ring_clock),
    .arst_n (ring_rst_n),
    .rst_n  (ring_reset_n)
  );

  inr_reset_sync u_handshake_rst_sync (
    .clk    (core_clk),
    .arst_n (ring_rst_n),
    .rst_n  (handshake_reset_n)
  );

  inr_reset_sync u_core_rst_ring_sync (
    .clk    (ring_clock),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_ring_n)
  );

  inr_sync u_lock_sync (
    .clk   (core_clk),
    .rst_n (core_pin_reset_n),
    .d     (pll_lock),
    .q     (lock_core)
  );

  // The applied PLL configuration loads until the release reaches the ring
  // domain, so the core waits for that release as well.
  logic cfg_final_core;

  inr_sync u_cfg_final_sync (
    .clk   (core_clk),
    .rst_n (core_pin_reset_n),
    .d     (core_reset_ring_n),
    .q     (cfg_final_core)
  );

  // -------- Core reset --------
  // The core stays in reset until the lock has held for 256 cycles after the
  // configuration became final, so that a PLL whose lock output falls late
  // after a new setting is not taken as locked. A later loss of lock resets
  // nothing: it sets lock_lost and marks the descriptors in flight in error.
  logic [8:0] settle_count;
  logic       locked_once_q;
  logic       core_reset_n_q;
  logic       lock_lost_q;

  always_ff @(posedge core_clk) begin
    if (!core_pin_reset_n) begin
      settle_count   <= 9'd0;
      locked_once_q  <= 1'b0;
      core_reset_n_q <= 1'b0;
      lock_lost_q    <= 1'b0;
    end else begin
      if (!cfg_final_core | !lock_core)
        settle_count <= 9'd0;
      else if (!settle_count[8])
        settle_count <= settle_count + 9'd1;
      locked_once_q  <= locked_once_q | settle_count[8];
      core_reset_n_q <= locked_once_q;
      if (locked_once_q && !lock_core) begin
        lock_lost_q <= 1'b1;
      end else if (lock_lost_clear) begin
        lock_lost_q <= 1'b0;
      end
    end
  end

  assign core_reset_n = core_reset_n_q;
  assign lock_lost    = lock_lost_q;
  assign lock_bad     = locked_once_q & !lock_core;

endmodule
