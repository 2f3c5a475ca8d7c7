module dbf_nco
  import dbf_pkg::*;
  import dbf_tables_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        word_valid,
  input  logic                        apply,
  input  logic [PHASE_WIDTH-1:0]      nco_step,
  input  logic [PHASE_WIDTH-1:0]      nco_phase,
  output logic signed [NCO_WIDTH-1:0] nco_value
);

  localparam int HALF = PHASE_WIDTH / 2;
  localparam int QUARTER = HALF / 2;
  localparam int MAGNITUDE_WIDTH = NCO_WIDTH - 1;

  logic [PHASE_WIDTH-1:0] step;
  logic [HALF-1:0]        phase_low;
  logic [HALF-1:0]        phase_high;
  logic                   low_carry;
  logic                   high_pending;
  logic                   applied_carry;

  logic [QUARTER:0]          applied_first_sum;
  logic [HALF:0]             applied_low_sum;
  logic [HALF:0]             running_low_sum;
  logic [HALF:0]             low_sum;
  logic [NCO_TABLE_BITS+1:0] phase_top;

  // The committed step and phase are stable for many cycles around an apply,
  // so their sum is formed ahead, a byte at a time with the carry one cycle
  // late, and the apply only selects it.
  assign applied_first_sum = {1'b0, nco_phase[QUARTER-1:0]} + {1'b0, nco_step[QUARTER-1:0]};

  always_ff @(posedge clk) begin
    applied_low_sum[QUARTER-1:0] <= applied_first_sum[QUARTER-1:0];
    applied_low_sum[HALF:QUARTER] <= {1'b0, nco_phase[HALF-1:QUARTER]} + {1'b0, nco_step[HALF-1:QUARTER]} + {{QUARTER{1'b0}}, applied_carry};
    applied_carry <= applied_first_sum[QUARTER];
  end

  assign running_low_sum = {1'b0, phase_low} + {1'b0, step[HALF-1:0]};
  assign low_sum = apply ? applied_low_sum : running_low_sum;
  assign phase_top = apply ? nco_phase[PHASE_WIDTH-1 -: NCO_TABLE_BITS+2] : phase_high[HALF-1 -: NCO_TABLE_BITS+2];

  // step, loaded at an apply
  logic step_clk;

  dbf_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (apply | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= rst_n ? nco_step : '0;
  end

  // accumulator, upper half one cycle behind the lower half
  // The upper half adds its step and carry in the cycle after a word. This is
  // safe because valid words are never in consecutive cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_low <= '0;
      phase_high <= '0;
      low_carry <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      if (word_valid) begin
        phase_low <= low_sum[HALF-1:0];
      end else if (apply) begin
        phase_low <= nco_phase[HALF-1:0];
      end
      if (apply) begin
        phase_high <= nco_phase[PHASE_WIDTH-1:HALF];
      end else if (high_pending) begin
        phase_high <= phase_high + step[PHASE_WIDTH-1:HALF] + {{(HALF-1){1'b0}}, low_carry};
      end
      low_carry <= low_sum[HALF];
      high_pending <= word_valid;
    end
  end

  // table addresses: cosine in the word's cycle, sine in the next
  logic [1:0]                quadrant;
  logic [NCO_TABLE_BITS-1:0] index;
  logic [1:0]                quadrant_held;
  logic [NCO_TABLE_BITS-1:0] index_held;
  logic [NCO_TABLE_BITS-1:0] table_address;
  logic                      address_negative;

  assign quadrant = phase_top[NCO_TABLE_BITS+1:NCO_TABLE_BITS];
  assign index = phase_top[NCO_TABLE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      quadrant_held <= quadrant;
      index_held <= index;
      table_address <= quadrant[0] ? index : ~index;
      address_negative <= quadrant[1] ^ quadrant[0];
    end else begin
      table_address <= quadrant_held[0] ? ~index_held : index_held;
      address_negative <= ~quadrant_held[1];
    end
  end

  // table lookup, then sign
  logic [MAGNITUDE_WIDTH-1:0] magnitude;
  logic                       magnitude_negative;

  always_ff @(posedge clk) begin
    magnitude <= NCO_QUARTER[table_address][MAGNITUDE_WIDTH-1:0];
    magnitude_negative <= address_negative;
  end

  always_ff @(posedge clk) begin
    if (magnitude_negative) begin
      nco_value <= -signed'({1'b0, magnitude});
    end else begin
      nco_value <= signed'({1'b0, magnitude});
    end
  end

endmodule
