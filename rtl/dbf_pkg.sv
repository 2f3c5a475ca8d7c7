package dbf_pkg;

  // sizing
  localparam int HB_TAPS = 31;
  localparam int HB_PAIRS = (HB_TAPS + 1) / 4;

  // array shape
  localparam int TILES = 8;
  localparam int ELEMENTS = 4;
  localparam int BEAMS = 8;
  localparam int CHANNELS = 2 * ELEMENTS;
  localparam int FRAME_CYCLES = 32;
  localparam int SLOT_CYCLES = 4;

  // number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int PHASE_WIDTH = 32;
  localparam int NCO_WIDTH = 16;
  localparam int NCO_TABLE_BITS = 8;
  localparam int MIX_WIDTH = 16;
  localparam int MIX_SHIFT = 11;
  localparam int CIC_WIDTH = 25;
  localparam int CIC_DECIMATION = 8;
  localparam int HB_IN_WIDTH = 18;
  localparam int HB_IN_SHIFT = 7;
  localparam int HB_COEF_WIDTH = 18;
  localparam int HB_OUT_SHIFT = 19;
  localparam int BASEBAND_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 16;
  localparam int MAC_SHIFT = 15;
  localparam int SUM_WIDTH = 24;
  localparam int ALIGN_DEPTH = 256;
  localparam int ALIGN_ADDR_WIDTH = 8;

  // configuration port
  localparam int CFG_ADDR_WIDTH = 7;
  localparam int CFG_DATA_WIDTH = 32;

  // tile timing, in sample cycles
  // alignment write of a window: cycle after the tick two ticks later
  localparam int ALIGN_WRITE_CYCLE = 19;

  // top timing, in sample cycles, counted at the tile and top pins
  // sync_tick at the tiles in cycle t: the frame of that tick starts at tile 0's ring_in in cycle t + FRAME_AT_TILE0
  localparam int FRAME_AT_TILE0 = 3;
  // a frame start taken at the top's ring_in in cycle a: sync_tick at the tiles in cycle a + INGRESS_TO_TICK + tick_phase
  localparam int INGRESS_TO_TICK = 5;
  // a word at tile 7's ring_out in cycle c is at the top's ring_out in cycle c + EGRESS_PIPE
  localparam int EGRESS_PIPE = 1;
  // a marker frame's tick is the n-th sync_tick: its automatic sync_apply comes with the (n + APPLY_MARKER_FRAMES)-th
  localparam int APPLY_MARKER_FRAMES = 2;
  // sample_rst_n high in cycle c: the tiles' sample reset ports and the top's sample logic are released in cycle c + RESET_RELEASE
  localparam int RESET_RELEASE = 4;
  // fabric_rst_n high in fabric cycle c: the tiles' fabric reset ports and the top's fabric logic are released in fabric cycle c + FABRIC_RESET_RELEASE
  localparam int FABRIC_RESET_RELEASE = 6;
  // a sample word at the top's pins in cycle c is at the tile's sample pins in cycle c + SAMPLE_PIPE
  localparam int SAMPLE_PIPE = 1;
  // chain-head mode, tiles released from sample reset in cycle r: the first sync_tick is in cycle r + HEAD_FIRST_TICK + tick_phase
  localparam int HEAD_FIRST_TICK = 5;
  // the frame of the tiles' tick t takes beam b from the FIFO in cycle t - TICK_LEAD + 4b, and a relock at that tick empties it in cycle t - 2
  localparam int TICK_LEAD = -1;
  // a word at the top's ring_in in cycle a is written into the FIFO in cycle a + 1 and can leave it from cycle a + FIFO_ENTRY
  localparam int FIFO_ENTRY = 3;
  // words held by the deskew FIFO
  localparam int FIFO_DEPTH = 16;

  // scan
  localparam int TILE_CHAINS = 3;
  localparam int TOP_CHAINS = 18;

endpackage
