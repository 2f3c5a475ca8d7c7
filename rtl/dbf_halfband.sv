module dbf_halfband
  import dbf_pkg::*;
  import dbf_tables_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 flush,
  input  logic                                 start,
  input  logic                                 armed,
  input  logic                                 comb_valid,
  input  logic [2:0]                           comb_channel,
  input  logic                                 comb_second,
  input  logic                                 comb_tag,
  input  logic signed [HB_IN_WIDTH-1:0]        comb_value,
  output logic [CHANNELS*BASEBAND_WIDTH-1:0]   align_data
);

  localparam int STEPS = 4;
  localparam int READ_CYCLES = CHANNELS * STEPS;
  localparam int PRODUCT_WIDTH = HB_IN_WIDTH + HB_COEF_WIDTH + 1;
  localparam int LOW_WIDTH = HB_OUT_SHIFT;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;
  localparam int LOW_SUM_WIDTH = LOW_WIDTH + 4;
  localparam int HIGH_SUM_WIDTH = HIGH_WIDTH + 4;
  localparam int CENTRE_SHIFT = 16;
  localparam int CENTRE_LOW_BITS = HB_OUT_SHIFT - CENTRE_SHIFT;
  localparam int PIPELINE = 6;

  logic       read_active;
  logic       cycle_armed;
  logic [4:0] read_count;
  logic [2:0] read_channel;
  logic [1:0] read_step;

  // lines, one pair for each channel
  logic signed [HB_IN_WIDTH-1:0] insert_value;
  logic [CHANNELS-1:0]           insert_first;
  logic [CHANNELS-1:0]           insert_second;
  logic signed [HB_IN_WIDTH-1:0] second_lines [CHANNELS][2*HB_PAIRS];
  logic signed [HB_IN_WIDTH-1:0] first_lines [CHANNELS][HB_PAIRS+1];

  assign insert_value = flush ? '0 : comb_value;

  // assertions wait for the first reset, because simulation may start from any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    assign insert_first[c] = comb_valid & ~comb_second & (comb_channel == 3'(c));
    assign insert_second[c] = comb_valid & comb_second & (comb_channel == 3'(c));

    // a line never shifts while its own channel is read
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(insert_second[c] && read_active && read_channel == 3'(c)));

    dbf_hb_line u_line (
      .clk           (clk),
      .scan_en       (scan_en),
      .flush         (flush),
      .insert_first  (insert_first[c]),
      .insert_second (insert_second[c]),
      .value         (insert_value),
      .second_line   (second_lines[c]),
      .first_line    (first_lines[c])
    );
  end

  // read sequence, four cycles for each channel
  assign read_channel = read_count[4:2];
  assign read_step = read_count[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      cycle_armed <= 1'b0;
      read_count <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      cycle_armed <= armed;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= read_count != 5'(READ_CYCLES - 1);
      read_count <= read_count + 5'd1;
    end
  end

  // operands: pairs 2s and 2s+1 in step s
  logic signed [HB_IN_WIDTH-1:0] even_near_select;
  logic signed [HB_IN_WIDTH-1:0] even_far_select;
  logic signed [HB_IN_WIDTH-1:0] odd_near_select;
  logic signed [HB_IN_WIDTH-1:0] odd_far_select;

  always_comb begin
    even_near_select = '0;
    even_far_select = '0;
    odd_near_select = '0;
    odd_far_select = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < STEPS; s++) begin
        if (read_channel == 3'(c) && read_step == 2'(s)) begin
          if (2 * s < HB_PAIRS) begin
            even_near_select = second_lines[c][2*s];
            even_far_select = second_lines[c][2*HB_PAIRS-1-2*s];
          end
          if (2 * s + 1 < HB_PAIRS) begin
            odd_near_select = second_lines[c][2*s+1];
            odd_far_select = second_lines[c][2*HB_PAIRS-2-2*s];
          end
        end
      end
    end
  end

  logic signed [HB_IN_WIDTH-1:0] even_near;
  logic signed [HB_IN_WIDTH-1:0] even_far;
  logic signed [HB_IN_WIDTH-1:0] odd_near;
  logic signed [HB_IN_WIDTH-1:0] odd_far;

  always_ff @(posedge clk) begin
    even_near <= even_near_select;
    even_far <= even_far_select;
    odd_near <= odd_near_select;
    odd_far <= odd_far_select;
  end

  // centre tap, read in the last step of the channel before its sums start
  // A first output of the next window can reach a line before its channel
  // has been read. It is marked by the window tag and the read moves one
  // entry further back.
  logic [CHANNELS-1:0] expected_tag;
  logic [CHANNELS-1:0] ahead;
  logic [CHANNELS-1:0] centre_read;
  logic signed [HB_IN_WIDTH-1:0] centre_select;
  logic signed [HB_IN_WIDTH-1:0] centre;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_tag
    assign centre_read[c] = read_active & (read_channel == 3'(c)) & (read_step == 2'(STEPS - 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        expected_tag[c] <= 1'b0;
        ahead[c] <= 1'b0;
      end else if (centre_read[c]) begin
        expected_tag[c] <= ~expected_tag[c];
        ahead[c] <= 1'b0;
      end else if (insert_first[c] && comb_tag != expected_tag[c]) begin
        ahead[c] <= 1'b1;
      end
    end
  end

  always_comb begin
    centre_select = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (read_channel == 3'(c)) begin
        centre_select = ahead[c] ? first_lines[c][HB_PAIRS] : first_lines[c][HB_PAIRS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    centre <= centre_select;
  end

  // control alongside the data
  logic       stage_load [1:PIPELINE];
  logic [1:0] stage_step [1:PIPELINE];
  logic [2:0] stage_channel [1:PIPELINE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 1; d <= PIPELINE; d++) begin
        stage_load[d] <= 1'b0;
      end
    end else begin
      stage_load[1] <= read_active & cycle_armed;
      for (int d = 2; d <= PIPELINE; d++) begin
        stage_load[d] <= stage_load[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_step[1] <= read_step;
    stage_channel[1] <= read_channel;
    for (int d = 2; d <= PIPELINE; d++) begin
      stage_step[d] <= stage_step[d-1];
      stage_channel[d] <= stage_channel[d-1];
    end
  end

  // two multipliers
  logic signed [HB_COEF_WIDTH-1:0] even_coefficient;
  logic signed [HB_COEF_WIDTH-1:0] odd_coefficient;
  logic signed [PRODUCT_WIDTH-1:0] even_product;
  logic signed [PRODUCT_WIDTH-1:0] odd_product;

  assign even_coefficient = HB_COEF_SETS[HB_SET][2*stage_step[2]];
  assign odd_coefficient = HB_COEF_SETS[HB_SET][2*stage_step[2]+1];

  dbf_hb_tap u_even_tap (
    .clk         (clk),
    .near        (even_near),
    .far         (even_far),
    .coefficient (even_coefficient),
    .product     (even_product)
  );

  dbf_hb_tap u_odd_tap (
    .clk         (clk),
    .near        (odd_near),
    .far         (odd_far),
    .coefficient (odd_coefficient),
    .product     (odd_product)
  );

  // sums split below the rounding point, so each add stays short
  logic [LOW_SUM_WIDTH-1:0]         low_start;
  logic signed [HIGH_SUM_WIDTH-1:0] high_start;
  logic [LOW_SUM_WIDTH-1:0]         low_sum;
  logic signed [HIGH_SUM_WIDTH-1:0] high_sum;
  logic [LOW_SUM_WIDTH-1:0]         low_base;
  logic signed [HIGH_SUM_WIDTH-1:0] high_base;

  assign low_start = (LOW_SUM_WIDTH'(centre[CENTRE_LOW_BITS-1:0]) << CENTRE_SHIFT) + (LOW_SUM_WIDTH'(1) << (HB_OUT_SHIFT - 1));
  assign high_start = HIGH_SUM_WIDTH'(centre >>> CENTRE_LOW_BITS);
  assign low_base = stage_step[4] == 2'd0 ? low_start : low_sum;
  assign high_base = stage_step[4] == 2'd0 ? high_start : high_sum;

  always_ff @(posedge clk) begin
    low_sum <= low_base + LOW_SUM_WIDTH'(even_product[LOW_WIDTH-1:0]) + LOW_SUM_WIDTH'(odd_product[LOW_WIDTH-1:0]);
    high_sum <= high_base + HIGH_SUM_WIDTH'(signed'(even_product[PRODUCT_WIDTH-1:LOW_WIDTH])) + HIGH_SUM_WIDTH'(signed'(odd_product[PRODUCT_WIDTH-1:LOW_WIDTH]));
  end

  // rounding, then saturation into the word
  logic signed [HIGH_SUM_WIDTH-1:0] rounded;
  logic signed [BASEBAND_WIDTH-1:0] saturated;

  always_ff @(posedge clk) begin
    rounded <= high_sum + HIGH_SUM_WIDTH'(low_sum[LOW_SUM_WIDTH-1:LOW_WIDTH]);
  end

  localparam logic signed [HIGH_SUM_WIDTH-1:0] LARGEST = HIGH_SUM_WIDTH'((1 << (BASEBAND_WIDTH - 1)) - 1);
  localparam logic signed [HIGH_SUM_WIDTH-1:0] SMALLEST = -HIGH_SUM_WIDTH'(1 << (BASEBAND_WIDTH - 1));

  always_comb begin
    if (rounded > LARGEST) begin
      saturated = LARGEST[BASEBAND_WIDTH-1:0];
    end else if (rounded < SMALLEST) begin
      saturated = SMALLEST[BASEBAND_WIDTH-1:0];
    end else begin
      saturated = rounded[BASEBAND_WIDTH-1:0];
    end
  end

  // output word, one gate for each channel; reset loads zero through all gates
  logic [BASEBAND_WIDTH-1:0] word_value;

  assign word_value = rst_n ? saturated : '0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_word
    logic load;
    logic word_clk;
    logic [BASEBAND_WIDTH-1:0] word;

    assign load = stage_load[PIPELINE] & (stage_step[PIPELINE] == 2'(STEPS - 1)) & (stage_channel[PIPELINE] == 3'(c));

    dbf_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_value;
    end

    assign align_data[BASEBAND_WIDTH*c +: BASEBAND_WIDTH] = word;
  end

endmodule
