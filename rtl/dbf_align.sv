module dbf_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [7:0]   delay,
  input  logic         count_clear,
  input  logic         align_write,
  input  logic [127:0] align_data,
  output logic         words_ready,
  output logic [127:0] word
);

  logic [7:0]   write_pointer;
  logic [8:0]   written_count;
  logic [7:0]   read_address;
  logic         write_deferred;
  logic         ram_access;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] write_data;
  logic [127:0] read_data;
  logic         read_return;
  logic         write_data_clk;
  logic         word_clk;

  // write pointer and word count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (align_write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      written_count <= '0;
    end else if (align_write && !written_count[8]) begin
      written_count <= written_count + 9'd1;
    end
  end

  assign words_ready = written_count > {1'b0, delay};

  // the newest word is at write_pointer - 1
  assign read_address = write_pointer + ~delay;

  // write data held until the ram takes it
  dbf_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (align_write),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= align_data;
  end

  // ram commands, the read first when both are ordered in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_access <= 1'b0;
      ram_write <= 1'b0;
      write_deferred <= 1'b0;
    end else begin
      ram_access <= read_request || align_write || write_deferred;
      ram_write <= !read_request && (align_write || write_deferred);
      write_deferred <= read_request && align_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      ram_address <= read_address;
    end else if (align_write) begin
      ram_address <= write_pointer;
    end else if (write_deferred) begin
      ram_address <= write_pointer - 8'd1;
    end
  end

  dbf_align_ram u_ram (
    .clk    (clk),
    .access (ram_access),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  (write_data),
    .rdata  (read_data)
  );

  // holding register on the ram output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return <= 1'b0;
    end else begin
      read_return <= ram_access && !ram_write;
    end
  end

  dbf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_return),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= read_data;
  end

endmodule
