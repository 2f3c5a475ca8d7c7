module dbf_ddc
  import dbf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [47:0]  sample_data,
  input  logic         sample_valid,
  input  logic         tick,
  input  logic         apply,
  input  logic [31:0]  nco_step,
  input  logic [31:0]  nco_phase,
  output logic [127:0] align_data,
  output logic         align_write
);

  // cycles after the tick at this unit's inputs
  localparam int HB_START = 11;
  localparam int WRITE_CYCLE = ALIGN_WRITE_CYCLE - 1;
  localparam int FLUSH_CYCLES = 2 * HB_PAIRS;
  localparam int WORD_PIPELINE = 6;

  // assertions wait for the first reset, because simulation may start from any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // valid words are never in consecutive cycles
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) sample_valid |=> !sample_valid);

  // word control alongside the data
  logic word_valid [1:WORD_PIPELINE];
  logic word_tick [1:WORD_PIPELINE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 1; d <= WORD_PIPELINE; d++) begin
        word_valid[d] <= 1'b0;
        word_tick[d] <= 1'b0;
      end
    end else begin
      word_valid[1] <= sample_valid;
      word_tick[1] <= tick;
      for (int d = 2; d <= WORD_PIPELINE; d++) begin
        word_valid[d] <= word_valid[d-1];
        word_tick[d] <= word_tick[d-1];
      end
    end
  end

  // decimation count, output order and window tag, counted as the
  // quadrature integrators update
  logic       late_valid;
  logic       late_tick;
  logic [2:0] decimation_count;
  logic [1:0] window_outputs;
  logic       window_tag;
  logic [2:0] count_used;
  logic       word_kept;
  logic       word_tag;
  logic       capture;
  logic       capture_second;
  logic       capture_tag;

  assign late_valid = word_valid[WORD_PIPELINE];
  assign late_tick = word_tick[WORD_PIPELINE];
  assign count_used = late_tick ? 3'd0 : decimation_count;
  assign word_kept = late_valid & (count_used == 3'(CIC_DECIMATION - 1)) & (window_outputs != 2'd2);
  assign word_tag = window_tag ^ late_tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decimation_count <= '0;
      window_outputs <= '0;
      window_tag <= 1'b0;
      capture <= 1'b0;
    end else begin
      if (late_valid) begin
        decimation_count <= count_used + 3'd1;
      end else if (late_tick) begin
        decimation_count <= '0;
      end
      if (late_tick) begin
        window_outputs <= '0;
      end else if (word_kept) begin
        window_outputs <= window_outputs + 2'd1;
      end
      window_tag <= word_tag;
      capture <= word_kept;
    end
  end

  always_ff @(posedge clk) begin
    capture_second <= window_outputs == 2'd1;
    capture_tag <= word_tag;
  end

  // oscillator: cosine three cycles after the word, minus sine four
  logic signed [NCO_WIDTH-1:0] nco_value;

  dbf_nco u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .word_valid (sample_valid),
    .apply      (apply),
    .nco_step   (nco_step),
    .nco_phase  (nco_phase),
    .nco_value  (nco_value)
  );

  // samples held for the two products of each word
  logic        held_clk;
  logic        mixing_clk;
  logic [47:0] sample_held;
  logic [47:0] sample_mixing;

  dbf_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  dbf_clock_gate u_mixing_gate (
    .clk       (clk),
    .enable    (word_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (mixing_clk)
  );

  always_ff @(posedge held_clk) begin
    sample_held <= sample_data;
  end

  always_ff @(posedge mixing_clk) begin
    sample_mixing <= sample_held;
  end

  // mixers, in-phase then quadrature on alternate cycles
  logic signed [MIX_WIDTH-1:0] mixed [ELEMENTS];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_mixer
    dbf_mixer u_mixer (
      .clk       (clk),
      .sample    (sample_mixing[SAMPLE_WIDTH*e +: SAMPLE_WIDTH]),
      .nco_value (nco_value),
      .mixed     (mixed[e])
    );
  end

  // decimators
  logic        flush;
  logic        comb_valid;
  logic [2:0]  comb_channel;
  logic        comb_second;
  logic        comb_tag;
  logic signed [HB_IN_WIDTH-1:0] comb_value;

  dbf_cic u_cic (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .flush                (flush),
    .mixed                (mixed),
    .integrate_in_phase   (word_valid[5]),
    .integrate_quadrature (word_valid[6]),
    .capture              (capture),
    .capture_second       (capture_second),
    .capture_tag          (capture_tag),
    .comb_valid           (comb_valid),
    .comb_channel         (comb_channel),
    .comb_second          (comb_second),
    .comb_tag             (comb_tag),
    .comb_value           (comb_value)
  );

  // zeros into the unreset lines and comb delays after reset
  logic [4:0] flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 5'(FLUSH_CYCLES);
    end else if (flush) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  assign flush = flush_count != '0;

  // frame timing from the tick
  logic [4:0] since_tick;
  logic [1:0] ticks_seen;
  logic       hb_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_tick <= '1;
      ticks_seen <= '0;
    end else begin
      if (tick) begin
        since_tick <= 5'd1;
      end else if (since_tick != '1) begin
        since_tick <= since_tick + 5'd1;
      end
      if (tick && ticks_seen != 2'd3) begin
        ticks_seen <= ticks_seen + 2'd1;
      end
    end
  end

  assign hb_start = since_tick == 5'(HB_START - 1);

  // the filter pass after the first tick reads no whole window
  dbf_halfband u_halfband (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (flush),
    .start        (hb_start),
    .armed        (ticks_seen >= 2'd2),
    .comb_valid   (comb_valid),
    .comb_channel (comb_channel),
    .comb_second  (comb_second),
    .comb_tag     (comb_tag),
    .comb_value   (comb_value),
    .align_data   (align_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_write <= 1'b0;
    end else begin
      align_write <= (since_tick == 5'(WRITE_CYCLE - 1)) & (ticks_seen == 2'd3);
    end
  end

endmodule
