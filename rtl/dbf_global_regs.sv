module dbf_global_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [2:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [2:0]  read_index,
  output logic [31:0] read_data,
  output logic        commit_due,
  output logic        commit,
  output logic        request,
  output logic        commit_flag,
  output logic        commit_valid,
  input  logic        hold,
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
  input  logic        underflow_seen,
  input  logic        error_response
);

  localparam logic [31:0] DESIGN_ID = 32'h0DBF_0002;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_PULSE_FRAMES = 3'd2;
  localparam logic [2:0] INDEX_BANK_ARM = 3'd3;
  localparam logic [2:0] INDEX_APPLY = 3'd4;
  localparam logic [2:0] INDEX_STATUS = 3'd5;
  localparam logic [2:0] INDEX_FRAME_COUNT = 3'd6;
  localparam logic [2:0] INDEX_PULSE_COUNT = 3'd7;

  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_CLEAR,
    APPLY_REQUEST,
    APPLY_COMMIT,
    APPLY_WRITTEN,
    APPLY_FLAG
  } apply_state_t;

  apply_state_t apply_state;
  apply_state_t apply_next;
  logic chain_head;
  logic [4:0] tick_phase;
  logic [15:0] pulse_frames;
  logic staged_write;
  logic staged_clk;
  logic committed_clk;
  logic apply_write;
  logic status_write;
  logic hold_seen;
  logic acknowledge_seen;
  logic busy;
  logic fifo_overflow;
  logic fifo_underflow;
  logic apply_dropped;
  logic bus_error;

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

  // apply handshake
  // hold from the sample side, a level that needs no qualifier
  dbf_sync u_hold_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (hold),
    .sync_out (hold_seen)
  );

  // acknowledge from the sample side, a level that needs no qualifier
  dbf_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign apply_write = write && (write_index == INDEX_APPLY) && write_data[0];
  assign busy = (apply_state != APPLY_IDLE);

  // The commit takes the configuration bus in the cycle after the hold is
  // seen. commit_due warns the slave a cycle ahead, so that it holds a tile
  // access off the bus with one wait state instead of delaying the commit.
  assign commit_due = (apply_state == APPLY_REQUEST) && hold_seen;
  assign commit = (apply_state == APPLY_COMMIT);

  always_comb begin
    apply_next = apply_state;
    case (apply_state)
      APPLY_IDLE: begin
        if (apply_write) begin
          apply_next = APPLY_CLEAR;
        end
      end
      APPLY_CLEAR: begin
        if (!hold_seen && !acknowledge_seen) begin
          apply_next = APPLY_REQUEST;
        end
      end
      APPLY_REQUEST: begin
        if (hold_seen) begin
          apply_next = APPLY_COMMIT;
        end
      end
      APPLY_COMMIT: begin
        apply_next = APPLY_WRITTEN;
      end
      APPLY_WRITTEN: begin
        apply_next = APPLY_FLAG;
      end
      default: begin
        if (acknowledge_seen) begin
          apply_next = APPLY_IDLE;
        end
      end
    endcase
  end

  // the request and the commit flag cross from registers of their own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_state <= APPLY_IDLE;
      request <= 1'b0;
      commit_flag <= 1'b0;
    end else begin
      apply_state <= apply_next;
      request <= (apply_next != APPLY_IDLE) && (apply_next != APPLY_CLEAR);
      commit_flag <= (apply_next == APPLY_FLAG);
    end
  end

  // The flag clears with the first synchronized reset cycle, four cycles
  // before the tiles' committed sets, so the sample side stops its automatic
  // applies and lets those on their way land first.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      commit_valid <= 1'b0;
    end else if (commit) begin
      commit_valid <= 1'b1;
    end
  end

  // committed registers of the top, written with the tiles' COMMIT word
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

  // sticky status, where a new event wins over a clear in the same cycle
  assign status_write = write && (write_index == INDEX_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_overflow <= 1'b0;
      fifo_underflow <= 1'b0;
      apply_dropped <= 1'b0;
      bus_error <= 1'b0;
    end else begin
      fifo_overflow <= overflow_seen || (fifo_overflow && !(status_write && write_data[0]));
      fifo_underflow <= underflow_seen || (fifo_underflow && !(status_write && write_data[1]));
      apply_dropped <= (apply_write && busy) || (apply_dropped && !(status_write && write_data[2]));
      bus_error <= error_response || (bus_error && !(status_write && write_data[5]));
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
      INDEX_STATUS: read_data = {26'd0, bus_error, mirror_locked, sample_reset, apply_dropped, fifo_underflow, fifo_overflow};
      INDEX_FRAME_COUNT: read_data = mirror_frame_count;
      INDEX_PULSE_COUNT: read_data = mirror_pulse_count;
      default: read_data = '0;
    endcase
  end

endmodule
