module dbf_cic
  import dbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         flush,
  input  logic signed [MIX_WIDTH-1:0]  mixed [ELEMENTS],
  input  logic                         integrate_in_phase,
  input  logic                         integrate_quadrature,
  input  logic                         capture,
  input  logic                         capture_second,
  input  logic                         capture_tag,
  output logic                         comb_valid,
  output logic [2:0]                   comb_channel,
  output logic                         comb_second,
  output logic                         comb_tag,
  output logic signed [HB_IN_WIDTH-1:0] comb_value
);

  // integrators, in-phase and quadrature channels clocked apart
  logic in_phase_clk;
  logic quadrature_clk;
  logic signed [CIC_WIDTH-1:0] integrated [CHANNELS];

  dbf_clock_gate u_in_phase_gate (
    .clk       (clk),
    .enable    (integrate_in_phase | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (in_phase_clk)
  );

  dbf_clock_gate u_quadrature_gate (
    .clk       (clk),
    .enable    (integrate_quadrature | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (quadrature_clk)
  );

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    dbf_ddc_integrator u_in_phase (
      .clk    (in_phase_clk),
      .rst_n  (rst_n),
      .mixed  (mixed[e]),
      .stage3 (integrated[2*e])
    );

    dbf_ddc_integrator u_quadrature (
      .clk    (quadrature_clk),
      .rst_n  (rst_n),
      .mixed  (mixed[e]),
      .stage3 (integrated[2*e+1])
    );
  end

  // burst of one channel a cycle after each kept output
  logic       burst_active;
  logic [2:0] burst_channel;
  logic       burst_second;
  logic       burst_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_channel <= '0;
    end else if (capture) begin
      burst_active <= 1'b1;
      burst_channel <= '0;
    end else if (burst_active) begin
      burst_active <= burst_channel != 3'(CHANNELS - 1);
      burst_channel <= burst_channel + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      burst_second <= capture_second;
      burst_tag <= capture_tag;
    end
  end

  // captured outputs, shifted toward the head during the burst
  logic capture_clk;
  logic signed [CIC_WIDTH-1:0] captured [CHANNELS];

  dbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture | burst_active),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      if (capture) begin
        captured[k] <= integrated[k];
      end else if (k < CHANNELS - 1) begin
        captured[k] <= captured[k+1];
      end
    end
  end

  // combs, each delay a ring of eight that turns once a burst
  // The rings are not reset. A flush after reset turns them with zeros in.
  logic signed [CIC_WIDTH-1:0] delay1 [CHANNELS];
  logic signed [CIC_WIDTH-1:0] delay2 [CHANNELS];
  logic signed [CIC_WIDTH-1:0] delay3 [CHANNELS];
  logic delay1_clk;
  logic delay2_clk;
  logic delay3_clk;

  logic                        stage1_valid;
  logic [2:0]                  stage1_channel;
  logic                        stage1_second;
  logic                        stage1_tag;
  logic signed [CIC_WIDTH-1:0] difference1;
  logic                        stage2_valid;
  logic [2:0]                  stage2_channel;
  logic                        stage2_second;
  logic                        stage2_tag;
  logic signed [CIC_WIDTH-1:0] difference2;
  logic signed [CIC_WIDTH-1:0] difference3;

  assign difference3 = difference2 - delay3[0];

  dbf_clock_gate u_delay1_gate (
    .clk       (clk),
    .enable    (burst_active | flush),
    .scan_en   (scan_en),
    .gated_clk (delay1_clk)
  );

  dbf_clock_gate u_delay2_gate (
    .clk       (clk),
    .enable    (stage1_valid | flush),
    .scan_en   (scan_en),
    .gated_clk (delay2_clk)
  );

  dbf_clock_gate u_delay3_gate (
    .clk       (clk),
    .enable    (stage2_valid | flush),
    .scan_en   (scan_en),
    .gated_clk (delay3_clk)
  );

  always_ff @(posedge delay1_clk) begin
    for (int k = 0; k < CHANNELS - 1; k++) begin
      delay1[k] <= delay1[k+1];
    end
    delay1[CHANNELS-1] <= flush ? '0 : captured[0];
  end

  always_ff @(posedge delay2_clk) begin
    for (int k = 0; k < CHANNELS - 1; k++) begin
      delay2[k] <= delay2[k+1];
    end
    delay2[CHANNELS-1] <= flush ? '0 : difference1;
  end

  always_ff @(posedge delay3_clk) begin
    for (int k = 0; k < CHANNELS - 1; k++) begin
      delay3[k] <= delay3[k+1];
    end
    delay3[CHANNELS-1] <= flush ? '0 : difference2;
  end

  // difference stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      comb_valid <= 1'b0;
    end else begin
      stage1_valid <= burst_active;
      stage2_valid <= stage1_valid;
      comb_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_channel <= burst_channel;
    stage1_second <= burst_second;
    stage1_tag <= burst_tag;
    difference1 <= captured[0] - delay1[0];
    stage2_channel <= stage1_channel;
    stage2_second <= stage1_second;
    stage2_tag <= stage1_tag;
    difference2 <= difference1 - delay2[0];
    comb_channel <= stage2_channel;
    comb_second <= stage2_second;
    comb_tag <= stage2_tag;
    comb_value <= HB_IN_WIDTH'(difference3 >>> HB_IN_SHIFT);
  end

endmodule
