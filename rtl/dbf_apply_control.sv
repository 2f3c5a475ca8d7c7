module dbf_apply_control
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        commit_flag,
  input  logic        commit_valid,
  input  logic        fabric_rst_n,
  input  logic        committed_chain_head,
  input  logic [4:0]  committed_tick_phase,
  input  logic [15:0] committed_pulse_frames,
  input  logic        tick_fire,
  input  logic        marker_event,
  output logic        hold,
  output logic        acknowledge,
  output logic        apply,
  output logic        request_ready,
  output logic        serve_at_tick,
  output logic        load_head,
  output logic        load_head_entry,
  output logic        load_relock,
  output logic [5:0]  load_interval,
  output logic        reset_chain_head,
  output logic [4:0]  reset_tick_phase,
  output logic        chain_head,
  output logic [4:0]  tick_phase,
  output logic [15:0] pulse_frames
);

  localparam logic [4:0] SERVE_WAIT = 5'(FRAME_CYCLES - 4);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    DONE
  } apply_state_t;

  apply_state_t state;
  logic request_seen;
  logic commit_seen;
  logic commit_valid_seen;
  logic fabric_rst_seen;
  logic keep_settings;
  logic take_request;
  logic take_commit;
  logic withdrawn;
  logic [4:0] wait_count;
  logic waited;
  logic held_off;
  logic automatic_allowed;
  logic first_tick;
  logic [APPLY_MARKER_FRAMES-1:0] marker_frames;
  logic marker_due;
  logic apply_fire;
  logic serve;
  logic pending_chain_head;
  logic [4:0] pending_tick_phase;
  logic [15:0] pending_pulse_frames;
  logic pending_clk;
  logic settings_clk;

  // None of these synchronizers has a reset, so a request made during a
  // sample reset is seen in the first cycle after it.
  // request from the fabric side, a level that needs no qualifier
  dbf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  // commit flag, a level raised after the committed sets were written, and the qualifier of the settings taken below
  dbf_sync u_commit_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (commit_flag),
    .sync_out (commit_seen)
  );

  // commit valid, a level that needs no qualifier and falls ahead of a fabric reset of the committed sets
  dbf_sync u_commit_valid_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (commit_valid),
    .sync_out (commit_valid_seen)
  );

  // fabric reset state from the fabric side's own synchronizer, a level that needs no qualifier
  dbf_sync u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (fabric_rst_n),
    .sync_out (fabric_rst_seen)
  );

  // host apply handshake
  // A request that arrives with its commit flag already up was committed
  // before a sample reset, so it is served without a new hold.
  assign take_request = (state == IDLE) && request_seen;
  assign take_commit = commit_seen && (take_request || ((state == HOLD) && request_seen));
  assign withdrawn = ((state == HOLD) || (state == WAIT)) && !request_seen;
  assign waited = (wait_count == SERVE_WAIT);
  assign request_ready = (state == WAIT) && waited && request_seen && commit_valid_seen;
  assign serve_at_tick = request_ready;
  assign serve = tick_fire && serve_at_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (take_commit) begin
      state <= WAIT;
    end else if (take_request) begin
      state <= HOLD;
    end else if (withdrawn) begin
      state <= IDLE;
    end else if (serve) begin
      state <= DONE;
    end else if ((state == DONE) && !request_seen && !commit_seen) begin
      state <= IDLE;
    end
  end

  // One frame from the commit flag to the first tick that may serve it. The count starts a cycle
  // after the flag is seen, and the pulse timer decides a tick three cycles before the tiles see it.
  always_ff @(posedge clk) begin
    if (!rst_n || take_commit) begin
      wait_count <= '0;
    end else if ((state == WAIT) && !waited) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // hold and acknowledge cross from registers of their own
  // The hold is only ever up in HOLD or WAIT, and the term on the state says so. At power-up the
  // sample side can leave reset while the fabric side's request is still unknown, and without
  // that term an unknown hold would never clear in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      hold <= (take_request && !commit_seen) || (hold && (state != IDLE) && !withdrawn && !serve);
      acknowledge <= serve || (acknowledge && (request_seen || commit_seen));
    end
  end

  // automatic applies at the first tick after reset and after marker frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_tick <= 1'b1;
    end else if (tick_fire) begin
      first_tick <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_frames <= '0;
    end else if (tick_fire) begin
      marker_frames[0] <= 1'b0;
      for (int f = 1; f < APPLY_MARKER_FRAMES; f++) begin
        marker_frames[f] <= marker_frames[f-1];
      end
    end else if (marker_event) begin
      marker_frames[0] <= 1'b1;
    end
  end

  // The request itself holds automatic applies off in the cycle before the
  // hold rises, so none is on its way when the fabric side sees the hold.
  assign held_off = hold || (take_request && !commit_seen);
  assign automatic_allowed = commit_valid_seen && !held_off;
  assign marker_due = marker_frames[APPLY_MARKER_FRAMES-1];
  assign apply_fire = serve || (tick_fire && (first_tick || marker_due) && automatic_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= apply_fire;
    end
  end

  // committed settings of the top, qualified by the commit flag and stable until the next hold
  dbf_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (take_commit),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_chain_head <= committed_chain_head;
    pending_tick_phase <= committed_tick_phase;
    pending_pulse_frames <= committed_pulse_frames;
  end

  always_ff @(posedge clk) begin
    load_head <= pending_chain_head;
    load_head_entry <= pending_chain_head && !chain_head;
    load_relock <= !pending_chain_head && (chain_head || (pending_tick_phase != tick_phase));
    load_interval <= 6'd31 + {1'b0, pending_tick_phase - tick_phase};
  end

  // A sample reset keeps the settings of the last host apply while commit valid is seen and no
  // fabric reset, and clears them otherwise. The fabric reset comes straight from its first
  // synchronizer, so that a sample reset of eight cycles that starts with it already sees it.
  // The pulse timer takes its reset state from the same values, so the two agree whichever
  // reset cycle the flag changes in.
  assign keep_settings = commit_valid_seen && fabric_rst_seen;
  assign reset_chain_head = keep_settings && chain_head;
  assign reset_tick_phase = keep_settings ? tick_phase : 5'd0;

  dbf_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (serve || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      chain_head <= reset_chain_head;
      tick_phase <= reset_tick_phase;
      pulse_frames <= keep_settings ? pulse_frames : 16'd0;
    end else begin
      chain_head <= pending_chain_head;
      tick_phase <= pending_tick_phase;
      pulse_frames <= pending_pulse_frames;
    end
  end

endmodule
