package olivenite_pkg;

  // qualifier units per slice
  localparam int QUAL_UNITS = 2;

  localparam int QUALIFIERS = 16;
  localparam int PASSES = (QUALIFIERS + QUAL_UNITS - 1) / QUAL_UNITS;

  // pixel and grid
  localparam int COMP_W = 12;
  localparam int PIXEL_W = 3 * COMP_W;
  localparam int INDEX_W = 4;
  localparam int FRAC_W = 8;
  localparam int GRID = 17;
  localparam int VERTICES = GRID * GRID * GRID;

  // table storage
  localparam int VCOMP_W = 10;
  localparam int VERTEX_W = 3 * VCOMP_W;
  localparam int SLICE_ADDR_W = 11;
  localparam int WEIGHT_W = 9;
  localparam int PRODUCT_W = 19;
  localparam int WORDS = 615;
  localparam int ROW_W = 8;

  // rebuild parameter bus
  localparam int PARAM_W = 64;
  localparam int UNIT_SEL_W = 2;
  localparam int PASS_W = 4;

  // register port
  localparam int REG_ADDR_W = 12;
  localparam int REG_DATA_W = 32;

  // scan
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 9;

endpackage
