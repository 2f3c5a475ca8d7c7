module dbf_apply_control
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        fabric_rst_n,
  input  logic        committed_chain_head,
  input  logic [4:0]  committed_tick_phase,
  input  logic [15:0] committed_pulse_frames,
  input  logic        tick_fire,
  input  logic        marker_event,
  output logic        acknowledge,
  output logic        apply,
  output logic        request_ready,
  output logic        serve_at_tick,
  output logic        load_head,
  output logic        load_head_entry,
  output logic        load_relock,
  output logic [5:0]  load_interval,
  output logic        chain_head,
  output logic [4:0]  tick_phase,
  output logic [15:0] pulse_frames
);

  logic request_seen;
  logic fabric_rst_seen;
  logic armed;
  logic arm;
  logic [5:0] wait_count;
  logic waited;
  logic first_tick;
  logic [APPLY_MARKER_FRAMES-1:0] marker_frames;
  logic marker_due;
  logic apply_reason;
  logic apply_fire;
  logic serve;
  logic clear_settings;
  logic pending_chain_head;
  logic [4:0] pending_tick_phase;
  logic [15:0] pending_pulse_frames;
  logic settled;
  logic pending_clk;
  logic settings_clk;

  // neither synchronizer has a reset, so a request made during a sample reset is seen as soon as it ends
  dbf_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  dbf_sync u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (fabric_rst_n),
    .sync_out (fabric_rst_seen)
  );

  // request handshake
  assign arm = request_seen && !armed && !acknowledge;
  assign waited = wait_count[5];
  assign request_ready = settled && request_seen && waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      wait_count <= '0;
    end else if (arm) begin
      armed <= 1'b1;
      wait_count <= '0;
    end else begin
      if (serve || !request_seen) begin
        armed <= 1'b0;
      end
      if (armed && !waited) begin
        wait_count <= wait_count + 1'b1;
      end
    end
  end

  // the settings that an apply brings are worked out in the cycle after arming
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= armed && !arm && !serve && request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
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

  assign marker_due = marker_frames[APPLY_MARKER_FRAMES-1];
  assign apply_reason = first_tick || marker_due || waited;
  assign serve_at_tick = settled && request_seen && apply_reason;
  assign apply_fire = tick_fire && (first_tick || marker_due || request_ready);
  assign serve = tick_fire && serve_at_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= apply_fire;
    end
  end

  // committed settings are stable from the commit until the acknowledge returns
  dbf_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (arm),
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

  // a sample reset alone keeps the settings, which clear only while both domains are in reset
  assign clear_settings = !rst_n && !fabric_rst_seen;

  dbf_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (serve || clear_settings),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (clear_settings) begin
      chain_head <= 1'b0;
      tick_phase <= '0;
      pulse_frames <= '0;
    end else begin
      chain_head <= pending_chain_head;
      tick_phase <= pending_tick_phase;
      pulse_frames <= pending_pulse_frames;
    end
  end

endmodule
