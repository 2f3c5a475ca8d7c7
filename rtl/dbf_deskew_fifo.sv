module dbf_deskew_fifo
  import dbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] ring_in_sum,
  input  logic [2:0]  ring_in_beam,
  input  logic        ring_in_valid,
  input  logic        ring_in_frame,
  input  logic        write_allow,
  input  logic        flush,
  input  logic        pop,
  output logic        ingress_start,
  output logic [47:0] head_sum,
  output logic [2:0]  head_beam,
  output logic        head_frame,
  output logic        head_present,
  output logic        overflow
);

  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int WORD_WIDTH = 52;

  logic [47:0] ingress_sum;
  logic [2:0] ingress_beam;
  logic ingress_valid;
  logic ingress_frame;
  logic [WORD_WIDTH-1:0] ingress_word;
  logic [WORD_WIDTH-1:0] storage [FIFO_DEPTH];
  logic [WORD_WIDTH-1:0] head_word;
  logic empty;
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic full;
  logic write_request;
  logic write_now;
  logic [FIFO_DEPTH-1:0] entry_enable;
  logic [FIFO_DEPTH-1:0] entry_clk;

  // ingress register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      ingress_frame <= 1'b0;
    end else begin
      ingress_valid <= ring_in_valid;
      ingress_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge clk) begin
    ingress_sum <= ring_in_sum;
    ingress_beam <= ring_in_beam;
  end

  assign ingress_start = ingress_valid && ingress_frame && (ingress_beam == 3'd0);
  assign ingress_word = {ingress_frame, ingress_beam, ingress_sum};

  // occupancy
  assign empty = (write_pointer == read_pointer);
  assign full = (write_pointer[POINTER_WIDTH-1:0] == read_pointer[POINTER_WIDTH-1:0])
             && (write_pointer[POINTER_WIDTH] != read_pointer[POINTER_WIDTH]);

  // a word that meets a full FIFO is dropped, even if a word leaves in the same cycle
  assign write_request = ingress_valid && write_allow && !flush;
  assign overflow = write_request && full;
  assign write_now = write_request && !full;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || overflow) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // storage with one clock gate for each entry
  // the free entry at the write pointer may take any ingress word, so its gate needs neither the lock
  // state nor the flush and the enable path stays short
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic [WORD_WIDTH-1:0] entry_word;

    assign entry_enable[e] = ingress_valid && !full && (write_pointer[POINTER_WIDTH-1:0] == e[POINTER_WIDTH-1:0]);

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_word <= ingress_word;
    end

    assign storage[e] = entry_word;
  end

  // head register, which may lag a pop by one cycle because pops are four cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= 1'b0;
    end else begin
      head_present <= !empty && !flush && !overflow && !pop;
    end
  end

  always_ff @(posedge clk) begin
    head_word <= storage[read_pointer[POINTER_WIDTH-1:0]];
  end

  assign head_sum = head_word[47:0];
  assign head_beam = head_word[50:48];
  assign head_frame = head_word[51];

endmodule
