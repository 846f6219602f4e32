package irc_pkg;

  // sizing
  localparam int CURVE_POINTS = 65;
  localparam int CURVE_BITS = $clog2(CURVE_POINTS - 1);

  // panel and zone geometry
  localparam int ZONE_COLS = 64;
  localparam int ZONE_ROWS = 27;
  localparam int ZONE_SIZE = 80;
  localparam int LINE_PAIRS = 2560;
  localparam int LINE_PIXELS = 5120;
  localparam int FRAME_LINES = 2160;
  localparam int MIN_HBLANK = 32;

  // blanking sequence slots, in cycles from the frame start
  localparam int SEQ_START = 256;
  localparam int PASS_SLOT = 1760;
  localparam int PASS5_SLOT = 3520;
  localparam int PASS6_START = 10816;
  localparam int SEQ_END = 12576;

  // configuration transfer
  localparam int XFER_WINDOW = 256;

  localparam int SCAN_CHAINS = 16;
  localparam logic [13:0] UNITY_GAIN = 14'd8192;

endpackage
