module dbf_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic meta;

  // no scan flop has an asynchronous reset, so assertion is synchronous too
  always_ff @(posedge clk) begin
    meta <= raw_rst_n;
    rst_n <= meta;
  end

endmodule
