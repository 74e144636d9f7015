// Widths shared by the core units
package nardoo_pkg;

  localparam int PIXEL_WIDTH       = 14;
  localparam int BACKGROUND_WIDTH  = 16;
  localparam int DIFF_WIDTH        = 17;
  localparam int ROW_WIDTH         = 7;
  localparam int COLUMN_WIDTH      = 8;
  localparam int OFFSET_WIDTH      = 10;
  localparam int FRAME_COUNT_WIDTH = 16;
  localparam int EVENT_WIDTH       = 64;

  // MBIST command, the next value of the engine's macro control registers.
  // Each macro's collar registers it, so all ten copies change on the same
  // edge. men_low_half is men for the FIFO macros, which take part below
  // address 512.
  typedef struct packed {
    logic        en;
    logic        men;
    logic        men_low_half;
    logic        wen;
    logic        ren;
    logic [10:0] addr;
    logic        data;
  } bist_command_t;

endpackage
