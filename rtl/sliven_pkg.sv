// Sliven-WTS package

package sliven_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int SLOT_CLOCKS = 64 / LANES;

  // line and band geometry
  localparam int LINE_PIXELS = 1280;
  localparam int PIXEL_BITS = 12;
  localparam int WORD_PIXELS = 5;
  localparam int LINE_WORDS = 256;
  localparam int BAND_BLOCKS = 321;
  localparam int BAND_SLOTS = 323;
  localparam int BAND_LEAD = 256;
  localparam int MIN_LINE_PERIOD = 1292;
  localparam int OUTPUT_DELAY = 32;
  localparam int OUTPUT_LEAD = 17;
  localparam int COPY_WINDOW = 2048;

  // ring node
  localparam logic [7:0] RING_NODE = 8'h5A;

  // block tag, carried with row 0 or phase 0 of every block
  localparam int TAG_BITS = 7;
  localparam int TAG_FLUSH = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST = 2;
  localparam int TAG_TOP_PAD = 3;
  localparam int TAG_BOTTOM_PAD = 4;
  localparam int TAG_BANK = 5;
  localparam int TAG_BYPASS = 6;

  // parameter defaults
  localparam logic [15:0] NOISE_A_RESET = 16'h0000;
  localparam logic [15:0] NOISE_B_RESET = 16'h0000;
  localparam logic [7:0] WEIGHT_RESET = 8'h10;
  localparam logic [7:0] BOOST_RESET = 8'h20;

  // DCT constants at 2^14, even rows then odd rows, index [m][n]
  localparam logic signed [13:0] DCT_EVEN [4][4] = '{
    '{14'sd5793, 14'sd5793, 14'sd5793, 14'sd5793},
    '{14'sd7568, 14'sd3135, -14'sd3135, -14'sd7568},
    '{14'sd5793, -14'sd5793, -14'sd5793, 14'sd5793},
    '{14'sd3135, -14'sd7568, 14'sd7568, -14'sd3135}
  };
  localparam logic signed [13:0] DCT_ODD [4][4] = '{
    '{14'sd8035, 14'sd6811, 14'sd4551, 14'sd1598},
    '{14'sd6811, -14'sd1598, -14'sd8035, -14'sd4551},
    '{14'sd4551, -14'sd8035, 14'sd1598, 14'sd6811},
    '{14'sd1598, -14'sd4551, 14'sd6811, -14'sd8035}
  };

  // separable sine window at 2^13, index [y][x]
  localparam logic [13:0] WINDOW [8][8] = '{
    '{14'd312, 14'd888, 14'd1329, 14'd1567, 14'd1567, 14'd1329, 14'd888, 14'd312},
    '{14'd888, 14'd2529, 14'd3784, 14'd4464, 14'd4464, 14'd3784, 14'd2529, 14'd888},
    '{14'd1329, 14'd3784, 14'd5663, 14'd6681, 14'd6681, 14'd5663, 14'd3784, 14'd1329},
    '{14'd1567, 14'd4464, 14'd6681, 14'd7880, 14'd7880, 14'd6681, 14'd4464, 14'd1567},
    '{14'd1567, 14'd4464, 14'd6681, 14'd7880, 14'd7880, 14'd6681, 14'd4464, 14'd1567},
    '{14'd1329, 14'd3784, 14'd5663, 14'd6681, 14'd6681, 14'd5663, 14'd3784, 14'd1329},
    '{14'd888, 14'd2529, 14'd3784, 14'd4464, 14'd4464, 14'd3784, 14'd2529, 14'd888},
    '{14'd312, 14'd888, 14'd1329, 14'd1567, 14'd1567, 14'd1329, 14'd888, 14'd312}
  };

endpackage
