module dbf_ring_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] ring_in_sum,
  input  logic [2:0]  ring_in_beam,
  input  logic        ring_in_valid,
  input  logic        ring_in_frame,
  output logic [47:0] ring_out_sum,
  output logic [2:0]  ring_out_beam,
  output logic        ring_out_valid,
  output logic        ring_out_frame,
  output logic        port_valid,
  output logic        port_frame,
  output logic [2:0]  port_beam,
  output logic        frame_start,
  output logic        frame_bank,
  output logic        contribution_bank,
  input  logic [47:0] contribution
);

  logic [47:0] port_sum;

  logic [47:0] select_sum;
  logic [47:0] select_contribution;
  logic [2:0]  select_beam;
  logic        select_valid;
  logic        select_frame;

  logic [47:0] add_sum;
  logic [2:0]  add_beam;
  logic        add_valid;
  logic        add_frame;

  function automatic logic [23:0] saturate_add(input logic [23:0] left, input logic [23:0] right);
    logic [24:0] total;
    total = {left[23], left} + {right[23], right};
    if (total[24] != total[23]) begin
      saturate_add = total[24] ? 24'h800000 : 24'h7fffff;
    end else begin
      saturate_add = total[23:0];
    end
  endfunction

  // in-port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beam <= '0;
      port_valid <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_beam <= ring_in_beam;
      port_valid <= ring_in_valid;
      port_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge clk) begin
    port_sum <= ring_in_sum;
  end

  assign frame_start = port_valid && port_frame && port_beam == 3'd0;

  // contribution bank of the frame at the in-port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bank <= 1'b0;
    end else if (frame_start) begin
      frame_bank <= !frame_bank;
    end
  end

  assign contribution_bank = frame_bank ^ frame_start;

  // contribution select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_beam <= '0;
      select_valid <= 1'b0;
      select_frame <= 1'b0;
    end else begin
      select_beam <= port_beam;
      select_valid <= port_valid;
      select_frame <= port_frame;
    end
  end

  always_ff @(posedge clk) begin
    select_sum <= port_sum;
    select_contribution <= port_valid ? contribution : 48'd0;
  end

  // saturating add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_beam <= '0;
      add_valid <= 1'b0;
      add_frame <= 1'b0;
    end else begin
      add_beam <= select_beam;
      add_valid <= select_valid;
      add_frame <= select_frame;
    end
  end

  always_ff @(posedge clk) begin
    add_sum[23:0] <= saturate_add(select_sum[23:0], select_contribution[23:0]);
    add_sum[47:24] <= saturate_add(select_sum[47:24], select_contribution[47:24]);
  end

  // out-port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_sum <= '0;
      ring_out_beam <= '0;
      ring_out_valid <= 1'b0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_sum <= add_sum;
      ring_out_beam <= add_beam;
      ring_out_valid <= add_valid;
      ring_out_frame <= add_frame;
    end
  end

endmodule
