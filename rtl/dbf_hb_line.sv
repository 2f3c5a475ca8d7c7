module dbf_hb_line
  import dbf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          flush,
  input  logic                          insert_first,
  input  logic                          insert_second,
  input  logic signed [HB_IN_WIDTH-1:0] value,
  output logic signed [HB_IN_WIDTH-1:0] second_line [2*HB_PAIRS],
  output logic signed [HB_IN_WIDTH-1:0] first_line [HB_PAIRS+1]
);

  // The lines are not reset. The flush after reset shifts zeros through them
  // before the first word that is written can read them.
  logic second_clk;
  logic first_clk;

  dbf_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (insert_second | flush),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  dbf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (insert_first | flush),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge second_clk) begin
    second_line[0] <= value;
    for (int j = 1; j < 2 * HB_PAIRS; j++) begin
      second_line[j] <= second_line[j-1];
    end
  end

  // one entry more than the filter reads, for a first output that arrives
  // before its channel has been read for the previous window
  always_ff @(posedge first_clk) begin
    first_line[0] <= value;
    for (int j = 1; j <= HB_PAIRS; j++) begin
      first_line[j] <= first_line[j-1];
    end
  end

endmodule
