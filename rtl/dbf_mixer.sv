module dbf_mixer
  import dbf_pkg::*;
(
  input  logic                           clk,
  input  logic signed [SAMPLE_WIDTH-1:0] sample,
  input  logic signed [NCO_WIDTH-1:0]    nco_value,
  output logic signed [MIX_WIDTH-1:0]    mixed
);

  localparam int SLICE = NCO_WIDTH / 2;
  localparam int SLICE_PRODUCT = SAMPLE_WIDTH + SLICE;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + NCO_WIDTH;

  // partial products on the upper signed and lower unsigned byte
  logic signed [SLICE_PRODUCT-1:0] upper_product;
  logic signed [SLICE_PRODUCT-1:0] lower_product;

  always_ff @(posedge clk) begin
    upper_product <= sample * signed'(nco_value[NCO_WIDTH-1:SLICE]);
    lower_product <= sample * signed'({1'b0, nco_value[SLICE-1:0]});
  end

  logic signed [PRODUCT_WIDTH-1:0] product;

  assign product = (PRODUCT_WIDTH'(upper_product) <<< SLICE) + PRODUCT_WIDTH'(lower_product);

  always_ff @(posedge clk) begin
    mixed <= MIX_WIDTH'(product >>> MIX_SHIFT);
  end

endmodule
