module dbf_bank_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_valid,
  input  logic       port_frame,
  input  logic [2:0] port_beam,
  input  logic       frame_start,
  input  logic       frame_begin,
  output logic       next_known,
  output logic       staged_known,
  output logic       current_bank,
  output logic       switch_pending
);

  logic       marker_armed;
  logic       marker_word;
  logic       next_bank;
  logic       staged_bank;
  logic       bank_change;
  logic [4:0] settle_count;

  logic       next_bank_d;
  logic       staged_bank_d;
  logic       current_bank_d;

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

  assign marker_word = port_valid && port_beam == 3'd2 && marker_armed;

  // next, staged and current bank
  assign next_bank_d = marker_word ? port_frame : next_bank;
  assign staged_bank_d = frame_begin ? next_bank : staged_bank;
  assign current_bank_d = frame_begin ? staged_bank : current_bank;
  assign bank_change = frame_begin && staged_bank != current_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      next_known <= 1'b0;
    end else if (marker_word) begin
      next_bank <= port_frame;
      next_known <= 1'b1;
    end
  end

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

  // pending switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (bank_change) begin
      settle_count <= 5'd31;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  // Hold the flag for 32 cycles after every change of the current bank, not
  // to the next frame start, so that the port sees the new bank settle before
  // the flag falls even when frame starts stop or come early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
    end else begin
      switch_pending <= next_bank_d != current_bank_d || staged_bank_d != current_bank_d
                        || bank_change || settle_count != 5'd0;
    end
  end

endmodule
