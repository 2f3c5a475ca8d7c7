module dbf_hb_tap
  import dbf_pkg::*;
(
  input  logic                             clk,
  input  logic signed [HB_IN_WIDTH-1:0]    near,
  input  logic signed [HB_IN_WIDTH-1:0]    far,
  input  logic signed [HB_COEF_WIDTH-1:0]  coefficient,
  output logic signed [HB_IN_WIDTH+HB_COEF_WIDTH:0] product
);

  localparam int PAIR_WIDTH = HB_IN_WIDTH + 1;
  localparam int SLICE = HB_COEF_WIDTH / 2;
  localparam int SLICE_PRODUCT = PAIR_WIDTH + SLICE;
  localparam int PRODUCT_WIDTH = PAIR_WIDTH + HB_COEF_WIDTH;

  // symmetric pair
  logic signed [PAIR_WIDTH-1:0] pair;

  always_ff @(posedge clk) begin
    pair <= PAIR_WIDTH'(near) + PAIR_WIDTH'(far);
  end

  // partial products on the upper signed and lower unsigned halves
  logic signed [SLICE_PRODUCT-1:0] upper_product;
  logic signed [SLICE_PRODUCT-1:0] lower_product;

  always_ff @(posedge clk) begin
    upper_product <= pair * signed'(coefficient[HB_COEF_WIDTH-1:SLICE]);
    lower_product <= pair * signed'({1'b0, coefficient[SLICE-1:0]});
  end

  always_ff @(posedge clk) begin
    product <= (PRODUCT_WIDTH'(upper_product) <<< SLICE) + PRODUCT_WIDTH'(lower_product);
  end

endmodule
