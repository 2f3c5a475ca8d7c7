module dbf_contrib_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_bank,
  input  logic [2:0]  write_beam,
  input  logic [47:0] write_data,
  input  logic        frame_start,
  input  logic        read_valid,
  input  logic        read_bank,
  input  logic [2:0]  read_beam,
  output logic [47:0] read_data
);

  logic [47:0] contribution [16];
  logic [15:0] word_clk;
  logic [7:0]  beams_read;
  logic [7:0]  beams_read_now;
  logic [7:0]  beams_read_in_frame;

  // one gated word for each bank and beam, zero after reset
  for (genvar index = 0; index < 16; index++) begin : g_word
    logic [47:0] value;

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (write && {write_bank, write_beam} == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (word_clk[index])
    );

    always_ff @(posedge word_clk[index]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign contribution[index] = value;
  end

  assign read_data = contribution[{read_bank, read_beam}];

  // beams read from the adder's bank in this frame, for the check below
  assign beams_read_now = read_valid ? 8'd1 << read_beam : 8'd0;
  assign beams_read_in_frame = (frame_start ? 8'd0 : beams_read) | beams_read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beams_read <= '0;
    end else begin
      beams_read <= beams_read_in_frame;
    end
  end

  // assertions wait for the first reset, because simulation may start from any state
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no write into a word that the adder has already read in its current frame
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(write && write_bank == read_bank && beams_read_in_frame[write_beam]));

endmodule
