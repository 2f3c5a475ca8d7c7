module dbf_bank_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_valid,
  input  logic       port_frame,
  input  logic [2:0] port_beam,
  input  logic       frame_start,
  input  logic       frame_begin,
  output logic       next_bank,
  output logic       next_known,
  output logic       staged_known,
  output logic       current_bank
);

  logic marker_armed;
  logic staged_bank;

  // marker on beam 1, its bank on beam 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_armed <= 1'b0;
    end else if (frame_start) begin
      marker_armed <= 1'b0;
    end else if (port_valid && port_beam == 3'd1 && port_frame) begin
      marker_armed <= 1'b1;
    end else if (port_valid && port_beam == 3'd2) begin
      marker_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      next_known <= 1'b0;
    end else if (port_valid && port_beam == 3'd2 && marker_armed) begin
      next_bank <= port_frame;
      next_known <= 1'b1;
    end
  end

  // Next changes at a marker and current follows two frame starts later, so
  // each crosses to fabric_clk on its own synchronizer. A port that sees one
  // of them late sees the two differ and drops the write, as long as markers
  // that name different banks are at least two frames apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_bank <= 1'b0;
      staged_known <= 1'b0;
      current_bank <= 1'b0;
    end else if (frame_begin) begin
      staged_bank <= next_bank;
      staged_known <= next_known;
      current_bank <= staged_bank;
    end
  end

endmodule
