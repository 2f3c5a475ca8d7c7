module dbf_global_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [2:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [2:0]  read_index,
  output logic [31:0] read_data,
  output logic        commit,
  output logic        request,
  input  logic        acknowledge,
  output logic        committed_chain_head,
  output logic [4:0]  committed_tick_phase,
  output logic [15:0] committed_pulse_frames,
  output logic        bank_arm,
  input  logic [31:0] mirror_frame_count,
  input  logic [31:0] mirror_pulse_count,
  input  logic        mirror_locked,
  input  logic        sample_reset,
  input  logic        overflow_seen,
  input  logic        underflow_seen
);

  localparam logic [31:0] DESIGN_ID = 32'h0DBF_0001;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_PULSE_FRAMES = 3'd2;
  localparam logic [2:0] INDEX_BANK_ARM = 3'd3;
  localparam logic [2:0] INDEX_APPLY = 3'd4;
  localparam logic [2:0] INDEX_STATUS = 3'd5;
  localparam logic [2:0] INDEX_FRAME_COUNT = 3'd6;
  localparam logic [2:0] INDEX_PULSE_COUNT = 3'd7;

  logic chain_head;
  logic [4:0] tick_phase;
  logic [15:0] pulse_frames;
  logic staged_write;
  logic staged_clk;
  logic committed_clk;
  logic apply_write;
  logic status_write;
  logic commit_done;
  logic acknowledge_seen;
  logic busy;
  logic fifo_overflow;
  logic fifo_underflow;
  logic apply_dropped;

  // staged registers and the armed bank
  assign staged_write = write && ((write_index == INDEX_CONTROL)
                               || (write_index == INDEX_PULSE_FRAMES)
                               || (write_index == INDEX_BANK_ARM));

  dbf_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (staged_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (!rst_n) begin
      chain_head <= 1'b0;
      tick_phase <= '0;
      pulse_frames <= '0;
      bank_arm <= 1'b0;
    end else begin
      if (write_index == INDEX_CONTROL) begin
        chain_head <= write_data[0];
        tick_phase <= write_data[12:8];
      end
      if (write_index == INDEX_PULSE_FRAMES) begin
        pulse_frames <= write_data[15:0];
      end
      if (write_index == INDEX_BANK_ARM) begin
        bank_arm <= write_data[0];
      end
    end
  end

  // apply: commit in the write cycle, then a level request to the sample domain
  dbf_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign apply_write = write && (write_index == INDEX_APPLY) && write_data[0];
  assign commit = apply_write && !busy;
  assign busy = commit_done || request || acknowledge_seen;

  dbf_clock_gate u_committed_gate (
    .clk       (clk),
    .enable    (commit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!rst_n) begin
      committed_chain_head <= 1'b0;
      committed_tick_phase <= '0;
      committed_pulse_frames <= '0;
    end else begin
      committed_chain_head <= chain_head;
      committed_tick_phase <= tick_phase;
      committed_pulse_frames <= pulse_frames;
    end
  end

  // the request rises after the tiles have taken their commit word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
      request <= 1'b0;
    end else begin
      commit_done <= commit;
      if (commit_done) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // sticky status, where a new event wins over a clear in the same cycle
  assign status_write = write && (write_index == INDEX_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_overflow <= 1'b0;
      fifo_underflow <= 1'b0;
      apply_dropped <= 1'b0;
    end else begin
      fifo_overflow <= overflow_seen || (fifo_overflow && !(status_write && write_data[0]));
      fifo_underflow <= underflow_seen || (fifo_underflow && !(status_write && write_data[1]));
      apply_dropped <= (apply_write && busy) || (apply_dropped && !(status_write && write_data[2]));
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case (read_index)
      INDEX_ID: read_data = DESIGN_ID;
      INDEX_CONTROL: read_data = {19'd0, tick_phase, 7'd0, chain_head};
      INDEX_PULSE_FRAMES: read_data = {16'd0, pulse_frames};
      INDEX_BANK_ARM: read_data = {31'd0, bank_arm};
      INDEX_APPLY: read_data = {31'd0, busy};
      INDEX_STATUS: read_data = {27'd0, mirror_locked, sample_reset, apply_dropped, fifo_underflow, fifo_overflow};
      INDEX_FRAME_COUNT: read_data = mirror_frame_count;
      INDEX_PULSE_COUNT: read_data = mirror_pulse_count;
      default: read_data = '0;
    endcase
  end

endmodule
