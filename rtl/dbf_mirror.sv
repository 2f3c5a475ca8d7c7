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
  logic mirror_clk;
  logic sample_rst_seen;

  // new snapshot once the last one was taken, the capture toggle a level that needs no qualifier
  dbf_sync u_acknowledge_sync (
    .clk      (sample_clk),
    .rst_n    (1'b1),
    .async_in (capture_toggle),
    .sync_out (acknowledge_seen)
  );

  assign idle = sample_rst_n && (acknowledge_seen == snapshot_toggle);

  always_ff @(posedge sample_clk) begin
    if (!sample_rst_n) begin
      snapshot_toggle <= 1'b0;
    end else if (idle) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (!sample_rst_n || idle) begin
      overflow_pending <= 1'b0;
      underflow_pending <= 1'b0;
    end else begin
      overflow_pending <= overflow_pending || overflow;
      underflow_pending <= underflow_pending || underflow;
    end
  end

  dbf_clock_gate u_snapshot_gate (
    .clk       (sample_clk),
    .enable    (idle || !sample_rst_n),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!sample_rst_n) begin
      snapshot_frame_count <= '0;
      snapshot_pulse_count <= '0;
      snapshot_locked <= 1'b0;
      snapshot_overflow <= 1'b0;
      snapshot_underflow <= 1'b0;
    end else begin
      snapshot_frame_count <= frame_count;
      snapshot_pulse_count <= pulse_count;
      snapshot_locked <= locked;
      snapshot_overflow <= overflow_pending || overflow;
      snapshot_underflow <= underflow_pending || underflow;
    end
  end

  // take the snapshot when its toggle arrives, the toggle its qualifier
  dbf_sync u_toggle_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .async_in (snapshot_toggle),
    .sync_out (toggle_seen)
  );

  assign capture = fabric_rst_n && (toggle_seen != capture_toggle);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      capture_toggle <= 1'b0;
      overflow_seen <= 1'b0;
      underflow_seen <= 1'b0;
    end else begin
      capture_toggle <= toggle_seen;
      overflow_seen <= capture && snapshot_overflow;
      underflow_seen <= capture && snapshot_underflow;
    end
  end

  dbf_clock_gate u_mirror_gate (
    .clk       (fabric_clk),
    .enable    (capture || !fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (!fabric_rst_n) begin
      mirror_frame_count <= '0;
      mirror_pulse_count <= '0;
      mirror_locked <= 1'b0;
    end else begin
      mirror_frame_count <= snapshot_frame_count;
      mirror_pulse_count <= snapshot_pulse_count;
      mirror_locked <= snapshot_locked;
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

endmodule
