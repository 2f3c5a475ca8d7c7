module dbf_station (
  input  logic        clk,
  input  logic [47:0] in_sum,
  input  logic [2:0]  in_beam,
  input  logic        in_valid,
  input  logic        in_frame,
  output logic [47:0] out_sum,
  output logic [2:0]  out_beam,
  output logic        out_valid,
  output logic        out_frame
);

  always_ff @(posedge clk) begin
    out_sum <= in_sum;
    out_beam <= in_beam;
    out_valid <= in_valid;
    out_frame <= in_frame;
  end

endmodule
