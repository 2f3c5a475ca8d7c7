module dbf_frame_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        release_start,
  input  logic        originate_start,
  input  logic        pulse_restart,
  input  logic        abort,
  input  logic        bank_arm,
  input  logic [15:0] pulse_frames,
  input  logic [47:0] head_sum,
  input  logic [2:0]  head_beam,
  input  logic        head_frame,
  input  logic        head_present,
  output logic        pop,
  output logic        underflow,
  output logic        marker_event,
  output logic [47:0] out_sum,
  output logic [2:0]  out_beam,
  output logic        out_valid,
  output logic        out_frame,
  output logic [31:0] frame_count,
  output logic [31:0] pulse_count
);

  logic active;
  logic originating;
  logic [4:0] slot;
  logic marker;
  logic marker_bank;
  logic [15:0] pulse_index;
  logic start;
  logic action;
  logic from_head;
  logic [2:0] beam;
  logic head_ok;
  logic word_ok;
  logic head_word_frame;
  logic word_frame;
  logic [47:0] word_sum;
  logic [15:0] index_base;
  logic [15:0] index_next;
  logic [15:0] frames_per_pulse;
  logic marker_now;
  logic frame_event;
  logic frame_counted;
  logic marker_counted;
  logic count_clk;
  logic count_enable;

  // slot schedule: beam b leaves 4b cycles after the tick
  assign start = release_start || originate_start;
  assign action = start || (active && (slot[1:0] == 2'd0));
  assign from_head = start ? originate_start : originating;
  assign beam = start ? 3'd0 : slot[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      originating <= 1'b0;
      slot <= '0;
    end else if (start) begin
      active <= !underflow;
      originating <= originate_start;
      slot <= 5'd1;
    end else if (active) begin
      slot <= slot + 1'b1;
      if ((slot == 5'd28) || underflow || abort) begin
        active <= 1'b0;
      end
    end
  end

  // pulse boundary in chain-head mode
  assign frames_per_pulse = (pulse_frames == 16'd0) ? 16'd1 : pulse_frames;
  assign index_base = pulse_restart ? 16'd0 : pulse_index;
  assign index_next = index_base + 1'b1;
  assign marker_now = (index_base == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_index <= '0;
      marker <= 1'b0;
      marker_bank <= 1'b0;
    end else if (originate_start) begin
      pulse_index <= (index_next >= frames_per_pulse) ? 16'd0 : index_next;
      marker <= marker_now;
      marker_bank <= bank_arm;
    end
  end

  // released word must be the expected beam, and beam 0 a frame start
  assign head_ok = head_present && (head_beam == beam) && ((beam != 3'd0) || head_frame);
  assign word_ok = action && (from_head || head_ok);
  assign pop = action && !from_head && head_ok;
  assign underflow = action && !from_head && !head_ok;

  always_comb begin
    head_word_frame = 1'b0;
    if (beam == 3'd0) begin
      head_word_frame = 1'b1;
    end else if (beam == 3'd1) begin
      head_word_frame = marker;
    end else if (beam == 3'd2) begin
      head_word_frame = marker && marker_bank;
    end
  end

  assign word_frame = from_head ? head_word_frame : head_frame;
  assign word_sum = from_head ? 48'd0 : head_sum;

  // release register
  always_ff @(posedge clk) begin
    if (!rst_n || !word_ok) begin
      out_sum <= '0;
      out_beam <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_sum <= word_sum;
      out_beam <= beam;
      out_valid <= 1'b1;
      out_frame <= word_frame;
    end
  end

  // frame and pulse counts
  assign frame_event = word_ok && (beam == 3'd0);
  assign marker_event = word_ok && (beam == 3'd1) && word_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_counted <= 1'b0;
      marker_counted <= 1'b0;
    end else begin
      frame_counted <= frame_event;
      marker_counted <= marker_event;
    end
  end

  assign count_enable = frame_counted || marker_counted || !rst_n;

  dbf_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      pulse_count <= '0;
    end else begin
      if (frame_counted) begin
        frame_count <= frame_count + 1'b1;
      end
      if (marker_counted) begin
        pulse_count <= pulse_count + 1'b1;
      end
    end
  end

endmodule
