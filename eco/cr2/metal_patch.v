// CR-2 on the routed top of release 1.2, in terms of its own pins: the flops keep only QN, so
// each state and address bit comes in inverted
module cr2_metal_patch (
  input  fabric_clk,
  input  state_n0,
  input  state_n1,
  input  state_n2,
  input  state_n3,
  input  word_n0,
  input  word_n1,
  input  word_n2,
  input  hwdata5,
  input  fabric_reset,
  input  rdata0_before,
  input  rdata1_before,
  input  rdata5_before,
  output rdata0,
  output rdata1,
  output rdata5
);

  reg bus_error;

  // slave states ERROR_FIRST (7), READ_GLOBAL (3) and WRITE_GLOBAL (1)
  wire low_states = state_n3 & !state_n1 & !state_n0;
  wire error_first = low_states & !state_n2;
  wire read_global = low_states & state_n2;
  wire write_global = state_n3 & state_n2 & state_n1 & !state_n0;

  // register indices ID (0) and STATUS (5)
  wire index_id = word_n2 & word_n1 & word_n0;
  wire index_status = !word_n2 & word_n1 & !word_n0;

  wire clear = write_global & index_status & hwdata5;

  always @(posedge fabric_clk)
    bus_error <= !fabric_reset & (error_first | (bus_error & !clear));

  // ID 0x0DBF0002 in place of 0x0DBF0001, and STATUS bit 5
  assign rdata0 = rdata0_before & !(read_global & index_id);
  assign rdata1 = rdata1_before | (!fabric_reset & read_global & index_id);
  assign rdata5 = rdata5_before | (!fabric_reset & read_global & index_status & bus_error);

endmodule
