// ----------------------------------------------------------------------------
// tosb_pkg.sv  Sizes and encodings of the staging buffer
// ----------------------------------------------------------------------------
package tosb_pkg;

  // Sizing
  localparam int HOLD_DEPTH      = 4;

  // Element banks
  localparam int BANKS           = 8;
  localparam int BANK_ROWS       = 256;
  localparam int BANK_ADDR_W     = 8;
  localparam int WORD_W          = 128;

  // Regions and operand ports
  localparam int REGION_ROWS     = 128;
  localparam int ROW_W           = 7;
  localparam int PORT_ADDR_W     = 10;
  localparam int SCALE_W         = 64;
  localparam int SCALE_ADDR_W    = 7;

  // Accumulators
  localparam int ACC_FILES       = 4;
  localparam int ACC_ROW_W       = 7;
  localparam int ACC_W           = 256;
  localparam int ACC_LANES       = 8;
  localparam int FILE_W          = 64;

  // Intake
  localparam int BEAT_W          = 256;
  localparam int DESC_DEPTH      = 4;
  localparam int TAG_W           = 2;
  localparam int BYTES_W         = 15;
  localparam int GROUP_W         = 4;

  // Fixed operand and accumulator read latency, in core cycles
  localparam int READ_LATENCY    = 5;

  // Formats
  localparam logic FMT_E4M3      = 1'b0;
  localparam logic FMT_E2M1      = 1'b1;

  // Macros under test
  localparam int MACROS          = 14;

endpackage
