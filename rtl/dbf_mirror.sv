module dbf_mirror (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  input  logic [31:0] frame_count,
  input  logic [31:0] pulse_count,
  input  logic        locked,
  input  logic        overflow,
  input  logic        underflow,
  output logic [31:0] mirror_frame_count,
  output logic [31:0] mirror_pulse_count,
  output logic        mirror_locked,
  output logic        sample_reset,
  output logic        overflow_seen,
  output logic        underflow_seen
);

  logic [1:0] fabric_ready;
  logic handshake_run;
  logic fabric_ready_seen;
  logic acknowledge_seen;
  logic snapshot_toggle;
  logic idle;
  logic overflow_pending;
  logic underflow_pending;
  logic snapshot_clk;
  logic [31:0] snapshot_frame_count;
  logic [31:0] snapshot_pulse_count;
  logic snapshot_locked;
  logic snapshot_overflow;
  logic snapshot_underflow;
  logic toggle_seen;
  logic capture_toggle;
  logic capture;
  logic mirror_load;
  logic mirror_clk;
  logic sample_rst_seen;

  // handshake restart after a fabric reset
  // The fabric side holds its toggle synchronizer and acknowledge two cycles past its reset, so
  // that the sample side clears its toggle only while no capture can follow from it.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_ready <= '0;
    end else begin
      fabric_ready <= {fabric_ready[0], 1'b1};
    end
  end

  assign handshake_run = fabric_rst_n && fabric_ready[1];

  dbf_sync u_fabric_ready_sync (
    .clk      (sample_clk),
    .rst_n    (1'b1),
    .async_in (fabric_ready[1]),
    .sync_out (fabric_ready_seen)
  );

  // snapshot side
  // A sample reset leaves the handshake running, so a snapshot in flight stays as it is until
  // its toggle is acknowledged, and the next one takes the reset values of the counters.
  dbf_sync u_acknowledge_sync (
    .clk      (sample_clk),
    .rst_n    (1'b1),
    .async_in (capture_toggle),
    .sync_out (acknowledge_seen)
  );

  assign idle = fabric_ready_seen && (acknowledge_seen == snapshot_toggle);

  always_ff @(posedge sample_clk) begin
    if (!fabric_ready_seen) begin
      snapshot_toggle <= 1'b0;
    end else if (idle) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (!fabric_ready_seen || idle) begin
      overflow_pending <= 1'b0;
      underflow_pending <= 1'b0;
    end else begin
      overflow_pending <= overflow_pending || overflow;
      underflow_pending <= underflow_pending || underflow;
    end
  end

  dbf_clock_gate u_snapshot_gate (
    .clk       (sample_clk),
    .enable    (idle),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_frame_count <= frame_count;
    snapshot_pulse_count <= pulse_count;
    snapshot_locked <= locked;
    snapshot_overflow <= overflow_pending || overflow;
    snapshot_underflow <= underflow_pending || underflow;
  end

  // capture side
  dbf_sync u_toggle_sync (
    .clk      (fabric_clk),
    .rst_n    (handshake_run),
    .async_in (snapshot_toggle),
    .sync_out (toggle_seen)
  );

  assign capture = handshake_run && (toggle_seen != capture_toggle);

  always_ff @(posedge fabric_clk) begin
    if (!handshake_run) begin
      capture_toggle <= 1'b0;
      overflow_seen <= 1'b0;
      underflow_seen <= 1'b0;
    end else begin
      capture_toggle <= toggle_seen;
      overflow_seen <= capture && snapshot_overflow;
      underflow_seen <= capture && snapshot_underflow;
    end
  end

  // live reset state of the sample domain, a level that needs no qualifier
  dbf_sync u_sample_reset_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (sample_rst_n),
    .sync_out (sample_rst_seen)
  );

  assign sample_reset = !sample_rst_seen;

  // mirrored values
  // A fabric reset leaves them as they are, so that the first read after it shows the last
  // snapshot, and they are cleared while the sample domain is seen in reset.
  assign mirror_load = capture || !sample_rst_seen;

  dbf_clock_gate u_mirror_gate (
    .clk       (fabric_clk),
    .enable    (mirror_load),
    .scan_en   (scan_en),
    .gated_clk (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (!sample_rst_seen) begin
      mirror_frame_count <= '0;
      mirror_pulse_count <= '0;
      mirror_locked <= 1'b0;
    end else begin
      mirror_frame_count <= snapshot_frame_count;
      mirror_pulse_count <= snapshot_pulse_count;
      mirror_locked <= snapshot_locked;
    end
  end

endmodule
