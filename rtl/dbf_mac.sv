module dbf_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_bank,
  input  logic         enable,
  input  logic         words_ready,
  input  logic         bank_ready,
  input  logic         weight_bank,
  input  logic [127:0] word,
  output logic         frame_begin,
  output logic         frame_live,
  output logic         weight_read,
  output logic [5:0]   weight_address,
  input  logic [31:0]  weight_data,
  output logic         contribution_write,
  output logic         contribution_bank,
  output logic [2:0]   contribution_beam,
  output logic [47:0]  contribution
);

  logic next_live;

  logic       read_active;
  logic [4:0] read_index;
  logic       read_bank;
  logic       read_live;

  logic       fetch_valid;
  logic [4:0] fetch_index;
  logic       fetch_bank;
  logic       fetch_live;

  logic               operand_valid;
  logic [4:0]         operand_index;
  logic               operand_bank;
  logic               operand_live;
  logic [15:0]        sample_i;
  logic [15:0]        sample_q;
  logic [15:0]        weight_i;
  logic [15:0]        weight_q;

  // bytes of the operands, high signed and low unsigned
  logic signed [7:0]  sample_i_high;
  logic signed [7:0]  sample_q_high;
  logic signed [7:0]  weight_i_high;
  logic signed [7:0]  weight_q_high;
  logic signed [8:0]  sample_i_low;
  logic signed [8:0]  sample_q_low;
  logic signed [8:0]  weight_i_low;
  logic signed [8:0]  weight_q_low;

  logic               product_valid;
  logic [4:0]         product_index;
  logic               product_bank;
  logic               product_live;
  logic signed [16:0] ii_low_low;
  logic signed [16:0] ii_low_high;
  logic signed [16:0] ii_high_low;
  logic signed [16:0] ii_high_high;
  logic signed [16:0] qq_low_low;
  logic signed [16:0] qq_low_high;
  logic signed [16:0] qq_high_low;
  logic signed [16:0] qq_high_high;
  logic signed [16:0] iq_low_low;
  logic signed [16:0] iq_low_high;
  logic signed [16:0] iq_high_low;
  logic signed [16:0] iq_high_high;
  logic signed [16:0] qi_low_low;
  logic signed [16:0] qi_low_high;
  logic signed [16:0] qi_high_low;
  logic signed [16:0] qi_high_high;

  logic               group_valid;
  logic [4:0]         group_index;
  logic               group_bank;
  logic               group_live;
  logic signed [17:0] real_low;
  logic signed [17:0] real_middle;
  logic signed [17:0] real_high;
  logic signed [17:0] imaginary_low;
  logic signed [17:0] imaginary_middle;
  logic signed [17:0] imaginary_high;

  logic               sum_valid;
  logic [4:0]         sum_index;
  logic               sum_bank;
  logic signed [32:0] real_part;
  logic signed [32:0] imaginary_part;

  logic signed [34:0] real_accumulator;
  logic signed [34:0] imaginary_accumulator;
  logic signed [34:0] real_total;
  logic signed [34:0] imaginary_total;
  logic               total_last;
  logic               contribution_clk;

  // frame decisions, taken at the alignment read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_begin <= 1'b0;
      next_live <= 1'b0;
      frame_live <= 1'b0;
    end else begin
      frame_begin <= frame_start;
      if (frame_start) begin
        next_live <= enable && words_ready && bank_ready;
        frame_live <= next_live;
      end
    end
  end

  // weight reads, one per cycle for 32 cycles, with the contribution bank and
  // liveness of the frame carried along by every product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (frame_begin) begin
      read_active <= 1'b1;
    end else if (read_index == 5'd31) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      read_index <= '0;
      read_bank <= !frame_bank;
      read_live <= next_live;
    end else if (read_active) begin
      read_index <= read_index + 5'd1;
    end
  end

  assign weight_read = read_active && read_live;
  assign weight_address = {weight_bank, read_index};

  // assertions wait for the first reset, because simulation may start from any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // frames at the in-port are at least 32 cycles apart
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(frame_start && read_active && read_index < 5'd30));

  // operand fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= read_index;
    fetch_bank <= read_bank;
    fetch_live <= read_live;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_index <= fetch_index;
    operand_bank <= fetch_bank;
    operand_live <= fetch_live;
    sample_i <= word[32 * fetch_index[1:0] +: 16];
    sample_q <= word[32 * fetch_index[1:0] + 16 +: 16];
    weight_i <= weight_data[15:0];
    weight_q <= weight_data[31:16];
  end

  assign sample_i_high = sample_i[15:8];
  assign sample_q_high = sample_q[15:8];
  assign weight_i_high = weight_i[15:8];
  assign weight_q_high = weight_q[15:8];
  assign sample_i_low = {1'b0, sample_i[7:0]};
  assign sample_q_low = {1'b0, sample_q[7:0]};
  assign weight_i_low = {1'b0, weight_i[7:0]};
  assign weight_q_low = {1'b0, weight_q[7:0]};

  // byte products, sample byte named first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_index <= operand_index;
    product_bank <= operand_bank;
    product_live <= operand_live;
    ii_low_low <= sample_i_low * weight_i_low;
    ii_low_high <= sample_i_low * 9'(weight_i_high);
    ii_high_low <= 9'(sample_i_high) * weight_i_low;
    ii_high_high <= sample_i_high * weight_i_high;
    qq_low_low <= sample_q_low * weight_q_low;
    qq_low_high <= sample_q_low * 9'(weight_q_high);
    qq_high_low <= 9'(sample_q_high) * weight_q_low;
    qq_high_high <= sample_q_high * weight_q_high;
    iq_low_low <= sample_i_low * weight_q_low;
    iq_low_high <= sample_i_low * 9'(weight_q_high);
    iq_high_low <= 9'(sample_i_high) * weight_q_low;
    iq_high_high <= sample_i_high * weight_q_high;
    qi_low_low <= sample_q_low * weight_i_low;
    qi_low_high <= sample_q_low * 9'(weight_i_high);
    qi_high_low <= 9'(sample_q_high) * weight_i_low;
    qi_high_high <= sample_q_high * weight_i_high;
  end

  // sums of the byte products of equal weight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= product_index;
    group_bank <= product_bank;
    group_live <= product_live;
    real_low <= 18'(ii_low_low) - 18'(qq_low_low);
    real_middle <= 18'(ii_low_high) + 18'(ii_high_low)
                   - 18'(qq_low_high) - 18'(qq_high_low);
    real_high <= 18'(ii_high_high) - 18'(qq_high_high);
    imaginary_low <= 18'(iq_low_low) + 18'(qi_low_low);
    imaginary_middle <= 18'(iq_low_high) + 18'(iq_high_low)
                        + 18'(qi_low_high) + 18'(qi_high_low);
    imaginary_high <= 18'(iq_high_high) + 18'(qi_high_high);
  end

  // complex product at full precision, zero in a frame that is not live
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_index <= group_index;
    sum_bank <= group_bank;
    if (group_live) begin
      real_part <= (33'(real_high) <<< 16) + (33'(real_middle) <<< 8) + 33'(real_low);
      imaginary_part <= (33'(imaginary_high) <<< 16) + (33'(imaginary_middle) <<< 8)
                        + 33'(imaginary_low);
    end else begin
      real_part <= '0;
      imaginary_part <= '0;
    end
  end

  // accumulate over the four elements
  assign real_total = (sum_index[1:0] == 2'd0 ? 35'sd0 : real_accumulator) + 35'(real_part);
  assign imaginary_total = (sum_index[1:0] == 2'd0 ? 35'sd0 : imaginary_accumulator)
                           + 35'(imaginary_part);
  assign total_last = sum_valid && sum_index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    real_accumulator <= real_total;
    imaginary_accumulator <= imaginary_total;
  end

  // contribution, registered ahead of the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contribution_write <= 1'b0;
    end else begin
      contribution_write <= total_last;
    end
  end

  dbf_clock_gate u_contribution_gate (
    .clk       (clk),
    .enable    (total_last),
    .scan_en   (scan_en),
    .gated_clk (contribution_clk)
  );

  always_ff @(posedge contribution_clk) begin
    contribution_bank <= sum_bank;
    contribution_beam <= sum_index[4:2];
    contribution <= {{4{imaginary_total[34]}}, imaginary_total[34:15],
                     {4{real_total[34]}}, real_total[34:15]};
  end

endmodule
