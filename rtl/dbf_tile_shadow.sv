module dbf_tile_shadow (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       apply,
  input  logic       commit_enable,
  input  logic [7:0] commit_delay,
  output logic       enable,
  output logic [7:0] delay,
  output logic       enable_rise
);

  logic shadow_clk;

  // The committed set is held on fabric_clk and loaded here without a
  // synchronizer, because the top sends apply only when that set is stable.
  dbf_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (!rst_n || apply),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      delay <= '0;
    end else begin
      enable <= commit_enable;
      delay <= commit_delay;
    end
  end

  assign enable_rise = apply && commit_enable && !enable;

endmodule
