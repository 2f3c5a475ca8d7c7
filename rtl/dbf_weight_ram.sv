module dbf_weight_ram (
  input  logic        write_clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [31:0] read_data
);

  logic [63:0] read_word;

  // the upper half is written as zero and never read
  fakeregfile_64x64 u_regfile (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  ({32'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_word)
  );

  assign read_data = read_word[31:0];

endmodule
