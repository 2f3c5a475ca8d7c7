module dbf_ddc_integrator
  import dbf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic signed [MIX_WIDTH-1:0]  mixed,
  output logic signed [CIC_WIDTH-1:0]  stage3
);

  logic signed [CIC_WIDTH-1:0] stage1;
  logic signed [CIC_WIDTH-1:0] stage2;

  // three stages from their old values; the clock runs once for each word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= stage1 + CIC_WIDTH'(mixed);
      stage2 <= stage2 + stage1;
      stage3 <= stage3 + stage2;
    end
  end

endmodule
