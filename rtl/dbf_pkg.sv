package dbf_pkg;

  // sizing
  localparam int HB_TAPS = 23;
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
  localparam int ALIGN_WRITE_CYCLE = 24;

  // top timing, in sample cycles, counted at the tile and top pins
  // tick at the tiles' sync_tick to a released frame start at tile 0's ring_in
  localparam int FRAME_AT_TILE0 = 6;
  // ingress frame start at the top's ring_in to the tiles' tick, tick phase 0
  localparam int INGRESS_TO_TICK = 8;
  // tile 7's ring_out to the top's ring_out
  localparam int EGRESS_PIPE = 2;
  // frames from a marker frame's tick to its automatic apply
  localparam int APPLY_MARKER_FRAMES = 2;

  // scan
  localparam int TILE_CHAINS = 3;
  localparam int TOP_CHAINS = 18;

endpackage
