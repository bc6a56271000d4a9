// ----------------------------------------------------------------------------
// ddm_ring.sv : configuration ring and its crossing to clk
// ----------------------------------------------------------------------------

module ddm_ring
  import ddm_pkg::*;
(
  // Ring domain
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   ring_si,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_so,

  // Compute domain
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   capture_hold,
  input  logic                   pending_clear,
  output logic [CONFIG_BITS-1:0] pending_set,
  output logic                   pending_valid,
  input  logic [15:0]            missed_count,
  input  logic [15:0]            overflow_count,
  input  logic [15:0]            map_count,
  input  logic                   tracking
);

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic                   ring_rst_sync_n;
  logic                   chain_status_clk;
  logic                   chain_config_clk;
  logic                   committed_clk;
  logic [STATUS_BITS-1:0] chain_status;
  logic [CONFIG_BITS-1:0] chain_config;
  logic [CONFIG_BITS-1:0] committed;
  logic [STATUS_BITS-1:0] status_mirror;
  logic                   committed_valid;
  logic                   update_waiting;
  logic                   send_needed;
  logic                   request;
  logic                   ready_seen;
  logic                   status_ack;

  logic                   ack_sync;
  logic                   ready_sync;
  logic                   status_request_sync;
  logic                   hold;
  logic                   update_now;
  logic                   commit;
  logic                   ready_rise;
  logic                   raise;
  logic                   status_shift_en;
  logic                   config_shift_en;

  // Compute-domain signals that cross
  logic                   compute_ready;
  logic                   ack;
  logic                   status_request;
  logic [STATUS_BITS-1:0] status_snapshot;

  ddm_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_sync_n)
  );

  // Chain
  // A capture loads the status part and stops the configuration part for that
  // cycle, so a capture and a shift together leave the set where it was.
  assign status_shift_en = ring_shift | ring_capture;
  assign config_shift_en = ring_shift & ~ring_capture;

  ddm_clock_gate u_chain_status_gate (
    .clk       (ring_clk),
    .enable    (status_shift_en),
    .scan_en   (scan_en),
    .gated_clk (chain_status_clk)
  );

  ddm_clock_gate u_chain_config_gate (
    .clk       (ring_clk),
    .enable    (config_shift_en),
    .scan_en   (scan_en),
    .gated_clk (chain_config_clk)
  );

  always_ff @(posedge chain_status_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      chain_status <= '0;
    end else if (ring_capture) begin
      chain_status <= status_mirror;
    end else begin
      chain_status <= {chain_config[0], chain_status[STATUS_BITS-1:1]};
    end
  end

  always_ff @(posedge chain_config_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      chain_config <= '0;
    end else begin
      chain_config <= {ring_si, chain_config[CONFIG_BITS-1:1]};
    end
  end

  assign ring_so = chain_status[0];

  // Handshake synchronizers
  ddm_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (ack),
    .q     (ack_sync)
  );

  ddm_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (compute_ready),
    .q     (ready_sync)
  );

  ddm_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // Commit
  // The committed set is held from the request until the acknowledge is
  // seen. An update in that time waits and takes the chain when the hold ends,
  // which is why the controller leaves the chain still after an update. An
  // update during a ring reset is dropped, because the request is already
  // low while the compute side may still be capturing.
  assign hold       = request & ~ack_sync;
  assign update_now = ring_update | update_waiting;
  assign commit     = update_now & ~hold & ring_rst_sync_n;

  ddm_clock_gate u_committed_gate (
    .clk       (ring_clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  // No reset, so that a ring reset never tears a set in capture
  always_ff @(posedge committed_clk) begin
    committed <= chain_config;
  end

  // Request
  assign ready_rise = ready_sync & ~ready_seen;
  assign raise      = send_needed & committed_valid & ready_sync & ~ack_sync & ~request & ~commit;

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      committed_valid <= 1'b0;
      update_waiting  <= 1'b0;
      send_needed     <= 1'b0;
      request         <= 1'b0;
      ready_seen      <= 1'b0;
    end else begin
      committed_valid <= committed_valid | commit;
      update_waiting  <= update_now & hold;
      send_needed     <= (send_needed & ~raise) | commit | ready_rise;
      ready_seen      <= ready_sync;
      if (raise) begin
        request <= 1'b1;
      end else if (ack_sync || !ready_sync) begin
        request <= 1'b0;
      end
    end
  end

  // Status mirror
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      status_ack    <= 1'b0;
      status_mirror <= '0;
    end else begin
      status_ack <= status_request_sync;
      if (status_request_sync && !status_ack) begin
        status_mirror <= status_snapshot;
      end
    end
  end

  // ==========================================================================
  // Compute domain
  // ==========================================================================

  logic request_sync;
  logic status_ack_sync;
  logic capture;
  logic pending_clk;

  ddm_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  ddm_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_ready <= 1'b0;
    end else begin
      compute_ready <= 1'b1;
    end
  end

  // Capture into the pending copy
  assign capture = request_sync & ~ack & ~capture_hold;

  ddm_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set <= committed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack           <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      ack           <= request_sync & (ack | capture);
      pending_valid <= capture | (pending_valid & ~pending_clear);
    end
  end

  // Status snapshot
  // The request rises only with compute-ready, in the cycle in which the
  // snapshot below loads, so that no handshake after a compute release sends
  // a snapshot that was not loaded since that release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (compute_ready && !status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // Held while the request is high, and through a compute reset, which
  // drops the request while the ring side may be loading its mirror
  always_ff @(posedge clk) begin
    if (compute_ready && !status_request && !status_ack_sync) begin
      status_snapshot <= {tracking, map_count, overflow_count, missed_count};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (commit) begin
      assert (!hold)
        else $error("ddm_ring: committed set changed while held for a transfer");
    end
    if (raise) begin
      assert (!ack_sync)
        else $error("ddm_ring: request raised before the acknowledge fell");
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      assert (!capture_hold)
        else $error("ddm_ring: pending copy captured during freeze and send");
      assert (!pending_clear)
        else $error("ddm_ring: pending copy captured in the freeze cycle");
    end
  end

  // Status snapshot held from the status request until the synchronized
  // acknowledge falls, and while compute-ready is low. The copies below feed
  // only the assertion, so synthesis removes them with it. Checked only out
  // of reset, so unknown power-up state is not reported.
  logic [STATUS_BITS-1:0] snapshot_before;
  logic                   snapshot_held;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    snapshot_before <= status_snapshot;
    snapshot_held   <= status_request | status_ack_sync | ~compute_ready;
    if (rst_n && snapshot_held) begin
      assert (status_snapshot === snapshot_before)
        else $error("ddm_ring: status snapshot changed while held for the status handshake");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
