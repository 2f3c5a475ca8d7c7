module dbf_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] in_sum,
  input  logic [2:0]  in_beam,
  input  logic        in_valid,
  input  logic        in_frame,
  output logic [47:0] out_sum,
  output logic [2:0]  out_beam,
  output logic        out_valid,
  output logic        out_frame
);

  // the pins show zero while the sample domain is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sum <= '0;
      out_beam <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_sum <= in_sum;
      out_beam <= in_beam;
      out_valid <= in_valid;
      out_frame <= in_frame;
    end
  end

endmodule
